#!/usr/bin/env python3
# Base layer XOR of two GDS files
import argparse
import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL cannot run: {error}")
    sys.exit(2)

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_PROPERTIES = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyp")

# The interconnect from M1 up is what a metal-only respin may change. Every other layer of
# the kit's layer properties comes from the cell layouts and the die outline alone, since no
# via of the technology uses V0 and no routing layer lies under M1.
INTERCONNECT = {f"M{index}" for index in range(1, 10)} | {f"V{index}" for index in range(1, 10)}
SHOWN_DIFFERENCES = 5


class CannotRun(Exception):
    pass


def base_layers(path):
    if not os.path.isfile(path):
        raise CannotRun(f"cannot read the layer properties {path}")
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0]
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        try:
            layer, datatype = (int(field) for field in source.split("/"))
        except ValueError:
            continue
        stem = name.split()[0] if name else f"{layer}/{datatype}"
        layers[(layer, datatype)] = (stem, name or stem)
    if not layers:
        raise CannotRun(f"{path} lists no layers")
    return {key: value for key, value in layers.items() if value[0] not in INTERCONNECT}, set(layers)


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CannotRun(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CannotRun(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def main():
    parser = argparse.ArgumentParser(description="XOR of every ASAP7 layer below M1 between two GDS files.")
    parser.add_argument("base", help="GDS of the base revision")
    parser.add_argument("other", help="GDS to compare with it")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    start = time.time()
    lines = [f"base  {os.path.abspath(arguments.base)}", f"other {os.path.abspath(arguments.other)}"]
    try:
        result, rows = compare(arguments, lines, start)
    except Exception as error:
        print(f"FAIL cannot run: {error}")
        lines.append(f"FAIL cannot run: {error}")
        result, rows = 2, []
    lines += rows
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"report in {arguments.report} after {time.time() - start:.0f} s")
    return result


def compare(arguments, lines, start):
    # List the layers below M1
    compared, known = base_layers(LAYER_PROPERTIES)
    print(f"comparing {len(compared)} layers of {LAYER_PROPERTIES}: "
          + ", ".join(f"{stem} {layer}/{datatype}" for (layer, datatype), (stem, _) in sorted(compared.items())))

    # Read both files
    layouts = []
    for path in (arguments.base, arguments.other):
        print(f"reading {path}")
        layout, top = read_gds(path, arguments.top)
        found = {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}
        unknown = sorted(found - known)
        if unknown:
            raise CannotRun(f"{path} has layers that the kit does not name: "
                            + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))
        print(f"  top cell {top.name}, {layout.cells()} cells, {len(found)} layers, {time.time() - start:.0f} s")
        layouts.append((layout, top))
    if abs(layouts[0][0].dbu - layouts[1][0].dbu) > 1e-12:
        raise CannotRun(f"database units differ ({layouts[0][0].dbu} and {layouts[1][0].dbu} um)")
    lines.append(f"top cells {layouts[0][1].name} and {layouts[1][1].name}, flattened")
    lines.append("")
    lines.append(f"{'layer':<9} {'source':<8} {'base shapes':>12} {'other shapes':>12} {'differing':>10}")

    # XOR each layer
    # KLayout's deep mode works on the cell hierarchy, so each distinct cell is compared once,
    # and the counts and differences are given as if flat.
    dbu = layouts[0][0].dbu
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    details = []
    differing_layers = 0
    for number, ((layer, datatype), (stem, _)) in enumerate(sorted(compared.items()), 1):
        layer_start = time.time()
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                index = layout.layer(layer, datatype)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if not top.bbox(index).empty() else db.Region())
        counts = [region.count() for region in regions]
        difference = (regions[0] ^ regions[1]).merged()
        count = difference.count()
        if count:
            differing_layers += 1
            for polygon in itertools.islice(difference.each(), SHOWN_DIFFERENCES):
                box = polygon.bbox()
                details.append(f"  {stem} {layer}/{datatype} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})"
                               f" to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
        rows.append(f"{stem:<9} {f'{layer}/{datatype}':<8} {counts[0]:>12} {counts[1]:>12} {count:>10}")
        print(f"  [{number}/{len(compared)}] {stem} {layer}/{datatype}: {counts[0]} and {counts[1]} shapes,"
              f" {count} differing ({time.time() - layer_start:.1f} s)")

    # Sum up
    if details:
        rows += ["", f"first differences (at most {SHOWN_DIFFERENCES} a layer):"] + details
    if differing_layers:
        verdict = f"FAIL {differing_layers} of {len(compared)} layers differ"
    else:
        verdict = f"PASS all {len(compared)} layers below M1 match"
    rows += ["", f"{verdict} ({time.time() - start:.0f} s)"]
    print(verdict)
    return (1 if differing_layers else 0), rows


if __name__ == "__main__":
    sys.exit(main())
