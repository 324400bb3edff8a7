# HAND-OFF VIEWS
# Built from the finished database into $(VIEWS_DIR), after flow.mk and back.mk.

VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_CORNERS ?= ss tt ff
VIEWS_MODES = func shift
VIEWS_SCRIPTS = $(call sums,flow/settings.tcl flow/back_settings.tcl flow/corners.tcl)

VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/p3p_ransac_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/p3p_ransac_$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/p3p_ransac_$(mode).sdc)
VIEWS_FILES = $(VIEWS_DIR)/p3p_ransac.gds $(VIEWS_DIR)/p3p_ransac.lef $(VIEWS_DIR)/p3p_ransac.v \
              $(VIEWS_DIR)/p3p_ransac.pg.v $(VIEWS_DIR)/p3p_ransac.scandef \
              $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)

.PHONY: views check-views
VIEWS_CHECK = python3 scripts/check_views.py $(VIEWS_DIR) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES)

views: $(VIEWS_FILES)
	$(VIEWS_CHECK)

check-views:
	$(VIEWS_CHECK)

# LAYOUT, ABSTRACT AND NETLISTS
$(VIEWS_DIR)/p3p_ransac.gds: $(FLOW_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/p3p_ransac.scandef: $(FLOW_DIR)/place.odb ;

$(VIEWS_DIR)/p3p_ransac.scandef: $(FLOW_DIR)/p3p_ransac.scandef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/p3p_ransac.lef $(VIEWS_DIR)/p3p_ransac.v $(VIEWS_DIR)/p3p_ransac.pg.v &: \
    $(FLOW_DIR)/final.odb $(VIEWS_SCRIPTS) $(call sums,flow/views.tcl)
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) BACK_CORNERS=ss $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || \
	  (tail -20 $(VIEWS_DIR)/views.log; exit 1)
	$(PNR_LOG_CHECK) $(VIEWS_DIR)/views.log

# CONSTRAINTS BY MODE
$(VIEWS_DIR)/sdc/p3p_ransac_func.sdc: $(call sums,$(FLOW_SDC))
	mkdir -p $(@D)
	cp $(FLOW_SDC) $@

$(VIEWS_DIR)/sdc/p3p_ransac_shift.sdc: $(call sums,$(SHIFT_SDC))
	mkdir -p $(@D)
	cp $(SHIFT_SDC) $@

# TIMING MODELS AND PARASITICS
# write_timing_model counts the input driving cell into every arc, so the models are
# written from a copy of the functional constraints without set_driving_cell. The copy
# fails when the constraints no longer hold that line. Each corner has a session of its
# own, because with several corners loaded a model can get the slow clock-to-output.
# The platform ships one set of extraction rules, so the parasitics of every corner are
# the same extraction.
VIEWS_SDC = $(VIEWS_DIR)/model.sdc

$(VIEWS_SDC): $(call sums,$(FLOW_SDC))
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $(FLOW_SDC)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $@

$(VIEWS_DIR)/lib/p3p_ransac_%.lib $(VIEWS_DIR)/spef/p3p_ransac_%.spef: $(FLOW_DIR)/final.odb $(VIEWS_SDC) \
    $(VIEWS_SCRIPTS) $(call sums,flow/views_corner.tcl) $(CORNER_LIBS_SS) $(BACK_LIBS)
	mkdir -p $(VIEWS_DIR)/lib $(VIEWS_DIR)/spef
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) BACK_CORNERS=$* $(PNR_RUN) flow/views_corner.tcl \
	  > $(VIEWS_DIR)/views_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/views_$*.log; exit 1)
	$(PNR_LOG_CHECK) $(VIEWS_DIR)/views_$*.log
