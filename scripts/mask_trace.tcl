source flow/ghz/settings.tcl
source flow/corners.tcl
source flow/ghz_eco/lib.tcl

# INPUTS
# The routed database of the release that the change starts from, with sign-off's
# extraction for the one corner of this run, the change table, the spare map and the
# ends that the change touches.
foreach name {MASK_TRACE_DB MASK_TRACE_SPEF MASK_TRACE_REPORT MASK_TABLE SPARE_MAP MASK_TRACE_ENDS} {
  if {![info exists env($name)]} { fail "$name is not set" }
}
if {[llength $corners] != 1} { fail "one corner a run, not $corners" }
set corner [lindex $corners 0]
set check [dict get {ss max ff min} $corner]
foreach path [list $env(MASK_TRACE_DB) $env(MASK_TRACE_SPEF)] {
  if {![file readable $path]} { fail "cannot read $path" }
}
read_db $env(MASK_TRACE_DB)
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $env(MASK_TRACE_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $env(MASK_TRACE_REPORT) w]

proc line {text} {
  global report
  puts $report $text
  puts $text
}

# ENDS
# Worst slack of each end at this corner, with its start. An end is a pin or a port.
line "Ends that the change touches, $check paths at $corner, [file tail $env(MASK_TRACE_SPEF)] extraction"
line [format "%-44s %10s  %s" end "slack ps" start]
foreach end $env(MASK_TRACE_ENDS) {
  if {[llength [get_ports -quiet $end]] == 1} {
    set object [get_ports $end]
  } else {
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
    if {[llength $object] != 1} { fail "no pin or port $end" }
  }
  set paths [find_timing_paths -to $object -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} { fail "no timed path to $end" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} { fail "no slack at $end ($slack)" }
  set start [get_full_name [get_property $path startpoint]]
  line [format "%-44s %10.1f  %s" $end $slack $start]
}

# CLUSTERS
# The five clusters nearest to each instance that the change table places spares
# near, with their free cells. Every spare of 3.1 is free.
set clusters [read_spare_map $env(SPARE_MAP)]
set rows [read_change_table $env(MASK_TABLE)]
set anchors {}
foreach row $rows {
  if {[lindex $row 1] ni $anchors} { lappend anchors [lindex $row 1] }
}
set candidates {}
foreach near $anchors {
  set anchor [find_inst $near]
  if {$anchor eq "NULL"} { fail "no instance $near" }
  lassign [centre $anchor] ax ay
  set distances {}
  dict for {number cluster} $clusters {
    lassign $cluster cx cy cells tie_nets unit
    lappend distances [list $number [expr {(abs($cx - $ax) + abs($cy - $ay)) / double($dbu)}] $unit $cells]
  }
  line ""
  line "Clusters nearest to $near"
  line [format "%-8s %12s  %-18s %s" cluster "distance um" unit "cells by kind"]
  foreach entry [lrange [lsort -real -index 1 $distances] 0 4] {
    lassign $entry number distance unit cells
    set kinds [lmap kind [dict keys $cells] { format "%s %d" $kind [llength [dict get $cells $kind]] }]
    line [format "%-8s %12.1f  %-18s %s" $number $distance $unit [join $kinds ", "]]
    dict set candidates $number 1
  }
}

# M1 SHAPES
# M1 wiring on every net that the change table names by a pin of the released netlist,
# and on the tie nets of every candidate cluster, which the used inputs leave.
line ""
line "M1 wire shapes on the nets to be cut or joined"
line [format "%-44s %-16s %s" reference net "M1 shapes"]
set total 0
foreach row $rows {
  lassign $row function near kind inputs output loads
  set references [lmap input $inputs { lindex [split $input =] 1 }]
  if {$loads ne "-"} { lappend references {*}$loads }
  foreach reference $references {
    set slash [string last / $reference]
    if {$slash < 0} continue
    set owner [string range $reference 0 [expr {$slash - 1}]]
    set inst [find_inst $owner]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "reference $reference has no net" }
    set shapes [m1_shapes [$iterm getNet]]
    incr total $shapes
    line [format "%-44s %-16s %d" $reference [[$iterm getNet] getName] $shapes]
  }
}
foreach number [dict keys $candidates] {
  foreach net [lindex [dict get $clusters $number] 3] {
    set shapes [m1_shapes $net]
    incr total $shapes
    line [format "%-44s %-16s %d" "cluster $number tie" [$net getName] $shapes]
  }
}
line "M1 shapes in all: $total"
close $report
