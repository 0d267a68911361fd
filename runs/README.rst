Runs
====

Each row is one build of a level, with the commit whose files made it. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, from placement
parasitics unless the stage says otherwise. Hold, overflow and DRC count are filled in from
the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - r01
     - c784467
     - asp_lane
     - quick synthesis (Yosys, booth, ABC at 1 ns, RVT SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 50,717
     - 6,924
     - :doc:`r01_first_synthesis`
   * - r02
     - 4602c3e
     - asp_lane
     - placement (3_place)
     - -117
     - -5.0
     - not run
     - not run
     - not run
     - 128,654
     - 14,625
     - :doc:`r02_lane_placement`
   * - r03
     - 4602c3e
     - asp_top
     - placement (3_place)
     - -457
     - -112.7
     - not run
     - not run
     - not run
     - 53,711
     - 7,457
     - :doc:`r03_top_placement`
   * - r04
     - 510bce0
     - asp_lane
     - placement, scratch run
     - +19.7
     - 0
     - not run
     - not run
     - not run
     - n/a
     - 16,237 (design area)
     - :doc:`r04_lane_timing_fixes`
   * - r05
     - e425374
     - asp_top
     - placement (3_place)
     - -179.9
     - -6.0
     - not run
     - not run
     - not run
     - 54,121
     - 7,522
     - :doc:`r05_top_advance`
   * - r06
     - d2b1ed0
     - asp_top
     - placement (3_place)
     - -200.5
     - -4.9
     - not run
     - not run
     - not run
     - 54,890
     - 7,583
     - :doc:`r06_top_queue`
   * - r07
     - c6d50ea
     - asp_lane
     - global route (5_1_grt), flow's figures after repair
     - +0.8
     - 0
     - +10.0 (flow's margin)
     - 0
     - not run
     - 129,865 (placed instances)
     - 16,406 (at the tree)
     - :doc:`r07_lane_tree`
   * - r08
     - 724d8a4
     - asp_top
     - placement (3_place)
     - -258.0
     - -8.6
     - not run
     - not run
     - not run
     - 54,900
     - 7,641
     - :doc:`r08_top_onehot`
   * - r09
     - a3de196
     - asp_top
     - placement, then a clock tree stopped in hold repair
     - -126.1
     - -0.44
     - -186.9 after the tree (stopped)
     - not run
     - not run
     - 54,885
     - 7,626
     - :doc:`r09_top_tree`
   * - r10
     - c6d50ea
     - asp_lane
     - routed and extracted, GDS, full sign-off run (FAIL)
     - +31.0 (sign-off, SS)
     - 0
     - +4.7 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc pass
     - 120,290 (logic, synthesized)
     - 14,931
     - :doc:`r10_lane_route`
   * - r10
     - 22b3d24
     - asp_top
     - placement (3_place)
     - -41.8
     - -0.18
     - not run
     - not run
     - not run
     - 54,793
     - 7,628
     - :doc:`r10_lane_route`
   * - r11
     - a7592dc
     - asp_lane
     - routed and extracted, GDS, full sign-off run (FAIL: size, ir, electrical)
     - +19.3 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc pass
     - 120,272 (logic, synthesized)
     - 14,942
     - :doc:`r11_lane_rebuild`
   * - r12
     - a7592dc
     - asp_top
     - clock tree, global route stopped in congestion iterations
     - -112.7 (after the tree)
     - -12.7
     - +10 (flow, after 11,097 hold buffers)
     - 92,624
     - not run
     - 55,026 (placed, before the tree)
     - 7,688 (placed)
     - :doc:`r12_top_trunk`
   * - r13
     - 76dc3bb
     - asp_top
     - clock tree, diagnostic global route (3 congestion iterations)
     - +3.9 (placement); -94.1 (after the tree)
     - 0 (placement); -9.0
     - +10 (flow, after 11,725 hold buffers)
     - 95,932
     - not run
     - placed with 40 pin scan flip-flops
     - not measured
     - :doc:`r13_top_band`
   * - r14
     - 2541f31
     - asp_lane
     - GDS (6_final), new outline 120.96 x 244.62 um
     - -246.3 (placement); -283 (after the tree)
     - -1,034 (placement); -8.5
     - met after global route repair (flow)
     - 0
     - 0 (router)
     - not measured
     - not measured
     - :doc:`r14_band`
   * - r14
     - 2541f31
     - asp_top
     - global route, band of 125.8 um
     - -43.15 (after global route repair)
     - -452
     - -10.8 (flow, ``scan_head_12`` scan input)
     - 0
     - not run
     - not measured
     - not measured
     - :doc:`r14_band`
   * - r15
     - 43d545d
     - asp_lane
     - ``signoff run`` in full on the routed lane (6_final)
     - +27.7 (sign-off, SS)
     - 0
     - +1.9 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc``)
     - 120,270 logic (sign-off ``size``)
     - 14,940.5
     - :doc:`r15_lane_signoff_top_route`
   * - r15
     - 43d545d
     - asp_top
     - finish report (6_final database), detailed route with 0 violations
     - -44.64 (flow final report, extracted; -9.53 after global route repair)
     - -0.334
     - -80.79 (flow final report, ``scan_tail_2`` from lane 0)
     - 0
     - 0 (router)
     - 72,344 standard cells
     - 9,242 (standard cells)
     - :doc:`r15_lane_signoff_top_route`
   * - r16
     - 43d545d
     - asp_top
     - ``signoff run`` in five parts on r15's routed top (6_final); ``drc`` not finished
     - -44.6 (sign-off, SS; flat with the routed lanes -70.9)
     - -0.317
     - -80.8 (sign-off, SS), -50.7 (FF); flat -101.7
     - 0
     - 0 (sign-off ``routing``)
     - 49,917 logic (sign-off ``size``)
     - 9,242 (standard cells)
     - :doc:`r16_top_signoff`
   * - r16
     - 97d87a0
     - asp_top
     - rebuild from synthesis with the routed lane's views; global route, detailed route (12 threads, 1 h 51 min, 835,263 um)
     - -169.98 (global route, after its repair)
     - -6.62
     - -7.38 (global route, 8 endpoints)
     - 0
     - 0 after the router's sixth pass (29,711 after its first)
     - 69,201 placed cells at global route
     - not measured
     - :doc:`r16_top_signoff`
   * - r17
     - 97d87a0
     - asp_top
     - r16 to GDS from its detailed route, without the post-route repair; ``signoff run`` in five parts, ``drc`` left out
     - -164.0 (sign-off, SS)
     - -6.685
     - -14.7 (sign-off, SS), -25.9 (FF)
     - 0
     - 0 (sign-off ``routing``)
     - 73,887 placed cells (sign-off ``placement``)
     - 9,376 (standard cells)
     - :doc:`r17_top_rebuild_signoff`
   * - r18
     - 4164a87
     - asp_top
     - r16's detailed route through the post-route repair (hold mend, no dont_use list; 857 cells added, 18,835 nets rerouted in 1 h 56 min at 12 threads) and M8 straps, to GDS; ``signoff run`` in six parts, ``drc`` included
     - -223.6 (sign-off, SS)
     - -5.502
     - passes at SS, -11.7 (FF)
     - 0
     - 0 (router); sign-off ``drc`` passes (403 of 2,014 windows)
     - 73,887 placed cells before the repair, 857 added
     - not measured
     - :doc:`r18_top_post_route_repair`
   * - r19
     - d3614b3
     - asp_lane
     - rebuild from synthesis on a new machine (8 threads, 76 min) and ``signoff run`` in full
     - +35.1 (sign-off, SS)
     - 0
     - +1.5 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc``, 65 of 325 windows)
     - 120,272 logic (sign-off ``size``)
     - 14,940.0
     - :doc:`r19_lane_rebuild`
   * - r20
     - d3614b3
     - asp_top
     - trial on the placed lane's views, to the clock tree (scratch, 6 threads); tree hooks tried on its placement
     - +20 (placement, scan enable held low)
     - 0
     - not run
     - not run
     - not run
     - not measured
     - not measured
     - :doc:`r20_top_tree_trial`
   * - r21
     - 32c82f8
     - asp_top
     - rebuild from synthesis on r19's routed lane, through the tree (run twice) and global route (8 threads); detailed route not started
     - -24.89 (global route, after the hook's repair)
     - -0.082
     - +4.11 (global route)
     - 0
     - not run
     - 73,684 placed cells at global route
     - not measured
     - :doc:`r21_top_rebuild`
   * - r22
     - 32c82f8
     - asp_top
     - r21's global route through detailed route (12 threads, 53 min) and finish, without the post-route repair; sign-off in parts
     - -16.2 (sign-off, SS)
     - -0.042
     - -20.8 (sign-off, FF)
     - 0
     - 0 (route); sign-off ``drc`` passes, 403 of 2,014 windows
     - 73,684 placed
     - 9,402.6
     - :doc:`r22_top_route`
   * - r23
     - 56d65ec
     - asp_top
     - post-route repair of r22 with clock repeaters, full route again (8 threads, 82 min), finish; sign-off in parts
     - +14.7 (sign-off, SS)
     - 0
     - -15.8 (sign-off, FF)
     - 0
     - 0 (route); sign-off ``drc`` passes, 403 of 2,014 windows
     - 74,222 standard cells
     - 9,446
     - :doc:`r23_top_post_route_repair`
   * - r24
     - 855db56
     - asp_lane
     - grid trial on r19's routed lane (IR drop only), then the lane with wide SRAM straps to global route (3 threads)
     - +2.56 (global route)
     - 0
     - not run
     - 0
     - not run
     - not measured
     - not measured
     - :doc:`r24_lane_sram_straps`
   * - r25
     - 3384a71
     - asp_lane
     - rebuild from synthesis with the wide SRAM straps and 15 ps hold margin (8 threads, 105 min), ``signoff run`` in full with ``--record``: SIGNOFF PASS
     - +25.3 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc``)
     - 120,272 logic (sign-off ``size``)
     - 15,079.4
     - :doc:`r25_lane_rebuild`
   * - r26
     - 4c6e753
     - asp_lane
     - rebuild on a new machine from synthesis (8 threads, 111 min), ``signoff run`` in full with ``--record``: SIGNOFF PASS, every figure equal to r25's
     - +25.3 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc``)
     - 120,272 logic (sign-off ``size``)
     - 15,079.4
     - :doc:`r26_lane_rebuild`
   * - r27
     - 4c6e753
     - asp_top
     - rebuild from synthesis on r26's lane views to global route (8 threads, 140 min), port hook on 795 registers, SRAM inputs held to 35 ps at global route; detailed route stopped in its fourth iteration (5,821 violations after the third)
     - -35.52 (global route)
     - -0.154
     - +2.37 (global route)
     - 0
     - not run
     - 52,817 synthesized (sign-off ``size``)
     - not measured
     - :doc:`r27_top_rebuild`
   * - r28
     - 4c6e753
     - asp_lane (respin)
     - ``respin_lane.tcl`` on r26's routed lane: 29 nets over 14 spares, no cell added or moved; ``signoff run`` in full on ``asp_lane_respin`` with ``--record``: SIGNOFF PASS, frozen and equiv included
     - +26.0 (sign-off, SS)
     - 0
     - +7.1 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc``)
     - 131,801 placed, as in the base
     - 15,079.4
     - :doc:`r28_lane_respin`
   * - r29
     - 13edf76
     - asp_lane
     - GDS, rebuilt on a new machine; ``signoff run`` in full with ``--record`` at 21a6de9, with ``scan_en`` timed in the shift mode: SIGNOFF PASS
     - +25.3 (sign-off, SS); shift +1,807
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc``)
     - 120,272 logic (sign-off ``size``)
     - 15,079.4
     - :doc:`r29_lane_shift_scan_en`
   * - r30
     - 9b96a5e
     - asp_lane (respin)
     - ``respin_lane.tcl`` on r29's routed lane: 29 nets over 14 spares, no cell added or moved; ``signoff run`` in full on ``asp_lane_respin`` with ``--record``: SIGNOFF PASS, ``scan_en`` timed in the shift mode; XOR of 36 layers clean
     - +26.0 (sign-off, SS); shift +1,806.7
     - 0
     - +7.1 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc``)
     - 131,801 placed, as in the base
     - 15,079.4
     - :doc:`r30_lane_respin`
   * - r31
     - 63bf825
     - asp_top
     - global route, on the mended RTL and r29's lane views, the stage's own repair left to the hook
     - -13.85 (global route)
     - -0.021
     - -22.37 (global route)
     - 0
     - not run
     - 52,471 synthesized
     - not measured
     - :doc:`r31_top_mended_rtl`
   * - r32
     - 6e3d0d5
     - asp_lane
     - signed off (6_final), 34-bit ``coef_c`` and evanescent bins zeroed
     - +26.1 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0
     - 132,261
     - 15,128.8
     - :doc:`r32_lane_wide_coef_c`
   * - r33
     - 5fc6751, 687dff4
     - asp_top
     - sign-off run (6_final) on the changed RTL and r32's lane, after one post-route repair round and flavor swaps; not signed off (``scan_en`` in the shift mode, hold at FF, port skew, one clock pin's slew, IR drop on VSS 2.5006%, gatesim of the synthesized netlist, drc M4.W.3 on the lane's vias)
     - +10.4 (sign-off, func); -3,104 (shift, ``scan_en``)
     - 0 (func)
     - -4.3 (sign-off, FF)
     - 0
     - 2,764 (M4.W.3, on the lane's vias)
     - 52,457 synthesized
     - 9,493
     - :doc:`r33_top_rebuild`
   * - r34
     - 5fc6751
     - asp_lane respin
     - signed off, XOR clean, on r32's routed lane
     - +26.1 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0
     - 132,261
     - 15,128.8
     - :doc:`r34_lane_respin`
   * - r35
     - b835a89
     - asp_top respin
     - respin on r33's routed top (74 spares, 141 nets routed again), XOR of 36 layers below M1 clean; not signed off (the base's misses, and lane 3's saturation clear by 9.6 ps at SS)
     - -9.6 (sign-off, func); -3,106 (shift, ``scan_en``)
     - -0.010 (func)
     - -4.2 (sign-off, FF)
     - 0
     - 123 (router, kept wires)
     - 52,457 synthesized (base)
     - 9,493 (base)
     - :doc:`r35_top_respin`
