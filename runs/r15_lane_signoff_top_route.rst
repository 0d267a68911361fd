r15: the lane's sign-off in its outline, and the top's detailed route
=====================================================================

Both levels at commit 43d545d, where the RTL is frozen, built on a clean machine at 8
threads. The lane went from synthesis to GDS again in its outline of 120.96 x 244.62 um and
repeated r14's figures at every stage (placement -246.3 ps, TNS -1,034 ns; after the tree
-282.97 ps; no overflow in global route, 560,124 um; detailed route without violations).
The top was placed with the lane's placed views, and built its tree and its global route
with the lane's tree views. Its detailed route and its finish used the routed lane's views
and GDS. Sign-off reads the routed lane's views throughout.

Staging collision
-----------------

The last RTL change before the freeze is in the top's staging. Under random latency 1 to
16 a layer return and then a field return can reach one lane in consecutive cycles. Both
take the lane's single-port staging macro, and the field read that was due waited two
cycles, one more than its read-ahead covered. The probe ``top:random_pace`` counted it::

    BENCH ERROR cycle 1995 memory: lane 0 wrote row 0 of P 9 cycles after its previous beat, not 8: the lanes stalled
    PACE 32 gaps in the lanes' writes of P over 256 rows

The staging now reads its next beat while four field samples or six layer pixels are left
(three and five before), so a read can wait behind two returns. That costs 50 flip-flops a
lane, in the hold registers and their one-hot selects. After the change the probe reads ``PACE 0 gaps`` over 256 and
over 1,024 rows, the workload takes 1,255,266 cycles a step (1,255,265 before), and the
other top runs, the long ones included, pass. ``top:random_pace`` is now part of the
sign-off bench, and the top's bench, coverage and mutant checks pass with it.

Lane sign-off
-------------

``signoff run signoff/asp_lane.toml`` in full, with ``--record``::

    PASS  slack        36 of 36 items passed, 648 s
    FAIL  electrical   13 of 14 items passed, 642 s
            fail pending/*: nothing fails under the pending row asp_lane:electrical: remove the row
    OPEN  ir           0 of 2 items passed, 1962 s
            fail drop/VDD: 0.60257 % (at most 0.5), 4.22 mV at u_stage4/g_word.u_delay.g_regfile_32.u_memory/u_macro (4.12, 144.624)
            fail drop/VSS: 0.54343 % (at most 0.5), 3.8 mV at u_stage4/g_word.u_delay.g_regfile_32.u_memory/u_macro (4.12, 143.856)
    PASS  drc          3 of 3 items passed, 2088 s
    SIGNOFF FAIL asp_lane (not signed off): 25 passed; failed: electrical; open: size, ir

The only failure is a pending row with nothing left under it, since slew at FF now passes.
The row was removed, so the lane stands OPEN on its cell count and its IR drop. The denser
M5 straps over the SRAMs halved the drop, but the 32 x 46 register file on the west edge
is still the worst point and 0.1% over the lane's share. Note that the DRC deck ran on 65 of
the die's 325 windows, as the command samples them.

=====================  ==================  ==================
figure                 r11                 r15
=====================  ==================  ==================
setup slack (SS)       +19.3 ps            +27.7 ps
hold slack (FF)        +3.7 ps             +1.9 ps
IR drop VDD / VSS      1.19% / 0.96%       0.60% / 0.54%
slew misses at FF      16 pins             0
wire length            395,403 um          386,320 um
power (TT)             73.6 mW             73.5 mW
=====================  ==================  ==================

The project's own scripts on the routed lane pass: the scan flush (4 chains, 7,571 scan
flip-flops, every bit matching), the floorplan check, SLVT share (0.12% of cells) and spare
coverage (2.44% of cell area, farthest point 22.3 um from a spare flip-flop).

Top through global route
------------------------

The top's placement read -733.75 ps on scan-enable paths, which placement's repair still
sees, with the functional paths met. The tree lined the registers up as in r14 (block pins
at 410.8 ps, the lanes' registers at 781.6 ps, the top's at 774.5 ps), and its hold repair
added 10,928 buffers. The global route needed 9 extra iterations and ended without
overflow. Its setup repair met every endpoint (+0.27 ps), and the hold repair that
followed left the flow report at::

    wns max -9.53
    tns max -19.17
    setup violation count 7
    hold violation count 1

==================================  ==================  ==================
figure (top, global route)          r14                 r15
==================================  ==================  ==================
overflow                            0                   0
wire length                         904,410 um          905,191 um
worst setup slack                   -43.15 ps           -9.53 ps
setup TNS                           -452 ns             -19.2 ps
worst hold slack                    -10.8 ps            -8.43 ps
==================================  ==================  ==================

The repair after the global route took 46 minutes, most of it in hold repair, which
inserted 42 buffers and held lane 2's outer spare output register at -28.8 ps for much of
that time. The one hold miss
left is at the data input of lane 3's staging SRAM, whose hold time is 50 ps.

The project's scripts on the globally routed top, whose netlist is the routed one: the
scan flush passes (20 chains, 40,332 scan flip-flops with the lanes', every bit matching), SLVT share 0.55% of cells, and spare coverage within 22.8 um for
every type. The spare area fails, at 1.99% of 9,242 um2 of standard cells. At placement the
spares were 2.42% of the cells (133 clusters, one set each), and the tree's hold buffers
grew the cell area by about a quarter. A cluster held whole sets, so the next step up was
about 4.7%. Clusters may now differ by one set (``SPARE_UNEVEN_SETS`` at the top), and the
top's spares take 2.8% of the placed cells. Every cluster reserves the height of two sets,
and the clusters near the register block get the second set first, so that five of them
have a spare flip-flop on hclk (scan chain 19 grows from 113 to 118 registers). A trial placement of the top with this change read::

    [INFO FLW-0722] Spares: 127 clusters of 1 sets (30 with one more), 1884 cells, 210.6 um2, 2.80% of 7512 um2.
    [INFO FLW-0732] Scan chain 19 on hclk: 118 registers.
      ok   spare cells are 217.5 um2, 2.81% of 7744 um2 of standard cells (2 to 3%)
      ok   flop: the farthest point, (345.1, 1.1), is 22.3 um from a spare (at most 25 um)

With the same growth that should give about 2.3% once routed. The lane's global placement
with the changed script is bit for bit the one above (32 clusters of 8 sets).

Detailed route
--------------

The top's detailed route took 2 hours 11 minutes on 8 threads (peak 21 GB) and ended
without violations after five passes. The first pass took 36 minutes and left 27,764
violations, most of them on M2 (5,547 end-of-line keep-outs, 3,971 rechecks, 2,544
shorts), and the second, slower than the first, brought them to 5,081::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 799114 um.
    Total number of vias = 764820.
    [INFO ANT-0002] Found 0 net violations.

=================  =======  ======  ======  ======  ======  ======
violations         M2       M3      M4      M5      M6      M7
=================  =======  ======  ======  ======  ======  ======
eolKeepOut         5,547    1,153   1,817   147     48      6
Recheck            3,971    2,820   929     200     52      6
Short              2,544    964     1,056   220     211     16
Metal Spacing      654      1,574   740     75      25      4
EOL                1,078    359     386     23      10      2
=================  =======  ======  ======  ======  ======  ======

The finish stage then stopped while reading back its own SPEF::

    [ERROR STA-1670] /work/main/build/asp_top/results/asap7/asp_top/base/6_final.spef line 48153, syntax error

The line names ``clkbuf_sram_u_corner_turn_bank\_1\__u_sram_u_macro_clk_net``. The clock
hook that hangs each SRAM clock pin on the register tree built the buffer's name from the
instance name and kept the backslashes of the escaped bus index. The hook now drops them.
For this database the 12 buffers and their nets were renamed in the filled database by a
one-off step before the finish was run again, so a rebuild from the committed scripts gives
the same names but is not proved identical in anything else.

With the drop analysis given M8 and M9 (see ``flow/scripts/pre_final_report.tcl``), the
finish ran to its timing report, with parasitics extracted from the routed top::

    tns max -333.87
    wns max -44.64
    Startpoint: lane[0].u_lane (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_tail_2 (rising edge-triggered flip-flop clocked by clk)
                                    -80.79   slack (VIOLATED)

The worst setup path ends at lane 3's staging layer count, from the sequencer. The worst
hold path runs from lane 0's scan output into the top's scan register at its pin. The top's
tree was balanced against the lane's tree views, and the routed lane's views now stand in
for them, so both misses call for a post-route repair on the routed database. The flow's
own drop analysis, with its default feed points, read 0.89%; it is not the sign-off figure.

Not done in r15: the top's sign-off run, its post-route repair, flat timing on routed databases, and the
top's IR drop and power.
