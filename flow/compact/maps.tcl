source flow/compact/settings.tcl
source flow/back_settings.tcl
set back_dir $env(FLOW_DIR)/back
set_thread_count 3

foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $back_dir/global_route.def

# GLOBAL ROUTE
# The DEF carries no routing guides, so the design is routed again with the route
# stage's layers and adjustment. Without timing data the router finds no clock nets
# and routes them on the signal layers too. Overflow is allowed because the map has
# to show it, and the rip-up rounds are capped at 10 so that the run takes minutes
# rather than an hour.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_iterations 10

# OUTPUTS
set outputs {east_density.png east_congestion.png density.csv congestion.csv}
foreach name $outputs { file delete $back_dir/$name }

# EAST REGION PICTURES
set east {98.31 1.08 170.586 131.49}
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}
            -display_option {{Instances/Physical/Fill cell} false}}
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Routing ShowLegend 1
save_image -area $east -resolution 0.1 {*}$hidden \
  -display_option {{Heat Maps/Placement Density} true} $back_dir/east_density.png
save_image -area $east -resolution 0.1 {*}$hidden \
  -display_option {{Heat Maps/Routing Congestion} true} $back_dir/east_congestion.png

# TILE DUMPS
gui::dump_heatmap Placement $back_dir/density.csv
gui::dump_heatmap Routing $back_dir/congestion.csv

foreach name $outputs {
  if {![file exists $back_dir/$name] || [file size $back_dir/$name] == 0} {
    error "$back_dir/$name was not written"
  }
}
