set flow_dir $env(FLOW_DIR)
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $flow_dir/final.def

# SLVT cells in one highlight colour over the placement, with routing and supplies
# hidden, so that the swapped cells stand out by unit.
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  gui::set_display_controls $option visible false
}
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name]} { dict set masters $name 1 }
}
foreach name [dict keys $masters] { select -type Inst -filter Master=$name -highlight 0 }
puts "slvt masters highlighted: [dict size $masters]"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 760 \
  $env(PICTURE)
