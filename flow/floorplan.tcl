source flow/settings.tcl
source flow/read_design.tcl
set flow_dir $env(FLOW_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_verilog $env(FLOW_NETLIST)
link_design p3p_ransac
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl

# OUTLINE
# The core holds the scan netlist's cells and the macros at the starting utilization,
# so each flop that the swap will replace counts at its scan twin's area.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_flop_map $name]} {
    set scan [$db findMaster [dict get $scan_flop_map $name]]
    set area [expr {double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The frozen outline is given on the site and row grid, so it is taken as it stands.
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_total [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_total * $core_aspect)}]
  set core_height [expr {$core_total / $core_width}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

source flow/scan_swap.tcl
source flow/pdn.tcl
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

# RESULTS
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
report_design_area
