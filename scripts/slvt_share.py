#!/usr/bin/env python3
# SLVT share of a level
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

LIMIT_PCT = 28.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps are left out. They carry no logic, so they would only thin the
# share, and they are absent before the flow's last stages, which keeps the figure of a
# placed database comparable with that of a routed one.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DUMP = r"""
set block [ord::get_db_block]
set out [open $::env(SLVT_DUMP) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "[$master getName]\t[$master getType]\t[expr {[$master getWidth] * [$master getHeight]}]"
}
close $out
"""

NOT_INSTANCES = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                 "tri", "parameter", "localparam", "defparam", "logic"}


class CheckFailed(Exception):
    pass


def read_odb(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        dump = os.path.join(scratch, "masters.tsv")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{path}}}\n" + DUMP)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=dict(os.environ, SLVT_DUMP=dump), capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            raise CheckFailed(f"openroad could not read {path}: {(result.stdout + result.stderr)[-400:]}")
        instances = []
        with open(dump) as handle:
            for line in handle:
                master, kind, area = line.rstrip("\n").split("\t")
                instances.append((master, kind, float(area)))
    return instances


def read_netlist(path):
    with open(path, errors="replace") as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*\s.*?\s\*\)", "", handle.read(), flags=re.S)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = found.groups()
        children = Counter()
        for statement in body.split(";")[1:]:
            instance = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(",
                                statement, re.S)
            if instance and instance.group(1) not in NOT_INSTANCES:
                children[instance.group(1)] += 1
        modules[name] = children
    if not modules:
        raise CheckFailed(f"{path} holds no module")

    # Count from the module that no other module instantiates
    used = set()
    for children in modules.values():
        used.update(children)
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckFailed(f"{path} has {len(tops)} top modules ({', '.join(tops[:4])})")
    totals = Counter()

    def expand(module, copies, depth):
        if depth > 64:
            raise CheckFailed(f"{path} nests modules too deeply at {module}")
        for child, count in modules[module].items():
            if child in modules:
                expand(child, copies * count, depth + 1)
            else:
                totals[child] += copies * count

    expand(tops[0], 1, 0)
    print(f"  top module {tops[0]}, {len(modules)} modules")
    return [(master, "", 0.0) for master, count in totals.items() for _ in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a level.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    arguments = parser.parse_args()
    path = arguments.odb or arguments.netlist
    print(f"reading {path}")
    try:
        if not os.path.isfile(path):
            raise CheckFailed(f"cannot read {path}")
        instances = read_odb(path) if arguments.odb else read_netlist(path)
    except (CheckFailed, OSError, ValueError) as error:
        print(f"FAIL cannot measure: {error}")
        print("0 passed, 1 failed")
        return 1

    # Sort the instances
    flavours = Counter()
    areas = Counter()
    physical = 0
    other = Counter()
    for master, kind, area in instances:
        flavour = CELL.search(master)
        if not flavour or kind == "BLOCK":
            other[master] += 1
        elif PHYSICAL.match(master) or kind in ("CORE_SPACER", "CORE_WELLTAP"):
            physical += 1
        else:
            flavours[flavour.group(1)] += 1
            areas[flavour.group(1)] += area
    cells = sum(flavours.values())
    print(f"  {cells} standard cells: " + ", ".join(f"{flavours[name]} {name}VT" for name in ("SL", "L", "R")))
    print(f"  left out: taps, fillers and decaps {physical}, macros and blocks {sum(other.values())}"
          + (f" ({', '.join(sorted(other)[:6])})" if other else ""))
    if cells == 0:
        print("FAIL no standard cells found")
        print("0 passed, 1 failed")
        return 1

    # Judge the share
    share = 100.0 * flavours["SL"] / cells
    if arguments.odb:
        print(f"  SLVT area share {100.0 * areas['SL'] / sum(areas.values()):.2f}%")
    passed = share <= LIMIT_PCT
    print(f"  {'ok  ' if passed else 'FAIL'} SLVT cells are {share:.2f}% of the standard cells (at most {LIMIT_PCT:.0f}%)")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
