# 1 GHZ SPEED GRADE (RELEASE 3.3)
# The 1.1 function with the interrupt mask of release 3.2 and the fixes of release 3.3,
# in the 1.1 outline and pins at 1 GHz on clk. Its netlist is that RTL synthesized for a
# 1.000 ns clock with LVT cells alone. The floorplan is the 1.0 script run in the grade's
# folder. The later stages are its own, under flow/ghz, since they read both cell
# flavours: they place SLVT twins by slack up to the cap and keep every repair step to
# LVT, and the placement stage adds clusters of spare cells for metal-only changes.
# Releases 3.0, 3.1 and 3.2 are built from their release commits.

GHZ_DIR ?= build/ghz
GHZ_BACK = $(GHZ_DIR)/back
GHZ_NETLIST = $(GHZ_DIR)/synth/p3p_ransac.v
# SOURCES
# The 1.1 copy with the patches of release 3.2 (eco/irq_mask) and of release 3.3
# (eco/fixes_3_3) applied on top, and the microcode generator beside them. The copy is
# made again whenever a patch, the generator or the 1.1 copy changes.
GHZ_SRC = $(GHZ_DIR)/src
GHZ_PATCHES = eco/irq_mask/rtl.patch eco/irq_mask/model.patch eco/irq_mask/bench.patch \
              eco/fixes_3_3/rtl.patch eco/fixes_3_3/ucode.patch eco/fixes_3_3/model.patch eco/fixes_3_3/bench.patch
GHZ_RTL_FILES = $(addprefix $(GHZ_SRC)/,$(RTL_FILES))
GHZ_STAMP = $(GHZ_SRC)/.patched

.PHONY: ghz-source ghz-model-test ghz-ucode-check ghz-unit-test ghz-xcheck

ghz-source: $(GHZ_STAMP)

$(GHZ_STAMP): $(ECO_STAMP) $(call sums,$(GHZ_PATCHES) $(sort $(wildcard gen/*.py)))
	rm -rf $(GHZ_SRC)
	mkdir -p $(GHZ_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(GHZ_SRC)/
	mkdir -p $(GHZ_SRC)/gen && cp gen/*.py $(GHZ_SRC)/gen/
	for patch in $(GHZ_PATCHES); do \
	  patch -s -d $(GHZ_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(GHZ_RTL_FILES): $(GHZ_STAMP) ;
$(call sums,$(GHZ_RTL_FILES)): $(GHZ_STAMP)

ghz-model-test: $(GHZ_STAMP)
	cd $(GHZ_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# The microcode package and counts in the copy come from eco/fixes_3_3/ucode.patch. The
# generator runs again on a second copy without that patch, and both files must come out
# equal to the patched ones.
GHZ_UCODE_CHECK = $(GHZ_DIR)/ucode_check

ghz-ucode-check: $(GHZ_STAMP)
	rm -rf $(GHZ_UCODE_CHECK) && mkdir -p $(GHZ_UCODE_CHECK)
	cp -r $(GHZ_SRC)/rtl $(GHZ_SRC)/model $(GHZ_SRC)/gen $(GHZ_UCODE_CHECK)/
	patch -s -R -d $(GHZ_UCODE_CHECK) -p1 --no-backup-if-mismatch < eco/fixes_3_3/ucode.patch
	cd $(GHZ_UCODE_CHECK) && $(PYTHON) gen/ucode_gen.py
	diff $(GHZ_SRC)/rtl/p3p_ucode_pkg.sv $(GHZ_UCODE_CHECK)/rtl/p3p_ucode_pkg.sv
	diff $(GHZ_SRC)/gen/ucode_counts.py $(GHZ_UCODE_CHECK)/gen/ucode_counts.py

# The four-state simulation of the grade's RTL.
ghz-xcheck: $(GHZ_STAMP)
	$(MAKE) xcheck XCHECK_RTL="$(GHZ_RTL_FILES)" XCHECK_DIR=$(GHZ_CHECKS)/xcheck

# The 1.1 unit folder with the unit patches of both releases on top.
GHZ_UNIT = $(GHZ_DIR)/unit

ghz-unit-test: $(GHZ_STAMP) eco/unit.patch eco/irq_mask/unit.patch eco/fixes_3_3/unit.patch
	rm -rf $(GHZ_UNIT) && mkdir -p $(GHZ_UNIT)/tests
	cp -r $(GHZ_SRC)/rtl $(GHZ_SRC)/tb $(GHZ_SRC)/model $(GHZ_SRC)/gen $(GHZ_UNIT)/
	cp -r tests/unit tests/cases $(GHZ_UNIT)/tests/
	for patch in eco/unit.patch eco/irq_mask/unit.patch eco/fixes_3_3/unit.patch; do \
	  patch -s -d $(GHZ_UNIT) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(GHZ_UNIT) && { failed=0; \
	  for script in run_io.sh run_ctl.sh run_dp.sh sequencer/run.sh; do bash tests/unit/$$script || failed=1; done; \
	  LANES=2 bash tests/unit/sequencer/run.sh || failed=1; \
	  [ $$failed -eq 0 ]; }

GHZ_SDC = constraints/ghz/func.sdc
GHZ_SHIFT_SDC = constraints/ghz/shift.sdc

# The layout reads both flavours, synthesis LVT alone.
GHZ_VTS = LVT SLVT
GHZ_LIBS = $(call vt_cell_libs,$(GHZ_VTS)) $(MACRO_LIBS)
GHZ_LEFS = $(filter-out %fakeram_256x64.lef %fakeram_256x128.lef,$(FLOW_LEFS)) \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GHZ_CELL_GDS = $(CELL_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GHZ_CORNER_LIBS = CORNER_LIBS_SS="$(GHZ_LIBS)" CORNER_LIBS_TT="$(subst _SS_,_TT_,$(GHZ_LIBS))" \
                  CORNER_LIBS_FF="$(subst _SS_,_FF_,$(GHZ_LIBS))"
GHZ_BACK_LIBS = $(subst _SS_,_TT_,$(GHZ_LIBS)) $(subst _SS_,_FF_,$(GHZ_LIBS))

GHZ_ENV = FLOW_DIR=$(GHZ_DIR) BACK_DIR=$(GHZ_BACK) FLOW_NETLIST=$(GHZ_NETLIST) FLOW_SDC=$(GHZ_SDC) \
          SHIFT_SDC=$(GHZ_SHIFT_SDC) FLOW_LIBS="$(GHZ_LIBS)" FLOW_LEFS="$(GHZ_LEFS)" $(GHZ_CORNER_LIBS)
GHZ_RUN = $(GHZ_ENV) $(PNR_RUN)
GHZ_SCRIPTS = flow/ghz/settings.tcl flow/ghz/slvt.tcl flow/ghz/units.tcl flow/ghz/spare_reach.tcl flow/settings.tcl \
              flow/scan_lib.tcl

.PHONY: ghz-libs ghz-synth ghz-floorplan ghz-place ghz-cts ghz-route ghz-final ghz-gds

# Every library copy that the levels read, made once before steps run side by side.
ghz-libs: $(GHZ_LIBS) $(GHZ_BACK_LIBS)

ghz-synth: $(GHZ_NETLIST)
ghz-floorplan: $(GHZ_DIR)/floorplan.odb
ghz-place: $(GHZ_DIR)/place.odb
ghz-cts: $(GHZ_DIR)/cts.odb
ghz-route: $(GHZ_DIR)/route.odb
ghz-final: $(GHZ_DIR)/final.odb
ghz-gds: $(GHZ_DIR)/final.gds

$(call sums,$(GHZ_NETLIST)): $(GHZ_NETLIST)
$(call sums,$(GHZ_DIR)/floorplan.odb): $(GHZ_DIR)/floorplan.odb
$(call sums,$(GHZ_DIR)/place.odb): $(GHZ_DIR)/place.odb
$(call sums,$(GHZ_DIR)/cts.odb): $(GHZ_DIR)/cts.odb
$(call sums,$(GHZ_DIR)/detail_route.odb): $(GHZ_DIR)/detail_route.odb
$(call sums,$(GHZ_DIR)/route.odb): $(GHZ_DIR)/route.odb
$(call sums,$(GHZ_DIR)/final.odb): $(GHZ_DIR)/final.odb

# SYNTHESIS
$(GHZ_NETLIST): $(call sums,$(GHZ_RTL_FILES) $(GHZ_SDC) tools/synth.tcl flow/settings.tcl) $(FLOW_LIBS)
	mkdir -p $(GHZ_DIR)/synth
	$(GHZ_SYNTH_RUN) > $(GHZ_DIR)/synth/synth.log 2>&1 || (tail -20 $(GHZ_DIR)/synth/synth.log; exit 1)
	$(GHZ_COUNT_RUN) > $(GHZ_DIR)/synth/cells.txt

# LAYOUT
$(GHZ_DIR)/floorplan.odb: $(call sums,$(GHZ_NETLIST) $(GHZ_SDC) flow/settings.tcl flow/read_design.tcl \
                            flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_lib.tcl \
                            flow/scan_swap.tcl) $(GHZ_LIBS)
	mkdir -p $(GHZ_BACK)
	$(GHZ_RUN) flow/floorplan.tcl > $(GHZ_DIR)/floorplan.log 2>&1 || (tail -20 $(GHZ_DIR)/floorplan.log; exit 1)
	$(PNR_LOG_CHECK) $(GHZ_DIR)/floorplan.log

$(GHZ_DIR)/place.odb: $(call sums,$(GHZ_DIR)/floorplan.odb $(GHZ_SCRIPTS) flow/ghz/place.tcl flow/ghz/spares.tcl flow/scan_stitch.tcl)
	$(GHZ_RUN) flow/ghz/place.tcl > $(GHZ_DIR)/place.log 2>&1 || (tail -20 $(GHZ_DIR)/place.log; exit 1)
	$(PNR_LOG_CHECK) $(GHZ_DIR)/place.log

$(GHZ_DIR)/cts.odb: $(call sums,$(GHZ_DIR)/place.odb $(GHZ_SHIFT_SDC) flow/ghz/cts.tcl $(GHZ_SCRIPTS) \
                        $(BACK_SCRIPTS)) $(GHZ_BACK_LIBS)
	$(GHZ_RUN) flow/ghz/cts.tcl > $(GHZ_DIR)/cts.log 2>&1 || (tail -20 $(GHZ_DIR)/cts.log; exit 1)
	$(PNR_LOG_CHECK) $(GHZ_DIR)/cts.log

# The routing stage writes route.odb, which is kept as detail_route.odb. The repair
# stage mends what routing leaves and writes the route.odb that finishing reads.
$(GHZ_DIR)/detail_route.odb: $(call sums,$(GHZ_DIR)/cts.odb flow/ghz/route.tcl $(GHZ_SCRIPTS) $(BACK_SCRIPTS)) \
                                 $(GHZ_BACK_LIBS)
	$(GHZ_RUN) flow/ghz/route.tcl > $(GHZ_DIR)/route.log 2>&1 || (tail -20 $(GHZ_DIR)/route.log; exit 1)
	$(PNR_LOG_CHECK) $(GHZ_DIR)/route.log
	mv $(GHZ_DIR)/route.odb $@

$(GHZ_DIR)/route.odb: $(call sums,$(GHZ_DIR)/detail_route.odb flow/ghz/repair.tcl $(GHZ_SCRIPTS) \
                          $(BACK_SCRIPTS)) $(GHZ_BACK_LIBS)
	$(GHZ_RUN) flow/ghz/repair.tcl > $(GHZ_DIR)/repair.log 2>&1 || (tail -20 $(GHZ_DIR)/repair.log; exit 1)
	$(PNR_LOG_CHECK) $(GHZ_DIR)/repair.log

$(GHZ_DIR)/final.odb: $(call sums,$(GHZ_DIR)/route.odb flow/ghz/finish.tcl flow/ghz/back_settings.tcl $(GHZ_SCRIPTS) \
                          $(BACK_SCRIPTS)) $(GHZ_BACK_LIBS)
	$(GHZ_RUN) flow/ghz/finish.tcl > $(GHZ_DIR)/finish.log 2>&1 || (tail -20 $(GHZ_DIR)/finish.log; exit 1)
	$(PNR_LOG_CHECK) $(GHZ_DIR)/finish.log

$(GHZ_DIR)/final.def $(GHZ_DIR)/final.v $(GHZ_DIR)/p3p_ransac.scandef: $(GHZ_DIR)/final.odb ;
$(GHZ_DIR)/place.def $(GHZ_DIR)/place.v: $(GHZ_DIR)/place.odb ;

$(GHZ_DIR)/final.gds: $(call sums,$(GHZ_DIR)/final.odb flow/gds.py)
	$(call gds_merge,$(GHZ_DIR),$(GHZ_CELL_GDS),$(GHZ_LEFS))

# FLOORPLAN AND SCAN TARGETS OF THE GRADE
# The 1.0 outline, with the grade's settings and both cell flavours.
GHZ_CELL_LEFS = $(filter-out %tech_1x_201209.lef,$(GHZ_LEFS))

.PHONY: ghz-check-floorplan ghz-equiv ghz-early ghz-bench-check
ghz-check-floorplan: $(GHZ_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(GHZ_DIR)/place.def --scandef $(GHZ_DIR)/p3p_ransac.scandef \
	  --settings flow/ghz/settings.tcl --floorplan $(GHZ_DIR)/floorplan.def $(addprefix --lef ,$(GHZ_CELL_LEFS))

# The placed netlist, SLVT twins included, against the grade's RTL with the hints of its
# synthesis.
ghz-equiv: $(GHZ_DIR)/place.odb
	$(MAKE) equiv FLOW_DIR=$(GHZ_DIR) LIB_DIR=$(LIB_DIR) FLOW_VTS="$(GHZ_VTS)" RTL_FILES="$(GHZ_RTL_FILES)" \
	  EQUIV_HINTS=$(realpath $(GHZ_DIR))/synth/stages -o $(GHZ_DIR)/place.odb

GHZ_SIGNOFF_CONFIG = signoff/p3p_ransac_1ghz.toml
GHZ_SIGNOFF_DIR = build/signoff/p3p_ransac_1ghz
GHZ_SIGNOFF_FLAGS ?=
GHZ_CHECKS = $(GHZ_DIR)/checks

ghz-early: $(GHZ_DIR)/place.odb $(GHZ_DIR)/design.json
	signoff run $(GHZ_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D ghz=$(GHZ_DIR) --early $(GHZ_DIR)/place.def \
	  --out build/signoff/ghz_early

# The bench, its coverage and its mutants on the grade's RTL, as on every landing.
ghz-bench-check: $(GHZ_STAMP) $(GHZ_DIR)/design.json
	signoff run $(GHZ_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ghz_ci

# The grade's design description is the 1.1 one read from the grade's copy, with the
# grade's clock and flow and the bench cases of release 3.3. The tests that the two
# patch sets add to the bench follow an earlier test in the same run, since sign-off
# takes at most 12 runs.
GHZ_BENCH_THEN = ahb:irq_mask malformed:frame_gap window:irq_clear frames:exact_triple

$(GHZ_DIR)/design.json: $(call sums,eco/design.json ghz.mk $(wildcard tests/cases/bench_3_3/*.hex))
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d = json.loads(json.dumps(d).replace("$(ECO_SRC)/", "$(GHZ_SRC)/")); \
	  assert all(f.startswith("$(GHZ_SRC)/") for f in d["files"] + d["bench"]["files"]); \
	  d["clocks"][0].update(period_ns=1.0, target_ns=1.0); d["flow"] = {"config": "ghz.mk", "sdc": ["$(GHZ_SDC)"]}; \
	  d["bench"]["data"].append("tests/cases/bench_3_3/*.hex"); \
	  assert d["clocks"][0]["port"] == "clk"; then = dict(pair.split(":") for pair in sys.argv[3:]); \
	  runs = d["bench"]["plusargs"]; assert set(then) <= {run[len("+test="):] for run in runs}; \
	  d["bench"]["plusargs"] = [run + (" +then=" + then[run[len("+test="):]] if run[len("+test="):] in then else "") \
	                            for run in runs]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' eco/design.json $@ $(GHZ_BENCH_THEN)

# SLVT SHARE BY STAGE
# The project's own count on the placed, tree-stage and final layouts.
.PHONY: ghz-slvt-share
ghz-slvt-share: $(GHZ_DIR)/final.odb
	@for stage in place cts final; do \
	  printf '%-6s ' $$stage; $(PYTHON) scripts/slvt_share.py $(GHZ_DIR)/$$stage.def || exit 1; \
	done

# LEAKAGE BY FLAVOUR
# The routed layout's leakage at TT, sign-off's power corner, for LVT, SLVT and SRAM cells.
.PHONY: ghz-leakage
ghz-leakage: $(GHZ_DIR)/final.odb scripts/leakage_by_vt.tcl
	mkdir -p $(GHZ_CHECKS)
	BACK_CORNERS=tt LEAKAGE_DB=$(GHZ_DIR)/final.odb LEAKAGE_REPORT=$(GHZ_CHECKS)/leakage.txt $(GHZ_RUN) \
	  scripts/leakage_by_vt.tcl > $(GHZ_CHECKS)/leakage.log 2>&1 || { grep -h '^FAIL' $(GHZ_CHECKS)/leakage.log || \
	  tail -5 $(GHZ_CHECKS)/leakage.log; exit 1; }
	cat $(GHZ_CHECKS)/leakage.txt

# SIGN-OFF OF THE GRADE
# The own checks and the views are made with -k, so that a check listed in
# signoff/pending does not keep the others from running; make still fails on it.
# The 1.0 targets serve the grade with its own files, taken as they are (make -o), so
# that no 1.0 rule rebuilds them in its folder.
GHZ_RESULTS = final.odb final.def final.v final.gds p3p_ransac.scandef route.odb detail_route.odb cts.odb \
              place.odb place.def floorplan.odb synth/p3p_ransac.v
GHZ_AS_FLOW = FLOW_DIR=$(GHZ_DIR) LIB_DIR=$(LIB_DIR) BACK_DIR=$(GHZ_CHECKS) FLOW_NETLIST=$(GHZ_NETLIST) \
              FLOW_VTS="$(GHZ_VTS)" FLOW_SDC=$(GHZ_SDC) SHIFT_SDC=$(GHZ_SHIFT_SDC) VIEWS_SCRIPT=flow/ghz/views.tcl \
              VIEWS_TIMING_RUN="$(STA_RUN)" \
              $(addprefix -o $(GHZ_DIR)/,$(GHZ_RESULTS))

.PHONY: ghz-signoff ghz-checks ghz-views ghz-sram-hold ghz-picture ghz-slvt-picture ghz-spare-picture

ghz-signoff: $(GHZ_DIR)/final.gds $(GHZ_DIR)/design.json
	signoff run $(GHZ_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D ghz=$(GHZ_DIR) $(GHZ_SIGNOFF_FLAGS) --out $(GHZ_SIGNOFF_DIR)
	$(MAKE) -k ghz-checks ghz-views

GHZ_SRAM_HOLD_RUN = BACK_CORNERS=ff $(GHZ_ENV) $(PNR_RUN) scripts/sram_hold.tcl

ghz-sram-hold: $(GHZ_DIR)/final.odb
	mkdir -p $(GHZ_CHECKS)
	SRAM_HOLD_DB=$(GHZ_DIR)/cts.odb SRAM_HOLD_UNREPAIRED=1 SRAM_HOLD_LABEL="tree stage, hold repair buffers taken off" \
	  SRAM_HOLD_REPORT=$(GHZ_CHECKS)/sram_hold_tree_unrepaired.txt $(GHZ_SRAM_HOLD_RUN) > $(GHZ_CHECKS)/sram_hold_1.log 2>&1; \
	  status1=$$?; \
	SRAM_HOLD_DB=$(GHZ_DIR)/cts.odb SRAM_HOLD_LABEL="tree stage after hold repair" \
	  SRAM_HOLD_REPORT=$(GHZ_CHECKS)/sram_hold_tree.txt $(GHZ_SRAM_HOLD_RUN) > $(GHZ_CHECKS)/sram_hold_2.log 2>&1; \
	  status2=$$?; \
	SRAM_HOLD_DB=$(GHZ_DIR)/final.odb SRAM_HOLD_SPEF=$(GHZ_SIGNOFF_DIR)/parasitics/FF.spef \
	  SRAM_HOLD_LABEL="routed, sign-off extraction" SRAM_HOLD_REPORT=$(GHZ_CHECKS)/sram_hold_routed.txt \
	  $(GHZ_SRAM_HOLD_RUN) > $(GHZ_CHECKS)/sram_hold_3.log 2>&1; status3=$$?; \
	cat $(GHZ_CHECKS)/sram_hold_tree_unrepaired.txt $(GHZ_CHECKS)/sram_hold_tree.txt $(GHZ_CHECKS)/sram_hold_routed.txt; \
	grep -h '^FAIL' $(GHZ_CHECKS)/sram_hold_[123].log; \
	[ $$status1 -eq 0 ] && [ $$status2 -eq 0 ] && [ $$status3 -eq 0 ]

ghz-checks: $(GHZ_DIR)/final.odb
	$(MAKE) ghz-check-floorplan
	$(MAKE) ghz-check-spares ghz-check-spares-final
	$(MAKE) scan-shift SCAN_NETLIST=$(GHZ_DIR)/final.v SCAN_DEF=$(GHZ_DIR)/p3p_ransac.scandef SCAN_DIR=$(GHZ_CHECKS)/scan
	$(MAKE) regfile-report REGFILE_DB=$(GHZ_DIR)/final.odb REGFILE_PARASITICS=$(GHZ_SIGNOFF_DIR)/parasitics \
	  REGFILE_NETLIST=$(GHZ_NETLIST) REGFILE_REPORT=$(GHZ_CHECKS)/regfile_report.txt $(GHZ_AS_FLOW)
	$(MAKE) clock-tree-report CLOCK_TREE_DB=$(GHZ_DIR)/final.odb CLOCK_TREE_PARASITICS=$(GHZ_SIGNOFF_DIR)/parasitics \
	  CLOCK_TREE_REPORT=$(GHZ_CHECKS)/clock_tree_report.txt $(GHZ_AS_FLOW)
	$(MAKE) port-clock-report $(GHZ_AS_FLOW)
	$(MAKE) ghz-slvt-share ghz-leakage
	$(MAKE) pin-table-check $(GHZ_AS_FLOW)
	$(MAKE) worst-paths WORST_PATHS_DB=$(GHZ_DIR)/final.odb WORST_PATHS_PARASITICS=$(GHZ_SIGNOFF_DIR)/parasitics \
	  WORST_PATHS_REPORT=$(GHZ_CHECKS)/worst_paths.txt $(GHZ_AS_FLOW)
	$(MAKE) ghz-picture ghz-slvt-picture ghz-spare-picture
	$(MAKE) ghz-sram-hold
	$(MAKE) ghz-xcheck

ghz-views: $(GHZ_DIR)/final.odb
	$(MAKE) views $(GHZ_AS_FLOW) VIEWS_SIGNOFF=$(GHZ_SIGNOFF_DIR) REGFILE_REPORT=$(GHZ_CHECKS)/regfile_report.txt
	$(MAKE) ghz-spare-map
	$(MAKE) ghz-lef-check
	$(MAKE) -s ghz-boundary-1-1 > $(GHZ_CHECKS)/boundary_compare_1_1.txt; status=$$?; \
	  cat $(GHZ_CHECKS)/boundary_compare_1_1.txt; exit $$status
	$(MAKE) -s ghz-boundary-3-0 > $(GHZ_CHECKS)/boundary_compare_3_0.txt; status=$$?; \
	  cat $(GHZ_CHECKS)/boundary_compare_3_0.txt; exit $$status

# BOUNDARY AGAINST RELEASE 1.1
# The grade keeps the 1.1 outline and pins. Its abstract is held to a committed table of
# the 1.1 abstract, and every port whose boundary figure moves by more than 20 ps from
# the committed 1.1 tables is listed.
GHZ_LEF_TABLE = runs/eco_1_1_lef.txt
GHZ_BOUNDARY_1_1 = runs/eco_1_1_boundary

.PHONY: ghz-lef-check ghz-boundary-1-1

ghz-lef-check: $(GHZ_DIR)/final.odb
	$(MAKE) $(GHZ_DIR)/views/p3p_ransac.lef $(GHZ_AS_FLOW)
	$(PYTHON) scripts/compare_lef.py $(GHZ_DIR)/views/p3p_ransac.lef --check $(GHZ_LEF_TABLE)

ghz-boundary-1-1: $(GHZ_DIR)/final.odb
	$(MAKE) $(GHZ_DIR)/views_check/boundary_ss.tsv $(GHZ_DIR)/views_check/boundary_ff.tsv $(GHZ_AS_FLOW) \
	  VIEWS_SIGNOFF=$(GHZ_SIGNOFF_DIR)
	$(PYTHON) scripts/compare_boundary.py $(GHZ_BOUNDARY_1_1) $(GHZ_DIR)/views_check --ports 20

# Release 3.1 is held to 3.0's timing models port by port, at 10 ps.
GHZ_BOUNDARY_3_0 = runs/ghz_3_0_boundary

.PHONY: ghz-boundary-3-0
ghz-boundary-3-0: $(GHZ_DIR)/final.odb
	$(MAKE) $(GHZ_DIR)/views_check/boundary_ss.tsv $(GHZ_DIR)/views_check/boundary_ff.tsv $(GHZ_AS_FLOW) \
	  VIEWS_SIGNOFF=$(GHZ_SIGNOFF_DIR)
	$(PYTHON) scripts/compare_boundary.py $(GHZ_BOUNDARY_3_0) $(GHZ_DIR)/views_check --ports 10

# LAYOUT AND SLVT PICTURES
ghz-picture: $(GHZ_DIR)/final.odb
	mkdir -p $(GHZ_CHECKS)
	FLOW_DIR=$(GHZ_DIR) FLOW_LEFS="$(GHZ_LEFS)" PICTURE=$(GHZ_CHECKS)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/compact/picture.tcl > $(GHZ_CHECKS)/picture.log 2>&1
	test -s $(GHZ_CHECKS)/layout.png

ghz-spare-picture: $(GHZ_DIR)/final.odb
	mkdir -p $(GHZ_CHECKS)
	FLOW_DIR=$(GHZ_DIR) FLOW_LEFS="$(GHZ_LEFS)" PICTURE=$(GHZ_CHECKS)/spares.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/ghz/spare_picture.tcl > $(GHZ_CHECKS)/spare_picture.log 2>&1
	test -s $(GHZ_CHECKS)/spares.png

ghz-slvt-picture: $(GHZ_DIR)/final.odb
	mkdir -p $(GHZ_CHECKS)
	FLOW_DIR=$(GHZ_DIR) FLOW_LEFS="$(GHZ_LEFS)" PICTURE=$(GHZ_CHECKS)/slvt.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/ghz/slvt_picture.tcl > $(GHZ_CHECKS)/slvt_picture.log 2>&1
	test -s $(GHZ_CHECKS)/slvt.png

# TRACE OF 1.1 AT 1 GHZ
# The 1.1 routed database, unchanged, timed by sign-off at the grade's constraints, and
# the project's trace of its failing ends by unit, the cells of their cones against the
# SLVT cap, and hold at FF, on that sign-off extraction. The database is no
# prerequisite, since with both flavours the libraries are new to the stages that made
# it and make would build it again. The script fails when it is missing.
GHZ_TRACE_DB ?= $(ECO_DIR)/final.odb
GHZ_TRACE_SIGNOFF = build/signoff/ghz_trace
GHZ_TRACE_REPORT ?= $(GHZ_CHECKS)/trace_1_1.txt
GHZ_TRACE_PART = $(basename $(GHZ_TRACE_REPORT))

.PHONY: ghz-trace-signoff ghz-trace
ghz-trace-signoff: $(ECO_DIR)/final.gds $(GHZ_DIR)/design.json
	signoff run $(GHZ_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D ghz=$(ECO_DIR) --only slack,clocks --out $(GHZ_TRACE_SIGNOFF)

ghz-trace: $(GHZ_LIBS) $(GHZ_BACK_LIBS) scripts/ghz_trace.tcl scripts/annotation.tcl
	@mkdir -p $(dir $(GHZ_TRACE_REPORT))
	@rm -f $(GHZ_TRACE_REPORT)
	@for corner in SS FF; do \
	  part=$(GHZ_TRACE_PART)_$$corner; rm -f $$part.txt; \
	  BACK_CORNERS=$$(echo $$corner | tr A-Z a-z) GHZ_TRACE_DB=$(GHZ_TRACE_DB) \
	  GHZ_TRACE_SPEF=$(GHZ_TRACE_SIGNOFF)/parasitics/$$corner.spef GHZ_TRACE_REPORT=$$part.txt \
	    $(GHZ_RUN) scripts/ghz_trace.tcl > $$part.log 2>&1 || { \
	    grep -h '^FAIL' $$part.log || { echo "FAIL: 1 GHz trace stopped at $$corner"; tail -5 $$part.log; }; \
	    exit 1; }; \
	  cat $$part.txt >> $(GHZ_TRACE_REPORT); \
	done
	@rm -f $(GHZ_TRACE_PART)_sram.txt
	@SRAM_HOLD_DB=$(GHZ_TRACE_DB) SRAM_HOLD_SPEF=$(GHZ_TRACE_SIGNOFF)/parasitics/FF.spef \
	  SRAM_HOLD_LABEL="1.1 routed, at the grade's constraints, sign-off extraction" \
	  SRAM_HOLD_REPORT=$(GHZ_TRACE_PART)_sram.txt $(GHZ_SRAM_HOLD_RUN) > $(GHZ_TRACE_PART)_sram.log 2>&1; \
	  test -s $(GHZ_TRACE_PART)_sram.txt || { echo "FAIL: no SRAM input report"; tail -5 $(GHZ_TRACE_PART)_sram.log; exit 1; }
	@{ echo; cat $(GHZ_TRACE_PART)_sram.txt; grep -h '^FAIL' $(GHZ_TRACE_PART)_sram.log; } >> $(GHZ_TRACE_REPORT)
	@cat $(GHZ_TRACE_REPORT)

# SLVT SWAP ON THE 1.1 LAYOUT
# The grade's swap alone on the unchanged 1.1 layout at 1 GHz, where paths fail by up
# to 112 ps, to show what it reaches and where it stops. Nothing is written back.
GHZ_PROBE_CAP ?= 0.34

.PHONY: ghz-slvt-probe
ghz-slvt-probe: $(GHZ_LIBS) scripts/ghz_slvt_probe.tcl
	@mkdir -p $(GHZ_CHECKS)
	@BACK_CORNERS=ss SLVT_PROBE_DB=$(GHZ_TRACE_DB) SLVT_PROBE_SPEF=$(GHZ_TRACE_SIGNOFF)/parasitics/SS.spef \
	  SLVT_PROBE_CAP=$(GHZ_PROBE_CAP) $(GHZ_RUN) scripts/ghz_slvt_probe.tcl > $(GHZ_CHECKS)/slvt_probe.log 2>&1 || { \
	  grep -h '^FAIL' $(GHZ_CHECKS)/slvt_probe.log || tail -5 $(GHZ_CHECKS)/slvt_probe.log; exit 1; }
	@grep -E '^(slvt|worst slack|tns)' $(GHZ_CHECKS)/slvt_probe.log


# WORKLOAD CYCLE TRACE
# The 1.1 workload bench with the trace monitor as a second top, at the 1.1 clock and at
# the grade's, each period taken from its design description, and the two phase tables
# compared.
CYCLE_TRACE_DIR ?= build/cycle_trace
CYCLE_TRACE_CPUS ?= 12-14

.PHONY: ghz-cycle-trace
ghz-cycle-trace: $(ECO_STAMP) $(GHZ_STAMP) $(GHZ_DIR)/design.json
	CYCLE_TRACE_SIMULATE="$(CYCLE_TRACE_SIMULATE)" taskset -c $(CYCLE_TRACE_CPUS) \
	  scripts/cycle_trace/run.sh $(CYCLE_TRACE_DIR)/eco eco/design.json
	CYCLE_TRACE_SIMULATE="$(CYCLE_TRACE_SIMULATE)" taskset -c $(CYCLE_TRACE_CPUS) \
	  scripts/cycle_trace/run.sh $(CYCLE_TRACE_DIR)/ghz $(GHZ_DIR)/design.json
	$(PYTHON) scripts/cycle_trace/compare.py $(CYCLE_TRACE_DIR)/eco/phases.tsv $(CYCLE_TRACE_DIR)/ghz/phases.tsv

# SRAM MACRO MARKS
# How the timer marks the SRAMs, and their arrivals and leads against the register mean,
# on the tree-stage database, one corner a run.
.PHONY: ghz-sram-macro-mark
ghz-sram-macro-mark: $(GHZ_DIR)/cts.odb scripts/sram_macro_mark.tcl
	mkdir -p $(GHZ_CHECKS)
	for corner in ss ff; do \
	  MARK_DB=$(GHZ_DIR)/cts.odb MARK_LABEL="tree stage" MARK_REPORT=$(GHZ_CHECKS)/macro_mark_$$corner.txt \
	    BACK_CORNERS=$$corner $(GHZ_RUN) scripts/sram_macro_mark.tcl > $(GHZ_CHECKS)/macro_mark_$$corner.log 2>&1 || \
	    { grep -h '^FAIL' $(GHZ_CHECKS)/macro_mark_$$corner.log || tail -5 $(GHZ_CHECKS)/macro_mark_$$corner.log; exit 1; }; \
	  cat $(GHZ_CHECKS)/macro_mark_$$corner.txt; \
	done

# COST OF A SPARE GATE
# Worst arc at SS of each spare kind, driving one input and then 20 um of M2/M3 more.
SPARE_COST_CELLS = INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L \
                   AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
.PHONY: ghz-spare-cost
ghz-spare-cost: $(FLOW_LIBS)
	$(PYTHON) scripts/spare_cost.py --rc $(PLATFORM_DIR)/setRC.tcl --cells $(SPARE_COST_CELLS) \
	  --libs $(filter-out %fakeram_256x64.lib %fakeram_256x128.lib,$(FLOW_LIBS))

# SPARE CELLS OF RELEASE 3.1
# The spare check holds the placed and the routed layout to the spare-cell convention.
# The spare map goes with the hand-off views and is checked against the routed DEF
# and the scan definition before it is kept.
# Starting utilization of 3.0 in percent, its cells and macros over the core.
GHZ_BASE_UTILIZATION = 56.11
GHZ_SPARE_MAP = $(GHZ_DIR)/views/p3p_ransac_spares.tsv
GHZ_SPARE_CHECK = $(PYTHON) scripts/check_spares.py --floorplan $(GHZ_DIR)/floorplan.def \
  --scandef $(GHZ_DIR)/p3p_ransac.scandef --settings flow/settings.tcl --grade-settings flow/ghz/settings.tcl \
  --base-utilization $(GHZ_BASE_UTILIZATION) $(addprefix --lef ,$(GHZ_CELL_LEFS))

.PHONY: ghz-check-spares ghz-check-spares-final ghz-spare-map
ghz-check-spares: $(GHZ_DIR)/place.odb
	$(GHZ_SPARE_CHECK) $(GHZ_DIR)/place.def

# The routed layout is also held to the unit and clock recorded with each cluster,
# which only the database holds and the map carries.
ghz-check-spares-final: $(GHZ_SPARE_MAP)
	$(GHZ_SPARE_CHECK) $(GHZ_DIR)/final.def --map $(GHZ_SPARE_MAP)

ghz-spare-map: $(GHZ_SPARE_MAP)

$(GHZ_SPARE_MAP): $(GHZ_DIR)/final.odb $(call sums,scripts/spare_map.tcl scripts/check_spare_map.py \
                    scripts/check_spares.py flow/ghz/settings.tcl flow/scan_lib.tcl)
	mkdir -p $(@D)
	SPARE_MAP=$@ $(GHZ_RUN) scripts/spare_map.tcl > $(@D)/spare_map.log 2>&1 || \
	  { grep -h '^FAIL' $(@D)/spare_map.log || tail -5 $(@D)/spare_map.log; exit 1; }
	$(PNR_LOG_CHECK) $(@D)/spare_map.log
	$(PYTHON) scripts/check_spare_map.py $@ --def $(GHZ_DIR)/final.def --scandef $(GHZ_DIR)/p3p_ransac.scandef \
	  --grade-settings flow/ghz/settings.tcl $(addprefix --lef ,$(GHZ_CELL_LEFS))
