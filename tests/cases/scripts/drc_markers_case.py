#!/usr/bin/env python3
# GDS with a via cell placed twice, and markers on and off it
import argparse
import os

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a small GDS and two marker files, one with a marker off the via cell.")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Place the via cell inside a block, twice
    layout = db.Layout()
    layout.dbu = 0.00025
    metal4 = layout.layer(40, 0)
    via = layout.create_cell("VIA_case")
    via.shapes(metal4).insert(db.DBox(-0.108, -0.048, 0.108, 0.048))
    block = layout.create_cell("block_case")
    block.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(1.0, 1.0))))
    block.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(3.0, 1.0))))
    top = layout.create_cell("top_case")
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.M90, db.DVector(10.0, 0.0))))
    layout.write(os.path.join(arguments.out, "case.gds"))

    # Mark an edge of each placement, and in the bad file one point beside them
    good = ["M4.W.3 8.892 0.952 8.892 1.048", "M4.W.3 7.108 0.952 7.108 1.048"]
    with open(os.path.join(arguments.out, "good.txt"), "w") as handle:
        handle.write("\n".join(good + ["M4.S.5 0.0 0.0 0.1 0.1"]) + "\n")
    with open(os.path.join(arguments.out, "bad.txt"), "w") as handle:
        handle.write("\n".join(good + ["M4.W.3 5.0 1.0 5.0 1.1"]) + "\n")
    print(f"wrote case.gds, good.txt and bad.txt in {arguments.out}")


if __name__ == "__main__":
    main()
