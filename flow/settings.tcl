# LIBRARIES
# The kit's fractional-drive cells are barred as in its own flow. Flops without a scan
# twin, and cells that only the scan swap or the clock gate wrapper place, are barred too.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}

# FLOORPLAN
set core_utilization 0.56            ;# scan netlist cells and macros over the core
set core_aspect 1.3                  ;# width over height
set core_size {189.486 145.8}       ;# frozen at RTL freeze (run r04), on the site and row grid
set core_margin 1.08                 ;# die edge to core, four rows
set site_width 0.054
set row_height 0.270

# MACROS
set macro_channel 15.12              ;# between facing columns, at least 14 um so that its rows get taps
set macro_row_halo 0.54              ;# rows kept clear around each macro
set m4_wide_spacing 0.072            ;# M4 spacing to metal wider than 25 nm
set regfile_density 45               ;# percent, in the box around the register file
set regfile_logic_factor 3.5         ;# read muxes and write logic per unit of flop area

# PINS
set west_pin_layer M6                ;# crosses the banks above their M4 obstruction
set east_pin_layer M4
set north_pin_layer M5
set south_pin_layer M5

# TAPS
set tap_distance 25                  ;# kept under the kit's 30 um from any cell

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7                     ;# half the kit's, for the rows beside the bank columns
set m8_width 1.6
set m8_pitch 20.0
set m9_width 1.6
set m9_pitch 20.0
set mesh_spacing 2.4                 ;# VDD and VSS straps of the mesh run in pairs
set v6_cut_pitch 0.078               ;# V6 spacing of the deck
set m5_m8_via_rows 8                 ;# 0.60 um of M6 pad at the V6 pitch
set v8_cut_pitch 0.114               ;# V8 spacing of the deck

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.60
set place_seed 1

# SCAN
set core_chains 7                    ;# chains 0 to 6, clk
set fabric_chains 1                  ;# chain 7, hclk
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
