r09: top placement after the decode fix, and a first top clock tree
===================================================================

Placement
---------

``make top-place`` at commit a3de196, lane views from the lane's clock-tree database
(r07), figures from ``do-report-place``:

======================  =================  =================
figure                  r08 (724d8a4)      r09 (a3de196)
======================  =================  =================
top cells (placed)      54,900             54,885
worst slack (clk)       -258.0 ps          -126.1 ps
total negative slack    -8.6 ns            -0.44 ns
======================  =================  =================

Every functional path now meets the period at placement. The eight failing endpoints are
scan ports in functional mode, where the limits give them half the period::

    scan_out[12] (output)                 470.00  596.08 -126.08 (VIOLATED)
    scan_out[13] (output)                 470.00  573.60 -103.60 (VIOLATED)
    lane[3].u_lane/scan_in[3] (asp_lane)  851.53  866.31  -14.78 (VIOLATED)

The chains of lanes 0 to 3 ran straight from their pins on the west edge to the lanes, up
to 400 um away. Fix, in ``scan_stitch.tcl``: a scan flip-flop beside each of those pins
starts and ends each lane chain (32 flip-flops, D and SI on the same net), so the port
paths are short and the long wires get a whole cycle. Its placement is r10.

Clock tree
----------

The tree step ran on this placement with the lane views of r07 (insertion 326 to 491 ps at
SS) and was stopped in hold repair. The tree builder kept the lanes on its macro tree and
balanced the registers against their insertion delay, inserting 133 delay buffers, so that
the top's registers are clocked 800 to 1,020 ps after the clock pin, and the lanes' pins
at 355 to 378 ps. A probe of the same tree without repair (``report`` of each register's
arrival at SS, grouped by unit) shows the cause of the hold misses: the top's own
registers spread over about 250 ps, from 773 ps (the staging beat registers behind their
clock gates) to 1,017 ps (the register file and the derive unit), and scan chains stitched
by location join registers from both ends of that spread::

    lane[0].u_staging/layer_beat[113] -> u_regs.u_reg_file/cfg_field_base[10]/SI   -185.3 ps
    u_feed/lane_in_first[3] -> lane[3].u_collect/packing[245]/SI                    -181.6 ps

Setup after the tree's repair was -250.9 ps, on ``lane[3].u_lane/scan_in[3]`` (the same
scan port paths as above), and hold repair found 7,256 endpoints (-186.9 ps) and had
inserted over 9,000 buffers at -159 ps when it was stopped.

Not done: a tree for the top in which the lanes' clock pins leave the macro tree and are
driven from the trunk at the delay that lines up their internal registers with the top's,
and in which the gated branches are balanced with the rest. The top has therefore not been
routed.
