# EQUIVALENCE OF THE METAL-ONLY CHANGE
# The routed 3.2 netlist against the 3.2 RTL. The hints are the stages of the 3.2
# resynthesis, whose register fates are first pointed at the routed netlist: the two
# registers of the change at their spare flops (the register map of the change, read
# on QN inverted), and every other register at its 3.1 instance.
MASK_EQUIV_DIR = $(realpath $(MASK_DIR))/equiv

.PHONY: mask-equiv
mask-equiv: $(MASK_DIR)/final.odb $(MASK_NETLIST) eco/irq_mask/registers.tsv scripts/apply_register_map.py
	test -n "$(realpath $(MASK_DIR))"
	rm -rf $(MASK_EQUIV_DIR) && mkdir -p $(MASK_EQUIV_DIR)/in $(MASK_EQUIV_DIR)/hints
	gatesyn ref --top p3p_ransac $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(MASK_EQUIV_DIR)/findings.txt -o $(MASK_EQUIV_DIR)/in/ref.v $(MASK_RTL_FILES)
	python3 tools/drop_port.py $(MASK_DIR)/final.v scan_out > $(MASK_EQUIV_DIR)/in/net.v
	cp $(MASK_DIR)/synth/stages/* $(MASK_EQUIV_DIR)/hints/
	$(PYTHON) scripts/apply_register_map.py $(MASK_DIR)/synth/stages/ladder.txt --netlist $(MASK_DIR)/final.v \
	  --registers eco/irq_mask/registers.tsv --used $(MASK_DIR)/used_spares.txt \
	  --output $(MASK_EQUIV_DIR)/hints/ladder.txt
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'p3p_ransac'" "verilog_design2_top: 'p3p_ransac'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(GHZ_LIBS),$(realpath $(lib))))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk', 'hclk']" \
	  "control_rule: off" "constants: {scan_en: 0}" "budget_wall_s: 1800" "threads: $(FLOW_THREADS)" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_L]" "hints: ['$(MASK_EQUIV_DIR)/hints']" > $(MASK_EQUIV_DIR)/job.yaml
	cd $(MASK_EQUIV_DIR) && taskset -c $(FLOW_CPUS) eqcheck --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status
