r19: the lane rebuilt on a new machine, and its sign-off
========================================================

The build folder was empty on a new machine, so the lane went from synthesis to GDS again
(``make VIEW_SOURCE=6_final NUM_CORES=8 lane-final lane-views``), with the RTL frozen at
43d545d and the lane's flow unchanged since r15. The clock tree hook of commit d3614b3 that
lines up port registers is off for the lane. The whole chain took 76 minutes, the detailed
route 40 of them (peak 32.1 GB). ``signoff run signoff/asp_lane.toml`` then ran in full.

Rebuild
-------

Placement and the tree repeated r15's figures (-246.3 ps and TNS -1,034 ns after placement,
-282.97 ps after the tree). From the global route on the figures differ a little, which
was not traced::

    [INFO GRT-0018] Total wirelength: 560117 um                    (r15: 560,124 um)
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 386246 um.                                  (r15: 386,320 um)

Sign-off
--------

::

    OPEN  size         1 of 2 items passed, 53 s
    PASS  slack        36 of 36 items passed, 289 s
    PASS  lvs          7 of 7 items passed, 303 s
    PASS  drc          3 of 3 items passed, 569 s
    OPEN  ir           0 of 2 items passed, 611 s
            fail drop/VDD: 0.60257 % (at most 0.5), 4.22 mV at u_stage4/g_word.u_delay.g_regfile_32.u_memory/u_macro (4.12, 144.624)
            fail drop/VSS: 0.54343 % (at most 0.5), 3.8 mV at u_stage4/g_word.u_delay.g_regfile_32.u_memory/u_macro (4.12, 143.856)
    SIGNOFF OPEN asp_lane (not signed off): 27 passed; open: size, ir

=======================  ==============  ==============
figure                   r15             r19
=======================  ==============  ==============
setup slack, SS          +27.7 ps        +35.1 ps
hold slack, FF           +1.9 ps         +1.5 ps
setup slack, shift SS    not recorded    +4,646 ps
port skew                not recorded    28.5 ps
clock slew, TT           not recorded    34.6 ps
IR drop VDD / VSS        0.60% / 0.54%   0.60% / 0.54%
wire length              386,320 um      386,246 um
power (TT, workload)     73.5 mW         73.5 mW
DRC                      0 (65 windows)  0 (65 windows), 38,536 stock-rule markers
bench latency            1,058 cycles    1,058 cycles
=======================  ==============  ==============

The bench, coverage (99.5% of lines, 98.6% of branches), mutants, gate-level simulation,
equivalence and crossings pass as well. The first attempt failed every bench item,
because the bench vectors are written by ``make vectors`` and the new machine had none:
``signoff`` then reported ``tests/cases/lane`` as missing. ``make ci`` writes them first.

IR drop
-------

The drop is the same as r15's to the microvolt, since the grid and the SRAM power did not
change. The current file of this run shows where it sits. The 32 x 46 register file's M4
supply pin is crossed by two M5 straps only (x 3.73 and 4.45 um), and the M5 to M6 vias
above it, at y 141.2, 145.5 and 149.8 um, carry 0.69 to 0.80 mA each, the largest currents
in the lane::

    M5 4.4520 141.2080 M6 4.4520 141.2080 7.961e-04
    M5 3.7320 141.2080 M6 3.7320 141.2080 7.671e-04
    M5 4.4520 149.8480 M6 4.4520 149.8480 7.614e-04

So the drop is in the M5 runs of up to 4.3 um between the macro's pin and the M6 straps,
and in the few vias that share its current. A denser M6 over the SRAMs, or wider M5
straps there, would shorten or widen that path. Either changes the lane's grid and so its
abstract and the top, and neither has been tried.

Own scripts on r19
------------------

The scan flush shifts every bit of the 4 chains (7,571 scan flip-flops, 5 passed, 84 s).
SLVT cells are 0.12% of the standard cells (160 of 129,785). Spare cells are 354.6 um2,
2.37% of 14,940 um2 of standard cells, and every point lies within 22.3 um of each spare
type. The floorplan check of the placed lane passes.
