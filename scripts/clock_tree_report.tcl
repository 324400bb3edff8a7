source flow/settings.tcl
source flow/corners.tcl
source flow/scan_lib.tcl
source scripts/clock_sinks.tcl
source scripts/annotation.tcl
set corner [lindex $corners 0]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
set database [expr {[info exists env(CLOCK_TREE_DB)] ? $env(CLOCK_TREE_DB) : "$env(FLOW_DIR)/final.odb"}]
set spef [expr {[info exists env(CLOCK_TREE_SPEF)] ? $env(CLOCK_TREE_SPEF) : ""}]
if {![info exists env(CLOCK_TREE_REPORT)]} { fail "CLOCK_TREE_REPORT names no report file" }
set report_file $env(CLOCK_TREE_REPORT)
if {![file readable $database]} { fail "cannot read the database $database" }
if {$spef eq "" || ![file readable $spef]} { fail "cannot read parasitics '$spef'" }

# DESIGN AND CLOCKS
read_db $database
set ::clock_tree_built 1

# The timer cannot remove a driving cell once it is set, so the constraints are read
# without their set_driving_cell lines first, and those lines are read after clk has
# been timed from a bare clock pin. The data ports' drivers do not reach the clock tree.
set source_file [open $env(FLOW_SDC)]
set kept {}
set driver_lines {}
foreach line [split [read $source_file] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    lappend driver_lines $line
  } else {
    lappend kept $line
  }
}
close $source_file
set stem [file rootname $report_file]
set bare_sdc ${stem}_without_driver.sdc
set driver_sdc ${stem}_driver.sdc
set out [open $bare_sdc w]
puts $out [join $kept \n]
close $out
set out [open $driver_sdc w]
puts $out [join $driver_lines \n]
close $out

read_sdc $bare_sdc
set_propagated_clock [all_clocks]
foreach clock {clk hclk} {
  set object [get_clocks -quiet $clock]
  if {$object eq ""} { fail "no clock $clock in $env(FLOW_SDC)" }
  if {![get_property $object is_propagated]} { fail "clock $clock is ideal, so its insertion delay is not timed" }
}
if {[catch {read_spef $spef} message]} { fail "parasitics $spef not read: $message" }

# CLOCK NET ANNOTATION
# A clock net left out of the file would be timed on its pin loads alone, so every
# unannotated driver is looked up and none may carry a clock.
lassign [unannotated_drivers] counts names
set clock_drivers {}
foreach name $names {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { fail "unparsed line in the annotation report: $name" }
  if {[llength [get_property $object clocks]] > 0} { lappend clock_drivers $name }
}
if {[llength $clock_drivers] > 0} {
  fail "[llength $clock_drivers] clock network drivers without parasitics in $spef, such as [lindex $clock_drivers 0]"
}

# TREE STRUCTURE
# Registers and clock gates by clock port, with the registers whose clock comes from a
# gate through buffers only.
set block [ord::get_db_block]
set tree_registers {}
set gated_registers {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict incr gates [clock_root $inst]
    continue
  }
  if {![is_flop $master]} continue
  set root [clock_root $inst]
  dict incr tree_registers $root
  set source [net_source [pin_net $inst CLK]]
  if {$source ne "" && ![string match "*dbBTerm*" $source] && [string match ICG* [[[$source getInst] getMaster] getName]]} {
    dict incr gated_registers $root
  }
}

# INSERTION DELAY
proc register_insertion {clock tree_registers} {
  if {[catch {clock_sink_arrivals $clock middle} sinks]} { fail $sinks }
  lassign $sinks registers srams
  set values [dict values $registers]
  if {[llength $values] == 0} { fail "clock $clock reaches no register" }
  set walked [expr {[dict exists $tree_registers $clock] ? [dict get $tree_registers $clock] : 0}]
  if {$walked != [llength $values]} {
    fail "clock $clock times [llength $values] registers, and its tree reaches $walked"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high $srams]
}

lassign [register_insertion clk $tree_registers] - bare_low bare_mean bare_high
read_sdc $driver_sdc

set expected_srams 9                 ;# four bearing banks, four point banks, hypothesis store
set rows {}
foreach clock {clk hclk} {
  lassign [register_insertion $clock $tree_registers] count low mean high srams
  dict set means $clock $mean
  dict set extremes $clock [list $low $mean $high]
  dict set sram_arrivals $clock $srams
  set gate_count [expr {[dict exists $gates $clock] ? [dict get $gates $clock] : 0}]
  set gated_count [expr {[dict exists $gated_registers $clock] ? [dict get $gated_registers $clock] : 0}]
  lappend rows [format "%-6s %9d %12d %6d %7.1f %7.1f %7.1f %7.1f" \
    $clock $count $gated_count $gate_count $low $mean $high [expr {$high - $low}]]
}

# CLK PORT DRIVER
# A driver that adds less than the report's 0.1 ps leaves the two clk rows alike, so
# constraints without a driving cell on clk fail here.
set driver_delay [expr {[dict get $means clk] - $bare_mean}]
if {$driver_delay < 0.05} {
  fail [format "the driving cell lines of %s (%d) add %.2f ps to the clk register mean, so clk has no port driver to take out" \
    $env(FLOW_SDC) [llength $driver_lines] $driver_delay]
}
set driver_rows {}
foreach {label figures} [list "with the constraints' driving cell" [dict get $extremes clk] \
                             "without it, from the bare clock pin" [list $bare_low $bare_mean $bare_high]] {
  lassign $figures low mean high
  lappend driver_rows [format "%-36s %7.1f %7.1f %7.1f %7.1f" $label $low $mean $high [expr {$high - $low}]]
}

# SRAM CLOCK PINS
# The lead is the register mean of clk less the arrival at the SRAM clock pin.
if {[dict size [dict get $sram_arrivals hclk]] > 0} { fail "[dict size [dict get $sram_arrivals hclk]] SRAM clock pins on hclk, none expected" }
set srams [dict get $sram_arrivals clk]
if {[dict size $srams] != $expected_srams} {
  fail "[dict size $srams] SRAM clock pins on clk, $expected_srams expected"
}
set sram_rows {}
set leads {}
foreach name [lsort [dict keys $srams]] {
  set arrival [dict get $srams $name]
  set lead [expr {[dict get $means clk] - $arrival}]
  lappend leads $lead
  lappend sram_rows [format "%-50s %7.1f %7.1f" $name $arrival $lead]
}

# REPORT
set unannotated [dict get $counts unannotated]
set partial [dict get $counts {partially unannotated}]
set lines [list \
  "Clock tree at $corner" \
  "database      $database" \
  "parasitics    $spef, $unannotated drivers unannotated and $partial in part, none of them on a clock net" \
  "constraints   $env(FLOW_SDC), clocks propagated" \
  "insertion     rising edge at the clock pin, mean of the early and late arrival (no OCV derate)" \
  "skew          largest less smallest insertion among the registers of the clock" \
  "lead          clk register mean less the arrival at the SRAM clock pin" \
  "driver        all figures include the constraints' driving cell on the clock port, but the clk row marked without it" \
  "" \
  "clock  registers behind gates  gates  min ps mean ps  max ps skew ps" \
  {*}$rows \
  "" \
  [format "%-36s  min ps mean ps  max ps skew ps" "clk registers by port driver"] \
  {*}$driver_rows \
  [format "driving cell in the clk register mean: %.1f ps" $driver_delay] \
  "" \
  [format "%-50s %7s %7s" "SRAM clock pin on clk" "arrival" "lead"] \
  {*}$sram_rows \
  [format "lead over the clk register mean: %.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] \
  ""]
set out [open $report_file w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
