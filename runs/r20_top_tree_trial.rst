r20: a trial top on the placed lane's views, for the clock tree
===============================================================

While the lane was rebuilt (run r19), the top was built from synthesis to its clock tree on
views written from the lane's placed database, in a scratch folder at 6 threads. Such a
top is not the design: the placed lane's views carry no clock insertion delay, so nothing
from it is signed off or kept. It served to read the top's tree before the rebuild's own
tree step, and to try the tree hooks on it. Flow of commit d3614b3.

Placement
---------

With the scan enable held low, the placed trial top met setup at SS by +20 ps. The worst
paths ran from the sequencer's static pass controls to lane 3's staging, the region where
r16 lost 170 ps at global route through the buffer place11933. The trial's placement shows
no slew problem on that net (88 ps at the inverter that drives it), so the cause appears
only once the lanes' real views and the global route are in. It was not traced further
here.

Clock tree
----------

The branch balance of commit d3614b3 took the latest branch of each clock as its target.
Round 2 put one delay buffer ahead of the free registers' common net, which moved all 4,098
free registers from 483.2 to 524.7 ps, and every gated branch was then 21 to 34 ps short
again. Round 3 added 26 buffers that no round measured::

    [INFO FLW-0792] Clock clk, free registers: 4098 registers at 483.2 ps, 15.8 ps short.
    [INFO FLW-0793] Clock balance round 2: 10 delay buffers.
    [INFO FLW-0792] Clock clk, free registers: 4098 registers at 524.7 ps, 0.0 ps short.
    [INFO FLW-0792] Clock clk, lane\[0\].u_staging/u_field_gate.u_icg: 384 registers at 491.1 ps, 33.6 ps short.
    [INFO FLW-0793] Clock balance round 3: 26 delay buffers.

A probe on the trial's tree (latencies from sign-off's own SDC procedures, placement parasitics, scan
enable held low, after the port hook's first version had moved 10 registers) found 460 registers on port paths, 102 of them more than 50 ps from the
clock's mean arrival at SS. Whole leaves of the read engine's return registers sat 80 to
85 ps late and others 35 to 42 ps early, and the west edge's scan heads 135 to 148 ps late.

The balance now takes the free registers as the reference of each clock and never delays
them (commit f209f6b). A port hook follows it: a leaf whose port registers are early on
average gets delay buffers ahead of its buffer, and a late leaf's buffer moves one level
up the tree, never past a clock gate. Both ran on a copy of the trial's placed database:

=====================================  ==========================  ==========================
figure at the tree (SS, estimated)     commit d3614b3              commit f209f6b
=====================================  ==========================  ==========================
balance                                4 rounds, not converged     1 round, 30 buffers
gated branches against the free ones   21 to 34 ps short           -7.9 to +0.5 ps
port registers over 50 ps              102 of 460                  9 of 461, then 0 after
                                                                   one round of the port hook
=====================================  ==========================  ==========================

The hook's first version found only 258 port registers, since it looked instances up by the
timer's names, which lack the database's escapes, and it counted scan enable paths in its
second try (10,099 registers). Both were fixed before the commit. Sign-off counts 692
registers of clk on port paths (runs r17 and r18), and the hook finds 461 of them. The
difference was not resolved here.

Not done: global route of the trial (stopped during its hold repair, to free the cores),
and any check of the hook on a routed top.
