{
  "top": "p3p_ransac",
  "files": [
    "rtl/p3p_pkg.sv",
    "rtl/p3p_ucode_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_handshake.sv",
    "rtl/cfg_regs.sv",
    "rtl/hyp_store.sv",
    "rtl/match_ingest.sv",
    "rtl/corr_store.sv",
    "rtl/prosac_sampler.sv",
    "rtl/sprt_unit.sv",
    "rtl/regfile.sv",
    "rtl/fma_lane.sv",
    "rtl/fdivsqrt.sv",
    "rtl/fcmp.sv",
    "rtl/pose_emit.sv",
    "rtl/sequencer.sv",
    "rtl/p3p_ransac.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "p3p_ransac_tb",
    "files": ["tb/p3p_ransac_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench/*.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=malformed",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=read_crossing",
      "+test=min_resets",
      "+test=ahb",
      "+test=window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ransac.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_score_cycles_per_point", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
