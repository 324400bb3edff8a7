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
set result_registers {^u_pose_emit\.(pose_tdata\\?\[\d+\\?\]|pose_tvalid|pose_tlast|pose_tuser|irq)\$}

# TIMING REPAIR
# The layout tool's timer reads 3 to 5 ps under sign-off at SS, so the tree stage
# repairs to a small margin over that and no more. A larger margin would upsize every
# path that met the 850 MHz clock with room.
set ghz_setup_margin 10              ;# ps
set port_hold_margin 8               ;# ps below the inputs' minimum delay, in the repair stage
