r04: lane placement after the RTL timing fixes
==============================================

Two rounds of RTL changes followed r02, each placed in a scratch run of the same flow
(synthesis, floorplan and placement with the settings of ``make lane-place``, 4 threads).
Slack is the worst register-to-register setup slack at SS with 5% OCV and 30 ps
uncertainty, on placement parasitics, with the functional constraints.

==============================  =========  ==========  ==================  =========
commit                          WNS (ps)   TNS (ns)    failing endpoints   latency
==============================  =========  ==========  ==================  =========
4602c3e (r02)                   -117.0     -5.0        159                 1,055
cf14e18                         -72.2      -0.83       65                  1,055
510bce0                         +19.7      0           0                   1,058
==============================  =========  ==========  ==================  =========

cf14e18 gives every station, stage and rotator its own registered copy of the static
controls (33 copies of ``inverse``, kept so that synthesis does not merge them) and splits
the phase generator's two wide products over one more step each. What remained were the
22 x 16 products of the W1024 and W64 multipliers and the 16 x 16 products of the bin
rotation::

    u_rotate3 i_part   -72 ps
    u_rotate7 common   -23 ps
    u_bin_rotate       -12 ps

510bce0 splits each 16-bit factor into a signed high and an unsigned low byte, registers
the partial products and sums them in the next step; the stations downstream move by one
step, so every output stays bit-exact. The nearest paths are now the twiddle table lookups
(``u_rotate3`` sine, +19.7 ps). Placed design area is 16,237 um2 at 56%.

The bench passes bit for bit after each round, with coverage at 99.5% of lines and 98.6%
of branches and mutants at 30 of 30 and 20 of 20.

Not checked: ORFS's own ``3_detailed_place.rpt`` of these runs reads -347 ps, on paths
from ``scan_en`` to the scan-enable pins of the spare flip-flops. The SDC that the flow
writes after floorplan (``3_place.sdc``) does not keep the project's
``set_case_analysis 0`` on ``scan_en``, so the flow's own repair stages see these paths;
the project's report reads the constraints as written. This is to be settled before the
clock tree.
