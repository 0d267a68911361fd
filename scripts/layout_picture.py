#!/usr/bin/env python3
# Layout picture of a placed or routed level
import argparse
import os
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy as np

DUMP = r"""
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$inst getName] [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]"
}
close $out
exit
"""

# Colors of the units, by the first part of an instance's name
COLORS = [
    ("spare_", (220, 30, 30)),
    ("u_phase", (230, 150, 40)),
    ("u_bin_rotate", (240, 200, 60)),
    ("u_rotate", (90, 170, 90)),
    ("u_stage", (70, 130, 200)),
    ("u_station", (120, 110, 200)),
    ("lane", (70, 130, 200)),
    ("u_corner_turn", (90, 170, 90)),
    ("u_regs", (230, 150, 40)),
    ("u_derive", (240, 200, 60)),
    ("u_read", (200, 90, 160)),
    ("u_staging", (120, 110, 200)),
]
MACRO = (60, 60, 60)
OTHER = (160, 160, 160)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells and macros of a level.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels", type=int, default=600)
    args = parser.parse_args()

    # Dump the instance boxes
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        dump = os.path.join(scratch, "boxes.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        environment = dict(os.environ, PICTURE_ODB=os.path.abspath(args.odb), PICTURE_DUMP=dump)
        run = subprocess.run(["openroad", "-no_splash", "-exit", script], env=environment, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(dump):
            print(run.stdout[-2000:] + run.stderr[-2000:])
            print("layout picture: cannot read the database")
            return 1
        with open(dump) as handle:
            lines = handle.read().split("\n")

    # Draw macros first, then cells colored by unit
    _, die_width, die_height = lines[0].split()
    die_width = float(die_width)
    die_height = float(die_height)
    scale = args.pixels / max(die_width, die_height)
    width = int(die_width * scale) + 1
    height = int(die_height * scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    entries = [line.split() for line in lines[1:] if line]
    for kind in ("macro", "cell"):
        for entry in entries:
            if entry[0] != kind:
                continue
            name = entry[1]
            x1, y1, x2, y2 = (float(value) * scale for value in entry[2:6])
            color = MACRO if kind == "macro" else next((rgb for prefix, rgb in COLORS if name.startswith(prefix)), OTHER)
            left = int(x1)
            right = max(int(x2), left + 1)
            bottom = int(y1)
            top = max(int(y2), bottom + 1)
            image[height - top:height - bottom, left:right] = color
    write_png(args.png, image)
    print(f"layout picture: {len(entries)} instances drawn into {args.png} ({width} x {height} pixels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
