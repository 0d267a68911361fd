r25: the lane on its wider SRAM straps, signed off
==================================================

The lane was built again from synthesis with the grid of commit 855db56 (M5 straps over
the SRAMs 0.216 um wide, run r24's trial), a hold margin of 15 ps in its repair (was
10 ps), and scan_en's setup left to the shift mode from the floorplan on (commit 3384a71).
The build ran at 8 threads in 105 min, with the floorplan and placement made twice because
a restored ``flow/common.mk`` was newer than the first floorplan. Sign-off then ran in full
with ``--record`` at 6 threads (24 min).

First sign-off run::

    FAIL  size         2 of 3 items passed
            fail pending/*: nothing fails under the pending row asp_lane:size: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row asp_lane:ir: remove the row
    SIGNOFF FAIL asp_lane (not signed off): 26 passed; failed: size, ir

Both failures were the pending rows themselves. The size check passes against the new cell
figure of the limits (120,270 cells, at most 153,000), and the IR drop is under the lane's
share. With the two rows removed, the second run::

    SIGNOFF PASS asp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================  ==================
figure                      r19                 r25
==========================  ==================  ==================
static IR drop, VDD / VSS   0.60% / 0.54%       0.36% / 0.36%
setup slack, SS             +27.7 ps            +25.3 ps
hold slack, FF              +1.9 ps             +8.2 ps
hold slack, SS              not recorded        +21.4 ps
clock slew at TT            not recorded        30.5 ps
port skew (179 registers)   not recorded        30.5 ps at FF
cells (synthesized, logic)  120,272             120,272
placed cells                not recorded        131,801
cell area                   14,940.5 um2        15,079.4 um2
wire                        386,320 um          389,214 um
power at TT                 73.5 mW             74.0 mW
DRC, LVS                    pass                pass
coverage, lines / branches  99.5% / 98.6%       99.5% / 98.6%
mutants, all / control      30 / 20             30 / 20
==========================  ==================  ==================

The worst IR drop stays at the 32x46 register file (u_stage4, 4.12, 144.6 um), now 2.55 mV
on VDD. The tree stage's hold repair inserted 5,367 buffers and global route's 217 more;
the worst hold path at FF is the input port in_valid into its register, and the worst inside
the lane reads +21.4 ps at SS. Global route had no overflow, and the detailed route ended
with 0 violations in 39:46 at a peak of 32.5 GB.

The stage times at 8 threads were 1:26 for synthesis, 0:50 for the floorplan, 6:04 for
global placement, 5:07 for the clock tree, 8:58 for global route, 39:46 for the detailed
route and 6:24 for the final report, besides the views (one session a corner).

Flat timing of r23's top with this lane (``scripts/flat_timing.py``, slow corner, func)
reads 716 register pairs at the lane ports, all timed, and finds ``out_first`` unread and
``row_index[1:0]`` held constant in all four lanes, which its list names (run time 339 s,
2 threads). It fails on r23's own hold miss at the top (-13.2 ps, ``return_data[157]`` into
lane 2's staging) and on boundary skew, 32 of 1,098 port registers off their clock's mean
arrival, led by lane 3's ``u_mix/in_data`` registers at the top, 53 ps early. Setup is met
(+8.1 ps). The fast corner and the shift mode were not run on this pair.

The lane picture ``runs/asp_lane_final.png`` is this build's routed lane.
