# INPUTS
set database [expr {[info exists env(REGFILE_DB)] ? $env(REGFILE_DB) : "$env(FLOW_DIR)/place.odb"}]
set spef [expr {[info exists env(REGFILE_SPEF)] ? $env(REGFILE_SPEF) : ""}]
set constraints [expr {[info exists env(REGFILE_SDC)] ? $env(REGFILE_SDC) : $env(FLOW_SDC)}]
set with_cells [expr {[info exists env(REGFILE_CELLS)] && $env(REGFILE_CELLS)}]
if {![info exists env(REGFILE_PART)]} { error "REGFILE_PART names no report file" }
set part_file $env(REGFILE_PART)
set netlist $env(REGFILE_NETLIST)
if {![file readable $netlist]} { error "synthesis netlist $netlist not found" }
if {$spef ne "" && ![file readable $spef]} { error "parasitics $spef not found" }

# DESIGN
# One corner per session, because with several corners loaded the fast corner can be
# timed with slow delays.
source flow/settings.tcl
source flow/corners.tcl
if {[llength $corners] != 1} { error "one corner per session, not $corners" }
set corner [lindex $corners 0]
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}

# A routed database brings its clock tree and extracted wires. The placed one has
# neither, so its clocks stay ideal and its wires are estimated from the placement.
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  source $env(PLATFORM_DIR)/setRC.tcl
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  read_sdc $constraints
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# SYNTHESIS CELLS
# Every cell that synthesis made for the register file is named u_regfile.*, and every
# cell that is not in the synthesis netlist was added by the layout flow.
set file [open $netlist]
set netlist_text [read $file]
close $file
set synthesis {}
foreach {-> master name} [regexp -all -inline -line {^\s*(\S+)\s+\\?(\S+)\s+\($} $netlist_text] {
  if {$master ne "module"} { dict set synthesis $name $master }
}
unset netlist_text
set synthesis_cells 0
set synthesis_area 0.0
dict for {name master_name} $synthesis {
  if {![string match u_regfile.* $name]} continue
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "cell $master_name of $name is in no LEF" }
  incr synthesis_cells
  set synthesis_area [expr {$synthesis_area + [cell_area $master]}]
}
if {$synthesis_cells == 0} { error "the synthesis netlist has no cell under u_regfile" }

# LAYOUT CELLS
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm getIoType] eq $direction} { lappend pins $iterm }
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads [$iterm getInst] }
  }
  return $loads
}

set regfile {}
set added {}
set clock_added {}
set kept_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_regfile.* $name]} {
    dict set regfile $name $inst
    incr kept_cells
    continue
  }
  if {[dict exists $synthesis [string map {\\ ""} $name]]} continue
  set outputs [signal_pins $inst OUTPUT]
  if {[llength $outputs] == 0} continue
  if {[[[lindex $outputs 0] getNet] getSigType] eq "CLOCK"} {
    dict set clock_added $name $inst
  } else {
    dict set added $name $inst
  }
}
if {$kept_cells == 0} { error "no cell is named under u_regfile" }

# Cells reached from a layout cell on one side, passing through the cells of the
# given kind. A port counts as a cell outside the register file.
proc reached_cells {inst direction through_name seen_name} {
  upvar #0 $through_name through
  upvar $seen_name seen
  set found {}
  foreach iterm [signal_pins $inst [expr {$direction eq "back" ? "INPUT" : "OUTPUT"}]] {
    set net [$iterm getNet]
    if {$direction eq "back"} {
      set others [net_driver $net]
      if {$others eq "" || [llength [$net getBTerms]] > 0} { lappend found "" }
    } else {
      set others [net_loads $net]
      if {[llength [$net getBTerms]] > 0} { lappend found "" }
    }
    foreach other $others {
      set other_name [$other getName]
      if {[dict exists $seen $other_name]} continue
      dict set seen $other_name 1
      if {[dict exists $through $other_name]} {
        lappend found {*}[reached_cells $other $direction $through_name seen]
      } else {
        lappend found $other_name
      }
    }
  }
  return $found
}

proc inside_count {names} {
  global regfile
  set inside 0
  foreach name $names { if {[dict exists $regfile $name]} { incr inside } }
  return $inside
}

# An added cell belongs to the register file when every cell that drives it and every
# cell that it drives, following chains of added cells, is a register-file cell. An
# added cell with only some of them in the register file sits at its boundary.
set attributed {}
set boundary 0
dict for {name inst} $added {
  set seen [dict create $name 1]
  set ends [concat [reached_cells $inst back added seen] [reached_cells $inst forward added seen]]
  set inside [inside_count $ends]
  if {$inside > 0 && $inside == [llength $ends]} {
    lappend attributed $name
  } elseif {$inside > 0} {
    incr boundary
  }
}
foreach name $attributed { dict set regfile $name [dict get $added $name] }

# Clock-tree buffers between an entry clock gate and its word flops.
set tree_cells 0
set tree_area 0.0
dict for {name inst} $clock_added {
  set seen [dict create $name 1]
  set roots [reached_cells $inst back clock_added seen]
  set sinks [reached_cells $inst forward clock_added seen]
  if {[inside_count $roots] == [llength $roots] && [inside_count $sinks] == [llength $sinks]} {
    incr tree_cells
    set tree_area [expr {$tree_area + [cell_area [$inst getMaster]]}]
  }
}

# STORAGE, WRITE AND READ LOGIC
set storage {}
set word_flops {}
set clock_gates {}
dict for {name inst} $regfile {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master_name]} {
    dict set storage $name $inst
    lappend word_flops $inst
  } elseif {[regexp {^ICG} $master_name]} {
    dict set storage $name $inst
    lappend clock_gates $inst
  }
}
if {[llength $word_flops] == 0} { error "no register file word flops under u_regfile" }

# Logic cells of the register file in the fan-in of the given input pins.
proc fanin_cone {pins} {
  global regfile storage
  set cone {}
  set frontier $pins
  while {[llength $frontier] > 0} {
    set iterm [lindex $frontier end]
    set frontier [lreplace $frontier end end]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} continue
    set name [$driver getName]
    if {![dict exists $regfile $name] || [dict exists $storage $name] || [dict exists $cone $name]} continue
    dict set cone $name $driver
    lappend frontier {*}[signal_pins $driver INPUT]
  }
  return $cone
}

set write_pins {}
foreach flop $word_flops { lappend write_pins [$flop findITerm D] }
foreach gate $clock_gates { lappend write_pins [$gate findITerm ENA] }
set write_logic [fanin_cone $write_pins]

# The read logic is every register-file cell that the word flops drive, with its own
# fan-in, which holds the read address decode.
proc fanout_cone {pins} {
  global regfile storage
  set cone {}
  set frontier $pins
  while {[llength $frontier] > 0} {
    set iterm [lindex $frontier end]
    set frontier [lreplace $frontier end end]
    foreach load [net_loads [$iterm getNet]] {
      set name [$load getName]
      if {![dict exists $regfile $name] || [dict exists $storage $name] || [dict exists $cone $name]} continue
      dict set cone $name $load
      lappend frontier {*}[signal_pins $load OUTPUT]
    }
  }
  return $cone
}

set word_pins {}
foreach flop $word_flops { lappend word_pins {*}[signal_pins $flop OUTPUT] }
set read_logic [fanout_cone $word_pins]
set read_pins {}
dict for {name inst} $read_logic { lappend read_pins {*}[signal_pins $inst INPUT] }
set read_logic [dict merge $read_logic [fanin_cone $read_pins]]
dict for {name inst} $write_logic { dict unset read_logic $name }

# Cells on neither side, such as one left driving a scan input alone, are kept apart.
set other_logic {}
dict for {name inst} $regfile {
  if {![dict exists $storage $name] && ![dict exists $write_logic $name] && ![dict exists $read_logic $name]} {
    dict set other_logic $name $inst
  }
}

set cell_lines {}
set total_cells 0
set total_area 0.0
foreach {label group} {storage storage {read logic} read_logic {write logic} write_logic other other_logic} {
  set area 0.0
  set added_cells 0
  dict for {name inst} [set $group] {
    set area [expr {$area + [cell_area [$inst getMaster]]}]
    if {![string match u_regfile.* $name]} { incr added_cells }
  }
  lappend cell_lines [format "%-22s %6d %10.2f %8d" $label [dict size [set $group]] $area $added_cells]
  incr total_cells [dict size [set $group]]
  set total_area [expr {$total_area + $area}]
}

# TIMING ENDS
# Scan inputs are left out. They are timed in the shift mode and carry no register data.
set from {}
foreach flop $word_flops { lappend from [get_pins -of_objects [get_cells [$flop getName]] -filter "name==CLK"] }
set word_outputs {}
foreach flop $word_flops { lappend word_outputs {*}[get_pins -of_objects [get_cells [$flop getName]] -filter "direction==output"] }
set read_ends {}
foreach pin [get_fanout -from $word_outputs -endpoints_only] {
  if {[get_property $pin is_port] || [get_name $pin] in {SI SE}} continue
  lappend read_ends $pin
}
set write_ends {}
foreach iterm $write_pins { lappend write_ends [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }

# The read addresses lead the microword, eight ports of five bits in its top bits, so
# these flops drive nothing but the read muxes.
set package [open rtl/p3p_ucode_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {UCODE_BITS\s*=\s*(\d+)} $package_text -> word_bits]} { error "UCODE_BITS not found in the microcode package" }
set address_bits 40
set address_flops 0
foreach flop [get_cells -quiet u_sequencer.uword*] {
  set name [string map {\\ ""} [get_full_name $flop]]
  if {[regexp {^u_sequencer\.uword\[(\d+)\]} $name -> bit] && $bit >= $word_bits - $address_bits} {
    lappend from [get_pins -of_objects $flop -filter "name==CLK"]
    incr address_flops
  }
}
if {$address_flops != $address_bits} { error "$address_flops of $address_bits microword read address flops found" }

set operand_ends {}
foreach pin $read_ends {
  set name [get_full_name $pin]
  foreach pattern {*u_fma_lane.op_a* *u_fma_lane.op_b* *u_fma_lane.op_c* u_fcmp.op_* u_fdivsqrt.op_*} {
    if {[string match $pattern $name]} { lappend operand_ends $pin }
  }
}
if {[llength $operand_ends] == 0} { error "no operand flops found" }

# PATH ENDS
# Each end is checked by the timer's own attributes. A register-file end must be in the
# clock's path group, launched and captured by that clock, with no path delay and the
# capture edge one period after launch for setup and at launch for hold. An end that a
# false path removes goes missing from the count.
set failures {}
set clock_name ""
set group_counts {}
set checked {}
proc worst_ends {from to delay} {
  set options [list -to $to -path_delay $delay -endpoint_path_count 1 -group_path_count 1000000 -sort_by_slack]
  if {$from ne ""} { lappend options -from $from }
  find_timing_paths {*}$options
}

foreach {side delay} {read max read min write max write min} {
  set ends [worst_ends [expr {$side eq "read" ? $from : ""}] [set ${side}_ends] $delay]
  set expected [llength [set ${side}_ends]]
  if {[llength $ends] != $expected} {
    lappend failures "[llength $ends] of $expected $side ends timed for [expr {$delay eq "max" ? "setup" : "hold"}]"
  }
  dict set checked $side $delay [llength $ends]
  dict set worst $side $delay $ends
  foreach end $ends {
    set group [$end path_group_name]
    dict incr group_counts $group
    set launch [get_name [get_property $end startpoint_clock]]
    set capture [get_name [get_property $end endpoint_clock]]
    if {$clock_name eq ""} {
      set clock_name $capture
      set period [get_property [get_clocks $clock_name] period]
    }
    set edge [expr {[$end target_clk_time] * 1e12}]
    set expected_edge [expr {$delay eq "max" ? $period : 0.0}]
    set where "$side end [get_full_name [get_property $end endpoint]]"
    if {$group ne $clock_name} { lappend failures "$where is in path group $group" }
    if {[$end is_unconstrained]} { lappend failures "$where is unconstrained" }
    if {[$end is_path_delay]} { lappend failures "$where is under a max or min delay" }
    if {$launch ne $clock_name || $capture ne $clock_name} { lappend failures "$where runs from $launch to $capture" }
    if {abs($edge - $expected_edge) > 0.01} {
      lappend failures "$where is captured at [format %.1f $edge] ps, not [format %.1f $expected_edge] ps"
    }
    if {[get_property $end slack] < 0} { lappend failures "$where misses by [format %.1f [get_property $end slack]] ps" }
  }
}

# EXCEPTIONS
# The timer writes out every exception that it holds. One that can touch a
# register-file path fails the report. An exception is clear of them when all its
# start objects, or all its end objects, are ports, other clocks, or pins and cells that
# start or end no register-file path. Clock groups are clear because every
# register-file path has one clock.
set starts {}
foreach pin [concat [get_fanin -to $write_ends -startpoints_only] $from] {
  if {[get_property $pin is_port]} {
    dict set starts [get_name $pin] 1
  } else {
    dict set starts [get_name [get_property $pin instance]] 1
  }
}
set finishes {}
foreach pin [concat $read_ends $write_ends] { dict set finishes [get_name [get_property $pin instance]] 1 }

set written_sdc [file rootname $part_file].sdc
write_sdc $written_sdc
set file [open $written_sdc]
set sdc_text [string map {"\\\n" " "} [read $file]]
close $file
set exceptions {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|group_path|set_clock_groups)\M} $line]} {
    lappend exceptions [regsub -all {\s+} $line " "]
  }
}

# The exceptions are read back in a safe interpreter, where each object query returns
# a token for the object that it names.
set reader [interp create -safe]
$reader eval {
  set objects {}
  set recorded {}
  foreach kind {clocks ports pins cells nets} {
    proc get_$kind {args} [string map [list KIND $kind] {
      set tokens {}
      foreach name [lindex $args end] {
        set token object[dict size $::objects]
        dict set ::objects $token [list KIND $name]
        lappend tokens $token
      }
      return $tokens
    }]
  }
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay group_path set_clock_groups} {
    proc $command {args} [string map [list COMMAND $command] { lappend ::recorded [list COMMAND $args] }]
  }
}
foreach exception $exceptions { $reader eval $exception }
set objects [$reader eval {set objects}]
set recorded [$reader eval {set recorded}]
interp delete $reader
if {[llength $recorded] != [llength $exceptions]} { error "[llength $exceptions] exceptions written, [llength $recorded] read back" }

proc side_clear {tokens ends} {
  global objects clock_name
  if {[llength $tokens] == 0} { return 0 }
  foreach token $tokens {
    lassign [dict get $objects $token] kind name
    switch $kind {
      clocks { if {$name eq $clock_name} { return 0 } }
      ports - cells { if {[dict exists $ends $name]} { return 0 } }
      pins { if {[dict exists $ends [regsub {/[^/]*$} $name ""]]} { return 0 } }
      default { return 0 }
    }
  }
  return 1
}

set touching 0
foreach entry $recorded exception $exceptions {
  lassign $entry command arguments
  if {$command eq "set_clock_groups"} continue
  set from_tokens {}
  set to_tokens {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?from$} $word]} { lappend from_tokens {*}[lindex $arguments [incr index]] }
    if {[regexp {^-(rise_|fall_)?to$} $word]} { lappend to_tokens {*}[lindex $arguments [incr index]] }
  }
  if {![side_clear $from_tokens $starts] && ![side_clear $to_tokens $finishes]} {
    lappend failures "exception may apply to register-file paths: $exception"
    incr touching
  }
}

# WORST READ PATH
set worst_read [worst_ends $from $operand_ends max]
if {[llength $worst_read] == 0} { error "no path from the read addresses or words to an operand flop" }
set worst_read [lindex $worst_read 0]
set points [get_property $worst_read points]
if {[llength $points] < 2} { error "the worst read path has no data points" }

# WIRE SHARE
# The path delay is counted from the launching flop's clock pin, so that the clock
# insertion delay of a routed database stays out of it. The pin's arrival property
# gives the propagated value even for an ideal clock, so the ideal case takes the
# source latency instead.
set wire_delay 0.0
set previous ""
foreach point $points {
  set arrival [get_property $point arrival]
  if {$previous ne "" && [get_property [get_property $point pin] direction] eq "input"} {
    set wire_delay [expr {$wire_delay + $arrival - $previous}]
  }
  set previous $arrival
}
if {$spef ne ""} {
  set start_flop [get_cells -of_objects [get_property [lindex $points 0] pin]]
  set launch [get_property [get_pins -of_objects $start_flop -filter "name==CLK"] arrival_max_rise]
} else {
  set launch [expr {[$worst_read source_clk_latency] * 1e12}]
}
set path_delay [expr {$previous - $launch}]
if {$path_delay <= 0} { error "read path delay is not positive" }

# The timer's own report of the worst read path, for its group and capture edge.
set path_report [file rootname $part_file].path
set start_pin [get_property $worst_read startpoint]
set end_pin [get_property $worst_read endpoint]
report_checks -from $start_pin -to $end_pin -path_delay max -format full_clock_expanded > $path_report
set file [open $path_report]
set path_text [read $file]
close $file
set quoted {}
set edge_line ""
foreach line [split $path_text "\n"] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {[regexp {^Path Group:|(max|min)_delay} $line]} { lappend quoted $line }
  if {[regexp {clock \S+ \((rise|fall) edge\)} $line]} { set edge_line $line }
}
if {$edge_line ne ""} { lappend quoted $edge_line }
if {[llength $quoted] < 2} { error "the timer's path report $path_report has no group or capture edge" }

# REPORT
proc first_end {ends pin_name} {
  foreach end $ends {
    if {[get_name [get_property $end endpoint]] eq $pin_name} { return $end }
  }
  return ""
}

proc path_line {end} {
  if {$end eq ""} { return "none" }
  format "%+.1f ps, %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set lines {}
if {$with_cells} {
  lappend lines \
    "Register file report" \
    "source                [expr {[info exists env(REGFILE_SOURCE)] ? $env(REGFILE_SOURCE) : "not named"}]" \
    "database              $database" \
    "" \
    "CELLS" \
    "Register-file cells are the cells that synthesis names under u_regfile and the cells" \
    "added by the layout flow whose drivers and loads, followed through other added" \
    "cells, are all register-file cells. Storage is the word flops and the entry clock" \
    "gates. Write logic is every other register-file cell in the fan-in of a word flop's" \
    "D pin or a clock gate's enable. Read logic is every other register-file cell that the" \
    "word flops drive, with its fan-in in the register file (the read address decode)." \
    "Other cells are on neither side. Areas are the LEF footprints of the cells in the" \
    "layout. Clock-tree buffers and added cells at the boundary are counted apart and are" \
    "not in the total." \
    "" \
    [format "%-22s %6s %10s %8s" group cells "area um2" added] \
    {*}$cell_lines \
    [format "%-22s %6d %10.2f %8d" total $total_cells $total_area [llength $attributed]] \
    "" \
    [format "synthesis             %d cells, %.2f um2 under u_regfile, %d of them kept by the layout" \
       $synthesis_cells $synthesis_area $kept_cells] \
    "added cells counted   [llength $attributed] of [dict size $added] added logic cells" \
    "added at boundary     $boundary cells between the register file and other logic, not counted" \
    [format "clock tree            %d buffers, %.2f um2 behind the entry clock gates, not counted" $tree_cells $tree_area] \
    "" \
    "EXCEPTIONS" \
    "The timer holds [llength $exceptions] exceptions, $touching of them on a register-file path:" \
    {*}[lmap exception $exceptions { string cat "  " $exception }] \
    ""
}
set total_checked 0
dict for {side counts} $checked { dict for {delay count} $counts { incr total_checked $count } }
set group_text [join [lmap {group count} $group_counts { string cat "$group $count" }] ", "]
lappend lines \
  "TIMING AT [string toupper $corner]" \
  "parasitics            $parasitics" \
  "read ends             [llength $read_ends] flops fed by the word flops, [llength $operand_ends] of them operand flops" \
  "write ends            [llength $write_ends] word flop data and clock gate enable pins" \
  "ends timed            read [dict get $checked read max] setup, [dict get $checked read min] hold, write [dict get $checked write max] setup, [dict get $checked write min] hold" \
  "path groups           $group_text of $total_checked ends" \
  "worst read path       [path_line $worst_read]" \
  "path delay            [format %.1f $path_delay] ps through [expr {[llength $points] / 2 - 1}] cells" \
  "wire delay            [format %.1f $wire_delay] ps" \
  "wire share            [format %.1f [expr {100.0 * $wire_delay / $path_delay}]] %" \
  "worst write setup     [path_line [first_end [dict get $worst write max] D]]" \
  "worst enable setup    [path_line [first_end [dict get $worst write max] ENA]]" \
  "worst read hold       [path_line [lindex [dict get $worst read min] 0]]" \
  "worst write hold      [path_line [lindex [dict get $worst write min] 0]]" \
  "timer, worst read     [join $quoted { | }]"
if {[llength $failures] == 0} {
  lappend lines "PASS: every register-file end is timed in group $clock_name with no exception and meets timing at [string toupper $corner]"
} else {
  foreach failure [lrange $failures 0 19] { lappend lines "FAIL: $failure" }
  if {[llength $failures] > 20} { lappend lines "FAIL: [expr {[llength $failures] - 20}] more" }
}
lappend lines ""

set out [open $part_file w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
if {[llength $failures] > 0} { exit 1 }
