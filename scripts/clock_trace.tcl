source flow/settings.tcl
source flow/corners.tcl
source flow/scan_lib.tcl
source scripts/annotation.tcl
set corner [lindex $corners 0]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
set database [expr {[info exists env(CLOCK_TRACE_DB)] ? $env(CLOCK_TRACE_DB) : "$env(FLOW_DIR)/final.odb"}]
set spef [expr {[info exists env(CLOCK_TRACE_SPEF)] ? $env(CLOCK_TRACE_SPEF) : ""}]
if {![info exists env(CLOCK_TRACE_REPORT)]} { fail "CLOCK_TRACE_REPORT names no report file" }
set report_file $env(CLOCK_TRACE_REPORT)
set path_count [expr {[info exists env(CLOCK_TRACE_PATHS)] ? $env(CLOCK_TRACE_PATHS) : 20}]
if {[llength $corners] != 1} { fail "one corner per session, not $corners" }
if {![file readable $database]} { fail "cannot read the database $database" }
if {$spef eq "" || ![file readable $spef]} { fail "cannot read parasitics '$spef'" }

# DESIGN AND CLOCKS
if {[catch {read_db $database} message]} { fail "database $database not read: $message" }
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} { fail "parasitics $spef not read: $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A clock net without parasitics would be timed on its pin loads alone.
lassign [unannotated_drivers] counts names
foreach name $names {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { fail "unparsed line in the annotation report: $name" }
  if {[llength [get_property $object clocks]] > 0} { fail "clock network driver $name has no parasitics in $spef" }
}

# TREE WALK
# The cells above a clock pin, nearest first, through buffers, inverters and clock
# gates up to the clock port.
proc tree_cells {inst pin} {
  set cells {}
  set net [pin_net $inst $pin]
  while {$net ne "" && $net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return $cells }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return $cells }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[is_repeater $master]} {
      set input A
    } else {
      fail "clock of [$inst getName] passes [$driver getName] ($master), neither a buffer nor a clock gate"
    }
    lappend cells $driver
    set net [pin_net $driver $input]
  }
  return $cells
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] }
  }
  fail "[$inst getName] has no output"
}

proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || !($value > -1e6 && $value < 1e6)} {
    fail "no $property at [get_full_name $pin] ($value)"
  }
  return $value
}

proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} { return "" }
  set inst [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate direction] eq "input" && [llength [get_property $candidate clocks]] > 0} {
      return $candidate
    }
  }
  fail "[get_full_name $pin] belongs to a cell without a clock pin"
}

# SINK GROUPS
# Registers by the unit they belong to, and by where they stand: the placement
# regions of the plan first, then the bank columns with their channels, and the rest
# of the east region.
set unit_groups {
  lanes       {g_lane}
  regfile     {u_regfile}
  divider     {u_fdivsqrt}
  compare     {u_fcmp}
  sampler     {u_prosac_sampler}
  banks       {u_corr_store}
  ingest      {u_match_ingest}
  sequencer   {u_sequencer}
  sprt        {u_sprt_unit}
  hypothesis  {u_hyp_store}
  emit        {u_pose_emit}
  fabric      {u_ahb_slave u_cdc_handshake u_cfg_regs}
}

proc unit_of {name} {
  global unit_groups
  foreach {group prefixes} $unit_groups {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} { return $group }
    }
  }
  return other
}

# The derivative removes its regions before the clock tree, so its placement DEF can
# name them instead (CLOCK_TRACE_REGIONS).
set region_boxes {}
if {[info exists env(CLOCK_TRACE_REGIONS)] && $env(CLOCK_TRACE_REGIONS) ne ""} {
  if {[catch {open $env(CLOCK_TRACE_REGIONS)} def]} { fail "cannot read regions from $env(CLOCK_TRACE_REGIONS)" }
  set inside 0
  while {[gets $def line] >= 0} {
    if {[regexp {^REGIONS \d+ ;} $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[string match "END REGIONS*" $line]} break
    if {![regexp {^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> name x0 y0 x1 y1]} {
      fail "unparsed region line in $env(CLOCK_TRACE_REGIONS): $line"
    }
    lappend region_boxes [list $name $x0 $y0 $x1 $y1]
  }
  close $def
  if {[llength $region_boxes] == 0} { fail "no regions in $env(CLOCK_TRACE_REGIONS)" }
} else {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend region_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set bank_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_corr_store* [$inst getName]]} {
    set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
  }
}
if {$bank_east == 0} { fail "no bank macro found" }

proc place_of {inst} {
  global region_boxes bank_east
  lassign [$inst getLocation] x y
  foreach entry $region_boxes {
    lassign $entry name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return "region $name" }
  }
  if {$x < $bank_east} { return "bank columns and channels" }
  return "east region, other"
}

# REGISTERS OF CLK
# Insertion is the mean of the early and late arrival of the rising edge, so that the
# OCV derates stay out, as in the clock-tree report.
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} { fail "no instance for [get_full_name $pin]" }
  if {[[$inst getMaster] isBlock]} continue
  set middle [expr {([figure $pin arrival_max_rise] + [figure $pin arrival_min_rise]) / 2.0}]
  set cells [tree_cells $inst CLK]
  set gated [expr {[llength $cells] > 0 && [string match ICG* [[[lindex $cells 0] getMaster] getName]]}]
  foreach cell $cells {
    if {[string match ICG* [[$cell getMaster] getName]]} { set gated 1 }
  }
  dict set registers [$inst getName] [list $middle [llength $cells] $gated [unit_of [$inst getName]] [place_of $inst]]
}
if {[dict size $registers] == 0} { fail "clk reaches no register" }
set all_values [lmap entry [dict values $registers] { lindex $entry 0 }]
set clock_mean [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}]

proc spread_rows {registers key_index} {
  global clock_mean
  set groups {}
  dict for {name entry} $registers {
    dict lappend groups [lindex $entry $key_index] $entry
  }
  set rows {}
  foreach key [lsort [dict keys $groups]] {
    set entries [dict get $groups $key]
    set values [lmap entry $entries { lindex $entry 0 }]
    set levels [lmap entry $entries { lindex $entry 1 }]
    set gated [llength [lsearch -all -index 2 $entries 1]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend rows [format "%-28s %6d %6d %3d-%-3d %7.1f %7.1f %7.1f %7.1f %+8.1f" $key [llength $values] $gated \
      [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $low $mean $high [expr {$high - $low}] \
      [expr {$mean - $clock_mean}]]
  }
  return $rows
}

# WORST SETUP PATHS OF CLK
# For each path the launching clock pin's late arrival and the capturing pin's early
# arrival, which enter the slack, the last tree cell that both pins share, the cells
# from there down to each pin, and the pessimism removed at that point.
set paths [find_timing_paths -path_delay max -path_group clk -endpoint_path_count 1 -group_path_count $path_count \
  -sort_by_slack]
if {[llength $paths] < $path_count} { fail "[llength $paths] setup paths of clk timed, $path_count expected" }
set path_rows {}
set rank 0
foreach path $paths {
  set start_pin [clock_pin_of [get_property $path startpoint]]
  set end_pin [clock_pin_of [get_property $path endpoint]]
  if {$start_pin eq "" || $end_pin eq ""} {
    fail "path [incr rank] starts or ends at a port, which has no clock pin to trace"
  }
  set launch [figure $start_pin arrival_max_rise]
  set capture [figure $end_pin arrival_min_rise]
  set start_inst [$block findInst [get_full_name [get_cells -of_objects $start_pin]]]
  set end_inst [$block findInst [get_full_name [get_cells -of_objects $end_pin]]]
  set start_cells [tree_cells $start_inst [get_property $start_pin lib_pin_name]]
  set end_cells [tree_cells $end_inst [get_property $end_pin lib_pin_name]]

  set common ""
  set launch_levels [llength $start_cells]
  set capture_levels [llength $end_cells]
  foreach cell $start_cells {
    set index [lsearch -exact $end_cells $cell]
    if {$index >= 0} {
      set common $cell
      set launch_levels [lsearch -exact $start_cells $cell]
      set capture_levels $index
      break
    }
  }
  if {$common eq ""} {
    set common_name "clk port"
    set pessimism 0.0
  } else {
    set common_name [$common getName]
    set common_pin [output_pin $common]
    set pessimism [expr {[figure $common_pin arrival_max_rise] - [figure $common_pin arrival_min_rise]}]
  }
  set start_name [get_full_name [get_property $path startpoint]]
  set end_name [get_full_name [get_property $path endpoint]]
  lappend path_rows [format "%3d %+7.1f %7.1f %7.1f %+7.1f %5.1f %2d %2d  %-11s %-11s %s" [incr rank] \
    [get_property $path slack] $launch $capture [expr {$capture - $launch}] $pessimism $launch_levels $capture_levels \
    [unit_of $start_name] [unit_of $end_name] $common_name]
  lappend path_ends [format "%3d  %s -> %s" $rank $start_name $end_name]
}

# REPORT
set lines [list \
  "Clock trace of clk at [string toupper $corner]" \
  "database      $database" \
  "parasitics    $spef, no clock net unannotated" \
  "constraints   $env(FLOW_SDC), clocks propagated" \
  "insertion     rising edge at the register clock pin, mean of early and late arrival; mean of all [dict size $registers] registers [format %.1f $clock_mean] ps" \
  "levels        buffers and clock gates from the clk port down to the clock pin" \
  "regions       [expr {[info exists env(CLOCK_TRACE_REGIONS)] && $env(CLOCK_TRACE_REGIONS) ne "" ? $env(CLOCK_TRACE_REGIONS) : "the database's own"}]" \
  "" \
  "Registers by unit" \
  [format "%-28s %6s %6s %7s %7s %7s %7s %7s %8s" group count gated levels "min ps" "mean ps" "max ps" "skew ps" "vs mean"] \
  {*}[spread_rows $registers 3] \
  "" \
  "Registers by place" \
  [format "%-28s %6s %6s %7s %7s %7s %7s %7s %8s" place count gated levels "min ps" "mean ps" "max ps" "skew ps" "vs mean"] \
  {*}[spread_rows $registers 4] \
  "" \
  "Registers by tree depth" \
  [format "%-28s %6s %6s %7s %7s %7s %7s %7s %8s" depth count gated levels "min ps" "mean ps" "max ps" "skew ps" "vs mean"]]
set by_depth {}
dict for {name entry} $registers { dict set by_depth $name [lreplace $entry 3 3 "[lindex $entry 1] cells"] }
lappend lines {*}[spread_rows $by_depth 3] "" \
  "Worst $path_count setup paths of clk: launch pin late arrival, capture pin early arrival (derated), their" \
  "difference, the pessimism removed at the last shared tree cell, and the cells below it to each pin" \
  [format "%3s %7s %7s %7s %7s %5s %2s %2s  %-11s %-11s %s" # slack launch capture skew crpr lv cv "from unit" "to unit" \
    "last shared tree cell"] \
  {*}$path_rows "" {*}$path_ends ""

set out [open $report_file w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
