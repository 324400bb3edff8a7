source flow/ghz/settings.tcl
source flow/back_settings.tcl
source flow/corners.tcl
source flow/scan_lib.tcl
source flow/ghz/slvt.tcl
source flow/ghz/spare_reach.tcl
set flow_dir $env(FLOW_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $flow_dir/detail_route.odb
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ELECTRICAL REPAIR ON THE ROUTED DATABASE
# The scan enable's buffer tree is built by hold repair in shift mode, where scan_en
# is held by case analysis as it is in func mode, so no stage sees its slew. Sign-off
# times that net as it switches, so the case analysis is lifted here. The routed wires
# are extracted and repair_design mends only the nets over a limit, so only repaired
# cells and their neighbours move, and only the nets that touch a changed cell are
# routed again.
unset_case_analysis [get_ports {scan_en test_mode}]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators

# A cell that only takes its SLVT twin keeps its footprint and its wires, so the
# comparison reads each master under its LVT name.
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L}] {*}[$inst getLocation]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

# CLOCK LEAF SLEW
# Sign-off holds register clock pins to 60 ps at tt. The tree builder can cluster a
# leaf across a bank column, and its 30 um of wire over the macro then read 74 ps at
# tt in sign-off and 99 ps at ss here. A larger leaf buffer alone left 68 ps, since
# the wire sets the slew. So the sinks of such a leaf that lie more than 15 um from
# its buffer get a buffer of their own at their centre, and a leaf still over the
# limit takes the next clock buffer up. The limit of 75 ps at ss here is about 56 ps
# at tt in sign-off, by the ratio of the two readings.
proc flop_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [[[$iterm getInst] getMaster] getName]]} { lappend sinks $iterm }
  }
  return $sinks
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [flop_sinks $net] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set clock_slew_limit 75
set leaf_reach 15.0
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [net_driver_inst $net]] eq ""} continue
  if {[set worst [worst_sink_slew $net]] <= $clock_slew_limit} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [flop_sinks $net] {
    lassign [[$iterm getInst] getLocation] x y
    if {hypot($x - $driver_x, $y - $driver_y) / $dbu > $leaf_reach} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0} continue
  set centre [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
  puts [format "clock leaf %s: %.1f ps at ss, %d far sinks get a buffer at %.1f %.1f" \
    [$net getName] $worst [llength $far] {*}$centre]
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $far] -location $centre \
    -buffer_name clock_split_$split -net_name clock_split_$split
  incr split
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [net_driver_inst $net]] eq ""} continue
  while {[set worst [worst_sink_slew $net]] > $clock_slew_limit} {
    set size [lsearch $clock_buffers [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_buffers] - 1} {
      error "clock net [$net getName] reads [format %.1f $worst] ps and its driver cannot be upsized"
    }
    set stronger [lindex $clock_buffers [expr {$size + 1}]]
    puts [format "clock leaf %s: %.1f ps at ss, %s takes %s" [$net getName] $worst [$driver getName] $stronger]
    $driver swapMaster [[ord::get_db] findMaster $stronger]
  }
}

# SCAN LINKS OF THE RESULT REGISTERS
# The chains were stitched before the tree stage moved the result registers to the
# east edge, so a register's output can also run tens of um along the edge to the
# next flop's scan input. That wire loaded the output and made pose_tdata[0] leave
# 68 ps later in 2.1 than in 2.0, so every load but the way to the port, the scan
# input or the hold buffer before it, gets a buffer beside the register. The way to
# the port is any chain of repeaters that reaches it: an inverter on it can also feed
# the pose emitter's own logic, and following only one of its loads put the buffer
# in front of the port as well.
# Done here, after routing, it leaves the tree that the SRAM leads were read on.
proc reaches_port {inst {depth 0}} {
  if {$depth >= 4 || ![is_repeater [[$inst getMaster] getName]]} { return 0 }
  set net [pin_net $inst Y]
  if {$net eq "" || $net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reaches_port [$iterm getInst] [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}

set scan_buffers 0
foreach inst [$block getInsts] {
  if {![regexp $result_registers [$inst getName]]} continue
  set scan_inputs {}
  foreach iterm [[pin_net $inst QN] getITerms] {
    if {![$iterm isInputSignal] || [reaches_port [$iterm getInst]]} continue
    lappend scan_inputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[llength $scan_inputs] == 0} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $scan_link_buffer -load_pins [get_pins $scan_inputs] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name result_scan_$scan_buffers -net_name result_scan_$scan_buffers
  incr scan_buffers
}
puts "scan links of the result registers buffered: $scan_buffers"

global_route -start_incremental
hold_slvt_cells 1
repair_design
hold_slvt_cells 0

# SLVT ON THE ROUTED WIRES
# The functional mode's case analysis is set again. Paths that the extracted wires
# leave short of the margin take SLVT twins, within the cap. A twin has the footprint
# and pins of its LVT cell, so no wire changes.
set_case_analysis 0 [get_ports {scan_en test_mode}]
slvt_swap routed $ghz_setup_margin $slvt_cap

# HOLD
# Hold is repaired again on the routed wires, since a split leaf clocks its far sinks
# one buffer later and the tree stage judged hold on estimated wires. Only the ends
# under the margin are mended: padding the ends that meet it narrowly put in about a
# thousand buffers on scan links in 2.1 for nine ends within 2.3 ps of the margin.

# Sign-off takes the register nearest the mean clock arrival as the port budgets'
# reference, and at ff its choice stood 5.6 ps earlier than the layout tool's (run
# r19), which took that much hold from the data inputs. Their minimum input delay is
# lowered here by a margin that covers it.
set core_inputs [get_ports {match_tdata[*] match_tvalid match_tuser match_tlast pose_tready scan_in[0] scan_in[1]
  scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hwdata[*] hresetn scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] $core_inputs
set_input_delay {*}[at_mean_arrival hclk] -min [expr {-$port_hold_margin}] $fabric_inputs
hold_slvt_cells 1
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
hold_slvt_cells 0
keep_spare_reach
detailed_placement
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [footprint $inst]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $inst }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "repair: [llength $changed] cells changed or added, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $env(BACK_DIR)/repair_drc.rpt -verbose 1

# RESULTS
write_db $flow_dir/route.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
