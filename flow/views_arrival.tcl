source flow/settings.tcl
source flow/corners.tcl
set flow_dir $env(FLOW_DIR)
set corner $env(BACK_CORNERS)
set_thread_count $env(FLOW_THREADS)

read_db $flow_dir/final.odb
read_spef $env(ARRIVAL_SPEF)

# The project constraints give the clocks, the case analysis of the mode and the
# derates. Their port delays do not change the clock arrivals.
read_sdc $env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# MEAN REGISTER CLOCK ARRIVAL
# Rising-edge registers only, midway between early and late arrival. SRAMs and clock
# gates are no sinks of the tree and are left out.
set out [open $env(ARRIVAL_TABLE) w]
puts $out "database\t$flow_dir/final.odb"
puts $out "corner\t$corner"
puts $out "parasitics\t$env(ARRIVAL_SPEF)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[lindex [$clock waveform] 0] != 0} {
    puts "Error: $name does not rise at time zero"
    exit 1
  }
  set arrivals {}
  set early_sum 0.0
  set late_sum 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_memory]} continue
    set gate 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} { set gate 1 }
    }
    if {$gate} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [expr {($early + $late) / 2.0}]
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
  }
  if {![llength $arrivals]} {
    puts "Error: no rising-edge register is clocked by $name"
    exit 1
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  puts $out [format "clock\t%s\t%.3f\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $name $mean $count \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {$early_sum / $count}] [expr {$late_sum / $count}]]
  puts [format "mean %s %s: %.3f ps over %d registers" $name $corner $mean $count]
}
close $out
