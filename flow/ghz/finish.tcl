source flow/ghz/settings.tcl
source flow/ghz/back_settings.tcl
source flow/corners.tcl
set flow_dir $env(FLOW_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# FILL
# Every free site of every row gets a filler or decap cell, as the deck expects.
filler_placement $filler_cells
global_connect
check_placement -verbose

# RESULTS
# The database and DEF are written ahead of extraction, which drops the router's
# patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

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
report_checks -path_delay max -fields {capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
