source flow/ghz/settings.tcl
source flow/ghz/back_settings.tcl
source flow/corners.tcl
set mask_dir $env(MASK_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $mask_dir/route.odb
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# RESULTS
# The fill of 3.1 stays, and so do the scan chains, whose definition is 3.1's. The
# database and DEF are written ahead of extraction, which drops the router's patches.
check_placement -verbose
write_db $mask_dir/final.odb
write_def $mask_dir/final.def
write_verilog $mask_dir/final.v
file copy -force $env(MASK_BASE)/p3p_ransac.scandef $mask_dir/p3p_ransac.scandef

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_design_area
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
