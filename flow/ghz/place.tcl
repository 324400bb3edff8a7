source flow/ghz/settings.tcl
source flow/read_design.tcl
source flow/scan_lib.tcl
source flow/ghz/slvt.tcl
set flow_dir $env(FLOW_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $flow_dir/floorplan.odb
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -skip_io -density $place_density -random_seed $place_seed

# GLOBAL PLACEMENT
# Timing-driven weights the register file's read paths and the port paths, which the
# latency budgets leave no room for. Routability-driven lets cells swell where the
# operand buses crowd the routes, up to the default inflation.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# SPARE CELLS
# The spare clusters go in on the global placement, where the cells stand near their
# final places, so that the reach measured here holds after legalization. The chains
# are stitched by location after them, so that they take the spare flops as well.
source flow/ghz/spares.tcl
source flow/scan_stitch.tcl

# REPAIR AND LEGALIZATION
# The density cap over the register file steers the global placer only. The legalizer
# would read it as a hard blockage over the taps, so it is removed here.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
estimate_parasitics -placement
repair_design
detailed_placement

# SLVT AT PLACEMENT
# The lanes' paths are deep and short of wire, so sizing gains little on them. The
# first share of SLVT goes in here with ideal clocks, and the tree stage spends the
# rest of the cap once the clock arrivals are known.
estimate_parasitics -placement
slvt_swap placement $ghz_setup_margin $slvt_place_cap
check_placement -verbose
global_connect

# FLOW CHECKS
# The run stops on a constraint gap, an unconnected supply pin or a broken grid.
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
  -multiple_clock -loops -generated_clocks > $flow_dir/check_setup.rpt
set report [open $flow_dir/check_setup.rpt]
set gaps [read $report]
close $report
if {[string match *Warning* $gaps]} { error "constraint gaps:\n$gaps" }

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected > 0} { error "$unconnected supply pins are unconnected" }
foreach net {VDD VSS} { check_power_grid -net $net }

# RESULTS
write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
estimate_parasitics -placement
report_design_area
set cell_count 0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  incr cell_count
  if {[regexp {^(DFF|SDF)} $master]} { incr flop_count }
}
puts "placed cells: $cell_count, flops $flop_count, taps and macros aside"
report_wns
report_tns
foreach clock {clk hclk} {
  puts "worst setup paths of $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 5 -format end
}
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
