#!/usr/bin/env python3
# DRC markers on the placements of one cell
import argparse
import sys

import klayout.db as db


def placements(layout, cell, layer):
    # Collect the cell's shapes on the layer at every placement, in top-cell coordinates
    top = layout.top_cells()[0]
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        sys.exit(f"FAIL the GDS has no layer {layer[0]}/{layer[1]}")
    shapes = db.Region(cell.begin_shapes_rec(index))
    if shapes.is_empty():
        sys.exit(f"FAIL cell {cell.name} has no shape on layer {layer[0]}/{layer[1]}")
    region = db.Region()
    count = 0
    walk = top.begin_instances_rec()
    while not walk.at_end():
        if walk.inst_cell().cell_index() == cell.cell_index():
            region.insert(shapes.transformed(walk.trans() * walk.inst_trans()))
            count += 1
        walk.next()
    return region, count


def main():
    parser = argparse.ArgumentParser(description="Check that every DRC marker of one rule lies on a placement of one cell.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--violations", required=True, help="sign-off's drc/violations.txt: rule x1 y1 x2 y2 in um")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer", required=True, help="layer/datatype of the cell's shapes, for example 40/0")
    arguments = parser.parse_args()
    layer = tuple(int(part) for part in arguments.layer.split("/"))

    # Read the markers of the rule
    markers = []
    with open(arguments.violations) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] != arguments.rule:
                continue
            if len(fields) != 5:
                sys.exit(f"FAIL line {number} of {arguments.violations} is not 'rule x1 y1 x2 y2': {line.strip()}")
            markers.append([float(value) for value in fields[1:]])
    print(f"{len(markers)} markers of {arguments.rule} in {arguments.violations}")

    # Find the cell's placements
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.cell)
    if cell is None:
        sys.exit(f"FAIL {arguments.gds} has no cell {arguments.cell}")
    region, count = placements(layout, cell, layer)
    print(f"{count} placements of {arguments.cell} in {arguments.gds}")

    # Judge each marker, with one database unit of tolerance
    unit = layout.dbu
    off = []
    for x1, y1, x2, y2 in markers:
        box = db.Box(round(x1 / unit), round(y1 / unit), round(x2 / unit), round(y2 / unit)).enlarged(1, 1)
        if region.interacting(db.Region(box)).is_empty():
            off.append((x1, y1, x2, y2))
    for marker in off[:10]:
        print(f"  FAIL marker at ({marker[0]:.3f}, {marker[1]:.3f}) to ({marker[2]:.3f}, {marker[3]:.3f}) lies on no placement")
    if off:
        print(f"FAIL {len(off)} of {len(markers)} markers of {arguments.rule} lie on no placement of {arguments.cell}")
        return 1
    print(f"ok   all {len(markers)} markers of {arguments.rule} lie on placements of {arguments.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
