r13: the top with channel-wise scan stitching, and the band's congestion
========================================================================

Placement, tree and a diagnostic global route of the top at commit 76dc3bb, with the lane
views of r11 (insertion 258 to 346 ps at SS). The placement hook registers all 20 chains at
their pins (40 scan flip-flops) and stitches each channel's spare flip-flops as one run.

=============================  ==================  ==================
figure                         r12                 r13
=============================  ==================  ==================
worst slack after placement    -135.3 ps           +3.9 ps (TNS 0)
worst path after placement     ``scan_out[18]``    none failing
spare cells                    2.57%               2.60% (72 clusters)
trunk delay buffers            9                   7
hold buffers (tree step)       11,097              11,725
global route overflow          92,624              95,932
=============================  ==================  ==================

The tree line-up read, before its delay buffers::

    [INFO FLW-0784] Clock clk: block pins at 357.9 ps, their registers at 659.8 ps, the top's at 534.6 ps.

An STA session on the tree's database with the functional constraints, placement
parasitics and the platform's own clock wire estimate read -94.1 ps of setup slack (TNS
-9.0 ns). Of its 30 worst endpoints, 15 are the read engine's request address and credit
loop, 9 are lane 3's mix registers (``u_mix`` sine and cosine), and one each are the write path's clock gate enable
and the corner turn's output reservation.

The stitching change did not move the overflow. Binned again, 35,451 of it lies above
y = 70 um, over lanes 1 and 2 (x from 120 to 280 um), and the nets there are repair and
hold buffer nets, the collect and staging units' nets and the lanes' static controls
(``lane_coef_b``, ``lane_coef_c``, ``lane_row_index``), not scan wires. They are detours:
the lane abstract leaves its unused layers free, and the router takes the top's nets over
the lanes because the band below them is full. Cell area over row area, by 60 um column,
after the tree:

==========  ============  ============
x (um)      strip         band
==========  ============  ============
0 to 60     40%           33%
60 to 120   61%           63%
120 to 180  78%           67%
180 to 240  87%           83%
240 to 300  81%           67%
300 to 360  77%           68%
360 to 420  36%           62%
420 to 476  7%            26%
==========  ============  ============

The middle of the strip and the band, where the frame-memory data pins, the write packing,
the corner turn and the lanes' collect units meet, holds cells at 77 to 87% of its row
area, while the channels between the lanes (5 to 7%) and the band's east end stay empty.
A check of that reading, from the same floorplan with ``PLACE_DENSITY`` 0.45 in place of
0.60 (placement, tree and the same diagnostic global route, outside the committed flow),
made it worse: 149,469 overflow and 1,211,565 um of wire against 1,062,513. Spreading the
cells lengthens the wires that already cross the middle of the band, so the shortage is
of routing room there, not of placement density.

The top is not routed. The next step is a floorplan change, decided from these figures: a
taller strip in the middle of the band, or the write path and collect units spread
along the whole band, with the outline recomputed before RTL freeze.
