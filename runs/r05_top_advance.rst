r05: top placement with the registered advance
===============================================

``make top-place`` at commit e425374, with the lane's views from its placed database. The
RTL change of e425374 answers r03: each staging unit registers its ``sample_ready`` and its
two request flags from both outcomes of the cycle's consume or grant, the feed registers
each lane's row position, and the sequencer registers its reset-window flag. Figures from
``do-report-place`` (placement parasitics, functional constraints):

======================  =================  =================
figure                  r03 (4602c3e)      r05 (e425374)
======================  =================  =================
top cells (placed)      53,711             54,121
cell area               7,457 um2          7,522 um2
worst slack (clk)       -456.5 ps          -179.9 ps
total negative slack    -112.7 ns          -6.0 ns
======================  =================  =================

The failing endpoints now fall in two groups, by startpoint and endpoint (a script over
``find_timing_paths``, one path an endpoint)::

    31 u_sequencer/blocked -> u_read_engine/tag_queue[*][*]
    24 u_sequencer/blocked -> u_corner_turn/rd_addr[*]
    12 u_sequencer/blocked -> u_corner_turn/issue_index[*]
    10 lane[*].u_staging/field_want -> lane[*].u_staging/layer_requested[*]

The worst path runs from the window flag in the sequencer through the read engine's
corner-turn handshake (``rd_ready``) into the corner turn's issue counter and address
registers, 440 ps of it inside the corner turn. The second group is the arbiter's loop:
the lanes' request flags, the field against layer fill comparison of the granted lane, and
the grant back into the staging counters.

Fix, in commit d2b1ed0: the corner turn issues into a two-entry queue that
``rd_ready`` only pops, the window counter moves into the read engine beside the logic it
gates, and the field against layer preference becomes a registered comparison (a cycle old
at worst, which only orders two wanted reads). The top bench passes with 1,255,265 cycles a
step. The placement of that RTL is r06.

Lane synthesis with Booth multipliers
-------------------------------------

A scratch run (``SYNTH_OPERATIONS_ARGS = -booth``, which also drops the flow's
Kogge-Stone carry map) synthesized the lane to 100,287 cells against 123,463 and placed it
on the same outline at 49.6% with -40.5 ps (``u_phase/fraction_part``, after the divider).
With the Kogge-Stone map kept as well, Booth alone gave 124,282 cells, so the saving comes
from the carry map. Both stay above the size bar of 90,000 cells, and the smaller lane
would move the outline that the top is built on, so the flow keeps its synthesis settings.
