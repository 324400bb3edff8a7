# The compact derivative takes the 1.0 settings and changes only what its outline asks.
source flow/settings.tcl

# FLOORPLAN
# The 1.1 scan netlist holds 6,341.5 um2 of cells and the SRAMs 9,129.1 um2. At 70% and
# 1.3:1 that is 169.50 x 130.39 um, rounded up to 3,139 sites and 483 rows.
set core_utilization 0.70
set core_aspect 1.3
set core_size {169.506 130.41}

# REGIONS
# The stream slice and the sampler take channel rows that the banks' flops leave free,
# so that the east region keeps its rows for the lanes and the register file. The
# fabric units form a strip along the north edge of the east region.
set ingest_units {u_match_ingest}
set sampler_units {u_prosac_sampler}
set sampler_share 0.55               ;# north part of the east channel
set fabric_units {u_ahb_slave u_cdc_handshake u_cfg_regs}
set fabric_height 13.5               ;# 390 um2 of cells at about 55% over the strip
set regfile_fill 0.55                ;# cell area of the whole register file over its box
set regfile_density 65               ;# percent, the placer's cap over the box, with room for clock and repair buffers

# PLACEMENT
set place_density 0.70

# CLOCK TREE
# The plan's targets for this floorplan are a register skew of clk of at most 35 ps at
# SS and every SRAM's lead at or over its floor. The builder's limit stays under the
# target, since routing adds to the skew that it builds.
set compact_clock_max_skew 30        ;# ps
set clock_leaf_span 16               ;# um, under a bank column with its halos (17.8 um)
set scan_link_buffer BUFx2_ASAP7_75t_L
set result_registers {^u_pose_emit\.(pose_tdata\\?\[\d+\\?\]|pose_tvalid|pose_tlast|pose_tuser|irq)\$}

# TIMING REPAIR
set compact_setup_margin 60          ;# ps, for +50 ps of setup on clk at SS
set port_hold_margin 8               ;# ps below the inputs' minimum delay, in the repair stage
