# METAL-ONLY CHANGE ON THE 1 GHZ GRADE (RELEASE 3.2)
# CTRL.IRQ_MASK is built from the spare cells of release 3.1 in metal alone. The 3.1
# sources stay as they are. The 3.2 RTL, model and bench are the 1.1 copy with the
# patches in eco/irq_mask applied on top, and the layout starts from the routed and
# filled 3.1 database.

MASK_DIR ?= build/ghz_eco
MASK_SRC = $(MASK_DIR)/src
MASK_PATCHES = eco/irq_mask/rtl.patch eco/irq_mask/model.patch eco/irq_mask/bench.patch
MASK_RTL_FILES = $(addprefix $(MASK_SRC)/,$(RTL_FILES))
MASK_STAMP = $(MASK_SRC)/.patched

.PHONY: mask-source mask-model-test

mask-source: $(MASK_STAMP)

$(MASK_STAMP): $(ECO_STAMP) $(call sums,$(MASK_PATCHES))
	rm -rf $(MASK_SRC)
	mkdir -p $(MASK_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(MASK_SRC)/
	for patch in $(MASK_PATCHES); do \
	  patch -s -d $(MASK_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(MASK_RTL_FILES): $(MASK_STAMP) ;

mask-model-test: $(MASK_STAMP)
	cd $(MASK_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# The level's design description is the grade's, read from the 3.2 copy. The mask's
# own test follows the AHB test in one run, since sign-off takes at most 12 runs.
$(MASK_DIR)/design.json: $(GHZ_DIR)/design.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  text = json.dumps(d).replace("$(ECO_SRC)/", "$(MASK_SRC)/"); d = json.loads(text); \
	  assert all(f.startswith("$(MASK_SRC)/") for f in d["files"] + d["bench"]["files"]); \
	  runs = d["bench"]["plusargs"]; runs[runs.index("+test=ahb")] = "+test=ahb +then=irq_mask"; d["flow"]["config"] = "ghz_eco.mk"; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

# RESYNTHESIS
# The 3.2 RTL synthesized whole with the grade's script and settings. Its netlist is
# what sign-off compares the changed layout with.
MASK_NETLIST = $(MASK_DIR)/synth/p3p_ransac.v

$(MASK_NETLIST): $(MASK_STAMP) $(call sums,$(GHZ_SDC) tools/synth.tcl flow/settings.tcl) $(FLOW_LIBS)
	mkdir -p $(MASK_DIR)/synth
	$(MASK_SYNTH_RUN) > $(MASK_DIR)/synth/synth.log 2>&1 || (tail -20 $(MASK_DIR)/synth/synth.log; exit 1)

# LAYOUT
# The change stage takes its spares from the 3.1 spare map, connects them as the change
# table says and routes the changed nets globally. The route stage draws those nets in
# detail, and the finish stage writes the results. Each saves a database.
MASK_TABLE = eco/irq_mask/change.tsv
MASK_ENV = $(GHZ_ENV) MASK_BASE=$(GHZ_DIR) MASK_DIR=$(MASK_DIR) MASK_TABLE=$(MASK_TABLE) SPARE_MAP=$(GHZ_SPARE_MAP)
MASK_RUN = $(MASK_ENV) $(PNR_RUN)

$(call sums,$(GHZ_SPARE_MAP)): $(GHZ_SPARE_MAP)
$(call sums,$(MASK_DIR)/change.odb): $(MASK_DIR)/change.odb
$(call sums,$(MASK_DIR)/route.odb): $(MASK_DIR)/route.odb
$(call sums,$(MASK_DIR)/final.odb): $(MASK_DIR)/final.odb

$(MASK_DIR)/change.odb: $(call sums,$(GHZ_DIR)/final.odb $(GHZ_SPARE_MAP) $(MASK_TABLE) flow/ghz_eco/change.tcl \
                          $(GHZ_SDC) $(GHZ_SCRIPTS) flow/ghz/back_settings.tcl flow/back_settings.tcl) $(GHZ_BACK_LIBS)
	mkdir -p $(MASK_DIR)
	$(MASK_RUN) flow/ghz_eco/change.tcl > $(MASK_DIR)/change.log 2>&1 || \
	  { grep -h '^FAIL' $(MASK_DIR)/change.log || tail -20 $(MASK_DIR)/change.log; exit 1; }
	$(PNR_LOG_CHECK) $(MASK_DIR)/change.log

$(MASK_DIR)/route.odb: $(call sums,$(MASK_DIR)/change.odb flow/ghz_eco/route.tcl $(GHZ_SCRIPTS) \
                         flow/ghz/back_settings.tcl flow/back_settings.tcl) $(GHZ_BACK_LIBS)
	$(MASK_RUN) flow/ghz_eco/route.tcl > $(MASK_DIR)/route.log 2>&1 || \
	  { grep -h '^FAIL' $(MASK_DIR)/route.log || tail -20 $(MASK_DIR)/route.log; exit 1; }
	$(PNR_LOG_CHECK) $(MASK_DIR)/route.log

$(MASK_DIR)/final.odb: $(call sums,$(MASK_DIR)/route.odb flow/ghz_eco/finish.tcl $(GHZ_DIR)/p3p_ransac.scandef \
                         $(GHZ_SCRIPTS) flow/ghz/back_settings.tcl flow/back_settings.tcl) $(GHZ_BACK_LIBS)
	$(MASK_RUN) flow/ghz_eco/finish.tcl > $(MASK_DIR)/finish.log 2>&1 || \
	  { grep -h '^FAIL' $(MASK_DIR)/finish.log || tail -20 $(MASK_DIR)/finish.log; exit 1; }
	$(PNR_LOG_CHECK) $(MASK_DIR)/finish.log

$(MASK_DIR)/final.def $(MASK_DIR)/final.v $(MASK_DIR)/p3p_ransac.scandef: $(MASK_DIR)/final.odb ;

$(MASK_DIR)/final.gds: $(call sums,$(MASK_DIR)/final.odb flow/gds.py)
	$(call gds_merge,$(MASK_DIR),$(GHZ_CELL_GDS),$(GHZ_LEFS))

.PHONY: mask-synth mask-change mask-route mask-final mask-gds
mask-synth: $(MASK_NETLIST)
mask-change: $(MASK_DIR)/change.odb
mask-route: $(MASK_DIR)/route.odb
mask-final: $(MASK_DIR)/final.odb
mask-gds: $(MASK_DIR)/final.gds

# TRACE BEFORE THE CHANGE
# The ends that the change touches, timed on the routed 3.1 database with sign-off's
# extraction of 3.1, one corner a run, with the candidate clusters and the M1 wiring
# of every net to be cut or joined.
MASK_TRACE_ENDS = u_pose_emit.irq$$_DFFE_PP_/D irq u_cfg_regs.acc_rdata[2]$$_DFFE_PP_/D \
                  u_cfg_regs.hold$$_DFFE_PP_/D u_cfg_regs.table_loaded$$_DFFE_PP_/D
MASK_TRACE_DIR = $(MASK_DIR)/trace

.PHONY: mask-trace
mask-trace: $(GHZ_DIR)/final.odb $(GHZ_SPARE_MAP)
	mkdir -p $(MASK_TRACE_DIR)
	@for corner in ss ff; do \
	  spef=$(GHZ_SIGNOFF_DIR)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	  BACK_CORNERS=$$corner MASK_TRACE_DB=$(GHZ_DIR)/final.odb MASK_TRACE_SPEF=$$spef \
	    MASK_TRACE_REPORT=$(MASK_TRACE_DIR)/trace_$$corner.txt MASK_TRACE_ENDS='$(MASK_TRACE_ENDS)' \
	    $(MASK_RUN) scripts/mask_trace.tcl > $(MASK_TRACE_DIR)/trace_$$corner.log 2>&1 || \
	    { grep -h '^FAIL' $(MASK_TRACE_DIR)/trace_$$corner.log || tail -5 $(MASK_TRACE_DIR)/trace_$$corner.log; exit 1; }; \
	done
	cat $(MASK_TRACE_DIR)/trace_ss.txt $(MASK_TRACE_DIR)/trace_ff.txt

# SIGN-OFF OF THE CHANGE
# The 1.0 and grade targets serve the change with its own files, taken as they are
# (make -o), so that no rule of theirs rebuilds them in its folder.
MASK_SIGNOFF_CONFIG = signoff/p3p_ransac_1ghz_eco.toml
MASK_SIGNOFF_DIR = build/signoff/p3p_ransac_1ghz_eco
MASK_SIGNOFF_FLAGS ?=
MASK_CHECKS = $(MASK_DIR)/checks
MASK_RESULTS = final.odb final.def final.v final.gds p3p_ransac.scandef route.odb change.odb synth/p3p_ransac.v
MASK_AS_FLOW = FLOW_DIR=$(MASK_DIR) LIB_DIR=$(LIB_DIR) BACK_DIR=$(MASK_CHECKS) FLOW_NETLIST=$(MASK_NETLIST) \
               FLOW_VTS="$(GHZ_VTS)" FLOW_SDC=$(GHZ_SDC) SHIFT_SDC=$(GHZ_SHIFT_SDC) VIEWS_SCRIPT=flow/ghz/views.tcl \
               VIEWS_TIMING_RUN="$(STA_RUN)" $(addprefix -o $(MASK_DIR)/,$(MASK_RESULTS))

.PHONY: mask-signoff mask-checks mask-views mask-bench-check

# The level's bench on the 3.2 sources, for CI.
mask-bench-check: $(MASK_STAMP) $(MASK_DIR)/design.json
	signoff run $(MASK_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/mask_ci

mask-signoff: $(MASK_DIR)/final.gds $(MASK_DIR)/design.json $(MASK_STAMP) $(MASK_NETLIST)
	signoff run $(MASK_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D ghz=$(GHZ_DIR) -D mask=$(MASK_DIR) $(MASK_SIGNOFF_FLAGS) \
	  --out $(MASK_SIGNOFF_DIR)
	$(MAKE) -k mask-checks mask-views

mask-checks: $(MASK_DIR)/final.odb
	$(MAKE) mask-model-test
	$(MAKE) xcheck XCHECK_RTL="$(MASK_RTL_FILES)" XCHECK_DIR=$(MASK_CHECKS)/xcheck
	$(MAKE) scan-shift SCAN_NETLIST=$(MASK_DIR)/final.v SCAN_DEF=$(MASK_DIR)/p3p_ransac.scandef SCAN_DIR=$(MASK_CHECKS)/scan
	cmp $(MASK_DIR)/p3p_ransac.scandef $(GHZ_DIR)/p3p_ransac.scandef
	$(MAKE) regfile-report REGFILE_DB=$(MASK_DIR)/final.odb REGFILE_PARASITICS=$(MASK_SIGNOFF_DIR)/parasitics \
	  REGFILE_NETLIST=$(MASK_NETLIST) REGFILE_REPORT=$(MASK_CHECKS)/regfile_report.txt $(MASK_AS_FLOW)
	$(MAKE) clock-tree-report CLOCK_TREE_DB=$(MASK_DIR)/final.odb CLOCK_TREE_PARASITICS=$(MASK_SIGNOFF_DIR)/parasitics \
	  CLOCK_TREE_REPORT=$(MASK_CHECKS)/clock_tree_report.txt $(MASK_AS_FLOW)
	$(MAKE) port-clock-report $(MASK_AS_FLOW)
	$(PYTHON) scripts/slvt_share.py $(MASK_DIR)/final.def
	$(MAKE) pin-table-check $(MASK_AS_FLOW)
	$(MAKE) mask-equiv
	$(MAKE) mask-gds-compare mask-cones mask-picture
	$(PYTHON) scripts/eco_compare.py --new-layout $(GHZ_SIGNOFF_DIR) $(MASK_SIGNOFF_DIR) > $(MASK_CHECKS)/compare.rst; \
	  status=$$?; cat $(MASK_CHECKS)/compare.rst; exit $$status

# The worst-path report times the delivered netlist in OpenSTA, as sign-off does.
mask-views: $(MASK_DIR)/final.odb
	$(MAKE) views $(MASK_AS_FLOW) VIEWS_SIGNOFF=$(MASK_SIGNOFF_DIR) REGFILE_REPORT=$(MASK_CHECKS)/regfile_report.txt
	$(MAKE) $(MASK_DIR)/views/p3p_ransac.lef $(MASK_AS_FLOW)
	$(PYTHON) scripts/compare_lef.py $(MASK_DIR)/views/p3p_ransac.lef --check $(GHZ_LEF_TABLE)
	$(MAKE) mask-spare-map
	$(MAKE) worst-paths WORST_PATHS_DB=$(MASK_DIR)/final.odb WORST_PATHS_PARASITICS=$(MASK_SIGNOFF_DIR)/parasitics \
	  WORST_PATHS_NETLIST=$(MASK_DIR)/views/p3p_ransac.v WORST_PATHS_RUN="$(STA_RUN)" \
	  WORST_PATHS_REPORT=$(MASK_CHECKS)/worst_paths.txt $(MASK_AS_FLOW)
	$(PYTHON) scripts/compare_boundary.py $(GHZ_DIR)/views_check $(MASK_DIR)/views_check --ports 5 \
	  > $(MASK_CHECKS)/boundary_compare_3_1.txt; status=$$?; cat $(MASK_CHECKS)/boundary_compare_3_1.txt; exit $$status
	$(MAKE) mask-moves $(MASK_AS_FLOW) VIEWS_SIGNOFF=$(MASK_SIGNOFF_DIR)

# ENDS THAT MOVED AGAINST 3.1
# Every end of both modes whose slack moves by more than 5 ps against 3.1, at SS and at
# FF, traced to a rerouted net on its pin or worst path, or to a rerouted net beside a
# net of that path, from the delivered views of both releases. The target fails on an
# end it cannot trace.
MASK_MOVES_TABLES = $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)_$(corner).tsv))

# 3.1's tables are made in a make of their own, which must name 3.1's sign-off run: the
# 3.2 run handed down from the caller would otherwise be copied into 3.1's parasitics.
.PHONY: mask-moves
mask-moves: $(addprefix $(MASK_DIR)/views/timing/,$(MASK_MOVES_TABLES))
	$(MAKE) $(addprefix $(GHZ_DIR)/views/timing/,$(MASK_MOVES_TABLES)) $(GHZ_AS_FLOW) VIEWS_SIGNOFF=$(GHZ_SIGNOFF_DIR)
	mkdir -p $(MASK_CHECKS)/moves
	@for mode in func shift; do for corner in ss ff; do \
	  libs="$$(test $$corner = ss && echo '$(GHZ_LIBS)' || echo '$(subst _SS_,_FF_,$(GHZ_LIBS))')"; \
	  $(PYTHON) scripts/endpoint_moves.py --label $${mode}_$$corner --require-traced \
	    --base-table $(GHZ_DIR)/views/timing/$${mode}_$$corner.tsv \
	    --new-table $(MASK_DIR)/views/timing/$${mode}_$$corner.tsv \
	    --base-spef $(GHZ_DIR)/views/spef/p3p_ransac_$$corner.spef --new-spef $(MASK_DIR)/views/spef/p3p_ransac_$$corner.spef \
	    --touched $(MASK_DIR)/touched_nets.txt --spares $(MASK_DIR)/used_spares.txt --timer "$(STA_RUN)" --libs "$$libs" \
	    --base-netlist $(GHZ_DIR)/views/p3p_ransac.v --new-netlist $(MASK_DIR)/views/p3p_ransac.v \
	    --base-sdc $(GHZ_DIR)/views/sdc/p3p_ransac_$${mode}_$$corner.sdc \
	    --new-sdc $(MASK_DIR)/views/sdc/p3p_ransac_$${mode}_$$corner.sdc \
	    --base-paths $(MASK_CHECKS)/moves/$${mode}_$${corner}_3_1.txt \
	    --new-paths $(MASK_CHECKS)/moves/$${mode}_$${corner}_3_2.txt \
	    --output $(MASK_CHECKS)/moves/$${mode}_$$corner.txt || exit 1; \
	done; done

# SPARE MAP OF 3.2
# The grade's map script on the changed database, checked against its DEF and scan
# definition as 3.1's is, and then marked with the spares that the change used, each
# checked to be off its ties in the DEF.
MASK_SPARE_MAP = $(MASK_DIR)/views/p3p_ransac_spares.tsv

.PHONY: mask-spare-map
mask-spare-map: $(MASK_SPARE_MAP)

$(MASK_SPARE_MAP): $(MASK_DIR)/final.odb $(call sums,scripts/spare_map.tcl scripts/check_spare_map.py \
                     scripts/mark_used_spares.py flow/ghz/settings.tcl flow/scan_lib.tcl)
	mkdir -p $(@D)
	SPARE_MAP=$(@D)/spares_unmarked.tsv $(GHZ_ENV) FLOW_DIR=$(MASK_DIR) $(PNR_RUN) scripts/spare_map.tcl \
	  > $(@D)/spare_map.log 2>&1 || { grep -h '^FAIL' $(@D)/spare_map.log || tail -5 $(@D)/spare_map.log; exit 1; }
	$(PNR_LOG_CHECK) $(@D)/spare_map.log
	$(PYTHON) scripts/check_spare_map.py $(@D)/spares_unmarked.tsv --def $(MASK_DIR)/final.def \
	  --scandef $(MASK_DIR)/p3p_ransac.scandef --grade-settings flow/ghz/settings.tcl $(addprefix --lef ,$(GHZ_CELL_LEFS))
	$(PYTHON) scripts/mark_used_spares.py $(@D)/spares_unmarked.tsv --def $(MASK_DIR)/final.def \
	  --used $(MASK_DIR)/used_spares.txt --output $@

# MASKS OF THE CHANGE
# The 3.1 and 3.2 GDS compared layer by layer as merged geometry. Nothing below V1 may
# change, the base layers and M1 included.
MASK_LAYERS = $(MASK_DIR)/checks/mask_layers.txt

.PHONY: mask-gds-compare
mask-gds-compare: $(GHZ_DIR)/final.gds $(MASK_DIR)/final.gds
	mkdir -p $(dir $(MASK_LAYERS))
	taskset -c $(FLOW_CPUS) $(PYTHON) scripts/compare_gds_layers.py $(GHZ_DIR)/final.gds $(MASK_DIR)/final.gds \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --first-changed V1 --top p3p_ransac --output $(MASK_LAYERS)

# REGISTERS AND CONES AGAINST 3.0
# The 3.2 resynthesis against the netlist of the unchanged RTL (3.0 and 3.1 share it):
# registers found in one alone, and cones that differ in function, inputs or structure.
.PHONY: mask-cones
mask-cones: $(MASK_NETLIST) $(GHZ_NETLIST)
	mkdir -p $(MASK_CHECKS)
	$(PYTHON) scripts/netlist_cone_diff.py $(GHZ_NETLIST) $(MASK_NETLIST) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  > $(MASK_CHECKS)/cones.txt; status=$$?; cat $(MASK_CHECKS)/cones.txt; exit $$status

# UNIT BENCHES ON THE 3.2 RTL
# The 1.1 unit folder with eco/irq_mask/unit.patch on top, which brings the register
# block's and the pose emitter's benches to the mask.
MASK_UNIT = $(MASK_DIR)/unit

.PHONY: mask-unit-test
mask-unit-test: $(MASK_STAMP) eco/unit.patch eco/irq_mask/unit.patch
	rm -rf $(MASK_UNIT) && mkdir -p $(MASK_UNIT)/tests
	cp -r $(MASK_SRC)/rtl $(MASK_SRC)/tb $(MASK_SRC)/model gen $(MASK_UNIT)/
	cp -r tests/unit tests/cases $(MASK_UNIT)/tests/
	patch -s -d $(MASK_UNIT) -p1 --no-backup-if-mismatch < eco/unit.patch
	patch -s -d $(MASK_UNIT) -p1 --no-backup-if-mismatch < eco/irq_mask/unit.patch
	cd $(MASK_UNIT) && { failed=0; \
	  for script in run_io.sh run_ctl.sh run_dp.sh sequencer/run.sh; do bash tests/unit/$$script || failed=1; done; \
	  [ $$failed -eq 0 ]; }

# PICTURE
# The selection commands work only with the viewer loaded, so this runs with -gui on
# an offscreen display.
.PHONY: mask-picture
mask-picture: $(MASK_DIR)/final.odb
	mkdir -p $(MASK_CHECKS)
	MASK_DIR=$(MASK_DIR) FLOW_LEFS="$(GHZ_LEFS)" PICTURE=$(MASK_CHECKS)/spares_used.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/ghz_eco/picture.tcl > $(MASK_CHECKS)/picture.log 2>&1
	test -s $(MASK_CHECKS)/spares_used.png
	FLOW_DIR=$(MASK_DIR) FLOW_LEFS="$(GHZ_LEFS)" PICTURE=$(MASK_CHECKS)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/compact/picture.tcl > $(MASK_CHECKS)/layout_picture.log 2>&1
	test -s $(MASK_CHECKS)/layout.png

# MUTANTS OF THE CHANGED MODULES
# The level's own draw spreads its mutants over the whole design, so few land on the
# mask. This configuration keeps the draw to the register block, the pose emitter and
# the top level, and runs the function checks alone.
.PHONY: mask-register-mutants
mask-register-mutants: $(MASK_STAMP) $(MASK_DIR)/design.json
	signoff run signoff/p3p_ransac_1ghz_eco_mutants.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/p3p_ransac_1ghz_eco_mutants

include tools/mask.mk
