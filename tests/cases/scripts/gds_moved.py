#!/usr/bin/env python3
# GDS pair with one cell instance moved
import argparse
import os
import re
import sys

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_GDS = os.path.join(FLOW_HOME, "platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds")
ROW_CELLS = ["TAPCELL_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L",
             "XOR2x1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L", "AO22x1_ASAP7_75t_L", "FILLERxp5_ASAP7_75t_L"]
LOGIC = re.compile(r"^(NAND|NOR|INV|AND|OR|XOR|AO|OA|SDF|DFF)\w*_ASAP7_75t_")
SITE_UM = 0.054
ROW_UM = 0.27


def small_layout():
    # Place two rows of kit cells, the second row flipped
    layout = db.Layout()
    layout.read(CELL_GDS)
    top = layout.create_cell("xor_case")
    for row in range(2):
        x = 0
        for name in ROW_CELLS * 2:
            cell = layout.cell(name)
            if cell is None:
                sys.exit(f"{CELL_GDS} has no cell {name}")
            if row:
                placement = db.DTrans(db.DTrans.M0, db.DVector(x, 2 * ROW_UM))
            else:
                placement = db.DTrans(db.DVector(x, 0))
            top.insert(db.DCellInstArray(cell.cell_index(), placement))
            x += round(cell.dbbox().width() / SITE_UM) * SITE_UM

    # Drop the kit cells that are not placed
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.delete_cell(cell.cell_index())
    return layout, top


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one logic cell of its top cell moved by one site.")
    parser.add_argument("--source", help="GDS to copy; without it a small layout of kit cells is built")
    parser.add_argument("--out", required=True, help="folder for moved.gds, and base.gds when it is built here")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read or build the base
    if arguments.source:
        layout = db.Layout()
        layout.read(arguments.source)
        top = layout.top_cells()[0]
        print(f"read {arguments.source} (top cell {top.name})")
    else:
        layout, top = small_layout()
        base = os.path.join(arguments.out, "base.gds")
        layout.write(base)
        print(f"wrote {base} (top cell {top.name})")

    # Move the first logic cell one site east
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if LOGIC.match(name):
            before = instance.dcplx_trans.disp
            instance.transform(db.DTrans(db.DVector(SITE_UM, 0)))
            layout.update()
            moved = os.path.join(arguments.out, "moved.gds")
            layout.write(moved)
            print(f"wrote {moved} with {name} moved from ({before.x:.3f}, {before.y:.3f}) by {SITE_UM} um in x")
            return 0
    sys.exit(f"no logic cell in the top cell {top.name}")


if __name__ == "__main__":
    sys.exit(main())
