source flow/settings.tcl
source flow/corners.tcl
set flow_dir $env(FLOW_DIR)
set views_dir $env(VIEWS_DIR)
set corner $env(BACK_CORNERS)
set_thread_count $env(FLOW_THREADS)

read_db $flow_dir/final.odb

# PARASITICS
# The delivered parasitics are the sign-off extraction of this corner, so that the
# models and a timer at the SoC see the wires that were signed off.
read_spef $views_dir/spef/p3p_ransac_$corner.spef

# TIMING MODEL
# The parasitics are read ahead of the constraints, because the port delays are
# taken from the mean register clock arrival when the constraints are read.
# The model's delay arcs and clock tree paths come out without the derates, while its
# setup and hold constraints include them, so the top must apply the same derates to
# the model once.
set ::clock_tree_built 1
read_sdc $env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only
write_timing_model -corner $corner -library_name p3p_ransac_$corner -cell_name p3p_ransac \
  $views_dir/lib/p3p_ransac_$corner.lib
