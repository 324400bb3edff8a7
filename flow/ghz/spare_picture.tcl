set flow_dir $env(FLOW_DIR)
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $flow_dir/final.def
source flow/ghz/settings.tcl

# Spare cells in one highlight colour over the placement, with routing and supplies
# hidden, so that the clusters stand out against the units they serve.
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  gui::set_display_controls $option visible false
}
select -type Inst -name ${spare_prefix}* -highlight 0
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} { incr count }
}
if {$count == 0} { error "no spare cell to highlight" }
puts "spare cells highlighted: $count"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 760 \
  $env(PICTURE)
