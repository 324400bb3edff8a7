include = "signoff/p3p_ransac_1ghz.limits.toml"
design = "build/ghz_eco/design.json" # the grade's description read from the 3.2 copy, made by make
patience = 3

[vars]
ghz = "build/ghz"                    # the routed 3.1 layout that the change starts from
mask = "build/ghz_eco"               # the change's own folder

[files]
synth = "$mask/synth/p3p_ransac.v"
def = "$mask/final.def"
gds = "$mask/final.gds"

# FROZEN 3.1 LAYOUT
# The change is drawn in metal alone. Every 3.1 cell keeps its master and place, fill
# included, and so do the clock tree, the ports, the pins and the outline. M1 and the
# supply layers above the signal layers are not redrawn, so the first changed mask is V1.
# The check counts a VIA12 on M1, and every pin that the change joins or cuts gains or
# loses one. Its M1 enclosure lies inside the cell's M1 pin, so the M1 mask stays as
# released, which the layer-by-layer GDS comparison of the change shows. The nets of the
# change, and no other, are listed under except for that reason.
[frozen]
start = "$ghz/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V7", "M8", "V8", "M9"]
except = [
  "_00534_", "_08228_", "_08243_", "_08473_", "_37123_", "_37125_", "ctrl_address_n",
  "irq_next_n", "irq_port_next", "irq_port_out", "mask_data", "mask_east", "mask_next",
  "mask_value", "net4267", "net4542", "net931", "read_keep", "read_keep_n",
  "spare_10_flop0_scan", "spare_10_low0", "spare_10_low1", "spare_54_flop0_scan",
  "spare_54_low0"
]
reason = "the 24 nets whose pins the change joins or cuts gain or lose a VIA12 inside a cell pin, which leaves the M1 mask unchanged; M1 carries no wire of theirs"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ghz/shift.sdc"]

# PORTS
# Drivers and loads of every port, and the budgets of ports that the specification
# leaves to the implementation: the scan ports, and every port in shift mode. The
# fabric reset's functional budget is in the limits.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["match_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["pose_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes every burst as single transfers, ignores the protection attributes, and treats BUSY as IDLE, so only HTRANS[1] is read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q"]
modes = ["func"]
reason = "the core reset pin enters a two-flop synchronizer for both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.ack_q", "u_cdc_handshake.req_q"]
reason = "the four-phase request and acknowledge of the AHB crossing, each through two flops"

[[crossing]]
scheme = "reset"
from = ["u_cdc_handshake.reset_state_q"]
reason = "the core reset state is passed to the fabric domain through two flops, so that accesses during a core reset end with ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.req_addr_q", "u_cdc_handshake.req_wdata_q", "u_cdc_handshake.req_write_q"]
reason = "the request's address, data and direction are held from before the request rises until the acknowledge has been seen"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.hold_rdata_q", "u_cdc_handshake.hold_error_q"]
reason = "read data and error are held in the core from before the acknowledge rises until the request falls"

# CHANGE TARGETS
# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Only the nets whose pins the change touches are drawn again: 14 nets of 3.1 and the
# 10 new nets of the change table.
[[goal]]
figure = "nets_rerouted"
max = 24
