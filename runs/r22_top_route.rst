r22: detailed route of the rebuilt top, and its sign-off before the post-route repair
====================================================================================

r21's global route (commit 32c82f8, no overflow, -24.89 ps at global route) went through
the flow's detailed route at 12 threads (``make VIEW_SOURCE=6_final NUM_CORES=12
top-route``). The flow's finish and GDS then ran on the routed database directly (the
ORFS targets ``do-finish`` and ``do-gds``), without the post-route repair that
``make top-final`` puts in front of them, so that sign-off could judge the route alone.
This is therefore not the database that the Makefile builds. r23 is that one.

Route
-----

The route converged in eight iterations, in 53 minutes (peak 22.8 GB)::

    [INFO DRT-0199]   Number of violations = 27348.
    [INFO DRT-0199]   Number of violations = 5092.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 809491 um.
    Total number of vias = 779035.
    [INFO ANT-0002] Found 0 net violations.

r16's route of the earlier top took 1 h 51 min for 836,657 um. The flow's final report
read -16.18 ps of setup at SS (TNS -0.042 ns).

Sign-off
--------

``signoff run signoff/asp_top.toml`` ran in parts with ``--only`` and an output folder
each: timing (3 threads), drc (7), layout (2), and lvs, logic, function and project at one
thread each.

::

    fail setup/func/SS: -0.01618 ns (at least 0), u_read_engine/return_data[69]$_DFF_P_/QN to u_corner_turn/bank_write_data[133]$_DFF_P_/D; 3 of 21966 endpoints miss, by 0.04153 ns in all
    fail hold/func/FF: -0.020849 ns (at least 0), lane[3].u_mix/in_data[19]$_SDFF_PN1_/QN to lane[3].u_lane/in_data[19]; 63 of 21965 endpoints miss, by 0.5275 ns in all
    fail port_skew/func/SS/clk: 0.096327 ns (at most 0.05), scan_tail_18/CLK at 0.7759, mean 0.6796; 21 of 692 port registers over
    fail slew/func/TT: 85.61 ps (at most 60), scan_tail_19/CLK; 3 of 10078 pins over
    fail slew/func/SS: 33 pins over; worst clkcolumn_0_260_clk/A 0.3962 ns (at most 0.32), clkbuf_sram_lane_3__u_staging_u_sram_u_macro_clk/A 0.3507 ns (at most 0.32)
    PASS  lvs          7 of 7 items passed, 806 s

==============================  ===================  ===================  ===================
figure                          r18 (old top)        r21 global route     r22 routed
==============================  ===================  ===================  ===================
setup at SS, func               -223.6 ps            -24.89 ps            -16.2 ps, 3 ends
setup at TT / FF, func          not kept             not timed            +173.6 / +226.6 ps
setup at SS, shift              met                  not timed            +667.3 ps
hold at SS / TT                 met                  +4.11 ps (SS)        +1.5 / +2.2 ps
hold at FF, both modes          -11.7 ps, 8 ends     not timed            -20.8 ps, 63 ends
port registers over 50 ps, SS   45 of 692            0 of 460 (probe)     21 of 692
register clock pins over 60 ps  29 (116 ps, TT)      4 (79 ps, SS probe)  3 (85.6 ps, TT)
pins over the slew limit, SS    77                   4 (clock buffers)    33
wire length                     836,657 um           917,600 um (GRT)     809,491 um
==============================  ===================  ===================  ===================

Setup misses by 16 ps on three paths from the read engine's return registers to the
corner turn's bank write data. The hold misses at FF are on the lane boundary: the top's
mix registers that drive a lane's in_data, whose hold check is the lane's input register
behind its pin. The slew misses start at clkcolumn_0_260_clk/A and the lane 3 staging SRAM's
clock buffer, on the long leaf net that r21 already showed. The port registers that miss
are the scan tails and some read-return registers. The tree hook's own count of port
registers is 461 against sign-off's 692, so it does not see all of them. That difference
was not traced.

=============  =======  ============================================================
part           verdict  result
=============  =======  ============================================================
timing         OPEN     slack, clocks, electrical fail (above); parasitics, corners,
                        sdc, constrained, exceptions pass
layout         PASS     placement, macros, grid, routing, power (91.9 mW) and ir
                        (VSS 1.90%, VDD 1.16%) pass; antenna N/A, the kit has no rules
logic          OPEN     equiv, rtl, structure, crossings pass; size open (49,918 cells)
function       PASS     design, bench (11 of 11), coverage (99.3% lines, 97.1%
                        branches), gatesim (14 of 14), mutants (29 of 30, 16 of 20)
lvs            PASS     7 of 7 items
drc            PASS     3 of 3 items on 403 of the die's 2,014 windows (58 min at 7
                        threads); 394,418 markers in 22 rules that stock blocks break too
project        FAIL     lock passes; levels fails (below); goals and record had no
                        bench figure in this part
=============  =======  ============================================================

The levels check failed because the lane's sign-off run (r19) had judged another GDS. Each
top build remakes the lane's merged GDS (the flow's GDS target depends on a phony check),
and the new file differs from r19's in its bytes, although the lane's database is
unchanged. Without a lane run of its own, the power check counted each lane by its
Liberty alone, so the top's 91.9 mW and its IR drop of 1.90% leave out the lanes' 73.5 mW
each, and are lower than r18's figures (385.4 mW and 2.02% with the lanes' power). The lane
was signed off again on its current GDS in r23.

Not run
-------

- The post-route repair on this database. Its first try (r23) stopped in the route, see r23.
