{
  "top": "gpll_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/gpll_reset_pipe.sv",
    "rtl/gpll_lane_recode.sv",
    "rtl/gpll_lane_mult.sv",
    "rtl/gpll_lane_round.sv",
    "rtl/gpll_lane.sv",
    "rtl/gpll_regfile.sv",
    "rtl/gpll_sequencer.sv",
    "rtl/gpll_packer.sv",
    "rtl/gpll_tile.sv",
    "rtl/gpll_feeder_tile.sv",
    "rtl/gpll_feeder.sv",
    "rtl/gpll_collector_tile.sv",
    "rtl/gpll_collector.sv",
    "rtl/gpll_regblock.sv",
    "rtl/gpll_control.sv",
    "rtl/gpll_axi_clock.sv",
    "rtl/gpll_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.6667, "target_ns": 0.6667}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "gpll_engine_tb",
    "files": ["model/gpll_model_pkg.sv", "tb/gpll_tb_pkg.sv", "tb/gpll_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=gains +seed=2",
      "+test=warmup_edges +seed=3",
      "+test=stalls +seed=4",
      "+test=latency +seed=5",
      "+test=core_reset +seed=6",
      "+test=axi_reset +seed=7",
      "+test=both_resets +seed=8 +verilator+rand+reset+2",
      "+test=registers +seed=9",
      "+test=workload +seed=10",
      "+test=mixed +seed=11",
      "+test=slow_sink +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gpll_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "gpll_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/gpll_engine.func.sdc"]},
  "goal": {"figure": "bench_results_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
