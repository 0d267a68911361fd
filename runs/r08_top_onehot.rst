r08: top placement with the one-hot staging selection
=====================================================

``make top-place`` at commit 724d8a4, lane views from its placed database, figures from
``do-report-place``:

======================  =================  =================
figure                  r06 (d2b1ed0)      r08 (724d8a4)
======================  =================  =================
top cells (placed)      54,890             54,900
worst slack (clk)       -200.5 ps          -258.0 ps
total negative slack    -4.9 ns            -8.6 ns
======================  =================  =================

The layer mix, queue-base and arbiter groups of r06 are gone. Nearly every failing
endpoint now starts at the feed's ``valid_two`` and ends in a staging unit::

    65 u_feed/valid_two -> lane[*].u_staging/layer_pick[*]
    35 u_feed/valid_two -> lane[*].u_staging/field_pick[*]
     8 u_feed/valid_two -> lane[*].u_staging/field_available[*]
     4 u_feed/valid_two -> lane[*].u_staging/sample_ready

The advance reaches lane 1's staging at 795 ps, as intended, but the one-hot copy was
decoded from the next level after ``consume`` had selected it, which put a 4-to-12 (and a
5-to-22) decoder behind the late signal. The few scan port paths (``scan_in`` to a lane's
pin, a lane's ``scan_out`` to the west edge) are wires across the die that the timing
repair after the tree buffers.

Fix, commit a3de196: both candidate levels are decoded ahead and
``consume`` selects between the decodes, and the registered ``sample_ready`` is formed the
same way. The top bench passes with 1,255,265 cycles a step.
