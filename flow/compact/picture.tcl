set flow_dir $env(FLOW_DIR)
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $flow_dir/final.def

# Supply straps would hide the routing. The picture is kept small for the README.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 760 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE)
