#!/usr/bin/env python3
# Spare cell map of a routed level
import argparse
import csv
import os
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The walk along each chain passes buffers and inverters, which hold repair may put between
# two scan flip-flops, and enters a hardened block at scan_in[N] to leave it at scan_out[N].
DUMP = r"""
read_db {%s}
source {%s}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set out [open $::env(SPARE_DUMP) w]
puts $out "design\t[$block getName]"

# List the spares and their pins
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_[a-z0-9]+_\d+$} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock_net ""
  set clock ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set clock_net [[$clock_pin getNet] getName]
    set clock [asp::clock_port $clock_pin]
  }
  puts $out "spare\t[$inst getName]\t[[$inst getMaster] getName]\t[expr {double($x) / $unit}]\t[expr {double($y) / $unit}]\t[$inst getOrient]\t$clock_net\t$clock"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set members {}
    if {$net eq "NULL"} {
      set name ""
    } else {
      set name [$net getName]
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          lappend members "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
        foreach port [$net getBTerms] {
          lappend members "port/[$port getName]"
        }
      }
    }
    puts $out "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t$name\t[join [lsort $members] { }]"
  }
}

# Find the next scan flip-flop or hardened block along a net
proc next_in_chain {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set through {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* [$master getName]]} {
        return [list flop $inst]
      }
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        return [list block [$inst findITerm scan_out\[$bit\]]]
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend through $output
        }
      }
    }
    lappend queue {*}$through
  }
  return ""
}

# Walk every chain from its scan input
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
    continue
  }
  set net [$port getNet]
  set position 0
  set blocks 0
  while {$net ne "NULL" && $position < 1000000} {
    set next [next_in_chain $net]
    if {$next eq ""} {
      break
    }
    lassign $next kind object
    if {$kind eq "flop"} {
      incr position
      if {[regexp {^spare_\d+_[a-z0-9]+_\d+$} [$object getName]]} {
        puts $out "chain\t[$object getName]\t$chain\t$position"
      }
      set net [[$object findITerm QN] getNet]
    } else {
      incr blocks
      set net [$object getNet]
    }
  }
  puts $out "length\t$chain\t$position\t$blocks"
}
close $out
"""

COLUMNS = ["instance", "type", "x_um", "y_um", "orientation", "clock", "clock_net", "scan_chain", "scan_position",
           "respin", "respin_pins"]


class CannotMap(Exception):
    pass


def read_level(path):
    if not os.path.isfile(path):
        raise CannotMap(f"cannot read {path}")
    print(f"reading {path}")
    started = time.time()
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        dump = os.path.join(scratch, "spares.tsv")
        with open(script, "w") as handle:
            handle.write(DUMP % (path, os.path.join(ROOT, "flow/scripts/design_query.tcl")))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=dict(os.environ, SPARE_DUMP=dump), capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            raise CannotMap(f"openroad could not read {path}: {(result.stdout + result.stderr)[-400:]}")
        level = dict(design=None, spares={}, lengths={})
        with open(dump) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "design":
                    level["design"] = fields[1]
                elif fields[0] == "spare":
                    level["spares"][fields[1]] = dict(
                        instance=fields[1], type=fields[2], x_um=f"{float(fields[3]):.3f}", y_um=f"{float(fields[4]):.3f}",
                        orientation=fields[5], clock_net=fields[6], clock=fields[7], scan_chain="", scan_position="",
                        pins={})
                elif fields[0] == "pin":
                    level["spares"][fields[1]]["pins"][fields[2]] = (fields[3], set(fields[4].split()))
                elif fields[0] == "chain":
                    level["spares"][fields[1]].update(scan_chain=fields[2], scan_position=fields[3])
                elif fields[0] == "length":
                    level["lengths"][int(fields[1])] = (int(fields[2]), int(fields[3]))
    print(f"  {level['design']}: {len(level['spares'])} spare cells, {len(level['lengths'])} scan chains"
          f" ({time.time() - started:.0f} s)")
    return level


# A spare is used when one of its pins moved to another net, or when the net of one of its
# outputs reaches a pin that it did not reach in the base. A tie cell whose net only lost
# loads, because the respin took a gate of its set, is not used.
def changes(base, respin):
    found = []
    for pin in sorted(set(base["pins"]) | set(respin["pins"])):
        before, reached_before = base["pins"].get(pin, ("", set()))
        after, reached_after = respin["pins"].get(pin, ("", set()))
        if before != after:
            found.append(f"{pin} {before or 'open'} to {after or 'open'}")
        elif reached_after - reached_before:
            found.append(f"{pin} now reaches {' '.join(sorted(reached_after - reached_before))}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Spare cell map of a routed level, with the spares that the respin uses.")
    parser.add_argument("--odb", required=True, help="routed database of the base")
    parser.add_argument("--respin-odb", help="routed database of the respin")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="CSV file to write")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    try:
        base = read_level(arguments.odb)
        respin = read_level(arguments.respin_odb) if arguments.respin_odb else None
        for level in filter(None, (base, respin)):
            if level["design"] != arguments.level:
                raise CannotMap(f"a database holds {level['design']}, not {arguments.level}")
        if not base["spares"]:
            raise CannotMap(f"{arguments.odb} has no spare cells")
    except (CannotMap, OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot map: {error}")
        return 1

    # Compare the revisions
    rows = []
    used = 0
    for name, spare in sorted(base["spares"].items()):
        row = {column: spare.get(column, "") for column in COLUMNS}
        if respin is not None:
            other = respin["spares"].get(name)
            if other is None or any(other[key] != spare[key] for key in ("type", "x_um", "y_um", "orientation")):
                print(f"FAIL {name} is missing from the respin, or has another type or place there")
                return 1
            found = changes(spare, other)
            row["respin"] = "used" if found else "free"
            row["respin_pins"] = "; ".join(found)
            used += bool(found)
        rows.append(row)
    if respin is not None:
        extra = sorted(set(respin["spares"]) - set(base["spares"]))
        if extra:
            print(f"FAIL the respin has spare cells that the base has not: {' '.join(extra[:5])}")
            return 1

    # Write the map
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    kinds = {}
    for row in rows:
        kinds[row["type"]] = kinds.get(row["type"], 0) + 1
    print("  " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for chain, (length, blocks) in sorted(base["lengths"].items()):
        spares = sum(1 for row in rows if row["scan_chain"] == str(chain))
        print(f"  chain {chain}: {length} scan flip-flops of this level, {spares} of them spares"
              + (f", through {blocks} hardened blocks" if blocks else ""))
    flops = [row for row in rows if row["type"].startswith("SDF")]
    unchained = sum(1 for row in flops if not row["scan_chain"])
    print(f"  {len(flops)} spare flip-flops, {unchained} outside every chain")
    if respin is not None:
        print(f"  the respin uses {used} of {len(rows)} spare cells")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
