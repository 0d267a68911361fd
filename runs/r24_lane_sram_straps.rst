r24: wider M5 straps over the lane's SRAMs, a grid trial on r19's routed lane
==============================================================================

The lane's static IR drop was 0.60% on VDD and 0.54% on VSS in r19, against its 0.5%
share, worst at the centre of the 32x46 register file (u_stage4, at 4.12, 144.6 um). The
sign-off ``ir`` check feeds each macro's current in at the node nearest its centre. The
register file's 2 mW then leaves through the M4 pin at its centre, the two M5 straps that
cross it beside that point (x 3.73 and 4.45 um), and their vias up to the M6 strap above,
which carried 0.69 to 0.80 mA each, the largest via currents in the lane::

    Worstcase IR drop: 4.22e-03 V
    Percentage drop  : 0.60 %
    Maximum current    : 7.96e-04 A

Trial
-----

r19's routed lane (the sign-off's own copy of its database) had its VDD and VSS wiring
removed and its grid built again by ``pdngen``, once with ``asp_lane_pdn.tcl`` as it was
and once with the M5 straps over the SRAMs 0.216 um wide in place of 0.12 um (the next
width that the kit allows), at the same 0.72 um pitch. The drop was then solved with the
script that r19's sign-off ``ir`` check had written for each net, with only the database
path changed. Signal wiring was left as it was, so the trial judges the grid alone and is
not a sign-off.

==========  ================  ================  ================
net         r19 sign-off      grid rebuilt      wide M5 straps
==========  ================  ================  ================
VDD         0.60% (4.22 mV)   0.60% (4.22 mV)   0.36% (2.55 mV)
VSS         0.54% (3.80 mV)   0.54% (3.80 mV)   0.36% (2.50 mV)
==========  ================  ================  ================

The rebuilt grid repeats r19's figures exactly, so the difference is the straps' width.

The lane was then taken from its grid stage through global route with the wider straps in
a separate build folder (3 threads). The floorplan and scan check passes on its placement,
and so does ``signoff run --early``. Its global route has no overflow, +2.56 ps of setup
at SS as in r19, and 560,135 um of wire (r19: 560,117 um). M5 loses 0.5% of its routing
resource.

Not run
-------

The lane's detailed route, finish and sign-off with the wider straps were not run here,
because the top's post-route repair and sign-off (r22, r23) took the machine. The lane's
abstract and timing views change with the rebuild, so the top must be built again on them.
The commit that carries the wider straps therefore leaves the lane and top databases of r19
to r23 behind.
