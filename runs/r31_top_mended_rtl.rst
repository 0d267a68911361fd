r31: the top laid out again on its mended RTL, to global route
===============================================================

The top's RTL changed after r27 (the frame_sync sampling, the settings lock, the registered
resets of the register handshake and the band limit derivation, commit 63bf825), so the
top was built again from synthesis on r29's routed lane views, at 8 threads with ``make
VIEW_SOURCE=6_final top-grt`` (83:43 wall). Global route now leaves its own repair to the
hook (commit 8810d76, ``SKIP_INCREMENTAL_REPAIR``), because in r27 that repair spent 57 of
the stage's 87 minutes on one scan input.

Synthesis gives 52,471 cells (r27: 52,817). Placement took 24:30, its global placement
22:51 of it. The tree hook found 11 of 796 port registers more than 50 ps from the mean
after its four rounds (r27: 1 of 795) and put 15 clock repeaters on 6 nets. The tree
stage's hold repair inserted 6,276 buffers (r27: 12,068).

Global route took 37:46 with 0 overflow (907,026 um before the hook's incremental route).
The hook repaired slew (688 buffers) and setup (-131.0 ps to +20.7 ps on its own count),
mended hold for six rounds (2,928 buffers) and buffered the SRAM inputs (1,205 buffers),
and then read::

    [INFO FLW-0783] Hold mend round 5: 478 pins.
    [INFO FLW-0784] Hold mend inserted 2928 buffers.
    [INFO FLW-0787] SRAM hold mend inserted 1205 buffers.
    worst slack max -13.85
    worst slack min -22.37
    tns max -21.2

==================================  ==================  ==================
figure (top, global route)          r27                 r31
==================================  ==================  ==================
synthesized cells                   52,817              52,471
port registers over 50 ps (tree)    1 of 795            11 of 796
hold buffers of the tree stage      12,068              6,276
overflow                            0                   0
worst setup, SS, after the hook     -35.52 ps           -13.85 ps
setup TNS after the hook            -154.1 ps           -21.2 ps
worst hold, after the hook          +2.37 ps            -22.37 ps
stage time of global route          87 min              38 min
==================================  ==================  ==================

Leaving the stage's repair to the hook saved 49 minutes and 14 ps of setup, but the hook's
hold mend, one buffer a pin and a round for at most 500 endpoints, still had 478 pins short
after its six rounds, so hold after the stage reads -22.37 ps. The next build should give
the hook one bounded ``repair_timing -hold`` before the mend.

The slew report after the hook shows two causes to fix before the detailed route. The net
``clknet_1_0_2_clk_regs``, a BUFx8 driving 10 leaf buffers of clk over 168 x 102 um of the
band's west half, reaches 480 to 542 ps at the leaf buffers' inputs on the estimate, and the
hook's ``repair_design`` leaves clock nets alone. The signal net ``net13959``, from a BUFx12f
slew buffer to 3 loads across 169 um of the band, reaches 579 ps::

    place12555/A                          320.0  579.0 -259.0 (VIOLATED)
    clkbuf_leaf_34_clk_regs/A             320.0  541.7 -221.7 (VIOLATED)

Three more tries of the global-route stage, each from r31's clock-tree database, were made
on those causes and none is kept, so the flow stands as it built r31:

- The hook's ``asp_clock_repeaters`` before its repair, as the post-route repair runs it,
  found ``clknet_1_0_2_clk_regs`` at 541.7 ps and put 11 repeaters on 2 nets, and then
  ``repair_design`` stopped with EST-0104 (inconsistent parasitics state). The repeaters
  are made in the database, outside the resizer.
- Legalizing and routing the repeaters' nets incrementally and estimating again before the
  repair stopped with the same EST-0104.
- With the repeaters after the hold mends and the mend reading 5,000 ends a round instead
  of 500, the mend's first round found 2,517 short pins and took about 20 minutes, so the
  six rounds could not end before the end of the working day, and the run was stopped.

The next try should mend the GRT hold misses with a bounded ``repair_timing -hold``, which
sizes and buffers in one pass, and make the clock repeaters through the resizer (or leave
them to the post-route repair, which reads extracted parasitics).

Not run on r31: the detailed route, the post-route repair, the finish, the top's sign-off
(so ``scan_en``'s timing in the shift mode at the top is not yet judged), the flat timing,
the scan flush of the top, the top's own checks and the top's respin. None fit in the
working day after the lane's rebuild, sign-off and respin.
