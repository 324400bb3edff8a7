# IMPLEMENTATION FLOW THROUGH GLOBAL PLACEMENT

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
LANES ?= 3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The RTL list is the design description's, so that synthesis and sign-off read the
# same files in the same order.
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC ?= constraints/func.sdc

# LIBRARIES
# Slow corner, LVT cells first. SLVT may be added (FLOW_VTS = LVT SLVT) where paths
# need it. Unzipped copies are made at run time and never committed.
FLOW_VTS ?= LVT
LIB_SOURCE = $(PLATFORM_DIR)/lib/NLDM
LIB_DIR = $(FLOW_DIR)/lib
vt_cell_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
                 $(LIB_SOURCE)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LIBS = $(call vt_cell_libs,$(FLOW_VTS))
MACRO_LIBS = $(LIB_SOURCE)/fakeram_256x64.lib $(LIB_SOURCE)/fakeram_256x128.lib
FLOW_LIBS = $(CELL_LIBS) $(MACRO_LIBS)
FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(if $(filter SLVT,$(FLOW_VTS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(LIB_DIR)/%.lib: $(LIB_SOURCE)/%.lib.gz
	mkdir -p $(LIB_DIR)
	gunzip -c $< > $@

FLOW_NETLIST = $(FLOW_DIR)/synth/p3p_ransac.v
export FLOW_DIR FLOW_THREADS LANES PLATFORM_DIR FLOW_SDC FLOW_LIBS FLOW_LEFS FLOW_NETLIST

comma = ,
include tools/tools.mk

.PHONY: synth floorplan place FORCE
.DELETE_ON_ERROR:

# CONTENT STAMPS
# Stages depend on checksums of the project's files and of earlier stages' results, so
# that a stage is redone when an input's content changes and not when only its date does.
sums = $(addprefix $(FLOW_DIR)/sums/,$(addsuffix .sum,$(1)))

$(FLOW_DIR)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $* | cut -d' ' -f1); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo $$sum > $@

FORCE:

# A stamp of a result waits for the stage that makes it.
$(call sums,$(FLOW_NETLIST)): $(FLOW_NETLIST)

synth: $(FLOW_NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb

$(FLOW_NETLIST): $(call sums,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl) $(FLOW_LIBS)
	mkdir -p $(FLOW_DIR)/synth
	$(SYNTH_RUN) > $(FLOW_DIR)/synth/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/synth/synth.log; exit 1)
	$(COUNT_RUN) > $(FLOW_DIR)/synth/cells.txt

$(FLOW_DIR)/floorplan.odb: $(call sums,$(FLOW_NETLIST) $(FLOW_SDC) flow/settings.tcl flow/read_design.tcl \
                             flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_lib.tcl \
                             flow/scan_swap.tcl)
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)
	$(PNR_LOG_CHECK) $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/floorplan.odb $(call sums,flow/place.tcl flow/scan_stitch.tcl)
	$(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; exit 1)
	$(PNR_LOG_CHECK) $(FLOW_DIR)/place.log

# LAYOUT PICTURE
.PHONY: picture
picture: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan
check-floorplan: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def --scandef $(FLOW_DIR)/p3p_ransac.scandef \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(FLOW_LEFS)))

# EARLY STATIC IR DROP
# The 1.0 estimate was made before any workload run, so it keeps the probabilistic
# activities whatever the caller's environment names.
.PHONY: early-ir
early-ir: $(FLOW_DIR)/place.odb
	EARLY_IR_ACTIVITY= $(PNR_RUN) flow/early_ir.tcl > $(FLOW_DIR)/early_ir.log 2>&1 || (tail -20 $(FLOW_DIR)/early_ir.log; exit 1)
	$(PNR_IR_SUMMARY) $(FLOW_DIR)/early_ir.log | tee $(FLOW_DIR)/early_ir.txt
