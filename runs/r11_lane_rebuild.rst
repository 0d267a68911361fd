r11: the lane rebuilt with r10's fixes, and its second sign-off run
===================================================================

``make lane-final`` from synthesis, 8 threads, RTL of commit 16462e2 (the delay lines of
``u_stage5`` and ``u_stage6`` as packed arrays) and the flow of commit a7592dc: a tie cell
for each spare set, a port buffer behind each scan output, spare supply pins connected
(commit 22b3d24), slew repaired to 20% under the limit, and each SRAM clock pin driven by
a BUFx8 beside its leaf buffer instead of hanging on the leaf.

=====================  ===================  ===================
figure                 r10                  r11
=====================  ===================  ===================
synthesized cells      123,463              123,438
spare cells            2.34%, 21.9 um       2.34%, 22.1 um (36 clusters of 7 sets)
hold buffers (tree)    3,486                3,290
global route           no overflow          no overflow
detailed route         0 after 5 passes     0 after 7 passes
=====================  ===================  ===================

``signoff run signoff/asp_lane.toml --record -j 6``: **SIGNOFF FAIL**, 22 checks passed.
rtl, grid and clocks now pass, and were reported failed only because their rows in
``signoff/pending`` had nothing left to cover (the rows are removed). ``record`` wrote the
level's first 13 figures to ``runs/signoff.csv``.

==============  ======  ===========================================================
check           result  figure
==============  ======  ===========================================================
slack           pass    setup +19.3 ps (func, SS), +179.6 (TT), +242.0 (FF);
                        hold +8.2 (SS), +8.0 (TT), +3.7 (FF); shift +4.66 ns
clocks          pass    latency 326 ps at SS, skew 55 ps, port skew 34.8 ps, clock
                        slew 29.5 ps at TT (77.2 in r10)
rtl             pass    7,589 of 7,589 register next states proved equal to the RTL
                        (414 registers without a partner in r10)
grid            pass    0 supply pins on no net (5,114 spare-cell pins in r10)
equiv, gatesim  pass    gatesim 24 of 24
crossings, lvs  pass    lvs: 0 shorts, 0 of 127,437 nets open
drc             pass    258 rules run: 0 violations, 39,057 markers in the stock
                        rule classes
routing         pass    395,403 um of signal wire
power           pass    73.6 mW at TT (32.2 mW of it the five SRAMs), estimate
ir              open    1.19% on VDD and 0.96% on VSS against 0.5%, at the 32x46
                        register file on the west edge
electrical      open    slew 0.326 ns against 0.32 on 16 pins at FF
size            open    120,272 logic cells against 90,000
==============  ======  ===========================================================

The views written from the routed lane, one session a corner, give an insertion delay of
258 to 346 ps at SS (rising edge) and 158 to 222 ps at FF, about 25 ps less than r10's.

The IR drop is the first measured one. The lane is fed only at its 62 M6 pin shapes, and
the worst point is the register file at the west edge, farthest from the straps' feed in x.
The electrical misses are 16 pins of a few high-fanout nets at FF, 6 ps over the limit.
Both are open; a scripted repair on the routed database and a denser strap pitch over the
west macro column are the next steps.
