# MACRO QUERY
# Banks are told apart by name and indexed by the first bus index in the name, whose
# brackets the netlist reader escapes.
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

# Signal pins of a macro lie on one M4 pitch, so the clock pin stands for all of them.
# The router finds no access to pins that sit between M4 tracks, which the row grid
# alone gives the fakeram_256x64, so a macro is moved up (or down, at the top of the
# core) by the least step that puts its pins on the tracks.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch

proc on_m4_tracks {master y direction} {
  global m4_origin m4_pitch
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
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
# Four columns of point bank above bearing bank fill the west half from the south-west
# corner. Columns 0 and 1 face each other across the first channel and columns 2 and 3
# across the second, so every bank's pins (on its west edge in R0) point into a channel.
# Columns 1 and 2 stand back to back, and their full-size M4 obstructions must keep the
# wide-metal spacing, so they are set apart by at least that on the site grid.
set bank_width [expr {double([[[dict get $point_banks 0] getMaster] getWidth]) / $dbu}]
set bearing_height [expr {double([[[dict get $bearing_banks 0] getMaster] getHeight]) / $dbu}]
set point_height [expr {double([[[dict get $point_banks 0] getMaster] getHeight]) / $dbu}]
set column_x [list $core_llx]
lappend column_x [snap_up [expr {$core_llx + $bank_width + $macro_channel}] $core_llx $site_width]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $bank_width + $m4_wide_spacing}] $core_llx $site_width]
lappend column_x [snap_up [expr {[lindex $column_x 2] + $bank_width + $macro_channel}] $core_llx $site_width]
set column_orient {MY R0 MY R0}
set bearing_master [[dict get $bearing_banks 0] getMaster]
set point_master [[dict get $point_banks 0] getMaster]
set bearing_y [on_m4_tracks $bearing_master $core_lly up]
set point_y [snap_up [expr {$bearing_y + $bearing_height}] $core_lly $row_height]
set point_y [on_m4_tracks $point_master $point_y up]

foreach column {0 1 2 3} {
  set x [lindex $column_x $column]
  set orient [lindex $column_orient $column]
  place_fixed [dict get $bearing_banks $column] $x $bearing_y $orient
  place_fixed [dict get $point_banks $column] $x $point_y $orient
}
set bank_east [expr {[lindex $column_x 3] + $bank_width}]
set bank_north [expr {$point_y + $point_height}]
if {$core_ury - $bank_north < 14.0} {
  error "the strip above the banks is under 14 um and would get no taps"
}

# HYPOTHESIS RAM
# North-east corner, pins on its west edge toward the sequencer.
set hyp_width [expr {double([[$hyp_ram getMaster] getWidth]) / $dbu}]
set hyp_height [expr {double([[$hyp_ram getMaster] getHeight]) / $dbu}]
set hyp_x [snap_down [expr {$core_urx - $hyp_width}] $core_llx $site_width]
set hyp_y [snap_down [expr {$core_ury - $hyp_height}] $core_lly $row_height]
set hyp_y [on_m4_tracks [$hyp_ram getMaster] $hyp_y down]
place_fixed $hyp_ram $hyp_x $hyp_y R0

# REGISTER FILE
# The register file's flops are held in a box at the centre of the east region, so
# that the lanes, the divider and the compare unit gather around it. The read muxes
# and operand buses are the congestion risk, so the box is also held below the die's
# density. Synthesis names only the flops, so the box is sized from their area.
set regfile_flops {}
set regfile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match u_regfile.* [$inst getName]] || ![regexp {^(DFF|SDF)} [$master getName]]} continue
  lappend regfile_flops $inst
  set regfile_area [expr {$regfile_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set regfile_side [expr {sqrt($regfile_area * $regfile_logic_factor / ($regfile_density / 100.0))}]
set regfile_x [expr {($bank_east + $core_urx - $regfile_side) / 2}]
set regfile_y [expr {($core_lly + $core_ury - $regfile_side) / 2}]
set regfile_box [list $regfile_x $regfile_y [expr {$regfile_x + $regfile_side}] [expr {$regfile_y + $regfile_side}]]

set region [odb::dbRegion_create $block regfile]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $regfile_box { expr {round($value * $dbu)} }]
set group [odb::dbGroup_create $region regfile]
foreach inst $regfile_flops { $group addInst $inst }
create_blockage -region $regfile_box -max_density $regfile_density
puts [format "register file: %d flops, %.1f um2, box %.1f um wide at %.1f %.1f" \
  [llength $regfile_flops] $regfile_area $regfile_side $regfile_x $regfile_y]
