r35: the top respin on r33's routed top
=======================================

``make NUM_CORES=7 top-respin`` ran ``respin_top.tcl`` on r33's finished top (commit
b835a89) with the lane respin r34 in the lanes. It raised the read credits to 24 (bit 3 of
the limit moved to the tie-high cell of bit 4, 1.4 um away) and wired the four lanes'
saturation flags into SATURATION, from 74 spare cells (57 INVx1, 8 SDFHx1, 5 AO22x1 and 4
NOR2x1) and 140 changed nets. No cell was added or moved.

The first detailed route of the changed nets stopped half way through its first pass, as
the same route had on the first repair round's database in a trial::

    [ERROR DRT-1231] Pin lane\[2\].u_staging/layer_hold\[94\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0889] Pin lane\[2\].u_staging/layer_hold\[94\]$_DFF_P_/SE has no access point, so net net13976 is routed again (attempt 2).

The router computes access points only for the pins of the nets that it routes (4,388 pins
here), and it ripped up the routed scan enable net of that register near the changed nets.
``respin_top.tcl`` now routes such a net again whole, from new guides, and tries once more.
The second route (141 nets, 38 min at 7 threads, peak 20 GB) went from 843 violations after
its first pass to 123 after its fourth, and stayed there to its ninth::

    [INFO FLW-0887] The detailed route leaves no violation on the changed nets, and 123 between kept wires and the rails or each other
    [INFO FLW-0884] 141 changed nets routed, 49 other wires moved.

The first try of this route was killed by the kernel's out-of-memory killer (19 GB, beside
the top's sign-off and the scan flush), and was run again alone beside the sign-off. The
top's respin route was given 8 rounds (``TOP_RESPIN_ROUTE_ITERATIONS``), where the lane's 5
sufficed, because its first pass left 843 violations against the lane's 83.

The respin's own report (SS, extracted) gives hold slack from 34.9 ps on the flag and clear
nets, and setup slack from 12.9 ps on every path but one: lane 3's clear misses by 9.6 ps
from the register block's address register to its pipeline flop ``spare_54_flop_0``::

    855.3   u_regs.u_reg_file/address_word[5]$_SDFFE_PN0P_/QN (clock at 744.3 ps)
    1149.5  after the reserved-write decode (_4405_, _6065_, _6066_, _6916_)
    1656.7  after the NOR2 and four inverters on spare cells, spare_54_flop_0/D
    1647.1  required (the flop clocked at 663.9 ps), slack -9.6 ps

The pipeline flop is taken halfway between the clear gate and the lane's spare input
register, but the first half also carries the decode (about 300 ps), so that half is the
longer one, and the second half, from the flop to lane 3, has 489.3 ps of setup slack. A
flop nearer the clear gate would balance the halves.

``scripts/gds_xor.py`` on the two GDS files: all 36 layers below M1 match (148 s).

Sign-off
--------

``signoff run signoff/asp_top_respin.toml --record -j 6`` (beside the top's second run)
passed ``frozen`` (placement, layers below M1, pins, pin order and outline against r33),
``equiv`` against the respin's synthesized netlist, lvs, the respin bench (16 of 16), its
gatesim (24 of 24), coverage and mutants. It missed what the base misses (``scan_en`` in the
shift mode by 3,106 ps at SS, hold by 4.17 ps at FF, port skew on 20 of 692 registers, one
clock pin's slew at TT, the drop on VSS at 2.5054%) and lane 3's clear::

    fail setup/func/SS: -0.009592 ns (at least 0), u_regs.u_reg_file/address_word[5]$_SDFFE_PN0P_/QN to spare_54_flop_0/D; 1 of 22010 endpoints miss
    SIGNOFF FAIL asp_top_respin (not signed off): 26 passed; failed: ir, drc, slack, clocks

drc reports the base's 2,764 M4.W.3 markers, all on the lane's via cell
(``scripts/drc_markers_on_cell.py``). The run took 92 min at 6 threads beside the top's. Its
rows were not yet in ``signoff/pending`` when it began, so every miss counts as failed; they
are there now, and no run has read them.

==================================  ==================  ==================
figure (top, sign-off)              r33 (base)          r35 (respin)
==================================  ==================  ==================
setup, func, SS                     +10.4 ps            -9.6 ps
setup, shift, SS (``scan_en``)      -3,104 ps           -3,106 ps
hold, FF                            -4.26 ps            -4.17 ps
static drop on VSS                  2.5006%             2.5054%
power at TT, workload               387.4 mW            387.3 mW
step cycles (bench)                 1,255,266           1,195,899
wire length                         808,591 um          811,611 um
==================================  ==================  ==================
