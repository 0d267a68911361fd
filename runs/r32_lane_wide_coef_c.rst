r32: the lane rebuilt with a 34-bit coef_c and evanescent bins zeroed
======================================================================

Two rotation faults changed the lane's RTL. ``coef_c`` (C * 2**34) was a 32-bit port, so C
saturated at 1/4, and at 1 um and 532 nm every DZ from 0.49 m on rotated the bins next to
DC by up to 1/4 cycle too little (0.53 to 0.68 relative rms against the exact propagation
at 700 to 950 mm). The phase generator also rotated evanescent bins inside the square band
with ``S = 0`` instead of zeroing them, which a pitch under 0.71 wavelengths reaches (0.227
relative rms at 319.2 nm). Commit 6e3d0d5 widens ``coef_c`` to 34 bits from the derivation
to the lane's multiplier, which keeps only bits 45:30 of the product, and marks a bin whose
``2**50 - coef_b * K`` is negative as outside the band. The model's one-step checks against
the exact transfer function now read 0.037 and 0.0033.

The lane was built from synthesis at commit 6e3d0d5 (8 threads, ``make VIEW_SOURCE=6_final
lane-final lane-views``, 96 min wall) inside the frozen outline, with two more pins
(``coef_c[33:32]``) on the south edge. Stage times: 2:12 synthesis, 1:56 floorplan, 13:53
placement, 5:47 clock tree, 10:46 global route, 39:44 detailed route (peak 31.1 GB), 6:41
final report.

========================================  ==================  ==================
figure                                    r29                 r32
========================================  ==================  ==================
synthesized cells                         123,433             123,882
placed cell area                          15,079.4 um2        15,128.8 um2
wire length                               389,214 um          391,294 um
global route setup WNS, hold WNS          not recorded        +1.3 ps, +14.9 ps
detailed route violations                 0                   0
========================================  ==================  ==================

Sign-off at commit 5fc6751 in full with ``--record`` at 4 threads (30:22)::

    setup/func/SS 0.026077 ns (at least 0), u_phase/u_divide/g_iteration[15].g_link.remainder_out[25]$_DFF_P_/QN to u_phase/u_divide/g_iteration[17].g_link.quotient_out
    hold/func/FF 0.003111 ns (at least 0), scan_in[0] to spare_00_flop_0/SI
    setup/shift/SS 2.0022 ns (at least 0), scan_en to u_rotate3/in_q[16]$_DFF_P_/SE
    drop/VSS 0.37843 % (at most 0.5), 2.65 mV at clkbuf_5_4__f_step_clk (20.628, 77.22)
    SIGNOFF PASS asp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ==================  ==================
figure                                     r29                 r32
=========================================  ==================  ==================
setup slack at SS, func                    +25.3 ps            +26.1 ps
setup slack at SS, shift                   +1,807 ps           +2,002 ps
hold slack at FF, both modes               +8.2 ps             +3.1 ps
timed endpoints                            38,092              38,122
static IR drop                             0.364%              0.378%
clock slew at TT / port skew               30.5 / 30.5 ps      29.2 / 42.4 ps
power at TT                                74.0 mW             73.9 mW
=========================================  ==================  ==================

The worst hold path is now the scan input to the first spare flip-flop of chain 0, a port
path whose budget the top meets with its own register beside the pin. Flat timing of the
two levels together has not been run on this lane (it needs a routed top).

==============================  =============================================
own script on r32's database    result
==============================  =============================================
scan flush                      5 passed (4 chains, 7,577 scan flip-flops)
four-state                      2 passed
floorplan and scan check        PASS (utilization 58.2%, spares 2.41% of cell area)
SLVT share                      0.11% of cells, 0.17% of cell area
spare coverage                  10 passed, farthest point 22.3 um (flop)
==============================  =============================================
