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

<img src="runs/asp_top_final.png" width="480" alt="Routed top level of run r33: four lanes side by side over a band with a row of staging and corner-turn macros, top cells colored by unit along the south edge">

The picture is the routed top of run r33 (`scripts/layout_picture.py`, fill and tap cells
left out): the four lanes (dark blocks) over a band of 125.8 um, with the staging macros
and the eight corner-turn banks in its SRAM row, the top's cells colored by unit, most of
them in the strip along the pins, and the spare cells in red. The routed lane is
in `runs/asp_lane_final.png` (run r32).

## Targets and results

The design is **not signed off**. The lane signs off: its full `signoff run` gives SIGNOFF
PASS (run r32, with the 34-bit `coef_c` and `scan_en` timed in the shift mode), and every one
of the project's own scripts passes on it. Its respin signs off too (run r34: SIGNOFF PASS
with the frozen check and equivalence, no cell added or moved, XOR of every layer below M1
clean). The top is laid out on the current RTL and r32's lane (run r33) and misses sign-off
on `scan_en` in the shift mode, on hold at FF by 4.3 ps, on port skew and one clock pin's
slew, on the IR drop on VSS by 0.0006 points, on the simulation of its synthesized netlist at
power-up, and on its floorplan check.
Its respin (run r35) rewires 74 spare cells with no cell added or moved, its XOR of every
layer below M1 against the base is clean, and it carries the base's misses and one of its
own (lane 3's saturation clear, 9.6 ps of setup at SS). Each miss stands in `signoff/pending`
with its figure and cause. The hand-off views of both levels and revisions are built from
these layouts (`make handoff`). Figures are from the runs named in the last column (records
in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | lane signed off: setup +26.1 ps at SS, hold +3.1 ps at FF and +28.0 ps at SS, both modes; top: setup +10.4 ps at SS, hold +3.6 ps at SS and -4.3 ps at FF (3 scan endpoints); flat over both levels: setup +5.6 ps at SS, hold -4.3 ps at FF | r32, r33 |
| `scan_en` to every scan flip-flop and clock gate, shift mode | 5 ns, half of 10 ns | lane: setup +2,002 ps at SS, the mode's hold +3.1 ps at FF; top: setup -3,104 ps at SS (a chain of 53 buffers to the lanes' pins), -960 ps at TT | r32, r33 |
| respin, every layer below M1 against the base | XOR clean | lane: 36 layers clean; top: 36 layers clean | r34, r35 |
| cycles of one step, memory latency 16 | at most 1,350,000 | 1,255,266 (base); 1,195,899 in the respin, 1,236,313 at latency 24 | top bench `+test=workload` in r33's sign-off, respin bench at commit 9c08711 |
| lane latency, first sample in to first out | at most 1,100 cycles | 1,058 | lane bench, r32 |
| phase accuracy of the rotation | 2^-8 cycle | 4.1e-4 cycle worst over the model's geometries (2.1e-5 at the bench's pitch of 3.74 um, 4.1e-4 at 319.2 nm), DZ up to 4.29 m, C up to 0.41 | `make model-check` at commit 5fc6751 |
| cells in the synthesized netlist | 1.5 times the cell settings of 102,000 (lane) and 100,000 (top), themselves twice the planned sizes: at most 153,000 and 150,000 | lane 123,882 cells, passing sign-off's `size`; top 52,457 | r32, r33 |
| SLVT share per level | at most 28% | lane 0.11%; top 0.75% | r32, r33 |
| spare cells per level | 2 to 3% of cell area, every point within 25 um of each type | lane 2.34% of cell area, farthest point 22.3 um; top 2.34%, farthest point 22.7 um | r32, r33 |
| power | | lane 73.9 mW at TT under the lane bench; top 387.4 mW at TT on the workload, each lane with its own run's power (estimates: SRAMs at 2 mW) | r32, r33 |
| outline | 1.4:1 | top die 521.694 x 372.6 um (1.4001:1); lane 120.96 x 244.62 um, channels 11.856 um | frozen at 43d545d |
| static IR drop | 0.5% lane, 2.5% top | lane 0.378%; top 1.20% on VDD, 2.5006% on VSS (over by 0.0006 points; 2.5054% in the respin) | r32, r33, r35 |
| DRC and LVS | clean | lane: sign-off `drc` (0 violations on the windows that it samples) and `lvs` pass; top: `lvs` passes, `drc` has 2,764 markers of M4.W.3, all on the lane's vias over its SRAM pins, which the top's run does not take as pins (a `tool:` row, `scripts/drc_markers_on_cell.py` stands in) | r32, r33 |
| coverage of lines and branches | 90% | lane 99.5% / 98.6%, top 99.3% / 97.2% | r32, r33 |
| mutants caught | 26 of 30, 14 of 20 control | lane 30 / 20; top 29 / 18 (the three survivors shown equivalent in `doc/verification.rst`) | r32, r33 |

## Status

Closed: the specification (`doc/`), the bit-exact reference model, the full-size RTL of
both levels, both benches with coverage and mutants at their bars, the constraints of both
modes, with `scan_en` timed in the shift mode, the floorplan of both levels, and the lane
and its respin from synthesis to GDS with SIGNOFF PASS (runs r32 and r34). CI checks the
lane's global placement against the floorplan and scan targets, an SRAM off its grid and an
open supply pin among them.

Open, each with its figure in `signoff/pending`:

- The top's layout (r33) on the current RTL. Its post-route repair is one round of buffers
  and sizing, routed again in full, and then threshold-voltage swaps alone
  (`flow/scripts/post_route_swap.tcl`), which keep every wire. Its sign-off misses
  `scan_en` in the shift mode by 3.1 ns at SS, because the placement buffered `scan_en` as a
  chain of 53 buffers that no stage times; hold at FF by 4.3 ps on three scan paths with no
  cell between the registers; port skew at SS (20 of 692 registers, 73.1 ps); one spare
  flip-flop's clock slew at TT (68.8 ps); and the static IR drop on VSS, 2.5006% of the
  2.5% share, in the band's strip under the SRAM row. Flat timing with the routed lanes
  shows the same timing misses, and 17 of 1,108 port registers off their clock's mean
  arrival.
- The top's synthesized netlist fails every bench run from one seed of random power-up
  values: the early-phase flip-flops of the AHB slave have no reset, so `hreadyout` can be
  low at the third hclk edge of a power-up reset, where the interface states it high. The
  routed netlist passes. The mend is in the RTL and needs a new layout.
- The top's floorplan check: three staging SRAMs stand off the site columns, because
  `asp_top_macros.tcl` aligns them to their lanes' edges.
- The top respin (r35): the base's misses, and lane 3's saturation clear, whose pipeline
  flop stands halfway to the lane although the register block's decode makes the first half
  the longer, misses setup by 9.6 ps at SS.
- `drc` at the top reports 2,764 markers of M4.W.3, every one on the lane's via cell over
  the SRAM pins inside the lane, which the top's run does not take as pins. This is a
  `tool:` row. `scripts/drc_markers_on_cell.py` stands in for it, in `make signoff`, and
  holds every marker of that rule to that cell.

The second post-route round of the flow (`eco2` in `flow/asp_top/config.mk`, which adds
cells again and routes their nets) is no longer part of `make top-eco`. On r33 it ran at
commit 345a4ae and did not route: its route of the changed nets stopped on a pin without
access point, and its route of every net stalled at 1,418 violations.

A full `make signoff` takes more than a working day on this machine: about 2 hours for
the lane with its sign-off (r32: 96 min to GDS at 8 threads, 30 min of sign-off at 4), 1.7
hours for the top to global route (r33, 8 threads), 1 hour for its detailed route at 10
threads, 1 hour for its post-route repair and 15 minutes for the swaps and finish, 70
minutes for its sign-off at 8 threads, and the respin after them. Its stages are keyed on
content, so it resumes from the stages already built when `build/` is kept.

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
| `make signoff` | every level from the lane's routed views up, `signoff run` in full at each level, and the project's own scripts, then the respin of both levels from the base's routed databases with its sign-off and XOR |
| `make respin-bench`, `make respin-synth` | the respin's patched RTL and bench under `build/respin/`, and its synthesis for the equivalence check |
| `make lane-respin`, `make top-respin` | the respin scripts on each level's routed base database, to a database and GDS of their own (`make lane-respin-views` and `make top-respin-views` write their LEF and Liberty views) |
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
