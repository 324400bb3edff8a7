source flow/settings.tcl
source flow/corners.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
foreach name {LEAKAGE_DB LEAKAGE_REPORT} {
  if {![info exists env($name)]} { fail "$name is not set" }
}
if {[llength $corners] != 1} { fail "one corner per session, not $corners" }
if {![file readable $env(LEAKAGE_DB)]} { fail "cannot read the database $env(LEAKAGE_DB)" }
read_db $env(LEAKAGE_DB)
read_sdc $env(FLOW_SDC)

# LEAKAGE BY FLAVOUR
# Leakage does not depend on activity, so the timer's default activity serves. Each
# instance, fill and taps included, is counted by its flavour suffix, and the SRAMs apart.
set groups {LVT _L SLVT _SL}
set totals {LVT 0.0 SLVT 0.0 SRAM 0.0}
set counts {LVT 0 SLVT 0 SRAM 0}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match fakeram_* $cell]} {
    set group SRAM
  } elseif {[string match *_ASAP7_75t_SL $cell]} {
    set group SLVT
  } elseif {[string match *_ASAP7_75t_L $cell]} {
    set group LVT
  } else {
    fail "cell [get_full_name $inst] of $cell has no known flavour"
  }
  lappend members($group) $inst
  dict incr counts $group
}
foreach group {LVT SLVT SRAM} {
  if {![info exists members($group)]} continue
  with_output_to_variable text { report_power -instances $members($group) -digits 9 }
  set sum 0.0
  set rows 0
  foreach line [split $text \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
      set sum [expr {$sum + [lindex $line 2]}]
      incr rows
    }
  }
  if {$rows != [dict get $counts $group]} { fail "$rows power rows read for [dict get $counts $group] $group cells" }
  dict set totals $group $sum
}

set out [open $env(LEAKAGE_REPORT) w]
puts $out "Leakage at [string toupper [lindex $corners 0]], $env(LEAKAGE_DB)"
puts $out [format "%-6s %9s %12s" flavour instances "leakage uW"]
foreach group {LVT SLVT SRAM} {
  puts $out [format "%-6s %9d %12.3f" $group [dict get $counts $group] [expr {[dict get $totals $group] * 1e6}]]
}
close $out
puts [exec cat $env(LEAKAGE_REPORT)]
