r30: the lane respin on r29's routed lane, signed off with scan_en timed
=========================================================================

``make lane-respin lane-respin-views`` (3 threads) ran ``respin_lane.tcl`` on r29's routed
lane at commit 9b96a5e, which is r26's database built again, so the respin repeats r28: 29
nets over 14 of 3,072 spares, with the saturation flag's output on 190 um over 4 spare
inverters, and 36 nets taking their wires from the detailed route of the changed nets::

    [INFO FLW-0855] saturation_out runs 190 um over 4 repeaters.
    [INFO FLW-0858] The respin changes 29 nets.
    [INFO FLW-0868] 36 nets take their wires from the detailed route.
    [INFO FLW-0887] The detailed route leaves no violation on the changed nets, and 13 between kept wires and the rails or each other

The 13 are the same kept clock wires against the rails that r28's route flagged in its
cut-down copy, and sign-off's ``drc`` judges the GDS on the windows that it samples.

Sign-off in full with ``--record`` at 3 threads (34 min), now with the shift mode timing
``scan_en``, and the XOR of every layer below M1 against r29's GDS (68 s)::

    frozen placement 0 changes
    equiv registers 7412 of 7412 registers' next states proved equal to the synthesised netlist
    setup/shift/SS 1.8067 ns (at least 0), scan_en to u_rotate3/q_low[22]$_DFF_P_/SE
    SIGNOFF PASS asp_lane_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS all 36 layers below M1 match (68 s)

==================================  ==================  ==================
figure (lane respin)                r28                 r30
==================================  ==================  ==================
setup slack at SS, func             +26.0 ps            +26.0 ps
setup slack at SS, shift            not recorded        +1,806.7 ps
hold slack at FF                    +7.1 ps             +7.1 ps
timed endpoints                     30,524              38,096
static IR drop                      0.364%              0.364%
cells added, removed or moved       0                   0
==================================  ==================  ==================

``runs/signoff.csv`` changed only in the respin's timed endpoints and exceptions. The spare
map was not written again (``make handoff`` needs the top).
