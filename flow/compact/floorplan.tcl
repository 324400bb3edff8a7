source flow/compact/settings.tcl
source flow/read_design.tcl
set flow_dir $env(FLOW_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(FLOW_THREADS)

read_verilog $env(FLOW_NETLIST)
link_design p3p_ransac
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl

# OUTLINE
# The core is given on the site and row grid. The scan netlist's area is measured here
# again, each flop at its scan twin's area, and the run stops if the starting
# utilization has left 70% after rounding or the aspect has left 1.25 to 1.35.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_flop_map [$master getName]]} {
    set scan [$db findMaster [dict get $scan_flop_map [$master getName]]]
    set area [expr {double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
lassign $core_size core_width core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $aspect [expr {100.0 * $utilization}]]
if {round(100.0 * $utilization) != round(100.0 * $core_utilization) || $aspect < 1.25 || $aspect > 1.35} {
  error "the outline no longer gives [expr {round(100 * $core_utilization)}]% at 1.25 to 1.35"
}

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/compact/macros.tcl
source flow/compact/pins.tcl

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

source flow/scan_swap.tcl
source flow/compact/regions.tcl
source flow/pdn.tcl
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

# RESULTS
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
report_design_area
