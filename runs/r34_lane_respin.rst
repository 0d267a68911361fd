r34: the lane respin on r32's routed lane
=========================================

``make respin-bench respin-synth lane-respin lane-respin-views`` (3 threads) ran
``respin_lane.tcl`` on r32's routed lane at commit 5fc6751. The respin patch of the lane
applies to the 34-bit ``coef_c`` RTL without fuzz. On the new placement it takes 28 nets over
14 of the 2,816 free spares, with the saturation flag 10.2 um from the event's driver and
its output on 193 um over 4 spare inverters::

    [INFO FLW-0852] saturation flag: spare_04_flop_2 (SDFHx1_ASAP7_75t_L), 10.2 um from _20441_.
    [INFO FLW-0855] saturation_out runs 193 um over 4 repeaters.
    [INFO FLW-0858] The respin changes 28 nets.
    [INFO FLW-0868] 35 nets take their wires from the detailed route.
    [INFO FLW-0887] The detailed route leaves no violation on the changed nets, and 14 between kept wires and the rails or each other

As in r30, the 14 are kept clock wires against the rails in the route's cut-down copy, and
sign-off's ``drc`` judges the GDS on the windows that it samples.

Sign-off in full with ``--record`` at 4 threads (31:06), and the XOR of every layer below M1
against r32's GDS (84 s)::

    frozen placement 0 changes
    equiv registers 7410 of 7410 registers' next states proved equal to the synthesised netlist
    setup/func/SS 0.026074 ns (at least 0)
    hold/func/FF 0.003134 ns (at least 0), scan_in[0] to spare_00_flop_0/SI
    setup/shift/SS 2.0017 ns (at least 0), scan_en to u_rotate3/in_q[16]$_DFF_P_/SE
    SIGNOFF PASS asp_lane_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS all 36 layers below M1 match

==================================  ==================  ==================
figure (lane respin)                r30                 r34
==================================  ==================  ==================
setup slack at SS, func             +26.0 ps            +26.1 ps
setup slack at SS, shift            +1,806.7 ps         +2,001.7 ps
hold slack at FF                    +7.1 ps             +3.1 ps
timed endpoints                     38,096              38,126
static IR drop                      0.364%              0.378%
cells added, removed or moved       0                   0
==================================  ==================  ==================

The spare map and the hand-off views were not written (``make handoff`` needs the top).
