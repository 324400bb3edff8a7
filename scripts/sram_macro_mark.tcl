source flow/settings.tcl
source flow/corners.tcl
source flow/scan_lib.tcl
source scripts/annotation.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
# MARK_SPEF names the sign-off extraction of a routed database. Without it the wires
# are estimated from the placement, which serves the clock-tree stage's database.
foreach name {MARK_DB MARK_REPORT MARK_LABEL} {
  if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $env(MARK_DB)]} { fail "cannot read the database $env(MARK_DB)" }
if {[llength $corners] != 1} { fail "one corner per run, [llength $corners] given" }
set corner [lindex $corners 0]
set_thread_count $env(FLOW_THREADS)
read_db $env(MARK_DB)
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set clock [get_clocks -quiet clk]
if {$clock eq ""} { fail "no clock clk in $env(FLOW_SDC)" }
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
if {[info exists env(MARK_SPEF)] && $env(MARK_SPEF) ne ""} {
  if {![file readable $env(MARK_SPEF)]} { fail "cannot read parasitics $env(MARK_SPEF)" }
  read_spef $env(MARK_SPEF)
  lassign [unannotated_drivers] counts names
  foreach name $names {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { fail "unparsed line in the annotation report: $name" }
    if {[llength [get_property $object clocks]] > 0} { fail "clock driver $name has no parasitics in $env(MARK_SPEF)" }
  }
  set wires "extracted, [dict get $counts unannotated] drivers unannotated, none on a clock net"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}
if {[info commands mean_clock_arrival] eq "" || [info commands at_mean_arrival] eq ""} {
  fail "$env(FLOW_SDC) defines no mean clock arrival"
}

# MACROS
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set expected_srams 9                 ;# four bearing banks, four point banks, hypothesis store
if {[llength $srams] != $expected_srams} { fail "[llength $srams] SRAMs found, $expected_srams expected" }
set srams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $srams]
set sram_names {}
foreach sram $srams { dict set sram_names [string map {\\ ""} [$sram getName]] 1 }

# REGISTER CLOCK PINS
# The constraints' mean counts the rising-edge registers of clk, midway between early
# and late arrival, less the cells that drive a clock. Both means are taken here, with
# and without the SRAMs, to see which one the constraints use.
set register_pins {}
set sum_without 0.0
set count_without 0
set sum_with 0.0
set count_with 0
set plain_registers {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set instance [get_property $pin instance]
  set drives_clock 0
  foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[get_property $output is_clock]} { set drives_clock 1 }
  }
  if {$drives_clock} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no rising arrival at [get_full_name $pin]"
  }
  set middle [expr {($early + $late) / 2.0}]
  dict set register_pins [get_full_name $pin] $middle
  set sum_with [expr {$sum_with + $middle}]
  incr count_with
  if {[dict exists $sram_names [get_full_name $instance]]} continue
  set sum_without [expr {$sum_without + $middle}]
  incr count_without
  lappend plain_registers [list $middle [get_full_name $pin]]
}
if {$count_without == 0} { fail "clk reaches no register" }
set mean_without [expr {$sum_without / $count_without}]
set mean_with [expr {$sum_with / $count_with}]

# The two means differ by about 0.1 ps. The constraints' mean comes from a report with
# six digits, so it agrees with one of them to well under 0.1 fs.
set constraints_mean [mean_clock_arrival clk]
if {abs($mean_with - $mean_without) < 0.001} { fail "the SRAMs do not move the mean, so its count cannot be told" }
if {abs($constraints_mean - $mean_with) < 0.0001} {
  set counted "with the SRAMs"
} elseif {abs($constraints_mean - $mean_without) < 0.0001} {
  set counted "without the SRAMs"
} else {
  fail [format "the constraints' mean of %.4f ps is neither %.4f (with SRAMs) nor %.4f ps (without)" \
    $constraints_mean $mean_with $mean_without]
}
set reference [get_full_name [lindex [at_mean_arrival clk] end]]
if {![dict exists $register_pins $reference]} { fail "reference pin $reference is no register clock pin of clk" }

# Register nearest the mean without the SRAMs, which the constraints would take as the
# port budgets' reference at one corner.
set reference_without ""
foreach entry [lsort -index 1 $plain_registers] {
  if {$reference_without eq "" || abs([lindex $entry 0] - $mean_without) < abs([lindex $reference_without 0] - $mean_without)} {
    set reference_without $entry
  }
}
lassign $reference_without reference_without_time reference_without

# MARKS AND ARRIVALS
# The lead follows the SRAM input report: the SRAM's own branch D is its late arrival
# over 1.05, each input flop's branch its early arrival over 0.95, against the earliest
# input flop. The floor is the hold rule at ff.
set mark_rows {}
set lead_rows {}
set short 0
foreach sram $srams {
  set name [$sram getName]
  set master [$sram getMaster]
  set cell [get_cells $name]
  set lib_cell [get_lib_cells -of_objects $cell]
  set clock_iterm [$sram findITerm clk]
  set clock_net [$clock_iterm getNet]
  if {$clock_net eq "NULL"} { fail "clock pin of $name is not connected" }
  set driver ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { fail "no cell drives the clock pin of $name, so the database has no clock tree" }
  set loads [expr {[llength [$clock_net getITerms]] - 1}]
  set pin [get_pins "$name/clk"]
  set pin_name [get_full_name $pin]
  lappend mark_rows [format "%-48s %-15s %-5s %3d %4d %4d %4d %4d %4d %4d %4d %5d  %s" $name [$master getName] \
    [$master getType] [$master isBlock] [get_property $cell is_macro] [get_property $cell is_memory] \
    [get_property $lib_cell is_macro] [get_property $lib_cell is_memory] [get_property $pin is_clock] \
    [get_property $pin is_register_clock] [dict exists $register_pins $pin_name] $loads \
    "[$driver getName] ([[$driver getMaster] getName])"]

  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set middle [expr {($early + $late) / 2.0}]
  set branch [expr {$late / 1.05}]
  set earliest ""
  set worst_hold ""
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set slack [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] slack_min]
    if {$worst_hold eq "" || $slack < $worst_hold} { set worst_hold $slack }
    set input_source [net_source [$iterm getNet]]
    if {$input_source eq "" || [string match "*dbBTerm*" $input_source]} continue
    set flop [$input_source getInst]
    if {![is_flop [[$flop getMaster] getName]]} continue
    set arrival [expr {[get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise] / 0.95}]
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  if {$earliest eq ""} { fail "$name has no input flop" }
  set lead [expr {$earliest - $branch}]
  if {$corner eq "ff"} {
    set floor_value [expr {(0.10 * $branch + 30.6) / 0.95}]
    set floor [format "%7.1f" $floor_value]
    if {$lead < $floor_value} { incr short }
  } else {
    set floor [format "%7s" "ff only"]
  }
  lappend lead_rows [format "%-48s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %s %7.1f %7.1f %7.1f" $name $early $late \
    $middle $branch $earliest $lead $floor [expr {$mean_without - $middle}] [expr {$mean_with - $middle}] $worst_hold]
}

# REPORT
set lines [list \
  "SRAM macro marks and clock arrivals at $corner, $env(MARK_LABEL)" \
  "database      $env(MARK_DB)" \
  "wires         $wires" \
  "constraints   $env(FLOW_SDC), clocks propagated" \
  "" \
  "odb type, isBlock; timer is_macro and is_memory of the instance (inst) and its library cell (lib); clock pin" \
  "is_clock, is_register_clock, among the rising-edge register clock pins of clk (reg); loads and driver of its net" \
  [format "%-48s %-15s %-5s %3s %4s %4s %4s %4s %4s %4s %4s %5s  %s" macro master type blk \
    inst inst lib lib clk reg reg loads driver] \
  [format "%-48s %-15s %-5s %3s %4s %4s %4s %4s %4s %4s %4s %5s" "" "" "" "" mac mem mac mem "" clk pin ""] \
  {*}$mark_rows \
  "" \
  "arrival of the rising edge at the SRAM clock pin, ps: early, late and middle, derates included" \
  "D: late over 1.05; flop: earliest input flop's early arrival over 0.95; L: flop less D" \
  "over mean: register mean less the middle arrival, without and with the SRAMs counted; hold: worst input slack" \
  [format "%-48s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" macro early late middle D flop L floor \
    "-SRAM" "+SRAM" hold] \
  {*}$lead_rows \
  "" \
  [format "registers of clk, rising edge      %d without the SRAMs, %d with them" $count_without $count_with] \
  [format "mean arrival without the SRAMs     %.3f ps" $mean_without] \
  [format "mean arrival with the SRAMs        %.3f ps" $mean_with] \
  [format "constraints' mean arrival          %.3f ps, which counts the registers %s" $constraints_mean $counted] \
  [format "constraints' reference pin         %s at %.3f ps" $reference [dict get $register_pins $reference]] \
  [format "nearest register without SRAMs     %s at %.3f ps" $reference_without $reference_without_time] \
  ""]
set out [open $env(MARK_REPORT) w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
if {$short > 0} { fail "$short SRAMs lead their input flops by less than their floor" }
