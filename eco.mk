# FUNCTIONAL ECO ON THE RELEASE 1.0 DATABASE
# The 1.0 sources stay as they are. The ECO's RTL, model and bench are a copy of them
# with the patches in eco/ applied, and its layout starts from the routed 1.0 database.

ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED = rtl model tb tests/model
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_STAMP = $(ECO_SRC)/.patched

.PHONY: eco-source eco-model-test

eco-source: $(ECO_STAMP)

# The copy is made again whenever a patch or a copied file changes.
$(ECO_STAMP): $(call sums,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' 2>/dev/null | sort))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/model $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_RTL_FILES): $(ECO_STAMP) ;

eco-model-test: $(ECO_STAMP)
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# RESYNTHESIS
# The patched RTL is synthesized whole with the 1.0 script and settings. Its netlist is
# what sign-off compares the ECO's layout with.
ECO_NETLIST = $(ECO_DIR)/synth/p3p_ransac.v

$(ECO_NETLIST): $(ECO_STAMP) $(call sums,$(FLOW_SDC) tools/synth.tcl flow/settings.tcl) $(FLOW_LIBS)
	mkdir -p $(ECO_DIR)/synth
	$(ECO_SYNTH_RUN) > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)

# CHANGED LOGIC
# Registers whose next state the change reaches: the new FRAME_SIZE register, the
# read data bits that can now carry it, the core's error flag, and the AHB slave's
# transfer state and response flops, which now take 0x034 as mapped. Their cones are
# rebuilt from the new netlist, and equivalence with it shows the list complete.
ECO_REGISTERS = 'u_cfg_regs\.frame_size\[\d+\]' 'u_cfg_regs\.acc_rdata\[([0-9]|10)\]' 'u_cfg_regs\.acc_error' \
                'u_ahb_slave\.(state_q\[\d\]|hreadyout|hresp)'
ECO_CELL_LEFS = $(filter-out %tech_1x_201209.lef,$(FLOW_LEFS))

$(ECO_DIR)/cones.tcl: $(call sums,$(ECO_NETLIST) $(FLOW_NETLIST) $(FLOW_DIR)/final.def scripts/eco_cones.py \
                      scripts/check_floorplan.py eco.mk)
	$(PYTHON) scripts/eco_cones.py $(ECO_NETLIST) --base $(FLOW_NETLIST) --def $(FLOW_DIR)/final.def \
	  $(addprefix --lef ,$(ECO_CELL_LEFS)) \
	  $(addprefix --register ,$(ECO_REGISTERS)) --output $@

# LAYOUT
# Patch, route and finish each save a database. The patch stage starts from the routed
# and filled 1.0 database.
ECO_SCRIPTS = $(BACK_SCRIPTS) flow/scan_lib.tcl
$(call sums,$(FLOW_DIR)/final.odb): $(FLOW_DIR)/final.odb
$(call sums,$(FLOW_DIR)/final.def): $(FLOW_DIR)/final.def
$(call sums,$(ECO_NETLIST)): $(ECO_NETLIST)
$(call sums,$(ECO_DIR)/cones.tcl): $(ECO_DIR)/cones.tcl
$(call sums,$(ECO_DIR)/patch.odb): $(ECO_DIR)/patch.odb
$(call sums,$(ECO_DIR)/route.odb): $(ECO_DIR)/route.odb
$(call sums,$(ECO_DIR)/final.odb): $(ECO_DIR)/final.odb

$(ECO_DIR)/patch.odb: $(call sums,$(FLOW_DIR)/final.odb $(ECO_DIR)/cones.tcl flow/eco_patch.tcl $(SHIFT_SDC) $(ECO_SCRIPTS)) $(BACK_LIBS)
	ECO_BASE=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) $(PNR_RUN) flow/eco_patch.tcl > $(ECO_DIR)/patch.log 2>&1 || \
	  (tail -20 $(ECO_DIR)/patch.log; exit 1)
	$(PNR_LOG_CHECK) $(ECO_DIR)/patch.log

$(ECO_DIR)/route.odb: $(call sums,$(ECO_DIR)/patch.odb flow/eco_route.tcl $(ECO_SCRIPTS)) $(BACK_LIBS)
	ECO_DIR=$(ECO_DIR) $(PNR_RUN) flow/eco_route.tcl > $(ECO_DIR)/route.log 2>&1 || (tail -20 $(ECO_DIR)/route.log; exit 1)
	$(PNR_LOG_CHECK) $(ECO_DIR)/route.log

$(ECO_DIR)/final.odb: $(call sums,$(ECO_DIR)/route.odb flow/finish.tcl $(ECO_SCRIPTS)) $(BACK_LIBS)
	FLOW_DIR=$(ECO_DIR) $(PNR_RUN) flow/finish.tcl > $(ECO_DIR)/finish.log 2>&1 || (tail -20 $(ECO_DIR)/finish.log; exit 1)
	$(PNR_LOG_CHECK) $(ECO_DIR)/finish.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/p3p_ransac.scandef: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(call sums,$(ECO_DIR)/final.odb flow/gds.py)
	$(call gds_merge,$(ECO_DIR))

.PHONY: eco-synth eco-patch eco-route eco-final eco-gds
eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_DIR)/patch.odb
eco-route: $(ECO_DIR)/route.odb
eco-final: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds

# SIGN-OFF OF THE ECO
ECO_SIGNOFF_CONFIG = signoff/p3p_ransac_eco.toml
ECO_SIGNOFF_DIR = build/signoff/p3p_ransac_eco
ECO_SIGNOFF_FLAGS ?=
ECO_CHECKS = $(ECO_DIR)/checks

# The 1.0 targets serve the ECO with its own files. Its results are taken as they are
# (make -o), so that no 1.0 rule rebuilds them in the ECO's folder.
ECO_RESULTS = final.odb final.def final.v final.gds p3p_ransac.scandef synth/p3p_ransac.v route.odb patch.odb
ECO_AS_FLOW = FLOW_DIR=$(ECO_DIR) LIB_DIR=$(LIB_DIR) BACK_DIR=$(ECO_CHECKS) $(addprefix -o $(ECO_DIR)/,$(ECO_RESULTS))

.PHONY: eco-signoff eco-checks eco-views eco-bench-check

eco-bench-check: $(ECO_STAMP)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_ci

eco-signoff: $(ECO_DIR)/final.gds
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) $(ECO_SIGNOFF_FLAGS) \
	  --out $(ECO_SIGNOFF_DIR)
	$(MAKE) eco-checks eco-views

eco-checks: $(ECO_DIR)/final.odb
	$(MAKE) eco-model-test
	$(MAKE) xcheck XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_DIR=$(ECO_CHECKS)/xcheck
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_DEF=$(ECO_DIR)/p3p_ransac.scandef SCAN_DIR=$(ECO_CHECKS)/scan
	$(MAKE) regfile-report REGFILE_DB=$(ECO_DIR)/final.odb REGFILE_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics \
	  REGFILE_NETLIST=$(ECO_NETLIST) REGFILE_REPORT=$(ECO_CHECKS)/regfile_report.txt
	$(MAKE) clock-tree-report CLOCK_TREE_DB=$(ECO_DIR)/final.odb CLOCK_TREE_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics \
	  CLOCK_TREE_REPORT=$(ECO_CHECKS)/clock_tree_report.txt
	$(MAKE) port-clock-report slvt-share pin-table-check $(ECO_AS_FLOW)
	$(MAKE) worst-paths WORST_PATHS_DB=$(ECO_DIR)/final.odb WORST_PATHS_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics \
	  WORST_PATHS_REPORT=$(ECO_CHECKS)/worst_paths.txt
	$(PYTHON) scripts/eco_compare.py build/signoff/p3p_ransac $(ECO_SIGNOFF_DIR) > $(ECO_CHECKS)/compare.rst; \
	  status=$$?; cat $(ECO_CHECKS)/compare.rst; exit $$status

eco-views: $(ECO_DIR)/final.odb
	$(MAKE) views $(ECO_AS_FLOW) VIEWS_SIGNOFF=$(ECO_SIGNOFF_DIR) REGFILE_REPORT=$(ECO_CHECKS)/regfile_report.txt
	$(PYTHON) scripts/compare_boundary.py $(FLOW_DIR)/views_check $(ECO_DIR)/views_check > $(ECO_CHECKS)/boundary_compare.txt; \
	  status=$$?; cat $(ECO_CHECKS)/boundary_compare.txt; exit $$status

# PICTURE
# The selection commands work only with the viewer loaded, so this runs with -gui on
# an offscreen display.
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/eco_cells.png

$(ECO_DIR)/eco_cells.png: $(call sums,$(ECO_DIR)/final.odb flow/eco_picture.tcl)
	ECO_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/eco_picture.tcl > $(ECO_DIR)/picture.log 2>&1
	test -s $@

# MUTANTS OF THE REGISTER BLOCK
# The ECO's own draw spreads its mutants over the whole design, so few land on the
# changed lines. This configuration is the ECO's sign-off with the draw kept to the
# register block, the AHB slave and the top level, and it is run whole.
.PHONY: eco-register-mutants
eco-register-mutants: $(ECO_DIR)/final.gds
	signoff run signoff/p3p_ransac_eco_mutants.toml -j $(SIGNOFF_JOBS) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) \
	  $(ECO_SIGNOFF_FLAGS) $(ECO_MUTANTS_FLAGS) --out build/signoff/p3p_ransac_eco_mutants

# UNIT BENCHES ON THE 1.1 RTL
# Every unit bench of 1.0 is copied beside the patched RTL and model, and eco/unit.patch
# brings the register block's and the AHB slave's benches to the 1.1 map. Each script
# runs, and the target fails if any fails.
.PHONY: eco-unit-test
eco-unit-test: $(ECO_STAMP) eco/unit.patch
	rm -rf $(ECO_DIR)/unit && mkdir -p $(ECO_DIR)/unit/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model gen $(ECO_DIR)/unit/
	cp -r tests/unit tests/cases $(ECO_DIR)/unit/tests/
	patch -s -d $(ECO_DIR)/unit -p1 --no-backup-if-mismatch < eco/unit.patch
	cd $(ECO_DIR)/unit && { failed=0; \
	  for script in run_io.sh run_ctl.sh run_dp.sh sequencer/run.sh; do bash tests/unit/$$script || failed=1; done; \
	  [ $$failed -eq 0 ]; }

# MUTANTS OF THE FRAME_SIZE DECODE
# Each mutant is a sed edit of a fresh copy of the unit folder's RTL, and its unit bench
# must fail on it. A sed that changes nothing or a mutant that does not build fails the
# target.
.PHONY: eco-unit-mutants
eco-unit-mutants: eco-unit-test
	bash tests/unit/eco_decode_mutants.sh $(ECO_DIR)/unit
