r10: routed lane and its first sign-off, top placement with registered scan pins
================================================================================

Lane
----

``make lane-final`` at commit c6d50ea (the tree and global route of r07), 8 threads:
detailed routing converged in five passes::

    Completing 100% with 9475 violations.     (pass 0)
    Completing 100% with 941 violations.      (pass 1)
    Completing 100% with 559 violations.      (pass 2)
    Completing 100% with 14 violations.       (pass 3)
    Completing 100% with 0 violations.        (pass 4)
    [INFO DRT-0198] Complete detail routing.

The flow's final report reads +31.05 ps of setup slack and +1.41 ps of hold slack. The
views written from the routed database give an insertion delay of 282 to 388 ps at SS and
173 to 246 ps at FF, about 100 ps less than the estimate from the tree's database.

``signoff run signoff/asp_lane.toml -j 8`` on this database: **SIGNOFF FAIL**, 22 checks
passed, 7 failed.

==============  ======  ===========================================================
check           result  figure
==============  ======  ===========================================================
slack           pass    setup +31.0 ps (func, SS), +174.4 ps (TT), +236.0 ps (FF);
                        hold +5.0 ps (SS), +5.6 ps (TT), +4.7 ps (FF); shift +4.66 ns
clocks          fail    latency 339 ps, skew 75 ps, port skew 29.8 ps; clock slew at
                        TT 77.2 ps on 13 pins (at most 60)
equiv           pass    final netlist against the synthesized one (scan_en = 0)
rtl             fail    246 registers differ, behind 414 renamed delay-line flip-flops
gatesim         pass    24 of 24, synthesized and final netlists
bench, coverage pass    lane bench 12 runs; coverage 99.5% lines, 98.6% branches
mutants         pass    30 of 30, 20 of 20
crossings       pass
drc             pass    62 of 308 windows, no marker outside the 13 stock rule classes
lvs             pass    SRAMs taken as their LEF pins
routing         pass    397,963 um of signal wire, M2 to M6
power           pass    73.6 mW at TT (32.2 mW of it the five SRAMs at 2 mW a macro
                        plus their Liberty), estimate
grid            fail    5,114 spare-cell supply pins on no net
ir              error   could not count the spare cells' current
electrical      fail    slew on 35 pins at SS and 177 at FF, four unbuffered scan outputs
size            fail    120,290 logic cells against 90,000
record          error   no row in runs/signoff.csv
==============  ======  ===========================================================

The project's own scripts on the same database: the floorplan and scan check passes (57.5%
placed utilization without fill, 2.34% spare cells, the farthest point 21.9 um from a spare
ao22), the SLVT share is 0.12% of the cells, and the scan flush shifts a pattern intact
through all four chains of 1,892 flip-flops in 156 s.

Causes and fixes: the spare cells are created after the grid's global connections and are
marked dont_touch, which global_connect skips; ``post_global_place.tcl`` now lifts the mark
around a global_connect (commit 22b3d24), which also gives the IR check its currents. The
rest are open: the tie-low net of each spare cluster drives 162 inputs and needs a tie cell
per set, the scan outputs need a port buffer after the stitching, the clock tree's leaf
slew needs a tighter limit, and the delay lines of ``u_stage5`` and ``u_stage6`` need names
that synthesis keeps. The lane was not rebuilt with any of these.

Top
---

``do-floorplan`` and ``do-place`` of the top at commit a3de196 with the scan stitching of
commit 22b3d24, which puts a scan flip-flop between each lane chain's pin and the port's
former loads. Figures from ``do-report-place``:

======================  =================  =================
figure                  r09                r10
======================  =================  =================
top cells (placed)      54,885             54,793
worst slack (clk)       -126.1 ps          -41.8 ps
total negative slack    -0.44 ns           -0.18 ns
======================  =================  =================

The worst endpoints are lane 1's staging fill counters at the end of the arbiter's grant
(-41.8 ps) and ``scan_out[18]`` of a top chain (-17.5 ps). Spare cells are 2.54% of the
top's cell area, and every point of its own area is within 23.4 um of each spare type.
