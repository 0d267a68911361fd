include = ["signoff/asp_top.limits.toml", "signoff/asp_top.sources.toml"]
name = "asp_top_respin"
design = "designs/asp_top_respin.json"
patience = 4

# The respin is the routed base with its spares rewired, so its layout is held to the base's
# placement, cells, pins and outline. The lanes are the lane respin.
[vars]
base = "build/asp_top/results/asap7/asp_top/base"
respin = "build/asp_top_respin/results/asap7/asp_top/base"
synth = "build/respin/asp_top/results/asap7/asp_top/base"
lane = "build/asp_lane_respin/results/asap7/asp_lane/base"
lane_report = "build/signoff-full/asp_lane_respin/report.json"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$respin/6_final.odb"
gds = "$respin/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/asp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asp_top_shift.sdc"]

[[macro]]
name = "asp_lane"
lef = "$lane/asp_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/asp_lane_slow.lib", fast = "$lane/asp_lane_fast.lib", typical = "$lane/asp_lane_typical.lib" }
report = "$lane_report"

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
hold = { scan_en = 0, "lane*.u_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis. The stitch drives each lane's scan_in from a top scan flip-flop, and the lane reads scan_in only at SI pins, which its own equiv proves unread with scan_en at 0"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot"]
reason = "registers are word-aligned 32-bit words, every beat is taken alone, and protection is not used (interface specification, AHB-Lite slave); htrans is decoded only as idle or busy against non-sequential or sequential, which bit 1 alone tells"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb_slave.request", "u_regs.u_reg_file.acknowledge"]
reason = "request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_hreset_sync.meta", "u_regs.u_hreset_sync.sync_rst_n"]
reason = "hresetn is asynchronous at its pin and synchronized in hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs.u_core_reset_sync.meta", "u_regs.u_core_reset_sync.sync_rst_n", "u_reset_sync.meta", "u_reset_sync.sync_rst_n"]
reason = "rst_n is asynchronous at its pin and synchronized in clk, and in hclk so that the AHB side sees a clk reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb_slave.hold_write", "u_regs.u_ahb_slave.hold_wdata", "u_regs.u_ahb_slave.hold_address"]
to = ["u_regs.u_reg_file.write", "u_regs.u_reg_file.wdata", "u_regs.u_reg_file.address_word"]
reason = "the holding registers load only while request and acknowledge are both low and are taken on clk after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_reg_file.response_rdata", "u_regs.u_reg_file.response_error"]
to = ["u_regs.u_ahb_slave.hrdata", "u_regs.u_ahb_slave.error_q"]
reason = "the response is held from before acknowledge rises until request falls, and is taken on hclk after the synchronized acknowledge"
