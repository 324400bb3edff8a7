# Flops are held in regions by unit name. The gates between them follow by wire length,
# since synthesis names only the registers and the register file's cells.
proc unit_flops {prefixes} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    foreach prefix $prefixes {
      if {[string first "$prefix." [$inst getName]] == 0} { lappend flops $inst }
    }
  }
  return $flops
}

proc cell_area {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc unit_region {name box cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells { $group addInst $inst }
  puts [format "region %s: %d cells, %.1f um2, box %s" $name [llength $cells] [cell_area $cells] \
    [join [lmap value $box { format %.2f $value }] " "]]
}

# REGISTER FILE
# Centre of the east region. The whole register file is held in its box, read muxes,
# write logic and entry clock gates with the flops, and the box is sized for the
# plan's fill. With only the flops held, the muxes went to the lanes and left the box
# at 10 to 40% while the rows south of it packed to 100%. The placer's cap over the
# box leaves room for the clock tree and repair.
proc unit_cells {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0} { lappend cells $inst }
  }
  return $cells
}

set regfile_cells [unit_cells u_regfile]
set regfile_side [expr {sqrt([cell_area $regfile_cells] / $regfile_fill)}]
set regfile_x [expr {($bank_east + $core_urx - $regfile_side) / 2}]
set regfile_y [expr {($core_lly + $core_ury - $regfile_side) / 2}]
set regfile_box [list $regfile_x $regfile_y [expr {$regfile_x + $regfile_side}] [expr {$regfile_y + $regfile_side}]]
unit_region regfile $regfile_box $regfile_cells
create_blockage -region $regfile_box -max_density $regfile_density

# CHANNELS
# The rows of the two channels that the banks' flops leave free go to named units: the
# stream slice to the west channel, beside its pins, and the sampler, which addresses
# the banks, to the north of the east channel. The banks' own flops are left to the
# placer. Held in the channels that their pins face, as in 1.0, they sent 3,550 nets
# across the east bank column, which has 1,539 tracks. Left free, the flops of banks 0
# and 1 join the load port's logic in the east channel and 774 nets cross it.
lassign [lindex $channels 0] ingest_west ingest_east
unit_region ingest [list [expr {$ingest_west + $macro_row_halo}] $core_lly \
  [expr {$ingest_east - $macro_row_halo}] $core_ury] [unit_flops $ingest_units]
lassign [lindex $channels 1] sampler_west sampler_east
unit_region sampler [list [expr {$sampler_west + $macro_row_halo}] [expr {$core_ury - $sampler_share * $core_height}] \
  [expr {$sampler_east - $macro_row_halo}] $core_ury] [unit_flops $sampler_units]

# FABRIC STRIP
# The AHB slave, the crossing and the register block run along the north edge of the
# east region, under the AHB pins and west of the hypothesis RAM.
unit_region fabric [list [expr {$bank_east + $macro_row_halo}] [expr {$core_ury - $fabric_height}] \
  [expr {$hyp_x - $macro_row_halo}] $core_ury] [unit_flops $fabric_units]
