source flow/ghz/settings.tcl
source flow/ghz/back_settings.tcl
source flow/corners.tcl
source flow/ghz_eco/lib.tcl
set base_dir $env(MASK_BASE)
set mask_dir $env(MASK_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

set clusters [read_spare_map $env(SPARE_MAP)]
puts "spare map: [dict size $clusters] clusters"
set rows [read_change_table $env(MASK_TABLE)]

# SPARES BY QUERY
# Each row takes a free cell of its kind from the cluster nearest to the instance
# that it names. A cluster whose tie nets carry M1 wiring is passed over,
# since M1 stays as released.
set used {}
set spare_of {}
foreach row $rows {
  lassign $row function near kind
  set anchor [find_inst $near]
  if {$anchor eq "NULL"} { fail "$function: no instance $near" }
  lassign [centre $anchor] ax ay
  set best ""
  set best_distance 0
  dict for {number cluster} $clusters {
    lassign $cluster cx cy cells tie_nets
    set free {}
    set members {}
    if {[dict exists $cells $kind]} { set members [dict get $cells $kind] }
    foreach inst $members {
      if {![dict exists $used [$inst getName]]} { lappend free $inst }
    }
    if {[llength $free] == 0} continue
    set m1 0
    foreach net $tie_nets { incr m1 [m1_shapes $net] }
    if {$m1 > 0} {
      puts "cluster $number passed over: $m1 M1 shapes on its tie nets"
      continue
    }
    set distance [expr {abs($cx - $ax) + abs($cy - $ay)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $free 0]
      set best_distance $distance
      set best_cluster $number
    }
  }
  if {$best eq ""} { fail "$function: no free $kind in any cluster" }
  dict set used [$best getName] $function
  dict set spare_of $function $best
  puts [format "spare %-16s %-22s cluster %s, %.1f um from %s" $function [$best getName] $best_cluster \
    [expr {$best_distance / double($dbu)}] $near]
}

# REFERENCES
# FUNCTION/PIN is a pin of a used spare, INSTANCE/PIN the net on a pin of the released
# netlist, and a bare name a new net of the change. All are resolved before any pin moves.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  return [$iterm getNet]
}

set new_nets {}
foreach row $rows {
  set output [lindex $row 4]
  if {$output eq "-"} continue
  if {[$block findNet $output] ne "NULL"} { fail "new net $output is already in the database" }
  dict set new_nets $output [odb::dbNet_create $block $output]
}

proc resolve {reference} {
  global new_nets spare_of
  if {[dict exists $new_nets $reference]} { return [dict get $new_nets $reference] }
  set slash [string last / $reference]
  if {$slash < 0} { fail "reference $reference is neither a new net nor a pin" }
  set owner [string range $reference 0 [expr {$slash - 1}]]
  set pin [string range $reference [expr {$slash + 1}] end]
  if {[dict exists $spare_of $owner]} {
    set inst [dict get $spare_of $owner]
  } else {
    set inst [find_inst $owner]
    if {$inst eq "NULL"} { fail "reference $reference: no instance $owner" }
  }
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} { fail "reference $reference: the pin has no net" }
  return $net
}

set connections {}
foreach row $rows {
  lassign $row function near kind inputs output loads
  set inst [dict get $spare_of $function]
  foreach input $inputs {
    lassign [split $input =] pin reference
    lappend connections [list $inst $pin [resolve $reference]]
  }
  if {$output ne "-"} {
    set pin [expr {$kind eq "flop" ? "QN" : "Y"}]
    lappend connections [list $inst $pin [dict get $new_nets $output]]
  }
  if {$loads ne "-"} {
    foreach load $loads {
      set slash [string last / $load]
      set load_inst [find_inst [string range $load 0 [expr {$slash - 1}]]]
      if {$load_inst eq "NULL"} { fail "$function: no load $load" }
      lappend connections [list $load_inst [string range $load [expr {$slash + 1}] end] [dict get $new_nets $output]]
    }
  }
}

# CONNECTIONS
# A used input leaves its tie net, a moved load its old net. Every net that gains or
# loses a pin is noted, with its M1 shapes. The spares and their tie nets are marked
# dont-touch in 3.1, and the marks are put back once the pins have moved.
set touched {}
set marked {}
foreach connection $connections {
  lassign $connection inst pin net
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    if {$old eq $net} { fail "[$inst getName]/$pin is already on [$net getName]" }
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}
foreach object $marked { $object setDoNotTouch 1 }

set m1_total 0
foreach net [dict values $touched] {
  set shapes [m1_shapes $net]
  if {$shapes > 0} { puts "M1: [$net getName] carries $shapes M1 shapes" }
  incr m1_total $shapes
}
if {$m1_total > 0} { fail "$m1_total M1 shapes on nets that the change reroutes" }

foreach net [dict values $touched] {
  set driver 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr driver } }
  if {$driver != 1 && [llength [$net getBTerms]] == 0} { fail "net [$net getName] has $driver drivers" }
}

# GLOBAL ROUTE OF THE CHANGED NETS
# Only the nets that gained or lost a pin lose their wires. Every other net keeps its
# 3.1 wiring, the clock nets and the unused spares' tie branches included.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $mask_dir/congestion.rpt

set report [open $mask_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $report $name }
close $report
set report [open $mask_dir/used_spares.txt w]
foreach row $rows {
  set function [lindex $row 0]
  puts $report "$function [[dict get $spare_of $function] getName]"
}
close $report
puts "change: [llength $rows] spares used, [dict size $touched] nets rerouted, [dict size $new_nets] of them new"

# TIMING OF THE CHANGED ENDS
# The used spare flops' inputs and the worst of the design, on the global routes.
estimate_parasitics -global_routing
foreach row $rows {
  if {[lindex $row 2] ne "flop"} continue
  set flop [[dict get $spare_of [lindex $row 0]] getName]
  report_checks -path_delay max -to $flop/D -format full_clock_expanded -fields {capacitance slew fanout}
  report_checks -path_delay min -to $flop/D
}
report_checks -path_delay max -to [get_ports irq]
report_checks -path_delay min -to [get_ports irq]
report_worst_slack -max
report_worst_slack -min

write_db $mask_dir/change.odb
write_guides $mask_dir/change.guide
