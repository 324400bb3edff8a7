source flow/settings.tcl
source flow/corners.tcl
source scripts/annotation.tcl
set corner [lindex $corners 0]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
foreach name {GHZ_TRACE_DB GHZ_TRACE_SPEF GHZ_TRACE_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
set database $env(GHZ_TRACE_DB)
set spef $env(GHZ_TRACE_SPEF)
set report_file $env(GHZ_TRACE_REPORT)
if {[llength $corners] != 1} { fail "one corner per session, not $corners" }
switch $corner {
  ss { set check setup; set delay max }
  ff { set check hold; set delay min }
  default { fail "corner $corner is neither ss (setup) nor ff (hold)" }
}
if {![file readable $database]} { fail "cannot read the database $database" }
if {![file readable $spef]} { fail "cannot read parasitics '$spef'" }

# The trace times the design with both threshold flavours loaded, as the layout will
# swap cells between them.
foreach {flavour suffix} {LVT _L SLVT _SL} {
  set count [llength [get_lib_cells -quiet */*_ASAP7_75t$suffix]]
  if {$count == 0} { fail "no $flavour cells are loaded at [string toupper $corner]" }
  dict set flavour_cells $flavour $count
}

# DESIGN AND CLOCKS
if {[catch {read_db $database} message]} { fail "database $database not read: $message" }
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} { fail "the constraints $env(FLOW_SDC) define no clock clk" }
set period [get_property $clock period]
if {abs($period - 1000.0) > 0.001} { fail "clk has a period of $period ps in $env(FLOW_SDC), not 1000 ps" }
if {[catch {read_spef $spef} message]} { fail "parasitics $spef not read: $message" }
set block [ord::get_db_block]

# The timer does not mark the SRAMs as macros, so they are taken from the database.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ ""} [$inst getName]] 1 }
}
if {[dict size $macros] == 0} { fail "the database $database holds no SRAM" }

# ANNOTATION
# Drivers that the parasitics leave out are collected, and a reported path may cross
# none of them, so that parasitics of another layout cannot pass unnoticed.
lassign [unannotated_drivers] counts names
set unannotated {}
foreach name $names { dict set unannotated $name 1 }
set listed [expr {[dict get $counts unannotated] + [dict get $counts {partially unannotated}]}]
if {[dict size $unannotated] != $listed} {
  fail "the annotation report counts $listed drivers and lists [dict size $unannotated]"
}

# PATH FIGURES
# As in the worst path report, a net's delay is the step in arrival onto each load pin,
# and the path delay counts from the launching register's clock pin. A port is the
# driver of its net when it is an input and a load when it is an output.
proc is_load {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} { return [expr {$direction eq "output"}] }
  return [expr {$direction eq "input"}]
}

proc launch_arrival {path delay} {
  set first_point [lindex [get_property $path points] 0]
  set start [get_property $first_point pin]
  set first [get_property $first_point arrival]
  if {[get_property $start is_port]} { return $first }
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0} { lappend clock_pins $pin }
  }
  if {[llength $clock_pins] != 1} {
    fail "start point [get_full_name $start] has [llength $clock_pins] clock pins, not one"
  }
  set launch [get_property [lindex $clock_pins 0] arrival_${delay}_rise]
  set period [get_property [get_property $path startpoint_clock] period]
  if {![string is double -strict $launch] || $launch >= $first || $first - $launch > $period} {
    fail "launch arrival '$launch' ps at [get_full_name [lindex $clock_pins 0]] does not fit the first arrival $first ps"
  }
  return $launch
}

# Path delay, wire delay and depth of a path, which fails on a driver without parasitics.
proc path_figures {path delay} {
  global unannotated
  set points [get_property $path points]
  set start [get_full_name [get_property $path startpoint]]
  if {[llength $points] < 2} { fail "the path from $start has [llength $points] points" }
  set start_pin [get_property [lindex $points 0] pin]
  set start_cell [expr {[get_property $start_pin is_port] ? "" : [get_full_name [get_cells -of_objects $start_pin]]}]

  set wire_delay 0.0
  set previous ""
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[is_load $pin]} {
      if {$previous ne ""} { set wire_delay [expr {$wire_delay + $arrival - $previous}] }
    } else {
      if {[dict exists $unannotated [get_full_name $pin]]} {
        fail "the net driven by [get_full_name $pin] on the path from $start has no parasitics in the SPEF"
      }
      if {![get_property $pin is_port]} {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell ne $start_cell} { dict set cells $cell 1 }
      }
    }
    set previous $arrival
  }

  list [expr {$previous - [launch_arrival $path $delay]}] $wire_delay [dict size $cells]
}

# Worst slack of every timed end, one path each. An end that lies in several path
# groups keeps its worst path.
proc worst_ends {delay args} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -endpoint_path_count 1 -group_path_count 1000000 -sort_by_slack {*}$args] {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $found $end] || [get_property $path slack] < [get_property [dict get $found $end] slack]} {
      dict set found $end $path
    }
  }
  return $found
}

# The timer's own total, which the ends found must add up to.
proc timer_total {delay} {
  with_output_to_variable text { report_tns -$delay -digits 3 }
  if {![regexp -line "^tns $delay (\\S+)\$" [string trim $text] -> total] || ![string is double -strict $total]} {
    fail "unparsed total negative slack report: [string trim $text]"
  }
  return $total
}

proc slack_text {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return "untimed" }
  format %+.1f $slack
}

# PORTS
# Every port belongs to exactly one group, or is a clock, a constant of the mode or the
# core reset, whose wire is bounded by a maximum delay of its own and has no hold check.
set port_groups {
  {match inputs}           input  {match_*}
  {match_tready}           output {match_tready}
  {pose_tready}            input  {pose_tready}
  {pose outputs, irq}      output {pose_* irq}
  {AHB inputs, hresetn}    input  {ahb_* hresetn}
  {AHB outputs}            output {ahb_*}
  {scan ports}             any    {scan_in* scan_out*}
}
set unreported_ports {clk hclk scan_en test_mode rst_n}

proc port_rows {delay} {
  global port_groups unreported_ports
  set members {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    set group ""
    foreach {label wanted patterns} $port_groups {
      if {$wanted ne "any" && $wanted ne $direction} continue
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set group $label; break }
      }
      if {$group ne ""} break
    }
    if {$group eq ""} {
      if {$name ni $unreported_ports} { fail "port $name ($direction) is in no port group" }
      continue
    }
    dict lappend members $group $port
  }

  set rows {}
  foreach {label wanted patterns} $port_groups {
    if {![dict exists $members $label]} { fail "no port in group $label" }
    set ports [dict get $members $label]
    set worst ""
    set timed 0
    set untimed {}
    foreach port $ports {
      set slack [get_property $port slack_$delay]
      if {![string is double -strict $slack]} { fail "unparsed slack '$slack' at port [get_full_name $port]" }
      if {[slack_text $slack] eq "untimed"} {
        lappend untimed [get_full_name $port]
        continue
      }
      incr timed
      if {$worst eq "" || $slack < [get_property $worst slack_$delay]} { set worst $port }
    }
    if {$timed == 0} { fail "no port of group $label is timed" }

    # The worst port's own path names its far end and gets the parasitics check.
    set side [expr {[get_property $worst direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $delay $side $worst -endpoint_path_count 1 -group_path_count 1 -sort_by_slack]
    set path ""
    foreach candidate $paths {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$path eq ""} { fail "no path found at port [get_full_name $worst]" }
    set slack [get_property $worst slack_$delay]
    if {abs([get_property $path slack] - $slack) > 0.05} {
      fail "port [get_full_name $worst] has a slack of $slack ps and its worst path [get_property $path slack] ps"
    }
    path_figures $path $delay
    set far [expr {$side eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    lappend rows [list $label [llength $ports] $timed $slack [get_full_name $worst] [get_full_name $far] $untimed]
  }
  return $rows
}

proc port_lines {rows} {
  set name_width [tcl::mathfunc::max 10 {*}[lmap row $rows { string length [lindex $row 4] }]]
  set row_format "%-22s %5s %5s %9s  %-${name_width}s  %s"
  set lines [list [format $row_format group ports timed "slack ps" "worst port" "far end of its path"]]
  set notes {}
  foreach row $rows {
    lassign $row label ports timed slack worst far untimed
    lappend lines [format $row_format $label $ports $timed [slack_text $slack] $worst $far]
    if {[llength $untimed] > 0} { lappend notes "  $label: [join [lsort -dictionary $untimed] { }]" }
  }
  if {[llength $notes] > 0} { lappend lines "" "Ports without a timed path:" {*}$notes }
  return $lines
}

set lines [list \
  "Trace at [string toupper $corner], $check" \
  "database      $database" \
  "parasitics    $spef, [dict get $counts unannotated] drivers unannotated and [dict get $counts {partially unannotated}] in part, none on the paths below" \
  "constraints   $env(FLOW_SDC), clk period [format %.1f $period] ps, clocks propagated" \
  "corner        [string toupper $corner], [dict get $flavour_cells LVT] LVT and [dict get $flavour_cells SLVT] SLVT library cells loaded" \
  ""]

if {$check eq "setup"} {
  # FAILING ENDS
  set ends [worst_ends max -slack_max 0]
  set failing {}
  set total 0.0
  dict for {name path} $ends {
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    dict set failing $name $path
    set total [expr {$total + $slack}]
  }
  set timer_tns [timer_total max]
  if {abs($total - $timer_tns) > 0.5 + 1e-5 * abs($timer_tns)} {
    fail "the [dict size $failing] failing ends add up to [format %.1f $total] ps, the timer's TNS is $timer_tns ps"
  }

  # END GROUPS
  # Each failing end takes the first rule that its end point and start point names
  # match. An empty pattern matches any name. A register read starts at a word flop or
  # at a read address, and the eight 5-bit read addresses are the top 40 bits of the
  # 207-bit microword, so the rule names bits 167 to 206.
  set package [open rtl/p3p_ucode_pkg.sv]
  set package_text [read $package]
  close $package
  if {![regexp {UCODE_BITS\s*=\s*(\d+)} $package_text -> word_bits] || $word_bits != 207} {
    fail "the microword is not 207 bits wide, so the read address rule is out of date"
  }
  set end_rules {
    {register-file reads}      {^(g_lane\[\d+\]\.u_fma_lane|u_fcmp|u_fdivsqrt)\.op_[abc]\[}  {^(u_regfile\.|u_sequencer\.uword\[(16[7-9]|1[7-9]\d|20[0-6])\])}
    {register-file enables}    {^u_regfile\..*/ENA$}                                        {}
    {FMA lanes}                {^g_lane\[\d+\]\.}                                           {}
    {divider}                  {^u_fdivsqrt\.}                                              {}
    {compare unit}             {^u_fcmp\.}                                                  {}
    {sampler multiply-high}    {^u_prosac_sampler\.(product_(low|high)|i1|second_raw|point_index)\[} {}
    {SPRT loop}                {^u_sprt_unit\.}                                             {}
    {match slice}              {^(u_match_ingest\.slice_|match_tready$)}                    {}
    {match slice}              {}                                                           {^match_}
    {others}                   {}                                                           {}
  }
  set group_order {}
  foreach {label end_pattern start_pattern} $end_rules {
    if {$label ni $group_order} { lappend group_order $label }
  }

  # The stage of an end is its register, or port, with the bit and lane indices folded.
  proc stage_of {name} {
    regsub {/[^/]*$} $name "" name
    regsub {\$.*$} $name "" name
    regsub -all {\[\d+\]} $name {[*]}
  }

  set stages {}
  foreach label $group_order { dict set stages $label {} }
  dict for {end path} $failing {
    set start [get_full_name [get_property $path startpoint]]
    foreach {label end_pattern start_pattern} $end_rules {
      if {[regexp -- $end_pattern $end] && [regexp -- $start_pattern $start]} break
    }
    lassign [path_figures $path max] path_delay wire_delay depth
    dict set stages $label [stage_of $end] $end [list [get_property $path slack] $depth $path_delay $wire_delay]
  }

  # A group or stage is wire-bound when wires carry more than this share of its worst path.
  set wire_bound 20.0
  proc summary {ends label} {
    global wire_bound
    set worst ""
    set tns 0.0
    dict for {end figures} $ends {
      set tns [expr {$tns + [lindex $figures 0]}]
      if {$worst eq "" || [lindex $figures 0] < [lindex $worst 0]} { set worst $figures }
    }
    lassign $worst wns depth path_delay wire_delay
    set share [expr {100.0 * $wire_delay / $path_delay}]
    list $label [dict size $ends] [format %+.1f $wns] [format %.1f $tns] $depth [format %.1f $path_delay] \
      [format %.1f $share] [expr {$share > $wire_bound ? "wire" : "cell"}]
  }

  set group_rows {}
  dict for {label by_stage} $stages {
    if {[dict size $by_stage] == 0} {
      lappend group_rows [list $label 0 - - - - - -]
      continue
    }
    lappend group_rows [summary [dict merge {*}[dict values $by_stage]] $label]
    set stage_rows {}
    dict for {stage ends} $by_stage { lappend stage_rows [summary $ends "  $stage"] }
    lappend group_rows {*}[lsort -real -index 2 $stage_rows]
  }
  set label_width [tcl::mathfunc::max 22 {*}[lmap row $group_rows { string length [lindex $row 0] }]]
  set row_format "%-${label_width}s %5s %8s %10s %5s %8s %6s  %s"
  lappend lines \
    "FAILING SETUP ENDS" \
    "[dict size $failing] ends fail, TNS [format %.1f $total] ps. Groups follow these rules on the end point and" \
    "start point names, the first that matches:" \
    {*}[lmap {label end_pattern start_pattern} $end_rules {
      format "  %-24s end %-s%s" $label [expr {$end_pattern eq "" ? "any" : $end_pattern}] \
        [expr {$start_pattern eq "" ? "" : ", start $start_pattern"}]
    }] \
    "Each group is split by the register or port at its end points, with lane and bit indices folded. The" \
    "figures of a group are those of its worst path. Depth counts the cells on the data path, delay" \
    "runs from the launching register's clock pin or the input port, and wire is the delay from each" \
    "driver to its loads. A group is wire-bound when wire exceeds [format %.0f $wire_bound]% of that path's delay." \
    "" \
    [format $row_format "group and end register" ends "WNS ps" "TNS ps" depth "delay ps" "wire %" bound]
  foreach row $group_rows { lappend lines [format $row_format {*}$row] }
  lappend lines ""

  # UNITS
  # Synthesis keeps the unit in the names of registers and register-file cells only.
  # Every other cell takes the unit that most of the cells it drives belong to, worked
  # back from the registers, with a tie going to the first unit in name order. A cell
  # that reaches no named cell is counted at the top level.
  proc unit_of_name {name} {
    if {[regexp {^\\?(u_\w+|g_lane\\?\[\d+\\?\])[./]} $name -> unit]} { return [string map {\\ ""} $unit] }
    return ""
  }

  proc is_counted {master} {
    set name [$master getName]
    expr {![regexp {^(FILLER|DECAP|TAPCELL)} $name] && [string first _ASAP7_75t_ $name] >= 0}
  }

  set units {}
  set loads {}
  set placed 0
  set slvt_placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[is_counted $master]} {
      if {![$inst isPlaced]} { fail "cell $name is not placed" }
      incr placed
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_placed }
    } elseif {![$master isBlock]} {
      continue
    }
    dict set units $name [unit_of_name $name]
    set driven {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} { lappend driven [string map {\\ ""} [[$other getInst] getName]] }
      }
    }
    dict set loads $name $driven
  }
  if {$placed == 0} { fail "the database holds no placed standard cell" }

  set pending {}
  dict for {name unit} $units { if {$unit eq ""} { lappend pending $name } }
  while {[llength $pending] > 0} {
    set settled {}
    foreach name $pending {
      set votes {}
      foreach load [dict get $loads $name] {
        if {[dict exists $units $load] && [dict get $units $load] ne ""} { dict incr votes [dict get $units $load] }
      }
      if {[dict size $votes] == 0} continue
      set best [lindex [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $votes]] 0]
      dict set settled $name $best
    }
    if {[dict size $settled] == 0} break
    set units [dict merge $units $settled]
    set still {}
    foreach name $pending { if {![dict exists $settled $name]} { lappend still $name } }
    set pending $still
  }

  # CONES OF THE FAILING ENDS
  # The fan-in stops at register clock pins and input ports, so the cones hold the
  # launching and capturing registers and no clock-tree cell.
  set end_pins [lmap {end path} $failing { get_property $path endpoint }]
  set cone {}
  foreach cell [get_fanin -to $end_pins -flat -only_cells] {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {$name eq "" || [dict exists $macros $name]} continue
    if {![dict exists $units $name]} { fail "cone cell $name is not among the placed cells" }
    dict set cone $name $cell
  }

  # A cell lies on a failing path when one of its pins has a negative setup slack.
  set unit_cells {}
  set cone_cells {}
  set path_cells {}
  dict for {name unit} $units {
    if {[dict exists $macros $name]} continue
    if {$unit eq ""} { set unit "top level" }
    dict incr unit_cells $unit
  }
  set on_path 0
  dict for {name cell} $cone {
    set unit [dict get $units $name]
    if {$unit eq ""} { set unit "top level" }
    dict incr cone_cells $unit
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < 0} {
        dict incr path_cells $unit
        incr on_path
        break
      }
    }
  }
  if {$on_path == 0} { fail "no cone cell has a pin with negative slack" }

  set cap [expr {int(floor(0.35 * $placed))}]
  set row_format "%-20s %7s %8s %9s"
  set unit_lines [list [format $row_format unit cells "in cones" "on paths"]]
  foreach unit [lsort [dict keys $unit_cells]] {
    set in [expr {[dict exists $cone_cells $unit] ? [dict get $cone_cells $unit] : 0}]
    set on [expr {[dict exists $path_cells $unit] ? [dict get $path_cells $unit] : 0}]
    lappend unit_lines [format $row_format $unit [dict get $unit_cells $unit] $in $on]
  }
  lappend unit_lines [format $row_format total $placed [dict size $cone] $on_path]
  proc share_of {count total} { format %.1f [expr {100.0 * $count / $total}] }
  lappend lines \
    "CELLS OF THE FAILING ENDS" \
    "Placed cells are the standard cells of the database, without taps, fillers, decaps and macros." \
    "A unit is the first level of a cell's name. Cells named by no unit take the unit that most of" \
    "the cells they drive belong to, ties going to the first unit in name order, and cells that" \
    "reach no unit count at the top level. The cones are the fan-in of the failing ends up to" \
    "register clock pins and input ports, with both registers. A cell is on a failing path when one" \
    "of its pins has a negative setup slack, which makes it a candidate for an SLVT twin." \
    "" \
    {*}$unit_lines \
    "" \
    "placed cells  $placed, of them $slvt_placed SLVT" \
    "SLVT cap      35% of placed cells, $cap cells" \
    "in cones      [dict size $cone] cells, [share_of [dict size $cone] $placed]% of placed, [expr {[dict size $cone] <= $cap ? "within" : "over"}] the cap by [expr {abs($cap - [dict size $cone])}]" \
    "on paths      $on_path cells, [share_of $on_path $placed]% of placed, [expr {$on_path <= $cap ? "within" : "over"}] the cap by [expr {abs($cap - $on_path)}]" \
    ""
} else {
  # HOLD ENDS
  # Register ends are the data and enable pins of flops and clock gates. SRAM inputs
  # are reported by the SRAM hold script, and ports below.
  set ends [worst_ends min]
  if {[dict size $ends] == 0} { fail "no hold end timed at [string toupper $corner]" }
  set kinds {}
  set total 0.0
  dict for {name path} $ends {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[get_property $pin is_port]} {
      set kind ports
    } elseif {[dict exists $macros [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]]} {
      set kind "SRAM inputs"
    } else {
      set clock [get_property $path endpoint_clock]
      if {$clock eq ""} { fail "hold end $name has no capturing clock" }
      set kind "[get_name $clock] registers"
    }
    dict lappend kinds $kind $path
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  set timer_tns [timer_total min]
  if {abs($total - $timer_tns) > 0.5 + 1e-5 * abs($timer_tns)} {
    fail "the failing hold ends add up to [format %.1f $total] ps, the timer's hold TNS is $timer_tns ps"
  }

  set row_format "%-16s %6s %7s %9s %9s  %s"
  set hold_lines [list [format $row_format ends timed failing "TNS ps" "worst ps" "worst end"]]
  foreach kind {{clk registers} {hclk registers} ports {SRAM inputs}} {
    if {![dict exists $kinds $kind]} { fail "no $kind timed for hold" }
    set paths [dict get $kinds $kind]
    set worst ""
    set failing_count 0
    set tns 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} { incr failing_count; set tns [expr {$tns + $slack}] }
      if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
    }
    path_figures $worst min
    lappend hold_lines [format $row_format $kind [llength $paths] $failing_count [format %.1f $tns] \
      [format %+.1f [get_property $worst slack]] [get_full_name [get_property $worst endpoint]]]
  }
  lappend lines \
    "HOLD ENDS" \
    "Register ends are the flops and clock gates, by capturing clock. SRAM input ends are shown" \
    "apart, because the SRAM hold report judges their leads." \
    "" \
    {*}$hold_lines \
    ""
}

# PORT SLACKS
lappend lines \
  "PORT SLACKS, [string toupper $check]" \
  "The worst slack of each port group at [string toupper $corner], with the ports that have a timed path." \
  "" \
  {*}[port_lines [port_rows $delay]] \
  ""

# REPORT
set out [open $report_file w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
