{
  "top": "asp_top",
  "files": [
    "build/respin/rtl/lib/*.sv",
    "build/respin/rtl/lane/*.sv",
    "build/respin/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "asp_top_tb",
    "files": ["build/respin/tb/asp_tb_data.sv", "build/respin/tb/asp_tb_memory.sv", "build/respin/tb/asp_tb_ahb.sv", "build/respin/tb/asp_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/respin/top"],
    "seconds": 30,
    "plusargs": [
      "+test=workload_respin",
      "+test=traffic",
      "+test=clk_reset_16 +rows=64",
      "+test=clk_reset_1 +rows=64",
      "+test=hclk_reset +rows=64",
      "+test=regs",
      "+test=random_pace",
      "+test=flags",
      "+test=flag_clk_reset",
      "+test=flag_hclk_reset",
      "+test=credits",
      "+test=far"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/asp_model.py",
  "macros": ["asp_lane", "fakeram7_256x32", "fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/asp_top/config.mk", "sdc": ["constraints/asp_top.sdc"]},
  "goal": {"figure": "bench_step_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
