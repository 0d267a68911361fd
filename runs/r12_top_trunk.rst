r12: the top's own clock tree, and its first global route
=========================================================

Placement and tree with the flow of commit a7592dc (scan outputs and the lane chains'
head and tail flip-flops behind port buffers, a tie cell per spare set, slew repaired to
20% under the limit), RTL of a3de196 and the lane views of r10. Figures from ``do-report-place``: 55,026 cells placed, worst slack -135.3 ps
on ``scan_out[18]`` in functional mode, every other path positive (+17.7 ps on lane 1's
staging fill counter).

Clock tree
----------

The lanes' clock pins now leave the tree builder's net and get a trunk of their own
(``block_clock_trunk.tcl``). A first tree with that change alone kept the r09 problem: the top's registers came out at 600 to 785 ps at SS and hold
repair found 6,723 endpoints, the worst -175 ps on scan inputs. A probe of the tree without
repair (mean arrival of each clock gate's branch and of the free registers, at SS) showed
two causes:

* The 50 spare flip-flops in the channels between the lanes, two to a cluster up to the
  die's north edge, stretched the register tree's region over the whole die (the tool's
  ``Normalized sink region ... Width: 335.8785 Height: 240.7823``). A path to a sequencer
  register in the band then ran through stages of 112 and 115 ps of wire.
* The probe's own first reading was wrong: with the clocks still ideal when parasitics are
  estimated, the clock wires came out about half as slow (free registers 302 to 340 ps).
  The scripts now propagate the clocks before they estimate.

With the channel flip-flops off the tree (they hang on a column of BUFx4f buffers a
channel after it), a second probe gave:

=============================  ==================  ==================
branch, mean arrival at SS     channel flops in    channel flops out
=============================  ==================  ==================
free registers (4,020)         686 ps (600..785)   480 ps (449..531)
clock gate branches (21)       632 to 708 ps       439 to 501 ps
hclk registers (123)           305 ps              305 ps
=============================  ==================  ==================

The flow's tree then balanced the branches in four rounds (79 BUFx4f
delay buffers, all branch means within 10 ps) and lined the top up with the lanes::

    [INFO FLW-0784] Clock clk: block pins at 358.0 ps, their registers at 687.9 ps, the top's at 533.5 ps.
    ...
    [INFO FLW-0784] Clock clk: block pins at 356.6 ps, their registers at 686.5 ps, the top's at 685.4 ps.
    [INFO FLW-0785] Clock clk: trunk to 4 block pins, 9 delay buffers.

Hold repair converged (11,097 buffers, final hold slack +10 ps with the 10 ps margin), and
14 setup endpoints stayed unrepaired. An STA session on ``4_cts.odb`` with the functional
constraints, placement parasitics and the platform's own clock wire estimate (not the M5
estimate of the tree step) read the worst setup slack as -112.7 ps (TNS -12.7 ns): the credit loop
(``credit_count``, ``queue_read_pointer``), 51 ``cfg_layer_base`` bits and lane 3's mix
coefficients. The credit loop is where review finding T1 applies: an input's budget gets no
credit for the shared clock path, and with 685 ps of insertion the 5% derates take about
68 ps of its 570 ps.

Global route
------------

``do-grt`` ran 12 of its 30 extra congestion iterations in 40 minutes and was stopped. A
global route of the same database with three iterations and ``-allow_congestion`` reported::

    M2   1006138   327825   32.58%   16 /  1 / 34779
    M3   1205545   340609   28.25%    2 /  7 / 16955
    M4    953856   318044   33.34%   13 /  1 / 22593
    M6    724290   310905   42.93%   10 /  1 / 14739
    Total 5552803 1501183  27.03%   44 / 18 / 92624

Binned by height (first 20,000 entries of the congestion report), 32,670 of the overflow
lies above y = 70 um, that is over the lanes and in the channels between them, where the
top has little horizontal room; 8,713 lies in the macro band and 3,471 in the strip along
the pins. Among the nets there were scan connections between spare flip-flops in different
channels: the chains sorted each strip's registers by height, so a chain stepped from one
channel to the next at the same height, straight across a lane. Run r13 showed that these
were not the main cause.

Fixes (commit 76dc3bb): each channel's spare flip-flops are stitched as one run up the
channel and one back down, inserted after the band register nearest the channel's foot,
and the top's own chains 16 to 19 also start and end at a scan flip-flop beside their
pins, which removes the ``scan_out[18]`` (-678 ps after the tree) and ``scan_in[16]``
(-569 ps) paths. Not routed: the top has no detailed route, GDS or sign-off run from r12.
