source flow/settings.tcl
source flow/back_settings.tcl
source flow/corners.tcl
set flow_dir $env(FLOW_DIR)
set back_dir $env(BACK_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $back_dir/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $back_dir/global_route.odb

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check is kept for the record.
check_antennas

# DETAILED ROUTE
detailed_route -output_drc $back_dir/route_drc.rpt -verbose 1
write_db $flow_dir/route.odb
