#!/usr/bin/env python3
# Scan shift simulation
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = "platforms/asap7/verilog/stdcell"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Times are in ns at the shift clock of 100 MHz. scan_in changes at the falling edge and
# scan_out is sampled 1 ns before the rising edge.
HALF_PERIOD_NS = 5
STROBE_NS = 4

# Hold the resets inactive during the shift, as a tester does
HIGH_INPUTS = ("scan_en", "rst_n", "hresetn")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The kit's sequential models are tables that Verilator cannot read, so these stand in.
SEQUENTIAL_MODELS = [
    (re.compile(r"^SDFHx\d$"), """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule"""),
    (re.compile(r"^SDFLx\d$"), """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK)
    QN <= ~(SE ? SI : D);
endmodule"""),
    (re.compile(r"^DFFHQNx\d$"), """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;
endmodule"""),
    (re.compile(r"^DFFLQNx\d$"), """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(negedge CLK)
    QN <= ~D;
endmodule"""),
    (re.compile(r"^DFFHQx\d$"), """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(posedge CLK)
    Q <= D;
endmodule"""),
    (re.compile(r"^DFFLQx\d$"), """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(negedge CLK)
    Q <= D;
endmodule"""),
    (re.compile(r"^DFFASRHQNx\d$"), """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule"""),
    (re.compile(r"^DHLx\d$"), """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always_latch
    if (CLK)
      Q = D;
endmodule"""),
    (re.compile(r"^DLLx\d$"), """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always_latch
    if (!CLK)
      Q = D;
endmodule"""),
    (re.compile(r"^ICGx\w+$"), """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule"""),
]

WRITE_NETLIST = """read_db {%s}
write_verilog {%s}
"""

TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1", "tri"}


class CheckFailed(Exception):
    pass


class ChainBroken(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = 0
        self.inverted = 0
        self.clocks = set()
        self.parts = []
        self.error = None
        self.result = None
        self.first_bad = None
        self.apparent = None


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for found in TOKEN.finditer(text):
        escaped, word, number, symbol = found.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif word is not None:
            tokens.append(("name", word))
        elif number is not None:
            tokens.append(("number", number))
        elif symbol is not None:
            tokens.append(("symbol", symbol))
    return tokens


def constant_bits(text):
    found = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text.replace("_", ""))
    if not found:
        value = int(text)
        width = max(1, value.bit_length())
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    width, base, digits = found.groups()
    digit_bits = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if digit_bits is None:
        value = int(digits)
        binary = format(value, "b")
    else:
        binary = ""
        for digit in digits:
            if digit in "xXzZ?":
                binary += "x" * digit_bits
            else:
                binary += format(int(digit, 16), f"0{digit_bits}b")
    width = int(width) if width else len(binary)
    binary = binary[-width:].rjust(width, binary[0] if binary[0] == "x" else "0")
    return [f"1'b{bit}" for bit in binary]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CheckFailed(f"{self.path}: expected '{value}' near token {self.position}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def skip_to(self, value):
        while self.peek()[1] != value:
            self.take()
        self.take()

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.peek()
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]

    def declaration(self, module, kind):
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                module.ranges[name] = bounds
            elif name not in module.ranges:
                module.ranges[name] = bounds
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    value = self.take()
                    if value != ",":
                        module.port_order.append(value)
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                keyword = self.take()
                if keyword in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                    self.declaration(module, keyword)
                elif keyword == "assign":
                    while True:
                        left = self.expression(module)
                        self.take("=")
                        right = self.expression(module)
                        if len(left) != len(right):
                            raise CheckFailed(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                        for first, second in zip(left, right):
                            module.join(first, second)
                        if self.peek()[1] != ",":
                            break
                        self.take(",")
                    self.take(";")
                elif keyword in KEYWORDS:
                    self.skip_to(";")
                else:
                    self.instance(module, keyword)
            self.take("endmodule")
            found[module.name] = module
        return found


def read_netlist(path):
    with open(path, errors="replace") as handle:
        return Parser(tokenize(handle.read()), path).modules()


def write_netlist(odb, path):
    if shutil.which("openroad") is None:
        raise CheckFailed("openroad is not on the path")
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write(WRITE_NETLIST % (os.path.abspath(odb), path))
    if os.path.exists(path):
        os.remove(path)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        raise CheckFailed(f"openroad could not write the netlist of {odb}: {(result.stdout + result.stderr)[-400:]}")


def netlist_of(path, scratch, label):
    if not os.path.isfile(path):
        raise CheckFailed(f"cannot read {path}")
    if not path.endswith(".odb"):
        return os.path.abspath(path)
    netlist = os.path.join(scratch, f"{label}.v")
    print(f"  writing the netlist of {path}")
    write_netlist(path, netlist)
    return netlist


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.chains_of = {}
        self.clock_of = {}
        for module in modules.values():
            self.connect(module)

    def pin_bits(self, instance):
        pins = {}
        child = self.modules.get(instance.master)
        for pin, nets in instance.pins.items():
            if child is not None and pin in child.ranges:
                names = child.bits(pin)
                if len(names) != len(nets):
                    raise CheckFailed(f"{instance.name}.{pin} joins {len(nets)} nets to {len(names)} bits")
            elif len(nets) == 1:
                names = [pin]
            else:
                names = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            pins.update(zip(names, nets))
        return pins

    def connect(self, module):
        module.loads = {}
        module.pin_nets = []
        for index, instance in enumerate(module.instances):
            pins = {pin: module.find(net) for pin, net in self.pin_bits(instance).items()}
            module.pin_nets.append(pins)
            for pin, net in pins.items():
                module.loads.setdefault(net, []).append((index, pin))
        module.outputs = {}
        module.inputs = {}
        for name, direction in module.directions.items():
            for bit in module.bits(name):
                if direction == "output":
                    module.outputs.setdefault(module.find(bit), []).append(bit)
                elif direction == "input":
                    module.inputs[module.find(bit)] = bit

    # Find the chain elements that a net reaches through buffers and inverters
    def reach(self, module, net):
        found = []
        seen = set()
        queue = [(net, 0)]
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in module.outputs.get(net, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, inverted))
            for index, pin in module.loads.get(net, []):
                master = module.instances[index].master
                pins = module.pin_nets[index]
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", (index, pin), inverted))
                elif pin == "A" and "Y" in pins and BUFFER.match(master):
                    queue.append((pins["Y"], inverted))
                elif pin == "A" and "Y" in pins and INVERTER.match(master):
                    queue.append((pins["Y"], inverted ^ 1))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", index, inverted))
        return found

    # Name the port behind a clock net
    # The walk passes buffers, inverters and clock gates. A net that other logic drives gives None.
    def clock_port(self, module, net):
        key = (module.name, net)
        if key in self.clock_of:
            return self.clock_of[key]
        port = None
        for _ in range(256):
            if net in module.inputs:
                port = module.inputs[net]
                break
            source = None
            for index, pin in module.loads.get(net, []):
                master = module.instances[index].master
                pins = module.pin_nets[index]
                if pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
                    source = pins["A"]
                elif pin == "GCLK" and CLOCK_GATE.match(master) and "CLK" in pins:
                    source = pins["CLK"]
            if source is None:
                break
            net = source
        self.clock_of[key] = port
        return port

    # Trace one chain from an input port to an output port
    def trace(self, module, start):
        key = (module.name, start)
        if key in self.chains_of:
            return self.chains_of[key]
        chain = Chain(start)
        own = 0
        net = module.find(start)
        visited = set()
        try:
            for _ in range(10 ** 7):
                found = self.reach(module, net)
                if not found:
                    raise ChainBroken(f"stops at net {net} after {plural(chain.flops, 'flop')}")
                if len(found) > 1:
                    targets = ", ".join(self.describe(module, entry) for entry in found[:4])
                    raise ChainBroken(f"forks at net {net} after {plural(chain.flops, 'flop')}, to {targets}")
                kind, target, inverted = found[0]
                chain.inverted ^= inverted
                if kind == "port":
                    chain.end = target
                    break
                if kind == "flop":
                    if target in visited:
                        raise ChainBroken(f"returns to {module.instances[target].name}")
                    visited.add(target)
                    pins = module.pin_nets[target]
                    if "QN" not in pins:
                        raise ChainBroken(f"{module.instances[target].name} has no QN net")
                    chain.flops += 1
                    chain.inverted ^= 1
                    own += 1
                    clock = self.clock_port(module, pins["CLK"]) if "CLK" in pins else None
                    chain.clocks.add(clock)
                    net = pins["QN"]
                    continue
                index, pin = target
                instance = module.instances[index]
                inner = self.trace(self.modules[instance.master], pin)
                if inner.error:
                    raise ChainBroken(f"enters {instance.name} at {pin}, where it {inner.error}")
                if (index, pin) in visited:
                    raise ChainBroken(f"enters {instance.name} at {pin} twice")
                visited.add((index, pin))
                if own:
                    chain.parts.append(f"{module.name} {own}")
                    own = 0
                chain.parts.append(f"{instance.name} {pin} {inner.flops}")
                chain.flops += inner.flops
                chain.inverted ^= inner.inverted
                pins = module.pin_nets[index]
                for clock in inner.clocks:
                    chain.clocks.add(self.clock_port(module, pins[clock]) if clock in pins else None)
                if inner.end not in pins:
                    raise ChainBroken(f"leaves {instance.name} at {inner.end}, which is not connected")
                net = pins[inner.end]
        except ChainBroken as error:
            chain.error = str(error)
        if own and chain.parts:
            chain.parts.append(f"{module.name} {own}")
        self.chains_of[key] = chain
        return chain

    def describe(self, module, entry):
        kind, target, _ = entry
        if kind == "port":
            return target
        if kind == "flop":
            return module.instances[target].name
        return f"{module.instances[target[0]].name} {target[1]}"

    # Count the scan flops below a module
    def scan_flops(self, module):
        count = 0
        for instance in module.instances:
            if instance.master in self.modules:
                count += self.scan_flops(self.modules[instance.master])
            elif SCAN_FLOP.match(instance.master):
                count += 1
        return count


def cell_library(masters, scratch):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), CELL_MODELS)
    kit = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))):
        if "_SEQ_" in path:
            continue
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", found.group(0), flags=re.S)
            if "altos_" not in body:
                kit[found.group(1)] = body
    if not kit:
        raise CheckFailed(f"no ASAP7 cell models in {folder}")

    # Write one model for each cell that the design uses
    models = ["`timescale 1ns/1ps", ""]
    missing = []
    for master in sorted(masters):
        found = CELL_NAME.match(master)
        base = found.group(1) if found else None
        sequential = [text for pattern, text in SEQUENTIAL_MODELS if base and pattern.match(base)]
        if sequential:
            models.append(sequential[0].format(name=master))
        elif base and PHYSICAL.match(base):
            models.append(f"module {master};\nendmodule")
        elif base in kit:
            models.append(kit[base].replace(f"{base}_ASAP7_75t_R", master))
        else:
            missing.append(master)
            continue
        models.append("")
    if missing:
        raise CheckFailed(f"no model for {len(missing)} cells: {', '.join(missing[:6])}")
    path = os.path.join(scratch, "cells.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(models))
    return path


def macro_models():
    found = {}
    for path in sorted(glob.glob(os.path.join(ROOT, "models", "*.sv"))):
        if path.endswith("asap7_cells_sim.sv"):
            continue
        with open(path) as handle:
            for name in re.findall(r"^module\s+(\w+)", handle.read(), re.M):
                found[name] = path
    return found


def port_width(module, name):
    bounds = module.ranges.get(name)
    return 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1


def write_bench(path, top, clocks, cycles):
    inputs = [name for name in top.port_order if top.directions.get(name) == "input"]
    outputs = [name for name in top.port_order if top.directions.get(name) == "output"]
    scan_width = port_width(top, "scan_in")
    lines = ["`timescale 1ns/1ps", "module scan_flush_bench;", ""]
    lines.append("  logic shift_clock = 1'b0;")
    lines.append(f"  logic [{scan_width - 1}:0] scan_in = '0;")
    lines.append(f"  logic [{scan_width - 1}:0] stream [0:{cycles - 1}];")
    lines.append("  int output_file;")
    for name in outputs:
        width = port_width(top, name)
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  wire {vector}{name};")
    lines.append("")
    lines.append(f"  always #{HALF_PERIOD_NS} shift_clock = ~shift_clock;")
    lines.append("")
    connections = []
    for name in top.port_order:
        if name in clocks:
            connections.append(f"    .{name}(shift_clock)")
        elif name == "scan_in" or name in outputs:
            connections.append(f"    .{name}({name})")
        elif name in inputs:
            width = port_width(top, name)
            value = "1" if name in HIGH_INPUTS else "0"
            connections.append(f"    .{name}({width}'b{value * width})")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines += [
        "  initial begin",
        '    $readmemb("stream.txt", stream);',
        '    output_file = $fopen("scan_out.txt", "w");',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = stream[cycle];",
        f"      #{STROBE_NS};",
        '      $fwrite(output_file, "%b\\n", scan_out);',
        "      @(negedge shift_clock);",
        "    end",
        "    $fclose(output_file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Build each chain's stream
# Every chain first takes 0011 repeated, shifted by its index, to fill the longest chain, then
# a single one in zeros at a cycle of its own, so that a chain of the wrong length or a
# chain that reaches another's output cannot match.
def make_streams(count, fill, cycles):
    streams = numpy.zeros((cycles, count), dtype=numpy.uint8)
    for index in range(count):
        times = numpy.arange(fill)
        streams[:fill, index] = ((times + index) >> 1) & 1
        streams[fill + 1 + 2 * index, index] = 1
    return streams


def read_samples(path, cycles, width):
    if not os.path.exists(path):
        raise CheckFailed(f"the simulation wrote no {os.path.basename(path)}")
    with open(path) as handle:
        lines = handle.read().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise CheckFailed(f"{path} holds {len(lines)} samples, not {cycles} of {width} bits")
    samples = numpy.array([list(line) for line in lines])
    return samples[:, ::-1]


def bit_index(module, port_bit, name):
    found = re.match(re.escape(name) + r"\[(\d+)\]$", port_bit)
    if not found:
        return 0 if port_bit == name else None
    high, low = module.ranges[name]
    return int(found.group(1)) - min(high, low)


# Find the delay at which an output matches its stream, for the report of a failed chain
def apparent_length(output, stream, known):
    cycles = len(stream)
    for delay in range(1, cycles - 8):
        window = known[delay:]
        if window.sum() < 8:
            break
        for inverted in (0, 1):
            if numpy.array_equal(output[delay:][window], (stream[:cycles - delay] ^ inverted)[window]):
                return delay, inverted
    return None


def simulate(arguments, design, chains, scratch):
    top = design.top
    traced = [chain for chain in chains if chain.error is None]
    width_in = port_width(top, "scan_in")
    width_out = port_width(top, "scan_out")
    longest = max(chain.flops for chain in traced)
    cycles = 2 * longest + 2 * width_in + 8
    streams = make_streams(width_in, longest, cycles)

    # Gather the models
    used = set()
    pending = [top.name]
    while pending:
        module = design.modules[pending.pop()]
        for instance in module.instances:
            if instance.master in design.modules:
                pending.append(instance.master)
            else:
                used.add(instance.master)
    macros = macro_models()
    cells = cell_library({master for master in used if master not in macros}, scratch)
    files = [cells] + sorted({macros[master] for master in used if master in macros}) + arguments.sources

    # Write the bench
    clocks = sorted({clock for chain in traced for clock in chain.clocks if clock is not None})
    if not clocks:
        raise CheckFailed("no chain flop has its clock traced to a port")
    bench = os.path.join(scratch, "scan_flush_bench.sv")
    write_bench(bench, top, clocks, cycles)
    print(f"  bench {bench}: clocks {', '.join(clocks)} at {2 * HALF_PERIOD_NS} ns, {cycles} shift cycles")

    # Build with Verilator
    if shutil.which("verilator") is None:
        raise CheckFailed("verilator is not on the path")
    build = os.path.join(scratch, "verilator")
    binary = os.path.join(build, "scan_flush")
    if os.path.exists(binary):
        os.remove(binary)
    jobs = str(arguments.threads)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_flush_bench",
               "--build-jobs", jobs, "--verilate-jobs", jobs, "-CFLAGS", "-O2", "-Mdir", build, "-o", "scan_flush"]

    # Inline every module
    # A lane left as a module of its own keeps all its functional logic, because scan_en is
    # constant only after inlining, and then takes over half an hour to compile.
    command += ["--inline-mult", "0", bench] + files
    print(f"  building with Verilator, {jobs} threads")
    started = time.time()
    with open(os.path.join(scratch, "verilator.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not os.path.exists(binary):
        with open(os.path.join(scratch, "verilator.log")) as log:
            errors = [line.rstrip() for line in log if line.startswith("%Error")]
        raise CheckFailed(f"Verilator could not build the bench ({'; '.join(errors[:3]) or 'see verilator.log'})")
    print(f"  built in {time.time() - started:.0f} s")

    # Shift twice, with every flop starting at 0 and then at 1
    # Verilator has two states, so an output bit that differs between the runs is unknown.
    runs = []
    for start in (0, 1):
        folder = os.path.join(scratch, f"start{start}")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stream.txt"), "w") as handle:
            for row in streams:
                handle.write("".join(str(bit) for bit in row[::-1]) + "\n")
        output = os.path.join(folder, "scan_out.txt")
        if os.path.exists(output):
            os.remove(output)
        started = time.time()
        result = subprocess.run([binary, f"+verilator+rand+reset+{1 if start else 0}"], cwd=folder,
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckFailed(f"the simulation ended with status {result.returncode}: {result.stderr.strip()[-300:]}")
        runs.append(read_samples(output, cycles, width_out))
        print(f"  shifted {cycles} cycles with flops starting at {start} in {time.time() - started:.1f} s")

    # Compare each output with its stream
    for chain in traced:
        source = bit_index(top, chain.start, "scan_in")
        sink = bit_index(top, chain.end, "scan_out")
        first, second = runs
        known = (first[:, sink] == second[:, sink]) & numpy.isin(first[:, sink], ["0", "1"])
        output = numpy.where(first[:, sink] == "1", 1, 0).astype(numpy.uint8)
        length = chain.flops
        expected = streams[:cycles - length, source] ^ chain.inverted
        window = slice(length, cycles)
        unknown = int((~known[window]).sum())
        wrong = int(((output[window] != expected) & known[window]).sum())
        chain.result = (unknown, wrong, cycles - length)
        if unknown or wrong:
            bad = numpy.nonzero((output[window] != expected) | ~known[window])[0]
            chain.first_bad = length + int(bad[0])
            chain.apparent = apparent_length(output, streams[:, source], known)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level.")
    parser.add_argument("--level", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    parser.add_argument("--lane-netlist", action="append", default=[])
    parser.add_argument("--lane-odb", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build", "scan_flush"))
    arguments = parser.parse_args()
    scratch = os.path.join(os.path.abspath(arguments.scratch), arguments.level)
    os.makedirs(scratch, exist_ok=True)
    started = time.time()

    # Read the netlists
    try:
        print(f"{arguments.level}: reading the netlists")
        sources = [netlist_of(arguments.odb or arguments.netlist, scratch, arguments.level)]
        for index, path in enumerate(arguments.lane_netlist + arguments.lane_odb):
            sources.append(netlist_of(path, scratch, f"block{index}"))
        modules = {}
        for path in sources:
            modules.update(read_netlist(path))
        if arguments.level not in modules:
            raise CheckFailed(f"no module {arguments.level} in {sources[0]}")
        arguments.sources = sources
        design = Design(modules, modules[arguments.level])
        top = design.top
        if "scan_in" not in top.directions or "scan_out" not in top.directions:
            raise CheckFailed(f"{top.name} has no scan_in or scan_out port")
        macros = macro_models()
        blocks = sorted({instance.master for instance in top.instances
                         if not CELL_NAME.match(instance.master) and instance.master not in macros
                         and instance.master not in modules})
        if blocks:
            raise CheckFailed(f"{', '.join(blocks)} has no netlist; give it with --lane-netlist or --lane-odb")
    except (CheckFailed, OSError, ValueError) as error:
        print(f"FAIL cannot read the design: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"  {len(modules)} modules, {sum(len(module.instances) for module in modules.values())} instances,"
          f" {design.scan_flops(top)} scan flops in {top.name}")

    # Trace the chains
    print("tracing the chains")
    inputs = sorted(top.bits("scan_in"), key=lambda bit: bit_index(top, bit, "scan_in"))
    chains = [design.trace(top, bit) for bit in inputs]
    for chain in chains:
        if chain.error is None and bit_index(top, chain.end, "scan_out") != bit_index(top, chain.start, "scan_in"):
            chain.error = f"leaves at {chain.end}"
        if chain.error is None:
            clocks = ", ".join(sorted(clock or "no port" for clock in chain.clocks))
            parts = f" ({', '.join(chain.parts)})" if chain.parts else ""
            polarity = "inverts" if chain.inverted else "keeps polarity"
            print(f"  {chain.start} -> {chain.end}: {chain.flops} flops{parts}, clock {clocks}, {polarity}")
        else:
            print(f"  {chain.start}: {chain.error}")
    chained = sum(chain.flops for chain in chains if chain.error is None)
    total = design.scan_flops(top)

    # Simulate the traced chains
    failure = None
    if any(chain.error is None for chain in chains):
        print("simulating the shift")
        try:
            simulate(arguments, design, chains, scratch)
        except (CheckFailed, OSError, ValueError) as error:
            failure = str(error)
            print(f"  FAIL the simulation cannot run: {error}")

    # Judge each chain
    print("results")
    passed = 0
    failed = 0
    for chain in chains:
        if chain.error is not None:
            print(f"  FAIL {chain.start}: cannot be traced, {chain.error}")
            failed += 1
        elif chain.result is None:
            print(f"  FAIL {chain.start} -> {chain.end}: not simulated")
            failed += 1
        else:
            unknown, wrong, compared = chain.result
            if unknown == 0 and wrong == 0:
                polarity = "inverting" if chain.inverted else "not inverting"
                print(f"  ok   {chain.start} -> {chain.end}: {chain.flops} flops, {polarity}, all {compared} bits"
                      f" match from cycle {chain.flops}")
                passed += 1
            else:
                seen = ""
                if chain.apparent:
                    delay, inverted = chain.apparent
                    seen = f", the output follows the stream after {delay} cycles" + (" inverted" if inverted else "")
                print(f"  FAIL {chain.start} -> {chain.end}: {chain.flops} flops, {wrong} wrong and {unknown} unknown"
                      f" of {compared} bits, first at cycle {chain.first_bad}{seen}")
                failed += 1
    if chained == total:
        print(f"  ok   all {total} scan flops are on the chains")
        passed += 1
    else:
        print(f"  FAIL {total - chained} of {total} scan flops are on no traced chain")
        failed += 1
    if failure is not None:
        failed += 1
    print(f"{arguments.level}: done in {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
