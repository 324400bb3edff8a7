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
# Each SRAM is clocked from the clock port's net through two buffers of its own, a
# driver beside the root buffer of the tree and a buffer beside the clock pin. Hung on
# the root net instead, an SRAM waits for the far end of a net that spans the die with
# every level-one buffer on it, and led its input flops by only 33 ps at ff once
# routed. The private wire carries one buffer input and skips the root buffer. The
# lead is read at ff against the earliest input flop and printed, and hold repair
# covers anything left of the macros' 50 ps input hold.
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

# Root buffer of the tree, found from a flop through the buffers and clock gates above it.
proc tree_root {flop} {
  set inst $flop
  set pin CLK
  while {[set driver [net_driver [pin_net $inst $pin]]] ne ""} {
    set inst $driver
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  }
  if {$inst eq $flop || ![is_repeater [[$inst getMaster] getName]]} { return "" }
  return $inst
}

set db [ord::get_db]
set master [$db findMaster $sram_clock_buffer]
set index 0
foreach name $srams {
  set sram [$block findInst $name]
  lassign [first_input_flop $sram] flop earliest
  set root [tree_root $flop]
  if {$root eq ""} { error "no root buffer above the input flops of $name" }

  set driver [odb::dbInst_create $block $master "sram_clock_driver_$index"]
  $driver setLocation {*}[$root getLocation]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect [pin_net $root A]
  set trunk [odb::dbNet_create $block "sram_clock_trunk_$index"]
  $trunk setSigType CLOCK
  [$driver findITerm Y] connect $trunk

  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  set pin_box [[$sram findITerm clk] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk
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
