r14: a band sized by its routes
===============================

Both levels at commit 2541f31. The lane outline changed from 109.4 x 270.8 um to
120.96 x 244.62 um at the same core area (28,804 um2, 54% starting utilization), so that
four lanes with 11.856 um channels stand on a band of 125.8 um in a die of
521.694 x 372.6 um (1.4001:1). The band holds a 36 um strip of cells along the pins, the
row of SRAMs and 43 um of rows under the lanes. The lane went through the whole flow to
GDS. The top went through placement, its tree and global route, with the lane's placed
views for placement and its tree views for the tree and the route.

The cause came from r13's cuts. Counted across vertical cuts every 30 um in the band
(``flow/scripts/report_band_cuts.tcl``), 1,000 to 1,900 nets crossed each cut of the 67 um
band, which had about 2,000 horizontal tracks on M2, M4 and M6, less the SRAMs' blockages.
The new band has about 2.9 times the tracks. On the placed r14 top the same report read
2,079 nets at x = 240 um, the corner turn's cut, and less elsewhere.

================================  ==================  ==================
figure                            r13                 r14
================================  ==================  ==================
band height                       67 um               125.8 um
die                               475.7 x 339.9 um    521.694 x 372.6 um
global route overflow             95,932              0 (9 extra iterations)
global route wire length          1,062,513 um        904,410 um
M2 resources (global route)       1.40 M              2.62 M
hold buffers (tree step)          11,725              10,774
spare cells (top)                 2.60%               2.40% (133 clusters)
================================  ==================  ==================

The top's tree line-up read block pins at 410.6 ps, the lanes' registers at 781.3 ps and
the top's at 687.5 ps, with 31 delay buffers. After the global route's repair the flow
report read::

    wns -43.15
    tns -452.01

The worst paths end at the read engine's credit count and lane 1's outer spare output
register (``lane[1].spare_out_q``), and 2,229 endpoints needed hold repair (19 more hold
buffers). One hold miss of -10.8 ps stays at the scan input of ``scan_head_12``.

The lane, rebuilt in the new outline, read -246.3 ps at placement (r11: -243.6 ps), -283 ps
after the tree with TNS -8.5 ns (r11: -271 ps, -9.2 ns), and no overflow in global route
(560,124 um). Detailed route reached 0 violations. The grid over the lane's SRAMs gained M5
straps at 0.72 um pitch, because r11's three worst IR points were SRAM pins fed by two M5
straps over the 32 x 46 register file. A sign-off run of this lane was started and did not
finish, so its IR drop is not measured.

Both levels were built again from the same commit on a new machine, at 8 threads. The
lane's placement read the same -246.3 ps and TNS -1,034 ns, and the top's placement the
same -727.44 ps (scan-enable paths, which placement's repair still sees), 133 spare
clusters at 2.40% and a farthest point of 22.8 um from a spare flip-flop.

Not done in r14: the top's detailed route, GDS and sign-off, and the lane's full sign-off.
