r17: sign-off of the rebuilt top (r16), and its post-route repair
================================================================

The top rebuilt as r16 (commit 97d87a0 flow, the routed lane's views from synthesis on)
finished its detailed route and was taken to GDS straight from it, without the post-route
repair. That database got ``signoff run signoff/asp_top.toml`` in five parts with
``--only`` (timing at 3 threads, layout and logic at 2, project and lvs at 1), beside the
post-route repair running on a copy of the same routed database at 8 threads. The lane's
full sign-off run was repeated on its unchanged database first, so that ``levels`` can
read it.

Detailed route
--------------

At 12 threads the router took 1 h 51 min, ending with no violations::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 835263 um.
    [INFO DRT-0267] cpu time = 16:22:43, elapsed time = 01:51:10, memory = 18460.39 (MB), peak = 23333.21 (MB)

Sign-off of r16's routed top
----------------------------

=============  =======  ============================================================
group          verdict  result
=============  =======  ============================================================
timing         OPEN     slack, clocks, electrical fail (listed); parasitics, corners,
                        sdc, constrained, exceptions pass
layout         OPEN     placement, grid, routing (0 router violations) and power pass;
                        macros passes (its pending row is removed); ir fails (listed)
logic          OPEN     equiv, rtl, structure, crossings, gatesim pass; size open
lvs            PASS     7 of 7 items
project        OPEN     lock and design pass, levels open (the lane says OPEN); goals
                        has no bench_step_cycles, because this part left the bench out
=============  =======  ============================================================

Timing. The lane boundary no longer limits hold: the misses at scan_tail and at the
lanes' outer spare registers (up to -80.8 ps on r15) are gone, since the top's tree is now
balanced against the routed lane's views. Setup is worse, from one net::

    fail setup/func/SS: -0.164 ns (at least 0), u_sequencer/pass_use_layer$_SDFFE_PN0P_/QN to lane[3].u_mix/cosine_one[3]$_DFF_P_/D; 72 of 21966 endpoints miss, by 6.685 ns in all
    fail hold/func/SS: -0.01465 ns (at least 0), frame_sync to u_sequencer/sync_q$_SDFF_PN0_/D; 1 of 21965 endpoints miss, by 0.01465 ns in all
    fail hold/func/FF: -0.025906 ns (at least 0), scan_in[15] to scan_head_15/SI; 117 of 21965 endpoints miss, by 0.7281 ns in all
    fail slew/func/SS: 37 pins over; worst place11933/A 0.5407 ns (at most 0.32), u_corner_turn/output_data[0][154]$_DFFE_PP_/SI 0.4691 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.12064 ns (at most 0.05), scan_tail_2/CLK at 0.7987, mean 0.6781; 42 of 692 port registers over
    fail slew/func/TT: 128.44 ps (at most 60), lane[3].u_staging/sample_ready$_SDFF_PP0_/CLK; 31 of 10078 pins over

The setup misses run through place11933, a buffer that placement's repair put on the
sequencer's pass_use_layer toward lane 3's layer mix. Its input net was already the worst
at global route (572 ps of slew, -170 ps), and it stays the worst pin for slew here. The
global route's repair did not split it (it reports no failure for it), and the
post-route repair's setup step could not either (RSZ-0075, makeBufferedNet failed for
driver place11933/Y, many times).

Logic. With the lanes' scan_in pins held at 0 under ``[[inserted]]``, equiv (6 of 6) and
rtl (6 of 7, the seventh being the pending row's own item) pass, so the rows
asp_top:equiv:macros and asp_top:rtl are removed. The 72 layer-mix registers that the
proof leaves undecided now rest on the random runs, as rtl intends.

Layout. The abstract now matches: macros passes, since r16 took the routed lane's views
from synthesis on. Power is 385.4 mW at TT on the workload, an estimate: with the lane's
full run in place, each lane counts with the 73.5 mW of its own run (r15 counted the
lanes by their Liberty and read 90.6 mW). The drop moves with that current into the
lanes::

    fail drop/VSS: 3.0026 % (at most 2.5), 21 mV at lane[0].u_lane (61.584, 248.284)
    fail drop/VDD: 2.942 % (at most 2.5), 20.6 mV at lane[0].u_lane (61.584, 248.668)

A lane's 73.5 mW enters the top's grid at its M6 pins through M7 straps 0.544 um wide at
a 10.8 um pitch, so the grid over the lanes (wider or denser M7, and M8 over the lanes)
is the next change to the top's power grid. It needs a new floorplan and so a rebuild.

Own scripts on the same database: spare cells are 217.5 um2, 2.32% of 9,376 um2 of
standard cells, and every point lies within 23.1 um of each spare type (the row
top_spare_area is removed). SLVT cells are 0.63% of the standard cells. Flat timing in
func mode with the routed lanes and their SPEFs agrees with sign-off on setup and shows the
lanes now clocked with the top::

    FAIL setup: worst slack -164.0 ps, total -6684.5 ps, 72 failing endpoints          (slow)
    FAIL hold: worst slack -14.0 ps, total -20.6 ps, 3 failing endpoints               (slow)
    FAIL hold: worst slack -16.9 ps, total -538.2 ps, 108 failing endpoints            (fast)
    ok   lane insertion: every lane's mean register arrival within 50 ps of the top's (none outside)

r15's flat run had lanes 0 and 1 clocked 58 and 60 ps before the top and hold at -101.7 ps.
Shift mode was not run with flat timing on r16. The scan flush (``scripts/scan_flush.py``)
shifts every bit of all 20 chains, 40,356 scan flip-flops, on r16's routed netlist
with the routed lanes (21 passed, 0 failed, 621 s).

Post-route repair
-----------------

The first repair on r16 (``make do-eco``, 12 threads) repaired timing on the extracted
parasitics::

    worst slack max -164.00
    worst slack min -26.51
    final |       0 |     223 |        0 |      3 |    13 |    +0.0% |    1.869 | ...   (setup)
    final |       0 |     718 |            0 |    +0.1% | -26.508 | -314.081 | scan_head_15/SI   (hold, 10 ps margin)
    [INFO FLW-0780] Post-route repair added 811 cells and unroutes 2007 nets.

Its route then stopped 8 minutes in::

    [ERROR DRT-1231] Pin lane\[1\].u_collect/ready_data\[63\]$_DFF_P_/SE does not have access point

The pin's net was not among those unrouted. A hold buffer placed beside the flip-flop took
the pin's access point, and the old wire of the scan enable net kept it from a new one.
The repair stage now also unroutes every net of the cells within 1 um of a changed cell
(16,650 more nets, 18,657 in all). Run again on a copy of the routed database, the route
went past the point where it had stopped, to 80% of its first pass at 11,875 violations
after about 40 minutes (23 GB). There the kernel killed it for memory (exit 137), beside
the five sign-off parts and two flat timing runs. The repair must run alone, and its route
is still to be seen to its end.

Not run or not finished
-----------------------

- The top's DRC was left out, as it takes longer than the rest of the run (r16 stopped it
  after 183 of 403 windows).
- The project part left out bench, coverage and mutants, which CI runs on the same RTL and
  which passed in r16, so goals had no step count to judge.
- The post-route repair's route (killed for memory), finish and sign-off.
