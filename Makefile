PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG = signoff/p3p_ransac.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

include flow.mk
include back.mk
include views.mk
include tools/xcheck.mk
include tools/scan.mk

.PHONY: all check check-steps model-test gen-test unit-test ucode ucode-check bench-check early regfile-report check-scripts-test signoff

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
REGFILE_DB ?= $(FLOW_DIR)/place.odb
REGFILE_SPEF ?=
REGFILE_REPORT ?= build/checks/regfile_report.txt

regfile-report: $(REGFILE_DB)
	mkdir -p $(dir $(REGFILE_REPORT))
	REGFILE_DB=$(REGFILE_DB) REGFILE_SPEF=$(REGFILE_SPEF) REGFILE_REPORT=$(REGFILE_REPORT) \
	  $(PNR_RUN) scripts/regfile_report.tcl > $(REGFILE_REPORT:.txt=.log) 2>&1 || (tail -5 $(REGFILE_REPORT:.txt=.log); exit 1)
	cat $(REGFILE_REPORT)

# SIGN-OFF GROUPS RUN ON EVERY LANDING
bench-check:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb ;

early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/place.def --out build/signoff/early

CHECK_STEPS = model-test gen-test ucode-check unit-test bench-check place equiv early check-floorplan xcheck scan-shift

check: $(CHECK_STEPS)

check-steps:
	@echo $(CHECK_STEPS)

# WHOLE SIGN-OFF
# From a clean checkout: the flow to GDS, the sign-off command, then the project's own
# checks of what the command does not measure.
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_DIR) $(SIGNOFF_FLAGS) --out build/signoff/p3p_ransac
	$(MAKE) xcheck scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) regfile-report REGFILE_DB=$(FLOW_DIR)/final.odb REGFILE_SPEF=build/signoff/p3p_ransac/parasitics/SS.spef
	$(MAKE) clock-tree-report CLOCK_TREE_PARASITICS=build/signoff/p3p_ransac/parasitics
	$(MAKE) port-clock-report slvt-share
	$(MAKE) views
