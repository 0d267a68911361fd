# Zvolen-ASP

Zvolen-ASP is the angular-spectrum propagation engine of a holographic head-up display
processor, in ASAP7 at 1.0 GHz. It builds a 1024 x 1024 complex hologram back to front:
for each depth layer it masks the running field with the layer's silhouette and adds the
layer, takes a 2-D FFT, rotates every bin by the angular-spectrum transfer function with a
band limit, and takes the inverse 2-D FFT. Four identical FFT lanes (the hardened
partition `asp_lane`) stream rows of the field from the frame memory, and a tile corner
turn transposes it between the row and column transforms. The top level (`asp_top`) holds
the lanes, the read engine, the staging and corner-turn memories, the step sequencer and an
AHB-Lite register block.

<img src="runs/asp_top_place.png" width="480" alt="Placed top level: four lanes side by side over a band of staging and corner-turn macros, top cells in the strip along the south edge">

The picture is the placed top of run r03: the four lanes (dark blocks), each lane's staging
macro under it and the eight corner-turn banks in the middle of the band, with the top's
cells colored by unit in the strip along the pins.

## Targets and results

The design is **not signed off**. It has reached placement at both levels; clock trees,
routing, GDS and the full `signoff run` have not been run yet. Figures are from the runs
named in the last column (records in `runs/`); the placements r02 and r03 are of commit 4602c3e.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | lane placement WNS +19.7 ps (r04, commit 510bce0); top placement WNS -457 ps (r03) | r04, r03 |
| cycles of one step, memory latency 16 | at most 1,350,000 | 1,255,261 (bench_step_cycles, commit 510bce0) | top bench `+test=workload` |
| lane latency, first sample in to first out | at most 1,100 cycles | 1,058 (bench_lane_latency_cycles) | lane bench |
| phase accuracy of the rotation | 2^-8 cycle | 2.1e-5 cycle worst over the bench geometries | `make model-check` |
| lane size | plan 30,000 cells; limit 1.5 x 60,000 in the synthesized netlist | 50,717 (quick synthesis), 125,987 (flow synthesis) | r01, r02 |
| SLVT share per level | at most 28% | lane 0.0%, top 0.0% at placement | r02, r03 |
| spare cells per level | 2 to 3% of cell area, every point within 25 um of each type | lane 2.31%, farthest point 21.9 um (scripts/spare_coverage.py on the placement of commit 0e6524b); top not measured | r02 |
| outline | 1.4:1 | top die 475.7 x 339.9 um; lane 109.4 x 270.8 um | r02, r03 |
| static IR drop | 0.5% lane, 2.5% top | not run | |
| coverage of lines and branches | 90% | lane 99.5% / 98.6%, top 99.2% / 97.1% | `make bench` |
| mutants caught | 26 of 30, 14 of 20 control | lane 30 / 20, top 27 / 16 (commit 510bce0) | `make bench` |

## Status

Closed: the specification (`doc/`), the bit-exact reference model, the full-size RTL of
both levels, both benches (every run passes, with coverage and mutants at their bars), the
constraints of both modes, and the flow of both levels through placement on the designed
floorplan, with the lane meeting 1.0 GHz at placement. Open: the lane's cell count against
the size limit, the top's placement timing (-457 ps, the lockstep advance enable crosses
the die in one cycle), and everything from clock-tree synthesis to GDS and sign-off. The
RTL is not frozen.
`signoff/pending` lists each open item with its figure.

## Using the repository

You need the tools of the machine it is built on: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3
with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, vectors, benches with coverage and mutants at both levels, the four-state check, the own checks' failure cases, the lane's flow through placement with its floorplan check, and the early sign-off of both levels |
| `make vectors` | writes the bench vectors into `tests/cases/` from the reference model |
| `make model-check` | the reference model's own checks against numpy's FFT and the exact phase |
| `make bench-lane`, `make bench-top` | `signoff run --only lock,design,bench,coverage,mutants` at one level |
| `make bench-long` | the top bench's long runs outside sign-off, among them the three-color frame |
| `make lane-place`, `make top-place` | synthesis, floorplan and placement of each level |
| `make lane-check`, `make top-check` | the floorplan and scan check of a placed level |

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/arithmetic.rst`: the lane's arithmetic, bit for bit
- `doc/verification.rst`: test data, vectors and benches
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and the records of those that decided something
