include = ["signoff/asp_top.limits.toml", "signoff/asp_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/asp_top/results/asap7/asp_top/base/1_2_yosys.v"
odb = "build/asp_top/results/asap7/asp_top/base/6_final.odb"
gds = "build/asp_top/results/asap7/asp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asp_top_shift.sdc"]

[[macro]]
name = "asp_lane"
lef = "build/asp_lane/results/asap7/asp_lane/base/asp_lane.lef"
gds = "build/asp_lane/results/asap7/asp_lane/base/6_final.gds"
lib = { slow = "build/asp_lane/results/asap7/asp_lane/base/asp_lane_slow.lib", fast = "build/asp_lane/results/asap7/asp_lane/base/asp_lane_fast.lib", typical = "build/asp_lane/results/asap7/asp_lane/base/asp_lane_typical.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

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
