include = "signoff/p3p_ransac_eco_setup.toml"
name = "p3p_ransac_eco_mutants"

# MUTANTS IN THE REGISTER BLOCK
# Mutants drawn over all modules seldom land on the FRAME_SIZE register, so this
# configuration keeps every unit but cfg_regs and ahb_slave free of them. The AHB slave
# stays in the draw because its address decode now takes 0x034 as mapped. The top level
# cannot be kept and stays in the draw too. The ECO configuration draws mutants over the
# whole design.
[[mutants.keep]]
module = "cdc_handshake"
reason = "the one crossing between hclk and clk, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "match_ingest"
reason = "stream slave, beat assembly, bank writes and frame checks, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "corr_store"
reason = "bearing and point banks, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "hyp_store"
reason = "hypothesis RAM for the stopping table, poses, spill rows and log, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "prosac_sampler"
reason = "xorshift32, draw-set growth and triples, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "sequencer"
reason = "microcode ROM, loop counters and issue, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "regfile"
reason = "standard-cell register file of the lanes, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "fma_lane"
reason = "FP32 fused multiply-add lane, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "fdivsqrt"
reason = "divide and square-root unit, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "fcmp"
reason = "compare unit, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "sprt_unit"
reason = "log-likelihood ratio, inlier count and early reject, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "pose_emit"
reason = "stream master for the result packet and irq, whose mutants the ECO configuration draws"

[[mutants.keep]]
module = "reset_sync"
reason = "core reset synchronizer, whose mutants the ECO configuration draws"
