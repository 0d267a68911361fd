r29: the lane signed off with scan_en timed in the shift mode
==============================================================

The shift constraints held ``scan_en`` at 1 by case analysis and the functional ones at 0,
so no sign-off mode timed ``scan_en``, which reaches every scan flip-flop and clock-gate test
enable. With the case analysis held, OpenSTA also passes no rising edge through a clock
gate whose test enable is 1, so the shift mode left the gated registers without a clock.
Commit ae00013 leaves ``scan_en`` free in both shift files, with its half-period budget of
5 ns, so the shift mode times the enable's tree and the capture paths at 100 MHz as well as
the shift paths.

The machine was new again, so the lane was built from synthesis at commit 13edf76 (8
threads, ``make VIEW_SOURCE=6_final lane-final lane-views``, 89:50 wall). The flow does not
read the shift constraints, and the database repeats r26's: 131,801 placed cells, 15,079.4
um2, 389,214 um of wire, 0 violations after the detailed route. The stage times were 2:03
for synthesis, 1:42 for the floorplan, 12:52 for placement, 5:34 for the clock tree, 9:47
for global route, 37:52 for the detailed route (peak 31.5 GB) and 5:22 for the final report.

Before the route, OpenSTA on the clock-tree database with the new shift constraints and
placement parasitics read ``scan_en`` at 8,318.9 ps of its 10,290.6 ps at SS, through 26
buffers in a row (the flow buffers the enable for fanout and slew only, since its setup is
cut there), so 1,971.7 ps of slack, and 35.9 ps of hold.

Sign-off at commit 21a6de9, in full with ``--record`` at 4 threads (29:12)::

    setup/shift/SS pass 1.807 ns (at least 0), scan_en to u_rotate3/q_low[22]$_DFF_P_/SE
    setup/shift/TT pass 2.648 ns (at least 0), scan_en to u_rotate3/q_low[22]$_DFF_P_/SE
    hold/shift/FF pass 0.008213 ns (at least 0), in_valid to in_valid_q$_DFF_P_/D
    SIGNOFF PASS asp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ==================  ==================
figure                                     r26                 r29
=========================================  ==================  ==================
setup slack at SS, func                    +25.3 ps            +25.3 ps
setup slack at SS, shift                   not recorded        +1,807 ps, ``scan_en``
hold slack at FF, both modes               +8.2 ps             +8.2 ps
timed endpoints                            30,520              38,092
exceptions                                 2                   1
static IR drop                             0.364%              0.364%
clock slew at TT / port skew               30.5 / 30.5 ps      30.5 / 30.5 ps
power at TT                                74.0 mW             74.0 mW
=========================================  ==================  ==================

r26's record kept no shift setup figure, and no ``scan_en`` path was timed then (r19 read
+4,646 ps for the shift paths alone). ``runs/signoff.csv`` changed only in the timed
endpoints and the exceptions.

==============================  =============================================
own script on r29's database    result
==============================  =============================================
scan flush                      5 passed (4 chains, 7,571 scan flip-flops, 78 s)
four-state                      2 passed
floorplan and scan check        PASS (spares 2.42% of cell area)
SLVT share                      0.12% of cells
spare coverage                  10 passed, farthest point 22.3 um (flop)
==============================  =============================================

Not run on r29: the top, whose RTL changed after r27, and the lane's respin sign-off, which
runs next on this database.
