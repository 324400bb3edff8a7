source flow/settings.tcl
source flow/back_settings.tcl
source flow/corners.tcl
set eco_dir $env(ECO_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $eco_dir/patch.odb
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# The guides of the patch stage lead the router. Wires of the nets that kept their pins
# are loaded as they are, and only the new and changed nets are drawn.
read_guides $eco_dir/patch.guide
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
write_db $eco_dir/route.odb
