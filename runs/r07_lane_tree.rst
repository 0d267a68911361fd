r07: lane clock tree and global route
=====================================

``make lane-grt`` at commit c6d50ea with the hooks of the clock tree (``pre_cts.tcl``,
``post_cts.tcl``), 8 threads, from a floorplan that keeps the spare port flip-flops.

Two attempts at the tree were stopped and the hooks changed before this run:

- The first took no SRAM clock pin off the net, because the lane's SRAMs sit behind the
  step clock gate and the hook looked only at the clock port's net. It also timed
  ``scan_en`` at the functional period with scan enable free, so repair started at
  -426.5 ps on 7,170 endpoints (the clock gate's and the spares' SE pins) and stalled at
  -215 ps. The hook now takes SRAM pins off whatever net they are on and leaves the setup
  of ``scan_en`` to the shift mode; hold of its tree is still repaired.
- The second took only the two single-port SRAMs off, as the register files' pins are
  ``rclk`` and ``wclk``.

Tree (``4_1_cts.log``)::

    [INFO CTS-0098] Clock net "clk_regs"        Sinks 567    Leaf buffers 42    Path depth 3 - 4
    [INFO CTS-0098] Clock net "step_clk"        Sinks 7361   Leaf buffers 339   Path depth 5 - 6
    [INFO FLW-0763] u_stage0...g_sram_256.u_memory/u_macro/clk on clknet_leaf_1_step_clk of step_clk, 3.3 um from its nearest register.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1527 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3486 hold buffers.

Most hold misses were scan inputs between neighboring flip-flops and the static control
inputs, whose hold budget at the pin is zero. The lane's timing views written from this
database give an insertion delay (clock pin to registers) of 326 to 491 ps at SS and
215 to 368 ps at FF.

Global route (``5_1_grt.log``), no overflow on any layer::

    M2   715321   249067   34.82%   0 / 0 / 0
    M3   901965   363433   40.29%   0 / 0 / 0
    M4   707913    39665    5.60%   0 / 0 / 0
    M5   662071    40710    6.15%   0 / 0 / 0
    Total wirelength: 573284 um
    [INFO RSZ-0094] Found 44 endpoints with setup violations.      WNS -22.2 ps
        final  ...  WNS 0.804 ps  (20 cells resized, 19 of them to a faster threshold)
    [INFO RSZ-0032] Inserted 180 hold buffers.                     hold WNS +10.0 ps

Design area at the tree was 16,406 um2 (57% of the core). Detailed routing followed.
