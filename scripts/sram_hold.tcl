source flow/settings.tcl
source flow/corners.tcl
source flow/scan_lib.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
# SRAM_HOLD_SPEF names the sign-off extraction of a routed database. Without it the
# wires are estimated from the placement, which serves the clock-tree stage's
# database. SRAM_HOLD_UNREPAIRED takes off the repair buffers in front of the SRAM
# inputs first, which gives the slack before hold repair.
foreach name {SRAM_HOLD_DB SRAM_HOLD_REPORT SRAM_HOLD_LABEL} {
  if {![info exists env($name)]} { fail "$name is not set" }
}
if {![file readable $env(SRAM_HOLD_DB)]} { fail "cannot read the database $env(SRAM_HOLD_DB)" }
if {[lindex $corners 0] ne "ff" || [llength $corners] != 1} { fail "the SRAM inputs are judged at ff alone" }
read_db $env(SRAM_HOLD_DB)
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# MACROS AND THEIR INPUT FLOPS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
if {[llength $srams] != 9} { fail "[llength $srams] SRAMs found, 9 expected" }

set removed 0
if {[info exists env(SRAM_HOLD_UNREPAIRED)]} {
  set buffers {}
  foreach sram $srams {
    foreach iterm [$sram getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
      set net [$iterm getNet]
      while {1} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        dict set buffers [$driver getName] 1
        set net [pin_net $driver A]
      }
    }
  }
  set removed [dict size $buffers]
  if {$removed > 0} { remove_buffers {*}[dict keys $buffers] }
}

if {[info exists env(SRAM_HOLD_SPEF)] && $env(SRAM_HOLD_SPEF) ne ""} {
  if {![file readable $env(SRAM_HOLD_SPEF)]} { fail "cannot read parasitics $env(SRAM_HOLD_SPEF)" }
  read_spef $env(SRAM_HOLD_SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# LEAD AND FLOOR
# The arrivals carry the constraints' derates, so the SRAM's own branch D is its late
# arrival over 1.05 and a flop's branch its early arrival over 0.95. With both derated,
# hold at an SRAM input needs 0.95 (D + L) + 27.4 >= 1.05 D + 58 ps, which gives the
# floor L >= (0.10 D + 30.6) / 0.95 for each macro against its earliest input flop.
set out [open $env(SRAM_HOLD_REPORT) w]
puts $out "SRAM inputs at ff, $env(SRAM_HOLD_LABEL), wires $wires, $removed repair buffers taken off"
puts $out [format "%-48s %7s %7s %7s %9s %6s" macro "D ps" "L ps" "floor" "hold ps" inputs]
set short 0
foreach sram [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $srams] {
  set name [$sram getName]
  set clock_pin [get_pins "$name/clk"]
  set branch [expr {[get_property $clock_pin arrival_max_rise] / 1.05}]
  set earliest ""
  set worst ""
  set inputs 0
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    incr inputs
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    set source [net_source [$iterm getNet]]
    if {$source eq "" || [string match "*dbBTerm*" $source]} continue
    set flop [$source getInst]
    if {![is_flop [[$flop getMaster] getName]]} continue
    set arrival [expr {[get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise] / 0.95}]
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  if {$earliest eq "" || $worst eq ""} { fail "$name has no timed input from a flop" }
  set lead [expr {$earliest - $branch}]
  set floor [expr {(0.10 * $branch + 30.6) / 0.95}]
  if {$lead < $floor} { incr short }
  puts $out [format "%-48s %7.1f %7.1f %7.1f %9.1f %6d" $name $branch $lead $floor $worst $inputs]
}
close $out
puts [exec cat $env(SRAM_HOLD_REPORT)]
if {$short > 0} { fail "$short SRAMs lead their input flops by less than their floor" }
