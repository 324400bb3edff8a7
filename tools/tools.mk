# SYNTHESIS AND LAYOUT

SYNTH_LIBS = $(CELL_LIBS) $(MACRO_LIBS)
export SYNTH_LIBS
SYNTH_RUN = SYNTH_OUT=$(FLOW_DIR)/synth SYNTH_SDC=$(FLOW_SDC) SYNTH_RTL="$(RTL_FILES)" \
            taskset -c $(FLOW_CPUS) gatesyn tools/synth.tcl
ECO_SYNTH_RUN = SYNTH_OUT=$(ECO_DIR)/synth SYNTH_SDC=$(FLOW_SDC) SYNTH_RTL="$(ECO_RTL_FILES)" \
                taskset -c $(FLOW_CPUS) gatesyn tools/synth.tcl
GHZ_SYNTH_RUN = SYNTH_OUT=$(GHZ_DIR)/synth SYNTH_SDC=$(GHZ_SDC) SYNTH_RTL="$(GHZ_RTL_FILES)" \
                taskset -c $(FLOW_CPUS) gatesyn tools/synth.tcl
MASK_SYNTH_RUN = SYNTH_OUT=$(MASK_DIR)/synth SYNTH_SDC=$(GHZ_SDC) SYNTH_RTL="$(MASK_RTL_FILES)" \
                 taskset -c $(FLOW_CPUS) gatesyn tools/synth.tcl
COUNT_RUN = gatesyn counts $(addprefix --lib ,$(SYNTH_LIBS)) --top p3p_ransac $(FLOW_NETLIST)
GHZ_COUNT_RUN = gatesyn counts $(addprefix --lib ,$(SYNTH_LIBS)) --top p3p_ransac $(GHZ_NETLIST)
PNR_RUN = taskset -c $(FLOW_CPUS) laypnr -exit

# A constraint that names nothing is only a warning in the layout tool, so its log is
# searched for these and the stage fails on any. OpenSTA prints the same numbers
# without the prefix.
PNR_LOG_CHECK = ! grep -E 'STA-036[0-9]|STA-0473|(Warning|Error) (36[0-9]|473):'
PNR_IR_SUMMARY = grep -E '^(Net|Worstcase IR drop|Percentage drop)'

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Scan is compared in the
# functional mode, with the scan outputs taken off both sides.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
EQUIV_HINTS ?= $(realpath $(FLOW_DIR))/synth/stages
EQUIV_LIBS = $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),$(realpath $(lib)))

.PHONY: equiv
equiv: $(FLOW_DIR)/place.odb
	test -n "$(realpath $(FLOW_DIR))"
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top p3p_ransac $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/drop_port.py $(FLOW_DIR)/place.v scan_out > $(EQUIV_DIR)/in/net.v
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'p3p_ransac'" "verilog_design2_top: 'p3p_ransac'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk', 'hclk']" \
	  "control_rule: off" "constants: {scan_en: 0}" "budget_wall_s: 1800" "threads: $(FLOW_THREADS)" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_L]" \
	  "hints: ['$(EQUIV_HINTS)']" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && taskset -c $(FLOW_CPUS) eqcheck --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status

# WORKLOAD CYCLE TRACE
# The simulator runs the bench with the trace monitor as a second top.
CYCLE_TRACE_SIMULATE = timeout 600 poppy sim --top p3p_ransac_tb --top cycle_trace_monitor --seed 1 --threads 1 -f

# TIMING OF THE DELIVERED VIEWS
# The 1 GHz grade's views are timed in OpenSTA, the timer of sign-off: the layout tool's
# timer read the B1 arc of AO33x2 6.4 ps slower at the same slew and load (run r27).
STA_RUN = taskset -c $(FLOW_CPUS) sta -no_splash -exit
