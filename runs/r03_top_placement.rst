r03: first placement of the top
===============================

``make top-place`` at commit 4602c3e, with the lane's abstract and timing views written
from its placed database (r02): four lane instances side by side north of the band, the
staging and corner-turn macros in the band, the pins on the south and west edges, the grid
to M9, scan swap and stitching, spare clusters after global placement. Figures from
``do-report-place`` (placement parasitics, functional constraints):

======================  =========================
figure                  value
======================  =========================
die                     475.74 x 339.93 um (1.40:1)
top cells (placed)      53,711, 7,457 um2
macros and lanes        127,544 um2
utilization             84.4% (cells, taps, macros and lanes over the core)
SLVT share              0.0%
worst slack (clk)       -456.5 ps
total negative slack    -112.7 ns
worst slack (hclk)      -78.9 ps, on a spare flip-flop's scan input
======================  =========================

From the report::

    Startpoint: u_sequencer/pass_use_layer$_SDFFE_PN0P_
    Endpoint: lane[0].u_staging/field_fill[3]$_SDFFE_PP0P_
         1    4.2   71.5  111.8  406.0 ^ lane[3].u_staging/_3451_/Y (AND3x1_ASAP7_75t_R)
         1    4.7   91.8  101.1  596.9 ^ u_feed/_470_/Y (INVx1_ASAP7_75t_R)
         3   27.8   32.7   59.6  809.2 v place9567/Y (BUFx6f_ASAP7_75t_L)
         1    0.7   11.5   24.5 1398.5 ^ lane[0].u_staging/_3196_/Y (OA21x2_ASAP7_75t_L)
                              -456.5   slack (VIOLATED)

Diagnosis. The lanes advance in lockstep on one enable, and the feed unit forms it in the
same cycle from the staging levels of all four lanes; every staging unit then updates its
fill count with it. The staging macros stand under their lanes, about 400 um apart at the
ends of the band, so the path crosses the die twice within one cycle. The fix is in the
RTL: each staging unit reports, one cycle ahead, whether it can feed the next step, and the
advance enable becomes a register that is broadcast to all four lanes and their staging.
This was not done in this round.

The hclk miss lies on a scan input of a spare flip-flop that the stitching placed in an
hclk chain next to clk logic; it is a stitching order to correct.

The die and lane outlines follow from the lane of r02: four lanes of 109.4 um with 12 um
channels over a band for the staging and corner-turn macros, at 1.4:1.
