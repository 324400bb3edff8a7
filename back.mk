# CLOCK TREE, ROUTING AND FINISHING

BACK_DIR ?= build/back
BACK_CORNERS ?= ss ff
SHIFT_SDC ?= constraints/shift.sdc
CORNER_LIBS_SS = $(FLOW_LIBS)
CORNER_LIBS_TT = $(subst _SS_,_TT_,$(FLOW_LIBS))
CORNER_LIBS_FF = $(subst _SS_,_FF_,$(FLOW_LIBS))
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
           $(if $(filter SLVT,$(FLOW_VTS)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)
export BACK_DIR BACK_CORNERS SHIFT_SDC CORNER_LIBS_SS CORNER_LIBS_TT CORNER_LIBS_FF

BACK_SCRIPTS = flow/settings.tcl flow/back_settings.tcl flow/corners.tcl
BACK_LIBS = $(CORNER_LIBS_FF) $(CORNER_LIBS_TT)

.PHONY: cts route final gds final-picture port-clock-report clock-tree-report worst-paths slvt-share clock-trace

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
final-picture: $(BACK_DIR)/final.png

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(call sums,$(SHIFT_SDC) flow/cts.tcl flow/scan_lib.tcl $(BACK_SCRIPTS)) $(BACK_LIBS)
	mkdir -p $(BACK_DIR)
	$(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; exit 1)
	$(PNR_LOG_CHECK) $(FLOW_DIR)/cts.log

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb $(call sums,flow/route.tcl $(BACK_SCRIPTS)) $(BACK_LIBS)
	mkdir -p $(BACK_DIR)
	$(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route.log; exit 1)
	$(PNR_LOG_CHECK) $(FLOW_DIR)/route.log

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/route.odb $(call sums,flow/finish.tcl $(BACK_SCRIPTS)) $(BACK_LIBS)
	$(PNR_RUN) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || (tail -20 $(FLOW_DIR)/finish.log; exit 1)
	$(PNR_LOG_CHECK) $(FLOW_DIR)/finish.log

# The cells keep their drawn layouts as instances. The platform has no layout for the
# SRAMs, which stay LEF abstracts. The merge takes the final DEF of the folder given,
# which the ECO's GDS uses too.
gds_merge = klayout -zz -r flow/gds.py -rd def_file=$(1)/final.def \
  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(or $(3),$(FLOW_LEFS))" \
  -rd gds_files="$(or $(2),$(CELL_GDS))" -rd out=$@ > $(1)/gds.log 2>&1 || (tail -20 $(1)/gds.log; exit 1)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(call sums,flow/gds.py)
	$(call gds_merge,$(FLOW_DIR))

$(BACK_DIR)/final.png: $(FLOW_DIR)/final.odb $(call sums,flow/final_picture.tcl)
	mkdir -p $(BACK_DIR)
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/final_picture.tcl > $(BACK_DIR)/picture.log 2>&1

# OWN CHECKS
# Port registers against the mean clock arrival, one corner a session.
port-clock-report: $(FLOW_DIR)/final.odb scripts/port_clock_report.tcl
	@for corner in ss tt ff; do \
	  BACK_CORNERS=$$corner PORT_CLOCK_DB=$(FLOW_DIR)/final.odb \
	    $(PNR_RUN) scripts/port_clock_report.tcl > $(BACK_DIR)/port_clock_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(port|mean|worst|FAIL|PASS)' $(BACK_DIR)/port_clock_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Insertion delay and skew of the registers by clock, with the SRAM clock pins apart, on
# the sign-off extraction. clk is also timed without the constraints' driving cell, so
# constraints that set none on clk fail the report. CLOCK_TREE_PARASITICS may name
# another run's parasitics.
# Other constraints go in CLOCK_TREE_SDC, never FLOW_SDC, which would rebuild the flow
# under the database that the parasitics were extracted from.
CLOCK_TREE_DB ?= $(FLOW_DIR)/final.odb
CLOCK_TREE_PARASITICS ?= build/signoff/p3p_ransac/parasitics
CLOCK_TREE_SDC ?= $(FLOW_SDC)
CLOCK_TREE_REPORT ?= build/checks/clock_tree_report.txt
CLOCK_TREE_PART = $(basename $(CLOCK_TREE_REPORT))

clock-tree-report: $(CLOCK_TREE_DB) scripts/clock_tree_report.tcl scripts/clock_sinks.tcl scripts/annotation.tcl
	@mkdir -p $(dir $(CLOCK_TREE_REPORT))
	@rm -f $(CLOCK_TREE_REPORT)
	@for corner in SS FF; do \
	  part=$(CLOCK_TREE_PART)_$$corner; \
	  BACK_CORNERS=$$(echo $$corner | tr A-Z a-z) FLOW_SDC=$(CLOCK_TREE_SDC) CLOCK_TREE_DB=$(CLOCK_TREE_DB) \
	  CLOCK_TREE_SPEF=$(CLOCK_TREE_PARASITICS)/$$corner.spef CLOCK_TREE_REPORT=$$part.txt \
	    $(PNR_RUN) scripts/clock_tree_report.tcl > $$part.log 2>&1 || { \
	    grep -h '^FAIL' $$part.log || { echo "FAIL: clock tree report stopped at $$corner"; tail -5 $$part.log; }; \
	    exit 1; }; \
	  cat $$part.txt >> $(CLOCK_TREE_REPORT); \
	done
	@cat $(CLOCK_TREE_REPORT)

# Five worst setup paths at SS and hold paths at FF of the functional mode, each on its
# own endpoint, with logic depth and wire share, on the sign-off extraction.
# WORST_PATHS_DB and WORST_PATHS_PARASITICS may name another run's database and parasitics.
WORST_PATHS_DB ?= $(FLOW_DIR)/final.odb
WORST_PATHS_PARASITICS ?= build/signoff/p3p_ransac/parasitics
WORST_PATHS_REPORT ?= build/checks/worst_paths.txt
WORST_PATHS_PART = $(basename $(WORST_PATHS_REPORT))
# The 1 GHz grade names its delivered netlist and OpenSTA, as sign-off times it.
WORST_PATHS_NETLIST ?=
WORST_PATHS_RUN ?= $(PNR_RUN)

worst-paths: $(WORST_PATHS_DB) $(CORNER_LIBS_SS) $(CORNER_LIBS_FF) scripts/worst_paths.tcl scripts/annotation.tcl
	@mkdir -p $(dir $(WORST_PATHS_REPORT))
	@rm -f $(WORST_PATHS_REPORT)
	@for run in SS:setup FF:hold; do \
	  corner=$${run%%:*}; check=$${run#*:}; part=$(WORST_PATHS_PART)_$$corner; \
	  BACK_CORNERS=$$(echo $$corner | tr A-Z a-z) WORST_PATHS_CHECK=$$check WORST_PATHS_DB=$(WORST_PATHS_DB) \
	  WORST_PATHS_SPEF=$(WORST_PATHS_PARASITICS)/$$corner.spef WORST_PATHS_REPORT=$$part.txt \
	  WORST_PATHS_NETLIST=$(WORST_PATHS_NETLIST) \
	    $(WORST_PATHS_RUN) scripts/worst_paths.tcl > $$part.log 2>&1 || { \
	    grep -h '^FAIL' $$part.log || { echo "FAIL: worst paths stopped at $$corner"; tail -5 $$part.log; }; \
	    exit 1; }; \
	  cat $$part.txt >> $(WORST_PATHS_REPORT); \
	done
	@cat $(WORST_PATHS_REPORT)

# Skew of clk by unit, place and tree depth, and the worst setup paths traced clock
# pin by clock pin to the last tree cell that launch and capture share, at SS on the
# sign-off extraction.
CLOCK_TRACE_DB ?= $(FLOW_DIR)/final.odb
CLOCK_TRACE_PARASITICS ?= build/signoff/p3p_ransac/parasitics
CLOCK_TRACE_REPORT ?= build/checks/clock_trace.txt
CLOCK_TRACE_REGIONS ?=

clock-trace: $(CLOCK_TRACE_DB) $(CORNER_LIBS_SS) scripts/clock_trace.tcl scripts/annotation.tcl
	@mkdir -p $(dir $(CLOCK_TRACE_REPORT))
	@rm -f $(CLOCK_TRACE_REPORT)
	@BACK_CORNERS=ss CLOCK_TRACE_DB=$(CLOCK_TRACE_DB) CLOCK_TRACE_SPEF=$(CLOCK_TRACE_PARASITICS)/SS.spef \
	  CLOCK_TRACE_REGIONS=$(CLOCK_TRACE_REGIONS) \
	  CLOCK_TRACE_REPORT=$(CLOCK_TRACE_REPORT) $(PNR_RUN) scripts/clock_trace.tcl > $(basename $(CLOCK_TRACE_REPORT)).log 2>&1 || { \
	  grep -h '^FAIL' $(basename $(CLOCK_TRACE_REPORT)).log || { echo "FAIL: clock trace stopped"; \
	  tail -5 $(basename $(CLOCK_TRACE_REPORT)).log; }; exit 1; }
	@cat $(CLOCK_TRACE_REPORT)

slvt-share: $(FLOW_DIR)/final.odb scripts/slvt_share.py
	python3 scripts/slvt_share.py $(FLOW_DIR)/final.def
