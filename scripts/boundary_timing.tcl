source flow/settings.tcl
source flow/corners.tcl
set corner $env(BACK_CORNERS)
set database [expr {[info exists env(BOUNDARY_DB)] ? $env(BOUNDARY_DB) : "$env(FLOW_DIR)/final.odb"}]
set spef $env(BOUNDARY_SPEF)
set report_file $env(BOUNDARY_REPORT)

read_db $database
read_spef $spef

# CONSTRAINTS
# The model's constraints without the port delays and the helper they are set with.
# Every port gets a delay of zero against its clock port below, as the model assumes,
# and the uncertainty is left to the top.
set kept {}
set source_file [open $env(BOUNDARY_SDC)]
foreach line [split [read $source_file] \n] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|source|set (core|fabric)_ref)\M} $line]} continue
  if {[regexp {at_mean_arrival|reference_pin|_ref\M} $line]} { error "constraint line not understood: $line" }
  lappend kept $line
}
close $source_file
set sdc_copy [file rootname $report_file].sdc
set copy [open $sdc_copy w]
puts $copy [join $kept \n]
close $copy
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# CONDITIONS
# Both slews are index points of the model's slew axes, near what the constraints'
# driving cell gives at the slow corner (about 110 ps at clk and 11 to 16 ps at the
# data inputs). Outputs carry the constraints' 5 fF.
set clock_slew 80
set input_slew 10
set output_load 5
set clock_ports [get_ports {clk hclk}]
set_input_transition $clock_slew $clock_ports
foreach port [all_inputs] {
  if {[lsearch -exact {clk hclk} [get_name $port]] < 0} { set_input_transition $input_slew $port }
}
set_load $output_load [all_outputs]

set report [open $report_file w]
puts $report "condition\tcorner\t$corner"
puts $report "condition\tclock_slew\t$clock_slew"
puts $report "condition\tinput_slew\t$input_slew"
puts $report "condition\toutput_load\t$output_load"
puts $report "condition\tspef\t$spef"

# CLOCK INSERTION
# Registers take the late arrival of the rising edge at their clock pins, as the
# clock tree report does. SRAMs and clock gates are no registers here. Every sink
# of the clock, SRAMs included, gives the extremes that the model's clock tree
# paths stand for.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macros [$master getName] }
  }
}
foreach clock {clk hclk} {
  puts $report "period\t$clock\t[get_property [get_clocks $clock] period]"
  set registers {}
  set srams {}
  set sink_early {}
  set sink_late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_property $pin instance]
    set cell [get_name [get_property $instance liberty_cell]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend sink_early $early
    lappend sink_late $late
    if {$cell in $macros} {
      lappend srams $early
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {!$gate} { lappend registers $late }
  }
  if {![llength $registers]} { error "no registers on $clock" }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $report [format "insertion\t%s\tregisters\t%d\t%.3f\t%.3f\t%.3f" $clock [llength $registers] \
    $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  puts $report [format "insertion\t%s\tsinks\t%d\t%.3f\t%.3f" $clock [llength $sink_early] \
    [tcl::mathfunc::min {*}$sink_early] [tcl::mathfunc::max {*}$sink_late]]
  if {[llength $srams]} {
    puts $report [format "insertion\t%s\tsrams\t%d\t%.3f\t%.3f" $clock [llength $srams] \
      [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
  }
}

# PORT GROUPS
# Scalar ports are all taken. Of a bus, every eighth bit and the last one are taken.
set port_groups {
  match clk {match_tdata[*] match_tvalid match_tuser match_tlast match_tready}
  pose clk {pose_tdata[*] pose_tvalid pose_tlast pose_tuser irq pose_tready}
  ahb hclk {ahb_* hresetn}
}
set last_bit {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[(\d+)\]$} [get_name $port] -> bus bit]} {
    if {![dict exists $last_bit $bus] || $bit > [dict get $last_bit $bus]} { dict set last_bit $bus $bit }
  }
}
proc sampled {port} {
  global last_bit
  if {![regexp {^(.*)\[(\d+)\]$} [get_name $port] -> bus bit]} { return 1 }
  expr {$bit % 8 == 0 || $bit == [dict get $last_bit $bus]}
}

# BOUNDARY ARCS
# With zero port delays and no uncertainty, an input's setup constraint is the period
# less the setup slack and its hold constraint the negated hold slack. An output's
# late clock-to-output delay is the period less the setup slack, and its early delay
# the hold slack. A port that reaches no register of its clock is written as none.
foreach {group clock ports} $port_groups {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $ports] {
    if {![sampled $port]} continue
    set name [get_name $port]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
      set checks {setup max from hold min from}
    } else {
      set_output_delay 0 -clock $clock $port
      set checks {late max to early min to}
    }
    foreach {kind side way} $checks {
      foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_${way} $port -path_delay $side]
        if {![llength $path]} {
          puts $report [format "port\t%s\t%s\t%s\t%s\t%s\tnone\t-" $group $name $clock $kind $edge]
          continue
        }
        set slack [get_property $path slack]
        set value [expr {$kind in {setup late} ? $period - $slack : ($kind eq "hold" ? -$slack : $slack)}]
        set other [get_full_name [get_property $path [expr {$way eq "from" ? "endpoint" : "startpoint"}]]]
        puts $report [format "port\t%s\t%s\t%s\t%s\t%s\t%.3f\t%s" $group $name $clock $kind $edge $value $other]
      }
    }
  }
}
close $report
puts "boundary timing at $corner written to $report_file"
