r26: the lane rebuilt on a new machine, signed off again
========================================================

The machine was replaced and its build folder was lost, so the lane was built again from
synthesis at commit 4c6e753 (8 threads, ``make lane-final``), with the same flow files as
r25. Sign-off then ran in full with ``--record`` at 4 threads (37 min), beside the top's
synthesis and placement. Every figure equals r25's, and ``runs/signoff.csv`` did not change,
so at a fixed thread count the lane repeats exactly::

    SIGNOFF PASS asp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The detailed route ended with 0 violations (2 at its 90% mark of the last iteration) in
46:44 at a peak of 32.0 GB, seven minutes longer than r25's on the same settings, while
bench builds shared the machine. The stage times were 2:18 for synthesis, 1:58 for the
floorplan, 15:08 for placement, 7:49 for the clock tree, 11:24 for global route, 46:44
for the detailed route and 6:00 for the final report, 92 min of stages in 111 min of wall
time.

The views for the top were written from the routed database, one session a corner. The
fast view's clock-to-output of ``out_valid`` is 262.8 ps at the smallest load against the
slow view's 428.1 ps, so the fast view does not carry the slow corner's delays.

==============================  =============================================
own script on r26's database    result
==============================  =============================================
scan flush                      5 passed (4 chains, 96 s)
four-state                      2 passed
floorplan and scan check        PASS (spares 2.42% of cell area at placement)
SLVT share                      0.12% of cells (157 of 131,801)
spare coverage                  10 passed, farthest point 22.3 um (flop)
==============================  =============================================

==========================  ==================  ==================
figure                      r25                 r26
==========================  ==================  ==================
setup slack, SS             +25.3 ps            +25.3 ps
hold slack, FF / SS         +8.2 / +21.4 ps     +8.2 / +21.4 ps
static IR drop              0.364%              0.364%
clock slew at TT            30.5 ps             30.5 ps
port skew                   30.5 ps             30.5 ps
placed cells                131,801             131,801
cell area                   15,079.4 um2        15,079.4 um2
wire                        389,214 um          389,214 um
power at TT                 74.0 mW             74.0 mW
==========================  ==================  ==================
