source flow/settings.tcl
source flow/back_settings.tcl
source flow/corners.tcl
source flow/scan_lib.tcl
set flow_dir $env(FLOW_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $flow_dir/place.odb
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# MACRO ALIGNMENT
# The floorplan snaps macros to the rows, which leaves the signal pins of a
# fakeram_256x64 at y = 1.08 um halfway between M4 tracks, and the router finds no
# access to them. Each macro whose pins are off the M4 tracks is moved up onto them.
# The step stays inside the macro halo and inside the supply pins' via landing.
set dbu [$block getDbUnitsPerMicron]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [expr {($pin_y - $m4_origin) % $m4_pitch}]
  if {$offset == 0} continue
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $m4_pitch - $offset}]
  $inst setPlacementStatus $status
  puts [format "macro moved %.3f um up onto the M4 tracks: %s" [expr {double($m4_pitch - $offset) / $dbu}] [$inst getName]]
}

# Columns that stand back to back are held apart by the wide-metal spacing of M4,
# which their full-size obstructions need. The eastern macro moves east by whole
# sites, within its halo.
set wide_spacing [expr {round($m4_wide_spacing * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach west $macros {
  foreach east $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$east_box yMin] >= [$west_box yMax] || [$east_box yMax] <= [$west_box yMin]} continue
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap < 0 || $gap >= $wide_spacing} continue
    set step [expr {int(ceil(double($wide_spacing - $gap) / $site)) * $site}]
    lassign [$east getLocation] x y
    set status [$east getPlacementStatus]
    $east setPlacementStatus PLACED
    $east setLocation [expr {$x + $step}] $y
    $east setPlacementStatus $status
    puts [format "macro moved %.3f um east of its neighbour: %s" [expr {double($step) / $dbu}] [$east getName]]
  }
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that no port meets logic
# directly. Constant and clock ports are left out.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock before the tree is built. Left on it, the
# builder balances them with the flops, and the SRAM inputs miss hold by about 30 ps
# at ff. They are hung on the tree again below.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [$inst getName]
  $pin disconnect
}

# TREE
# Clock wires are estimated on M5, where the trunks will run. The platform's default
# clock wire has over twice M5's resistance and overstates the insertion delay. The
# tree gets no non-default rules, because timing repair can stop on a tree that has
# them.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK LEAD
# Each SRAM gets a buffer beside its clock pin, fed from the net ahead of the buffer
# that drives the clock gate of the flops at its inputs. The SRAM so skips that
# buffer, the gate and the two levels behind it, and the pin's 25 fF stays off the
# long wire. The lead is read at ff against the earliest input flop and printed, and
# hold repair covers what it leaves of the macros' 50 ps input hold.
proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_min]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Earliest flop that drives an input of the SRAM.
proc first_input_flop {sram} {
  set earliest ""
  set first ""
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set source [net_source [$iterm getNet]]
    if {$source eq "" || [string match "*dbBTerm*" $source]} continue
    set flop [$source getInst]
    if {![is_flop [[$flop getMaster] getName]]} continue
    set arrival [pin_arrival $flop CLK]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set first $flop
    }
  }
  return [list $first $earliest]
}

# Buffer that feeds the clock gate above a flop, through the buffers behind the gate.
proc gate_feeder {flop} {
  set net [pin_net $flop CLK]
  while {[set driver [net_driver $net]] ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [net_driver [pin_net $driver CLK]] }
    if {![is_repeater $master]} break
    set net [pin_net $driver A]
  }
  return ""
}

set db [ord::get_db]
set index 0
foreach name $srams {
  set sram [$block findInst $name]
  lassign [first_input_flop $sram] flop earliest
  set feeder [gate_feeder $flop]
  if {$feeder eq ""} { error "no clock gate above the input flops of $name" }
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
  set pin_box [[$sram findITerm clk] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [pin_net $feeder A]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  dict set sram_first_flops $name [list $flop $earliest]
  incr index
}
estimate_parasitics -placement
foreach name $srams {
  lassign [dict get $sram_first_flops $name] flop earliest
  set lead [expr {[pin_arrival $flop CLK] - [pin_arrival [$block findInst $name] clk]}]
  puts [format "sram clock lead: %.1f ps at ff, %s" $lead $name]
}
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which the constraints can give only
# once the tree stands, so they are read again.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hold buffers left in front of the SRAM inputs.
set sram_hold_buffers 0
foreach name $srams {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { incr sram_hold_buffers }
  }
}
puts "sram inputs behind a buffer: $sram_hold_buffers"

# RESULTS
report_clock_skew
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# SCAN SHIFT HOLD
# In shift the clock gates are open, the reset synchronizer is bypassed and rst_n is a
# tester input with a hold check, so hold is repaired once more in that mode. Reading
# the shift constraints into their own mode drops the functional ones, and the next
# stage reads those again.
read_sdc -mode shift $env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
write_db $flow_dir/cts.odb
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 3 -format end
