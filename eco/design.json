{
  "top": "p3p_ransac",
  "files": [
    "build/eco/src/rtl/p3p_pkg.sv",
    "build/eco/src/rtl/p3p_ucode_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_sp_256x64.sv",
    "build/eco/src/rtl/sram_sp_256x128.sv",
    "build/eco/src/rtl/ahb_slave.sv",
    "build/eco/src/rtl/cdc_handshake.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/hyp_store.sv",
    "build/eco/src/rtl/match_ingest.sv",
    "build/eco/src/rtl/corr_store.sv",
    "build/eco/src/rtl/prosac_sampler.sv",
    "build/eco/src/rtl/sprt_unit.sv",
    "build/eco/src/rtl/regfile.sv",
    "build/eco/src/rtl/fma_lane.sv",
    "build/eco/src/rtl/fdivsqrt.sv",
    "build/eco/src/rtl/fcmp.sv",
    "build/eco/src/rtl/pose_emit.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/p3p_ransac.sv"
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
    "files": ["build/eco/src/tb/p3p_ransac_tb.sv"],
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
      "+test=window",
      "+test=frame_size",
      "+test=job_settings",
      "+test=scan_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/ransac.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_score_cycles_per_point", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
