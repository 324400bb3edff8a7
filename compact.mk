# COMPACT DERIVATIVE (RELEASE 2.1)
# The 1.1 function laid out again at 70% starting utilization. Its netlist is the 1.1
# RTL synthesized with the 1.0 script, which the ECO builds too. The floorplan, macro,
# pin, region, placement, clock-tree and repair scripts are its own, under flow/compact.
# The routing and finishing stages are the 1.0 scripts, run in the derivative's folder.

COMPACT_DIR ?= build/compact
COMPACT_BACK = $(COMPACT_DIR)/back
COMPACT_NETLIST = $(ECO_NETLIST)
COMPACT_RUN = FLOW_DIR=$(COMPACT_DIR) BACK_DIR=$(COMPACT_BACK) FLOW_NETLIST=$(COMPACT_NETLIST) $(PNR_RUN)
COMPACT_SCRIPTS = flow/compact/settings.tcl flow/settings.tcl

.PHONY: compact-floorplan compact-place compact-cts compact-route compact-final compact-gds

compact-floorplan: $(COMPACT_DIR)/floorplan.odb
compact-place: $(COMPACT_DIR)/place.odb
compact-cts: $(COMPACT_DIR)/cts.odb
compact-route: $(COMPACT_DIR)/route.odb
compact-final: $(COMPACT_DIR)/final.odb
compact-gds: $(COMPACT_DIR)/final.gds

$(call sums,$(COMPACT_DIR)/floorplan.odb): $(COMPACT_DIR)/floorplan.odb
$(call sums,$(COMPACT_DIR)/place.odb): $(COMPACT_DIR)/place.odb
$(call sums,$(COMPACT_DIR)/cts.odb): $(COMPACT_DIR)/cts.odb
$(call sums,$(COMPACT_DIR)/route.odb): $(COMPACT_DIR)/route.odb
$(call sums,$(COMPACT_DIR)/final.odb): $(COMPACT_DIR)/final.odb

$(COMPACT_DIR)/floorplan.odb: $(call sums,$(COMPACT_NETLIST) $(FLOW_SDC) $(COMPACT_SCRIPTS) flow/read_design.tcl \
                                flow/compact/floorplan.tcl flow/compact/macros.tcl flow/compact/pins.tcl \
                                flow/compact/regions.tcl flow/pdn.tcl flow/scan_lib.tcl flow/scan_swap.tcl) $(FLOW_LIBS)
	mkdir -p $(COMPACT_BACK)
	$(COMPACT_RUN) flow/compact/floorplan.tcl > $(COMPACT_DIR)/floorplan.log 2>&1 || (tail -20 $(COMPACT_DIR)/floorplan.log; exit 1)
	$(PNR_LOG_CHECK) $(COMPACT_DIR)/floorplan.log

$(COMPACT_DIR)/place.odb: $(call sums,$(COMPACT_DIR)/floorplan.odb $(COMPACT_SCRIPTS) flow/compact/place.tcl flow/scan_stitch.tcl)
	$(COMPACT_RUN) flow/compact/place.tcl > $(COMPACT_DIR)/place.log 2>&1 || (tail -20 $(COMPACT_DIR)/place.log; exit 1)
	$(PNR_LOG_CHECK) $(COMPACT_DIR)/place.log

$(COMPACT_DIR)/cts.odb: $(call sums,$(COMPACT_DIR)/place.odb $(SHIFT_SDC) flow/compact/cts.tcl flow/scan_lib.tcl $(COMPACT_SCRIPTS) \
                            $(BACK_SCRIPTS)) $(BACK_LIBS)
	$(COMPACT_RUN) flow/compact/cts.tcl > $(COMPACT_DIR)/cts.log 2>&1 || (tail -20 $(COMPACT_DIR)/cts.log; exit 1)
	$(PNR_LOG_CHECK) $(COMPACT_DIR)/cts.log

# The shared routing stage writes route.odb, which is kept as detail_route.odb. The
# repair stage mends what routing leaves over an electrical limit and writes the
# route.odb that finishing reads.
$(call sums,$(COMPACT_DIR)/detail_route.odb): $(COMPACT_DIR)/detail_route.odb

$(COMPACT_DIR)/detail_route.odb: $(call sums,$(COMPACT_DIR)/cts.odb flow/route.tcl $(BACK_SCRIPTS)) $(BACK_LIBS)
	$(COMPACT_RUN) flow/route.tcl > $(COMPACT_DIR)/route.log 2>&1 || (tail -20 $(COMPACT_DIR)/route.log; exit 1)
	$(PNR_LOG_CHECK) $(COMPACT_DIR)/route.log
	mv $(COMPACT_DIR)/route.odb $@

$(COMPACT_DIR)/route.odb: $(call sums,$(COMPACT_DIR)/detail_route.odb flow/compact/repair.tcl flow/scan_lib.tcl $(COMPACT_SCRIPTS) \
                              $(BACK_SCRIPTS)) $(BACK_LIBS)
	$(COMPACT_RUN) flow/compact/repair.tcl > $(COMPACT_DIR)/repair.log 2>&1 || (tail -20 $(COMPACT_DIR)/repair.log; exit 1)
	$(PNR_LOG_CHECK) $(COMPACT_DIR)/repair.log

$(COMPACT_DIR)/final.odb: $(call sums,$(COMPACT_DIR)/route.odb flow/finish.tcl $(BACK_SCRIPTS)) $(BACK_LIBS)
	$(COMPACT_RUN) flow/finish.tcl > $(COMPACT_DIR)/finish.log 2>&1 || (tail -20 $(COMPACT_DIR)/finish.log; exit 1)
	$(PNR_LOG_CHECK) $(COMPACT_DIR)/finish.log

$(COMPACT_DIR)/final.def $(COMPACT_DIR)/final.v $(COMPACT_DIR)/p3p_ransac.scandef: $(COMPACT_DIR)/final.odb ;
$(COMPACT_DIR)/place.def: $(COMPACT_DIR)/place.odb ;

$(COMPACT_DIR)/final.gds: $(call sums,$(COMPACT_DIR)/final.odb flow/gds.py)
	$(call gds_merge,$(COMPACT_DIR))

# FLOORPLAN AND SCAN TARGETS OF THE DERIVATIVE
COMPACT_CELL_LEFS = $(filter-out %tech_1x_201209.lef,$(FLOW_LEFS))

.PHONY: compact-check-floorplan compact-early compact-unit-area
compact-check-floorplan: $(COMPACT_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(COMPACT_DIR)/place.def --scandef $(COMPACT_DIR)/p3p_ransac.scandef \
	  --settings flow/compact/settings.tcl --outline compact --floorplan $(COMPACT_DIR)/floorplan.def \
	  $(addprefix --lef ,$(COMPACT_CELL_LEFS))

# Cell area by unit on the floorplan, for the area budget of the plan.
compact-unit-area: $(COMPACT_DIR)/floorplan.odb
	$(PYTHON) scripts/unit_area.py $(COMPACT_DIR)/floorplan.def $(addprefix --lef ,$(COMPACT_CELL_LEFS))

COMPACT_SIGNOFF_CONFIG = signoff/p3p_ransac_compact.toml
COMPACT_SIGNOFF_DIR = build/signoff/p3p_ransac_compact
COMPACT_SIGNOFF_FLAGS ?=
COMPACT_CHECKS = $(COMPACT_DIR)/checks

compact-early: $(COMPACT_DIR)/place.odb
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D eco=$(ECO_DIR) -D compact=$(COMPACT_DIR) \
	  --early $(COMPACT_DIR)/place.def --out build/signoff/compact_early

# SIGN-OFF OF THE DERIVATIVE
# The own checks and the views are made with -k, so that a check listed in
# signoff/pending does not keep the others from running; make still fails on it.
# The 1.0 targets serve the derivative with its own files, taken as they are (make -o)
# so that no 1.0 rule rebuilds them in its folder.
COMPACT_RESULTS = final.odb final.def final.v final.gds p3p_ransac.scandef route.odb detail_route.odb cts.odb \
                  place.odb place.def floorplan.odb
COMPACT_AS_FLOW = FLOW_DIR=$(COMPACT_DIR) LIB_DIR=$(LIB_DIR) BACK_DIR=$(COMPACT_CHECKS) FLOW_NETLIST=$(COMPACT_NETLIST) \
                  $(addprefix -o $(COMPACT_DIR)/,$(COMPACT_RESULTS))

.PHONY: compact-bench-check compact-signoff compact-checks compact-views compact-pin-table compact-pin-table-check \
        compact-sram-hold

compact-bench-check: $(ECO_STAMP)
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff/compact_ci

compact-signoff: $(COMPACT_DIR)/final.gds
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D eco=$(ECO_DIR) -D compact=$(COMPACT_DIR) \
	  $(COMPACT_SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_DIR)
	$(MAKE) -k compact-checks compact-views

compact-pin-table: $(COMPACT_DIR)/final.def
	$(PYTHON) scripts/pin_table.py $(COMPACT_DIR)/final.def --output doc/pins_compact.rst

compact-pin-table-check: $(COMPACT_DIR)/final.def
	$(PYTHON) scripts/pin_table.py $(COMPACT_DIR)/final.def --check doc/pins_compact.rst

# SRAM inputs at ff: each macro's clock lead against its floor and the hold slack of
# its inputs, on the tree stage before and after hold repair and on the routed layout.
SRAM_HOLD_RUN = BACK_CORNERS=ff FLOW_DIR=$(COMPACT_DIR) FLOW_NETLIST=$(COMPACT_NETLIST) $(PNR_RUN) scripts/sram_hold.tcl

compact-sram-hold: $(COMPACT_DIR)/final.odb
	mkdir -p $(COMPACT_CHECKS)
	SRAM_HOLD_DB=$(COMPACT_DIR)/cts.odb SRAM_HOLD_UNREPAIRED=1 SRAM_HOLD_LABEL="tree stage, hold repair buffers taken off" \
	  SRAM_HOLD_REPORT=$(COMPACT_CHECKS)/sram_hold_tree_unrepaired.txt $(SRAM_HOLD_RUN) > $(COMPACT_CHECKS)/sram_hold_1.log 2>&1; \
	  status1=$$?; \
	SRAM_HOLD_DB=$(COMPACT_DIR)/cts.odb SRAM_HOLD_LABEL="tree stage after hold repair" \
	  SRAM_HOLD_REPORT=$(COMPACT_CHECKS)/sram_hold_tree.txt $(SRAM_HOLD_RUN) > $(COMPACT_CHECKS)/sram_hold_2.log 2>&1; \
	  status2=$$?; \
	SRAM_HOLD_DB=$(COMPACT_DIR)/final.odb SRAM_HOLD_SPEF=$(COMPACT_SIGNOFF_DIR)/parasitics/FF.spef \
	  SRAM_HOLD_LABEL="routed, sign-off extraction" SRAM_HOLD_REPORT=$(COMPACT_CHECKS)/sram_hold_routed.txt \
	  $(SRAM_HOLD_RUN) > $(COMPACT_CHECKS)/sram_hold_3.log 2>&1; status3=$$?; \
	cat $(COMPACT_CHECKS)/sram_hold_tree_unrepaired.txt $(COMPACT_CHECKS)/sram_hold_tree.txt \
	  $(COMPACT_CHECKS)/sram_hold_routed.txt; \
	grep -h '^FAIL' $(COMPACT_CHECKS)/sram_hold_[123].log; \
	[ $$status1 -eq 0 ] && [ $$status2 -eq 0 ] && [ $$status3 -eq 0 ]

compact-checks: $(COMPACT_DIR)/final.odb
	$(MAKE) compact-check-floorplan
	$(MAKE) scan-shift SCAN_NETLIST=$(COMPACT_DIR)/final.v SCAN_DEF=$(COMPACT_DIR)/p3p_ransac.scandef \
	  SCAN_DIR=$(COMPACT_CHECKS)/scan
	$(MAKE) regfile-report REGFILE_DB=$(COMPACT_DIR)/final.odb REGFILE_PARASITICS=$(COMPACT_SIGNOFF_DIR)/parasitics \
	  REGFILE_NETLIST=$(COMPACT_NETLIST) REGFILE_REPORT=$(COMPACT_CHECKS)/regfile_report.txt
	$(MAKE) clock-tree-report CLOCK_TREE_DB=$(COMPACT_DIR)/final.odb \
	  CLOCK_TREE_PARASITICS=$(COMPACT_SIGNOFF_DIR)/parasitics CLOCK_TREE_REPORT=$(COMPACT_CHECKS)/clock_tree_report.txt
	$(MAKE) clock-trace CLOCK_TRACE_DB=$(COMPACT_DIR)/final.odb CLOCK_TRACE_PARASITICS=$(COMPACT_SIGNOFF_DIR)/parasitics \
	  CLOCK_TRACE_REGIONS=$(COMPACT_DIR)/place.def CLOCK_TRACE_REPORT=$(COMPACT_CHECKS)/clock_trace.txt
	$(MAKE) port-clock-report slvt-share $(COMPACT_AS_FLOW)
	$(MAKE) compact-pin-table-check
	$(MAKE) worst-paths WORST_PATHS_DB=$(COMPACT_DIR)/final.odb WORST_PATHS_PARASITICS=$(COMPACT_SIGNOFF_DIR)/parasitics \
	  WORST_PATHS_REPORT=$(COMPACT_CHECKS)/worst_paths.txt
	$(PYTHON) scripts/eco_compare.py --new-layout $(ECO_SIGNOFF_DIR) $(COMPACT_SIGNOFF_DIR) > $(COMPACT_CHECKS)/compare.rst; \
	  status=$$?; cat $(COMPACT_CHECKS)/compare.rst; exit $$status
	$(MAKE) compact-sram-hold

compact-views: $(COMPACT_DIR)/final.odb
	$(MAKE) views $(COMPACT_AS_FLOW) VIEWS_SIGNOFF=$(COMPACT_SIGNOFF_DIR) REGFILE_REPORT=$(COMPACT_CHECKS)/regfile_report.txt
	$(PYTHON) scripts/compare_boundary.py $(ECO_DIR)/views_check $(COMPACT_DIR)/views_check \
	  > $(COMPACT_CHECKS)/boundary_compare.txt; status=$$?; cat $(COMPACT_CHECKS)/boundary_compare.txt; exit $$status
	$(MAKE) compact-lef-check
	$(MAKE) -s compact-boundary-2-0 > $(COMPACT_CHECKS)/boundary_compare_2_0.txt; status=$$?; \
	  cat $(COMPACT_CHECKS)/boundary_compare_2_0.txt; exit $$status

# BOUNDARY AGAINST RELEASE 2.0
# A later release of the derivative keeps the 2.0 outline, pins and netlist. Its abstract
# is held to the committed 2.0 table, and every port whose boundary figure moves by more
# than 20 ps from the committed 2.0 tables is listed.
COMPACT_LEF_TABLE = runs/compact_2_0_lef.txt
COMPACT_BOUNDARY_2_0 = runs/compact_2_0_boundary

.PHONY: compact-lef-check compact-boundary-2-0

compact-lef-check: $(COMPACT_DIR)/final.odb
	$(MAKE) $(COMPACT_DIR)/views/p3p_ransac.lef $(COMPACT_AS_FLOW)
	$(PYTHON) scripts/compare_lef.py $(COMPACT_DIR)/views/p3p_ransac.lef --check $(COMPACT_LEF_TABLE)

compact-boundary-2-0: $(COMPACT_DIR)/final.odb
	$(MAKE) $(COMPACT_DIR)/views_check/boundary_ss.tsv $(COMPACT_DIR)/views_check/boundary_ff.tsv $(COMPACT_AS_FLOW) \
	  VIEWS_SIGNOFF=$(COMPACT_SIGNOFF_DIR)
	$(PYTHON) scripts/compare_boundary.py $(COMPACT_BOUNDARY_2_0) $(COMPACT_DIR)/views_check --ports 20

# DATABASES OF THE LEVELS
# Each release is signed off on its own database, so each rebuild must equal the one
# that was signed off. runs/final_def_digest.txt holds the digests of the final DEFs from
# a clean build, one line per level, written by make def-digest. Only the delivered
# level is built from this commit; the lines of the earlier releases, each built from
# its release commit, are kept as they stand.
.PHONY: def-digest def-digest-check
DIGEST_DEFS = 3.3:$(GHZ_DIR)/final.def
DIGEST_KEPT = 1.0 1.1 2.1 3.1 3.2 2.0 3.0

def-digest: $(GHZ_DIR)/final.def
	{ echo "# Generated by make def-digest from a clean build of the levels; make def-digest-check compares each rebuild."; \
	  for entry in $(DIGEST_DEFS); do \
	    echo "$$(sha256sum < $${entry#*:} | cut -d' ' -f1)  $${entry%%:*}"; \
	  done; \
	  for level in $(DIGEST_KEPT); do \
	    awk -v level=$$level '$$2 == level' runs/final_def_digest.txt | grep . || exit 1; \
	  done; } > runs/final_def_digest.new && mv runs/final_def_digest.new runs/final_def_digest.txt

DIGEST_LEVEL ?= 3.3
DIGEST_DEF ?= $(patsubst $(DIGEST_LEVEL):%,%,$(filter $(DIGEST_LEVEL):%,$(DIGEST_DEFS)))

def-digest-check: $(DIGEST_DEF)
	@test -n "$(DIGEST_DEF)" || { echo "FAIL no final DEF for level '$(DIGEST_LEVEL)'"; exit 1; }
	@digest=$$(sha256sum < $(DIGEST_DEF) | cut -d' ' -f1); \
	committed=$$(awk '$$2 == "$(DIGEST_LEVEL)" { print $$1 }' runs/final_def_digest.txt); \
	if [ -n "$$committed" ] && [ "$$digest" = "$$committed" ]; then \
	  echo "PASS $(DIGEST_LEVEL) final DEF equals the committed digest $$digest"; \
	else echo "FAIL $(DIGEST_LEVEL) final DEF $$digest, committed digest '$$committed'"; exit 1; fi

# EQUIVALENCE OF THE PLACED NETLIST
# The 1.0 target, with the 1.1 RTL and the hints of its synthesis.
.PHONY: compact-equiv
compact-equiv: $(COMPACT_DIR)/place.odb
	$(MAKE) equiv FLOW_DIR=$(COMPACT_DIR) LIB_DIR=$(LIB_DIR) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_HINTS=$(realpath $(ECO_DIR))/synth/stages \
	  -o $(COMPACT_DIR)/place.odb

# One run of the SRAM input report, for the script tests.
.PHONY: compact-sram-hold-one
compact-sram-hold-one:
	SRAM_HOLD_DB=$(SRAM_HOLD_TEST_DB) SRAM_HOLD_LABEL=test SRAM_HOLD_REPORT=$(COMPACT_CHECKS)/sram_hold_test.txt $(SRAM_HOLD_RUN)

# EARLY STATIC IR DROP OF THE DENSER LAYOUT
# The 1.1 sign-off's workload run has the same netlist, so its activities stand in for
# the probabilistic ones. An empty COMPACT_EARLY_ACTIVITY goes back to those.
COMPACT_EARLY_ACTIVITY ?= $(ECO_SIGNOFF_DIR)/activity/activity.tcl

.PHONY: compact-early-ir
compact-early-ir: $(COMPACT_DIR)/place.odb
	EARLY_IR_ACTIVITY=$(COMPACT_EARLY_ACTIVITY) $(COMPACT_RUN) flow/early_ir.tcl > $(COMPACT_DIR)/early_ir.log 2>&1 || (tail -20 $(COMPACT_DIR)/early_ir.log; exit 1)
	$(PNR_IR_SUMMARY) $(COMPACT_DIR)/early_ir.log | tee $(COMPACT_DIR)/early_ir.txt

# LAYOUT PICTURE
.PHONY: compact-picture
compact-picture: $(COMPACT_DIR)/final.odb
	mkdir -p $(COMPACT_CHECKS)
	FLOW_DIR=$(COMPACT_DIR) PICTURE=$(COMPACT_CHECKS)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/compact/picture.tcl > $(COMPACT_CHECKS)/picture.log 2>&1
	test -s $(COMPACT_CHECKS)/layout.png

# DENSITY AND CONGESTION MAPS OF THE EAST REGION
# The layout tool's database is written as DEF, and OpenROAD's viewer draws the
# placement density and, after a global route of its own with the route stage's
# settings, the routing congestion. The five worst tiles of each map are listed.
COMPACT_EAST = --x-min 98.31 --x-max 170.586

.PHONY: compact-maps
compact-maps: $(COMPACT_DIR)/route.odb
	$(COMPACT_RUN) flow/compact/global_route_def.tcl > $(COMPACT_BACK)/global_route_def.log 2>&1 || \
	  (tail -20 $(COMPACT_BACK)/global_route_def.log; exit 1)
	FLOW_DIR=$(COMPACT_DIR) QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) openroad -gui -no_init -exit \
	  flow/compact/maps.tcl > $(COMPACT_BACK)/maps.log 2>&1 || (tail -20 $(COMPACT_BACK)/maps.log; exit 1)
	$(PYTHON) scripts/heatmap_tiles.py $(COMPACT_BACK)/density.csv $(COMPACT_EAST)
	$(PYTHON) scripts/heatmap_tiles.py $(COMPACT_BACK)/congestion.csv $(COMPACT_EAST)
