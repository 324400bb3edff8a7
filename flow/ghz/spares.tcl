# Run after the first global placement, before the scan stitch, so that the spare flops
# are stitched by location with every other flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile [expr {round($spare_tile * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]

# BLOCKED AREA
# The rows already stop at each macro's halo. The register file's box is kept clear as
# well, since its flops and read muxes fill it and nothing there is metal-fixable.
set blocked {}
foreach region [$block getRegions] {
  if {[$region getName] ne "regfile"} continue
  foreach box [$region getBoundaries] { lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
if {[llength $blocked] != 1} { error "the register-file box was not found" }

# The tree stage drops the region, so the box is kept with the spare points for the
# repair steps that keep control cells within their reach.
odb::dbStringProperty_create $block regfile_box [lindex $blocked 0]
set halo [expr {round($macro_row_halo * $dbu)}]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  incr macro_count
}
if {$macro_count != 9} { error "$macro_count macros found, 9 expected" }

proc overlap {low1 high1 low2 high2} {
  return [expr {max(0, min($high1, $high2) - max($low1, $low2))}]
}

# Row segments with their fixed cells and blocked spans, kept sorted by x.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {[overlap [$box yMin] [$box yMax] $y0 $y1] > 0 && [overlap [$box xMin] [$box xMax] $x0 $x1] > 0} {
      lappend taken [list $x0 $x1]
    }
  }
  lappend segments [dict create x0 [$box xMin] y0 [$box yMin] x1 [$box xMax] y1 [$box yMax] \
    orient [$row getOrient] site [[$row getSite] getWidth] taken $taken]
}
set segment_of_y {}
for {set index 0} {$index < [llength $segments]} {incr index} {
  dict lappend segment_of_y [dict get [lindex $segments $index] y0] $index
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} continue
  set box [$inst getBBox]
  if {![dict exists $segment_of_y [$box yMin]]} continue
  foreach index [dict get $segment_of_y [$box yMin]] {
    set segment [lindex $segments $index]
    dict lappend segment taken [list [$box xMin] [$box xMax]]
    lset segments $index $segment
  }
}

# FREE AREA BY TILE
set free {}
foreach segment $segments {
  set j [expr {([dict get $segment y0] - [$core yMin]) / $tile}]
  for {set i 0} {$i < $columns} {incr i} {
    set tile_x0 [expr {[$core xMin] + $i * $tile}]
    set tile_x1 [expr {$tile_x0 + $tile}]
    set length [overlap [dict get $segment x0] [dict get $segment x1] $tile_x0 $tile_x1]
    foreach span [dict get $segment taken] {
      lassign $span x0 x1
      set length [expr {$length - [overlap $x0 $x1 $tile_x0 $tile_x1]}]
    }
    if {$length <= 0} continue
    set height [expr {[dict get $segment y1] - [dict get $segment y0]}]
    dict incr free "$i,$j" [expr {$length * $height}]
  }
}

# UNITS
source flow/ghz/units.tcl
label_units $block

# Each tile's free area is shared among the units by their cell area in it.
set tile_cells {}
set flop_places {}
set unit_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $unit_of $name] || [[$inst getMaster] isBlock]} continue
  set unit [dict get $unit_of $name]
  set box [$inst getBBox]
  set i [expr {min($columns - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile))}]
  set j [expr {min($tile_rows - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile))}]
  set area [expr {double([$box dx]) * [$box dy]}]
  dict set tile_cells "$i,$j" $unit [expr {[dict exists $tile_cells "$i,$j" $unit] ? [dict get $tile_cells "$i,$j" $unit] + $area : $area}]
  if {[is_flop [[$inst getMaster] getName]]} {
    set root [clock_root $inst]
    lappend flop_places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $root]
    dict set unit_flops $unit $root [expr {[dict exists $unit_flops $unit $root] ? [dict get $unit_flops $unit $root] + 1 : 1}]
  }
}

# A tile that no labelled cell falls in yet takes the shares of the nearest tile that
# has one, so that all free area is counted.
set frontier [dict keys $tile_cells]
while {[llength $frontier] > 0} {
  set next {}
  foreach key [lsort $frontier] {
    lassign [split $key ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set near "[expr {$i + $di}],[expr {$j + $dj}]"
      if {![dict exists $free $near] || [dict exists $tile_cells $near]} continue
      dict set tile_cells $near [dict get $tile_cells $key]
      lappend next $near
    }
  }
  set frontier $next
}

# CLUSTER COUNT
# A tile where control logic takes at least a quarter of the cell area asks one
# cluster per control area, any other tile one per datapath area. Each unit's share
# is reported by its cell area in the tiles.
proc control_share {cells} {
  set sum 0.0
  set control 0.0
  dict for {unit value} $cells {
    set sum [expr {$sum + $value}]
    if {![datapath_unit $unit]} { set control [expr {$control + $value}] }
  }
  return [expr {$control / $sum}]
}

set unit_area {}
set unit_demand {}
set points {}
set demand_sum 0.0
dict for {key area} $free {
  if {![dict exists $tile_cells $key]} continue
  set cells [dict get $tile_cells $key]
  set per [expr {[control_share $cells] >= $spare_control_share ? $spare_control_area : $spare_datapath_area}]
  set um2 [expr {$area / double($dbu * $dbu)}]
  set demand [expr {$um2 / $per}]
  set sum 0.0
  foreach value [dict values $cells] { set sum [expr {$sum + $value}] }
  dict for {unit value} $cells {
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $um2 * $value / $sum}]
    dict set unit_demand $unit [expr {([dict exists $unit_demand $unit] ? [dict get $unit_demand $unit] : 0.0) + $demand * $value / $sum}]
  }
  lassign [split $key ,] i j
  lappend points [list [list [expr {[$core xMin] + ($i + 0.5) * $tile}] [expr {[$core yMin] + ($j + 0.5) * $tile}]] $demand]
  set demand_sum [expr {$demand_sum + $demand}]
}
set total_area 0.0
foreach unit [lsort [dict keys $unit_area]] {
  puts [format "spare area: %-18s %8.1f um2 free, %5.2f clusters" $unit [dict get $unit_area $unit] [dict get $unit_demand $unit]]
  set total_area [expr {$total_area + [dict get $unit_area $unit]}]
}
set count [expr {round($demand_sum)}]
puts [format "spare area: %.1f um2 free in all, %d clusters" $total_area $count]

# POINTS
# The clusters are spread by k-means over the tiles, each tile weighted by the clusters
# its units ask of its free area, so that they stand closer over control logic than
# over the datapath. The first centres are the tile nearest the weighted centre and
# then each tile farthest from those chosen. A centre moves at the end to its nearest
# tile with free area.
proc squared {a b} {
  return [expr {([lindex $a 0] - [lindex $b 0]) ** 2 + ([lindex $a 1] - [lindex $b 1]) ** 2}]
}

proc nearest {point candidates} {
  set best ""
  foreach candidate $candidates {
    set distance [squared $point $candidate]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc spread {points count} {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0.0
  foreach point $points {
    lassign $point xy demand
    set sum_x [expr {$sum_x + [lindex $xy 0] * $demand}]
    set sum_y [expr {$sum_y + [lindex $xy 1] * $demand}]
    set weight [expr {$weight + $demand}]
  }
  set places [lmap point $points { lindex $point 0 }]
  set centres [list [nearest [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] $places]]
  while {[llength $centres] < $count} {
    set farthest ""
    foreach point $points {
      lassign $point xy demand
      if {$demand <= 0} continue
      set distance [squared $xy [nearest $xy $centres]]
      if {$farthest eq "" || $distance > $farthest_distance} {
        set farthest $xy
        set farthest_distance $distance
      }
    }
    lappend centres $farthest
  }

  for {set round 0} {$round < 30} {incr round} {
    set sums {}
    foreach point $points {
      lassign $point xy demand
      set best 0
      for {set c 1} {$c < [llength $centres]} {incr c} {
        if {[squared $xy [lindex $centres $c]] < [squared $xy [lindex $centres $best]]} { set best $c }
      }
      dict lappend sums $best [list {*}$xy $demand]
    }
    set moved {}
    for {set c 0} {$c < [llength $centres]} {incr c} {
      set sum_x 0.0
      set sum_y 0.0
      set weight 0.0
      if {[dict exists $sums $c]} {
        foreach member [dict get $sums $c] {
          lassign $member x y demand
          set sum_x [expr {$sum_x + $x * $demand}]
          set sum_y [expr {$sum_y + $y * $demand}]
          set weight [expr {$weight + $demand}]
        }
      }
      lappend moved [expr {$weight > 0 ? [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] : [lindex $centres $c]}]
    }
    set centres $moved
  }
  return [lmap centre $centres { nearest $centre $places }]
}

set centres [spread $points $count]

# REACH
# Control cells farther than the placing reach from every point get more points. The
# spare check allows a little more, since cells still move in legalization and repair
# and the clusters spread round their points.
set control_places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $unit_of $name] || [datapath_unit [dict get $unit_of $name]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend control_places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port buffers and the result registers are placed beside their pins later, so every
# signal pin is a place to reach as well.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
  set box [$bterm getBBox]
  lappend control_places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set shortest {}
foreach place $control_places {
  set best ""
  foreach centre $centres {
    set distance [manhattan $place $centre]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  lappend shortest $best
}
# The free tile that brings the most cells within reach takes the next cluster, until
# every cell is within reach. A cell that no free tile reaches, one over a bank column
# at the west edge for instance, is only reported.
set places [lmap point $points { lindex $point 0 }]
set reach [expr {$spare_place_reach * $dbu}]
set added 0
set beyond {}
set outside {}
for {set index 0} {$index < [llength $shortest]} {incr index} {
  if {[lindex $shortest $index] <= $reach} continue
  lassign [lindex $control_places $index] cell_x cell_y
  set reached 0
  foreach place $places {
    lassign $place place_x place_y
    if {abs($place_x - $cell_x) + abs($place_y - $cell_y) <= $reach} {
      set reached 1
      break
    }
  }
  if {$reached} {
    lappend outside $index
  } else {
    dict set beyond $index 1
  }
}
while {[llength $outside] > 0} {
  set best ""
  foreach place $places {
    lassign $place place_x place_y
    set covered 0
    foreach index $outside {
      lassign [lindex $control_places $index] cell_x cell_y
      if {abs($place_x - $cell_x) + abs($place_y - $cell_y) <= $reach} { incr covered }
    }
    if {$best eq "" || $covered > $best_covered} {
      set best $place
      set best_covered $covered
    }
  }
  lappend centres $best
  lassign $best place_x place_y
  set index 0
  foreach place $control_places {
    lassign $place cell_x cell_y
    set distance [expr {abs($place_x - $cell_x) + abs($place_y - $cell_y)}]
    if {$distance < [lindex $shortest $index]} { lset shortest $index $distance }
    incr index
  }
  set outside [lmap index $outside { expr {[lindex $shortest $index] > $reach ? $index : [continue]} }]
  incr added
}

puts "spare clusters: $count by area, $added more for reach, [dict size $beyond] control cells out of reach of any free tile"
dict for {index flag} $beyond {
  puts "spare reach: control cell at [lmap value [lindex $control_places $index] { expr {$value / double($dbu)} }] um has no free tile within reach"
}

# Each cluster serves the unit with most cell area in its tile and is clocked as most
# of that unit's flops are, so that a fix in the unit finds a register on its clock.
# The cluster nearest the centre of the hclk flops serves the unit with most hclk flops
# in any case, so that a fix in the AHB slave finds one on hclk.
proc unit_clock {unit} {
  global unit_flops
  set on {clk 0 hclk 0}
  if {[dict exists $unit_flops $unit]} {
    dict for {root flops} [dict get $unit_flops $unit] {
      if {[dict exists $on $root]} { dict set on $root $flops }
    }
  }
  return [expr {[dict get $on hclk] > [dict get $on clk] ? "hclk" : "clk"}]
}

set clusters {}
foreach point $centres {
  lassign $point x y
  set key "[expr {int(($x - [$core xMin]) / $tile)}],[expr {int(($y - [$core yMin]) / $tile)}]"
  set unit ""
  if {[dict exists $tile_cells $key]} {
    dict for {name value} [dict get $tile_cells $key] {
      if {$unit eq "" || $value > [dict get $tile_cells $key $unit]} { set unit $name }
    }
  }
  lappend clusters [list $unit [unit_clock $unit] $point]
}
set hclk_unit ""
dict for {unit flops} $unit_flops {
  if {[unit_clock $unit] ne "hclk"} continue
  if {$hclk_unit eq "" || [dict get $flops hclk] > [dict get $unit_flops $hclk_unit hclk]} { set hclk_unit $unit }
}
if {$hclk_unit eq ""} { error "no unit has most of its flops on hclk" }
set sum_x 0.0
set sum_y 0.0
set hclk_flops 0
foreach flop $flop_places {
  lassign $flop flop_x flop_y root
  if {$root ne "hclk"} continue
  set sum_x [expr {$sum_x + $flop_x}]
  set sum_y [expr {$sum_y + $flop_y}]
  incr hclk_flops
}
set hclk_centre [list [expr {$sum_x / $hclk_flops}] [expr {$sum_y / $hclk_flops}]]
set nearest_index 0
for {set index 1} {$index < [llength $clusters]} {incr index} {
  if {[manhattan [lindex $clusters $index 2] $hclk_centre] < [manhattan [lindex $clusters $nearest_index 2] $hclk_centre]} {
    set nearest_index $index
  }
}
lset clusters $nearest_index 0 $hclk_unit
lset clusters $nearest_index 1 hclk

# PLACES
# Each cell goes to the free sites nearest its cluster's point, in the orientation of
# its row, and is fixed. Cells later placed around them are legalized to their sides.
proc place_near {inst point} {
  global segments
  set width [[$inst getMaster] getWidth]
  lassign $point px py
  set best ""
  for {set index 0} {$index < [llength $segments]} {incr index} {
    set segment [lindex $segments $index]
    set row_y [expr {([dict get $segment y0] + [dict get $segment y1]) / 2.0}]
    if {abs($row_y - $py) > 8000} continue
    set site [dict get $segment site]
    set gap_start [dict get $segment x0]
    foreach span [concat [lsort -integer -index 0 [dict get $segment taken]] [list [list [dict get $segment x1] [dict get $segment x1]]]] {
      lassign $span taken_x0 taken_x1
      set low [expr {[dict get $segment x0] + int(ceil(double($gap_start - [dict get $segment x0]) / $site)) * $site}]
      set high [expr {min($taken_x0, [dict get $segment x1]) - $width}]
      if {$high >= $low} {
        set x [expr {[dict get $segment x0] + round(($px - $width / 2.0 - [dict get $segment x0]) / double($site)) * $site}]
        set x [expr {max($low, min($x, [dict get $segment x0] + int(floor(double($high - [dict get $segment x0]) / $site)) * $site))}]
        set cost [expr {abs($x + $width / 2.0 - $px) + abs($row_y - $py)}]
        if {$x >= $low && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $index $x] }
      }
      set gap_start [expr {max($gap_start, $taken_x1)}]
    }
  }
  if {$best eq ""} { error "no free site near [lmap value $point { expr {$value / 1000.0} }] for [$inst getName]" }
  lassign $best cost index x
  set segment [lindex $segments $index]
  $inst setOrient [dict get $segment orient]
  $inst setLocation $x [dict get $segment y0]
  $inst setPlacementStatus FIRM
  dict lappend segment taken [list $x [expr {$x + $width}]]
  lset segments $index $segment
}

# CELLS
# The spare flop is the scan map's twin of the plain flop, as the scan swap makes every
# functional flop, so that it can stand in for one. Its clock comes from the port's net
# and the tree builder takes it as a sink like any ungated register. Gates and ties are
# held from every repair step by a dont-touch mark. The flops are not, since the mark
# keeps the tree builder from connecting them.
set scan_enable [port_net $block scan_en]
set cluster_index 0
set cell_count 0
foreach cluster $clusters {
  lassign $cluster unit clock point
  set name [format "%s%02d" $spare_prefix $cluster_index]
  odb::dbStringProperty_create $block $name [format "%s %.3f %.3f %s" $unit \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] $clock]
  set ties {}
  foreach {kind master connections} $spare_cluster {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    if {$inst eq "NULL"} { error "spare cell ${name}_$kind of $master not created" }
    if {[string match tie* $kind]} {
      set net [odb::dbNet_create $block ${name}_low[string range $kind 3 end]]
      [$inst findITerm L] connect $net
      dict set ties [string range $kind 3 end] $net
    }
    foreach {pin source} $connections {
      switch -glob $source {
        low* { [$inst findITerm $pin] connect [dict get $ties [string range $source 3 end]] }
        clock { [$inst findITerm $pin] connect [port_net $block $clock] }
        scan_en { [$inst findITerm $pin] connect $scan_enable }
      }
    }
    if {![is_flop $master]} { $inst setDoNotTouch 1 }
    place_near $inst $point
    incr cell_count
  }
  foreach net [dict values $ties] { $net setDoNotTouch 1 }
  incr cluster_index
}
puts "spare cells: $cell_count in $cluster_index clusters"
