if {[llength [info commands set_thread_count]]} { set_thread_count $env(FLOW_THREADS) }

# DELIVERED VIEWS
# Only what an integrator gets: the kit's Liberty of the corner, the netlist, the
# parasitics and the constraints of the views.
foreach lib $env(TIMING_LIBS) { read_liberty $lib }
read_verilog $env(TIMING_NETLIST)
link_design p3p_ransac
set masters {}
foreach cell [get_cells *] { dict set masters [get_property $cell ref_name] 1 }
set unknown {}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]]} { lappend unknown $master }
}
if {[llength $unknown] > 0} {
  puts "Error: the netlist holds cells that no Liberty file describes: $unknown"
  exit 1
}
read_spef $env(TIMING_SPEF)
read_sdc $env(TIMING_SDC)

# WORST PATH TO EVERY ENDPOINT
set out [open $env(TIMING_TABLE) w]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "Error: no $check paths found"
    exit 1
  }
  foreach end $ends {
    set clock [get_property $end endpoint_clock]
    puts $out [join [list $check [format %.3f [get_property $end slack]] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
      [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]] "\t"]
  }
  puts "$check: [llength $ends] endpoints"
}
close $out
