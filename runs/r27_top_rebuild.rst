r27: the top rebuilt on r26's lane, to global route
===================================================

The top was built from synthesis on the views of r26's routed lane, one session a corner
(``make VIEW_SOURCE=6_final NUM_CORES=8 top-grt``, then ``top-route`` at 10 threads), at
commit 4c6e753's flow. Against r21 it brings the tree hook that counts an output path's
launching register (795 port registers on clk and hclk, where r21 counted 461), clock
repeaters for register clock pins over 50 ps, the hold repair of the SRAM inputs to 35 ps at
global route, and scan_en's setup left to the shift mode from the floorplan on.

Synthesis gave 52,817 cells (49,917 logic), which sign-off's ``size`` passes. The stage
times at 8 threads were 1:10 for synthesis, 1:40 for the floorplan, 37:25 for placement
(33:37 in global placement), 10:17 for the clock tree and 87:08 for global route.

Clock tree
----------

The port hook brought the port registers within 50 ps of their mean in four rounds, with
10 clock repeaters on 3 leaf nets. The tree stage's hold repair inserted 12,068 buffers::

    [INFO FLW-0802] Clock repeaters: 10 buffers on 3 nets.
    [INFO FLW-0797] Port clock round 0: 23 of 795 port registers more than 50 ps from the mean.
    [INFO FLW-0797] Port clock round 3: 1 of 795 port registers more than 50 ps from the mean.
    [INFO RSZ-0032] Inserted 12068 hold buffers.

Global route
------------

The flow's own repair took 57 of the stage's 87 minutes. Its hold repair ran 2,850
iterations on one scan input and stopped there with 21 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        final |  0 |  21 |  0 | +0.3% | -40.142 | -135.569 | u_corner_turn/bank_write_data[112]$_DFF_P_/SI
    worst slack max -94.89
    worst slack min -23.65

The stage's hook then repaired slew and setup, mended the hold misses (121 buffers) and
buffered the SRAM inputs under 35 ps of hold (885 buffers over four rounds), and routed
incrementally without overflow (920,842 um)::

    [INFO FLW-0786] SRAM hold round 0: 452 of 454 pins under 35 ps buffered.
    [INFO FLW-0787] SRAM hold mend inserted 885 buffers.
    worst slack max -35.52
    worst slack min 2.37
    tns max -154.1

==================================  ==================  ==================
figure (top, global route)          r21                 r27
==================================  ==================  ==================
overflow                            0                   0
wire length                         917,600 um          920,842 um
worst setup, SS, after the hook     -24.89 ps           -35.52 ps
worst hold, after the hook          +4.11 ps            +2.37 ps
port registers over 50 ps (tree)    0 of 461            1 of 795
stage time at 8 threads             59 min              87 min
==================================  ==================  ==================

The SRAM inputs now carry their hold from global route, as the post-route repair of r23
found they needed, and the port set is the one that sign-off judges. Setup after the hook
reads 10.6 ps worse than r21's. Its worst path was not read.

The flow's hold repair spends most of the stage on a scan input that the hook's own mend
then repairs, so the next build should bound it or leave hold to the hook. That was not
tried here.

Detailed route
--------------

The detailed route ran at 10 threads from 5_1_grt.odb and was stopped after 70 minutes in
its fourth iteration, when the working day ended, with no routed database written::

    [INFO DRT-0199]   Number of violations = 31375.
    [INFO DRT-0199]   Number of violations = 7059.
    [INFO DRT-0199]   Number of violations = 5821.

r22's route of r21 converged in eight iterations in 53 minutes at 8 threads, alone on the
machine. This one shared the machine with the lane respin's sign-off for its first 40
minutes. Its post-route repair, final report and sign-off were not run.
