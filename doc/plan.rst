Zvolen-ASP specification
========================

Zvolen-ASP is the angular-spectrum propagation engine of a holographic head-up display
processor. It builds a 1024 x 1024 complex hologram back to front, one depth layer at a
time, in ASAP7 at 1.0 GHz. For each layer it masks the running field with the layer's
silhouette and adds the layer, takes a 2-D FFT, rotates each bin by
``2*pi*dz*sqrt(1/lambda**2 - fx**2 - fy**2)`` with the bins outside the band limit set to
zero, and takes the inverse 2-D FFT. The field lives in the neighboring frame memory. Four
identical FFT lanes stream it one row at a time, and a tile corner turn transposes it
between the row and the column transforms, in the order of "FPGA-based design of
two-dimensional fast Fourier transformation via block transposing" (Yao et al.),
sections 2.3 and 2.4: row transform, tile transpose, row transform.

The ports, registers and ordering rules are in :doc:`interface`, the lane's arithmetic in
:doc:`arithmetic`, and the tests in :doc:`verification`.

Levels
------

=========  ==================================================  =========================
level      contents                                            configuration
=========  ==================================================  =========================
asp_lane   FFT pipeline, phase generator, port registers        signoff/asp_lane.toml
asp_top    four lanes (u_lane0 to u_lane3), read engine,        signoff/asp_top.toml
           staging, corner turn, layer unpack, write path,
           step sequencer, register block
=========  ==================================================  =========================

``asp_lane`` is hardened once and placed four times. Its RTL stays in the top's source
list, so the top's bench simulates all four copies.

The layer step
--------------

A step runs four lane passes and two corner turns over the whole frame.

=====  =====================================  ==========  ==========  ======================
phase  lanes                                  reads       writes      starts when
=====  =====================================  ==========  ==========  ======================
A      mask and add, forward FFT on rows      F, layer    P           the step starts
CT1    (tile transpose, trails A)             P           Q           its tile row of P is written
B      forward FFT on columns, rotation       Q           Q           CT1 is complete
C      inverse FFT on columns                 Q           Q           B's writes are accepted
CT2    (tile transpose, trails C)             Q           P           its tile row of Q is written
D      inverse FFT on rows                    P           F           CT2 is complete
=====  =====================================  ==========  ==========  ======================

The forward FFT takes natural order and gives bit-reversed order, and the inverse takes
bit-reversed order and gives natural order, so no pass reorders samples. B and C share the
column orientation and need no turn between them. Lanes take rows ``4n + k`` (lane ``k``)
and advance in lockstep on one advance enable. Each pass ends with a flush of about 1,100
steps that pushes the last rows out of the pipelines.

Cycle budget of a step
~~~~~~~~~~~~~~~~~~~~~~

A pass moves four samples a cycle, half a beat, in each direction, so it takes
1024 x 1024 / 4 = 262,144 cycles. Phase A also reads the layer, a quarter beat a cycle.
The read port is bounded by its credits: ``fmr_rsp_valid`` feeds the credit logic from its
pin and ``fmr_req_valid`` leaves a register, so a credit returns one cycle after its data
and 16 credits at a latency of 16 give 16/17 = 0.94 beat a cycle. The corner turn shares
its banks between filling and draining, so it moves half a beat a cycle each way when it
runs alone. Lanes have priority on the read port.

=================  ====================  ====================  =========
phase              read beats a cycle    write beats a cycle   cycles
=================  ====================  ====================  =========
A with CT1         0.75 + 0.19           0.5 + 0.19            262,144
rest of CT1        0.5                   0.5                   161,900
B                  0.5                   0.5                   262,144
C with CT2         0.5 + 0.44            0.5 + 0.44            262,144
rest of CT2        0.5                   0.5                   30,800
D                  0.5                   0.5                   262,144
flushes, start-up                                              about 5,000
total                                                          about 1,246,000
=================  ====================  ====================  =========

The requirement is at most 1,350,000 cycles, which carries four layers in three colors at
60 frames a second (12 x 1,350,000 cycles is 16.2 ms of the 16.7 ms frame period). The plan
holds 7.7% in hand at the memory's full latency. A step that ran its corner turns after its
passes would need about 1,570,000 cycles, so the overlap of CT1 with A and of CT2 with C is
a requirement of the design. The 24 credits of the respin restore a full beat a cycle.

The lane
--------

The lane is a 1024-point radix-2^4 single-delay-feedback pipeline that runs forward
(decimation in frequency, stage 0 first) or inverse (decimation in time, stage 9 first)
through the same stage hardware, followed by the phase generator and rotator of phase B.

=====  =====  ========================  ===============================================
stage  span   delay line                factor after the stage (forward)
=====  =====  ========================  ===============================================
0      512    fakeram_256x64            ``-j``
1      256    fakeram7_128x64           ``W16`` constant
2      128    fakeregfile_64x64         ``-j``
3      64     fakeregfile_64x64         ``W1024`` multiplier
4      32     fakeregfile_32x46         ``-j``
5      16     flip-flops                ``W16`` constant
6      8      flip-flops                ``-j``
7      4      flip-flops                ``W64`` multiplier
8      2      flip-flops                ``-j``
9      1      flip-flops                none
=====  =====  ========================  ===============================================

Each SRAM to butterfly to SRAM loop has a register after the SRAM read and one after the
butterfly, and its delay line is shortened by the same count. The single-port macros of
the 512 and 256 lines read a pair of samples on one step and write a pair on the next.

Latency budget. A single-delay-feedback pipeline of spans 512 down to 1 holds 1,023 samples,
so the first output of a row leaves 1,023 steps after its first input plus the pipeline
registers of the forward path. The staging at the top is sized for at most 1,100, which
leaves 77 cycles for the port registers, the butterfly and multiplier registers and the
rotator.

Phase generator. The phase of a bin is computed as
``frac(A) - frac(C*K / (1 + sqrt(1 - B*K)))`` with ``K = k1**2 + k2**2``, which needs only
moderate word lengths although ``A = dz/lambda`` reaches 10^5. The formats and the accuracy
are in :doc:`arithmetic`. The top derives ``frac(A)``, ``B``, ``C`` and ``k_limit`` from
the registers at the start of each step, and they are static at the lanes during the step.

Top units
---------

===================  =========================================================  ==================
unit                 function                                                   memories
===================  =========================================================  ==================
read engine          request register at the pins, credit counter, tag           none
                     queue, return routing
staging              read-ahead of field and layer beats, one ring each a lane   4 fakeram7_64x256
                     in one macro; returns take the port before reads
layer unpack         8-bit amplitude and 7-bit phase to I and Q, silhouette      none
                     mask, add (four copies)
corner turn          32 x 32 tiles over eight banks, sample (r, c) in bank       8 fakeram7_256x32
                     (r + c) mod 8, two tiles in flight
write path           packs eight lane samples a beat, merges lane and            none
                     corner-turn beats
step sequencer       frame, steps, phases, tile-row write counts, flushes,       none
                     frame_sync and done, post-reset window
register block       AHB-Lite slave on hclk, registers on clk, request and        none
                     acknowledge handshake
derivation           frac(A), B, C and k_limit for each step, iterative          none
===================  =========================================================  ==================

Corner turn. A tile of 32 x 32 samples lies in all eight banks, sample ``(r, c)`` in bank
``(r + c) mod 8``, so a row beat and a column beat each touch every bank once and take one
cycle. Tile ``k`` uses half ``k mod 2`` of every bank. Within a half, tiles with ``k / 2``
even hold sample ``(r, c)`` at word ``4r + c / 8`` and the others at word ``4c + r / 8``.
Draining column beat ``j`` of tile ``k`` then frees exactly the words of row beat ``j`` of
tile ``k + 2``, so a read is issued as soon as one slot is free and the turn runs at the
rate of its drain. Returns have priority at the banks; a tile drains once all 128 of its
beats have arrived.

Staging and write counts. A returned beat always takes its lane's staging macro, and a
staging read that meets it waits. With random latency two returns can reach one lane in
consecutive cycles, a layer beat and then a field beat, so a read is issued while four
field samples or six layer pixels are left, and a wait of two cycles costs no step. Lane
``k`` starts its rows ``2k`` steps after lane 0, so the lanes complete their output beats on
different cycles. The sequencer counts accepted writes per lane;
since each lane writes its rows in order, tile row ``t`` is complete when every lane has
``1024 * (t + 1)`` accepted beats in the pass.

Clocks, resets and modes
------------------------

======  ======  ================  ============  =====================================
clock   port    functional        shift         domain
======  ======  ================  ============  =====================================
clk     clk     1.0 ns            10 ns         lanes, datapath, registers, sequencer
hclk    hclk    2.5 ns, async     10 ns         AHB-Lite slave
======  ======  ================  ============  =====================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, and
``scan_en`` is an input with half the period as its budget, so the mode times the shift
paths, the capture paths and the scan enable's own tree. ``func`` holds ``scan_en`` at 0.
``rst_n`` and ``hresetn`` are asynchronous at their pins and synchronized in their own
domains. Only the three reset synchronizers keep an asynchronous clear, because ASAP7's scan
flip-flops have none. The control flip-flops take a synchronous reset, which the AHB slave
and the register file take from a registered copy of their synchronizer's output, so that
only that copy samples the reset's asynchronous fall and has nearly a cycle to resolve. Data
registers that are written before they are read, the reset copies, the sequencer's
frame_sync sampling flip-flops, the AHB slave's catch flip-flops, its acknowledge
synchronizer and its two delay flip-flops of the clk reset view have no reset, and the
handshake request is cleared only while both domains are in reset. The clk reset reaches the
lanes through top registers.

Sign-off times each mode with its own constraints. The flow times both at once: from the
floorplan on it reads the functional constraints with ``scan_en`` free, so that the scan
enable's tree is buffered and the shift paths get hold repair, and with a false setup path
from ``scan_en``, whose setup belongs to the shift mode (half of 10 ns).

The only crossings are the register handshake (request to clk, acknowledge to hclk), the
clk reset seen from hclk, and the read data and error flag of the handshake, which are held
stable while the acknowledge is high. Each synchronized signal passes a two-flop
synchronizer; the clk reset seen from hclk passes two more hclk flip-flops before the AHB
logic uses it.

Clock trees
~~~~~~~~~~~

Both levels build their trees with the flow's tree builder, BUFx12f, BUFx8 and BUFx4f
buffers and clock wires estimated on M5 (19 ohm/um; the platform's default of 51 ohm/um
is a lower layer's and makes the tree needlessly deep). In a lane most registers sit behind
the step clock gate, which the data-driven advance enables, so the tree has two roots: the
free clock (about 570 sinks, the port registers and the clock gate) and the gated step
clock (about 7,360 sinks).

The SRAM clock pins (``clk`` of the single-port macros, ``rclk`` and ``wclk`` of the
register files) are taken off their nets before the tree is built. Each is then driven by
a copy of the leaf buffer that serves the nearest register of its own tree, on that
buffer's input net. Left on the net, they would get a macro tree of their own, clocked well
before the registers that feed and read them, and hung on the leaf itself, an SRAM pin's
load slowed the clock edge at the leaf's registers past the 60 ps limit. At the top the
eight corner-turn banks and the four staging macros are treated the same way.

The top's registers are spread over 21 clock gates (each lane's staging field and layer
clocks, its mix clock, its collect shift and ready clocks, and the write path's port clock)
and the free tree. Two things are done to the tree builder's result at the top. First, the
50 spare flip-flops that stand in the channels between the lanes are taken off the clock
before the tree is built, and each channel's flops then hang on a column of BUFx4f buffers
that starts beside the nearest register leaf. Left in, they stretched the register tree
over the whole die height: the top's registers were clocked at 600 to 785 ps at SS, and
hold repair met a spread of about 185 ps between neighbours. Without them the registers
are clocked at 425 to 531 ps. Second, the tree builder takes the clock gates as macro sinks
and balances their branches against the free registers only coarsely (branch means from
439 to 501 ps, the free registers' 480 ps). The top's hook (``clock_balance.tcl``)
measures each branch's mean arrival at SS and puts BUFx4f delay buffers ahead of each early
branch's clock gate until every branch is within half a buffer (about 8 ps) of the free
registers. The free registers are never delayed, since one buffer ahead of their whole
tree moves them by about 40 ps and the branches then fall short again (run r20). A lane's
two branches, the free clock and the step clock, are left as the tree builder makes them.

A lane's own tree puts its registers about 330 ps after its clock pin at SS. Left to the
tree builder, the lanes went on a macro tree and the top's registers were delayed to
match, to 800 to 1,020 ps, with 250 ps of spread that hold repair could not close. The
lanes' clock pins are therefore taken off the net too, and after the top's tree is built
they get a trunk of their own (``block_clock_trunk.tcl``). It leaves the ``clk`` port,
runs north to the rows just below the lanes and west along them, and splits the four pins
into halves and the halves into single pins, with a BUFx12f at each split and a repeater
at least every 70 um. Every lane therefore sees the same buffers and the same wire length.
The top's registers and the lanes' registers are then lined up at SS: the lane's insertion
delay is read from its slow timing view (the mean of its shortest and longest clock tree
paths), and BUFx4f delay buffers go ahead of the top's register tree, or ahead of the
trunk, until the two mean arrivals differ by less than half a buffer's delay. The lanes'
clock arrival against the top registers that drive and take their ports is checked by
``scripts/flat_timing.py``.

Last, the hook ``port_clock.tcl`` adjusts leaves at the top. The tree builder puts the
sparse registers of the SRAM row, most of them spare flip-flops, on leaves up to 97 um
across, so a register more than 30 um from its leaf buffer moves to the nearest leaf buffer
of its own branch, and the channel columns get BUFx12f buffers. The SRAM and column
buffers stand at their pins but take their clock from a leaf's net, which can then run far
(172 um and 384 ps of slew at SS in run r21). Where a clock net has a load over 256 ps
(Liberty's 320 ps less the flow's 20% slew margin), its loads more than 70 um from the
driver are grouped, and each group gets a chain of BUFx12f repeaters, one every 70 um or
less. The post-route repair does the same on the routed database. Then every register on a
port path must lie within 50 ps of its clock's mean arrival. A leaf whose port registers
are more than 20 ps early on average gets delay buffers ahead of its buffer, and a late
leaf's buffer moves one level up the tree, never past a clock gate. In run r21 this left
every one of the 461 port registers it finds within 42 ps of the mean at the tree.

After the tree, the constraints are read again with the tree built, so that every port
budget counts from the registers' mean clock arrival, and setup and hold are repaired at
the slow and fast corners together. In the flow the scan enable is left free, so its tree
and the shift paths get hold repair, and its setup is left to the shift mode.

Timing budgets
--------------

All paths are timed at SS, 0.63 V, 100 C with 5% OCV, 30 ps setup and 8 ps hold
uncertainty, and hold also at FF.

=====================  ===========  ================  ====================================
interface              outside      inside            note
=====================  ===========  ================  ====================================
frame-memory ports     400 ps       570 ps            pin to register or register to pin
AHB-Lite               1.25 ns      1.22 ns           against hclk
frame_sync, done       500 ps       470 ps
lane ports             600 ps       370 ps            registered on both sides of the pin
=====================  ===========  ================  ====================================

The credit loop is the tightest of these paths: ``fmr_rsp_valid`` arrives 400 ps into the
cycle, and the count update, the compare with the limit and the issue decision must reach
the request register in the remaining 570 ps. The limit comes from kept flip-flops with tied
inputs, so the comparator paths that the 24-credit respin needs are timed in the base.

An input's budget counts from a register's clock pin, and the timer gives such a path no
credit for the clock path that it shares with the capturing register. With 5% derates each
way, every input path therefore also loses 10% of the top's insertion delay, which the
delay ahead of the top's register tree raises to about the lanes' (about 50 ps of the
credit loop's 570 ps at SS). The delay buffers are therefore kept to what the alignment
needs.

A lane port is driven by a top register and taken by a lane register beside the pin. The
600 ps outside budget of the lane's constraints covers the top register's clock-to-output,
the top's wire and buffers and the clock skew between the levels.

A constant input or an unread output of the lane carries no timed path. The top drives
``row_index`` bits 1:0 with the lane's number, and ``out_first`` is read only in simulation
(by the testbench and a check in the top), so synthesis leaves it without a load. The flat
timing script exempts exactly these two ports by name. It fails when either is not found so
in all four lanes, and on any other lane port that is held constant or left without a
register pair.

Floorplan
---------

The die is a 1.4:1 rectangle. The four lanes stand side by side north of a band along the
south edge, with channels of at most 12 um. The band has a row of macros and, under it, a
strip of cells along the pins. Each lane's staging macro stands directly south of the lane,
and the eight corner-turn banks stand near the middle, next to the frame-memory data pins.
The strip holds the port registers, the credit logic beside ``fmr_rsp_valid`` and
``fmr_req_valid``, and the write-beat packing beside the write pins, so that only the
32-bit lane streams and the read bus run along the band. The AHB block sits at the
south-west corner.

Inside a lane the pipeline runs in a U. The macros stand in stage order up the west side
(512 at the south, 32 at the north), mirrored so that their pins face the logic, and the
flip-flop stages run down the east side to the output and the phase generator at the
south-east. Both ends of the pipeline are then at the lane's south edge, as forward and
inverse passes need.

Size
~~~~

The plan started from 30,000 cells a lane and 15,000 at the top (45,000 unique), with the
FFT radix as the parameter that moves the lane's size most. The first synthesis (run r01)
gave the lane 50,717 cells at radix 2^4, which came nearest of the three radices, with Booth
multipliers and ABC's area-oriented mapping at 1 ns. Most of the excess over 30,000 lies in
the phase generator (square root, divider and a 32 x 32 product) and the general
multipliers of the W1024 and W64 rotations, which the bit-exact arithmetic needs. The top
synthesized to about 50,000 cells (49,917 in run r15), because the staging beats, the hold
registers and the corner turn's output buffer are flip-flops.

The planned sizes are therefore about 51,000 cells a lane and 50,000 at the top. The limits
set the cell figure at twice these, 102,000 for the lane and 100,000 for the top, and
sign-off's size check allows the synthesized netlist 1.5 times that figure, buffers and ties
aside.
The flow's own synthesis maps for delay (generic adders with Kogge-Stone carries and ABC's
delay script, which the 1 ns lane needs) and gives the lane about 120,000 cells (120,272 in
run r19), within that bar.

First estimate, before synthesis: at about 0.13 um2 a cell, a lane has 3,900 um2 of cells
and 1,633 um2 of macros, so 54% utilization gives a lane of about 66.5 x 154 um. The band is
about 62 um high (46.8 um for a fakeram7_64x256 and about 15 um for the strip). The die is
then about 302 x 216 um.

The first synthesis corrected this (runs r01 to r03). The lane's cells take 14,625 um2 at
placement, 3.7 times the estimate, so 54% starting utilization needs a lane core of about
28,800 um2. The top's cells take only about 7,100 um2, but its global route (r12, r13)
showed that the band's height is set by its routes. In a 67 um band, each cut across the
band's middle met 1,000 to 1,900 nets that must pass it (counted from their pins'
bounding boxes after the tree), against about 2,000 tracks along it: M2 and M4 only on the
20 um of its height that the SRAMs (which block M1 to M4) leave clear, and M6 over the
whole height. Cell pins and the router's derating take a large share of these, and the
route overflowed by 95,932. The lanes block M1 to M6, so no route along the band can pass
over them.

The band's height can only grow with the die's, and at 1.4:1 the die's height follows
from the width of four lanes and three channels. The lanes are therefore made wider and
lower at the same area: 120.96 x 244.62 um (a core of 2,200 sites by 898 rows). With
channels of 11.86 um the die is 521.7 x 372.6 um (1.40:1), and the band is 125.8 um high.
Inside the band, a strip of 36 um along
the pins holds the port registers, the credit logic and the write packing, the SRAMs stand
on it, and 43 um of rows above them hold the registers that drive and read the lane pins.
Both the strip and the upper rows then run the whole width free of SRAM blockages, so M2
and M4 have 79 um of clear height instead of 20 um, and the band has about 2.9 times the
tracks along it (about 5,800). The outline is frozen with the RTL (see Status).

Signal routing is M1 to M6 in the lanes and M1 to M7 at the top. The lane's grid has M1 and
M2 rails with M5 and M6 straps and its power pins on M6. The top adds M7 to M9 over the die
and is fed at M9 strap segments at most 40 um apart.

Power and IR drop
-----------------

The static IR drop limit of 3% of the supply is shared between the levels, since their
drops add: 0.5% inside a lane, measured from its M6 pins, and 2.5% at the top, measured from
the M9 feed points. Every SRAM macro counts 2 mW. At the top each lane draws its own run's
power (logic and macros under the workload) at its M6 pins.

Most of a lane's current reaches the top's grid through the M7 straps over the middle of
the lane, and runs along them to the nearest M8 strap. With M8 at a 21.6 um pitch the top
dropped 3.0% at lane 0's pins (run r17). M8 therefore runs at the M7 pitch of 10.8 um,
which halves those M7 segments. With straps added so after routing, the drop was 2.0% (run
r18). The top routes no signal above M7, so the M8 straps cost no signal tracks.

Inside a lane each SRAM's current is taken in at its centre, and leaves through the M4 pin
there, the M5 straps that cross it and their vias to M6. Over the SRAMs the M5 straps are
therefore three times as dense as over the cells (0.72 um pitch) and 0.216 um wide. With
0.12 um straps the 32x46 register file dropped 0.60% (run r19), and the wider straps gave
0.36% on the same routed lane (run r24).

Test, spares and the respin
---------------------------

Scan uses SDFH flip-flops in chains by clock domain: four in each lane and four at the top
(three on clk and one on hclk), 20 chains in all on the west edge. The chains of lane ``k``
are chains ``4k`` to ``4k + 3`` of the top. Clock gates are ICG cells with their test enable
on ``scan_en``. SLVT cells stay at or below 28% at each level.

The chains are stitched by location after global placement. Each clock's registers are cut
west to east into strips, one a chain, and each strip runs north through its west half and
back south through its east half, so that a chain starts and ends near the pins. At the
top, the spare flip-flops in a channel between two lanes are taken out of that order and
visited in one run up the channel and one back down, inserted after the band register
nearest the channel's foot, since a chain that stepped between channels would cross a lane,
where the top has no horizontal layer. Every top chain, the lanes' included, starts and ends
at a scan flip-flop beside its pin, so the scan ports' half-cycle paths in functional mode
are short, and scan outputs leave through a port buffer.

Spare cells take 2 to 3% of the cell area at each level, in clusters on a grid of at most
35 um (26 um along macro edges), so that every point of a level is within 25 um of each
spare gate type and of a spare scan flip-flop. Spare flip-flops hang on the free clock's
leaves, not behind a clock gate, and sit in the scan chains. Each spare set has its own
tie-low cell, which every input of the set takes. A lane's clusters hold eight sets each.
The top needs so many clusters for coverage that one set each is 2.4% of its placed cells,
and the tree's hold buffers then add about a quarter to its cell area. Its spares
therefore take 2.8% at placement, and its clusters hold one or two sets. Clusters near
the register block take the second set first, and that set's flip-flop is on hclk.

Two changes come as a metal-only respin: read credits from 16 to 24 (one tie
reconnection on the credit-limit flip-flops, with the tag queue and the staging sized for
24), and a sticky saturation flag in each lane on its inverse output, read and cleared over
AHB-Lite through the spare lane ports and the reserved SATURATION address. The saturation
event (``sat_event``) and the reserved address decode (``reserved_read``,
``reserved_write``) are kept nets in the base.

The respin's RTL is the base RTL with two patches from ``eco/``. ``make respin-rtl``
applies them to a copy under ``build/respin/rtl``, and ``make respin-synth`` synthesizes
each level of the copy with the base flow's settings, so that the respun netlists can be
proved equal to it. ``respin_credits.patch`` sets the credit limit to 24, which moves the D
input of bit 3 of the limit flip-flops from its low tie to a high tie.
``respin_saturation.patch`` adds the flag flip-flop to the lane. ``sat_event`` sets it, the
lane's register of ``spare_in[0]`` clears it, an event wins over a clear in the same cycle,
and the lane's reset clears it through its D input. The flag drives the lane's register of
``spare_out[0]`` in place of a tie. At the top the patch drives each lane's ``spare_in[0]``
register from the clear decode (``reserved_write`` with data bit ``k``) and adds the top's
registers of ``spare_out[0]`` to the read value behind ``reserved_read``. Each lane's
flag and clear also pass a register about halfway between the lane's port registers and
the register block, since lane 3's ports lie up to about 450 um from it and a chain of x1
spare inverters covers about 330 um in a cycle at SS. In the layout these are spare
flip-flops on ``clk``. SATURATION bit 31 reads 1 in the respin, so that software can tell
the revisions apart. The interface specification gives the registers and their timing in
its section "Respin".

The respin must leave every layer below M1 as it is at both levels, and
``scripts/gds_xor.py`` checks this on the GDS, flattened from the top cell. It compares
every layer and datatype of the kit's KLayout layer properties except the interconnect
from M1 up (M1 to M9 and V1 to V9). These are the wells and the P_SUB pin, fin, Gate,
Dummy, GCut, Active, Nselect and Pselect, the local interconnects LIG and LISD, V0, the
source-drain trench SDT, the threshold layers LVT, SLVT and SRAMVT, and the markers
SRAMDRC, BOUNDARY, TEXT and the die area. V0, LIG and LISD count as below M1 because they
lie under it in the stack and no via or via rule of the kit's technology uses V0, so the
router cannot draw on them and every shape there comes from a cell's layout. A shape that
differs below M1 therefore means a cell that was added, removed, moved, flipped or
swapped. Labels are not mask data and are not compared. The SRAM macros are abstracts
without layout in the kit's GDS, so the XOR cannot see them.

Changes to the plan
-------------------

- STEPS register. A frame runs the steps whose bit is set, so software can render one
  color or fewer layers. It also lets the bench run one full step with field reads.
- Settings are locked from the start of a frame until ``done``; writes to them get ERROR.
- A frame_sync while busy is held once and sets STATUS.late.
- The clk reset seen from hclk passes two more hclk flip-flops before the AHB logic.
- The credit limit comes from kept flip-flops with tied inputs instead of bare tie cells.

Status
------

The outline was frozen with the lane's RTL at commit 43d545d:

=====================  ==========================  ==============================
item                   width x height (um)         notes
=====================  ==========================  ==============================
die (``asp_top``)      521.694 x 372.6             1.4001:1, core inset 1.08 um
lane (``asp_lane``)    120.96 x 244.62             54% starting utilization
channels               11.856                      between neighboring lanes
=====================  ==========================  ==============================

From the freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, and coverage is part of CI. The RTL has since been changed only for defects
that tests and the review of the mends found (see the design review), and one of those
changes widened the lane's ``coef_c`` port to 34 bits inside the frozen outline. The
figures of each build are in ``runs/``.
