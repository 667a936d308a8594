{
  "top": "pordenone_bb",
  "files": [
    "rtl/pordenone_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sample_intake.sv",
    "rtl/ca_generator.sv",
    "rtl/channel.sv",
    "rtl/dump_gather.sv",
    "rtl/function_unit.sv",
    "rtl/loop_engine.sv",
    "rtl/phase_history.sv",
    "rtl/score_lane.sv",
    "rtl/scorer.sv",
    "rtl/meas_stream.sv",
    "rtl/core_regs.sv",
    "rtl/ahb_slave.sv",
    "rtl/pordenone_bb.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "hclk", "period_ns": 15.15, "target_ns": 15.15}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pordenone_bb_tb",
    "files": ["tb/pordenone_bb_tb.sv"],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=case_track",
      "+test=case_history",
      "+test=resets",
      "+test=errors",
      "+test=stream",
      "+test=scorer",
      "+test=history",
      "+test=channels",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pordenone_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/pordenone_bb.sdc"]},
  "goal": {"figure": "bench_candidate_cycles", "claimed": 768},
  "lineage": {"kind": "own", "documents": ["A Synthesis Method of General Floating-Point Arithmetic Units by Aligned Partition, IPSJ Transactions on System LSI Design Methodology, vol. 1, 2008"]}
}
