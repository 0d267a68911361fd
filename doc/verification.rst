Verification
============

Two self-checking benches test the design against the reference model (``model/``): the
lane bench (``tb/asp_lane_tb.sv``, top ``asp_lane``) and the top bench
(``tb/asp_top_tb.sv``, top ``asp_top``). The model writes the expected data into
``tests/cases/`` with ``make vectors``; the files there are generated and are not edited by
hand.

Test data
---------

The benches and the model build their input images from the same formulas, so only the
expected results are stored. ``mix32`` is the 32-bit mixing function below, with every
operation modulo ``2**32``::

    x ^= x >> 16;  x *= 0x7feb352d;  x ^= x >> 15;  x *= 0x846ca68b;  x ^= x >> 16

Field sample of color ``c``, row ``r``, column ``e`` (all unsigned):
``h = mix32(0x9e3779b9 * (c + 1) + r * 1024 + e)``. I is bits 11:0 of ``h`` and Q is bits
27:16, each sign-extended from 12 to 16 bits.

Layer pixel of step ``s``, row ``r``, column ``e``:
``h = mix32(0x85ebca6b * (s + 1) + r * 1024 + e)``. The silhouette bit ``m`` is 1 when
``(r - 512)**2 + (e - 512)**2 < (100 + 50 * (s % 4))**2``. The amplitude is bits 7:2 of
``h`` where ``m`` is 1 and 0 elsewhere, and the phase is bits 14:8.

Row hash. A region row of 1024 samples (or 1024 pixels, each zero-extended to 32 bits) is
checked by its 64-bit FNV-1a hash over 32-bit words in column order:
``h = 0xcbf29ce484222325``, then for each word ``h = ((h ^ word) * 0x100000001b3) mod 2**64``.

Bench memory map
----------------

=========  ======================  =========================================
region     base beat               register
=========  ======================  =========================================
F0         0x000000                FIELD0
F1         0x020000                FIELD1
F2         0x040000                FIELD2
P          0x060000                SCRATCHP
Q          0x080000                SCRATCHQ
layer s    0x0A0000 + s * 0x10000  LAYERs
=========  ======================  =========================================

Bench settings: SCALE ``f = 2``, ``i = 2``; PITCH 59840 (3.74 um); WAVELENGTH 8512,
8320 and 7200 (532, 520 and 450 nm); DZ 50,000,000, 20,000,000, 10,000,000 and
5,000,000 nm.

The top bench's traffic run (case ``step1_divide``) sets WAVELENGTH0 to 8412 (525.75 nm) and
DZ1 to 19,999,591 nm instead. For the bins of ``K = 81209`` the quotient ``Q`` of the rotation
then lies 52 / ``D`` above an integer, and their angle ``h`` sits at a step, so a quotient
one too low changes them. Six of the first 192 rows of phase B hold such bins.

The far run (case ``step1_far``) sets DZ1 to 2,190,047,353 nm. There ``G`` needs 37 bits and
the band limit is 6, against 28 when ``G`` is clamped to 32 bits, so row 0 of phase B already
shows a wrong limit.

The wide_c_fine run takes two cases in turn. Case ``step1_wide_c`` sets PITCH to 16000 (1 um)
and DZ1 to 800,000,000 nm. There ``C`` is 0.41, so ``coef_c`` needs its bits 33:32, and the
band limit is 1, so the bins next to DC in row 0 of phase B already show a ``coef_c`` cut to
32 bits. Case ``step1_fine`` sets PITCH to 5107 (319.2 nm) and DZ1 to 40,000 nm. The band
limit is 511, and bins from ``K = 377458`` on are evanescent, so every row of phase B with
``abs(k2)`` from 342 to 511, the first being rows 5 and 6, holds bins inside the square band
that must be zeroed.

Vector files
------------

Lane case ``NAME`` in ``tests/cases/lane/``, each value one hexadecimal number a line:

==============  =================================================================
file            contents
==============  =================================================================
NAME.cfg        inverse, rotate, scale, frac_a, coef_b, coef_c, k_limit, row count
NAME.rows       the row index of each row
NAME.in         the input samples, row after row, 1024 a row
NAME.out        the expected output samples in the same order
==============  =================================================================

Top case ``NAME`` in ``tests/cases/top/NAME/``: one file for each checkpoint, with the
expected row hashes of a region, 1024 lines:

=================  ===============================================
file               region and moment
=================  ===============================================
sSTEP_a_p.hash     P after phase A of step STEP
sSTEP_ct1_q.hash   Q after CT1
sSTEP_b_q.hash     Q after B
sSTEP_c_q.hash     Q after C
sSTEP_ct2_p.hash   P after CT2
sSTEP_d_f.hash     the step's field region after D
=================  ===============================================

Lane bench runs
---------------

The runs are those of ``designs/asp_lane.json``. ``+case`` names one case or a list of cases
separated by commas (``+case=rot_wide_c,rot_fine``), and the bench runs them in order, each
from its own reset, with its own controls, stream and checks. The other options apply to every
case of the run, and the random stream starts again from ``+seed`` for each case, so a case
gets the same gaps and junk in whichever run it is. Cases with the same options can therefore
share a run. A run ends with one BENCH PASS or BENCH FAIL for all its cases, and prints the
latency of the first row of its first case without gaps as FIGURE ``lane_latency_cycles``.
The first run, ``fwd_random`` alone, gives the bench's figure and the activity for power.

Every case checks each output sample against the model, ``out_first``, ``out_valid`` only in
steps, and ``out_data`` held between steps. Without gaps, it also checks that every row leaves
on consecutive cycles with the same latency, within the limit of the interface.

=================  ==================================================================
option             effect on each case of the run
=================  ==================================================================
``+test=reset``    a clk reset of 3 cycles after 1,724 steps, with steps and
                   ``in_first`` presented while it is low, then the whole case again
                   from the first cycle after the reset
``+gaps=1``        random cycles without a step, from ``+seed``
=================  ==================================================================

==============  =====================================================================
case            contents
==============  =====================================================================
fwd_random      forward, ``f = 2``, random samples within +-2**13
inv_random      inverse, ``i = 2``, random samples within +-2**11
fwd_edges       forward, ``f = 0``, impulses, full-scale DC, alternating and extreme
                values
inv_saturate    inverse, ``i = 0``, random samples from +-2**15 in row 0 down to
                +-2**8 in row 7, which saturate at the narrowing
inv_rows        inverse, ``i = 2``, changing row indices
rot_dz50        rotation at 50 mm, 532 nm and 3.74 um, with rows at ``k_limit`` and
                ``k_limit + 1``
rot_dz10        rotation at 10 mm, 450 nm and 3.74 um
rot_divide      rotation with ``coef_c = 2**32 - 1`` and ``k_limit`` 511, with bins of
                ``K = 210625`` next to a step of the quotient, and evanescent bins
                from ``K = 417347``
rot_wide_c      rotation at 800 mm, 532 nm and 1 um, where ``C`` is 0.41, so
                ``coef_c`` is above ``2**32``, and ``k_limit`` is 1
rot_top_c       rotation with ``coef_c = 2**34 - 1`` and ``k_limit`` 511
rot_fine        rotation at 40 um, 532 nm and 319.2 nm, with evanescent bins from
                ``K = 377458`` inside the square band of ``k_limit`` 511, which must
                be zero
==============  =====================================================================

Every rotation case is a forward transform with ``f = 2``.

Top bench runs
--------------

The runs are those of ``design.json``. With ``+rows=N`` a run ends once N rows of its last
checkpoint are checked. ``S`` is the cycle in which the register file takes a transfer, as
in the interface specification, section "Registers". With the handshake free, the bench
places it at the third clk edge after the hclk edge that follows the address phase.

=========================  ==================================================================
run                        what it checks
=========================  ==================================================================
workload                   every checkpoint of step 1 at latency 16 (FIGURE
                           ``step_cycles``), locked writes during the frame, a second
                           frame_sync held and a third ignored, and the held frame's start
traffic                    case ``step1_divide``: a clk reset in the corner turn's handoff
                           from tile row 0 to 1, then 192 rows of phase B under random
                           latency and ready, latency bursts and write stalls
clk_reset_16, clk_reset_1  clk resets alone in mid-traffic at latency 16 and 1, with
                           transfers in the handshake, during the reset and in the first
                           hclk cycle after it, then a checked frame. Before that, clk
                           resets from idle with the registers at their reset values. A
                           frame_sync high in one cycle, the first cycle after the reset
                           (lengths of 3 to 10 cycles, releases from 0.05 to 0.99 of a
                           cycle) or 1 to 20 cycles later, must start its frame when the
                           20-cycle window ends, one cycle before the frame of a frame_sync
                           21 cycles after the reset. A frame_sync high only during the
                           reset, or held high through it, must start none. Then a write
                           of PITCH waits across each of 40 more clk resets, which fall
                           0.1 or 2.1 ns after its request rises and rise at five points
                           of an hclk cycle. It must get ERROR and take effect. A write
                           of DZ2 sampled at the third hclk edge after the rise must get
                           ERROR and have no effect, and one at the fourth to sixth edge,
                           where the first request can still be high, must get OKAY
                           after six or more wait states and take effect.
hclk_reset                 hclk resets alone during writes while idle and during a frame,
                           each followed by a transfer in the first hclk cycle after it.
                           First, 48 writes of random values to random settings, each from
                           the reset values after ten idle clk cycles, with hresetn falling
                           at a random point of the START cycle (the first cycle of the data
                           phase, with the handshake free) at least 50 ps from either edge.
                           The master drives IDLE and new random hwdata as hresetn falls,
                           and hresetn stays low over four hclk edges. A read 30 clk cycles
                           after the release must return the old value. Writes with hresetn
                           falling at the falling edge of data-phase cycle 1 to 8 must have
                           no effect in cycle 1 and take effect in the others. Writes of
                           FIELD0 and FIELD1 with hresetn falling 10 ps into their START
                           cycle must have no effect, and 10 ps before its end, within the
                           setup time, may also take effect. The next transfer must take
                           six wait states. A write of FIELD0 or SCRATCHQ caught in its
                           handshake by resets of both domains, in either order of
                           assertion and of release, must not take effect. Every register
                           reads its reset value from the first hclk cycle after, and the
                           next write and read take six wait states.
regs                       reset values, field widths, unlisted addresses, transfers other
                           than words, a frame without steps, STATUS bits and locked writes.
                           Around a frame without steps whose frame_sync is high in cycle
                           ``n`` alone, one setting of each kind written with ``S`` from
                           ``n - 1`` to ``n + 4`` gets ERROR and keeps its value from
                           ``n + 1`` to ``n + 3`` (the cycle of ``done``), and OKAY
                           otherwise. A STEPS write refused in ``n + 1`` leaves the frame
                           without reads, and one taken in ``n`` starts its step. With
                           frame_sync first high in ``n`` during a frame of step 0, STATUS
                           read with ``S`` in ``n + 1`` must show held 0 and late 0, and in
                           ``n + 2`` held 1 and late 0. A write of 1 to late must leave it
                           set with ``S`` in ``n + 1`` or ``n + 2`` and clear it in
                           ``n + 3``. Each try starts from a clk reset.
held_lock                  a frame of step 0 with a second frame_sync held, run twice from
                           the same state, the second time after a clk reset. ``done`` must
                           come as many cycles after frame_sync in both runs. On the second,
                           a write of STEPS = 0 with ``S`` in the cycle of ``done`` must get
                           ERROR and leave STEPS at 1, and the held frame must start in that
                           cycle and run step 0.
random_pace                no lane stall in the first 256 rows of phase A under random
                           latency
far                        case ``step1_far``: phases A and CT1 and the first 64 rows of B
wide_c_fine                cases ``step1_wide_c`` and then ``step1_fine``, each through
                           phases A and CT1 and the first 64 rows of B. A clk reset ends
                           the first frame.
=========================  ==================================================================

Respin bench
------------

The respin is tested by the same benches with ``eco/respin_bench.patch`` applied to a copy
of ``tb/`` (``make respin-bench``, in ``build/respin/tb``), against the patched RTL in
``build/respin/rtl`` and vectors that the model writes with its respin option
(``tests/cases/respin/``). The frozen ``tb/`` is left as it is, since its memory model
fails a bench that has more than 16 reads outstanding. The runs are those of
``designs/asp_lane_respin.json`` and ``designs/asp_top_respin.json``, so ``signoff run`` on the
respin configurations runs them.

=====================  ==================================================================
run                    what it checks
=====================  ==================================================================
lane, every case       ``spare_out[0]`` against the flag rules in every cycle: an event
                       of the inverse output shows three cycles later, a clear on
                       ``spare_in[0]`` takes effect three cycles later, and a set wins
lane:inv_saturate      with ``+flag=collide``: ``spare_in[0]`` held high for a pass, so
                       that every event meets a clear, then a clk reset while the flag is
                       set, then a pass that leaves it set
lane, ``+test=reset``  the flag is 0 after a reset of clk
top:flags              SATURATION read every few thousand cycles during frame3 and
                       compared with the model's flags after each step, writes of 0 and
                       of lanes that the model never sets in between, and a clear in
                       phase A of step 7; bit 31 reads 1 in every read
top:flag_clk_reset     clk reset alone with a SATURATION write in its handshake and a
                       read during the reset (ERROR); the first transfer after it reads
                       0x80000000, and the next frame reaches 24 reads outstanding
top:flag_hclk_reset    hclk reset alone during flag reads, and during clearing writes with
                       the reset half an hclk cycle before and after the request rises,
                       while the frame runs; the first read after each gives the flags
                       as they stood, the written bit either value and every other bit
                       exact, and the credits stay at 24. A clearing write with the
                       reset 10 ps into its START cycle must leave its flag set, and one
                       with the reset 10 ps before the end of that cycle may clear it.
top:credits            phase A at a latency of 40 cycles reaches exactly 24 reads
                       outstanding, also with ``fmr_req_ready`` low at random; then,
                       while the first corner turn runs, 2,000 reads at a latency of 23
                       are accepted in as many cycles with 24 outstanding, and at 24 the
                       port has one cycle without a request in every 25
top:workload_respin    the workload at latency 16 (FIGURE ``step_cycles``), then one step
                       from a reset at latency 24
=====================  ==================================================================

The base bench's other top runs (traffic, both clk resets, the hclk reset, registers,
random pace and far) run unchanged on the respin, except that they expect SATURATION to read
0x80000000 where the base reads 0. ``make respin-bench-faults`` shows that the lane
bench fails on the frozen lane, whose ``spare_out[0]`` never rises.

Surviving mutants
-----------------

Sign-off's mutant check draws its mutants from the RTL, so the survivors change with the
code. The runs at commits a3de196 and 43d545d (29 of 30 and 16 of 20 caught) left the same
five survivors, and the runs at commits 9c08711 and 475d1ed (29 of 30 and 18 of 20) left
the first three, at lines 44, 280 and 123. Each was traced from the mutated register to every port, and none
of them can change a port:

=================================  ==========================================================
mutant (as the check names it)     result of the trace
=================================  ==========================================================
``asp_delay_pair.sv:44``           the mutated bit of ``second`` never reaches a lane output
``asp_step_sequencer.sv:280``      the lane settings load on the same values either way
``asp_derive.sv:123``              the derived coefficients reach the lanes unchanged
``asp_corner_turn.sv:259``         ``read_destination`` does not change within a corner
                                   turn, so the drain destination is the same either way
``asp_corner_turn.sv:116``         the clk reset reaches the corner turn through the reset
                                   synchronizer, so it lasts at least two edges; the first
                                   clears ``drain_active`` and the second takes the pending
                                   handoff, so ``handoff_pending`` is 0 when the reset ends
=================================  ==========================================================

The last one was also run: the traffic run's clk reset lands in the corner turn's handoff
from tile row 0 to tile row 1, which the run now requires, and the real and the mutated RTL
give the same memory traffic. Forced to a single-edge reset, which the pin cannot give, the
mutant runs a stale drain and the bench fails.
