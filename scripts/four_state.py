#!/usr/bin/env python3
# Four-state reset check
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = "platforms/asap7/verilog/stdcell"

# Times are in ps. The resets are released away from every clock edge, so that no input
# changes at an edge.
RESET_PS = 40250
CHECK_AFTER_CYCLES = 8

# Ready inputs stand at 1 and every other input at 0, apart from the stimulus below.
LEVELS = {
    "asp_lane": dict(
        folders=["rtl/lib", "rtl/lane"],
        clocks={"clk": 1000},
        resets=["rst_n"],
        ones=[],
        controls={"out_valid": "clk", "out_first": "clk"},
        cycles=1400,
    ),
    "asp_top": dict(
        folders=["rtl/lib", "rtl/lane", "rtl/top"],
        clocks={"clk": 1000, "hclk": 2500},
        resets=["rst_n", "hresetn"],
        ones=["fmr_req_ready", "fmw_ready", "hready"],
        controls={"fmr_req_valid": "clk", "fmw_valid": "clk", "done": "clk",
                  "hreadyout": "hclk", "hresp": "hclk"},
        cycles=1400,
    ),
}

# The lane takes one row of zero samples, so that a row leaves before the end.
LANE_STIMULUS = """
  initial begin
    #{release};
    in_valid = 1'b1;
    in_first = 1'b1;
    @(negedge clk);
    in_first = 1'b0;
  end
"""

# The memory answers every read with a zero beat 8 cycles later. Over AHB-Lite the bench
# runs an empty frame (STEPS = 0), which raises done, makes a byte write that gets ERROR,
# and then starts a frame of step 0.
TOP_STIMULUS = """
  logic [7:0] read_pending = 8'd0;

  always_ff @(posedge clk) begin
    read_pending <= {{read_pending[6:0], fmr_req_valid === 1'b1 && fmr_req_ready}};
    fmr_rsp_valid <= read_pending[7];
  end

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'd2;
    hwrite = 1'b1;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hwdata = data;
    for (int count = 0; count < 64 && hreadyout !== 1'b1; count++) begin
      @(negedge hclk);
    end
  endtask

  task automatic start_frame();
    @(negedge clk);
    frame_sync = 1'b1;
    @(negedge clk);
    frame_sync = 1'b0;
    repeat (10) @(negedge clk);
  endtask

  initial begin
    #{release};
    repeat (20) @(negedge hclk);
    write_register(12'h044, 32'h000, 3'd2);
    start_frame();
    write_register(12'h008, 32'h000, 3'd0);
    write_register(12'h044, 32'h001, 3'd2);
    start_frame();
  end
"""


class CheckFailed(Exception):
    pass


def module_ports(files, name):
    pattern = re.compile(r"\bmodule\s+" + name + r"\b(.*?)\bendmodule\b", re.S)
    for path in files:
        with open(path, errors="replace") as handle:
            text = handle.read()
        found = pattern.search(re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S))
        if not found:
            continue
        body = found.group(1)
        ports = []
        declarations = re.finditer(r"\b(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)",
                                   body)
        for declaration in declarations:
            direction, _, high, low, port = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports.append((direction, width, port))
        if not ports or len(ports) != len(re.findall(r"\b(?:input|output|inout)\b", body)):
            raise CheckFailed(f"cannot read the ports of {name} in {path}")
        return ports
    raise CheckFailed(f"no module {name} in the sources")


def write_bench(path, level, settings, ports):
    names = {port for _, _, port in ports}
    for port in list(settings["controls"]) + list(settings["clocks"]) + settings["resets"]:
        if port not in names:
            raise CheckFailed(f"{level} has no port {port}")
    lines = ["`timescale 1ps/1ps", "module four_state_bench;", ""]

    # Declare every port, inputs at a known value
    for direction, width, port in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  logic {vector}{port};")
        elif port in settings["ones"]:
            lines.append(f"  logic {vector}{port} = '1;")
        else:
            lines.append(f"  logic {vector}{port} = '0;")
    lines.append("")

    # Run the clocks and release the resets
    for clock, period in settings["clocks"].items():
        lines.append(f"  always #{period // 2} {clock} = ~{clock};")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #{RESET_PS};")
    for reset in settings["resets"]:
        lines.append(f"    {reset} = 1'b1;")
    lines.append("  end")
    stimulus = LANE_STIMULUS if level == "asp_lane" else TOP_STIMULUS
    lines.append(stimulus.format(release=RESET_PS))

    # Count unknown and high cycles of each control output
    for port, clock in settings["controls"].items():
        start = RESET_PS + CHECK_AFTER_CYCLES * settings["clocks"][clock]
        lines += [
            f"  int {port}_checked = 0;",
            f"  int {port}_unknown = 0;",
            f"  int {port}_high = 0;",
            f"  longint {port}_first = -1;",
            "",
            f"  always @(negedge {clock}) begin",
            f"    if ($time >= {start}) begin",
            f"      {port}_checked += 1;",
            f"      if ($isunknown({port})) begin",
            f"        {port}_unknown += 1;",
            f"        if ({port}_first < 0) {port}_first = $time;",
            "      end",
            f"      if ({port} === 1'b1) {port}_high += 1;",
            "    end",
            "  end",
            "",
        ]

    # Report after the run
    end = RESET_PS + settings["cycles"] * settings["clocks"]["clk"]
    lines.append("  initial begin")
    lines.append(f"    #{end};")
    for port in settings["controls"]:
        lines.append(f'    $display("RESULT {port} %0d %0d %0d %0d", {port}_checked, {port}_unknown, {port}_high, {port}_first);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for _, _, port in ports)
    lines.append(f"  {level} dut (\n{connections}\n  );")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cell_models(scratch):
    # The kit ships RVT models only, so the LVT and SLVT models are renamed copies in scratch.
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), CELL_MODELS)
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]
    if len(sources) < 2 or not all(os.path.exists(path) for path in sources):
        raise CheckFailed(f"no ASAP7 cell models in {folder}")
    text = ""
    for path in sources:
        with open(path) as handle:
            text += handle.read() + "\n"
    models = []
    for flavour in ("R", "L", "SL"):
        path = os.path.join(scratch, f"cells_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        models.append(path)
    return models


def source_files(level, settings, netlists, replacements, scratch):
    macros = sorted(path for path in glob.glob(os.path.join(ROOT, "models", "*.sv"))
                    if not path.endswith("asap7_cells_sim.sv"))
    if netlists:
        design = [os.path.abspath(path) for path in netlists]
        for path in design:
            if not os.path.exists(path):
                raise CheckFailed(f"cannot read {path}")
        return design + macros + cell_models(scratch)
    design = []
    for folder in settings["folders"]:
        design += sorted(glob.glob(os.path.join(ROOT, folder, "*.sv")))
    design += macros + [os.path.join(ROOT, "models", "asap7_cells_sim.sv")]
    for original, copy in replacements.items():
        if original not in design:
            raise CheckFailed(f"{original} is not a source of {level}")
        if not os.path.exists(copy):
            raise CheckFailed(f"cannot read {copy}")
        design[design.index(original)] = copy
    return design


def parse_replacements(entries):
    replacements = {}
    for entry in entries:
        if "=" not in entry:
            raise CheckFailed(f"--replace takes FILE=COPY, not {entry}")
        original, copy = entry.split("=", 1)
        replacements[os.path.abspath(os.path.join(ROOT, original))] = os.path.abspath(copy)
    return replacements


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", nargs="+", default=[])
    parser.add_argument("--replace", action="append", default=[])
    parser.add_argument("--cycles", type=int)
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build", "four_state"))
    arguments = parser.parse_args()
    settings = dict(LEVELS[arguments.level])
    if arguments.cycles:
        settings["cycles"] = arguments.cycles
    controls = list(settings["controls"])
    scratch = os.path.join(os.path.abspath(arguments.scratch), arguments.level + ("_netlist" if arguments.netlist else ""))
    os.makedirs(scratch, exist_ok=True)

    # Build the bench
    try:
        files = source_files(arguments.level, settings, arguments.netlist,
                             parse_replacements(arguments.replace), scratch)
        ports = module_ports(files, arguments.level)
        bench = os.path.join(scratch, "four_state_bench.sv")
        write_bench(bench, arguments.level, settings, ports)
    except (CheckFailed, OSError) as error:
        print(f"FAIL cannot build the bench: {error}")
        print(f"0 passed, {len(controls)} failed")
        return 1
    source = "netlist " + " ".join(arguments.netlist) if arguments.netlist else "RTL"
    print(f"{arguments.level}: {source}, {len(files)} files, bench {bench}")

    # Compile with Icarus
    print("compiling with iverilog -g2012")
    image = os.path.join(scratch, "four_state.vvp")
    if os.path.exists(image):
        os.remove(image)
    compiled = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "four_state_bench", bench] + files,
                              capture_output=True, text=True)
    messages = (compiled.stdout + compiled.stderr).replace(ROOT + "/", "").splitlines()
    unsupported = sorted({line for line in messages if ": sorry:" in line})
    if unsupported:
        print(f"  iverilog reads {len(unsupported)} lines only in part, first {unsupported[0]}")
    if compiled.returncode != 0 or not os.path.exists(image):
        for line in [line for line in messages if ": error:" in line or "error(s)" in line][:10]:
            print(f"  {line}")
        print("FAIL iverilog cannot compile the design")
        print(f"0 passed, {len(controls)} failed")
        return 1

    # Simulate
    print(f"simulating {settings['cycles']} clk cycles after reset")
    simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, cwd=scratch)
    results = {}
    for line in simulated.stdout.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == "RESULT":
            results[fields[1]] = tuple(int(value) for value in fields[2:])

    # Judge each control output
    passed = 0
    failed = 0
    for port in controls:
        if port not in results:
            print(f"  FAIL {port}: the simulation gave no result")
            failed += 1
            continue
        checked, unknown, high, first = results[port]
        clock = settings["controls"][port]
        if checked > 0 and unknown == 0:
            print(f"  ok   {port}: known in all {checked} {clock} cycles, high in {high}")
            passed += 1
        else:
            print(f"  FAIL {port}: unknown in {unknown} of {checked} {clock} cycles, first {(first - RESET_PS) / 1000:.1f} ns after reset")
            failed += 1
    if simulated.returncode != 0:
        print(f"  vvp ended with status {simulated.returncode}: {simulated.stderr.strip()[-300:]}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
