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
set activity_file ""
if {[info exists env(EARLY_IR_ACTIVITY)]} {
  set activity_file $env(EARLY_IR_ACTIVITY)
}

if {$activity_file eq ""} {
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
} else {
  # Workload activities
  if {![file readable $activity_file]} {
    error "activity file $activity_file cannot be read"
  }
  set entry_pattern {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$}
  set channel [open $activity_file]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp $entry_pattern $line -> name rate probability]
        && [string is double -strict $rate] && $rate >= 0
        && [string is double -strict $probability] && $probability >= 0 && $probability <= 1} {
      set workload([subst -nocommands -novariables $name]) [list $rate $probability]
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }

    # The file closes with the loop that applies it in the sign-off's own session. That
    # loop is skipped, and nothing may follow it.
    if {[string match "foreach *" $line]} {
      set command $line
      while {![info complete $command] && [gets $channel line] >= 0} {
        incr line_number
        append command \n $line
      }
      if {![info complete $command]} {
        error "$activity_file:$line_number: closing loop is cut short"
      }
      if {[string trim [read $channel]] ne ""} {
        error "$activity_file:$line_number: lines follow the closing loop"
      }
      break
    }
    error "$activity_file:$line_number: activity line not understood: $line"
  }
  close $channel
  set entries [array size workload]

  # Names in the file join instance and pin with a dot and carry no escapes. Pins and
  # ports without an entry keep the activity that the timer propagates to them.
  # The file counts transitions per second, while -density counts them per time unit
  # of the libraries (1 ps).
  set time_unit [sta::unit_scale time]
  set objects 0
  set missing 0
  set drivers 0
  set covered_drivers 0
  foreach {option driver_direction placed} [list -pins output [get_pins -hierarchical *] \
                                                 -input_ports input [get_ports *]] {
    foreach object $placed {
      set direction [get_property $object direction]
      if {$direction ni {input output}} {
        continue
      }
      incr objects
      set driver [expr {$direction eq $driver_direction}]
      incr drivers $driver
      set name [string map {\\ {} / .} [get_full_name $object]]
      if {![info exists workload($name)]} {
        incr missing
        continue
      }
      lassign $workload($name) rate probability
      unset workload($name)
      incr covered_drivers $driver

      # An output port takes its activity from the pin that drives it.
      if {$option eq "-input_ports" && !$driver} {
        continue
      }
      set_power_activity $option $object -density [expr {$rate * $time_unit}] -duty $probability
    }
  }

  set unmatched [array size workload]
  set coverage [expr {$drivers > 0 ? double($covered_drivers) / $drivers : 0.0}]
  puts [format "Workload activity: %d entries read from %s" $entries $activity_file]
  puts [format "Workload activity: %d entries match no pin or port of the placed design" $unmatched]
  puts [format "Workload activity: %d of %d pins and ports of the placed design have no entry" $missing $objects]
  puts [format "Workload activity: %d of %d driver pins and input ports covered (%.1f%%)" \
          $covered_drivers $drivers [expr {100 * $coverage}]]

  # A file of another netlist matches few pins, so the estimate stops under 80%.
  if {$coverage < 0.80} {
    error [format "workload activities cover %.1f%% of the driver pins and input ports, under 80%%" \
             [expr {100 * $coverage}]]
  }
}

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

# The drop is read against the nominal 0.70 V, at which the specification's 3% per rail
# is 21 mV and at which the sign-off reads it. The slow corner's 0.63 V would overstate it.
set nominal_supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $nominal_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_power

foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $flow_dir/early_ir_$net.csv
}
