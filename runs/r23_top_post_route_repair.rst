r23: post-route repair of the routed top, with clock repeaters, and its sign-off
================================================================================

The post-route repair stage (``do-eco`` of the top, 8 threads) ran on r22's routed
database and its extracted parasitics, then the flow's finish and GDS. The stage is the
one that ``make top-final`` runs at commit 56d65ec. It now puts repeaters on slow clock
nets (``clock_repeaters.tcl``, commit bc172c5) and routes every signal net again (commit
56d65ec). The database under it is r22's, whose tree was built before the tree hook took
the same repeaters (bc172c5), so a rebuild from 56d65ec differs from the clock tree on.

First try
---------

With the stage as committed at bc172c5, the repair went through and its route stopped
after 8 minutes::

    [INFO FLW-0780] Post-route repair added 538 cells and unroutes 10445 nets.
    [ERROR DRT-1231] Pin lane\[0\].u_collect/ready_data\[38\]$_DFF_P_/SE does not have access point

No changed or new cell stood within 3 um of that register. Its scan enable net
(net10648, 36 pins, driven by place10649) had been unrouted only because one of its other
pins stood within 1 um of a changed cell, the rule that r16's DRT-1231 had brought in. A
pin of an unchanged cell among routed neighbours then found no access point. The database
keeps the global route's guides for every net, so the stage now clears every signal wire
and routes from the guides, as the flow's own route does.

Repair
------

The stage's own timing before the repair agrees with r22's sign-off (-16.18 ps setup,
-20.85 ps hold)::

    worst slack max -16.18
    worst slack min -20.85
    [INFO FLW-0800] clknet_4_13__leaf_clk_regs: 4 far groups from 396.2 ps of slew.
    [INFO FLW-0802] Clock repeaters: 6 buffers on 1 nets.
    [INFO RSZ-0034] Found 105 slew violations.
    [INFO RSZ-0038] Inserted 83 buffers in 104 nets.
    [INFO RSZ-0051] Resized 10 instances: 6 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 449 hold buffers.
    [INFO FLW-0784] Hold mend inserted 0 buffers.
    worst slack max 12.40
    worst slack min 10.01
    [INFO FLW-0780] Post-route repair added 538 cells and unroutes 73340 nets.

The route took 82 minutes at 8 threads, sharing the machine with sign-off, and converged
in eight iterations to no violations (807,930 um, 781,469 vias, no antenna violation).

Sign-off
--------

``signoff run signoff/asp_top.toml`` ran in parts with ``--only`` and an output folder
each: timing, drc, lvs, logic, gatesim, layout, and lock, bench, goals, levels and record
together. Design, coverage and mutants read only the RTL and the bench, which are those of
r22, whose function part passed them. The project's own scripts ran on the same
databases.

::

    fail hold/func/SS: -0.013178 ns (at least 0), u_read_engine/return_data[157]$_DFF_P_/QN to lane[2].u_staging/layer_beat[96]$_DFF_P_/SI; 1 of 21965 endpoints miss, by 0.01318 ns in all
    fail hold/func/FF: -0.015849 ns (at least 0), u_corner_turn/bank_write_data[98]$_DFF_P_/QN to u_corner_turn/bank[4].u_sram/u_macro/wd_in[2]; 9 of 21965 endpoints miss, by 0.1004 ns in all
    fail port_skew/func/SS/clk: 0.091683 ns (at most 0.05), scan_tail_18/CLK at 0.7717, mean 0.68; 16 of 692 port registers over
    fail slew/func/TT: 83.303 ps (at most 60), scan_tail_19/CLK; 4 of 10078 pins over
    fail slew/func/SS: 19 pins over; worst u_corner_turn/_17079_/A 0.3453 ns (at most 0.32), u_corner_turn/_17080_/A2 0.3453 ns (at most 0.32)

======================================  ===================  ===================
figure                                  r22 (route alone)    r23 (after repair)
======================================  ===================  ===================
setup at SS / TT / FF, func             -16.2 / +173.6 /     +14.7 / +167.3 /
                                        +226.6 ps            +229.6 ps
setup at SS, shift                      +667.3 ps            +667.3 ps
hold at SS / TT / FF, both modes        +1.5 / +2.2 /        -13.2 / -5.5 /
                                        -20.8 ps             -15.8 ps
hold misses at FF                       63 endpoints         9 endpoints
port registers over 50 ps, SS           21 of 692            16 of 692
register clock pins over 60 ps at TT    3 (85.6 ps)          4 (83.3 ps)
pins over the slew limit, SS            33 (clock: 396 ps)   19 (signal: 345 ps)
flat setup / hold, slow func            not run              +8.5 / -13.2 ps
flat hold, fast func                    not run              -15.8 ps, 19 ends
======================================  ===================  ===================

Setup now passes at every corner in both modes. The repeaters took the clock nets off the
slew list, and what is left there is signal nets, the worst at two corner-turn gates. The
repair read its changed nets without parasitics (the reason r18 went wrong), so it
believed +10.0 ps of hold and repaired slew that the new route then did not meet. The
hold misses that remain are few and short. At SS it is the scan path from
u_read_engine/return_data[157] into lane 2's staging, the same endpoint at which the flow's
hold repair at global route stopped (r21, -55.2 ps). At FF they are corner-turn write data
into the bank SRAM's write-data pins.

Own scripts on r23 (with the routed lanes of r19 and their SPEFs where they need them):

- Scan flush: 21 passed, all 40,356 scan flip-flops on the 20 chains, 348 s. Lane: 5
  passed.
- Flat timing: setup met at both corners in both modes (+8.5 ps at SS, func). Hold fails
  at SS (-13.2 ps) and FF (-15.8 ps, 19 endpoints). 32 of 1,098 port registers are off
  their clock's mean arrival at SS. The four lane ports that the top does not register
  fail the script's register check as before. Every lane's mean register arrival is
  within 50 ps of the top's.
- Four-state: lane 2 passed, top 5 passed.
- Floorplan and scan check on the final databases: pass at both levels.
- SLVT: top 19.74% of the standard cells (r18: 0.80%), lane 0.12%. The flow's repairs
  swap threshold voltage (the RSZ line above counts 4), and the tree's and global route's
  repairs did most of it.
- Spares: top 2.30% of 9,446 um2, every point within 23.3 um of each spare type.

=============  =======  ============================================================
part           verdict  result
=============  =======  ============================================================
timing         OPEN     slack, clocks, electrical fail (above); parasitics, corners,
                        sdc, constrained, exceptions pass
layout         PASS     placement, macros, grid, routing, power (386.1 mW at TT on the
                        workload, each lane with its own run's 73.5 mW) and ir (VSS
                        2.02%, VDD 1.96%, at lane 0's supply pins) pass; antenna N/A
logic          OPEN     equiv (6 of 6), rtl, structure, crossings pass; size open
                        (49,918 cells)
gatesim        PASS     14 of 14 items on the final netlist
lvs            PASS     7 of 7 items
drc            PASS     3 of 3 items on 403 of the die's 2,014 windows (64 min at 6
                        threads); 394,996 markers in 22 rules that stock blocks break too
project        FAIL     lock, bench (11 of 11) and goals pass (bench_step_cycles);
                        levels open (the lane's run says OPEN); record has no row for
                        asp_top in runs/signoff.csv
=============  =======  ============================================================

Before the top's layout part, the lane was signed off again on its current GDS, since
r22 showed that each top build remakes it (``signoff run signoff/asp_lane.toml``, 4
threads, 33 minutes): SIGNOFF OPEN, 27 passed, open on size and ir as in r19, with the
same figures (setup +35.1 ps, hold +1.5 ps, 0.60% and 0.54%). Its first attempt ran beside
the top's timing, drc and lvs parts and lost its routing check to the kernel's
out-of-memory killer (``openroad exited with -9``, 8.7 GB), so it read FAIL. The second
ran with only the top's drc and gatesim beside it.

Not run or not finished
-----------------------

- A second repair round for the hold and slew that this one misjudged.
- The record check has no row for asp_top in ``runs/signoff.csv``, which only a whole run
  with ``--record`` writes.
