# INPUTS
set database [expr {[info exists env(REGFILE_DB)] ? $env(REGFILE_DB) : "$env(FLOW_DIR)/place.odb"}]
set spef [expr {[info exists env(REGFILE_SPEF)] ? $env(REGFILE_SPEF) : ""}]
if {![info exists env(REGFILE_REPORT)]} { error "REGFILE_REPORT names no report file" }
set report_file $env(REGFILE_REPORT)

# DESIGN
foreach lef $env(FLOW_LEFS) { read_lef $lef }
foreach lib $env(FLOW_LIBS) { read_liberty $lib }
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
read_sdc $env(FLOW_SDC)
source $env(PLATFORM_DIR)/setRC.tcl

# A routed database brings its clock tree and extracted wires. The placed one has
# neither, so its clocks stay ideal and its wires are estimated from the placement.
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CELL AREA
proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set storage_cells 0
set storage_area 0.0
set word_flops {}
foreach inst [$block getInsts] {
  if {![string match u_regfile.* [$inst getName]]} continue
  incr storage_cells
  set storage_area [expr {$storage_area + [cell_area $inst]}]
  if {[string match *.word* [$inst getName]]} { lappend word_flops $inst }
}
if {$storage_cells == 0} { error "no cell is named under u_regfile" }
if {[llength $word_flops] == 0} { error "no register file word flops under u_regfile" }

# Synthesis flattens the read and write logic into unnamed cells. The logic between
# the word flops and the flops around them is counted apart, on each side. Both cones
# can reach into the units (operand selects, result rounding), so they bound the
# register file logic from above.
proc is_sequential {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}
proc is_start {iterm direction} {
  if {$direction eq "forward"} { return [$iterm isOutputSignal] }
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"}
}
proc is_along {iterm direction} {
  expr {$direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}
}
proc is_entry {iterm direction} {
  expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}
}
proc logic_cone {flops direction} {
  set frontier {}
  foreach inst $flops {
    foreach iterm [$inst getITerms] {
      if {[is_start $iterm $direction] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
  }
  set seen {}
  set area 0.0
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lreplace $frontier end end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_entry $iterm $direction] || [dict exists $seen [$inst getName]] || [is_sequential [$inst getMaster]]} continue
      dict set seen [$inst getName] 1
      set area [expr {$area + [cell_area $inst]}]
      foreach next [$inst getITerms] {
        if {[is_along $next $direction] && [$next getNet] ne "NULL"} { lappend frontier [$next getNet] }
      }
    }
  }
  list [dict size $seen] $area
}
lassign [logic_cone $word_flops forward] read_cells read_area
lassign [logic_cone $word_flops backward] write_cells write_area

# READ PATHS
# The read addresses lead the microword, eight ports of five bits in its top bits, so
# these flops drive nothing but the read muxes.
set package [open rtl/p3p_ucode_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {UCODE_BITS\s*=\s*(\d+)} $package_text -> word_bits]} { error "UCODE_BITS not found in the microcode package" }
set address_bits 40
set from {}
foreach flop [get_cells -quiet u_sequencer.uword*] {
  set name [string map {\\ ""} [get_full_name $flop]]
  if {[regexp {^u_sequencer\.uword\[(\d+)\]} $name -> bit] && $bit >= $word_bits - $address_bits} {
    lappend from [get_pins -of_objects $flop -filter "name==CLK"]
  }
}
if {[llength $from] != $address_bits} { error "[llength $from] of $address_bits microword read address flops found" }

set to {}
foreach pattern {*u_fma_lane.op_a* *u_fma_lane.op_b* *u_fma_lane.op_c* u_fcmp.op_a* u_fcmp.op_b* u_fcmp.op_c* u_fdivsqrt.op_a* u_fdivsqrt.op_b*} {
  foreach flop [get_cells -quiet $pattern] { lappend to [get_pins -of_objects $flop -filter "name==D"] }
}
if {[llength $to] == 0} { error "no operand flops found" }

set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} { error "no path from the read addresses to an operand flop" }
set worst [lindex $ends 0]
set points [get_property $worst points]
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
  set launch [expr {[$worst source_clk_latency] * 1e12}]
}
set path_delay [expr {$previous - $launch}]
if {$path_delay <= 0} { error "read path delay is not positive" }
set slack [get_property $worst slack]
set start_pin [get_full_name [get_property [lindex $points 0] pin]]
set end_pin [get_full_name [get_property [lindex $points end] pin]]

# REPORT
set lines [list \
  "Register file report" \
  "database              $database" \
  "parasitics            $parasitics" \
  "storage cells         $storage_cells cells, [format %.2f $storage_area] um2 (u_regfile flops and clock gates)" \
  "read-side logic       $read_cells cells, [format %.2f $read_area] um2 (word flops to the next flops)" \
  "write-side logic      $write_cells cells, [format %.2f $write_area] um2 (previous flops to the word flops)" \
  "cell area bounds      [format %.2f $storage_area] to [format %.2f [expr {$storage_area + $read_area + $write_area}]] um2" \
  "read paths            [llength $ends] endpoints reached from [llength $from] read address flops" \
  "worst read path       $start_pin -> $end_pin" \
  "worst read slack      [format %.1f $slack] ps" \
  "path delay            [format %.1f $path_delay] ps through [expr {[llength $points] / 2 - 1}] cells" \
  "wire delay            [format %.1f $wire_delay] ps" \
  "wire share            [format %.1f [expr {100.0 * $wire_delay / $path_delay}]] %"]
set out [open $report_file w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
