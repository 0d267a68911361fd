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

<img src="runs/asp_top_final.png" width="480" alt="Routed top level of run r23: four lanes side by side over a band with a row of staging and corner-turn macros, top cells colored by unit along the south edge">

The picture is the routed top of run r23 (`scripts/layout_picture.py`, fill and tap cells
left out): the four lanes (dark blocks) over a band of 125.8 um, with the staging macros
and the eight corner-turn banks in its SRAM row, the top's cells colored by unit, most of
them in the strip along the pins, and the spare cells in red. The routed lane (run r11) is
in `runs/asp_lane_final.png`.

## Targets and results

The design is **not signed off**. The lane is routed to GDS in its frozen outline, and its
full `signoff run` (run r19, a rebuild on a new machine, as r15 before it) is open only on
its cell count and its IR drop. The top is routed without violations and has been through
its post-route repair (run r23). Its sign-off run passes setup at every corner, DRC on the
windows that it samples, LVS, equivalence and the grid, and fails on short hold misses
(13.2 ps at SS, 15.8 ps at FF), port-register skew, clock slew at four registers and signal
slew at 19 pins. Figures are from the runs named in the last column (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | lane routed and extracted: setup +35.1 ps at SS, hold +1.5 ps at FF, both modes (sign-off slack 36 of 36); top routed, sign-off after the post-route repair: setup +14.7 ps at SS (+167.3 TT, +229.6 FF, shift +667.3), hold -13.2 ps at SS, -5.5 ps at TT and -15.8 ps at FF in both modes (1, 2 and 9 endpoints); before the repair: setup -16.2 ps, hold -20.8 ps at FF | r19, r23, r22 |
| cycles of one step, memory latency 16 | at most 1,350,000 | 1,255,266 (bench_step_cycles) | top bench `+test=workload`, commit 43d545d |
| lane latency, first sample in to first out | at most 1,100 cycles | 1,058 (bench_lane_latency_cycles) | lane bench |
| phase accuracy of the rotation | 2^-8 cycle | 2.1e-5 cycle worst over the bench geometries | `make model-check` |
| cells in the synthesized netlist | lane 90,000, top 45,000 (1.5 x plan) | lane 120,272, top 49,917 (buffers and ties aside) | r19 and r15, sign-off `size` |
| SLVT share per level | at most 28% | lane 0.12% routed; top 19.74% routed | r19, r23 |
| spare cells per level | 2 to 3% of cell area, every point within 25 um of each type | lane 2.37% of cell area, farthest point 22.3 um (routed); top 2.30% of cell area routed, farthest point 23.3 um | r19, r23 |
| power | | lane 73.5 mW at TT under the lane bench's first run; top 386.1 mW at TT on the workload, each lane with its own run's 73.5 mW (estimates: SRAMs at 2 mW) | r19, r23 |
| outline | 1.4:1 | top die 521.694 x 372.6 um (1.4001:1); lane 120.96 x 244.62 um, channels 11.856 um; frozen at 43d545d | r14 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.60% on VDD, 0.54% on VSS (fails; 0.36% with the wider SRAM straps on a copy of its routed grid, r24); top 1.96% on VDD, 2.02% on VSS at lane 0's supply pins | r19, r24, r23 |
| DRC and LVS | clean | lane: sign-off `drc` (0 violations, on the 65 of 325 windows that it samples) and `lvs` pass; top: `drc` passes on the 403 of 2,014 windows that it samples, and `lvs` passes | r19, r23 |
| coverage of lines and branches | 90% | lane 99.5% / 98.6% (r19), top 99.3% / 97.1% (commit 43d545d) | `make bench` |
| mutants caught | 26 of 30, 14 of 20 control | lane 30 / 20 (r19); top 29 / 16 at commit 43d545d (the five survivors shown equivalent, doc/verification.rst) | `make bench` |

## Status

Closed: the specification (`doc/`), the bit-exact reference model, the full-size RTL of
both levels, both benches with coverage and mutants at their bars, the constraints of both
modes, placement of both levels on the designed floorplan, and the lane through clock
tree, routing and GDS. The RTL and the outline (die 521.694 x 372.6 um, lane
120.96 x 244.62 um) are frozen at commit 43d545d. The lane's full sign-off run in its
outline (runs r15 and r19) passes timing in both modes, clocks, electrical limits, the RTL register
match, equivalence, gate-level simulation, crossings, the grid, DRC and LVS, and is open on
its cell count and its IR drop (0.60% against 0.5%). The top's band of 125.8 um routes
globally without overflow, and its detailed route ends without violations. Its first
sign-off run (run r16, on r15's routed database) passes the grid, routing, placement, power,
LVS, gate-level simulation, structure, crossings, bench and coverage. The top's rebuild
(run r16) takes the routed lane's views from synthesis on and routes without violations.
Its sign-off run (run r17) passes placement, routing, the grid, power, the lane abstract,
equivalence, the RTL register match, gate-level simulation, structure, crossings and LVS,
and the lane boundary no longer limits hold. It fails on setup (-164.0 ps, on one
sequencer net that no repair has split), on hold (-25.9 ps at FF, at the scan inputs), on
port-register skew, clock and signal slew, and on IR drop (3.00%). The post-route repair
stage (`make top-eco`) then ran on that database to GDS (run r18). It mended the scan inputs'
hold and added M8 straps between the floorplan's, since the top routes no signal above M7.
Sign-off of r18 passes DRC, LVS, IR drop (2.02%) and hold at SS, reads -11.7 ps of hold at FF, and
loses setup (-223.6 ps) on delay cells that the repair put on long wires, because the stage
did not set the flow's dont_use list. The stage now sets it.

On a new machine the lane was rebuilt and signed off again (run r19, open on the same two
items). The top was rebuilt (run r21) with the M8 straps in the floorplan's grid, a clock
balance against the free registers, leaf adjustments for port registers and far registers,
and a repair after the last global route. Its detailed route ended without violations in
53 minutes (run r22, setup -16.2 ps at SS before any post-route repair). The post-route
repair then put repeaters on the one slow clock net, buffered and resized for slew and
setup, added 449 hold buffers and routed the whole top again from its guides (run r23).
Setup now passes at every corner. The repair judged its changed nets without parasitics,
so short hold misses and 19 signal slew misses remain for a second round. A trial of
wider M5 straps over the lane's SRAMs brought the lane's IR drop from 0.60% to 0.36% on a
copy of its routed grid (run r24). The change is in the lane's grid script, and the lane
and the top must be rebuilt on it. `signoff/pending` lists each open item with its figure.

## Using the repository

You need the tools of the machine it is built on: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3
with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: the lane's flow through global placement with its floorplan and scan check and its early sign-off, the top's synthesis on the lane's views from that placement and its early sign-off, and beside them the model checks, vectors, benches with coverage and mutants at both levels, the four-state check and the own checks' failure cases |
| `make vectors` | writes the bench vectors into `tests/cases/` from the reference model |
| `make model-check` | the reference model's own checks against numpy's FFT and the exact phase |
| `make bench-lane`, `make bench-top` | `signoff run --only lock,design,bench,coverage,mutants` at one level |
| `make bench-long` | the top bench's long runs outside sign-off, among them the three-color frame |
| `make lane-place`, `make top-place` | synthesis, floorplan and placement of each level |
| `make lane-final`, `make top-final` | the flow on to clock tree, routing and GDS; the top's includes `make top-eco`, the post-route repair |
| `make signoff` | every level from the lane's routed views up, `signoff run` in full at each level, and the project's own scripts |
| `make handoff` | copies GDS, netlist, SPEF, SDC, LEF and Liberty views of both levels into `build/handoff/` |
| `make lane-check`, `make top-check` | the floorplan and scan check of a placed level (`make lane-check-global-place` runs it on the lane's global placement, as CI does) |
| `make early` | `signoff run --early` on the lane's global placement and on the top's synthesized netlist |

The flow's stages are keyed on the content of their inputs. ORFS decides by file dates, and
a fresh checkout dates every file anew, so each call of the flow first runs
`scripts/input_dates.py`. It keeps the content hash and date of every file in the checkout
in `build/input_dates.json`, gives each unchanged file its recorded date back, and records a
new or changed file with its own date, from which make then rebuilds. Without a record, an
unchanged file takes the date of the last commit that changed it. You can therefore resume a
`make signoff` from a new checkout with `build/` kept, and it starts again at the first
stage whose inputs changed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/arithmetic.rst`: the lane's arithmetic, bit for bit
- `doc/verification.rst`: test data, vectors and benches
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and the records of those that decided something
