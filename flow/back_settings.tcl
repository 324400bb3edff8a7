# PORTS
set port_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40                ;# ps, keeps port registers near the mean arrival
set clock_max_slew 60                ;# ps at register clock pins
set clock_wire_layer M5              ;# trunk layer for the tree's wire estimate
set sram_clock_buffer BUFx16f_ASAP7_75t_L ;# strong, since an SRAM clock pin is 25 fF

# TIMING REPAIR
set setup_margin 10                  ;# ps
set hold_margin 10                   ;# ps

# ROUTING
# The congestion map shows about a hundred gcell edges two tracks over the adjusted
# capacity, north-west of the register file, all with free tracks below
# the adjustment, and the router closes in six rounds. A uniform share is kept.
set route_layer_adjustments {M2-M7 0.25}  ;# share of each layer held back from global routing

# FINISHING
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
