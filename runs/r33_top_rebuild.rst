r33: the top laid out on the changed RTL and r32's lane
=======================================================

The top's RTL changed after r31 (the start-cycle hclk reset and the 34-bit ``coef_c``,
commit 6e3d0d5), and so did the lane that it holds (r32). The top was built again from
synthesis at commit 5fc6751 on r32's routed lane views, at 8 threads with ``make
VIEW_SOURCE=6_final top-grt`` (100 min wall), with the flow as it built r31.

Synthesis gives 52,441 cells (r31: 52,471). Placement took 28:02, its global placement
24:15 of it, with the lane's sign-off and respin beside it. The tree hook found 6 of 796
port registers more than 50 ps from the mean after its four rounds (r31: 11) and put 12
clock repeaters on 3 nets. The tree stage's hold repair inserted 10,333 buffers (r31:
6,276)::

    [INFO FLW-0784] Clock clk: block pins at 375.1 ps, their registers at 668.6 ps, the top's at 666.7 ps.
    [INFO FLW-0797] Port clock round 3: 6 of 796 port registers more than 50 ps from the mean.
    [INFO RSZ-0032] Inserted 10333 hold buffers.

Global route took 48:18 with 0 overflow (919,274 um). The hook repaired slew (732 buffers)
and setup from -134.1 ps, mended hold for six rounds (2,700 buffers) and buffered the SRAM
inputs (635 buffers), and then read::

    [INFO FLW-0783] Hold mend round 5: 217 pins.
    [INFO FLW-0787] SRAM hold mend inserted 635 buffers.
    worst slack max -41.05
    worst slack min -2.90
    tns max -165.1

    clkbuf_leaf_25_clk_regs/A             320.0  491.2 -171.2 (VIOLATED)
    clkbuf_leaf_8_clk_regs/A              320.0  456.6 -136.6 (VIOLATED)
    place12822/A                          320.0  350.9  -30.9 (VIOLATED)

==================================  ==================  ==================
figure (top, global route)          r31                 r33
==================================  ==================  ==================
synthesized cells                   52,471              52,441
port registers over 50 ps (tree)    11 of 796           6 of 796
hold buffers of the tree stage      6,276               10,333
overflow                            0                   0
worst setup, SS, after the hook     -13.85 ps           -41.05 ps
setup TNS after the hook            -21.2 ps            -165.1 ps
worst hold, after the hook          -22.37 ps           -2.90 ps
stage time of global route          38 min              48 min
==================================  ==================  ==================

The hook's hold mend now converged within its six rounds (217 pins in the last), so hold
after the stage reads -2.90 ps, but the legalization of its 3,335 buffers after the setup
repair took setup from the repair's end to -41.05 ps. Five leaf buffers of clk on one trunk
net read 457 to 491 ps of input slew on the estimate, the same cause as in r31, which the
post-route repair's clock repeaters take up. With no overflow, and with the post-route
repair set to mend setup and hold on the extracted route, the detailed route was started
(``make NUM_CORES=10 VIEW_SOURCE=6_final top-final``, the route, both post-route repair
rounds and the finish).

The detailed route took 62:29 at 10 threads (peak 22.2 GB) and converged to 0 violations
after 27,868 in its first pass, with 807,428 um of wire. The first post-route repair round
read the extracted route at::

    worst slack max -82.65
    worst slack min -27.23
    tns max -523.5

so setup lost 42 ps from the global route's estimate to the extracted route, where r16 to
r23 had lost up to 35 ps. The round put 6 clock repeaters on 2 clock nets (332.4 ps of slew
on ``clknet_1_0_2_clk_regs``, the trunk net of the global route's slew misses), 83 slew
buffers, 993 hold buffers, and repaired setup on 27 endpoints, to +10.07 ps and +10.01 ps on
its own estimate, and then routed all 73,879 signal nets again, to 0 violations and 0
antenna violations (58 min, database ``5_4_eco.odb``).

Before the repair, OpenSTA on the routed database with the extracted parasitics (SS,
functional constraints) gives the worst path as a read-engine return register into a corner-turn bank's write data::

    780.4   u_read_engine/return_data[53]$_DFF_P_/CLK (clock network delay)
    1042.2  after six BUFx2 hold buffers, hold26369 to hold20886, on its Q net
    1372.8  after place12370, place12369 and place12368 across the band
    1694.2  u_corner_turn/bank_write_data[245]$_DFF_P_/D, clock at 645.1, slack -82.7 ps

Three causes add up there: the launching register is clocked 135 ps after the capturing
one, six hold buffers of 29 to 37 ps each sit on the driver's side of the net, where they
delay the setup path as well as the hold path that they were put in for, and the band
crossing takes 310 ps. The next 11 endpoints (-48.4 to -18.9 ps) are corner-turn write data,
one frame-memory write register and the scan heads behind the west edge's scan inputs.

The second round (eco2, 10 threads, commit 345a4ae) read that route at::

    worst slack max -50.11
    worst slack min -15.55
    tns max -257.6

and repaired it to +10.45 / +10.00 ps on its estimate with 29 resized cells and 285 hold
buffers, 304 new cells and 347 nets to route. Its route of the changed nets stopped half
way through its first pass on a net that the repair had not touched::

    [ERROR DRT-1231] Pin lane\[2\].u_staging/layer_hold\[94\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0788] The route of the changed nets stopped (DRT-1231), so every net is routed again.

The router computes access points only for the pins of the nets that it has to route (4,388
pins in the respin's trial on the same database, below), and here it ripped up the routed
scan enable net ``net13976`` (51 pins) near the changed nets. The route of every net that
followed stalled: 22,320 violations after its first pass, 1,433 after the fifth, and 1,418
from there to its 64th pass (62 min), 738 of them shorts, about half within 40 um of (200, 0), the
register block and the AHB pins in the south middle, where the round had put its hold
buffers. That database was not used.

The misses of the first round are mended instead by threshold-voltage swaps alone
(``flow/scripts/post_route_swap.tcl``, commit 687dff4, ``make top-eco``), on the first
round's extracted route. An LVT, RVT and SLVT cell share outline and pins, so no wire moves
and the extraction stays valid. The resizer's own swap move crashed on its first endpoint
(signal 11 in ``VTSwapSpeedMove``), so the script swaps one cell at a time and keeps a swap
only if the endpoint gains and no pin of the cell falls below the margins. It swapped 43
cells for setup and 341 for hold (379 cells in all, none moved)::

    [INFO FLW-0792] Flavor swaps for max: 43 cells changed.
    [INFO FLW-0792] Flavor swaps for min: 341 cells changed.
    [INFO FLW-0798] 379 cells changed their threshold voltage, none moved.

The session's incremental timing after the swaps of registers read -1,483.78 ps of setup,
while the same database loaded again reads +10.44 ps, and so does the finish's report, so
the script's last figures are not used. The finish's report (``6_finish.rpt``, extracted
route, both corners) gives::

    tns max 0.00
    worst slack max 10.44
    -4.45   slack (VIOLATED)   lane[0].u_collect/packing[125]$_DFF_P_/SI, hold at FF
    max slew violation count 0

=======================================  ==================  ==================
figure (top, extracted route)            first round         after the swaps
=======================================  ==================  ==================
worst setup, SS                          -50.11 ps           +10.44 ps
setup TNS                                -257.6 ps           0
worst hold                               -15.55 ps           -4.45 ps
endpoints under 10 ps of hold (script)  273                 27
=======================================  ==================  ==================

The hold misses left are scan paths from a register's QN straight into the next SI, with
no cell between them, where the capturing register is clocked 40 to 65 ps after the
launching one (``packing[124]``: launch at 411.8 ps, capture at 475.3 ps, on a leaf of the
``lane[0].u_collect`` shift gate behind a 190 ps slew).

Sign-off
--------

``signoff run signoff/asp_top.toml --record -j 8`` on the finished database (commit
687dff4, 70 min) gave SIGNOFF FAIL, with 23 checks passed, among them equiv (9,956
registers), crossings, lvs, grid, ir (2.49% on VSS, 1.20% on VDD), electrical slew and
capacitance in every corner, coverage and mutants (29 of 30, 18 of 20)::

    fail setup/shift/SS: -3.1042 ns (at least 0), scan_en to lane[3].u_lane/scan_en; 1069 of 32107 endpoints miss
    fail hold/func/FF: -0.004259 ns (at least 0), u_corner_turn/output_address[0][9]$_DFFE_PP_/QN to lane[0].u_collect/packing[125]$_DFF_P_/SI; 3 of 21997 endpoints miss
    fail port_skew/func/SS/clk: 0.073095 ns (at most 0.05), u_read_engine/return_data[5]$_DFF_P_/CLK at 0.619, mean 0.6921; 20 of 692 port registers over
    fail slew/func/TT: 68.817 ps (at most 60), spare_36_flop_0/CLK; 1 of 10090 pins over
    fail synth/test=regs: fails from seed2: BENCH FAIL (1 errors)
    fail rule/M4.W.3: 2764 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    fail asp_lane: no run of its own has judged this GDS

``scan_en`` reaches the lanes through a chain of 53 buffers (30 of them BUFx5 with about 50
loads each), 5.2 ns from the pin to ``lane[3]``, whose Liberty view asks for it 2,486 ps
before the lane's clock. The placement's repair built the chain, and no later stage timed it,
since the flow leaves the setup of ``scan_en`` to the shift mode. The lane met the same
budget with 1.8 ns to spare (r29), so a buffer tree of a few levels at the top's placement is
the mend.

Every run of the synthesized netlist fails from seed 2 on one check: the early-phase
flip-flops of ``asp_ahb_slave`` have no reset and clear only by the third edge of a power-up
reset, so with random power-up values ``hreadyout`` can be low when the bench samples it at
the third edge, where the interface states it high. The routed netlist passes from every
seed. The RTL must clear those flip-flops sooner, which needs a new layout.

All 2,764 M4.W.3 markers lie on the 18,236 placements of the lane's via cell
``VIA_via4_5_216_96_2_1_250_58`` (``scripts/drc_markers_on_cell.py``). In the lane's own run,
the SRAMs inside it are taken as their LEF pins, and those vias sit on the pins; at the top,
only the top's own SRAMs are, so the vias stand alone on M4. The lane's GDS had also been
merged again by the top's finish after the lane's sign-off, so ``levels`` found no run of the
lane on that file. The Makefile now runs a level's finish only when its route is newer, and
the lane's sign-off was run again on that file.

The project's scripts on the same database: the scan flush passes (20 chains, 40,392 scan
flip-flops), the four-state check passes (5 of 5), SLVT is 0.75% of the cells, spare coverage
passes (farthest point 22.7 um, 2.34% of the cell area), and the floorplan check fails on
three staging SRAMs off the site columns (their origin follows their lane's edge, and the
lanes stand where their M5 pins meet the tracks). Flat timing with r32's routed lanes::

    slow func   setup +5.6 ps, hold +3.6 ps, 17 of 1,108 port registers off their mean arrival
    slow shift  setup -3,291.6 ps (scan_en, 16,291 endpoints inside the lanes)
    fast func   setup +228.0 ps, hold -4.3 ps (3 endpoints)
    fast shift  setup -69.3 ps (scan_en, 189 endpoints), hold -4.3 ps

The lane's sign-off was run again on its GDS as the top's finish had merged it (SIGNOFF
PASS, every figure as before), and the top's whole sign-off again with the pending rows
above (commit b835a89, 68 min at 8 threads beside the respin's): ``levels`` passes, and with
each lane now drawing its own run's power the top reads 387.4 mW at TT and the static drop
on VSS rises over its share::

    fail drop/VSS: 2.5006 % (at most 2.5), 17.5 mV at clkbuf_3_7_1_clk_regs (410.13, 35.1)
    SIGNOFF FAIL asp_top (not signed off): 24 passed; failed: ir; open: gatesim, drc, slack, clocks

Every other miss is now open under its row. The drop's row was added to ``signoff/pending``
after that run, which had read the file at its start; no run has read the final file.

Each miss stands in ``signoff/pending`` with its figure.
