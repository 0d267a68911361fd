r18: post-route repair of the rebuilt top, M8 straps, and its sign-off
=====================================================================

The post-route repair (``make top-eco``) ran alone at 12 threads on a copy of r16's routed
database and its extracted parasitics, with two additions to the stage: a hold mend after
``repair_timing -hold`` and, after its route, M8 straps halfway between the floorplan's.
The result went through finish and GDS and got ``signoff run signoff/asp_top.toml`` in six
parts with ``--only``, drc included (drc at 7 threads, timing at 3, layout at 2, the rest at 1).
The run matches the flow of commit 4164a87 (the repair, then the straps on its result).
Commit 8597206 adds ``set_dont_use`` to the repair, from what this run showed (below), so
r18's database is not what later commits rebuild.

Post-route repair
-----------------

``repair_timing -hold`` stopped at the scan heads, as on the first try (RSZ-0064). The
scan head registers take scan_in straight from the west edge, and the repair would not
spend setup slack on them. Their setup slack was 67 to 93 ps, so the stage now puts
buffers in front of each pin still short of the margin, one a round, where at least
40 ps of setup slack is left::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 718 hold buffers.
    [INFO FLW-0783] Hold mend round 0: 26 pins.
    [INFO FLW-0783] Hold mend round 1: 19 pins.
    [INFO FLW-0783] Hold mend round 2: 1 pins.
    [INFO FLW-0784] Hold mend inserted 46 buffers.
    worst slack max 2.43
    worst slack min -5.17
    [INFO FLW-0780] Post-route repair added 857 cells and unroutes 18835 nets.

The route, alone on the machine, ended with no violations after 1 h 56 min (peak 25.4 GB)::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 836657 um.
    Total number of vias = 808718.
    [INFO ANT-0002] Found 0 net violations.

The repair's own report promised +2.4 ps of setup, but sign-off reads -223.6 ps. The
worst path runs through two HB1xp67 cells that repair_design put on long wires::

    wire30949/Y (HB1xp67_ASAP7_75t_L)   609.04 (slew)   257.25 (delay)
    wire30925/Y (HB1xp67_ASAP7_75t_R)   258.74          146.72

The stage never called ``set_dont_use``, which each of the flow's own stage scripts does
for itself, so the repair was free to use the delay cells that the platform bars. It took
63 HB1xp67 for slew and setup and 718 HB4xp67 for hold. The repair's estimate for the nets
that it changed had no parasitics (EST-0027), so it did not see what these cells do on a
long wire. The stage now sets the flow's dont_use list before repairing (commit 8597206).
That has not been run yet.

M8 straps and IR drop
---------------------

Nearly all of a lane's supply current reaches the top's grid at the middle of the lane, in
the M7 straps nearest its centre. On r17 the V6 vias under lane 0 carried 8 to 9 mA in each
20 x 40 um tile of the middle column, against about 1 mA elsewhere. From there it runs along
M7 segments of 21.6 um to the M8 straps. The top routes no signal above M7, so M8 straps
can be added to a routed database without touching a signal wire. ``post_route_grid.tcl``
copies each M8 strap and its vias half a pitch up. The first test took r16's final
database with the straps added and ran sign-off's ir check alone on it::

    pass drop/VSS: 2.0231 % (at most 2.5), 14.2 mV at lane[0].u_lane (61.584, 248.284)
    pass drop/VDD: 1.9611 % (at most 2.5), 13.7 mV at lane[0].u_lane (61.584, 248.668)

==========  ==============  ==============
net         r17 (no M8)     r16 with M8
==========  ==============  ==============
VSS         3.00% (21.0 mV)  2.02% (14.2 mV)
VDD         2.94% (20.6 mV)  1.96% (13.7 mV)
==========  ==============  ==============

Sign-off of r18
---------------

=============  =======  ============================================================
group          verdict  result
=============  =======  ============================================================
timing         OPEN     slack, clocks, electrical fail (listed); parasitics, corners,
                        sdc, constrained, exceptions pass
layout         PASS     placement, grid, routing (0 violations), power and macros
                        pass, ir passes (2.02%); antenna N/A (the kit has no rules);
                        the part reports FAIL only because asp_top:ir is still listed
logic          OPEN     equiv (6 of 6), rtl (6 of 6), gatesim (14 of 14), structure,
                        crossings pass; size open
lvs            PASS     7 of 7 items
project        OPEN     lock, design, bench (11 of 11) and goals pass
                        (bench_step_cycles 1.2553e+06); levels open (the lane says OPEN)
drc            PASS     3 of 3 items, on 403 of the die's 2,014 windows (1 h 50 min
                        at 7 threads); 395,626 markers lie in 22 rules that stock
                        blocks break too, which it does not judge
=============  =======  ============================================================

Timing against r17 (the same routed top before the repair)::

    fail setup/func/SS: -0.22355 ns (at least 0), u_read_engine/return_data[92]$_DFF_P_/QN to u_corner_turn/bank_write_data[28]$_DFF_P_/D; 80 of 21966 endpoints miss, by 5.502 ns in all
    fail hold/func/FF: -0.011652 ns (at least 0), lane[3].u_collect/packing[245]$_DFF_P_/QN to u_corner_turn/bank_write_data[130]$_DFF_P_/SI; 8 of 21965 endpoints miss, by 0.0457 ns in all
    fail slew/func/SS: 77 pins over; worst u_read_engine/_3680_/B 0.8067 ns (at most 0.32), u_read_engine/wire30983/Y 0.7737 ns (at most 0.32)
    fail capacitance/func/SS: 16 pins over; worst u_read_engine/wire30985/Y 34.33 fF (at most 23.04)
    fail port_skew/func/SS/clk: 0.12242 ns (at most 0.05), scan_tail_2/CLK at 0.7992, mean 0.6768; 45 of 692 port registers over
    fail slew/func/TT: 116.35 ps (at most 60), lane[3].u_staging/sample_ready$_SDFF_PP0_/CLK; 29 of 10078 pins over

==========================  ==========================  ==========================
figure                      r17                         r18
==========================  ==========================  ==========================
setup at SS                 -164.0 ps, 72 endpoints     -223.6 ps, 80 endpoints
hold at SS                  -14.7 ps                    passes
hold at FF                  -25.9 ps, 117 endpoints     -11.7 ps, 8 endpoints
slew pins over, SS          37                          77
capacitance pins over       0                           16
port registers over, SS     42                          45
clock slew pins over, TT    31 (128 ps)                 29 (116 ps)
IR drop, VSS                3.00%                       2.02%
==========================  ==========================  ==========================

The hold mend did what it was for: the scan heads are no longer among the misses, and hold
passes at SS. The new slew and capacitance misses are on the HB1xp67 wire buffers and
their loads (wire30983, wire30985 in the read engine). The place11933 net is still among
the slew misses (0.52 ns at TT).

Own scripts on r18: the scan flush passes (21 passed, 0 failed, 662 s, all 40,356 scan
flip-flops on the chains). Spare cells are 2.35% of the cell area and every point is within
23.1 um of each spare type. SLVT cells are 0.80% of the standard cells. Flat timing in func
mode with the routed lanes and their SPEFs agrees with sign-off::

    FAIL setup: worst slack -223.6 ps, total -5501.6 ps, 80 failing endpoints     (slow)
    ok   hold: worst slack 3.6 ps, total 0.0 ps, 0 failing endpoints              (slow)
    FAIL hold: worst slack -11.7 ps, total -76.9 ps, 19 failing endpoints         (fast)
    FAIL boundary skew: 6 of 1098 port registers lie farther from their clock's mean arrival than allowed   (slow; 1 at fast)
    ok   lane insertion: every lane's mean register arrival within 50 ps of the top's (none outside)

``check_floorplan.py`` was also run on the final database here, although the Makefile runs
it on the placed one. Its chain trace does not follow the hold buffers that now stand in
the scan paths, so ten of its chain items fail there (for example "lane chain 0 starts at one
register on scan_in[0] (none)"). Its spare and floorplan items pass. The trace is a weakness
of that script. It covers placement only.

Not run or not finished
-----------------------

- The repair with ``set_dont_use``, which should remove the HB1xp67 wire buffers, is still
  to be run.
