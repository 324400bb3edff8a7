source flow/ghz/settings.tcl
source flow/ghz/back_settings.tcl
source flow/corners.tcl
set mask_dir $env(MASK_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $mask_dir/change.odb
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# The router loads the 3.1 wires and draws only the nets that the change stage left
# without wires, along that stage's guides. It would move a loaded wire to make way
# for them, so every other net's wiring is marked fixed for the route and routed
# again afterwards, which is its mark in 3.1.
set block [ord::get_db_block]
set changed {}
set names [open $mask_dir/touched_nets.txt]
foreach name [split [string trim [read $names]] \n] { dict set changed $name 1 }
close $names
set held {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
  if {[$net getWireType] ne "ROUTED"} continue
  $net setWireType FIXED
  lappend held $net
}
puts "route: [dict size $changed] nets to draw, [llength $held] held"

read_guides $mask_dir/change.guide
detailed_route -output_drc $mask_dir/route_drc.rpt -verbose 1 -first_nets [dict keys $changed]
foreach net $held { $net setWireType ROUTED }
write_db $mask_dir/route.odb
