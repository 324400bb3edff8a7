source flow/ghz/settings.tcl
source flow/back_settings.tcl
source flow/corners.tcl
source flow/scan_lib.tcl
source flow/ghz/slvt.tcl
source flow/ghz/spare_reach.tcl
set flow_dir $env(FLOW_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $flow_dir/place.odb
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGIONS
# The register file's flops have steered the global placement from the 1.0 region.
# The detailed placer keeps every cell outside a region's group out of its box, which
# put the entry clock gates and the tree buffers under them on the edges of the box,
# so the region goes before the tree is built, and clock, hold and repair buffers can
# stand beside their loads.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# RESULT REGISTERS
# The registers of the pose stream and the interrupt go beside their pins on the east
# edge, with the inverters and buffers between them and the port, since the pose
# outputs have 176 ps less at 1 GHz than at 850 MHz.

# The register's output also feeds the next scan flop, so the walk follows the one
# inverter or buffer among the loads until it reaches the port.
proc output_cells {inst} {
  set cells {}
  set net [pin_net $inst QN]
  while {$net ne "" && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set repeaters {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater [[$load getMaster] getName]]} { lappend repeaters $load }
    }
    if {[llength $repeaters] != 1} break
    set load [lindex $repeaters 0]
    lappend cells $load
    set net [pin_net $load Y]
  }
  return $cells
}

set moved_results 0
foreach inst [$block getInsts] {
  if {![regexp $result_registers [$inst getName] -> port_name] &&
      ![regexp $result_flags [$inst getName] -> port_name]} continue
  set pin_box [[$block findBTerm [string map {\\ ""} $port_name]] getBBox]
  set x [expr {[$pin_box xMin] - [[$inst getMaster] getWidth]}]
  foreach cell [list $inst {*}[output_cells $inst]] {
    $cell setLocation $x [$pin_box yMin]
  }
  incr moved_results
}
if {$moved_results != 69} { error "$moved_results result registers found, 69 expected" }
puts "result registers moved: $moved_results"

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# CLOCK GATES BY THEIR SINKS
# Each gate goes to the centre of the registers it clocks. The register file's 32
# entry gates were placed at the edges of its box, up to 28 um from their registers,
# and the gate's small output stage then drove that wire to the gated tree: the
# latest entries came 50 ps after the register mean. The gates' enables keep over
# 180 ps of setup slack at SS with the longer wire.
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [[[$iterm getInst] getMaster] getName]]} { lappend sinks [$iterm getInst] }
  }
  return $sinks
}

set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [register_sinks [pin_net $inst GCLK]]
  if {[llength $sinks] == 0} { error "clock gate [$inst getName] clocks no register" }
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
  incr moved_gates
}
detailed_placement
puts "clock gates moved to their registers: $moved_gates"

# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock before the tree is built, so that the
# builder does not balance them with the registers. Each gets a branch of its own below.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  [$inst findITerm clk] disconnect
}

# TREE
# Leaves are kept within a span that fits one channel or one side of a bank column,
# so that no leaf wire crosses a macro.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $ghz_clock_max_skew -max_slew $clock_max_slew -sink_clustering_max_diameter $clock_leaf_span \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK BRANCHES
# Each macro is clocked from the clock port's net through a driver and a buffer of its
# own, so that it leads the registers that drive its inputs. The driver stands beside
# the clock port, where the clock enters, and the buffer in the row beside the macro's
# clock pin, on the side that the pin faces. Drivers beside the tree's root buffer,
# 78 um of the port's net away, gave the bearing banks 7 to 10 ps less lead, and a
# repeater in the middle of a trunk cost more than the wire it split. The lead over
# the macro's earliest input flop is then held to the floor that the plan derives for
# its own branch delay D at ff, (0.10 D + 30.6) / 0.95.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_buffer {block master name point input} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_point [list [$port_box xMin] [expr {[$port_box yMin] - round(2 * $row_height * $dbu)}]]
set master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach sram $srams {
  set name [$sram getName]
  set macro_box [$sram getBBox]
  set pin_box [[$sram findITerm clk] getBBox]
  set halo [expr {round(($macro_row_halo + $site_width) * $dbu)}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set buffer_x [expr {[$macro_box xMin] - $halo - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $halo}]
  }
  set buffer_y [expr {min([$pin_box yMin], [$macro_box yMax] - round($row_height * $dbu))}]
  set pin_point [list $buffer_x $buffer_y]

  set trunk [clock_buffer $block $master "sram_clock_driver_$index" $port_point $port_net]
  set net [clock_buffer $block $master "sram_clock_buffer_$index" $pin_point $trunk]
  [$sram findITerm clk] connect $net
  dict set sram_branches $name [list [$block findInst "sram_clock_buffer_$index"] $pin_point]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Lead of each macro at ff against its earliest input flop, read as the SRAM input
# report reads it: the macro's branch from its late arrival and each flop's from its
# early one, with the constraints' 5% derates taken out.
proc ff_arrival {pin side} {
  with_output_to_variable text { report_arrival -scene ff -digits 6 [get_pins $pin] }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rising arrival at ff for $pin" }
  return [expr {$side eq "early" ? $early / 0.95 : $late / 1.05}]
}

proc earliest_input_flop {sram} {
  set earliest ""
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set source [net_source [$iterm getNet]]
    if {$source eq "" || [string match "*dbBTerm*" $source]} continue
    set flop [$source getInst]
    if {![is_flop [[$flop getMaster] getName]]} continue
    set arrival [ff_arrival "[$flop getName]/CLK" early]
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  if {$earliest eq ""} { error "no input flop found for [$sram getName]" }
  return $earliest
}

proc sram_leads {srams} {
  global sram_branches dbu
  set leads {}
  foreach sram $srams {
    set name [$sram getName]
    lassign [dict get $sram_branches $name] buffer pin_point
    set branch [ff_arrival "$name/clk" late]
    set lead [expr {[earliest_input_flop $sram] - $branch}]
    set floor [expr {(0.10 * $branch + 30.6) / 0.95}]
    lassign [$buffer getLocation] buffer_x buffer_y
    puts [format "sram clock lead: %.1f ps at ff over a floor of %.1f ps, D %.1f ps, buffer %.1f um from its aim, %s" \
      $lead $floor $branch [expr {[distance [list $buffer_x $buffer_y] $pin_point] / double($dbu)}] $name]
    dict set leads $name [expr {$lead - $floor}]
  }
  return $leads
}

# REGISTER TREE DELAY
# With the spare flops among its sinks the builder can choose a shallower tree than
# 3.0's, which moves every register earlier and every SRAM's lead down by as much, since
# the branches start at the port. While the smallest lead is within the margin of its
# floor, one more buffer goes between the port and the register tree's root. It delays
# every register alike, so the register skew and the branches stay as they are.
set root_delays 0
while 1 {
  set margin [tcl::mathfunc::min {*}[dict values [sram_leads $srams]]]
  puts [format "sram clock lead: smallest %.1f ps over its floor, %d root delay buffers" $margin $root_delays]
  if {$margin >= $sram_lead_margin || $root_delays == $root_delay_limit} break
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match sram_clock_driver_* [[$iterm getInst] getName]]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loads] != 1} { error "the register tree of clk has [llength $loads] roots, 1 expected" }
  set root [[[$block findITerm [lindex $loads 0]] getInst] getLocation]
  insert_buffer -buffer_cell $root_delay_buffer -load_pins [get_pins $loads] \
    -location [list [expr {double([lindex $root 0]) / $dbu}] [expr {double([lindex $root 1]) / $dbu}]] \
    -buffer_name clock_root_delay_$root_delays -net_name clock_root_delay_$root_delays
  incr root_delays
  detailed_placement
  estimate_parasitics -placement
}
set short {}
dict for {name margin} [sram_leads $srams] {
  if {$margin < 0} { lappend short $name }
}
if {[llength $short] > 0} {
  error "[llength $short] SRAMs lead their input flops by less than the floor: $short"
}

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which the constraints can give only
# once the tree stands, so they are read again. Setup is repaired in LVT first, with
# the swapped cells held, then the rest of the SLVT cap goes to the paths that still
# fail, and a last LVT round mends what the swap left.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
hold_slvt_cells 1
repair_timing -setup -setup_margin $ghz_setup_margin -skip_vt_swap
hold_slvt_cells 0
report_worst_slack -max
slvt_swap tree $ghz_setup_margin $slvt_cap
hold_slvt_cells 1
repair_timing -setup -setup_margin $ghz_setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
hold_slvt_cells 0
keep_spare_reach
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set sram_hold_buffers 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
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
hold_slvt_cells 1
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
hold_slvt_cells 0
detailed_placement
check_placement -verbose
global_connect
write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 3 -format end
