# MACRO QUERY
set point_banks {}
set bearing_banks {}
set hyp_ram ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {\[(\d+)\\?\]} $name -> index]} { set index -1 }
  if {[regexp {point_bank} $name]} {
    dict set point_banks $index $inst
  } elseif {[regexp {bearing_bank} $name]} {
    dict set bearing_banks $index $inst
  } elseif {[regexp {hyp_ram} $name]} {
    set hyp_ram $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[dict size $point_banks] != 4 || [dict size $bearing_banks] != 4 || $hyp_ram eq ""} {
  error "expected four point banks, four bearing banks and the hypothesis RAM"
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc master_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# A macro's signal pins share the clock pin's M4 pitch. The y given is moved by the
# least step (up, or down at the top of the core) that puts them on the M4 tracks.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch

proc on_m4_tracks {inst y direction} {
  global m4_origin m4_pitch
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_box [lindex [[lindex [[[$inst getMaster] findMTerm clk] getMPins] 0] getGeometry] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [expr {(round($y * $dbu) + $pin_y - $m4_origin) % $m4_pitch}]
  if {$offset == 0} { return $y }
  if {$direction eq "up"} {
    return [expr {$y + double($m4_pitch - $offset) / $dbu}]
  }
  return [expr {$y - double($offset) / $dbu}]
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# CORRESPONDENCE BANKS
# The match stream enters from the west and the banks' read data leave eastward to the
# load port, so the banks keep the west part. A column of point bank over bearing bank
# is 126 um tall and still fits the 130.4 um core, which keeps every bank's pins on an
# M4 edge across a channel from its partner's: columns 0 and 1 face each other, as do
# 2 and 3, and 1 and 2 stand back to back at the wide-metal spacing. The columns stand
# on the south edge, so the rows left above them run under the north pins.
lassign [master_size [dict get $bearing_banks 0]] bank_width bearing_height
lassign [master_size [dict get $point_banks 0]] point_width point_height
set column_x [list $core_llx]
lappend column_x [snap_up [expr {$core_llx + $bank_width + $macro_channel}] $core_llx $site_width]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $bank_width + $m4_wide_spacing}] $core_llx $site_width]
lappend column_x [snap_up [expr {[lindex $column_x 2] + $bank_width + $macro_channel}] $core_llx $site_width]
set column_orient {MY R0 MY R0}
set bearing_y [on_m4_tracks [dict get $bearing_banks 0] $core_lly up]
set point_y [snap_up [expr {$bearing_y + $bearing_height}] $core_lly $row_height]
set point_y [on_m4_tracks [dict get $point_banks 0] $point_y up]

foreach column {0 1 2 3} {
  set x [lindex $column_x $column]
  set orient [lindex $column_orient $column]
  place_fixed [dict get $bearing_banks $column] $x $bearing_y $orient
  place_fixed [dict get $point_banks $column] $x $point_y $orient
}
set bank_east [expr {[lindex $column_x 3] + $bank_width}]
set bank_north [expr {$point_y + $point_height}]
if {$bank_north > $core_ury} { error "the bank columns do not fit the core height" }
set channels [list [list [expr {[lindex $column_x 0] + $bank_width}] [lindex $column_x 1]] \
                   [list [expr {[lindex $column_x 2] + $bank_width}] [lindex $column_x 3]]]
puts [format "banks: columns at %s, east edge %.2f, %.2f um of rows above them" \
  [join [lmap x $column_x { format %.3f $x }] " "] $bank_east [expr {$core_ury - $bank_north}]]

# HYPOTHESIS RAM
# North-east corner, pins on its west edge toward the sequencer.
lassign [master_size $hyp_ram] hyp_width hyp_height
set hyp_x [snap_down [expr {$core_urx - $hyp_width}] $core_llx $site_width]
set hyp_y [snap_down [expr {$core_ury - $hyp_height}] $core_lly $row_height]
set hyp_y [on_m4_tracks $hyp_ram $hyp_y down]
place_fixed $hyp_ram $hyp_x $hyp_y R0
