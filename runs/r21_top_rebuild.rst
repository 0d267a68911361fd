r21: the top rebuilt with the new clock hooks, to global route
==============================================================

The top was built from synthesis on the routed lane of r19 (``make VIEW_SOURCE=6_final
NUM_CORES=8 top-grt``). Against r16 it brings the M8 straps at the M7 pitch into the
floorplan's grid (commit d3614b3), the branch balance against the free registers and the
port-register hook (f209f6b), and a global-route hook that repairs slew and setup once
more on the final global route and mends hold (6e53126). After its first tree the hook
was extended to far leaves and the channel columns (32c82f8), and the tree step ran again.

Placement
---------

With the scan enable held low and ideal clocks, placement meets setup at SS by +6.6 ps
(worst: lane 3's staging macro address). Spares are 1,884 cells, 2.80% of 7,508 um2; the
scan chains hold 3,304, 3,304 and 3,305 registers on clk and 119 on hclk.

The floorplan and scan check (``make top-check``'s script) passes on the placed top, 99
items, spares 2.85% of the cell area with every point within 22.8 um of each spare type.

First tree (commit 6e53126)
---------------------------

The balance converged in one round (28 delay buffers), the trunk put the lanes' registers
at 675.6 ps against the top's 674.7 ps, and the port hook brought the port registers in::

    [INFO FLW-0793] Clock balance round 0: 28 delay buffers.
    [INFO FLW-0793] Clock balance round 1: 0 delay buffers.
    [INFO FLW-0785] Clock clk: trunk to 4 block pins, 9 delay buffers.
    [INFO FLW-0797] Port clock round 0: 9 of 461 port registers more than 50 ps from the mean.
    [INFO FLW-0797] Port clock round 2: 0 of 461 port registers more than 50 ps from the mean.
    [INFO RSZ-0032] Inserted 11097 hold buffers.

A probe on the repaired tree (4_cts.odb, placement parasitics) read all 460 port registers
within 41.3 ps of the mean at SS and FF (r17's routed sign-off: 42 of 692 over 50 ps). It
also read 29 register clock pins over 60 ps of slew at SS, worst 96 ps at
spare_83_flop_0. The tree builder had put the sparse registers of the SRAM row, most of them
spare flip-flops, on leaves up to 97 um across::

    spare_83_flop_0 at 434.97 84.24 net clknet_leaf_65_clk_regs driver clkbuf_leaf_65_clk_regs BUFx12f_ASAP7_75t_L at 343.17 78.84, 10 terms, farthest 97.2 um

and the BUFx4f buffers of the channel columns each drive 70 um of wire. The hook now moves a
register more than 30 um from its leaf buffer to the nearest leaf buffer of its branch
(where that is at most half as far), and gives the columns BUFx12f. On a copy of the same
tree this moved 39 registers and resized 12 buffers, leaving 4 pins over 60 ps at SS
(worst 79 ps, scan_tail_19 on hclk, which no leaf of its own clock stands near). The
limit is 60 ps at TT, where slews are lower than at SS.

Second tree (commit 32c82f8)
----------------------------

::

    [INFO FLW-0795] Moved 39 registers to a nearer leaf.
    [INFO FLW-0794] Sized 12 column buffers to BUFx12f_ASAP7_75t_L.
    [INFO FLW-0797] Port clock round 3: 0 of 461 port registers more than 50 ps from the mean.
    [INFO RSZ-0032] Inserted 11193 hold buffers.

==========================================  ==================  ==================
figure at the tree (probe, SS)              first tree          second tree
==========================================  ==================  ==================
port registers more than 50 ps off          0 of 460            0 of 460
port registers, spread about the mean       -41.3 to +30.2 ps   -41.1 to +35.3 ps
register clock pins over 60 ps              29                  4
worst register clock pin slew               96.2 ps             79.2 ps
hold buffers from the tree's repair         11,097              11,193
==========================================  ==================  ==================

The four pins left over 60 ps at SS are scan_tail_19 and scan_head_19 on hclk and two
spare flip-flops in the die's south-east corner (spare_111_flop_0, spare_99_flop_0).
These figures come from placement parasitics. Sign-off judges clock slew at TT and port
skew on extracted parasitics at every corner, which has not been run on this top.

Global route
------------

The stage took 59 minutes at 8 threads, 41 of them in the flow's own hold repair, which
stopped at -55.2 ps at u_read_engine/return_data[157]/SI (RSZ-0064). Its report, before the
hook, read -27.90 ps of setup (TNS -0.122 ns). The hook then repaired 19 slew violations,
the setup misses and the hold misses, and routed incrementally::

    worst slack max -27.90
    worst slack min -5.80
    [INFO RSZ-0038] Inserted 20 buffers in 19 nets.
    [INFO FLW-0784] Hold mend inserted 47 buffers.
    worst slack max -24.89
    worst slack min 4.11
    tns max -82.1

==================================  ==================  ==================
figure (top, global route)          r16                 r21
==================================  ==================  ==================
overflow                            0                   0
wire length                         926,765 um          917,600 um
worst setup, SS                     -169.98 ps          -24.89 ps
worst hold                          -7.38 ps            +4.11 ps
==================================  ==================  ==================

The sequencer net of r16 no longer limits setup. Four clock buffer inputs are over the
320 ps slew limit after the route::

    clkcolumn_0_260_clk/A                 320.0  383.8  -63.8 (VIOLATED)
    clkbuf_sram_lane_3__u_staging_u_sram_u_macro_clk/A  320.0  344.4  -24.4 (VIOLATED)
    clkbuf_leaf_121_clk_regs/A            320.0  339.0  -19.0 (VIOLATED)
    clkbuf_leaf_60_clk_regs/A             320.0  324.3   -4.3 (VIOLATED)

All four hang on one net, clknet_4_13__leaf_clk_regs, whose BUFx12f at (311.4, 34.6) um
drives 13 loads up to 172.6 um away: the middle channel's column starts on it 170 um off,
and the column's first buffer is now a BUFx12f, whose input load pushed that net over the
limit. Two changes were tried on a copy of the tree's database, with placement
parasitics at SS, and neither was adopted:

==================================================  ========  ===========================  =================================
pin (slew, SS)                                      as built  first column buffers BUFx4f  SRAM and column buffers at a leaf
==================================================  ========  ===========================  =================================
clkcolumn_0_260_clk/A                               477 ps    452 ps                       275 ps
clkbuf_sram_lane_3__u_staging_u_sram_u_macro_clk/A  509 ps    502 ps                       234 ps
clkbuf_leaf_121_clk_regs/A                          78 ps     78 ps                        143 ps
spare_46_flop_1/CLK                                 54 ps     77 ps                        266 ps
==================================================  ========  ===========================  =================================

The buffer size hardly matters: the net itself is too long. Moving the SRAM and column
buffers beside a leaf buffer of their net shortens it, but a column's first segment then
grows by the same distance and its flip-flops get the slew instead. The column needs a
source near the channel's foot, or a repeater between, which is the next change to the
tree hooks. The detailed route was not started, because its 2 hours would not have ended
before this stop.

Build incidents
---------------

Two mistakes cost time here and are recorded so that they are not repeated. Touching the
lane's results to restore their order after a script edit made the lane's Liberty views
newer than the top's synthesis, so the top was built again from synthesis (40 minutes
lost). An edit to clock_balance.tcl after the lane's tree then made the lane's tree stage
out of date, and the restart began to rebuild the lane. That run was stopped, the files'
dates were set back in stage order (contents untouched), and the top's tree results were
removed so that its tree ran again. The stopped run overwrote the lane's 4_1_cts.log with
a partial log; the lane's tree report and database are r19's.
