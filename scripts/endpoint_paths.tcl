if {[llength [info commands set_thread_count]]} { set_thread_count $env(FLOW_THREADS) }

# DELIVERED VIEWS
foreach lib $env(TIMING_LIBS) { read_liberty $lib }
read_verilog $env(TIMING_NETLIST)
link_design p3p_ransac
read_spef $env(TIMING_SPEF)
read_sdc $env(TIMING_SDC)

# WORST PATH TO EACH LISTED END
# The clock network is expanded so that coupling on launch and capture clock nets is
# seen as well as on the data path.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 1 0 0 0 0 0
sta::set_report_path_digits 3
sta::set_report_path_no_split 1

set ends [open $env(PATH_ENDS) r]
set out [open $env(PATH_REPORT) w]
set missing 0
while {[gets $ends line] >= 0} {
  if {$line eq ""} { continue }
  lassign [split $line "\t"] check endpoint
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set target [get_pins -quiet $endpoint]
  if {![llength $target]} { set target [get_ports -quiet $endpoint] }
  puts $out "END\t$check\t$endpoint"
  if {![llength $target]} {
    puts $out "NONE\tno such pin or port"
    incr missing
    continue
  }
  set paths [find_timing_paths -to $target -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $out "NONE\tno constrained path"
    continue
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
  puts $out "SLACK\t[format %.3f [lindex $worst 0]]"
  sta::redirect_string_begin
  sta::report_path_end [lindex $worst 1]
  puts $out [sta::redirect_string_end]
}
close $ends
close $out
puts "ends not found in the netlist: $missing"
