r28: the lane respin on r26's routed lane
=========================================

``make lane-respin`` ran ``respin_lane.tcl`` on r26's routed lane (``6_final.odb``) at
3 threads. It found the kept ``sat_event`` net and the port registers of ``rst_n``,
``spare_in[0]`` and ``spare_out[0]``, took the spares nearest the event's gate for the flag,
and carried the clear, the reset and the output over pairs of spare inverters::

    [INFO FLW-0850] 2816 spare cells, 2816 of them free.
    [INFO FLW-0852] saturation flag: spare_04_flop_2 (SDFHx1_ASAP7_75t_L), 11.3 um from _20367_.
    [INFO FLW-0855] saturation_clear_n runs 191 um over 4 repeaters.
    [INFO FLW-0855] saturation_reset runs 99 um over 2 repeaters.
    [INFO FLW-0855] saturation_out runs 190 um over 4 repeaters.
    [INFO FLW-0858] The respin changes 29 nets.

The changed nets were routed on a copy that holds only the cells and wires within 10 um of
their guides (76,214 cells and 36,830 wires kept). The first try let the router run its
full course. From its second iteration on it sat at 13 M1 and M2 spacing violations, and it
was stopped after its fifth. The router's report then showed that every one of them lies
between a kept clock wire (``clknet_0_clk_regs``, ``clknet_1_0_0_step_clk`` and the
``delaynet_*_clk`` nets) and a rail. The router may not move those wires on the copy, and
the base's own detailed route ended without a violation. The script now stops on any
violation that touches a changed net, counts the rest, and runs five iterations. The second
try passed::

    [INFO FLW-0887] The detailed route leaves no violation on the changed nets, and 13 between
      kept wires and the rails or each other (.../6_respin_drc.rpt).
    [INFO FLW-0884] 29 changed nets routed, 7 other wires moved.

Its new paths at SS, from the script's report on the extracted respin: the event to the flag
+143.7 ps, the flag to the port register of ``spare_out[0]`` +568.0 ps, and hold +53.4 ps.

The XOR of the 36 layers below M1 between r26's GDS and the respin's is clean (100 s), and
the spare map shows 14 of the lane's 3,072 spare cells in use.

Sign-off of the respin (``signoff/asp_lane_respin.toml``, with its frozen table against r26
and equivalence with the patched RTL, synthesized)::

    PASS  equiv        6 of 6 items passed, 180 s
    PASS  frozen       5 of 5 items passed, 275 s
    SIGNOFF PASS asp_lane_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check finds no cell added, removed, resized or moved, the same layers below M1,
pins, pin order and outline, and 34 nets rerouted. Equivalence proves all 7,412 registers'
next states and the 36 outputs equal to the patched RTL, synthesized. The respin bench's 15
runs pass on RTL and on the netlist.

==========================  ==================  ==================
figure                      r26 (base)          r28 (respin)
==========================  ==================  ==================
setup slack, SS             +25.3 ps            +26.0 ps
hold slack, FF              +8.2 ps             +7.1 ps
static IR drop              0.364%              0.364%
port skew                   30.5 ps             30.9 ps
cells, placed               131,801             131,801
wire                        389,214 um          389,712 um
power at TT                 74.0 mW             73.9 mW
DRC, LVS                    pass                pass
stock-rule DRC markers      38,359              38,362
==========================  ==================  ==================

The deck ran on 65 of the die's 325 windows, as for the base, so the 13 places where the
router flagged kept clock wires against the rails were judged by the deck only where a
sampled window covers them. The three more markers in rules that stock blocks break too are
not judged by sign-off and were not traced. The run took 46 min at 3 threads, beside the
top's detailed route.
