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
cells colored by unit in the strip along the pins. The routed lane (run r11) is in
`runs/asp_lane_final.png`.

## Targets and results

The design is **not signed off**. The lane is routed to GDS and has had its second full
`signoff run` (SIGNOFF FAIL on cell count, IR drop and slew at FF, run r11). The top has its
own clock tree and meets hold after it (runs r12 and r13), but its global route overflows
(run r13), so it has no routed database, GDS or sign-off run yet. Figures are from the runs named in
the last column (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | lane routed and extracted: setup +19.3 ps at SS, hold +3.7 ps at FF, both modes (sign-off slack 36 of 36); top after its tree: -94 ps (estimate, placement parasitics) | r11, r13 |
| cycles of one step, memory latency 16 | at most 1,350,000 | 1,255,265 (bench_step_cycles) | top bench `+test=workload`, commit a3de196 |
| lane latency, first sample in to first out | at most 1,100 cycles | 1,058 (bench_lane_latency_cycles) | lane bench |
| phase accuracy of the rotation | 2^-8 cycle | 2.1e-5 cycle worst over the bench geometries | `make model-check` |
| cells in the synthesized netlist | lane 90,000, top 45,000 (1.5 x plan) | lane 120,272, top 49,620 (buffers and ties aside) | r11, sign-off `size` |
| SLVT share per level | at most 28% | lane 0.10% routed; top 24.9% at placement | r11, r12 |
| spare cells per level | 2 to 3% of cell area, every point within 25 um of each type | lane 2.34% of cell area, farthest point 22.1 um (routed); top 2.60% (placed) | r11, r13 |
| power | | lane 73.6 mW at TT under the lane bench's first run (estimate: SRAMs at 2 mW and their Liberty); top not measured | r11 |
| outline | 1.4:1 | top die 475.7 x 339.9 um (1.40:1); lane 109.4 x 270.8 um | r02, r03 |
| static IR drop | 0.5% lane, 2.5% top | lane 1.19% on VDD, 0.96% on VSS (fails); top not routed | r11 |
| DRC and LVS | clean | lane: sign-off `drc` (0 violations) and `lvs` pass; top not routed | r11 |
| coverage of lines and branches | 90% | lane 99.5% / 98.6%, top 99.3% / 97.1% (commit a3de196) | `make bench` |
| mutants caught | 26 of 30, 14 of 20 control | lane 30 / 20; top 29 / 16 at commit a3de196 (the five survivors shown equivalent, doc/verification.rst) | `make bench` |

## Status

Closed: the specification (`doc/`), the bit-exact reference model, the full-size RTL of
both levels, both benches with coverage and mutants at their bars, the constraints of both
modes, placement of both levels on the designed floorplan with every functional path
meeting 1.0 GHz at SS, and the lane through clock tree, routing and GDS. The lane's second
sign-off run passes timing, clocks, the RTL register match, equivalence, gate-level
simulation, crossings, the grid, DRC and LVS, and fails on its cell count, its IR drop and
16 pins of slew at FF. The top's clock tree now lines its registers up with the lanes'
(run r12): the lanes have a trunk of their own, the spare flip-flops between the lanes hang
on buffer columns, and the gated branches are balanced. Open: the top's global route
overflows (95,932 in r13), because the middle of the band holds cells at up to 87% of its
row area and the router detours over the lanes, and everything after it at the top. The
band's floorplan is the next step. The RTL is not frozen. `signoff/pending` lists each
open item with its figure.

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
| `make lane-final`, `make top-final` | the flow on to clock tree, routing and GDS |
| `make signoff` | every level from the lane's routed views up, `signoff run` in full at each level, and the project's own scripts |
| `make handoff` | copies GDS, netlist, SPEF, SDC, LEF and Liberty views of both levels into `build/handoff/` |
| `make lane-check`, `make top-check` | the floorplan and scan check of a placed level |

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/arithmetic.rst`: the lane's arithmetic, bit for bit
- `doc/verification.rst`: test data, vectors and benches
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and the records of those that decided something
