# SLVT SWAP
# Cells on failing setup paths take their SLVT twins, worst path first. A path gets
# its slowest cells swapped until the expected gain covers its miss, and the timing is
# read again after each round. The swap stops at the cap. Clock cells keep LVT so that
# the tree's balance holds, and so do the flops that drive SRAM inputs, whose clock
# lead floor was derived for an LVT clock-to-output.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} { return NULL }
  return [[ord::get_db] findMaster $twin]
}

proc cell_counts {block} {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr total
    if {[string match $::slvt_pattern $name]} { incr slvt }
  }
  return [list $total $slvt]
}

proc sram_input_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [net_source [$iterm getNet]]
      if {$source eq "" || [string match "*dbBTerm*" $source]} continue
      if {[is_flop [[[$source getInst] getMaster] getName]]} { dict set flops [[$source getInst] getName] 1 }
    }
  }
  return $flops
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Cells of a path with the delay of their arc: the step in arrival from the cell's
# input point to its output point.
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
      lappend cells [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $cells
}

proc slvt_swap {label margin cap} {
  global slvt_gain slvt_rounds slvt_paths
  set block [ord::get_db_block]
  set kept [sram_input_flops $block]
  foreach inst [$block getInsts] {
    if {[regexp {^u_reset_sync\.|^u_cdc_handshake\..*sync} [$inst getName]]} { dict set kept [$inst getName] 1 }
    if {[string match ${::spare_prefix}* [$inst getName]]} { dict set kept [$inst getName] 1 }
  }

  for {set round 1} {$round <= $slvt_rounds} {incr round} {
    lassign [cell_counts $block] total slvt
    set room [expr {int(floor($cap * $total)) - $slvt}]
    set paths [find_timing_paths -path_delay max -group_path_count $slvt_paths -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    set worst [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : "none"}]
    puts [format "slvt %s round %d: %d ends under %+.1f ps, worst %s, %d of %d cells SLVT (%.1f%%), room %d" \
      $label $round [llength $paths] $margin $worst $slvt $total [expr {100.0 * $slvt / $total}] $room]
    if {[llength $paths] == 0 || $room <= 0} break

    set swapped 0
    set round_gain {}
    foreach path $paths {
      if {$swapped >= $room} break
      set need [expr {$margin - [get_property $path slack]}]
      set candidates {}
      foreach cell [path_cells $path] {
        lassign $cell name delay
        if {[dict exists $round_gain $name]} {
          set need [expr {$need - [dict get $round_gain $name]}]
        } else {
          lappend candidates $cell
        }
      }

      # A clock gate's enable that fails is mended at the gate: its SLVT twin asks
      # 7 ps less setup.
      set end_cell [get_cells -of_objects [get_property $path endpoint]]
      if {$need > 0 && [string match ICG* [get_property $end_cell ref_name]]} {
        lappend candidates [list [get_full_name $end_cell] [expr {7.0 / $slvt_gain}]]
      }

      foreach cell [lsort -real -decreasing -index 1 $candidates] {
        if {$need <= 0 || $swapped >= $room} break
        lassign $cell name delay
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $kept $name]} continue
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]] && [drives_clock $inst]} continue
        set twin [slvt_twin $master]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        dict set round_gain $name [expr {$slvt_gain * $delay}]
        set need [expr {$need - $slvt_gain * $delay}]
        incr swapped
      }
    }
    puts "slvt $label round $round: $swapped cells swapped"
    if {$swapped == 0} break
  }

  lassign [cell_counts $block] total slvt
  puts [format "slvt %s: %d of %d cells SLVT, %.1f%%" $label $slvt $total [expr {100.0 * $slvt / $total}]]
}

# The repair steps may resize a swapped cell to an LVT one, since SLVT is barred to
# them. Swapped cells are held while they run, and freed after.
proc hold_slvt_cells {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::slvt_pattern [[$inst getMaster] getName]]} { $inst setDoNotTouch $hold }
  }
}
