#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import itertools
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DUMP = r"""
set block [ord::get_db_block]
set out [open $::env(CHECK_DUMP) w]
set unit [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::unit}] }
proc box {b} { return "[um [$b xMin]]\t[um [$b yMin]]\t[um [$b xMax]]\t[um [$b yMax]]" }
puts $out "unit\t$unit"
puts $out "die\t[box [$block getDieArea]]"
puts $out "core\t[box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $out "row\t[box [$row getBBox]]\t[um [[$row getSite] getWidth]]"
}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lassign [$grid getGridPatternX $index] origin count step
    puts $out "track\t$layer\tx\t[um $origin]\t$count\t[um $step]"
  }
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lassign [$grid getGridPatternY $index] origin count step
    puts $out "track\t$layer\ty\t[um $origin]\t$count\t[um $step]"
  }
}
set rails {POWER VDD GROUND VSS}
set supplies 0
set macro_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set macro [$master isBlock]
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[$inst getOrient]\t[$inst getPlacementStatus]\t[box [$inst getBBox]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set sig [$iterm getSigType]
    set pin [[$iterm getMTerm] getName]
    if {$sig in {POWER GROUND}} {
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      incr supplies
      if {$net_name ne [dict get $rails $sig]} {
        puts $out "supply\t[$inst getName]\t$pin\t$sig\t$net_name"
      }
      if {$macro} {
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer shape
          dict set macro_layers [$layer getName] 1
          puts $out "supplyshape\t[$inst getName]\t$pin\t$net_name\t[$layer getName]\t[box $shape]"
        }
      }
      continue
    }
    if {$macro} {
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      puts $out "macropin\t[$inst getName]\t$pin\t[$layer getName]\t[$layer getDirection]\t[box [$iterm getBBox]]"
    }
    if {$net eq "NULL"} continue
    puts $out "pin\t[$inst getName]\t$pin\t[$net getName]\t[$iterm getIoType]"
  }
}
puts $out "supplies\t$supplies"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "port\t[$bterm getName]\t[$bterm getSigType]\t[$bterm getIoType]\t$net_name\t[[$shape getTechLayer] getName]\t[box $shape]"
    }
  }
  if {![llength [$bterm getBPins]]} {
    puts $out "port\t[$bterm getName]\t[$bterm getSigType]\t[$bterm getIoType]\t$net_name\t-\t0\t0\t0\t0"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set layers {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict incr layers [[$shape getTechLayer] getName]
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {[dict exists $macro_layers $bottom]} {
          puts $out "supplyvia\t[$net getName]\t$bottom\t[box $shape]"
        }
      }
    }
    puts $out "supplynet\t[$net getName]\t[$net getSigType]\t[$net isSpecial]\t[join [dict keys $layers] ,]"
  }
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    puts $out "wire\t[$net getName]"
  }
}
close $out
"""


class CheckFailed(Exception):
    pass


def config_value(path, name):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^export\s+{name}\s*\??=\s*(.*)$", text, re.M)
    if not found:
        raise CheckFailed(f"{path} sets no {name}")
    return found.group(1).strip()


def setting(path, name):
    return re.sub(r"\$\((\w+)\)", lambda found: setting(path, found.group(1)), config_value(path, name))


def read_layout(odb):
    if not os.path.exists(odb):
        raise CheckFailed(f"cannot read {odb}")
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        dump = os.path.join(scratch, "layout.tsv")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{odb}}}\n" + DUMP)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=dict(os.environ, CHECK_DUMP=dump),
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            raise CheckFailed(f"openroad could not read {odb}: {result.stdout[-400:]}{result.stderr[-400:]}")
        layout = {"inst": {}, "pins": defaultdict(list), "nets": defaultdict(list), "ports": {}, "wires": set(), "rows": [],
                  "sites": set(), "tracks": defaultdict(list), "macro_pins": defaultdict(list), "supply_faults": [],
                  "supply_shapes": defaultdict(list), "supply_vias": defaultdict(list), "supply_nets": {}}
        with open(dump) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind in ("die", "core"):
                    layout[kind] = tuple(map(float, fields[1:5]))
                elif kind == "inst":
                    name, master, kind_, orient, status = fields[1:6]
                    layout["inst"][name] = dict(master=master, type=kind_, orient=orient, status=status,
                                                box=tuple(map(float, fields[6:10])))
                elif kind == "pin":
                    name, pin, net, direction = fields[1:5]
                    layout["pins"][name].append((pin, net, direction))
                    layout["nets"][net].append((name, pin, direction))
                elif kind == "port":
                    name, sig, direction, net, layer = fields[1:6]
                    entry = layout["ports"].setdefault(name, dict(sig=sig, direction=direction, net=net, shapes=[]))
                    if layer != "-":
                        entry["shapes"].append((layer, tuple(map(float, fields[6:10]))))
                elif kind == "row":
                    layout["rows"].append(tuple(map(float, fields[1:5])))
                    layout["sites"].add(float(fields[5]))
                elif kind == "unit":
                    layout["unit"] = int(fields[1])
                elif kind == "track":
                    layer, axis, origin, count, step = fields[1:6]
                    layout["tracks"][(layer, axis)].append((float(origin), int(count), float(step)))
                elif kind == "macropin":
                    name, pin, layer, direction = fields[1:5]
                    layout["macro_pins"][name].append((pin, layer, direction, tuple(map(float, fields[5:9]))))
                elif kind == "supply":
                    layout["supply_faults"].append(tuple(fields[1:5]))
                elif kind == "supplies":
                    layout["supplies"] = int(fields[1])
                elif kind == "supplyshape":
                    name, pin, net, layer = fields[1:5]
                    layout["supply_shapes"][name].append((pin, net, layer, tuple(map(float, fields[5:9]))))
                elif kind == "supplyvia":
                    net, layer = fields[1:3]
                    layout["supply_vias"][(net, layer)].append(tuple(map(float, fields[3:7])))
                elif kind == "supplynet":
                    name, sig, special, layers = fields[1:5]
                    layout["supply_nets"][name] = dict(sig=sig, special=special == "1", layers=set(filter(None, layers.split(","))))
                elif kind == "wire":
                    layout["wires"].add(fields[1])
        if "core" not in layout or not layout["inst"]:
            raise CheckFailed(f"{odb} holds no placed design")
        return layout


def read_netlist_area(odb):
    if not os.path.exists(odb):
        raise CheckFailed(f"cannot read {odb}")
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "area.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{odb}}}\n"
                         "set total 0\n"
                         "foreach inst [[ord::get_db_block] getInsts] {\n"
                         "  set master [$inst getMaster]\n"
                         "  set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]\n"
                         "}\n"
                         "set unit [[ord::get_db_block] getDbUnitsPerMicron]\n"
                         "puts \"AREA [expr {$total / $unit / $unit}]\"\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
        found = re.search(r"^AREA (\S+)", result.stdout, re.M)
        if result.returncode != 0 or not found:
            raise CheckFailed(f"openroad could not read {odb}")
        return float(found.group(1))


def edge_of(box, die, tolerance=0.01):
    x1, y1, x2, y2 = box
    if abs(y1 - die[1]) < tolerance:
        return "south"
    if abs(y2 - die[3]) < tolerance:
        return "north"
    if abs(x1 - die[0]) < tolerance:
        return "west"
    if abs(x2 - die[2]) < tolerance:
        return "east"
    return "inside"


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


class Check:
    def __init__(self, level, odb, legalized=True):
        self.level = level
        self.legalized = legalized
        self.failures = []
        self.config = os.path.join(ROOT, "flow", level, "config.mk")
        self.common = os.path.join(ROOT, "flow", "common.mk")
        self.limits_path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
        try:
            with open(self.limits_path, "rb") as handle:
                self.limits = tomllib.load(handle)
        except OSError as error:
            raise CheckFailed(f"cannot read {self.limits_path}: {error}")
        self.layout = read_layout(odb)
        self.macros = {name: inst for name, inst in self.layout["inst"].items()
                       if inst["type"] == "BLOCK"}
        self.srams = {name: inst for name, inst in self.macros.items() if inst["master"].startswith("fake")}
        self.blocks = {name: inst for name, inst in self.macros.items() if name not in self.srams}

    def expect(self, condition, message):
        print(f"  {'ok  ' if condition else 'FAIL'} {message}")
        if not condition:
            self.failures.append(message)

    def utilization(self):
        print("utilization")
        core = self.layout["core"]
        # Fill, decap and tap cells only occupy what the logic left free, so a routed level
        # is judged on its logic as a placed one is.
        cells = sum(area(inst["box"]) for inst in self.layout["inst"].values()
                    if inst["type"].startswith("CORE") and inst["type"] not in ("CORE_SPACER", "CORE_WELLTAP")
                    and not re.match(r"(FILLER|DECAP|TAPCELL)", inst["master"]))
        srams = sum(area(inst["box"]) for inst in self.srams.values())
        blocks = sum(area(inst["box"]) for inst in self.blocks.values())
        placed = 100.0 * (cells + srams) / (area(core) - blocks)
        print(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {cells:.0f} um2, "
              f"SRAMs {srams:.0f} um2, hardened blocks {blocks:.0f} um2")
        self.expect(placed <= 80.0, f"placed utilization of the level's own area {placed:.1f}% is at most 80%")
        unplaced = [name for name, inst in self.layout["inst"].items() if inst["status"] == "NONE"]
        self.expect(not unplaced, f"every instance is placed ({len(unplaced)} are not)")

    def starting_utilization(self, odb, target):
        print("starting utilization")
        synthesized = read_netlist_area(os.path.join(os.path.dirname(odb), "1_synth.odb"))
        core = self.layout["core"]
        value = 100.0 * synthesized / area(core)
        self.expect(abs(value - target) <= 1.5, f"synthesized cells and macros fill {value:.1f}% of the core (target {target}%)")

    def keepouts(self):
        print("keep-outs")
        halo_x = halo_y = float(config_value(self.common, "SRAM_HALO"))
        zones = {}
        for name, macro in self.srams.items():
            x1, y1, x2, y2 = macro["box"]
            zones[name] = (x1 - halo_x + 0.01, y1 - halo_y + 0.01, x2 + halo_x - 0.01, y2 + halo_y - 0.01)
        for name, block in self.blocks.items():
            zones[name] = block["box"]

        def entered(b):
            return next((name for name, zone in zones.items()
                         if b[0] < zone[2] and b[2] > zone[0] and b[1] < zone[3] and b[3] > zone[1]), None)

        intruders = [(cell_name, entered(cell["box"])) for cell_name, cell in self.layout["inst"].items()
                     if cell["type"].startswith("CORE") and entered(cell["box"])]
        rows = [row for row in self.layout["rows"] if entered(row)]
        counted = f"{len(rows)} of {len(self.layout['rows'])} rows are"
        if self.legalized:
            self.expect(not intruders, f"no cell within {halo_x} x {halo_y} um of an SRAM or on a block"
                        + (f" (first: {intruders[0][0]} at {intruders[0][1]})" if intruders else ""))
            self.expect(self.layout["rows"] and not rows, f"no placement row within {halo_x} x {halo_y} um of an SRAM or on a block ({counted})")
        else:
            # Global placement may leave cells in a halo. Legalization puts every cell on a row,
            # so before it the rows hold the keep-outs.
            self.expect(self.layout["rows"] and not rows,
                        f"no placement row within {halo_x} x {halo_y} um of an SRAM or on a block "
                        f"({counted}; {len(intruders)} cells before legalization)")
        for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
            value = float(setting(self.common, name))
            self.expect(value >= halo_x, f"{name} {value} um keeps the rows at least the SRAM halo from a macro")
        core = self.layout["core"]
        for name, macro in self.macros.items():
            b = macro["box"]
            inside = b[0] >= core[0] - 0.01 and b[1] >= core[1] - 0.01 and b[2] <= core[2] + 0.01 and b[3] <= core[3] + 0.01
            self.expect(inside, f"{name} lies inside the core")

    def macro_legality(self):
        print("macro legality")
        unit = self.layout["unit"]
        rows = self.layout["rows"]
        if not rows or len(self.layout["sites"]) != 1:
            raise CheckFailed(f"the rows hold {len(self.layout['sites'])} site widths, not one")

        def dbu(value):
            return round(value * unit)

        site = dbu(next(iter(self.layout["sites"])))
        first_column = dbu(min(row[0] for row in rows))
        boundaries = {dbu(row[1]) for row in rows} | {dbu(row[3]) for row in rows}

        def on_track(layer, axis, position):
            for origin, count, step in self.layout["tracks"].get((layer, axis), []):
                index, rest = divmod(position - dbu(origin), dbu(step))
                if rest == 0 and 0 <= index < count:
                    return True
            return False

        # Judge one axis of a macro's origin
        # place_macro moves a macro so that its pins sit on their routing tracks, which can take
        # its origin off the site grid in that axis. Pins on their tracks are then the grid.
        def placed_on(axis, position, on_grid, grid, grids, pins):
            where = f"{axis} {position / unit:.3f} um"
            if on_grid:
                return True, f"{where} on a {grid}"
            layers = "/".join(sorted({layer for layer, _ in pins}))
            off = sum(not on_track(layer, axis, centre) for layer, centre in pins)
            if pins and not off:
                return True, f"{where} with its {layers} pins on their tracks"
            return False, f"{where} off the {grids}" + (f", {off} of {len(pins)} {layers} pins off their tracks" if pins else "")

        for name, macro in sorted(self.macros.items()):
            status = macro["status"]
            self.expect(status in ("FIRM", "LOCKED", "COVER"), f"{name} is placed and fixed (is {status})")
            x, y = dbu(macro["box"][0]), dbu(macro["box"][1])
            across, along = [], []
            for pin, layer, direction, box in self.layout["macro_pins"].get(name, []):
                if direction == "VERTICAL":
                    across.append((layer, (dbu(box[0]) + dbu(box[2])) // 2))
                elif direction == "HORIZONTAL":
                    along.append((layer, (dbu(box[1]) + dbu(box[3])) // 2))
            x_legal, x_text = placed_on("x", x, (x - first_column) % site == 0, "site column", "site columns", across)
            y_legal, y_text = placed_on("y", y, y in boundaries, "row boundary", "row boundaries", along)
            self.expect(x_legal and y_legal, f"{name} stands on the placement grid ({x_text}, {y_text})")

        boxes = sorted((name, tuple(map(dbu, macro["box"]))) for name, macro in self.macros.items())
        overlaps = [(first, second) for (first, a), (second, b) in itertools.combinations(boxes, 2)
                    if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]]
        self.expect(not overlaps, f"no macro overlaps another ({len(overlaps)} {'pair does' if len(overlaps) == 1 else 'pairs do'}"
                    + (f", first {overlaps[0][0]} and {overlaps[0][1]})" if overlaps else ")"))

    def supply_connection(self, layers):
        print("supply connection")
        faults = self.layout["supply_faults"]
        total = self.layout.get("supplies", 0)
        named = ", ".join(f"{inst}/{pin} on {net or 'no net'}" for inst, pin, _, net in faults[:5])
        self.expect(total and not faults, f"every power and ground pin is on VDD or VSS ({len(faults)} of {total} are not"
                    + (f", first {named})" if faults else ")"))
        for net, sig in (("VDD", "POWER"), ("VSS", "GROUND")):
            found = self.layout["supply_nets"].get(net)
            self.expect(found and found["sig"] == sig and found["special"],
                        f"{net} is a special {sig.lower()} net" + ("" if found else " (missing)"))
            missing = sorted(set(layers) - (found["layers"] if found else set()))
            self.expect(not missing, f"{net} has rails and straps on {', '.join(layers)}"
                        + (f" (none on {', '.join(missing)})" if missing else ""))

        # Count a macro's supply pin shapes under a via of their net
        # The grid leaves some stripes next to a macro's north and south edges without a via,
        # so a pin needs a via on one of its shapes, not on each.
        vias = {key: numpy.array(boxes) for key, boxes in self.layout["supply_vias"].items()}
        for name in sorted(self.macros):
            counts = defaultdict(lambda: [0, 0])
            for pin, net, layer, box in self.layout["supply_shapes"].get(name, []):
                found = vias.get((net, layer))
                counts[(pin, net)][1] += 1
                if found is not None and numpy.any((found[:, 0] < box[2]) & (found[:, 2] > box[0])
                                                   & (found[:, 1] < box[3]) & (found[:, 3] > box[1])):
                    counts[(pin, net)][0] += 1
            nets = sorted(net for _, net in counts)
            self.expect(nets == ["VDD", "VSS"] and all(reached for reached, _ in counts.values()),
                        f"{name} has its VDD and VSS pins under vias of their nets ("
                        + (", ".join(f"{pin} on {net or 'no net'} {reached} of {shapes} shapes"
                                      for (pin, net), (reached, shapes) in sorted(counts.items())) or "no supply pins") + ")")

    def pin_sides(self, sides, order=None):
        print("pin sides")
        die = self.layout["die"]
        top_layer = self.limits["routing"]["top_layer"]
        layers = [f"M{index}" for index in range(1, 10)]
        counts = {}
        for name, port in sorted(self.layout["ports"].items()):
            if port["sig"] in ("POWER", "GROUND"):
                continue
            if not port["shapes"]:
                self.expect(False, f"{name} has a pin shape")
                continue
            layer, box = port["shapes"][0]
            edge = edge_of(box, die)
            wanted = sides(name)
            counts[wanted] = counts.get(wanted, 0) + 1
            if edge != wanted or layers.index(layer) > layers.index(top_layer):
                self.expect(False, f"{name} on the {wanted} edge on {top_layer} or below (is {edge}, {layer})")
        for edge, count in sorted(counts.items()):
            self.expect(True, f"{count} signal pins on the {edge} edge, on {top_layer} or below")
        if order:
            south = sorted((port["shapes"][0][1][0], name) for name, port in self.layout["ports"].items()
                           if port["shapes"] and sides(name) == "south" and port["sig"] == "SIGNAL")
            ranks = [order(name) for _, name in south]
            self.expect(ranks == sorted(ranks) or ranks == sorted(ranks, reverse=True),
                        "south pins follow the interface table's port order")

    def supply_pins(self, layer):
        print("supply pins")
        for net in ("VDD", "VSS"):
            port = self.layout["ports"].get(net)
            layers = {shape[0] for shape in port["shapes"]} if port else set()
            self.expect(layers == {layer}, f"{net} pins on {layer} (are {sorted(layers) or 'missing'})")

    def routing_layers(self):
        print("routing layers")
        top_layer = self.limits["routing"]["top_layer"]
        configured = config_value(self.config, "MAX_ROUTING_LAYER")
        self.expect(configured == top_layer, f"MAX_ROUTING_LAYER {configured} is the specification's {top_layer}")

    def reached(self, net):
        """Scan inputs and ports that a net reaches through buffers."""
        found_pins, found_ports = [], []
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found_ports += [name for name, port in self.layout["ports"].items()
                            if port["net"] == net and port["direction"] == "OUTPUT"]
            for inst, pin, direction in self.layout["nets"].get(net, []):
                if direction != "INPUT":
                    continue
                if pin == "SI":
                    found_pins.append(inst)
                elif pin == "A" and self.layout["inst"][inst]["master"].startswith("BUF"):
                    stack += [n for p, n, d in self.layout["pins"][inst] if p == "Y"]
        return found_pins, found_ports

    def chains(self):
        print("scan chains")
        declared = config_value(self.config, "SCAN_CHAINS").split()
        chains = dict(zip(declared[0::2], declared[1::2]))
        pins = self.layout["pins"]
        ports = self.layout["ports"]
        scan = {name for name, inst in self.layout["inst"].items() if inst["master"].startswith("SDFH")}
        seen = set()
        for index, clock in chains.items():
            port = ports.get(f"scan_in[{index}]")
            if not port or not port["net"]:
                self.expect(False, f"scan_in[{index}] drives a chain")
                continue
            net = port["net"]
            order = []
            ended = False
            while True:
                registers, outputs = self.reached(net)
                if f"scan_out[{index}]" in outputs and order:
                    ended = not registers
                    break
                if len(registers) != 1 or registers[0] in seen:
                    break
                seen.add(registers[0])
                order.append(registers[0])
                net = next((n for p, n, d in pins[registers[0]] if p == "QN"), None)
                if net is None:
                    break
            self.expect(ended, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] through {len(order)} registers")
            clocks = {self.clock_port(name) for name in order}
            self.expect(clocks == {clock}, f"chain {index} registers are all on {clock} (are on {', '.join(sorted(map(str, clocks)))})")
            if order:
                self.expect(not self.first_stage(order[-1]), f"chain {index} ends on {order[-1]}, no synchronizer's first stage")
        # The lanes' chains pass through the top with one scan register at each pin
        for name, port in sorted(ports.items()):
            found = re.fullmatch(r"scan_in\[(\d+)\]", name)
            if not found or found.group(1) in chains or not self.blocks:
                continue
            index = found.group(1)
            registers, _ = self.reached(port["net"])
            self.expect(len(registers) == 1, f"lane chain {index} starts at one register on scan_in[{index}] ({', '.join(registers) or 'none'})")
            seen.update(registers)
            tail = self.driver(ports.get(f"scan_out[{index}]", {}).get("net"))
            while tail and self.layout["inst"][tail]["master"].startswith("BUF"):
                tail = self.driver(next((n for p, n, d in pins[tail] if p == "A"), None))
            self.expect(tail in scan, f"lane chain {index} ends at a register on scan_out[{index}] ({tail})")
            seen.add(tail)
        missing = sorted(scan - seen)
        self.expect(not missing, f"every scan register is in a chain ({len(missing)} are not"
                    + (f", first {missing[0]})" if missing else ")"))

    def driver(self, net):
        for inst, pin, direction in self.layout["nets"].get(net, []):
            if direction == "OUTPUT":
                return inst
        return None

    def clock_port(self, inst):
        net = next((n for p, n, d in self.layout["pins"][inst] if p == "CLK"), None)
        for _ in range(64):
            if net is None:
                return None
            for name, port in self.layout["ports"].items():
                if port["net"] == net and port["direction"] == "INPUT":
                    return name
            source = self.driver(net)
            if source is None:
                return None
            master = self.layout["inst"][source]["master"]
            pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV|HB)", master) else None
            if pin is None:
                return None
            net = next((n for p, n, d in self.layout["pins"][source] if p == pin), None)
        return None

    def first_stage(self, inst):
        net = next((n for p, n, d in self.layout["pins"][inst] if p == "D"), None)
        source = self.driver(net) if net else None
        while source and self.layout["inst"][source]["master"].startswith("BUF"):
            net = next((n for p, n, d in self.layout["pins"][source] if p == "A"), None)
            source = self.driver(net) if net else None
        if not source or not re.match(r"(DFF|SDF)", self.layout["inst"][source]["master"]):
            return False
        other = self.clock_port(source)
        return other is not None and other != self.clock_port(inst)

    def spares(self):
        print("spare cells")
        reach = float(config_value(self.common, "SPARE_REACH"))
        kinds = defaultdict(list)
        for name, inst in self.layout["inst"].items():
            found = re.match(r"spare_\d+_([a-z0-9]+)_\d+$", name)
            if found and found.group(1) != "tie":
                b = inst["box"]
                kinds[found.group(1)].append(((b[0] + b[2]) / 2, (b[1] + b[3]) / 2))
        self.expect(len(kinds) >= 6, f"spare types present: {', '.join(sorted(kinds)) or 'none'}")
        core = self.layout["core"]
        xs, ys = numpy.meshgrid(numpy.arange(core[0], core[2] + 1e-6, 1.0), numpy.arange(core[1], core[3] + 1e-6, 1.0))
        keep = numpy.ones(xs.shape, dtype=bool)
        for b in self.blocks.values():
            x1, y1, x2, y2 = b["box"]
            keep &= ~((xs >= x1 - 0.1) & (xs <= x2 + 0.1) & (ys >= y1 - 0.1) & (ys <= y2 + 0.1))
        points = numpy.stack([xs[keep], ys[keep]], axis=1)
        for kind, places in sorted(kinds.items()):
            nearest = numpy.full(len(points), numpy.inf)
            for sx, sy in places:
                nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - sx, points[:, 1] - sy))
            worst = float(nearest.max())
            self.expect(worst <= reach, f"every point within {reach} um of a spare {kind} (worst {worst:.1f} um)")
        cells = sum(area(inst["box"]) for name, inst in self.layout["inst"].items()
                    if inst["type"] == "CORE" and not name.startswith("spare_"))
        spare = sum(area(inst["box"]) for name, inst in self.layout["inst"].items() if name.startswith("spare_"))
        share = 100.0 * spare / cells
        self.expect(2.0 <= share <= 3.0, f"spare cells are {share:.2f}% of the cell area (2 to 3%)")


def interface_order():
    path = os.path.join(ROOT, "doc", "interface.rst")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error}")
    table = text.split("Top-level ports", 1)[1].split("Frame memory", 1)[0]
    names = re.findall(r"^([a-z_]+)\s+(?:\d+|N)\s+(?:in|out)\s", table, re.M)
    if not names:
        raise CheckFailed(f"cannot read the top port table in {path}")
    return names


def check_lane(check, odb):
    check.utilization()
    check.starting_utilization(odb, 54.0)
    check.keepouts()
    check.macro_legality()
    check.pin_sides(lambda name: "south")
    check.supply_pins("M6")
    check.supply_connection(("M1", "M2", "M5", "M6"))
    check.routing_layers()
    print("macro orientation")
    for name, macro in sorted(check.srams.items()):
        check.expect(macro["orient"] == "MY", f"{name} is mirrored (MY) so that its pins face the logic (is {macro['orient']})")
        check.expect(abs(macro["box"][0] - check.layout["core"][0]) < 0.01, f"{name} is flush with the core's west edge")
    check.chains()
    check.spares()


def check_top(check, odb):
    names = interface_order()
    west = {"frame_sync", "done", "scan_en", "scan_in", "scan_out"}

    def side(name):
        return "west" if name.split("[")[0] in west else "south"

    def rank(name):
        return names.index(name.split("[")[0])

    check.utilization()
    check.keepouts()
    check.macro_legality()
    check.pin_sides(side, rank)
    check.supply_connection(("M1", "M2", "M5", "M6", "M7", "M8", "M9"))
    check.routing_layers()
    print("outline")
    die = check.layout["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(abs(ratio - 1.4) <= 0.02, f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um is 1.4:1 (is {ratio:.3f})")
    lanes = sorted(check.blocks.values(), key=lambda inst: inst["box"][0])
    check.expect(len(lanes) == 4, f"four lanes (found {len(lanes)})")
    for left, right in zip(lanes, lanes[1:]):
        channel = right["box"][0] - left["box"][2]
        check.expect(0 < channel <= 12.0, f"channel of {channel:.2f} um between lanes is at most 12 um")
    print("macro orientation")
    for name, macro in sorted(check.srams.items()):
        b = macro["box"]
        if macro["master"] == "fakeram7_64x256":
            above = [lane for lane in lanes if lane["box"][0] - 0.05 <= b[0] and b[2] <= lane["box"][2] + 0.05 and lane["box"][1] >= b[3]]
            check.expect(len(above) == 1, f"{name} stands directly south of a lane")
        check.expect(macro["orient"] in ("R0", "MY"), f"{name} stands upright (is {macro['orient']})")
    check.chains()
    check.spares()


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=["asp_lane", "asp_top"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--global-place", action="store_true",
                        help="the database is from global placement, before legalization")
    arguments = parser.parse_args()
    try:
        check = Check(arguments.level, os.path.abspath(arguments.odb), legalized=not arguments.global_place)
        print(f"checking {arguments.level} in {arguments.odb}")
        odb = os.path.abspath(arguments.odb)
        (check_lane if arguments.level == "asp_lane" else check_top)(check, odb)
    except (CheckFailed, KeyError, ValueError, IndexError) as error:
        print(f"FAIL cannot check: {error}")
        return 1
    if check.failures:
        print(f"FAIL {len(check.failures)} of the checks above")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
