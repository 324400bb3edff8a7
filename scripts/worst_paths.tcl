source flow/settings.tcl
source scripts/annotation.tcl

# TIMER
# With a netlist named, the run is in OpenSTA, sign-off's timer, on the netlist with the
# one corner's Liberty. Otherwise it is in the layout tool on the database.
set netlist [expr {[info exists env(WORST_PATHS_NETLIST)] ? $env(WORST_PATHS_NETLIST) : ""}]
if {$netlist eq ""} {
  source flow/corners.tcl
} else {
  set corners $env(BACK_CORNERS)
}
set corner [lindex $corners 0]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
set database [expr {[info exists env(WORST_PATHS_DB)] ? $env(WORST_PATHS_DB) : "$env(FLOW_DIR)/final.odb"}]
set spef [expr {[info exists env(WORST_PATHS_SPEF)] ? $env(WORST_PATHS_SPEF) : ""}]
set check [expr {[info exists env(WORST_PATHS_CHECK)] ? $env(WORST_PATHS_CHECK) : ""}]
if {![info exists env(WORST_PATHS_REPORT)]} { fail "WORST_PATHS_REPORT names no report file" }
set report_file $env(WORST_PATHS_REPORT)
set path_count 5
switch $check {
  setup { set delay max }
  hold { set delay min }
  default { fail "WORST_PATHS_CHECK is '$check', not setup or hold" }
}
if {[llength $corners] != 1} { fail "one corner per session, not $corners" }
if {$spef eq "" || ![file readable $spef]} { fail "cannot read parasitics '$spef'" }

# DESIGN AND CLOCKS
if {$netlist eq ""} {
  if {![file readable $database]} { fail "cannot read the database $database" }
  if {[catch {read_db $database} message]} { fail "database $database not read: $message" }
} else {
  if {![file readable $netlist]} { fail "cannot read the netlist $netlist" }
  foreach lib $env(CORNER_LIBS_[string toupper $corner]) { read_liberty $lib }
  if {[catch {read_verilog $netlist} message]} { fail "netlist $netlist not read: $message" }
  link_design p3p_ransac
  set database $netlist
}
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} { fail "parasitics $spef not read: $message" }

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
# The wire share is taken as in the register-file report. A net's delay is the step in
# arrival onto each load pin, and the path delay counts from the launching register's
# clock pin, so that the clock insertion delay stays out. These paths can also start or
# end at a port, which that report never times. A port is the driver of its net when it
# is an input and a load when it is an output.
proc is_load {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} { return [expr {$direction eq "output"}] }
  return [expr {$direction eq "input"}]
}

proc launch_arrival {points period delay} {
  lassign [lindex $points 0] start first
  if {[get_property $start is_port]} { return $first }
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0} { lappend clock_pins $pin }
  }
  if {[llength $clock_pins] != 1} {
    fail "start point [get_full_name $start] has [llength $clock_pins] clock pins, not one"
  }
  set launch [get_property [lindex $clock_pins 0] arrival_${delay}_rise]

  # A launch arrival that is not within one period before the first point belongs to
  # another clock edge than the path's, and would give a wrong delay.
  if {![string is double -strict $launch] || $launch >= $first || $first - $launch > $period} {
    fail "launch arrival '$launch' ps at [get_full_name [lindex $clock_pins 0]] does not fit the first arrival $first ps"
  }
  return $launch
}

proc path_figures {start points period delay} {
  global unannotated
  if {[llength $points] < 2} { fail "the path from $start has [llength $points] points" }
  set start_pin [lindex $points 0 0]
  set start_cell [expr {[get_property $start_pin is_port] ? "" : [get_full_name [get_cells -of_objects $start_pin]]}]

  set wire_delay 0.0
  set previous ""
  set cells {}
  foreach point $points {
    lassign $point pin arrival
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

  list [expr {$previous - [launch_arrival $points $period $delay]}] $wire_delay [dict size $cells]
}

# WORST PATHS
set paths [find_timing_paths -path_delay $delay -endpoint_path_count 1 -group_path_count $path_count -sort_by_slack]
set paths [lrange $paths 0 [expr {$path_count - 1}]]
if {[llength $paths] < $path_count} { fail "[llength $paths] $check paths timed at [string toupper $corner], $path_count expected" }

# Every property of the paths is read before any pin's arrival is asked for, since
# such a query can update the timing and leave the found paths behind.
set found {}
foreach path $paths {
  set points [lmap point [get_property $path points] { list [get_property $point pin] [get_property $point arrival] }]
  lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property [get_property $path startpoint_clock] period] $points]
}

set rows {}
set endpoints {}
foreach entry $found {
  lassign $entry slack start end period points
  if {[dict exists $endpoints $end]} { fail "endpoint $end is reported twice" }
  dict set endpoints $end 1
  lassign [path_figures $start $points $period $delay] path_delay wire_delay depth
  lappend rows [list $slack $depth $path_delay $wire_delay [expr {100.0 * $wire_delay / $path_delay}] $start $end]
}

# REPORT
set start_width [tcl::mathfunc::max 11 {*}[lmap row $rows { string length [lindex $row 5] }]]
set row_format "%4s %9s %5s %8s %7s %6s  %-${start_width}s  %s"
set lines [list \
  "Worst $check paths at [string toupper $corner]" \
  "database      $database" \
  "parasitics    $spef, [dict get $counts unannotated] drivers unannotated and [dict get $counts {partially unannotated}] in part, none on these paths" \
  "constraints   $env(FLOW_SDC), clocks propagated" \
  "paths         the $path_count worst by slack, each on its own endpoint" \
  "depth         cells on the data path, buffers included, the launching and capturing registers left out" \
  "delay         from the launching register's clock pin, or from the input port, to the end point" \
  "wire          delay from each driver to its load pins, as a share of the path delay" \
  "" \
  [format $row_format # "slack ps" depth "delay ps" "wire ps" "wire %" "start point" "end point"]]
set rank 0
foreach row $rows {
  lassign $row slack depth path_delay wire_delay share start end
  lappend lines [format $row_format [incr rank] [format %+.1f $slack] $depth [format %.1f $path_delay] \
    [format %.1f $wire_delay] [format %.1f $share] $start $end]
}
lappend lines ""

set out [open $report_file w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
