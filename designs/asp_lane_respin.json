{
  "top": "asp_lane",
  "files": [
    "build/respin/rtl/lib/asp_icg.sv",
    "build/respin/rtl/lib/asp_tie_lo.sv",
    "build/respin/rtl/lib/asp_sram_256x64.sv",
    "build/respin/rtl/lib/asp_sram_128x64.sv",
    "build/respin/rtl/lib/asp_regfile_64x64.sv",
    "build/respin/rtl/lib/asp_regfile_32x46.sv",
    "build/respin/rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "asp_lane_tb",
    "files": ["build/respin/tb/asp_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/respin/lane"],
    "seconds": 2,
    "plusargs": [
      "+case=fwd_random",
      "+case=fwd_random,rot_dz50 +test=reset",
      "+case=inv_rows,fwd_edges",
      "+case=fwd_random +gaps=1 +seed=7",
      "+case=inv_random +gaps=1 +seed=3",
      "+case=inv_saturate +gaps=1 +seed=9 +flag=collide",
      "+case=rot_dz50,rot_divide",
      "+case=rot_dz10 +gaps=1 +seed=5",
      "+case=inv_random +test=reset +gaps=1 +seed=11",
      "+case=rot_wide_c,rot_fine",
      "+case=rot_top_c +gaps=1 +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/asp_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/asp_lane/config.mk", "sdc": ["constraints/asp_lane.sdc"]},
  "goal": {"figure": "bench_lane_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
