source flow/settings.tcl
source flow/read_design.tcl
set flow_dir $env(FLOW_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $flow_dir/place.odb
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# Activities follow the memoryless signal model of "Probabilistic Power Analysis"
# (section "Static probability and Frequency"): a signal of static probability p
# makes 2p(1-p) transitions per clock, 0.5 for random data at p = 0.5. The timer then
# carries static probability and transition density through the logic, as in its
# section "Propagation of Transition density".
set data_probability 0.5
set data_activity [expr {2 * $data_probability * (1 - $data_probability)}]
set_power_activity -input -activity $data_activity -duty $data_probability
set_power_activity -input_ports [get_ports {scan_en test_mode scan_in[*]}] -activity 0 -duty 0

# Register outputs are taken at half the random-data rate, because in the scoring
# loop about half of the flops (lanes, operand and capture registers) load new data
# in a cycle while configuration, state and test logic hold.
set register_activity [expr {$data_activity / 2}]
set_power_activity -pins [all_registers -output_pins] -activity $register_activity -duty $data_probability

# SRAM POWER
# Each SRAM draws the specification's power at 850 MHz in place of its Liberty power.
set sram_power {fakeram_256x64 2.0e-3 fakeram_256x128 3.5e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
  }
}

# STATIC DROP
# The platform gives M8 and M9 no resistance, which stops the analysis. They take the
# values of the kit's extraction rules. Each rail is fed over its M9 pins.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_power

foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $flow_dir/early_ir_$net.csv
}
