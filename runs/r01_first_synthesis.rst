r01: first synthesis of the lane and the radix
==============================================

The lane RTL at commit c784467 was synthesized flat with Yosys (booth multipliers, ABC at a
1 ns target, ASAP7 RVT at SS), the four delay-line macros as black boxes, to count cells
before the floorplan and to choose the FFT radix.

========================  =======  ==========
unit                      cells    area (um2)
========================  =======  ==========
phase generator           16,263   2,307
W1024 / W64 multipliers   12,363   1,581
W16 rotators (two)        5,771    760
bin rotation              4,137    548
stages 5 to 9 (flops)     5,800    802
stages 0 to 4 (logic)     4,576    590
quarter-turn rotators     1,623    187
stations, narrowing, top  2,607    319
lane, flat                50,717   6,924 plus 1,573 of macros
========================  =======  ==========

The lane is about 1.7 times the plan's 30,000 cells. The excess lies in the phase
generator (square root, divider and the 32 x 32 product) and the multipliers, which the
bit-exact arithmetic needs. Radix 2^5 would replace the W64 multiplier by a W32 and a W8
constant rotator of about the same size, and radix 2^3 would add a third general
multiplier, so neither comes nearer 30,000. Radix 2^4 stays.

The flow's own synthesis of the same RTL, with the adder map emptied and ABC's delay
script (ABC_AREA = 1), gave 125,987 cells and 15,490 um2 including the macros, more than
twice this count: see r02.
