#!/usr/bin/env python3
# Flat timing of the top with its lanes
import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STA_SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

LANES = 4
LANE_MASTER = "asp_lane"
LANE_CLOCK = "clk"
SPARE_PORTS = ["spare_in", "spare_out"]
SDC = {"func": ["constraints/asp_top.sdc"], "shift": ["constraints/asp_top_shift.sdc"]}
CORNER_LIBRARIES = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}

# The clock and the scan ports cross the lane's edge without a register at the top. The
# chains run straight between the top's pins and the lanes, and scan_en is held by case
# analysis in both modes.
UNREGISTERED_PORTS = ["clk", "scan_en", "scan_in", "scan_out"]

# Lane ports without a timed path, by base name, with how the timer must find them and why.
# An unread output and a constant input carry no timed path. Any other port that is held
# constant or has no register pair fails, and so does a listed port that is not found so in
# every lane.
UNTIMED_PORTS = {
    "out_first": ("unread", "only simulation reads it (the testbench and a check in the top), so it has no load"
                            " after synthesis"),
    "row_index": ("constant", "the top drives bits 1:0 with the lane's number"),
}

# Registers on port paths stay within 5% of the period or 30 ps of the mean clock arrival,
# whichever is wider, as sign-off asks of ASAP7 port registers at one level.
SKEW_PCT = 5.0
SKEW_PS = 30.0

# Drivers whose nets have no parasitics, allowed before the run fails
UNANNOTATED_LIMIT = 10

# Liberty warnings of the kit's own views, and the notes that the clock gates' test enables
# were released for the timer, go to the log only.
NOISE = re.compile(r"^Warning \d+: \S+\.lib(\.gz)? line \d+"
                   r"|^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$")

WRITE_NETLIST = r"""
read_db {%s}

# Leave out cells without signal pins (taps, fillers and decaps), which have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical {%s}
"""


class CannotRun(Exception):
    pass


def progress(text):
    print(text, flush=True)


def corner_libraries(corner):
    variable = CORNER_LIBRARIES[corner]
    found = []
    for level in ("asp_lane", "asp_top"):
        config = os.path.join(ROOT, "flow", level, "config.mk")
        makefile = (f"include {config}\n"
                    "PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)\n"
                    "include $(PLATFORM_DIR)/config.mk\n"
                    f"$(info $({variable}))\n"
                    "all: ;\n")
        result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", f"FLOW_HOME={FLOW_HOME}",
                                 f"DESIGN_CONFIG={config}", "all"],
                                input=makefile, capture_output=True, text=True, cwd=ROOT)
        if result.returncode != 0:
            raise CannotRun(f"make could not list {variable} of {level}: {result.stderr.strip()[-300:]}")
        for path in result.stdout.split():
            # The top's list holds the lane's own timing view, which the lane's netlist replaces.
            if os.path.basename(path).startswith(LANE_MASTER + "_"):
                continue
            if path not in found:
                found.append(path)
    missing = [path for path in found if not os.path.isfile(path)]
    if missing:
        raise CannotRun(f"missing libraries: {', '.join(missing[:4])}")
    if not found:
        raise CannotRun(f"the flow lists no {variable}")
    return found


def write_netlist(odb, path):
    if not os.path.isfile(odb):
        raise CannotRun(f"no database at {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(WRITE_NETLIST % (odb, path))
        script = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True)
    finally:
        os.unlink(script)
    if result.returncode != 0 or not os.path.isfile(path):
        raise CannotRun(f"openroad could not write a netlist from {odb}: {(result.stdout + result.stderr)[-400:]}")


def modules(path):
    with open(path, errors="replace") as handle:
        return re.findall(r"^\s*module\s+(\S+?)\s*[(;]", handle.read(), re.M)


def level_inputs(arguments, level, scratch):
    odb = getattr(arguments, f"{level}_odb")
    netlist = getattr(arguments, f"{level}_netlist")
    spef = getattr(arguments, f"{level}_spef")
    if odb:
        odb = os.path.abspath(odb)
        netlist = os.path.join(scratch, f"{level}.v")
        progress(f"writing the {level} netlist from {odb}")
        write_netlist(odb, netlist)
        if spef is None:
            spef = os.path.splitext(odb)[0] + ".spef"
    else:
        netlist = os.path.abspath(netlist)
        if not os.path.isfile(netlist):
            raise CannotRun(f"no netlist at {netlist}")
    if arguments.no_spef:
        spef = ""
    elif spef is None:
        raise CannotRun(f"no SPEF given for the {level} (give --{level}-spef, or --no-spef for an estimate)")
    else:
        spef = os.path.abspath(spef)
        if not os.path.isfile(spef):
            raise CannotRun(f"no SPEF at {spef} (give --{level}-spef, or --no-spef for an estimate)")
    return dict(source=odb or netlist, netlist=netlist, spef=spef)


def run_sta(environment, log_path):
    constraints = False
    constraint_messages = []
    errors = []
    hidden = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", STA_SCRIPT], env=environment,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            text = line.rstrip("\n")
            if text.endswith("reading constraints"):
                constraints = True
            elif text.endswith("constraints read"):
                constraints = False
            elif constraints and re.match(r"^(Warning|Error)", text):
                constraint_messages.append(text)
            if text.startswith("Error"):
                errors.append(text)
            if NOISE.match(text):
                hidden += 1
                continue
            print("  " + text, flush=True)
        process.wait()
    if hidden:
        progress(f"  ({hidden} warnings on the kit's Liberty files and the clock gates are in the log only)")
    return process.returncode, constraint_messages, errors


def read_results(path):
    records = []
    if os.path.isfile(path):
        with open(path) as handle:
            records = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return records


def missing_sides(item):
    top, lane = ("launching", "capturing") if item["direction"] == "input" else ("capturing", "launching")
    count = {"launching": item["launches"], "capturing": item["captures"]}
    missing = [f"no {side} register" for side, role in (("top", top), ("lane", lane)) if count[role] == 0]
    if item["direction"] == "output" and item["loads"] == 0:
        # The timer sees nothing of the lane through a pin that the top leaves open.
        if item["drivers"] == 0:
            return "open at the top"
        missing = ["unread at the top"] + [side for side in missing if side != "no top register"]
    if item["drivers"] == 0:
        missing.append("no driver")
    return ", ".join(missing)


def number(text):
    return None if text == "none" else float(text)


def base_name(port):
    return re.sub(r"\[.*", "", port)


def listed_as(item, kind):
    listed = UNTIMED_PORTS.get(base_name(item["port"]))
    if listed is None or listed[0] != kind:
        return False
    if kind == "unread":
        return item["direction"] == "output" and item["loads"] == 0
    return item["direction"] == "input"


def main():
    parser = argparse.ArgumentParser(description="Flat timing of asp_top with the netlists of its four lanes.")
    top = parser.add_mutually_exclusive_group(required=True)
    top.add_argument("--top-odb")
    top.add_argument("--top-netlist")
    lane = parser.add_mutually_exclusive_group(required=True)
    lane.add_argument("--lane-odb")
    lane.add_argument("--lane-netlist")
    parser.add_argument("--top-spef", help="default: beside the top's database, with its name")
    parser.add_argument("--lane-spef", help="default: beside the lane's database, with its name")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics, as an estimate")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_LIBRARIES))
    parser.add_argument("--mode", required=True, choices=sorted(SDC))
    parser.add_argument("--sdc", action="append", help="constraints in place of the mode's own; repeat for more")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    started = time.time()

    scratch = os.path.abspath(os.path.join(arguments.scratch, f"{arguments.mode}_{arguments.corner}"))
    os.makedirs(scratch, exist_ok=True)
    report_path = os.path.join(scratch, "report.txt")
    log_path = os.path.join(scratch, "sta.log")
    results_path = os.path.join(scratch, "results.tsv")
    paths_path = os.path.join(scratch, "paths.txt")
    pairs_path = os.path.join(scratch, "pairs.tsv")
    for stale in (report_path, results_path, paths_path, pairs_path):
        if os.path.exists(stale):
            os.unlink(stale)
    progress(f"flat timing of asp_top, mode {arguments.mode}, corner {arguments.corner}, in {scratch}")

    # Gather the inputs
    try:
        if arguments.no_spef and (arguments.top_spef or arguments.lane_spef):
            raise CannotRun("--no-spef and a SPEF were both given")
        levels = {level: level_inputs(arguments, level, scratch) for level in ("top", "lane")}
        top_modules = modules(levels["top"]["netlist"])
        lane_modules = modules(levels["lane"]["netlist"])
        if "asp_top" not in top_modules:
            raise CannotRun(f"the top netlist defines {', '.join(top_modules) or 'no module'}, not asp_top")
        if LANE_MASTER not in lane_modules:
            raise CannotRun(f"the lane netlist defines {', '.join(lane_modules) or 'no module'},"
                            f" but the top places {LANE_MASTER}")
        sdc = [os.path.abspath(os.path.join(ROOT, path)) for path in SDC[arguments.mode]]
        if arguments.sdc:
            sdc = [os.path.abspath(path) for path in arguments.sdc]
        for path in sdc:
            if not os.path.isfile(path):
                raise CannotRun(f"no constraints at {path}")
        libraries = corner_libraries(arguments.corner)
    except (CannotRun, OSError) as error:
        progress(f"FAIL cannot run: {error}")
        print("0 passed, 1 failed")
        return 1
    estimate = arguments.no_spef
    progress(f"{len(libraries)} libraries for the {arguments.corner} corner, constraints {', '.join(sdc)}")
    if estimate:
        progress("ESTIMATE: no parasitics are read (--no-spef), so every wire is ideal")

    # Run the timer
    environment = dict(os.environ,
                       FLAT_LIBRARIES="\n".join(libraries),
                       FLAT_TOP_NETLIST=levels["top"]["netlist"],
                       FLAT_LANE_NETLIST=levels["lane"]["netlist"],
                       FLAT_TOP_SPEF=levels["top"]["spef"],
                       FLAT_LANE_SPEF=levels["lane"]["spef"],
                       FLAT_SDC="\n".join(sdc),
                       FLAT_LANE_MASTER=LANE_MASTER,
                       FLAT_LANE_CLOCK=LANE_CLOCK,
                       FLAT_UNREGISTERED_PORTS=" ".join(UNREGISTERED_PORTS),
                       FLAT_SPARE_PORTS=" ".join(SPARE_PORTS),
                       FLAT_THREADS=str(arguments.threads),
                       FLAT_RESULTS=results_path,
                       FLAT_PATHS=paths_path)
    progress(f"running sta, log in {log_path}")
    try:
        returncode, constraint_messages, errors = run_sta(environment, log_path)
    except OSError as error:
        progress(f"FAIL cannot run sta: {error}")
        print("0 passed, 1 failed")
        return 1
    records = read_results(results_path)
    elapsed = time.time() - started

    # Sort the records
    lanes = []
    unlinked = []
    annotation = None
    unloaded = 0
    tree = None
    clocks = {}
    registers = None
    slacks = {}
    means = {}
    insertion = {}
    pairs = []
    unpaired = []
    constants = []
    done = False
    unreadable = None
    try:
        for fields in records:
            kind = fields[0]
            if kind == "lanes":
                lanes = fields[2:]
            elif kind == "unlinked":
                unlinked.append(fields[1])
            elif kind == "annotation":
                annotation = (int(fields[1]), int(fields[2]))
                unloaded = int(fields[3])
            elif kind == "tree":
                tree = (fields[1] == "1", int(fields[2]), fields[3] if len(fields) > 3 else "")
            elif kind == "clock":
                clocks[fields[1]] = float(fields[2])
            elif kind == "registers":
                registers = (int(fields[1]), int(fields[2]))
            elif kind == "slack":
                slacks[fields[1]] = dict(worst=float(fields[2]), total=float(fields[3]), failing=int(fields[4]),
                                         start=fields[5], end=fields[6])
            elif kind == "mean":
                means[fields[1]] = (float(fields[2]), int(fields[3]))
            elif kind == "insertion":
                insertion[fields[1]] = [None if value == "-" else float(value) for value in fields[2:6]]
            elif kind == "pair":
                pairs.append(dict(lane=fields[1], port=fields[2], direction=fields[3], clock=fields[4],
                                  launch=fields[5], capture=fields[6], launch_time=number(fields[7]),
                                  capture_time=number(fields[8]), setup=number(fields[9]), hold=number(fields[10])))
            elif kind == "unpaired":
                unpaired.append(dict(lane=fields[1], port=fields[2], direction=fields[3], drivers=int(fields[4]),
                                     launches=int(fields[5]), captures=int(fields[6]), loads=int(fields[7])))
            elif kind == "constant":
                constants.append(dict(lane=fields[1], port=fields[2], direction=fields[3], value=fields[4]))
            elif kind == "done":
                done = True
    except (IndexError, ValueError) as error:
        unreadable = f"{error} in {results_path}"
        done = False

    # Set the listed untimed ports aside
    exempt = [item for item in unpaired if listed_as(item, "unread")]
    exempt += [item for item in constants if listed_as(item, "constant")]
    unpaired = [item for item in unpaired if not listed_as(item, "unread")]
    unlisted = [item for item in constants if not listed_as(item, "constant")]
    absent = {}
    for name in UNTIMED_PORTS:
        found = {item["lane"] for item in exempt if base_name(item["port"]) == name}
        missing = [lane for lane in lanes if lane not in found]
        if missing or not lanes:
            absent[name] = missing

    # Judge
    checks = []

    def judge(condition, message):
        checks.append((bool(condition), message))

    if unreadable:
        judge(False, f"the timer's results read back ({unreadable})")
    elif not done:
        reason = errors[0] if errors else f"sta ended with status {returncode} before its last step"
        judge(False, f"the flat timing ran to its end ({reason}; see {log_path})")
    judge(len(lanes) == LANES and not unlinked,
          f"{LANES} lane instances of {LANE_MASTER} linked to the lane netlist"
          f" (found {len(lanes)}{', unlinked ' + ', '.join(unlinked) if unlinked else ''})")
    judge(not constraint_messages, f"the constraints read without warnings ({len(constraint_messages)} warnings)")
    if not estimate:
        if annotation is None:
            judge(False, "parasitics annotated (no annotation figure came back)")
        else:
            judge(max(annotation) <= UNANNOTATED_LIMIT,
                  f"parasitics annotated: {annotation[0]} unannotated and {annotation[1]} partially annotated"
                  f" drivers with loads (at most {UNANNOTATED_LIMIT} each)")
    if registers:
        judge(registers[0] == registers[1], f"the clock's active edge reaches every register ({registers[1]} of"
                                            f" {registers[0]})")
    for kind in ("setup", "hold"):
        if kind in slacks:
            slack = slacks[kind]
            judge(slack["worst"] >= 0.0, f"{kind}: worst slack {slack['worst']:.1f} ps,"
                                         f" total {slack['total']:.1f} ps, {slack['failing']} failing endpoints")
    if done:
        judge(not unpaired, f"every registered lane port has a register on both sides ({len(unpaired)} have not,"
                            f" {len(exempt)} listed untimed ports aside)")
        judge(not unlisted, f"every lane port that the top holds constant is listed as untimed ({len(unlisted)}"
                            " are not)")
        where = "; ".join(f"{name} not in {', '.join(missing) or 'any lane'}" for name, missing in absent.items())
        judge(not absent, f"every listed untimed port is found untimed in all {len(lanes)} lanes"
                          f" ({where or 'all found'})")
        # In shift mode scan_en selects every scan register's scan input, so a functional port
        # path into one carries no check there.
        untimed = [pair for pair in pairs if pair["setup"] is None or pair["hold"] is None]
        if arguments.mode == "func":
            judge(pairs and not untimed, f"every port register pair is timed ({len(pairs)} pairs,"
                                         f" {len(untimed)} untimed)")
    built = tree is not None and tree[0]
    if tree is not None and not built:
        judge(False, f"boundary skew measured (no clock tree: {tree[2]} drives {tree[1]} registers, so the clocks"
                     " are ideal)")
    skewed = []
    limits = {}
    if built and done:
        for clock in means:
            limits[clock] = max(SKEW_PCT / 100.0 * clocks.get(clock, 0.0), SKEW_PS)
        registers_on_ports = {}
        for pair in pairs:
            registers_on_ports[pair["launch"]] = (pair["clock"], pair["launch_time"])
            registers_on_ports[pair["capture"]] = (pair["clock"], pair["capture_time"])
        for name, (clock, arrival) in registers_on_ports.items():
            if arrival is None or clock not in means:
                skewed.append((float("inf"), name, arrival))
                continue
            offset = arrival - means[clock][0]
            if abs(offset) > limits[clock]:
                skewed.append((abs(offset), name, offset))
        skewed.sort(reverse=True)
        clock_text = ", ".join(f"{clock} {limits[clock]:.0f} ps" for clock in sorted(limits))
        judge(registers_on_ports and not skewed,
              f"boundary skew: {len(skewed)} of {len(registers_on_ports)} port registers lie farther from their"
              f" clock's mean arrival than allowed ({clock_text})")
        lane_clock = pairs[0]["clock"] if pairs else None
        if "top" in insertion and lane_clock in limits:
            far = [name for name in lanes if name in insertion
                   and abs(insertion[name][1] - insertion["top"][1]) > limits[lane_clock]]
            missing = [name for name in lanes if name not in insertion]
            judge(not far and not missing,
                  f"lane insertion: every lane's mean register arrival within {limits[lane_clock]:.0f} ps of the"
                  f" top's ({', '.join(far + missing) or 'none'} outside)")
        else:
            judge(False, "lane insertion measured (no top or lane arrival came back)")

    # Write the report
    passed = sum(1 for condition, _ in checks if condition)
    failed = len(checks) - passed
    lines = [f"Flat timing of asp_top with {len(lanes)} lanes, mode {arguments.mode}, corner {arguments.corner}", ""]
    if estimate:
        lines.append("ESTIMATE WITHOUT PARASITICS: no SPEF was read, every wire is ideal. Not a sign-off figure.")
    if tree is not None and not built:
        lines.append(f"ESTIMATE WITH IDEAL CLOCKS: no clock tree ({tree[2]} drives {tree[1]} registers);"
                     " boundary skew is not measured.")
    if estimate or (tree is not None and not built):
        lines.append("")
    lines.append("Inputs")
    for level in ("top", "lane"):
        source = levels[level]
        lines.append(f"  {level:<5} {source['source']}")
        lines.append(f"        SPEF {source['spef'] or 'none'}")
    lines.append(f"  constraints {', '.join(os.path.relpath(path, ROOT) for path in sdc)}")
    lines.append(f"  libraries {len(libraries)} files ({arguments.corner})")
    if annotation is not None:
        lines.append(f"  parasitics missing on {annotation[0]} drivers with loads and partly on {annotation[1]};"
                     f" {unloaded} drivers without a load have none")
    lines.append("")
    lines.append("Slack (ps)")
    lines.append(f"  {'check':<6} {'worst':>9} {'total':>12} {'failing':>8}  worst path")
    for kind in ("setup", "hold"):
        if kind in slacks:
            slack = slacks[kind]
            lines.append(f"  {kind:<6} {slack['worst']:9.1f} {slack['total']:12.1f} {slack['failing']:8d}"
                         f"  {slack['start']} -> {slack['end']}")
    lines.append("")
    untimed = [pair for pair in pairs if pair["setup"] is None or pair["hold"] is None]
    lines.append(f"Lane boundary: {len(pairs)} register pairs ({len(untimed)} untimed), {len(unpaired)} ports"
                 f" without a register pair, {len(unlisted)} unlisted ports held constant by the top,"
                 f" {len(exempt)} listed untimed ports")
    for kind in ("setup", "hold"):
        timed = sorted((pair for pair in pairs if pair[kind] is not None), key=lambda pair: pair[kind])
        if timed:
            lines.append(f"  worst {kind} (ps)")
            for pair in timed[:8]:
                lines.append(f"    {pair[kind]:8.1f}  {pair['lane']} {pair['port']:<14}"
                             f" {pair['launch']} -> {pair['capture']}")
    for item in unpaired[:16]:
        lines.append(f"  {item['lane']} {item['port']} ({item['direction']}): {missing_sides(item)}")
    if len(unpaired) > 16:
        lines.append(f"  and {len(unpaired) - 16} more ports without a register pair")
    for item in unlisted[:16]:
        lines.append(f"  {item['lane']} {item['port']} ({item['direction']}): held at {item['value']}, not listed"
                     " as untimed")
    if len(unlisted) > 16:
        lines.append(f"  and {len(unlisted) - 16} more unlisted ports held constant")
    lines.append("")
    lines.append("Untimed lane ports, listed by name")
    for name, (kind, reason) in UNTIMED_PORTS.items():
        found = [item for item in exempt if base_name(item["port"]) == name]
        copies = len({item["lane"] for item in found})
        if kind == "unread":
            how = f"unread in {copies} of {len(lanes)} lanes"
        else:
            held = sorted({item["port"] for item in found})
            how = f"held constant in {copies} of {len(lanes)} lanes ({', '.join(held) or 'no bit'})"
        lines.append(f"  {name:<10} {how}")
        lines.append(f"  {'':<10} {reason}")
    lines.append("")
    lines.append("Spare ports (ps)")
    spare = [pair for pair in pairs if re.sub(r"\[.*", "", pair["port"]) in SPARE_PORTS]
    for pair in spare:
        setup = "none" if pair["setup"] is None else f"{pair['setup']:.1f}"
        hold = "none" if pair["hold"] is None else f"{pair['hold']:.1f}"
        lines.append(f"  {pair['lane']} {pair['port']:<12} setup {setup:>7} hold {hold:>7}"
                     f"  {pair['launch']} -> {pair['capture']}")
    spare_unpaired = [item for item in unpaired if re.sub(r"\[.*", "", item["port"]) in SPARE_PORTS]
    for item in spare_unpaired:
        lines.append(f"  {item['lane']} {item['port']:<12} {missing_sides(item)}")
    if not spare and not spare_unpaired:
        lines.append("  none in this netlist")
    lines.append("")
    lines.append("Clock arrival (ps, midway between early and late)")
    if not built:
        lines.append("  not measured: the clocks are ideal")
    for clock, (mean, count) in sorted(means.items()):
        lines.append(f"  {clock}: mean {mean:.1f} over {count} registers"
                     + (f", port registers within {limits[clock]:.0f} ps" if clock in limits else ""))
    if "top" in insertion:
        _, mean, low, high = insertion["top"]
        lines.append(f"  top registers: mean {mean:.1f}, {low:.1f} to {high:.1f}")
    for name in lanes:
        if name in insertion:
            port, mean, low, high = insertion[name]
            offset = f", {mean - insertion['top'][1]:+.1f} from the top's mean" if "top" in insertion else ""
            lines.append(f"  {name}: clock pin {port:.1f}, lane tree {mean - port:.1f}, registers mean {mean:.1f},"
                         f" {low:.1f} to {high:.1f}{offset}")
    for _, name, offset in skewed[:10]:
        lines.append(f"  off the mean: {name}, " + ("no arrival" if offset is None else f"{offset:+.1f}"))
    measured = [pair for pair in pairs if pair["launch_time"] is not None and pair["capture_time"] is not None]
    if built and measured:
        lines.append("  largest skew of a pair, capture minus launch")
        for pair in sorted(measured, key=lambda pair: -abs(pair["capture_time"] - pair["launch_time"]))[:5]:
            lines.append(f"    {pair['capture_time'] - pair['launch_time']:+8.1f}  {pair['lane']} {pair['port']:<14}"
                         f" {pair['launch']} at {pair['launch_time']:.1f} -> {pair['capture']}"
                         f" at {pair['capture_time']:.1f}")
    lines.append("")
    lines.append("Checks")
    for condition, message in checks:
        lines.append(f"  {'ok  ' if condition else 'FAIL'} {message}")
    lines.append(f"run time {elapsed:.0f} s; paths in {paths_path}, every pair in {pairs_path}")
    closing = f"{passed} passed, {failed} failed"
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines + [closing]) + "\n")

    # List every pair
    columns = ["lane", "port", "direction", "clock", "launch", "capture", "launch_time", "capture_time", "setup",
               "hold"]
    with open(pairs_path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for pair in pairs:
            handle.write("\t".join("none" if pair[column] is None else str(pair[column]) for column in columns)
                         + "\n")

    print()
    print("\n".join(lines[lines.index("Slack (ps)"):]))
    print(f"report in {report_path}")
    if estimate:
        print("ESTIMATE: timed without parasitics")
    print(closing)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
