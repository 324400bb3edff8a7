source flow/ghz/settings.tcl
source flow/scan_lib.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
if {![info exists env(SPARE_MAP)]} { fail "SPARE_MAP names no map file" }
foreach name {spare_prefix spare_cluster} {
  if {![info exists $name]} { fail "the grade's settings do not set $name" }
}
set database $env(FLOW_DIR)/final.odb
if {![file readable $database]} { fail "cannot read the database $database" }
set_thread_count $env(FLOW_THREADS)
if {[catch {read_db $database} message]} { fail "database $database not read: $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# SPARE CELLS
# Every spare is named <prefix><cluster>_<kind><index>, and a cluster holds the cells
# that the grade's settings list.
set members {}
set kinds {}
foreach {member master connections} $spare_cluster {
  lappend members $member
  set kind [regsub {\d+$} $member ""]
  if {$kind ni $kinds} { lappend kinds $kind }
}
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} continue
  if {![regexp "^[string map {. \\.} $spare_prefix](\\d+)_(\[a-z\]+\\d+)\$" $name -> number member] ||
      $member ni $members} {
    fail "$name ([[$inst getMaster] getName]) is of no known spare kind"
  }
  dict set clusters $number $member $inst
}
if {[dict size $clusters] == 0} { fail "no instance is named ${spare_prefix}*" }
dict for {number cells} $clusters {
  set missing {}
  foreach member $members {
    if {![dict exists $cells $member]} { lappend missing $member }
  }
  if {[llength $missing] > 0} { fail "cluster $number is incomplete, it lacks $missing" }
}

# SCAN CHAINS
# Each chain is walked from its scan input port along SI and QN, through the hold
# buffers and inverter pairs that repair put on the links, to its scan output port. A
# repeater on a link can drive logic as well, so a link ends where a scan input or a
# scan output is reached.
proc scan_ends {net} {
  set ends {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[} [$bterm getName]]} { lappend ends [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [list flop $inst]
      } elseif {[is_repeater $master]} {
        set output [pin_net $inst Y]
        if {$output ne "" && $output ne "NULL"} { lappend frontier $output }
      }
    }
  }
  return $ends
}

set position {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set chain chain_$index
  set net [$bterm getNet]
  set count 0
  while 1 {
    if {$net eq "" || $net eq "NULL"} { fail "$chain breaks after $count flops" }
    set ends [scan_ends $net]
    if {[llength $ends] != 1} { fail "$chain after $count flops reaches [llength $ends] scan inputs and outputs" }
    lassign [lindex $ends 0] what end
    if {$what eq "port"} {
      if {$end ne "scan_out\[$index\]"} { fail "$chain ends on $end" }
      break
    }
    incr count
    if {[dict exists $position [$end getName]]} { fail "$chain comes back to [$end getName]" }
    dict set position [$end getName] "$chain $count"
    set net [pin_net $end QN]
  }
  incr chain_count
}
if {$chain_count == 0} { fail "no scan_in port" }

# MAP
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set rows {}
dict for {number cells} [lsort -stride 2 -index 0 $clusters] {
  set cluster ${spare_prefix}$number
  set property [odb::dbStringProperty_find $block $cluster]
  if {$property eq "NULL"} { fail "the database holds no property $cluster" }
  if {[llength [$property getValue]] != 4} {
    fail "property $cluster is '[$property getValue]', not a unit, a grid point and a clock"
  }
  lassign [$property getValue] unit grid_x grid_y clock

  set xs {}
  set ys {}
  set columns {}
  foreach kind $kinds {
    set entries {}
    foreach member $members {
      if {[regsub {\d+$} $member ""] ne $kind} continue
      set inst [dict get $cells $member]
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      lassign [$inst getLocation] x y
      set orient [dict get $def_orient [$inst getOrient]]
      lappend entries "[$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $orient"
    }
    lappend columns [join $entries ", "]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]

  set ties {}
  set clock_nets {}
  set roots {}
  set scan {}
  foreach member $members {
    set inst [dict get $cells $member]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      set net [pin_net $inst L]
      if {$net eq "" || $net eq "NULL"} { fail "[$inst getName] drives no net" }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      lappend ties "[$net getName] $loads"
    } elseif {[is_flop $master]} {
      set net [pin_net $inst CLK]
      lappend clock_nets [expr {$net eq "" || $net eq "NULL" ? "none" : [$net getName]}]
      set root [clock_root $inst]
      if {$root eq ""} { fail "[$inst getName] has no clock port behind its CLK" }
      lappend roots $root
      if {![dict exists $position [$inst getName]]} { fail "[$inst getName] is on no scan chain" }
      lappend scan [dict get $position [$inst getName]]
    }
  }
  set centre_x [um [expr {($x0 + $x1) / 2.0}]]
  set centre_y [um [expr {($y0 + $y1) / 2.0}]]
  lappend rows [list $number $unit $grid_x $grid_y $centre_x $centre_y "[um $x0] [um $y0] [um $x1] [um $y1]" $clock \
    {*}$columns [join $ties ", "] [join $clock_nets ", "] [join $roots ", "] [join $scan ", "]]
}

# TABLE
set columns [list cluster unit grid_x grid_y centre_x centre_y box clock {*}$kinds tie_nets clock_nets root_clocks scan]
set file [open $env(SPARE_MAP) w]
puts $file "# Spare cells of [$block getName], generated by scripts/spare_map.tcl from the routed database $database."
puts $file "# One row per cluster. Places are in um, a cell's by its origin and orientation, a cluster's by its cells' box."
puts $file "# Unit, grid point and clock are those recorded with the cluster. Flop entries follow the flop column."
puts $file [join $columns "\t"]
foreach row $rows { puts $file [join $row "\t"] }
close $file
set cell_count [expr {[llength $rows] * [llength $members]}]
puts "spare map: [llength $rows] clusters, $cell_count cells, $chain_count chains walked, written to $env(SPARE_MAP)"
