#!/usr/bin/env python3
# Long top-level regression
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "bench-long")

# Runs that are too long for the sign-off bench
RUNS = [
    "+test=frame3",
    "+test=random_latency",
    "+test=ct_burst",
    "+test=write_stall",
    "+test=clk_reset_16",
    "+test=clk_reset_1",
    "+test=hclk_reset",
]


def sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        files += sorted(glob.glob(os.path.join(ROOT, pattern)))
    files += sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    files += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    return files, design["bench"]["top"]


def main():
    files, top = sources()
    os.makedirs(BUILD, exist_ok=True)

    # Build the bench once
    print(f"bench-long: building {top} from {len(files)} files", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "--Mdir", os.path.join(BUILD, "obj"), "-o", "bench"] + files
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout[-4000:] + built.stderr[-4000:])
        print("0 passed, 1 failed")
        return 1

    # Run each case from the project root
    passed = 0
    failed = 0
    for plusargs in RUNS:
        started = time.time()
        run = subprocess.run([os.path.join(BUILD, "obj", "bench")] + plusargs.split() + ["+period_ns=1.0"],
                             cwd=ROOT, capture_output=True, text=True)
        lines = run.stdout.strip().splitlines()
        last = lines[-1] if lines else ""
        good = run.returncode == 0 and "BENCH PASS" in run.stdout and "BENCH FAIL" not in run.stdout
        good = good and all(not line.startswith("%Error") for line in lines)
        print(f"bench-long: {plusargs}: {'PASS' if good else 'FAIL'} in {time.time() - started:.0f} s", flush=True)
        with open(os.path.join(BUILD, plusargs.strip("+").replace("=", "_") + ".log"), "w") as log:
            log.write(run.stdout + run.stderr)
        if good:
            passed += 1
        else:
            failed += 1
            print("\n".join(lines[-20:]))
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
