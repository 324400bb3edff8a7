# PIN QUERY
proc bus_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# Spreads pins evenly over one stretch of an edge, in list order.
proc place_edge_pins {names edge layer start end} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_urx [expr {double([$die xMax]) / $dbu}]
  set die_ury [expr {double([$die yMax]) / $dbu}]
  set step [expr {($end - $start) / [llength $names]}]
  set position [expr {$start + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_urx $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_ury] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set die_width [expr {$core_urx + $core_margin}]
set middle [expr {$die_width / 2}]

# MATCH STREAM
# West edge, over the first bank column, on a layer above the macros' obstruction.
set match_pins [concat {match_tvalid match_tuser match_tlast match_tready} [bus_ports match_tdata*]]
place_edge_pins $match_pins west $west_pin_layer [expr {$core_lly + 2}] [expr {$core_ury - 2}]

# POSE STREAM AND INTERRUPT
# East edge, below the hypothesis RAM.
set pose_pins [concat {pose_tvalid pose_tlast pose_tuser pose_tready irq} [bus_ports pose_tdata*]]
place_edge_pins $pose_pins east $east_pin_layer [expr {$core_lly + 2}] [expr {$hyp_y - 2}]

# CLOCKS, RESETS AND AHB
# clk and rst_n sit at the middle of the north edge, and the fabric's pins over the east
# region, where the fabric strip runs.
place_edge_pins {rst_n clk} north $north_pin_layer [expr {$middle - 2}] [expr {$middle + 2}]
set ahb_pins [concat {hclk hresetn} [bus_ports ahb_h*]]
place_edge_pins $ahb_pins north $north_pin_layer [expr {$middle + 6}] [expr {$die_width - 4}]

# TEST
# Each chain's ports sit below its own stripe of the core.
set chain_count [expr {$core_chains + $fabric_chains}]
set stripe [expr {$core_width / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set centre [expr {$core_llx + ($chain + 0.5) * $stripe}]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $south_pin_layer \
    [expr {$centre - 1}] [expr {$centre + 1}]
}
set centre [expr {$core_llx + $core_chains * $stripe}]
place_edge_pins {scan_en test_mode} south $south_pin_layer [expr {$centre - 1}] [expr {$centre + 1}]
