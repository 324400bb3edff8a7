# SCAN SHIFT SIMULATION
# The placed netlist runs with the kit's cell models read in place and without
# specify blocks. Every flop starts unknown, so a chain that loses its pattern shows
# an unknown or wrong bit at its scan output.
SCAN_DIR ?= build/checks/scan
SCAN_NETLIST ?= $(FLOW_DIR)/place.v
SCAN_DEF ?= $(FLOW_DIR)/p3p_ransac.scandef
SCAN_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SCAN_SIMULATE = timeout 900 poppy sim --top scan_shift_tb -nospecify --seed 1 --threads 4 -f

.PHONY: scan-shift
scan-shift:
	SCAN_SIMULATE="$(SCAN_SIMULATE)" scripts/scan_shift/run.sh $(SCAN_DIR) $(SCAN_NETLIST) $(SCAN_DEF) \
	  $(SCAN_CELL_MODELS) tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
