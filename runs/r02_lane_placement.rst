r02: first placement of the lane
================================

``make lane-place`` at commit 4602c3e: hierarchical synthesis with an empty adder map,
``SYNTH_ARGS = -noabc`` and ABC's delay script, LVT first, then floorplan, power grid,
scan swap, global placement with spare clusters, resizing and detailed placement.

======================  =========================
figure                  value
======================  =========================
die                     109.404 x 270.81 um
cells (placed)          128,654, 14,625 um2
macros                  1,634 um2
utilization             56.4%
spares                  36 clusters of 7 sets, 2.37% of the cell area
SLVT share              0.0%
worst slack (clk)       -117 ps
total negative slack    -5.0 ns
======================  =========================

From the report (3_detailed_place.rpt)::

    Startpoint: inverse_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_rotate5/i_cosine[17]$_DFF_P_
       27   21.5  186.5  224.4  352.0 ^ u_rotate5/_07772_/Y (INVx3_ASAP7_75t_R)
       17   26.2  172.8   94.9  875.0 ^ u_rotate5/place23259/Y (BUFx2_ASAP7_75t_L)
                             -117.0   slack (VIOLATED)

Diagnosis. The worst paths start at the registered static control ``inverse_q``, which
fans out to about 1,700 direction multiplexers; the buffer tree alone takes 250 to 350 ps
before the rotator logic starts. Placement does not repair timing, so part of this goes at
the clock tree's repair, but the fan-out is a cause in the RTL. Fix that followed: each
station and rotator gets its own registered copy of the static controls, which are stable
from 8 cycles before a pass.

The cell count is the second finding. The synthesized netlist holds 125,987 cells against
the plan's 30,000 and the limit's 90,000 (1.5 times the planned 60,000). ABC's delay script
and the generic adders roughly double the area of the quick synthesis in r01. This is
recorded in signoff/pending and is the next item for the synthesis settings.

The lane outline follows from this run: 109.4 x 270.8 um at 56% utilization, larger than
the first estimate of 66.5 x 154 um because the cell area is 3.7 times the estimate.
