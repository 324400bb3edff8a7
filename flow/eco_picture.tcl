set eco_dir $env(ECO_DIR)
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $eco_dir/final.def

# The ECO's cells are highlighted on the placement, the new flops apart. Wires and
# supply straps would hide them.
select -type Inst -name "eco_*" -highlight 0
select -type Inst -name "u_cfg_regs.frame_size*" -highlight 1
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $eco_dir/eco_cells.png
exit
