# FOUR-STATE SIMULATION
# The RTL starts from unknown values and runs through both minimum resets in the
# four-state simulator, with the SRAM and clock gate models of the testbench.
XCHECK_DIR ?= build/checks/xcheck
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_SEED ?= 1
XCHECK_FILES = $(XCHECK_RTL) $(wildcard tb/models/fakeram_*.v) tb/models/ICGx1_ASAP7_75t_L.sv \
               scripts/xcheck/xcheck_tb.sv
XCHECK_SIMULATE = timeout 600 poppy sim --top xcheck_tb --seed $(XCHECK_SEED) --threads 1 -f

.PHONY: xcheck
xcheck:
	XCHECK_SIMULATE="$(XCHECK_SIMULATE)" scripts/xcheck/run.sh $(XCHECK_DIR) $(XCHECK_FILES)
