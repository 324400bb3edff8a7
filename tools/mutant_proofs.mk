# MUTANT PROOFS OF THE 1.1 REGISTER BLOCK
# Two survivors of the register block's draw change only a register that no output can
# show after a reset. Each is proved on the register block seen through the read
# conditions of the top level (tests/cases/mutants/observe_cfg_regs.sv), because the
# proof of the whole top gave no answer within 30 minutes. The control changes a reset
# value that a register read returns, and must be found different.
MUTANT_CASES = tests/cases/mutants
MUTANT_SURVIVORS = job_seed_reset acc_error_reset
MUTANT_CONTROLS = seed_reset_value
MUTANT_NAMES = $(MUTANT_SURVIVORS) $(MUTANT_CONTROLS)
MUTANT_DIR = $(ECO_DIR)/mutant_proofs
MUTANT_UNIT = $(ECO_SRC)/rtl/p3p_pkg.sv $(ECO_SRC)/rtl/cfg_regs.sv $(MUTANT_CASES)/observe_cfg_regs.sv
MUTANT_LIBS = $(foreach lib,$(CELL_LIBS),$(realpath $(lib)))

# Both designs start from rst held for two clk edges, and from then on every output
# must agree at every edge for all inputs. The registers are free, since the mutant of
# job_seed has no reset and cannot be paired with the golden's.
mutant_job = "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v']" \
  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(MUTANT_LIBS))]" \
  "mode: reset" "registers: free" "reset: {rst: 1}" "reset_cycles: 2" "clock: ['clk']" \
  "coarse_cells: true" "budget_wall_s: $(2)" "threads: $(FLOW_THREADS)"
MUTANT_JOB = $(call mutant_job,observe_cfg_regs,600)

.PHONY: eco-mutant-proofs
eco-mutant-proofs: $(ECO_STAMP) $(FLOW_LIBS)
	test -n "$(realpath $(ECO_DIR))"
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	@for name in $(MUTANT_NAMES); do \
	  work=$(realpath $(ECO_DIR))/mutant_proofs/$$name; \
	  mkdir -p $$work/in $$work/rtl; \
	  cp $(MUTANT_UNIT) $$work/rtl/; \
	  expected=$$(case " $(MUTANT_CONTROLS) " in *" $$name "*) echo 1;; *) echo 0;; esac); \
	  if ! gatesyn ref --top observe_cfg_regs $(addprefix --lib ,$(MUTANT_LIBS)) -o $$work/in/ref.v $(MUTANT_UNIT) \
	       > $$work/ref.log 2>&1; then \
	    verdict="FAIL $$name reference, see $$work/ref.log"; \
	  elif ! sed 's|^--- a/rtl/|--- a/|; s|^+++ b/rtl/|+++ b/|' $(MUTANT_CASES)/$$name.patch | \
	       patch -s -N -F 0 -p1 --no-backup-if-mismatch -d $$work/rtl; then \
	    verdict="FAIL $$name patch does not apply"; \
	  elif ! taskset -c $(FLOW_CPUS) gatesyn --top observe_cfg_regs $(addprefix --lib ,$(MUTANT_LIBS)) --same-polarity \
	       --threads $(FLOW_THREADS) -o $$work/in/net.v $$work/rtl/p3p_pkg.sv $$work/rtl/cfg_regs.sv \
	       $$work/rtl/observe_cfg_regs.sv > $$work/synth.log 2>&1; then \
	    verdict="FAIL $$name synthesis, see $$work/synth.log"; \
	  else \
	    printf '%s\n' $(MUTANT_JOB) > $$work/job.yaml; \
	    (cd $$work && taskset -c $(FLOW_CPUS) eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$?; \
	    grep -h 'Verdict' $$work/eqcheck.log; \
	    case $$expected$$status in \
	      00) verdict="proved $$name";; \
	      11) verdict="differs $$name (control)";; \
	      *) verdict="FAIL $$name exit $$status where $$expected was due, see $$work/eqcheck.log";; \
	    esac; \
	  fi; \
	  echo "$$verdict" | tee -a $(MUTANT_DIR)/verdicts.txt; \
	done
	@! grep -q '^FAIL' $(MUTANT_DIR)/verdicts.txt

# MUTANT PROOFS OF THE 3.2 CHANGE
# The survivors of the 3.2 draw change a reset that no output shows, each in one of the
# two changed blocks. The block comes from the file that a case patches, and is seen
# through its own wrapper in the case folder. Every control changes a value at the
# ports and must be found different.
MASK_MUTANT_CASES = tests/cases/mutants_3_2
MASK_MUTANT_SURVIVORS = pose_tuser_reset job_seed_reset
MASK_MUTANT_CONTROLS = pose_tvalid_reset pose_tuser_source seed_reset_value irq_mask_reset
MASK_MUTANT_NAMES = $(MASK_MUTANT_SURVIVORS) $(filter-out $(MASK_MUTANT_SURVIVORS),$(MASK_MUTANT_CONTROLS))
MASK_MUTANT_DIR = $(MASK_DIR)/mutant_proofs
MASK_MUTANT_BUDGET = 600

MASK_MUTANT_JOB = $(call mutant_job,$$top,$(MASK_MUTANT_BUDGET))

# A control passes only on exit 1 with a verdict of difference, and a survivor only on
# exit 0 with a verdict of equivalence, so that a crash that exits 1 is not taken for a
# found difference. The checker is stopped a minute after twice its budget.
.PHONY: mask-mutant-proofs
mask-mutant-proofs: $(MASK_STAMP) $(FLOW_LIBS)
	test -n "$(realpath $(MASK_DIR))"
	test -n "$(MASK_MUTANT_SURVIVORS)" && test -n "$(MASK_MUTANT_CONTROLS)"
	rm -rf $(MASK_MUTANT_DIR) && mkdir -p $(MASK_MUTANT_DIR)
	@for name in $(MASK_MUTANT_NAMES); do \
	  work=$(realpath $(MASK_DIR))/mutant_proofs/$$name; \
	  mkdir -p $$work/in $$work/rtl; \
	  block=$$(sed -n 's|^+++ b/rtl/\([a-z_0-9]*\)\.sv$$|\1|p' $(MASK_MUTANT_CASES)/$$name.patch | head -1); \
	  top=observe_$$block; \
	  unit="$(MASK_SRC)/rtl/p3p_pkg.sv $(MASK_SRC)/rtl/$$block.sv $(MASK_MUTANT_CASES)/$$top.sv"; \
	  expected=$$(case " $(MASK_MUTANT_SURVIVORS) " in *" $$name "*) echo 0;; *) echo 1;; esac); \
	  if [ -z "$$block" ]; then \
	    verdict="FAIL $$name no patched block in $(MASK_MUTANT_CASES)/$$name.patch"; \
	  elif ! cp $$unit $$work/rtl/ 2> $$work/copy.log; then \
	    verdict="FAIL $$name sources missing, see $$work/copy.log"; \
	  elif ! taskset -c $(FLOW_CPUS) gatesyn ref --top $$top $(addprefix --lib ,$(MUTANT_LIBS)) -o $$work/in/ref.v $$unit \
	       > $$work/ref.log 2>&1; then \
	    verdict="FAIL $$name reference, see $$work/ref.log"; \
	  elif ! sed 's|^--- a/rtl/|--- a/|; s|^+++ b/rtl/|+++ b/|' $(MASK_MUTANT_CASES)/$$name.patch | \
	       patch -s -N -F 0 -p1 --no-backup-if-mismatch -d $$work/rtl; then \
	    verdict="FAIL $$name patch does not apply"; \
	  elif ! taskset -c $(FLOW_CPUS) gatesyn --top $$top $(addprefix --lib ,$(MUTANT_LIBS)) --same-polarity \
	       --threads $(FLOW_THREADS) -o $$work/in/net.v $$work/rtl/p3p_pkg.sv $$work/rtl/$$block.sv \
	       $$work/rtl/$$top.sv > $$work/synth.log 2>&1; then \
	    verdict="FAIL $$name synthesis, see $$work/synth.log"; \
	  else \
	    printf '%s\n' $(MASK_MUTANT_JOB) > $$work/job.yaml; \
	    start=$$(date +%s%3N); \
	    (cd $$work && timeout $$((2 * $(MASK_MUTANT_BUDGET) + 60)) taskset -c $(FLOW_CPUS) eqcheck --config job.yaml \
	       > eqcheck.log 2>&1); status=$$?; \
	    elapsed=$$(($$(date +%s%3N) - start)); \
	    grep -h 'Verdict' $$work/eqcheck.log; \
	    verdict="FAIL $$name exit $$status where $$expected was due, see $$work/eqcheck.log"; \
	    case $$expected$$status in \
	      00) grep -q 'Verdict: EQUIVALENT' $$work/eqcheck.log && verdict="proved $$name in $$elapsed ms";; \
	      11) grep -q 'Verdict: NOT-EQUIVALENT' $$work/eqcheck.log && verdict="differs $$name (control) in $$elapsed ms";; \
	    esac; \
	  fi; \
	  echo "$$verdict" | tee -a $(MASK_MUTANT_DIR)/verdicts.txt; \
	done
	test -s $(MASK_MUTANT_DIR)/verdicts.txt
	@! grep -q '^FAIL' $(MASK_MUTANT_DIR)/verdicts.txt
