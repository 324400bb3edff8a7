set flow_dir $env(FLOW_DIR)
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $flow_dir/place.def

# Supply straps and rails would hide the cells.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_dir/place.png
