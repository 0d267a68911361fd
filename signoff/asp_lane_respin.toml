include = "signoff/asp_lane.limits.toml"
name = "asp_lane_respin"
design = "designs/asp_lane_respin.json"

# The respin is the routed base with its spares rewired, so its layout is held to the base's
# placement, cells, pins and outline.
[vars]
base = "build/asp_lane/results/asap7/asp_lane/base"
respin = "build/asp_lane_respin/results/asap7/asp_lane/base"
synth = "build/respin/asp_lane/results/asap7/asp_lane/base"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$respin/6_final.odb"
gds = "$respin/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/asp_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asp_lane_shift.sdc"]

# Lane port budgets
# Every lane port meets a register beside its pin on both sides, so the top's register, wire
# and repeaters get 600 ps of the period and the lane keeps 400 ps (the plan, "Timing budgets").
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
