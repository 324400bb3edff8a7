PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG = signoff/p3p_ransac.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
REGFILE_REPORT ?= build/checks/regfile_report.txt

include flow.mk
include back.mk
include views.mk
include eco.mk
include ghz.mk
include ghz_eco.mk
include compact.mk
include tools/xcheck.mk
include tools/scan.mk
include tools/mutant_proofs.mk

.PHONY: all check check-steps check-sim-steps check-flow-steps check-grade-steps model-test gen-test unit-test ucode ucode-check bench-check early regfile-report \
        pin-table pin-table-check check-scripts-test signoff

all: place

# MICROCODE
# The package is generated and committed; ucode-check fails when it is stale.
ucode:
	$(PYTHON) gen/ucode_gen.py

ucode-check:
	$(PYTHON) gen/ucode_gen.py --check-only
	git diff --exit-code -- rtl/p3p_ucode_pkg.sv gen/ucode_counts.py

# OWN TESTS
model-test:
	$(PYTHON) -m pytest -q tests/model

gen-test:
	$(PYTHON) -m pytest -q tests/gen

unit-test:
	bash tests/unit/run_io.sh
	bash tests/unit/run_ctl.sh
	bash tests/unit/run_dp.sh
	bash tests/unit/sequencer/run.sh

check-scripts-test:
	bash tests/scripts/run.sh

# REGISTER-FILE REPORT
# One timer session per corner, setup read at ss and hold at ff. The cell count is
# written by the first session. Without parasitics the wires are estimated.
REGFILE_DB ?= $(FLOW_DIR)/place.odb
REGFILE_PARASITICS ?=
REGFILE_NETLIST ?= $(FLOW_NETLIST)
REGFILE_SDC ?= $(FLOW_SDC)
REGFILE_CORNERS = ss ff
REGFILE_PARTS = $(foreach corner,$(REGFILE_CORNERS),$(REGFILE_REPORT:.txt=)_$(corner).txt)

regfile-report: $(REGFILE_DB) $(CORNER_LIBS_SS) $(CORNER_LIBS_FF)
	mkdir -p $(dir $(REGFILE_REPORT))
	rm -f $(REGFILE_REPORT) $(REGFILE_PARTS)
	@cells=1; for corner in $(REGFILE_CORNERS); do \
	  part=$(REGFILE_REPORT:.txt=)_$$corner; \
	  spef=$(if $(REGFILE_PARASITICS),$(REGFILE_PARASITICS)/$$(echo $$corner | tr a-z A-Z).spef); \
	  BACK_CORNERS=$$corner REGFILE_CELLS=$$cells REGFILE_DB=$(REGFILE_DB) REGFILE_SPEF=$$spef \
	    REGFILE_SOURCE="commit $$(git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown), parasitics of $(or $(REGFILE_PARASITICS),no run)" \
	    REGFILE_NETLIST=$(REGFILE_NETLIST) REGFILE_SDC=$(REGFILE_SDC) REGFILE_PART=$$part.txt \
	    $(PNR_RUN) scripts/regfile_report.tcl > $$part.log 2>&1 || { grep -E '^(FAIL|Error)' $$part.log || tail -5 $$part.log; exit 1; }; \
	  cells=0; \
	done
	cat $(REGFILE_PARTS) > $(REGFILE_REPORT)
	cat $(REGFILE_REPORT)

# PIN TABLE
# doc/pins.rst is generated from the routed DEF and committed with its generator.
PIN_DEF ?= $(FLOW_DIR)/final.def
PIN_TABLE = doc/pins.rst

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;

pin-table: $(PIN_DEF)
	$(PYTHON) scripts/pin_table.py $(PIN_DEF) --output $(PIN_TABLE)

pin-table-check: $(PIN_DEF)
	$(PYTHON) scripts/pin_table.py $(PIN_DEF) --check $(PIN_TABLE)

# SIGN-OFF GROUPS RUN ON EVERY LANDING
bench-check:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb ;

early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/place.def --out build/signoff/early

# The simulation steps need only the sources, and the layout steps only the flow, so CI
# runs the lists side by side once the 1.1 sources and the libraries have been made.
# The 1 GHz grade's layout steps are a list of their own.
CHECK_SIM_STEPS = model-test gen-test ucode-check unit-test bench-check eco-model-test eco-unit-test eco-bench-check \
                  compact-bench-check ghz-bench-check mask-model-test mask-unit-test mask-bench-check xcheck
CHECK_FLOW_STEPS = place equiv early check-floorplan scan-shift compact-place compact-equiv compact-early \
                   compact-check-floorplan
CHECK_GRADE_STEPS = ghz-place ghz-equiv ghz-early ghz-check-floorplan ghz-check-spares
CHECK_STEPS = $(CHECK_SIM_STEPS) $(CHECK_FLOW_STEPS) $(CHECK_GRADE_STEPS)

check: $(CHECK_STEPS)

check-steps:
	@echo $(CHECK_STEPS)

check-sim-steps:
	@echo $(CHECK_SIM_STEPS)

check-flow-steps:
	@echo $(CHECK_FLOW_STEPS)

check-grade-steps:
	@echo $(CHECK_GRADE_STEPS)

# WHOLE SIGN-OFF
# From a clean checkout: the flow to GDS, the sign-off command, then the project's own
# checks of what the command does not measure, for release 1.0, the ECO (1.1), the
# compact derivative (2.1), the 1 GHz grade (3.1, with spare cells) and its metal-only
# change (3.2). Each level's final DEF is first compared with its digest.
signoff: gds
	$(MAKE) def-digest-check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_DIR) $(SIGNOFF_FLAGS) --out build/signoff/p3p_ransac
	$(MAKE) xcheck scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) regfile-report REGFILE_DB=$(FLOW_DIR)/final.odb REGFILE_PARASITICS=build/signoff/p3p_ransac/parasitics
	$(MAKE) clock-tree-report CLOCK_TREE_PARASITICS=build/signoff/p3p_ransac/parasitics
	$(MAKE) port-clock-report slvt-share pin-table-check
	$(MAKE) views
	$(MAKE) def-digest-check DIGEST_LEVEL=1.1
	$(MAKE) eco-signoff
	$(MAKE) eco-register-mutants
	$(MAKE) eco-mutant-proofs
	$(MAKE) def-digest-check DIGEST_LEVEL=2.1
	$(MAKE) compact-signoff
	$(MAKE) def-digest-check DIGEST_LEVEL=3.1
	$(MAKE) ghz-signoff
	$(MAKE) def-digest-check DIGEST_LEVEL=3.2
	$(MAKE) mask-signoff
	$(MAKE) mask-register-mutants
	$(MAKE) mask-mutant-proofs
