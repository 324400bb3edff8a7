# The 1 GHz grade keeps the 1.0 outline, macros, pins and grid, so it takes the 1.0
# settings and changes only what the faster clock asks.
source flow/settings.tcl

# LIBRARIES
# Synthesis maps to LVT alone. SLVT twins are placed only by the swap script, so the
# repair steps may not pick them, and a swapped cell is held while they run.
set slvt_pattern {*_ASAP7_75t_SL}
set dont_use_cells [concat $dont_use_cells [list $slvt_pattern]]

# SCAN
# A flop can take its SLVT twin after the scan swap and stay on its chain.
set scan_flop_map [dict merge $scan_flop_map {DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}]

# SLVT SWAP
# The specification caps SLVT at 35% of the cells. The swap stops a point under it,
# so that cells taken out by later repair cannot lift the share over the cap.
set slvt_cap 0.34
set slvt_place_cap 0.22              ;# at placement, before the tree's own repair
set slvt_gain 0.13                   ;# delay an SLVT twin takes off, NAND2xp5 9.0 to 7.6 ps less a margin
set slvt_rounds 6
set slvt_paths 4000                  ;# worst end points read each round

# CLOCK TREE
# The plan's targets are a register skew of clk of at most 30 ps at SS and every
# SRAM's lead at or over its floor. The builder aims under the target, since routing
# adds to the skew that it builds.
set ghz_clock_max_skew 25            ;# ps
set clock_leaf_span 16               ;# um, under a bank column with its halos (17.8 um)
set scan_link_buffer BUFx2_ASAP7_75t_L
set sram_lead_margin 0               ;# ps at ff over each SRAM's floor before a root delay goes in
set root_delay_buffer BUFx4_ASAP7_75t_L
set root_delay_limit 3
# The interrupt's port register is irq_port. The pending flag irq, which feeds it and
# reads pose_tready, goes beside the pin as well.
set result_registers {^u_pose_emit\.(pose_tdata\\?\[\d+\\?\]|pose_tvalid|pose_tlast|pose_tuser|irq(?=_port))(?:_port)?\$}
set result_flags {^u_pose_emit\.(irq)\$}

# TIMING REPAIR
# The layout tool's timer reads 3 to 5 ps under sign-off at SS, so the tree stage
# repairs to a small margin over that and no more. A larger margin would upsize every
# path that met the 850 MHz clock with room.
set ghz_setup_margin 10              ;# ps
set port_hold_margin 8               ;# ps below the inputs' minimum delay, in the repair stage

# SPARE CELLS
# Control logic gets one cluster per 280 um2 of free area, about 16.7 um apart, so that
# every control cell has a full cluster within 20 um. The lanes, the divider and the
# register file get one per 900 um2, since no metal fix can meet 1 GHz on their paths.
set spare_prefix spare_
set spare_control_area 280           ;# um2 of free area a cluster
set spare_datapath_area 900
set spare_datapath_units {g_lane* u_fdivsqrt u_regfile}
set spare_control_share 0.25         ;# control logic's least share of a tile's cells
set spare_reach 20                   ;# um, Manhattan, control cell to a full cluster
set spare_place_reach 18             ;# um, the same at insertion, before the cells move
set spare_tie_fanout 14
set spare_tile 4.32                  ;# um, 16 rows

# One cluster: two enabled register bits with synchronous reset can be built from it.
# The flop is the scan map's twin of DFFHQNx1. Each tie drives at most 14 inputs.
set spare_cluster {
  tie0  TIELOx1_ASAP7_75t_L {}
  tie1  TIELOx1_ASAP7_75t_L {}
  inv0  INVx2_ASAP7_75t_L   {A low0}
  inv1  INVx2_ASAP7_75t_L   {A low0}
  nand0 NAND2x1_ASAP7_75t_L {A low0 B low0}
  nand1 NAND2x1_ASAP7_75t_L {A low0 B low0}
  nor0  NOR2x1_ASAP7_75t_L  {A low0 B low0}
  nor1  NOR2x1_ASAP7_75t_L  {A low0 B low0}
  xor0  XOR2x1_ASAP7_75t_L  {A low0 B low0}
  flop0 SDFHx1_ASAP7_75t_L  {D low0 CLK clock SE scan_en}
  flop1 SDFHx1_ASAP7_75t_L  {D low0 CLK clock SE scan_en}
  aoi0  AOI22x1_ASAP7_75t_L {A1 low1 A2 low1 B1 low1 B2 low1}
  oai0  OAI22x1_ASAP7_75t_L {A1 low1 A2 low1 B1 low1 B2 low1}
  ao0   AO22x1_ASAP7_75t_L  {A1 low1 A2 low1 B1 low1 B2 low1}
  buf0  BUFx2_ASAP7_75t_L   {A low1}
}
