#!/usr/bin/env python3
# Spare cell area and coverage
import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy

KINDS = ["nand2", "nor2", "inv", "aoi21", "oai21", "xor2", "ao22", "flop"]

# The area share is taken of all standard cells of the level, spares included and taps,
# fillers and decaps left out. A set's tie cell serves only its spares, so it counts as
# spare area.
AREA_PCT = (2.0, 3.0)
REACH_UM = 25.0
GRID_UM = 1.0
BLOCK_HALO_UM = 2.0  # MACRO_ROWS_HALO_X and _Y of flow/common.mk
SPARE = re.compile(r"spare_(\d+)_(" + "|".join(KINDS) + r")_\d+$")
SPARE_TIE = re.compile(r"spare_\d+_tie(_\d+)?$")
SRAM = re.compile(r"^fake(ram|regfile)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# A DEF is read with the kit's technology and cell LEFs, so hand-written layouts need no
# database.
READ_DEF = r"""
set lefs [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef [lsort $lefs] {
  read_lef $lef
}
read_def {%s}
"""

DUMP = r"""
set block [ord::get_db_block]
set out [open $::env(SPARE_DUMP) w]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts $out "design\t[$block getName]"
puts $out "core\t[expr {double([$core xMin]) / $unit}]\t[expr {double([$core yMin]) / $unit}]\t[expr {double([$core xMax]) / $unit}]\t[expr {double([$core yMax]) / $unit}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[$inst getPlacementStatus]\t[expr {double([$box xMin]) / $unit}]\t[expr {double([$box yMin]) / $unit}]\t[expr {double([$box xMax]) / $unit}]\t[expr {double([$box yMax]) / $unit}]"
}
close $out
"""


class CheckFailed(Exception):
    pass


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckFailed(f"cannot read {path}")
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        dump = os.path.join(scratch, "layout.tsv")
        with open(script, "w") as handle:
            handle.write((READ_DEF % path if path.endswith(".def") else f"read_db {{{path}}}\n") + DUMP)
        environment = dict(os.environ, SPARE_DUMP=dump)
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            raise CheckFailed(f"openroad could not read {path}: {(result.stdout + result.stderr)[-400:]}")
        design = None
        core = None
        instances = []
        with open(dump) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "design":
                    design = fields[1]
                elif fields[0] == "core":
                    core = tuple(map(float, fields[1:5]))
                elif fields[0] == "inst":
                    instances.append(dict(name=fields[1], master=fields[2], type=fields[3], status=fields[4],
                                          box=tuple(map(float, fields[5:9]))))
    if core is None or core[2] <= core[0] or core[3] <= core[1]:
        raise CheckFailed(f"{path} has no core area")
    return design, core, instances


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    parser = argparse.ArgumentParser(description="Spare cell area and coverage of a placed level.")
    parser.add_argument("--odb", required=True, help="placed database, or a DEF")
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()
    print(f"reading {arguments.level} from {arguments.odb}")
    try:
        design, core, instances = read_layout(arguments.odb)
        if design != arguments.level:
            raise CheckFailed(f"{arguments.odb} holds {design}, not {arguments.level}")
    except (CheckFailed, OSError, ValueError) as error:
        print(f"FAIL cannot measure: {error}")
        print("0 passed, 1 failed")
        return 1
    passed = 0
    failed = 0

    def judge(condition, message):
        nonlocal passed, failed
        print(f"  {'ok  ' if condition else 'FAIL'} {message}")
        if condition:
            passed += 1
        else:
            failed += 1

    # Sort the instances
    blocks = []
    cell_area = 0.0
    spare_area = 0.0
    places = {kind: [] for kind in KINDS}
    unplaced = []
    for inst in instances:
        if inst["type"] == "BLOCK":
            if not SRAM.match(inst["master"]):
                blocks.append(inst["box"])
            continue
        if PHYSICAL.match(inst["master"]) or inst["type"] in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        cell_area += area(inst["box"])
        spare = SPARE.match(inst["name"])
        if spare or SPARE_TIE.match(inst["name"]):
            spare_area += area(inst["box"])
            if inst["status"] in ("NONE", "UNPLACED"):
                unplaced.append(inst["name"])
        if spare:
            box = inst["box"]
            places[spare.group(2)].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    width = core[2] - core[0]
    height = core[3] - core[1]
    print(f"  core {width:.2f} x {height:.2f} um, hardened blocks left out of the area: {len(blocks)}")
    print("  spare cells: " + ", ".join(f"{len(places[kind])} {kind}" for kind in KINDS))

    # Judge the area
    judge(not unplaced, f"every spare cell is placed ({len(unplaced)} are not)")
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    judge(AREA_PCT[0] <= share <= AREA_PCT[1],
          f"spare cells are {spare_area:.1f} um2, {share:.2f}% of {cell_area:.0f} um2 of standard cells"
          f" ({AREA_PCT[0]:.0f} to {AREA_PCT[1]:.0f}%)")

    # Sample the level's own area
    xs = numpy.append(numpy.arange(core[0], core[2], GRID_UM), core[2])
    ys = numpy.append(numpy.arange(core[1], core[3], GRID_UM), core[3])
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    points = numpy.column_stack([grid_x.ravel(), grid_y.ravel()])
    own = numpy.ones(len(points), dtype=bool)
    # Leave out each hardened block with the halo in which the flow cuts its rows, since no
    # cell of the level can stand there.
    for x1, y1, x2, y2 in blocks:
        own &= ~((points[:, 0] >= x1 - BLOCK_HALO_UM) & (points[:, 0] <= x2 + BLOCK_HALO_UM)
                 & (points[:, 1] >= y1 - BLOCK_HALO_UM) & (points[:, 1] <= y2 + BLOCK_HALO_UM))
    points = points[own]
    print(f"  {len(points)} points on a {GRID_UM:g} um grid")

    # Find the worst point for each kind
    for kind in KINDS:
        if not places[kind]:
            judge(False, f"{kind}: no spare cell of this kind")
            continue
        centres = numpy.array(places[kind])
        nearest = numpy.empty(len(points))
        for start in range(0, len(points), 4096):
            chunk = points[start:start + 4096]
            distance = numpy.hypot(chunk[:, None, 0] - centres[None, :, 0], chunk[:, None, 1] - centres[None, :, 1])
            nearest[start:start + 4096] = distance.min(axis=1)
        worst = int(nearest.argmax())
        judge(nearest[worst] <= REACH_UM,
              f"{kind}: the farthest point, ({points[worst][0]:.1f}, {points[worst][1]:.1f}),"
              f" is {nearest[worst]:.1f} um from a spare (at most {REACH_UM:g} um)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
