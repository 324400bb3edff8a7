source flow/ghz/settings.tcl
source flow/back_settings.tcl
source flow/corners.tcl
source flow/scan_lib.tcl
source flow/ghz/slvt.tcl
source flow/ghz/spare_reach.tcl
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
# The swapped cells are held and the repair keeps to LVT, so that SLVT stays where
# the swap script put it. Hold is mended only where missed, as at the tree stage.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
hold_slvt_cells 1
repair_timing -setup -setup_margin $ghz_setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
hold_slvt_cells 0
keep_spare_reach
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
