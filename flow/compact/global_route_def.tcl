set flow_dir $env(FLOW_DIR)
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_db $flow_dir/back/global_route.odb
write_def $flow_dir/back/global_route.def
