Interface
=========

Zvolen-ASP is driven over AHB-Lite and started by ``frame_sync``. It reads and writes its
frames through the frame-memory bridge on two 256-bit ports and raises ``done`` when a frame
is complete. This page gives every port and register of ``asp_top`` and of the lane
partition ``asp_lane``, with what you see at them, and settles every case where two requests
meet on one address or resource.

Top-level ports
---------------

All ports except ``hclk``'s AHB-Lite group and ``hresetn`` belong to ``clk``.

==================  =====  ====  ===========================================================
port                bits   dir   function
==================  =====  ====  ===========================================================
clk                 1      in    core clock, 1.0 GHz
rst_n               1      in    core reset, active low, asynchronous at the pin
hclk                1      in    AHB-Lite clock, 400 MHz, asynchronous to ``clk``
hresetn             1      in    AHB-Lite reset, active low, asynchronous at the pin
frame_sync          1      in    start of frame, a rising edge is one event
done                1      out   one-cycle pulse when a frame is complete
fmr_req_valid       1      out   read request valid
fmr_req_ready       1      in    read request accepted when both are high
fmr_req_addr        24     out   beat address of the read
fmr_rsp_valid       1      in    read data valid, one beat per accepted request
fmr_rsp_data        256    in    read data
fmw_valid           1      out   write valid
fmw_ready           1      in    write accepted when both are high
fmw_addr            24     out   beat address of the write
fmw_data            256    out   write data
hsel                1      in    AHB-Lite slave select
haddr               12     in    byte address
htrans              2      in    transfer type
hwrite              1      in    write when high
hsize               3      in    transfer size
hburst              3      in    burst type (not used, every beat is taken alone)
hprot               4      in    protection (not used)
hwdata              32     in    write data
hready              1      in    previous transfer complete on the bus
hreadyout           1      out   this slave's transfer complete
hresp               1      out   0 OKAY, 1 ERROR
hrdata              32     out   read data
scan_en             1      in    scan shift enable
scan_in             N      in    scan chain inputs (``N`` in the plan)
scan_out            N      out   scan chain outputs
==================  =====  ====  ===========================================================

Frame memory
------------

Addresses count 256-bit beats. A beat carries eight samples or sixteen layer pixels; element
``j`` of a beat lies in bits ``32*j+31:32*j`` (samples) or ``16*j+15:16*j`` (pixels).

============  ====================================  ============================================
region        size                                  row ``r``, element ``e``
============  ====================================  ============================================
field F0-F2   131,072 beats (1024 rows of 128)      beat ``base + 128*r + e//8``
scratch P, Q  131,072 beats                         beat ``base + 128*r + e//8``
layer         65,536 beats (1024 rows of 64)        beat ``base + 64*r + e//16``
============  ====================================  ============================================

Beat addresses wrap modulo 2**24, so a region may run past 0xFFFFFF. The regions of a
frame (F0 to F2, P, Q and the layer images of its steps) must not overlap.

A sample has I in bits 31:16 and Q in bits 15:0. A layer pixel has its amplitude in bits
15:8 (unsigned), its phase in bits 7:1 (unsigned, in 1/128 cycle) and the silhouette bit in
bit 0.

Read port. A request is accepted in a cycle with ``fmr_req_valid`` and ``fmr_req_ready``
both high. ``fmr_req_valid`` never waits for ``fmr_req_ready``, and once high it stays high
with the same address until accepted. Each accepted request returns exactly one beat with
``fmr_rsp_valid`` high, 1 to 16 cycles after the cycle of acceptance, and beats return in
the order of the requests. The read port has no ready on the return side, so the engine
never has more than 16 requests outstanding (the read credits) and takes a returned beat in
every cycle. The engine relies on two properties of the memory: a read accepted after a
write to the same address was accepted returns the written data, and returns are in request
order.

Write port. A write is accepted in a cycle with ``fmw_valid`` and ``fmw_ready`` both high.
Once high, ``fmw_valid`` stays high with the same address and data until accepted.
``fmw_ready`` may stay low for any time. Writes are issued in the order in which the lanes
and the corner turn produce them, and two writes to one address are never outstanding
together.

Registers
---------

The registers are 32 bits wide and lie at word addresses in a 4 KiB window. Only word
transfers (``hsize`` = 2) are supported. Fields not listed read 0 and ignore writes.

======  ============  ====  ==================================================================
offset  name          type  fields
======  ============  ====  ==================================================================
0x000   ID            RO    0x41535031
0x004   STATUS        RO    [0] busy, a frame is running; [1] held, a frame_sync is held;
                            [2] late, a frame_sync arrived while busy (write 1 to clear);
                            [7:4] step of the running frame, while idle the last step
                            that ran (0 after ``rst_n``); [10:8] phase (0 A, 1 CT1,
                            2 B, 3 C, 4 CT2, 5 D, 7 no phase)
0x008   SCALE         RW    [2:0] forward shift ``f``; [6:4] inverse shift ``i``
0x00C   PITCH         RW    [19:0] pixel pitch in 1/16 nm
0x010   WAVELENGTH0   RW    [15:0] wavelength of color 0 in 1/16 nm
0x014   WAVELENGTH1   RW    color 1
0x018   WAVELENGTH2   RW    color 2
0x020   DZ0           RW    [31:0] propagation distance of layer 0 in nm
0x024   DZ1           RW    layer 1
0x028   DZ2           RW    layer 2
0x02C   DZ3           RW    layer 3
0x030   FIELD0        RW    [23:0] base beat of field region F0
0x034   FIELD1        RW    F1
0x038   FIELD2        RW    F2
0x03C   SCRATCHP      RW    [23:0] base beat of scratch P
0x040   SCRATCHQ      RW    [23:0] base beat of scratch Q
0x044   STEPS         RW    [11:0] steps that a frame runs, one bit a step; resets to 0xFFF
0x080   LAYER0        RW    [23:0] base beat of the layer image of step 0
...     ...           RW    one word a step
0x0AC   LAYER11       RW    step 11
0x0F0   SATURATION    RO    reserved, reads 0
======  ============  ====  ==================================================================

STATUS.phase shows the lane phase while a corner turn overlaps it (0 during A with CT1, 3
during C with CT2), so 1 and 4 show only the rest of each turn. It reads 7 while idle, in
the cycle before each step and the cycle after the last, and throughout a frame with no
step set.

Every RW register but STEPS resets to 0 on ``rst_n``. STATUS bit ``late`` is cleared by
writing 1 to it; the other STATUS bits ignore writes. With ``frame_sync`` first high in
cycle ``n`` while busy, STATUS.held reads 1 from ``n + 2`` and STATUS.late from ``n + 3``. A
write of 1 to late with its ``S`` in ``n + 2`` or earlier leaves late set, and one in ``n + 3``
or later clears it. A transfer to an address that is not listed
completes with OKAY, reads 0 and changes nothing. A transfer with ``hsize`` other than 2
gets an ERROR response and changes nothing.

The registers live on ``clk``. An AHB transfer is carried to them by a request and
acknowledge handshake, so a transfer that reaches them takes wait states: ``hreadyout`` is
low for six ``hclk`` cycles (seven when a synchronizer resolves late, which simulation
does not show) and then high for one cycle with the response. An ERROR response takes two
cycles as AHB-Lite requires: ``hreadyout`` low with ``hresp`` high, then both high. A
transfer with ``hsize`` other than 2 gets it at once, without wait states. One that the
slave starts while it sees the clk reset gets it after one wait state, and one that is
waiting when that view appears gets it at once. A write to a locked setting takes the whole
handshake (six wait states, seven when a synchronizer resolves late) and then the ERROR
response.

The slave raises the request at the ``hclk`` edge that ends the transfer's start cycle. That
is its first data-phase cycle, or, when the handshake of an earlier transfer has not yet
ended, the first data-phase cycle after it has, which can happen after a reset and when a
synchronizer resolves late. The register file takes the transfer in the ``clk`` cycle ``S``
that begins at the third ``clk`` edge after the request rises (the fourth when a
synchronizer resolves late). A write takes effect at the end of ``S``, and a read returns the
registers as they stand in ``S``.

Settings are locked while a frame takes them, from the cycle in which the frame starts
(see Ordering) through the cycle of its ``done``. With ``frame_sync`` first high in cycle
``n`` while idle, the lock begins in cycle ``n + 1``. A held frame starts in the cycle of the
previous frame's ``done``, so its lock follows that frame's without a gap. While locked, a
write to SCALE, PITCH, WAVELENGTH, DZ, FIELD, SCRATCH, STEPS or LAYER registers gets an ERROR
response and leaves the register unchanged. Reads are always allowed. A write with its ``S``
before the cycle in which a frame starts, in cycle ``n`` or earlier for a frame from idle, is
used by the frame, so every step of a frame uses the settings that stood when it started.

Operation
---------

A frame is twelve steps, three colors of four layers. Step ``s`` has color ``c = s // 4`` and
layer ``l = s % 4`` and uses WAVELENGTH ``c``, DZ ``l``, LAYER ``s`` and FIELD ``c``. The
frame runs, in order, the steps whose bit is set in STEPS, so software can render one color
or fewer layers; a frame with no step set raises ``done`` two cycles after it starts. A step
runs these phases, each row transform on all 1024 rows, four rows at a time:

=====  ==========================================  ===============  ==========
phase  operation                                   reads            writes
=====  ==========================================  ===============  ==========
A      mask and add the layer, forward transform   F\ ``c``, layer  P
CT1    tile transpose, 32 x 32 tiles               P                Q
B      forward transform, rotation and band limit  Q                Q in place
C      inverse transform                           Q                Q in place
CT2    tile transpose                              Q                P
D      inverse transform                           P                F\ ``c``
=====  ==========================================  ===============  ==========

Mask and add. For a field sample ``(i, q)`` and the layer pixel of the same row and column
with amplitude ``a``, phase ``h`` and silhouette ``m``, the lane input is
``sat_16((m ? 0 : i) + a * c7(h))`` for I and ``sat_16((m ? 0 : q) + a * s7(h))`` for Q, where ``c7(h) = floor(127 * cos(2*pi*h/128) + 0.5)`` and
``s7(h) = floor(127 * sin(2*pi*h/128) + 0.5)``. The first step of a color (``l = 0``) takes a
zero field and reads nothing from F\ ``c``.

Per-step constants. At the start of each step the top derives the lane constants from the
registers, with ``lam`` the wavelength register, ``p`` the pitch register and ``z`` the DZ
register, all unsigned integers:

===========  =========================================================================
constant     derivation
===========  =========================================================================
A16          ``(z * 2**20) // lam``, and ``frac_a = A16 mod 2**16``
R            ``(lam * 2**32) // p``, which must be below ``2**33`` (pitch above half a wavelength)
coef_b       ``min(2**32 - 1, (R * R) >> 34)``
coef_c       ``min(2**34 - 1, (A16 * coef_b) >> 32)``
G            ``(z * z * 2**16) // (1024 * p * p)``, the square of ``z / (512 * pitch)`` times ``2**16``, below ``2**70``
H            ``2**16 + G``, and ``e = max(0, bitlength(H) - 33)``
k_limit      the largest ``k`` in 0 to 511 with ``k*k * coef_b * (H >> e) <= 2**66 >> e``, or 511 if ``coef_b`` is 0
===========  =========================================================================

``k_limit`` is the band limit of the angular-spectrum method,
``k <= 1024 * pitch / (lam * sqrt(1 + (z / (512 * pitch))**2))``, on the bin grid, for every
DZ. The shift ``e`` keeps the divisor to 33 bits and moves the bound by less than ``2**-32``
of itself. A register value of zero in PITCH or WAVELENGTH gives all-zero constants.
Wherever ``k_limit`` is 1 or more, ``C`` is at most 1/2, so ``coef_c`` saturates only where the
band keeps DC alone, whose phase does not depend on it. The lane also zeroes every evanescent
bin inside the square band (``coef_b * K > 2**50``), which occurs with PITCH under about 0.71
wavelengths.

The frame's result. After ``done``, region F\ ``c`` holds the hologram of color ``c``:
the field after all four layers of that color, each masked and added and then propagated
by its DZ. The reference model computes it bit for bit.

Ordering
--------

These rules settle every case where requests meet on one address or resource.

- A phase, and each tile row of a corner turn, starts only after every write that it reads
  has been accepted. The sequencer counts accepted writes for each tile row (32 rows) of P
  and Q. Phases B and C work in place on Q, and each row is read in full before its first
  write is issued.
- Lane reads have priority over corner-turn reads. Writes from the lanes and from the corner
  turn are merged one beat a cycle; the lanes have priority.
- Reads return in request order, so each returned beat goes to the destination reserved for
  it when the request was issued. Every destination takes a beat in any cycle.
- frame_sync passes an input register, and every frame_sync rule counts from cycle ``n``,
  the first cycle in which the pin is high. The edge is taken in ``n + 1`` (Resets gives
  which edges are taken around a clk reset). Taken while idle, it starts a frame in
  ``n + 1``, which takes STEPS in that cycle, is busy (STATUS.busy) from ``n + 2`` and, with
  no step set, raises ``done`` in ``n + 3``. Taken while a frame is busy, or in the window
  after a clk reset, it is held (STATUS.held), and while busy it also sets STATUS.late. A
  held frame starts in the cycle of the running frame's ``done``, in which STATUS.busy is
  low, and is busy from the next cycle, or it starts in cycle ``F + 21`` after a clk reset
  (see Resets). Further frame_sync events while one is held, including one taken in the
  cycle of ``done`` in which the held frame starts, hold no frame and do not set
  STATUS.late. One taken from the next cycle on is held as above.
- An AHB write to a step setting during a frame gets ERROR (see Registers). An AHB read of
  STATUS returns the state in cycle ``S`` (see Registers).

Resets
------

``rst_n`` resets the logic on ``clk``, and ``hresetn`` the logic on ``hclk``. Each is
asynchronous at its pin and synchronized in its own domain, and the logic behind the
synchronizer takes the reset at a clock edge. A reset must hold its pin low over at least
one rising edge of its clock. At power-up ``hresetn`` must be held low over at least three
``hclk`` edges, and once it has risen it must stay high over at least four. A reset pin that
changes within the setup time of a clock edge can count as changing after that edge. Below,
cycle ``F`` is the first ``clk`` cycle after ``rst_n`` rises, the one that begins at the
first ``clk`` edge after the rise.

Reset of ``clk`` alone. All traffic ends. From the first ``clk`` edge after ``rst_n``
falls, ``fmr_req_valid``, ``fmw_valid`` and ``done`` are low, so a request or write that has
not been accepted is withdrawn, and returned beats are ignored. When ``rst_n`` falls within
the setup time of that edge, each of the three can take its next value at that edge instead
and go low at the next one. A request or write that is high in the cycle between them
carries the address and data issued with it. Up to cycle ``F + 20`` the read engine issues
nothing and drops every returned beat, because reads accepted before the reset may still
return for up to 16 cycles. A frame_sync taken in that time (see First cycle after a reset)
is held, and its frame starts in cycle ``F + 21``. The register file takes the reset at the
second ``clk`` edge after ``rst_n`` falls, and the registers return to their reset values,
so software must program them again.

On the AHB side, ``hclk`` sees ``rst_n`` through its own synchronizer, asserted at once and
released after two ``hclk`` edges, followed by two more ``hclk`` flip-flops before the slave
logic uses it. While that signal shows the clk side in reset, a new transfer gets ERROR and
raises no request, and a transfer that is waiting for the handshake ends with ERROR. A
request that has risen stays high until the slave sees the acknowledge, and the register
file takes a transfer whose request is high when it leaves reset. The outcome of such a
transfer depends on the ``clk`` cycle in which ``rst_n`` falls, counted from the cycle ``S``
in which the register file would take it (see Registers):

======================  ==========================================================
``rst_n`` falls in      outcome
======================  ==========================================================
a cycle before ``S``    ERROR, and the register file takes the transfer after the
                        reset, so a write takes effect then
``S`` or ``S + 1``      ERROR
``S + 2``               OKAY or ERROR
``S + 3`` or later      OKAY
======================  ==========================================================

From ``S`` on, a write takes effect at the end of ``S`` and the reset then clears it, and a
read that ends with OKAY returns the registers as they stood in ``S``. For a fall in ``S`` to
``S + 2`` the request can still be high when the register file leaves reset, so the register
file can take the transfer again and a write can take effect after the reset as well. A
synchronizer that resolves late can move each boundary of the table by one cycle. The first
transfer after the signal clears is served normally.

Reset of ``hclk`` alone. From the moment ``hresetn`` falls, ``hreadyout`` is high and
``hresp`` is OKAY (at power-up from the third ``hclk`` edge of the reset), so the transfer
in progress ends with OKAY at the next ``hclk`` edge, an ERROR response included. The
slave's own logic takes the reset only from the edge after that one, so what the transfer
leaves behind depends on the cycle in which ``hresetn`` falls:

=========================================  ==================================================
``hresetn`` falls in                       outcome
=========================================  ==================================================
the address phase                          no effect
a data-phase cycle before the start cycle  no effect
the start cycle, at any point of it        no effect
a later wait cycle before the last         a write is carried out on ``clk``
the last wait cycle or a response cycle    a write is carried out on ``clk``, and a read
                                           returns its data
=========================================  ==================================================

A write that is carried out acts as if it had completed, so a locked setting stays
unchanged. A read that ends before its last wait cycle returns an earlier value. The request
rises at the edge that ends the start cycle only if ``hresetn`` is still high at that edge,
and the write then carries the ``hwdata`` sampled there. A master that ``hresetn`` puts in
reset during the start cycle may therefore drive any ``hwdata`` from that moment on. Note that
a fall within the setup time of that edge can count as a fall after it, so ``hwdata`` must
stay valid up to the edge. A handshake that has started runs to its end during and after the
reset, and after the reset the slave waits for the acknowledge to fall before it starts a new
one. The address and data holding registers have no reset and change only while the request
and acknowledge are both low, so the clk side never takes a value that no master sent.

The master must drive IDLE from the first ``hclk`` edge after ``hresetn`` falls, as AHB-Lite
requires of a master in reset. A transfer sampled at that edge has no effect and ends with
OKAY at the next edge. The slave's logic leaves reset three ``hclk`` edges after ``hresetn``
rises, because the pin passes a synchronizer and one more flip-flop. A transfer whose
address phase is sampled at one of those three edges is caught by flip-flops without reset
and held with ``hreadyout`` low until the slave takes it, so it is served like any other,
with up to three more wait states. The clk side keeps running, and a frame in progress is
not disturbed.

Reset of both. The slave drops a raised request at the first ``hclk`` edge at which it sees
both its own reset and the hclk view of the clk reset. A write whose handshake is under way
when resets of both domains meet (``hresetn`` falls while ``hclk`` still sees a clk reset, or
``rst_n`` is low during ``hresetn``) may or may not take effect.

First cycle after a reset. A transfer whose address phase is sampled at the first ``hclk``
edge after ``hresetn`` rises is served as an ordinary transfer. After a reset of ``rst_n``
alone, a transfer whose address phase is sampled at the fourth ``hclk`` edge after ``rst_n``
rises, or later, is served (from the fifth when the synchronizer resolves late), and one
sampled earlier gets ERROR. A frame_sync that rises in cycle ``F`` or later, or rises in
cycle ``F - 1``, in which ``rst_n`` rises, and is still high in cycle ``F``, is taken. One
that rises earlier, or is high only before cycle ``F``, is ignored, so a frame_sync held
high through the reset starts no frame.

Lane partition ``asp_lane``
---------------------------

Four copies (``u_lane0`` to ``u_lane3``) of one hardened partition. Every port is registered
inside the lane next to its pin and is driven from, or read by, a register at the top.

=============  =====  ====  ================================================================
port           bits   dir   function
=============  =====  ====  ================================================================
clk            1      in    core clock
rst_n          1      in    synchronous reset, active low, from a top register
in_valid       1      in    advance: the lane takes one step in each cycle in which it is high
in_first       1      in    the sample is position 0 of a row
in_data        32     in    sample, I in 31:16, Q in 15:0
row_index      10     in    row index, sampled with ``in_first``
out_valid      1      out   the output sample belongs to a row
out_first      1      out   the output sample is position 0 of a row
out_data       32     out   sample
inverse        1      in    0 forward transform, 1 inverse transform
rotate         1      in    apply rotation and band limit to the forward output
scale          3      in    shift of the pass (``f`` or ``i`` of SCALE)
frac_a         16     in    phase constant
coef_b         32     in    phase constant
coef_c         34     in    phase constant
k_limit        10     in    band limit
scan_en        1      in    scan shift enable
scan_in        4      in    scan chain inputs
scan_out       4      out   scan chain outputs
spare_in       2      in    spare inputs, each registered at both ends
spare_out      2      out   spare outputs, each registered at both ends
=============  =====  ====  ================================================================

The lane is data driven. Every internal register that carries data or position advances
only in a step, a cycle in which the registered ``in_valid`` is high. ``in_first`` may come
on any step at least 1024 steps after the previous one; the top sends rows back to back
and ends a pass with steps of zero samples and ``in_first`` low until the last row is out
(the flush). Each row leaves as 1024 consecutive steps with ``out_valid`` high, position 0
marked by ``out_first``; other steps have ``out_valid`` low. With ``in_valid`` held high the
first sample of a row leaves at most 1,100 cycles after it enters (the bench's figure
``lane_latency_cycles``). The outputs move two cycles after the step that produced them
(the input register and the output register): ``out_valid`` is high for exactly one cycle
for each output sample, two cycles after ``in_valid`` was high at the port, and
``out_data`` holds its value in other cycles. Steps and ``in_first`` presented while
``rst_n`` is low are ignored.

The static inputs (``inverse``, ``rotate``, ``scale``, ``frac_a``, ``coef_b``, ``coef_c``,
``k_limit``) must be stable from 8 cycles before the first ``in_first`` of a pass until the
last ``out_valid`` of the pass. A reset clears every position and valid register; delay-line
contents are not cleared and never reach ``out_data`` with ``out_valid`` high.

Respin
------

The block ships in two revisions. The base is the RTL as the repository holds it. The
respin is a metal-only change of the base with two differences: the read engine has 24 read credits instead of 16,
and each lane has a sticky saturation flag, which you read and clear at the SATURATION
register. Everything else on this page holds for both revisions. ID reads the same in both,
so software tells them apart by SATURATION bit 31, which reads 1 in the respin and 0 in the
base.

Saturation flags
~~~~~~~~~~~~~~~~

======  ==========  ====  ==================================================================
offset  name        type  fields
======  ==========  ====  ==================================================================
0x0F0   SATURATION  W1C   [3:0] saturation flag of lane 0 to 3, bit ``k`` for ``u_lane<k>``;
                          [30:4] read 0; [31] reads 1
======  ==========  ====  ==================================================================

Lane ``k`` sets its flag when an element of an inverse pass saturates at its narrowing,
which is the saturation event of the lane arithmetic, section "Inverse transform". Lane
``k`` transforms rows ``4n + k``, so its flag covers those rows of phase C (rows of Q) and
of phase D (rows of P). Forward passes never set a flag. The reference model gives the
flags that a frame must leave when it is run with its respin option.

A flag stays set until it is cleared. Reading SATURATION changes nothing. Writing 1 to bit
``k`` clears flag ``k``, writing 0 leaves it as it is, and bits 31:4 ignore writes. SATURATION
is not a step setting, so a write to it is served with OKAY during a frame too. A transfer
with ``hsize`` other than 2 gets ERROR and changes nothing, as for every register.

When an event and a clear reach a flag in the same cycle, the flag ends set, so an event is
never lost.

Flag timing
~~~~~~~~~~~

A flag is one flip-flop in its lane. It reaches the register file through the lane's
output register of ``spare_out[0]``, the top's register beside that pin and a pipeline
register about halfway to the register file. A clear travels back through a pipeline
register about halfway to the lane, the top's register that drives ``spare_in[0]`` and the
lane's input register. All of them are on ``clk``. The pipeline registers are there
because a lane's spare ports lie up to about 450 um from the register file, which the
spare gates cannot cross in one cycle. In the tables, ``t`` is a cycle in which
``sat_event`` is high in lane ``k``, and ``S`` is the cycle in which the register file takes
the transfer (``access`` high, with ``reserved_read`` or ``reserved_write`` high).

===========  =======================================================================
cycle        setting a flag
===========  =======================================================================
``t``        ``sat_event`` high in lane ``k``
``t + 1``    the lane's flag is set
``t + 2``    the lane's ``spare_out[0]`` is high
``t + 3``    the top's register of ``spare_out[0]`` is high
``t + 4``    the pipeline register of the flag is high, and a read with ``S`` at
             ``t + 4`` or later returns bit ``k`` set
===========  =======================================================================

===========  =======================================================================
cycle        clearing a flag with a write of 1 to bit ``k``
===========  =======================================================================
``S``        the register file takes the write (``reserved_write`` high)
``S + 1``    the pipeline register of the clear is high
``S + 2``    the top's register that drives lane ``k``'s ``spare_in[0]`` is high
``S + 3``    the lane's register of ``spare_in[0]`` is high, the clear is at the flag
``S + 4``    the flag is clear, unless ``sat_event`` was high in ``S + 3``, so the write
             clears the events of every cycle up to ``S + 2``
``S + 7``    a read with its ``S`` at this cycle or later returns bit ``k`` clear, unless
             ``sat_event`` was high in ``S + 3`` or later
===========  =======================================================================

On the bus you see these cycles through the handshake, which places ``S`` after the rise of
the request (see Registers). A read therefore returns the flags as they stood at the last
``clk`` edge before the request rose. A testbench that sees only the ports can rely on these
rules:

- A read returns every event that came before the ``hclk`` edge at which its address phase
  is sampled, and none that came after its response.
- A write of 1 clears every event that came before its address phase, and none that comes
  after its response. An event between the two may or may not be cleared.
- A read that follows a clearing write returns the bit clear when the lane had no event from
  the write's address phase to the read's response.
- Every event of a row comes after the row's first sample enters its lane and before the
  row's last sample leaves it.

Resets in the respin
~~~~~~~~~~~~~~~~~~~~

Reset of ``clk`` alone. Every flag clears. A flag is held clear while its lane's reset is
low, and the registers between the flag and the register file carry the cleared value
within three more cycles, long before the AHB side serves a transfer again. A clearing write
that was under way is lost with the flags that it would have cleared. No flag can be set
again before the first frame after the reset. The read engine's outstanding count returns
to 0, and the credit limit stays 24, because its register has no reset and loads its
constant in every cycle, during the reset too. The first frame after the reset therefore
runs with 24 credits, after the 20-cycle window of the base.

Reset of ``hclk`` alone. The flags and the credits do not change, and a frame in progress
goes on setting flags. A clearing write that the reset ends is carried out or not by the
cycle in which ``hresetn`` falls, as for any write (see Resets).

First transfer after a reset. After ``rst_n`` alone, transfers get ERROR until the hclk
view of the clk reset clears, and the first transfer served then reads SATURATION as
0x80000000, with every flag clear. After ``hresetn`` alone, a read whose address phase is
sampled at the first ``hclk`` edge after ``hresetn`` rises is served normally. It returns the
flags as they stood before the reset, less those cleared by a clearing write that the reset
ended after its start cycle, with any events that came since.

Read credits
~~~~~~~~~~~~

The respin has at most 24 reads outstanding at the read port. In every cycle, the requests
accepted up to and including that cycle, less the beats returned before it, number at most
24, so a beat that returns in the cycle of an acceptance still counts. The rest of the read
port is unchanged: each beat returns 1 to 16 cycles after its acceptance, in request order,
and the 20-cycle window after a clk reset relies on that bound.

A credit comes back in the cycle of its return, and a request that takes it is at the port
(``fmr_req_valid`` high) in the next cycle. Each credit therefore goes round in ``L + 1``
cycles at a latency of ``L``, and within the 16-cycle bound at most 17 reads are ever
outstanding, so the credits no longer limit the port. It carries up to one beat a cycle,
against 16/17 in the base.

You see the limit itself by returning beats later than the bound, outside any reset window.
With a latency of 23 cycles or more and a read wanted in every cycle, the count reaches 24
and never exceeds it. Phase A wants a read in every cycle while the first corner turn runs.
At a longer latency fewer reads need to be wanted, and phase A at a latency of 40 cycles
reaches 24.

When the count is 24 and no beat returns in that cycle, ``fmr_req_valid`` is low in the
next cycle, and it rises again at the earliest in the cycle after a beat returns. At a
latency of 23, a beat returns in every cycle in which the count is 24, so the credits never
hold ``fmr_req_valid`` low. They first do at a latency of 24, for one cycle in every 25. The
base reaches 16 in the same way at a latency of 15 or more, and its credits first hold
``fmr_req_valid`` low at a latency of 16.

Lane ports in the respin
~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ====  =============================================================
port            bits   dir   function in the respin
==============  =====  ====  =============================================================
spare_in[0]     1      in    clears the saturation flag, high for one cycle a clear
spare_out[0]    1      out   the saturation flag
spare_in[1]     1      in    spare, not read
spare_out[1]    1      out   spare, low
==============  =====  ====  =============================================================

At the lane's pins, ``spare_in[0]`` high in cycle ``x`` clears the flag in cycle ``x + 2``
and makes ``spare_out[0]`` low from ``x + 3``, unless ``sat_event`` is high in ``x + 1``.
``sat_event`` high in cycle ``t`` makes ``spare_out[0]`` high from ``t + 2``. ``rst_n`` low
at the pin in cycle ``x`` clears the flag in ``x + 2`` and makes ``spare_out[0]`` low from
``x + 3``. The number of cycles with ``sat_event`` high in a pass equals the model's count
of saturated elements at the inverse narrowing.
