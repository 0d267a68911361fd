{
  "top": "asp_top",
  "files": [
    "rtl/lib/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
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
    "files": ["tb/asp_tb_data.sv", "tb/asp_tb_memory.sv", "tb/asp_tb_ahb.sv", "tb/asp_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=clk_reset_16 +rows=64",
      "+test=clk_reset_1 +rows=64",
      "+test=hclk_reset +rows=64",
      "+test=regs",
      "+test=held_lock",
      "+test=random_pace",
      "+test=far",
      "+test=wide_c_fine"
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
