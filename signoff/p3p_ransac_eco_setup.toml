include = "signoff/p3p_ransac.limits.toml"
design = "eco/design.json"
patience = 3

[vars]
flow = "build/flow"                  # the 1.0 run that the ECO starts from
eco = "build/eco"                    # the ECO's own folder

[files]
synth = "$eco/synth/p3p_ransac.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# FROZEN 1.0 LAYOUT
# The ECO adds the FRAME_SIZE register to the routed 1.0 database. Every 1.0 cell keeps
# its place, and the ports, pins and outline stay as they are.
[frozen]
start = "$flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_cfg_regs.frame_size*", "_40329_", "_40493_", "_40494_", "_40495_", "_40496_",
  "_40497_", "_40498_", "_40499_", "_40501_", "_40502_", "_40503_", "_40504_", "_40505_",
  "_40506_", "_40507_", "_40508_", "_40509_", "_40510_", "_40511_", "_40512_", "_40513_",
  "_40514_", "_40515_", "_40516_", "_40517_", "_40518_", "_40519_", "_40520_", "_40521_",
  "_40522_", "_40523_", "_40524_", "_40525_", "_40526_", "_40527_", "_40528_", "_40529_",
  "_40530_", "_40531_", "_40532_", "_40533_", "_40534_", "_40535_", "_40536_", "_40537_",
  "_40538_", "_40539_", "_40540_", "_40541_", "_40542_", "_40543_", "_40544_", "_40545_",
  "_40546_", "_40547_", "_40548_", "_40549_", "_40550_", "_40551_", "_40552_", "_40553_",
  "_40554_", "_40555_", "_40556_", "_40557_", "_40558_", "_40559_", "_40560_", "_40561_",
  "_40562_", "_40563_", "_40564_", "_40565_", "_40566_", "_40567_", "_40568_", "_40569_",
  "_40570_", "_40571_", "_40572_", "_61515_", "_61516_", "_61517_", "_61520_", "_61521_",
  "_61523_", "_61524_", "_61525_", "_61526_", "_61527_", "_61528_", "_61529_", "_61530_",
  "_61531_", "_61532_", "_61533_", "_61534_", "_61535_", "_67201_", "_67220_", "_67221_",
  "rebuffer3844"
]
reason = "the eleven FRAME_SIZE flops are new sinks of the clk tree; the other names are the 1.0 gates that fed only the rebuilt registers, which the ECO removes with their old logic"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Drivers and loads of every port, and the budgets of ports that the specification
# leaves to the implementation: the fabric reset, the scan ports, and every port in shift mode.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.588]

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

# ECO TARGETS
# The patch is 11 scan flops and the 174 gates of the rebuilt cones that the frozen
# netlist does not already hold, which leaves 15 cells for repair buffers.
[[goal]]
figure = "cells_added"
max = 200

# Only the gates listed under [frozen] may go.
[[goal]]
figure = "cells_removed"
max = 102

# No 1.0 cell moves or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# About 200 1.0 nets change pins, and the new nets and the neighbours that the router
# moves come on top. 600 is about 1% of the design's nets, a local change.
[[goal]]
figure = "nets_rerouted"
max = 600

# The worst setup and hold slack may lose at most 5 ps against 1.0 (r11: setup
# +66.9 ps at SS, hold +8.9 ps at FF).
[[goal]]
figure = "setup_slack_ns"
min = 0.0619

[[goal]]
figure = "hold_slack_ns"
min = 0.0039
