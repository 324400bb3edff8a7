set flow_dir $env(FLOW_DIR)
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $flow_dir/final.def

# Supply straps and fill would hide the routing.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(BACK_DIR)/final.png
