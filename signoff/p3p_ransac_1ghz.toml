include = "signoff/p3p_ransac_1ghz.limits.toml"
name = "p3p_ransac_1ghz"
design = "build/ghz/design.json"     # the grade's description, made by make
patience = 3

[vars]
ghz = "build/ghz"                    # the speed grade's own folder

[files]
synth = "$ghz/synth/p3p_ransac.v"
def = "$ghz/final.def"
gds = "$ghz/final.gds"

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
