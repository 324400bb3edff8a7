# HAND-OFF VIEWS
# Built from the finished database into $(VIEWS_DIR), after flow.mk and back.mk.

VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_CORNERS ?= ss tt ff
VIEWS_MODES = func shift
VIEWS_SCRIPTS = $(call sums,flow/settings.tcl flow/back_settings.tcl flow/corners.tcl)

VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/p3p_ransac_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/p3p_ransac_$(corner).spef)
VIEWS_SDC_NAMES = $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_CORNERS)))
VIEWS_SDCS = $(foreach name,$(VIEWS_SDC_NAMES),$(VIEWS_DIR)/sdc/p3p_ransac_$(name).sdc)
VIEWS_ARRIVAL_DIR = $(VIEWS_DIR)/arrival
VIEWS_ARRIVALS = $(foreach name,$(VIEWS_SDC_NAMES),$(VIEWS_ARRIVAL_DIR)/$(name).tsv)
VIEWS_FILES = $(VIEWS_DIR)/p3p_ransac.gds $(VIEWS_DIR)/p3p_ransac.lef $(VIEWS_DIR)/p3p_ransac.v \
              $(VIEWS_DIR)/p3p_ransac.pg.v $(VIEWS_DIR)/p3p_ransac.scandef $(VIEWS_DIR)/p3p_ransac_scan.txt \
              $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_DIR)/p3p_ransac_regfile_report.txt

# The delivered views are timed as an integrator would and compared with this sign-off run.
VIEWS_SIGNOFF ?= build/signoff/p3p_ransac
VIEWS_TIMING_CORNERS = ss ff
VIEWS_TIMING_RUN ?= $(PNR_RUN)
VIEWS_TIMING_DIR ?= $(VIEWS_DIR)/timing
VIEWS_TIMING_SDC_DIR ?= $(VIEWS_DIR)/sdc
VIEWS_TIMING_TABLES = $(foreach corner,$(VIEWS_TIMING_CORNERS),$(VIEWS_TIMING_DIR)/func_$(corner).tsv)
VIEWS_CHECK_DIR ?= $(FLOW_DIR)/views_check

.PHONY: views check-views check-views-timing
VIEWS_CHECK = python3 scripts/check_views.py $(VIEWS_DIR) --corners $(VIEWS_CORNERS) --modes $(VIEWS_SDC_NAMES) \
              --def $(FLOW_DIR)/final.def --checks $(VIEWS_CHECK_DIR)

VIEWS_TIMING_CHECK = python3 scripts/check_views_timing.py --timing $(VIEWS_TIMING_DIR) \
  --arrival $(VIEWS_ARRIVAL_DIR) --signoff $(VIEWS_SIGNOFF) --corners $(VIEWS_TIMING_CORNERS)

views: $(VIEWS_FILES) $(VIEWS_TIMING_TABLES)
	$(VIEWS_CHECK)
	$(VIEWS_TIMING_CHECK)

check-views:
	$(VIEWS_CHECK)

# LAYOUT, ABSTRACT AND NETLISTS
$(VIEWS_DIR)/p3p_ransac.gds: $(call sums,$(FLOW_DIR)/final.gds)
	mkdir -p $(@D)
	cp $(FLOW_DIR)/final.gds $@

$(FLOW_DIR)/p3p_ransac.scandef: $(FLOW_DIR)/place.odb ;

$(VIEWS_DIR)/p3p_ransac.scandef: $(call sums,$(FLOW_DIR)/p3p_ransac.scandef)
	mkdir -p $(@D)
	cp $(FLOW_DIR)/p3p_ransac.scandef $@

VIEWS_SCRIPT ?= flow/views.tcl

$(VIEWS_DIR)/p3p_ransac.lef $(VIEWS_DIR)/p3p_ransac.v $(VIEWS_DIR)/p3p_ransac.pg.v &: \
    $(call sums,$(FLOW_DIR)/final.odb) $(VIEWS_SCRIPTS) $(call sums,$(VIEWS_SCRIPT))
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) BACK_CORNERS=ss $(PNR_RUN) $(VIEWS_SCRIPT) > $(VIEWS_DIR)/views.log 2>&1 || \
	  (tail -20 $(VIEWS_DIR)/views.log; exit 1)
	$(PNR_LOG_CHECK) $(VIEWS_DIR)/views.log

# The register-file report goes with the views as a document of its own. It names the
# commit, the database and the parasitics it was made from.
$(VIEWS_DIR)/p3p_ransac_regfile_report.txt: $(REGFILE_REPORT)
	mkdir -p $(@D)
	cp $< $@

# The chains as a table for the integrator: ports, clock, length and order, with the
# value each flop holds against the bit shifted in.
$(VIEWS_DIR)/p3p_ransac_scan.txt: $(VIEWS_DIR)/p3p_ransac.scandef $(VIEWS_DIR)/p3p_ransac.v \
    $(call sums,scripts/scan_view.py scripts/scan_shift/make_bench.py)
	python3 scripts/scan_view.py --scandef $(VIEWS_DIR)/p3p_ransac.scandef --netlist $(VIEWS_DIR)/p3p_ransac.v --out $@

# ABSTRACT READ
# A session that holds only the platform's technology LEF reads the abstract, and the
# views check fails on any warning or error in its log after that point.
VIEWS_TECH_LEF = $(filter %tech_1x_201209.lef,$(FLOW_LEFS))

$(VIEWS_CHECK_DIR)/abstract.log: $(VIEWS_DIR)/p3p_ransac.lef $(call sums,scripts/read_abstract.tcl)
	mkdir -p $(@D)
	TECH_LEF=$(VIEWS_TECH_LEF) ABSTRACT_LEF=$< ABSTRACT_CELL=p3p_ransac $(PNR_RUN) scripts/read_abstract.tcl \
	  > $@ 2>&1 || (tail -5 $@; exit 1)

# CONSTRAINTS BY MODE
# The project constraints take their port delays from the layout's mean register clock
# arrival in the timer session. The delivered ones stand alone, one file for each mode
# and corner, with that corner's mean arrival folded into numbers against the clock ports.
VIEWS_ARRIVAL_SCRIPTS = $(call sums,flow/settings.tcl flow/corners.tcl flow/views_arrival.tcl)

# The comparison below reads the arrival tables again, so make must keep them.
.SECONDARY: $(VIEWS_ARRIVALS)

views_arrival = mkdir -p $(@D) && \
  BACK_CORNERS=$* ARRIVAL_SDC=$(1) ARRIVAL_SPEF=$(VIEWS_DIR)/spef/p3p_ransac_$*.spef ARRIVAL_TABLE=$@ \
    $(PNR_RUN) flow/views_arrival.tcl > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

$(VIEWS_ARRIVAL_DIR)/func_%.tsv: $(call sums,$(FLOW_DIR)/final.odb) $(VIEWS_DIR)/spef/p3p_ransac_%.spef \
    $(call sums,$(FLOW_SDC)) $(VIEWS_ARRIVAL_SCRIPTS)
	$(call views_arrival,$(FLOW_SDC))
	$(PNR_LOG_CHECK) $(@:.tsv=.log)

$(VIEWS_ARRIVAL_DIR)/shift_%.tsv: $(call sums,$(FLOW_DIR)/final.odb) $(VIEWS_DIR)/spef/p3p_ransac_%.spef \
    $(call sums,$(SHIFT_SDC)) $(VIEWS_ARRIVAL_SCRIPTS)
	$(call views_arrival,$(SHIFT_SDC))
	$(PNR_LOG_CHECK) $(@:.tsv=.log)

$(VIEWS_DIR)/sdc/p3p_ransac_func_%.sdc: $(VIEWS_ARRIVAL_DIR)/func_%.tsv $(call sums,$(FLOW_SDC) scripts/deliver_sdc.py)
	mkdir -p $(@D)
	python3 scripts/deliver_sdc.py $(FLOW_SDC) $< -o $@

$(VIEWS_DIR)/sdc/p3p_ransac_shift_%.sdc: $(VIEWS_ARRIVAL_DIR)/shift_%.tsv $(call sums,$(SHIFT_SDC) scripts/deliver_sdc.py)
	mkdir -p $(@D)
	python3 scripts/deliver_sdc.py $(SHIFT_SDC) $< -o $@

# TIMING OF THE DELIVERED VIEWS
# The functional mode is timed at ss and ff as an integrator would, from the kit's
# Liberty and the delivered netlist, parasitics and constraints alone, and compared
# with the sign-off run's reports.
corner_libs = $(CORNER_LIBS_$(call corner_name,$(1)))

views_timing = mkdir -p $(@D) && \
  TIMING_LIBS="$(call corner_libs,$*)" TIMING_NETLIST=$(VIEWS_DIR)/p3p_ransac.v \
  TIMING_SPEF=$(VIEWS_DIR)/spef/p3p_ransac_$*.spef TIMING_SDC=$(VIEWS_TIMING_SDC_DIR)/p3p_ransac_$(1)_$*.sdc \
  TIMING_TABLE=$@ $(VIEWS_TIMING_RUN) scripts/views_timing.tcl > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

$(VIEWS_TIMING_DIR)/func_%.tsv: $(VIEWS_DIR)/p3p_ransac.v $(VIEWS_DIR)/spef/p3p_ransac_%.spef \
    $(VIEWS_TIMING_SDC_DIR)/p3p_ransac_func_%.sdc $(call sums,scripts/views_timing.tcl) $(CORNER_LIBS_SS) $(BACK_LIBS)
	$(call views_timing,func)
	$(PNR_LOG_CHECK) $(@:.tsv=.log)

# The shift mode's tables are made only for the comparison of ends between releases.
$(VIEWS_TIMING_DIR)/shift_%.tsv: $(VIEWS_DIR)/p3p_ransac.v $(VIEWS_DIR)/spef/p3p_ransac_%.spef \
    $(VIEWS_TIMING_SDC_DIR)/p3p_ransac_shift_%.sdc $(call sums,scripts/views_timing.tcl) $(CORNER_LIBS_SS) $(BACK_LIBS)
	$(call views_timing,shift)
	$(PNR_LOG_CHECK) $(@:.tsv=.log)

check-views-timing: $(VIEWS_TIMING_TABLES)
	$(VIEWS_TIMING_CHECK)

# TIMING MODELS AND PARASITICS
# write_timing_model counts the input driving cell into every arc, so the models are
# written from a copy of the functional constraints without set_driving_cell. The copy
# fails when the constraints no longer hold that line. Each corner has a session of its
# own, because with several corners loaded a model can get the slow clock-to-output.
VIEWS_SDC = $(VIEWS_DIR)/model.sdc

$(VIEWS_SDC): $(call sums,$(FLOW_SDC))
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $(FLOW_SDC)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $@

# The parasitics are the sign-off run's extraction of each corner. The layout tool's
# own extraction read 7.8% more wire capacitance, so views built from it would not be
# the layout that was signed off. The platform ships one set of extraction rules, so
# every corner holds the same extraction.
corner_name = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

define corner_parasitics
$(VIEWS_DIR)/spef/p3p_ransac_$(1).spef: $(VIEWS_SIGNOFF)/parasitics/$(call corner_name,$(1)).spef
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call corner_parasitics,$(corner))))

$(VIEWS_DIR)/lib/p3p_ransac_%.lib: $(call sums,$(FLOW_DIR)/final.odb) $(VIEWS_DIR)/spef/p3p_ransac_%.spef $(VIEWS_SDC) \
    $(VIEWS_SCRIPTS) $(call sums,flow/views_corner.tcl) $(CORNER_LIBS_SS) $(BACK_LIBS)
	mkdir -p $(@D)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) BACK_CORNERS=$* $(PNR_RUN) flow/views_corner.tcl \
	  > $(VIEWS_DIR)/views_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/views_$*.log; exit 1)
	$(PNR_LOG_CHECK) $(VIEWS_DIR)/views_$*.log

# BOUNDARY TIMING
# The full timer on the routed database with each corner's delivered parasitics, at
# the conditions the views check reads the model at. It takes the model's constraints
# without the port delays and sets its own.
VIEWS_CHECK_INPUTS = $(VIEWS_CHECK_DIR)/abstract.log \
                     $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/boundary_$(corner).tsv)

$(VIEWS_CHECK_DIR)/boundary_%.tsv: $(call sums,$(FLOW_DIR)/final.odb) $(VIEWS_DIR)/spef/p3p_ransac_%.spef $(VIEWS_SDC) \
    $(VIEWS_SCRIPTS) $(call sums,scripts/boundary_timing.tcl) $(CORNER_LIBS_SS) $(BACK_LIBS)
	mkdir -p $(@D)
	BACK_CORNERS=$* BOUNDARY_SPEF=$(VIEWS_DIR)/spef/p3p_ransac_$*.spef BOUNDARY_SDC=$(VIEWS_SDC) BOUNDARY_REPORT=$@ \
	  $(PNR_RUN) scripts/boundary_timing.tcl > $(VIEWS_CHECK_DIR)/boundary_$*.log 2>&1 || \
	  (tail -20 $(VIEWS_CHECK_DIR)/boundary_$*.log; exit 1)
	$(PNR_LOG_CHECK) $(VIEWS_CHECK_DIR)/boundary_$*.log

views: $(VIEWS_CHECK_INPUTS)
