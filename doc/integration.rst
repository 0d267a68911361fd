Integration notes
=================

Zvolen-ASP is delivered as one hard macro, ``asp_top``, of 521.694 x 372.6 um in ASAP7. It
holds four placements of the hardened lane ``asp_lane`` (120.96 x 244.62 um), whose
abstract and timing models you receive too. The block ships in two revisions, the base and
a metal-only respin, with the same outline, pins and cell placement. This page tells you
what you get, how to connect it, and what is still open.

Deliverables
------------

``make handoff`` builds both levels of both revisions and collects the views under
``build/handoff/``. It fails when any file below is missing, and when a respin file is older
than the base it was made from.

=====================  ===========================================================================
folder or file         contents
=====================  ===========================================================================
``asp_top/``           base top: ``6_final.gds``, ``6_final.v``, ``6_final.spef``, ``6_final.sdc``,
                       ``asp_top.lef``, ``asp_top_{slow,typical,fast}.lib``, ``asp_top.sdc``,
                       ``asp_top_shift.sdc``
``asp_lane/``          base lane: ``6_final.gds``, ``6_final.v``, ``6_final.spef``, ``6_final.sdc``,
                       ``asp_lane.lef``, ``asp_lane_{slow,typical,fast}.lib``, ``asp_lane.sdc``,
                       ``asp_lane_shift.sdc``
``asp_top_respin/``    respin top: GDS, netlist, SPEF and the two mode constraints
``asp_lane_respin/``   respin lane: GDS, netlist, SPEF, LEF, the three Liberty views and the two
                       mode constraints
``*_spares.csv``       spare-cell map of each level, with the spares that the respin uses
``*_xor.rpt``          XOR of every layer below M1 between the base and respin GDS of each level
=====================  ===========================================================================

The top's GDS contains the lane's layout, so you need no separate lane GDS to stream out
the block. The SRAM macros are abstracts in the kit and have no layout in either GDS.

Pins
----

Signal pins sit on the south edge (M5, 0.72 um pitch) and the west edge (M4, 0.264 um
pitch), at the die boundary. Each group below is placed in the order shown, buses from
bit 0, with a gap of four pitches between groups. The south edge follows the frame-memory
bridge's port list, running from east to west.

=====  ==============================================================  =====================
edge   group, in order                                                 x or y (um)
=====  ==============================================================  =====================
south  ``clk``, ``rst_n``, ``hclk``, ``hresetn``                       x 519.708 to 517.548
south  ``fmr_req_valid``, ``fmr_req_ready``, ``fmr_req_addr[0:23]``,   x 513.948 to 495.228
       ``fmr_rsp_valid``
south  ``fmr_rsp_data[0:255]``                                         x 491.628 to 308.028
south  ``fmw_valid``, ``fmw_ready``, ``fmw_addr[0:23]``                x 304.428 to 286.428
south  ``fmw_data[0:255]``                                             x 282.828 to 99.228
south  ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,          x 95.628 to 29.388
       ``hburst``, ``hprot``, ``hwdata``, ``hready``, ``hreadyout``,
       ``hresp``, ``hrdata``
west   ``frame_sync``, ``done``                                        y 1.98 and 4.62
west   ``scan_en``, ``scan_in[0:19]``, ``scan_out[0:19]``              y 17.82 to 123.42
=====  ==============================================================  =====================

The pin scripts are ``flow/scripts/asp_top_pins.tcl`` and ``flow/scripts/asp_lane_pins.tcl``,
and the LEF of each level gives the exact shapes. The lane's pins are all on its south edge
(M5, 0.528 um pitch), from west to east: the input stream with ``row_index``, ``clk`` and
``rst_n``, the static controls, the output stream, ``spare_in`` and ``spare_out``, and the
scan ports. The lanes stand at x 1.104, 133.92, 266.736 and 399.552 um, y 126.9 um, all R0,
as ``lane[0].u_lane`` to ``lane[3].u_lane``.

Clocks and resets
-----------------

===========  ======  =====================  ===========  ===================================
port         kind    functional mode        shift mode   notes
===========  ======  =====================  ===========  ===================================
``clk``      clock   1.0 ns                 10 ns        lanes, datapath, sequencer
``hclk``     clock   2.5 ns, asynchronous   10 ns        AHB-Lite slave only
``rst_n``    reset   active low             held high    asynchronous at the pin, clk domain
``hresetn``  reset   active low             held high    asynchronous at the pin, hclk domain
===========  ======  =====================  ===========  ===================================

Each reset is synchronized inside the block, so you may assert and release it at any time.
What a reset of one domain alone does is given in :doc:`interface`, section "Resets". The
constraints count each port budget from the mean clock arrival at the block's own
registers, so clock your registers that face the block at that arrival. The Liberty views
give it as the clock pins' insertion delay.

Power
-----

The top has one ``VDD`` and one ``VSS`` pin, each the set of M9 straps over the whole die.
Feed every strap, with feed points at most 40 um apart along it. The points that the IR
analysis assumes are listed in ``signoff/asp_top.sources.toml`` (VDD straps at x 7.16 um
and every 21.6 um after, VSS at x 5.08 um and every 21.6 um after). Each lane has ``VDD``
and ``VSS`` on its M6 straps, which the top's grid connects.

The static IR drop limit of 3% is shared between the levels because their drops add. A
lane's cells see the top's drop at the lane's M6 pins plus the lane's own drop behind them.

=====  =====  =================  ================================  ================================
level  share  measured from      load                              last figures (run)
=====  =====  =================  ================================  ================================
lane   0.5%   its M6 pins        its cells, each SRAM at 2 mW      0.378% (r32)
top    2.5%   the M9 feeds       its cells and SRAMs, and each     1.20% VDD, 2.5006% VSS in the
                                 lane's power from its own run     band under the SRAM row (r33)
                                 drawn at the lane's M6 pins
=====  =====  =================  ================================  ================================

Any drop of your grid before the M9 feed points comes on top of these. Powers are estimates,
since each SRAM counts a fixed 2 mW.

Timing models
-------------

The Liberty views are written by ``flow/scripts/level_views.tcl`` from the routed database
of each level, with its extracted parasitics and propagated clock, one corner at a time.

============  =========================  ============================================
view          conditions                 use
============  =========================  ============================================
``slow``      SS, 0.63 V, 100 C          setup and hold, with the constraints' 5% OCV
``fast``      FF, 0.77 V, 0 C            hold
``typical``   TT, 0.70 V, 25 C           power analysis
============  =========================  ============================================

Every figure from these views is an estimate. The kit's SRAM views are characterized at the
typical corner only, so the slow and fast views read the same SRAM timing, which the
constraints derate by a further 10% either way. The kit's extraction rules hold a single RC
corner, so each level has one SPEF, and it serves all three timing corners.

The constraints come in one file a mode, ``asp_top.sdc`` (func) and ``asp_top_shift.sdc``
(shift), and the same for the lane. They take each port budget from the level's mean clock
arrival through the procedure ``at_mean_arrival``, which they source from the ``signoff``
installation. If your timer lacks that file, replace the procedure's result with the mean
register clock arrival of your own analysis. ``6_final.sdc`` is the functional constraint
set as the flow wrote it for the routed database.

Scan
----

There are 20 chains, all shifted at 100 MHz with ``scan_en`` high. Chains 0 to 15 pass
through the lanes, chains ``4k`` to ``4k + 3`` through lane ``k``, and every chain starts
and ends at a scan flip-flop beside its pin. ``scan_en`` must settle within 5 ns of the
clock edge, half the shift period, which the shift constraints of both levels time to every
scan flip-flop and clock-gate test enable. The counts below are those of the routed
databases of run r33 and move with each rebuild.

===========  =======  =========================================================
chains       clock    scan flip-flops
===========  =======  =========================================================
0 to 15      clk      2 at the top and one lane chain of 1,894 or 1,895
16 to 18     clk      3,309 each
19           hclk     125
===========  =======  =========================================================

That makes 40,392 scan flip-flops in all. Spare flip-flops are part of the chains, and the
spare map gives each one's chain and position, so you can check that a respin keeps every
chain's length and order.

Revisions
---------

The respin changes only wiring from M1 up. The XOR report of each level shows that every
layer below M1 is the same as in the base, and the spare map names each spare cell that the
respin wires in.

======================  ===================================  ===================================
item                    base                                 respin
======================  ===================================  ===================================
read credits            16                                   24
SATURATION (0x0F0)      reads 0                              sticky flag of each lane, W1C;
                                                             bit 31 reads 1
lane ``spare_in[0]``    registered, not read                 clears the lane's flag
lane ``spare_out[0]``   registered, low                      the lane's flag
pins, outline, power    as above                             the same
cells below M1          as placed                            the same, see the XOR reports
======================  ===================================  ===================================

The register and its timing are given in :doc:`interface`, section "Respin". ID reads the
same in both revisions, so software reads SATURATION bit 31 to tell them apart.

Open items
----------

The block is not signed off. Each open item stands in ``signoff/pending`` with its figure
and run, and the README's table of targets gives the latest figures. In short:

- The lane signs off in both revisions (runs r32 and r34), with the 34-bit ``coef_c`` and
  ``scan_en`` timed in the shift mode.
- The top (run r33) misses ``scan_en`` in the shift mode by 3.1 ns at SS, so until it is
  rebuffered you must drive ``scan_en`` within 1.9 ns of the shift clock's edge, where the
  specification allows 5 ns. It also misses hold at FF by 4.3 ps on three scan paths,
  port skew at SS on 20 of 692 registers (73.1 ps) and the clock slew of one spare
  flip-flop at TT (68.8 ps). Flat timing with the lanes shows the same misses.
- At power-up, ``hreadyout`` can be low at the third ``hclk`` edge of the reset, one edge
  later than the interface states, when the AHB slave's early-phase flip-flops power up
  set. Hold ``hresetn`` low over at least four edges and do not sample the slave before
  the fourth.
- The top respin (run r35) carries the base's misses, and lane 3's saturation clear misses
  setup by 9.6 ps at SS inside the block. Its XOR of every layer below M1 is clean.
- The hand-off views of both revisions are built from these layouts by ``make handoff``.
