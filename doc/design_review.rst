Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and a second time later by reading alone. Each finding below is a failing case
that the review worked through, the fix that the specification now carries, and the test
or run that covers it. A serious finding is covered by a test or run that fails if the fix
is missing. Runs named ``top:NAME`` are runs of the top bench (``+test=NAME``), and
``lane:NAME`` cases of the lane bench (``+case=NAME``, alone or in a list).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - One field region for all colors: the first step of color 1 overwrote color 0's
       finished hologram, so a frame kept only its last color.
     - A field base register for each color (FIELD0 to FIELD2), used by phase A's reads
       and phase D's writes.
     - Long regression ``top:frame3`` (steps 3, 7 and 11, each color's field checked after
       ``done``); outside the sign-off bench because it runs 3.75 million cycles.
   * - R2
     - serious
     - The band limit only zeroed evanescent bins, which needs a pitch under 0.71
       wavelengths, so it never acted and about 70% of the bins carried an aliased chirp.
     - The top derives ``k_limit`` from DZ each step and the lane zeroes every bin with
       ``abs(k1)`` or ``abs(k2)`` above it.
     - ``lane:rot_dz50`` and ``lane:rot_dz10``, rows at ``k_limit`` and ``k_limit + 1``
       against the model; ``top:workload`` checks phase B's output.
   * - R3
     - serious
     - Corner-turn returns arrived one a cycle into four banks that take half a beat a
       cycle, and the return has no ready, so beats were lost.
     - Each tile spreads over all eight banks, sample (r, c) in bank (r + c) mod 8, so a
       row or column beat takes one cycle; returns come before the drain.
     - ``top:traffic`` (latency 16 then 1 during the part of CT1 that runs alone).
   * - R4
     - serious
     - With ``fmr_rsp_valid`` registered the credit loop took 18 cycles and the step lost
       most of its margin.
     - ``fmr_rsp_valid`` feeds the credit logic from its pin, a loop of 17 cycles at latency
       16.
     - ``top:workload`` prints ``step_cycles`` at latency 16 (goal at most 1,350,000); the
       placed timing report of the path from ``fmr_rsp_valid`` to ``fmr_req_valid``.
   * - R5
     - serious
     - A return in a staging read cycle took the single port, the staging read slipped and
       all lanes stalled.
     - A return always takes the staging port, and a staging read that meets it waits.
       Lane requests alternate between lanes, but with random latency a layer return
       and then a field return can still reach one lane in consecutive cycles. The
       staging therefore reads its next beat while four field samples or six layer
       pixels are still left in its registers, which absorbs two cycles, so no lane
       stalls. This replaces the plan's skid register and saves about 1,300 cells.
     - ``top:workload`` cycle count at latency 16; ``top:hclk_reset`` requires each lane
       to write a beat of P exactly every 8 cycles in phase A under latency bursts;
       ``top:random_pace`` fails on any gap in the lanes' writes of P under random
       latency 1 to 16. With one cycle of slack it counted 32 gaps (eight stalls) in 256
       rows; with two it counts none in 256 rows (sign-off bench) and in 1,024 rows.
   * - R6
     - serious
     - The row index was sampled at ``in_first`` but the row leaves about 1,050 steps later,
       and indices were read unsigned.
     - The row index travels with its row; bit-reversed positions are read as two's
       complement.
     - ``lane:rot_dz50``, ``lane:rot_dz10`` and ``lane:inv_rows`` (changing row indices,
       bin by bin); ``top:traffic`` checks 192 rows of Q after B under write stalls, the
       last 128 with ``fmw_ready`` random, so that the lane feed stops with the first sample
       of a row and its row index in its registers.
   * - R7
     - minor
     - ``A * sqrt(1 - B K)`` with ``A`` near 10^5 needed a 25-bit root and a 43-bit ``B``.
     - ``frac(A) - frac(C K / (1 + sqrt(1 - B K)))`` with ``C = A B``.
     - The model's phase accuracy check (``make model-check``) and the lane rotation cases,
       including ``lane:rot_divide``, whose large ``coef_c`` brings every quotient bit
       into the phase.
   * - R8
     - serious
     - After a short clk reset, reads accepted before it still returned and filled new
       slots with old data, or a fixed drop window dropped a new read.
     - For 20 cycles after a clk reset the engine issues nothing and drops every return; a
       frame_sync in that window waits.
     - ``top:clk_reset_16`` and ``top:clk_reset_1``; ``top:traffic`` resets clk while the
       corner turn hands one tile row to the next.
   * - R9
     - serious
     - An AHB write during a clk reset was accepted while the logic behind it was in reset.
     - hclk sees ``rst_n`` through its own synchronizer; new and waiting transfers get
       ERROR.
     - ``top:clk_reset_16`` and ``top:clk_reset_1`` (accesses during the reset and in the
       first hclk cycle after).
   * - R10
     - serious
     - A trailing corner turn could read rows that the lanes had not written yet, for
       example while ``fmw_ready`` was low.
     - A tile row starts only after every write to it has been accepted. Each lane writes
       its rows in order, so the sequencer counts accepted beats per lane: tile row ``t``
       is complete when every lane has ``1024 * (t + 1)`` accepted beats in the pass.
     - ``top:traffic`` (``fmw_ready`` low for 600-cycle stretches during A, then latency
       bursts in the rest of CT1, with P and Q checked in full).
   * - R11
     - minor
     - An hclk reset during a handshake cleared the holding registers while the clk side
       sampled them.
     - The holding registers have no reset and load only while request and acknowledge
       are low.
     - ``top:hclk_reset``.
   * - R12
     - minor
     - Beside a macro column the nearest spare cluster was over 25 um away for some types.
     - Clusters at most 26 um apart along macro edges; coverage measured per type on the
       placed spares.
     - ``scripts/spare_coverage.py`` on both levels: the routed lane has every point within
       22.1 um of each type (run r11), the placed top within 23.4 um (run r10).
   * - R13
     - minor
     - Synthesis would merge the saturation clamp and fold the reserved address decode, so
       the respin would have to rebuild them from spare gates.
     - Kept nets ``sat_event`` in the lane and ``reserved_read`` / ``reserved_write`` at
       the top.
     - ``respin_lane.tcl`` found ``sat_event`` on r26's routed lane and built the flag on
       it, and the lane respin's sign-off proves the respun netlist equal to the patched
       RTL, synthesized (``equiv`` PASS, run r28). The top's respin, which uses the
       reserved decode, needs a routed top and has not run.
   * - R14
     - serious
     - A 48 um band had no room for the strip of pin registers and buffers, and three
       256-bit buses crossed a staging macro on M6 alone.
     - A band of about 62 um with a 15 um strip of cells along the pins.
     - Placement and global route of the top without overflow; the floorplan check script.
   * - R15
     - serious
     - The spare lane ports carried no timed path, so hold repair never saw them, and the
       respin could add no cell.
     - Each spare port is a registered path in the base with a flip-flop beside the pin on
       each side. The flip-flop whose output has no load in the base (``spare_in_q`` in
       the lane, ``spare_out_q`` at the top) is kept through the floorplan's dead-logic
       removal, which deleted it in the first placements, and then joins a scan chain.
     - Base timing at both corners, and ``scripts/flat_timing.py`` at FF, which lists the
       register pair of every spare port.
   * - R16
     - minor
     - The top's mesh would drop 2.1 to 4.4% against a 2.0% share.
     - Shares of 0.5% in the lane and 2.5% at the top, fed at M9 strap segments at most
       40 um apart.
     - The ir check of both levels. The top's feed points are generated by
       ``scripts/power_sources.py``. The lane drops 1.19% on VDD and 0.96% on VSS (run
       r11), over its 0.5% share, at the register file on its west edge, so its grid needs
       more straps there. The top is not routed and not measured.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - The hclk view of the clk reset is asserted asynchronously, and the AHB state
       machine, not itself in reset, sampled it as data, so a bit could miss it or go
       metastable and give a one-cycle ERROR, a false OKAY or a hang.
     - Two more hclk flip-flops after the synchronizer before the AHB logic uses it;
       transfers accepted meanwhile wait and end with ERROR.
     - ``top:clk_reset_16`` and ``top:clk_reset_1``; the crossings check.
   * - S2
     - serious
     - Settings written during a frame applied from the next step, so a frame could mix
       two frames' settings.
     - Step settings are locked from the start of a frame until ``done``; a write to them
       gets ERROR and changes nothing.
     - ``top:workload`` (a write while busy) and ``top:regs``.
   * - S3
     - serious
     - A tied credit limit makes the comparator paths through its bit 3 constant, so base
       timing never sees paths that the 24-credit respin makes live.
     - The limit comes from kept flip-flops with tied D inputs, so every comparator path
       is timed and repaired in the base.
     - Credit-loop timing of the routed top at SS, every limit bit timed to 35
       endpoints (runs, r23 credit loop).
   * - S4
     - serious
     - A frame_sync before ``done`` had no defined result.
     - It is held once and starts the next frame after ``done``, and sets STATUS.late;
       further ones are ignored.
     - ``top:workload`` (second frame_sync while busy).
   * - S5
     - serious
     - The top's IR-drop analysis had no current for the four lanes.
     - Each lane counts at the top with its own run's power, drawn at its M6 pins, which
       is what sign-off does for a hardened block by default; the top's configuration
       states it.
     - The ir check of the top (first full run).

Review of the top's clock trunk
-------------------------------

The top's clock structure (the lanes' trunk, the delay ahead of the top's register tree
and the SRAM clock buffers, section Clock trees of the plan) was reviewed by reading alone,
with figures from small OpenSTA cases on the kit's libraries.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - serious
     - An input budget counts from a register's clock pin, and OpenSTA gives such a path
       no credit for the clock path that it shares with the capturing register, so every
       input loses 10% of the top's insertion delay to the 5% derates. The delay ahead of
       the register tree raises that insertion, and with it the loss (about 53 ps of the
       credit loop's 570 ps at 528 ps of insertion).
     - The input paths' figure in the timing budgets counts the loss. The delay buffers
       are no more than the lanes' alignment needs, and the lane trunk stays as short as
       the pins' order allows.
     - The top's slack check at SS and FF (first full run).
   * - T2
     - minor
     - A copy of a BUFx4f leaf driving an SRAM clock pin of 25 fF gives about 61 ps of
       clock slew at TT, over the 60 ps limit.
     - Every SRAM clock pin is driven by a BUFx8 on its leaf's input net.
     - The clocks check of both levels.
   * - T3
     - minor
     - The lanes' insertion delay was read as the mean of rising and falling clock tree
       paths (337.5 ps), but the registers take the rising edge (329.9 ps), so the top's
       registers were aligned 7.6 ps late.
     - Only the rising paths are averaged.
     - The trunk's log line of each top run (FLW-0784).

The review also raised two cases that the design already covers. The lanes' spare
flip-flops are on the free clock, not behind the step clock gate, so a respin flag can be
cleared while the lanes are idle. The clk reset that hclk sees comes from the ``rst_n`` pin
itself, which the constraints bound as an asynchronous input.

Review of the band's floorplan
------------------------------

The change of outline for the band's routes (wider and lower lanes, a band of 125.8 um,
section Floorplan of the plan) was reviewed by reading the requirements and the plan alone,
with the reviewer's own arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - serious
     - The plan claimed 1.9 times the band's tracks from its height alone. The SRAM row
       does not grow and leaves only M6 along the band over it, and the worst cut of r13
       (1,900 nets) was not shown to fit even so.
     - The tracks are counted per layer (about 2,000 before, about 5,800 after), and the
       outline is accepted only on a global route of the top without overflow. The band
       cut report (``report_band_cuts.tcl``) counts the nets across each cut.
     - The top's global route and its cut report (run r14).
   * - B2
     - minor
     - With channels of 11.7 um, a whole number of neither M5 pitches nor sites, the four
       copies of one lane master could not all have their pins on the top's M5 tracks.
     - The macro script puts every lane origin on a whole number of M5 pitches (channels of
       11.856 um). The lanes' south edge lies on a whole row (466 rows above the core's
       edge).
     - The floorplan check of the top, and detailed routing of the lane pins.
   * - B3
     - minor
     - The die's slivers beside and above the lanes, if rows, would be out of reach of any
       spare cluster.
     - The lanes fill the core to within 0.11 um on the east and stand on its north and
       west edges, so no sliver holds a row that a cell fits in.
     - The spare coverage script on the placed top.

Review of the respin
--------------------

The respin's specification (the interface specification, section "Respin"), its RTL
patches and its spare-cell scripts were reviewed by reading the requirements and the plan
alone, with delays taken from the kit's SS tables for INVx1, AO22x1, NOR2x1 and SDFHx1 and
the platform's wire values. The fixes are in the patches, the specification and
``respin_top.tcl``. The covering runs of V1 need a routed top, which the respin has not been
run on yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - serious
     - Lane 3's port registers lie about 400 to 460 um from the register block in the
       south-west corner. Over x1 spare inverters (about 2.3 ps/um at the best spacing) the
       flag path reads about -145 to -290 ps and the clear path -166 to -310 ps of setup at
       SS. These paths carried no load in the base, so its timing never saw them, and no
       cell may be resized in the respin.
     - A register on ``clk`` halfway along each lane's flag and clear path, a spare
       flip-flop in the layout, in the RTL patch for all four lanes. The flag timing is
       restated (a read sees an event from ``t + 4``, a clear takes effect at ``S + 4``).
       ``respin_top.tcl`` stops when either half of a path is longer than 300 um.
     - Respin bench runs ``top:flags``, ``top:flag_clk_reset`` and
       ``top:flag_hclk_reset`` with the new timing; setup of the ``saturation_*`` nets in
       the top respin's sign-off (not run yet).
   * - V2
     - minor
     - The specification said that ``fmr_req_valid`` is low in the cycle after the count
       reaches 24. At a latency of 23 a beat returns in that cycle, so the count stays at 24
       and valid never falls. A bench written from the sentence fails.
     - The sentence now holds only when no beat returns in that cycle, and the
       specification says that the credits first hold valid low at a latency of 24 (16 in
       the base).
     - Respin bench run ``top:credits``, at latencies 23 (no stop) and 24 (one stop every
       25 cycles).
   * - V3
     - minor
     - After ``hresetn`` alone, a read was said to return the flags as they stood before
       the reset. A clearing write whose request reached the clk side before the reset
       still takes effect, so that read can return the written bit clear.
     - The specification excludes flags cleared by a write that the reset cut short.
     - Respin bench run ``top:flag_hclk_reset``, with the reset half an hclk cycle before
       and after the write's request rises; the written bit may read either value.
   * - V4
     - minor
     - ID reads the same in both revisions and the base reads 0 at SATURATION, so software
       on a base part reports no saturation where the flags do not exist.
     - SATURATION bit 31 reads 1 in the respin (one spare AO22 at the top).
     - Respin bench run ``top:regs`` (reads bit 31 as 1); the base bench reads 0 there.

The review found no fault in the flag's set and clear in the same and adjacent cycles, in
each reset alone apart from V3, in the credits at latencies 1 and 16, in the polarity of the
scripts' gates through the QN-only spare flip-flops, or in the rule that no cell is added or
moved. It noted that ``sat_event`` and the reserved address decode drove nothing in the
base, so their arrival at SS should be read on the base databases before the respin runs.

Review of the top's RTL mends
-----------------------------

The mends of the top's RTL at commit 63bf825 (frame_sync sampling, the settings lock, the
registered resets of the register handshake and the band-limit derivation) were reviewed
against the plan and the interface specification, with cycle-by-cycle simulations of the
top RTL in Icarus. The derivation matched the specification on 4,839 vectors, and the
frame_sync cycles, the settings lock and each reset alone matched the specification's
tables. M1 and M2 lie in cases of meeting resets that the requirements leave free, so the
specification now states a limit and a free outcome for them. M6 and M7 were found after
the review and are mended.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix, or the reason for none
     - test or run that covers it
   * - M1
     - serious
     - A write's request is raised, and ``rst_n`` is low for 2 to 3 ns inside a long
       ``hresetn``. The register file leaves reset 3 to 4 ns after ``rst_n`` rises and
       takes the write before the slave, which sees the clk reset through its delayed
       view, drops the request, so PITCH reads the written value after both resets. With
       the pins not overlapping, the same lag can drop a waiting write that the clk-alone
       rules carry out.
     - No change of the design. Each such write was answered with ERROR or cut short by
       ``hresetn``, and every register must be programmed again after a clk reset. The
       interface, "Reset of both", states that a write whose handshake is under way when
       resets of both domains meet may or may not take effect.
     - The hclk reset run's reset of both domains, with both resets held over 8 hclk edges.
   * - M2
     - serious
     - ``hresetn`` is released, a write is sampled at the first edge after the release and
       caught, and ``hresetn`` falls again 0.3 ns later. ``hreadyout`` stays low for three
       edges while ``hresetn`` is low.
     - No change of the design. The case lies in the cycles that the interface gives for
       leaving the hclk reset, so the interface, "Resets", states a limit: once ``hresetn``
       has risen, it must stay high over at least four ``hclk`` edges.
     - None needed; the benches keep to the limit.
   * - M3
     - minor
     - WAVELENGTH 10240 (640 nm) and PITCH 6400 (400 nm) give ``k_limit`` 511, and 29,148
       evanescent bins inside the square band are rotated with ``S = 0`` instead of zeroed.
     - The lane zeroes a bin whose ``2**50 - coef_b * K`` is negative, as one outside the
       band (the lane arithmetic, "Rotation and band limit").
     - Lane bench case ``rot_fine``, case ``step1_fine`` (PITCH 5107, DZ1 40 um) of the
       run ``top:wide_c_fine``, and the model's one-step check against the exact transfer function at
       319.2 nm (0.227 relative rms before, 0.0033 after).
   * - M4
     - minor
     - A frame_sync while busy and a write of 1 to STATUS.late in the same or the next
       cycle had no stated outcome.
     - The interface gives the cycles in which held and late read 1 and which clearing
       writes leave late set.
     - Top bench run ``regs``, clearing writes with ``S`` at ``n + 1``, ``n + 2`` and
       ``n + 3`` against a fresh late event.
   * - M5
     - minor
     - The interface said that the registers return to 0 after a clk reset (STEPS returns
       to 0xFFF), and the plan left flip-flops without reset out of its list and said that
       no flip-flop of the handshake sees the reset change within its setup time.
     - The sentences are corrected.
     - None needed.
   * - M6
     - serious
     - A write's start cycle meets ``hresetn``, and the master, now in reset, drives a new
       ``hwdata``. The registered reset copy still showed no reset at the edge that ends the
       start cycle, so the request rose and the register took the bus value from the
       reset, in 48 of 48 writes.
     - The request rises only while the asynchronous reset view is still high at that
       edge, so the write has no effect. The six wait states are kept.
     - Top bench run ``top:hclk_reset``, 48 writes whose ``hwdata`` changes as ``hresetn``
       falls in the start cycle (all 48 took the reset-time value before the fix).
   * - M7
     - serious
     - PITCH 16000 (1 um), 532 nm and DZ1 of 700 to 950 mm. ``coef_c`` saturated at
       ``2**32 - 1`` (C = 1/4), and the hologram differed from the exact propagation by
       0.53 to 0.68 in relative rms.
     - ``coef_c`` is 34 bits from the derivation to the lane's port. Wherever ``k_limit``
       is 1 or more, C is at most 1/2, so it saturates only where the band keeps DC alone.
     - Lane bench cases ``rot_wide_c`` and ``rot_top_c``, case ``step1_wide_c`` (PITCH
       16000, DZ1 800 mm) of the run ``top:wide_c_fine``, and the model's phase checks at 700 to 950 mm and
       one-step check against the exact transfer function (0.53 relative rms before,
       0.037 after).
