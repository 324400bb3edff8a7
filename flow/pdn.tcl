# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps that also cross the SRAMs' M4 supply pins, and an
# M8/M9 mesh whose M9 straps are the block's supply pins. The mesh's pairs are centred
# on the core, so no edge is farther than half a pitch from either net.
proc mesh_offset {length pitch width} {
  set pairs [expr {floor($length / $pitch)}]
  return [expr {($length - ($pairs - 1) * $pitch - $width) / 2}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $mesh_spacing -pitch $m8_pitch \
  -offset [mesh_offset $core_height $m8_pitch [expr {2 * $m8_width + $mesh_spacing}]]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $mesh_spacing -pitch $m9_pitch \
  -offset [mesh_offset $core_width $m9_pitch [expr {2 * $m9_width + $mesh_spacing}]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack's M6 pads run across the layer's direction, where the deck allows
# 0.64 um, so each M5 to M8 stack is held to fewer rows than the M8 strap would take.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $v6_cut_pitch -max_rows $m5_m8_via_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# SRAM GRID
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
  -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
