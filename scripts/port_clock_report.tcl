source flow/settings.tcl
source flow/corners.tcl
source scripts/clock_sinks.tcl
set platform $env(PLATFORM_DIR)
set corner [lindex $corners 0]

read_db $env(PORT_CLOCK_DB)
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# PORTS WITH A BUDGET
# Clocks, the asynchronous reset and the test ports carry no port budget.
set no_budget {clk hclk rst_n scan_en test_mode scan_in* scan_out*}
proc budget_ports {ports} {
  global no_budget
  set kept {}
  foreach port $ports {
    set name [get_name $port]
    set skip 0
    foreach pattern $no_budget { if {[string match $pattern $name]} { set skip 1 } }
    if {!$skip} { lappend kept $port }
  }
  return $kept
}

proc instance_of {pin} {
  return [get_name [get_property $pin instance]]
}

# Registers whose data pins the inputs reach, and those that drive the outputs.
set port_registers {}
foreach pin [get_fanout -from [budget_ports [all_inputs]] -endpoints_only] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [instance_of $pin] 1
}
foreach pin [get_fanin -to [budget_ports [all_outputs]] -startpoints_only] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [instance_of $pin] 1
}

# ARRIVALS
# The limit is read as the larger of 5% of the period and 30 ps, from the mean late
# rising arrival over all registers of the clock. SRAM clock pins are not registers here.
set failed 0
foreach clock {clk hclk} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  set arrivals [lindex [clock_sink_arrivals $clock] 0]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "mean %s %s: %.1f ps over %d registers, insertion %.1f to %.1f ps" \
    $clock $corner $mean [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

  set port_arrivals {}
  set worst_name ""
  set worst 0.0
  foreach name [dict keys $port_registers] {
    if {![dict exists $arrivals $name]} continue
    set arrival [dict get $arrivals $name]
    lappend port_arrivals $arrival
    if {abs($arrival - $mean) > abs($worst)} {
      set worst [expr {$arrival - $mean}]
      set worst_name $name
    }
  }
  if {[llength $port_arrivals] == 0} {
    puts "FAIL: no port registers found on $clock"
    incr failed
    continue
  }
  set low [tcl::mathfunc::min {*}$port_arrivals]
  set high [tcl::mathfunc::max {*}$port_arrivals]
  puts [format "port %s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
    $clock $corner [llength $port_arrivals] $low $high [expr {$high - $low}]]
  puts [format "worst %s %s: %+.1f ps from the mean (limit %.1f), %s" $clock $corner $worst $limit $worst_name]
  if {abs($worst) > $limit} { incr failed }
}

if {$failed} {
  puts "FAIL: port registers off the mean arrival at $corner"
  exit 1
}
puts "PASS: port registers within the limit at $corner"
