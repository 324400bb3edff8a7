source flow/settings.tcl
source flow/back_settings.tcl
source flow/corners.tcl
source flow/scan_lib.tcl
set base_dir $env(ECO_BASE)
set eco_dir $env(ECO_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The cones of the rebuilt registers, taken from the resynthesized netlist.
source $eco_dir/cones.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Names with bus brackets are kept escaped in the database.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FROZEN CELLS
# Every 1.0 cell is locked, so that only the new cells move.
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
global_route -start_incremental

# NEW REGISTERS
# Each new flop is built as the scan twin of the flop that synthesis chose.
set new_cells {}
set touched_nets {}
set new_flops {}
set output_nets {}
set index 0
foreach entry $eco_new_registers {
  lassign $entry name plain clock
  if {$clock ne "clk"} { error "new register $name is clocked by $clock, and only clk leaves are taken below" }
  set master [$db findMaster [dict get $scan_flop_map $plain]]
  set flop [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  set net [odb::dbNet_create $block "eco_q_$index"]
  [$flop findITerm QN] connect $net
  dict set output_nets $name $net
  lappend new_flops $flop
  lappend new_cells $flop
  incr index
}

# REFERENCES
# A cone input is a net of the new logic, an output of a register, a macro or a reused
# gate of the frozen netlist, or an input port. A port with a buffer of its own is read
# behind it; the constant test ports have none.
proc reference_net {reference} {
  global block output_nets
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    output {
      if {[dict exists $output_nets $name]} { return [dict get $output_nets $name] }
      set inst [find_inst $name]
      if {$inst eq "NULL"} { error "cone input $name is not in the database" }
      set net [pin_net $inst $pin]
      if {$net eq "" || $net eq "NULL"} { error "cone input $name/$pin has no net" }
      return $net
    }
    port {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [[$block findBTerm $name] getNet] }
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} { return [pin_net $buffer Y] }
      }
      return $net
    }
  }
  error "unknown cone reference $reference"
}

# NEW LOGIC
foreach entry $eco_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $connections {
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    if {[lindex $reference 0] ne "net"} { dict set touched_nets [$net getName] $net }
  }
  lappend new_cells $inst
}

# REGISTER INPUTS
# The D pin of each rebuilt register moves to its new cone. Logic of the old cone that
# drives nothing afterwards is removed.
set old_nets {}
foreach entry $eco_d_pins {
  lassign $entry name reference
  set flop [find_inst $name]
  if {$flop eq "NULL"} {
    error "register $name is not in the database"
  }
  set pin [$flop findITerm D]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
    lappend old_nets $old
    dict set touched_nets [$old getName] $old
  }
  $pin connect [reference_net $reference]
}

set removed {}
while {[llength $old_nets] > 0} {
  set next {}
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[is_flop $master] || [[$driver getMaster] isBlock]} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend next $input
        dict set touched_nets [$input getName] $input
      }
    }
    lappend removed [$driver getName]
    set index [lsearch -exact $frozen $driver]
    if {$index >= 0} { set frozen [lreplace $frozen $index $index] }
    odb::dbInst_destroy $driver
    lappend next $net
  }
  set old_nets [lsort -unique $next]
}
foreach net [dict values $touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
set removed_file [open $eco_dir/removed.txt w]
foreach name [lsort $removed] { puts $removed_file $name }
close $removed_file
puts "eco: [llength $new_cells] cells added, [llength $removed] removed"

# FIRST LOCATIONS
# Each new cell starts at the mean of the pins on its nets, with high-fanout nets
# counted by their driver alone, and settles over a few rounds before legalization.
set start_x 0
set start_y 0
set rebuilt 0
foreach entry $eco_d_pins {
  set flop [find_inst [lindex $entry 0]]
  if {[$flop getPlacementStatus] eq "NONE"} continue
  lassign [inst_center $flop] x y
  set start_x [expr {$start_x + $x}]
  set start_y [expr {$start_y + $y}]
  incr rebuilt
}
if {$rebuilt == 0} { error "no rebuilt register is placed" }
set start_x [expr {$start_x / $rebuilt}]
set start_y [expr {$start_y / $rebuilt}]
set location {}
foreach inst $new_cells { dict set location [$inst getName] [list $start_x $start_y] }

for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 8} {
        set pins [lsearch -all -inline -not -exact [lmap pin $pins { expr {[$pin isOutputSignal] ? $pin : ""} }] ""]
      }
      foreach pin $pins {
        set other [$pin getInst]
        if {$other eq $inst} continue
        if {[dict exists $location [$other getName]]} {
          lassign [dict get $location [$other getName]] x y
        } else {
          lassign [inst_center $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} { dict set location [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $new_cells {
  lassign [dict get $location [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE
# A new flop takes the clock leaf and the scan enable net of the nearest 1.0 flop on
# the ungated clk tree, so the tree gains sinks but no cells.
proc ungated_clk {flop} {
  set net [pin_net $flop CLK]
  while {$net ne "" && $net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![is_repeater [[$driver getMaster] getName]]} { return 0 }
    set net [pin_net $driver A]
  }
  return 0
}

set clock_flops {}
foreach inst $frozen {
  if {[string match SDF* [[$inst getMaster] getName]] && [ungated_clk $inst]} { lappend clock_flops $inst }
}

proc nearest {inst candidates} {
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [inst_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

foreach flop $new_flops {
  set neighbour [nearest $flop $clock_flops]
  foreach pin {CLK SE} {
    set net [pin_net $neighbour $pin]
    [$flop findITerm $pin] connect $net
    dict set touched_nets [$net getName] $net
  }
}

# LEGALIZATION
detailed_placement
check_placement -verbose
foreach inst $frozen { $inst setPlacementStatus PLACED }
foreach inst $new_cells { $inst setPlacementStatus PLACED }

# SCAN STITCH
# The new flops join the chain of the nearest 1.0 scan flop, right after it, in order of
# distance. A flop that is a synchronizer's first stage is passed over, since its second
# stage must follow it.
# Scan input fed by a net, through the buffers and inverter pairs that repair may have
# put on it. An odd count of inverters would invert the chain against its definition.
proc scan_input_below {net} {
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    lassign $current current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} { return $iterm }
      if {[regexp {^(BUF|HB)} $master]} { lappend nets [list [pin_net [$iterm getInst] Y] $inverted] }
      if {[regexp {^INV} $master]} { lappend nets [list [pin_net [$iterm getInst] Y] [expr {!$inverted}]] }
    }
  }
  return ""
}

proc port_below {net name} {
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    lassign $current current inverted
    foreach bterm [$current getBTerms] { if {[$bterm getName] eq $name && !$inverted} { return 1 } }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} { lappend nets [list [pin_net [$iterm getInst] Y] $inverted] }
      if {[regexp {^INV} $master]} { lappend nets [list [pin_net [$iterm getInst] Y] [expr {!$inverted}]] }
    }
  }
  return 0
}

proc scan_successor {flop} {
  set net [pin_net $flop QN]
  if {$net eq "" || $net eq "NULL"} { return "" }
  return [scan_input_below $net]
}

set anchors {}
foreach flop $clock_flops {
  set successor [scan_successor $flop]
  if {$successor eq ""} continue
  if {[data_source_flop [$successor getInst]] eq $flop} continue
  lappend anchors $flop
}
set anchor [nearest [lindex $new_flops 0] $anchors]
set order {}
set left $new_flops
set current $anchor
while {[llength $left] > 0} {
  set next [nearest $current $left]
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set current $next
}
set successor [scan_successor $anchor]
set chain_net [$successor getNet]
$successor disconnect
dict set touched_nets [$chain_net getName] $chain_net
foreach flop $order {
  [$flop findITerm SI] connect $chain_net
  set chain_net [pin_net $flop QN]
}
$successor connect $chain_net
puts "eco scan: [llength $order] flops after [$anchor getName], before [[$successor getInst] getName]"

# SCAN DEFINITION
# Each chain is traced in the database from its scan input, through repeaters, to its
# scan output, and written in the form of the 1.0 stitch.
set scandef [open $eco_dir/p3p_ransac.scandef w]
puts $scandef "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN p3p_ransac ;\n"
set chain_count [expr {$core_chains + $fabric_chains}]
puts $scandef "SCANCHAINS $chain_count ;"
for {set index 0} {$index < $chain_count} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  set flops {}
  while {[llength $flops] <= 10000} {
    set input [scan_input_below $net]
    if {$input eq ""} break
    lappend flops [$input getInst]
    set net [pin_net [$input getInst] QN]
  }
  if {![port_below $net "scan_out\[$index\]"]} { error "scan chain $index breaks after [llength $flops] flops" }
  puts $scandef "  - chain_$index\n    + START PIN scan_in\[$index\]\n    + ORDERED"
  foreach inst $flops { puts $scandef "      [$inst getName] ( IN SI ) ( OUT QN )" }
  puts $scandef "    + STOP PIN scan_out\[$index\] ;"
  puts "scan chain $index: [llength $flops] flops"
}
puts $scandef "END SCANCHAINS\n\nEND DESIGN"
close $scandef

# TIMING REPAIR OF THE NEW LOGIC
# Only new cells and the nets that they drive are free; every 1.0 cell and net keeps
# dont_touch, and the 1.0 cells stay locked through legalization.
set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] { $inst setDoNotTouch [expr {![dict exists $new_names [$inst getName]]}] }
foreach net [$block getNets] {
  set free 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} { set free 1 }
  }
  $net setDoNotTouch [expr {!$free}]
}
foreach inst $frozen { $inst setPlacementStatus LOCKED }

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

read_sdc -mode shift $env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

foreach inst $frozen { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
global_connect

# The cells that repair added count as new.
set frozen_names {}
foreach inst $frozen { dict set frozen_names [$inst getName] 1 }
set added 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $frozen_names [$inst getName]]} { incr added }
}
puts "eco: $added cells added in all, repair included"

# GLOBAL ROUTE OF THE CHANGED NETS
# Nets that gained or lost pins lose their wires, so that the router draws them again.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
set nets_file [open $eco_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] { puts $nets_file $name }
close $nets_file

write_db $eco_dir/patch.odb
write_guides $eco_dir/patch.guide
