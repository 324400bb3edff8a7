source flow/scan_lib.tcl

# SCAN FLOPS BY CLOCK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domains {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root $inst]
  if {![dict exists $domains $root]} { error "scan flop [$inst getName] has clock root '$root'" }
  dict lappend domains $root $inst
}

# SYNCHRONIZERS
# A first stage takes its D from a flop of the other clock. Its second stage follows it
# directly in the chain, so the first stage drives only the second and never a scan
# output.
set second_of {}
set is_second {}
foreach root {clk hclk} {
  set first_stages {}
  foreach inst [dict get $domains $root] {
    set source [data_source_flop $inst]
    if {$source ne "" && [clock_root $source] ne $root} { dict set first_stages [$inst getName] $inst }
  }
  foreach inst [dict get $domains $root] {
    set source [data_source_flop $inst]
    if {$source eq "" || ![dict exists $first_stages [$source getName]]} continue
    dict set second_of [$source getName] $inst
    dict set is_second [$inst getName] 1
  }
}

# Units of one or two flops at the first flop's centre.
proc scan_units {flops} {
  global second_of is_second dbu
  set units {}
  foreach inst $flops {
    if {[dict exists $is_second [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set members [list $inst]
    if {[dict exists $second_of [$inst getName]]} { lappend members [dict get $second_of [$inst getName]] }
    lappend units [list $x $y $members]
  }
  return $units
}

# Orders units in bands of rows, alternating direction, upward or downward.
proc serpentine {units direction} {
  set band 2.16
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int(floor($y / $band))}]
    if {$direction eq "down"} { set row [expr {-$row}] }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

# Splits units into stripes by x, each chain running up its west half and down its
# east half, so both ends lie at the south edge beside its ports.
proc chains_by_location {units count} {
  set units [lsort -real -index 0 $units]
  set per_chain [expr {double([llength $units]) / $count}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $units [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set path [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] up] \
                     [serpentine [lrange $stripe $half end] down]]
    set flops {}
    foreach unit $path { lappend flops {*}[lindex $unit 2] }
    lappend chains $flops
  }
  return $chains
}

set chains [concat [chains_by_location [scan_units [dict get $domains clk]] $core_chains] \
                   [chains_by_location [scan_units [dict get $domains hclk]] $fabric_chains]]

# STITCHING
# The RTL ties each scan output low. The tie cell is removed and the port takes the
# last flop's output, so every chain inverts once per flop.
set index 0
foreach flops $chains {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }
  $port connect $previous
  incr index
}

# SCAN DEFINITION
set scandef [open $flow_dir/p3p_ransac.scandef w]
puts $scandef "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN p3p_ransac ;\n"
puts $scandef "SCANCHAINS [llength $chains] ;"
set index 0
foreach flops $chains {
  puts $scandef "  - chain_$index\n    + START PIN scan_in\[$index\]\n    + ORDERED"
  foreach inst $flops { puts $scandef "      [$inst getName] ( IN SI ) ( OUT QN )" }
  puts $scandef "    + STOP PIN scan_out\[$index\] ;"
  puts "scan chain $index: [llength $flops] flops"
  incr index
}
puts $scandef "END SCANCHAINS\n\nEND DESIGN"
close $scandef
