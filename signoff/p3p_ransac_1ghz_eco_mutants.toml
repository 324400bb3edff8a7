include = "signoff/p3p_ransac_1ghz_eco_setup.toml"
name = "p3p_ransac_1ghz_eco_mutants"

# MUTANTS IN THE CHANGED MODULES
# Mutants drawn over all modules seldom land on the mask, so this configuration keeps
# every unit but cfg_regs and pose_emit free of them. The top level cannot be kept and
# stays in the draw. The level's own configuration draws mutants over the whole design.
[[mutants.keep]]
module = "cdc_handshake"
reason = "the one crossing between hclk and clk, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "match_ingest"
reason = "stream slave, beat assembly, bank writes and frame checks, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "corr_store"
reason = "bearing and point banks, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "hyp_store"
reason = "hypothesis RAM for the stopping table, poses, spill rows and log, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "prosac_sampler"
reason = "xorshift32, draw-set growth and triples, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "sequencer"
reason = "microcode ROM, loop counters and issue, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "regfile"
reason = "standard-cell register file of the lanes, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "fma_lane"
reason = "FP32 fused multiply-add lane, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "fdivsqrt"
reason = "divide and square-root unit, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "fcmp"
reason = "compare unit, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "sprt_unit"
reason = "log-likelihood ratio, inlier count and early reject, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "reset_sync"
reason = "core reset synchronizer, whose mutants the level's own configuration draws"

[[mutants.keep]]
module = "ahb_slave"
reason = "AHB-Lite slave, unchanged by the mask, whose mutants the level's own configuration draws"
