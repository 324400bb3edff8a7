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
include compact.mk
include tools/xcheck.mk
include tools/scan.mk

.PHONY: all check check-steps check-sim-steps check-grade-steps model-test gen-test unit-test ucode ucode-check bench-check early regfile-report \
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
# runs the two lists side by side once the sources and the libraries have been made.
# Both hold the delivered level, the 1 GHz grade, and the base tests of the files that
# its copy is made from.
CHECK_SIM_STEPS = model-test gen-test ucode-check unit-test ghz-model-test ghz-ucode-check ghz-unit-test \
                  ghz-bench-check ghz-xcheck
CHECK_GRADE_STEPS = ghz-place ghz-equiv ghz-early ghz-check-floorplan ghz-check-spares
CHECK_STEPS = $(CHECK_SIM_STEPS) $(CHECK_GRADE_STEPS)

check: $(CHECK_STEPS)

check-steps:
	@echo $(CHECK_STEPS)

check-sim-steps:
	@echo $(CHECK_SIM_STEPS)

check-grade-steps:
	@echo $(CHECK_GRADE_STEPS)

# WHOLE SIGN-OFF
# From a clean checkout: the delivered level, the 1 GHz grade of release 3.3, through the
# flow to GDS, its final DEF compared with its digest, the sign-off command, then the
# project's own checks of what the command does not measure and the hand-off views.
# Earlier releases are built from their release commits.
signoff: ghz-gds
	$(MAKE) def-digest-check DIGEST_LEVEL=3.3
	$(MAKE) ghz-signoff
