# CONTROL CELLS BEYOND SPARE REACH
# Timing repair puts its buffers on a net's route, so a control net that crosses the
# register-file box gets them inside it, out of reach of every spare cluster, since no
# spare stands in the box. Each control cell in the box that lies farther than the
# placing reach from every cluster is moved to a point just outside the box: within
# that reach if any such point exists, then as close to the span of the pins on its
# nets as it can be, where the nets keep their length, then nearest to where it was.
# A control cell outside the box that repair left beyond that reach moves toward its
# nearest cluster until it is within it. The detailed placement that follows
# legalizes them.
source flow/ghz/units.tcl

proc keep_spare_reach {} {
  global spare_prefix spare_place_reach unit_of
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$spare_place_reach * $dbu}]
  set step [expr {round(0.54 * $dbu)}]

  set box [odb::dbStringProperty_find $block regfile_box]
  if {$box eq "NULL"} { error "the database holds no register-file box" }
  lassign [$box getValue] box_x0 box_y0 box_x1 box_y1

  set points {}
  for {set number 0} {1} {incr number} {
    set property [odb::dbStringProperty_find $block [format "%s%02d" $spare_prefix $number]]
    if {$property eq "NULL"} break
    lassign [$property getValue] unit x y clock
    lappend points [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  if {[llength $points] == 0} { error "no spare cluster is recorded in the database" }

  # Points on three rings just outside the box
  set ring {}
  foreach offset {0.5 2.7 4.9} {
    set out [expr {round($offset * $dbu)}]
    for {set x [expr {$box_x0 - $out}]} {$x <= $box_x1 + $out} {incr x $step} {
      lappend ring [list $x [expr {$box_y0 - $out}]] [list $x [expr {$box_y1 + $out}]]
    }
    for {set y [expr {$box_y0 - $out}]} {$y <= $box_y1 + $out} {incr y $step} {
      lappend ring [list [expr {$box_x0 - $out}] $y] [list [expr {$box_x1 + $out}] $y]
    }
  }

  label_units $block
  set moved 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $unit_of $name] || [datapath_unit [dict get $unit_of $name]]} continue
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIXED LOCKED FIRM}} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {[spare_distance $points $x $y] <= $reach} continue
    if {$x <= $box_x0 || $x >= $box_x1 || $y <= $box_y0 || $y >= $box_y1} {
      lassign [spare_nearest $points $x $y] px py
      set need [expr {abs($px - $x) + abs($py - $y) - $reach}]
      set step_x [expr {min(abs($px - $x), $need)}]
      set step_y [expr {$need - $step_x}]
      set to_x [expr {$x + ($px > $x ? $step_x : -$step_x)}]
      set to_y [expr {$y + ($py > $y ? $step_y : -$step_y)}]
      $inst setLocation [expr {$to_x - [$cell dx] / 2}] [expr {$to_y - [$cell dy] / 2}]
      $inst setPlacementStatus PLACED
      puts [format "spare reach: %s moved %.2f um to %.2f %.2f" $name [expr {$need / double($dbu)}] \
        [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}]]
      incr moved
      continue
    }

    # Span of the other pins on its nets
    set span ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set span [span_with $span [[$other getInst] getBBox]]
      }
      foreach bterm [$net getBTerms] { set span [span_with $span [$bterm getBBox]] }
    }
    if {$span eq ""} { set span [list $x $y $x $y] }
    lassign $span span_x0 span_y0 span_x1 span_y1

    set best ""
    foreach point $ring {
      lassign $point px py
      set excess [expr {max(0, [spare_distance $points $px $py] - $reach)}]
      set detour [expr {max(0, $span_x0 - $px, $px - $span_x1) + max(0, $span_y0 - $py, $py - $span_y1)}]
      set cost [list $excess $detour [expr {abs($px - $x) + abs($py - $y)}]]
      if {$best eq "" || [cost_below $cost [lrange $best 0 2]]} { set best [concat $cost $point] }
    }
    lassign $best excess detour travel px py
    if {$excess > 0} { incr kept }
    puts [format "spare reach: %s moved out of the register-file box %.2f um to %.2f %.2f, %.2f um beyond reach, %.2f um off its span" \
      $name [expr {$travel / double($dbu)}] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
      [expr {$excess / double($dbu)}] [expr {$detour / double($dbu)}]]
    $inst setLocation [expr {$px - [$cell dx] / 2}] [expr {$py - [$cell dy] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "spare reach: $moved control cells beyond the placing reach moved, $kept of them still beyond it"
}

proc spare_nearest {points x y} {
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc spare_distance {points x y} {
  lassign [spare_nearest $points $x $y] px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

proc span_with {span box} {
  if {$span eq ""} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  lassign $span x0 y0 x1 y1
  return [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
               [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

# Whether a list of costs comes before another, the first cost first
proc cost_below {cost best} {
  foreach a $cost b $best {
    if {$a < $b} { return 1 }
    if {$a > $b} { return 0 }
  }
  return 0
}
