r23: timing of the credit loop
==============================

The credit loop (design review R4 and S3) runs from ``fmr_rsp_valid`` and the credit count
through the compare against the credit-limit flip-flops to ``fmr_req_valid``, in one cycle.
The limit's flip-flops take their D inputs from tie cells, so that every compare path is
timed and repaired in the base, including those through bit 3, which the 24-credit respin
makes live. This record shows those paths in the routed top of run r23.

``flow/scripts/report_credit_loop.tcl`` reads r23's ``6_final.odb`` with its extracted
parasitics for both corners and the functional constraints, and reports setup at SS, 0.63 V,
100 C with 5% OCV and 30 ps setup uncertainty. It was run through ORFS's ``run`` target
(``RUN_SCRIPT=flow/scripts/report_credit_loop.tcl``) on a copy of r23's results.

============================  ==================================  =========  ==========================
start                         slack to ``fmr_req_valid`` (ps)     endpoints  worst slack (ps), endpoint
============================  ==================================  =========  ==========================
limit bit 0                   648.5                               35         527.5, ``fmr_req_addr[21]``
limit bit 1                   644.6                               35         523.6, ``fmr_req_addr[21]``
limit bit 2                   620.3                               35         510.2, ``fmr_req_addr[21]``
limit bit 3                   544.5                               35         436.8, ``fmr_req_addr[21]``
limit bit 4                   545.6                               35         438.7, ``fmr_req_addr[21]``
count bit 0                   646.5
count bit 1                   555.3
count bit 2                   617.7
count bit 3                   525.8
count bit 4                   632.8
``fmr_rsp_valid`` (port)      167.4
============================  ==================================  =========  ==========================

Every limit bit reaches the same 35 endpoints (``fmr_req_valid``, the request address
register and the queue's pointers), so the paths through bit 3 are timed although its D
input is tied low in the base. The loop's worst path starts at the port, whose 400 ps input
delay leaves 167.4 ps.

The path through limit bit 3::

   Startpoint: u_read_engine/u_credit_limit.limit[3]$_DFF_P_
   Endpoint: u_read_engine/fmr_req_valid$_SDFF_PN0_
    Delay   Time   Description
      0.0    0.0   clock clk (rise edge)
    727.0  727.0   clock network delay (propagated)
    137.6  864.6 ^ u_read_engine/u_credit_limit.limit[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     42.0  906.6 v u_read_engine/_2371_/Y (INVx1_ASAP7_75t_R)
     35.7  942.3 ^ u_read_engine/_2372_/Y (NOR2x1_ASAP7_75t_R)
     37.2  979.5 v u_read_engine/_2389_/Y (NOR3x1_ASAP7_75t_R)
     26.3 1005.8 ^ u_read_engine/_2390_/Y (NAND2x1_ASAP7_75t_R)
     15.8 1021.7 v u_read_engine/_2392_/Y (AOI21x1_ASAP7_75t_SL)
     48.7 1070.3 v u_read_engine/place8322/Y (BUFx2_ASAP7_75t_SL)
     52.3 1122.6 v u_read_engine/_4381_/Y (OA21x2_ASAP7_75t_R)
          1122.7   data arrival time
   1000.0 1000.0   clock clk (rise edge)
    634.5 1634.5   clock network delay (propagated)
    -30.0 1604.5   clock uncertainty
     80.7 1685.2   clock reconvergence pessimism
    -18.0 1667.2   library setup time
    544.5   slack (MET)

The path from the port::

   Startpoint: fmr_rsp_valid (input port clocked by clk)
   Endpoint: u_read_engine/fmr_req_valid$_SDFF_PN0_
    725.8  725.8   clock network delay (propagated)
    400.0 1125.8 v input external delay
     28.9 1160.2 v wire3415/Y (BUFx12f_ASAP7_75t_R)
     58.3 1218.6 v u_read_engine/place10483/Y (BUFx6f_ASAP7_75t_L)
     36.1 1254.7 ^ u_read_engine/_2378_/Y (NAND2x2_ASAP7_75t_SL)
     23.5 1278.2 v u_read_engine/_2379_/Y (OAI21x1_ASAP7_75t_R)
     21.0 1299.1 ^ u_read_engine/_2380_/Y (AOI21x1_ASAP7_75t_SL)
     18.9 1318.0 v u_read_engine/_2392_/Y (AOI21x1_ASAP7_75t_SL)
     48.7 1366.7 v u_read_engine/place8322/Y (BUFx2_ASAP7_75t_SL)
     52.3 1419.0 v u_read_engine/_4381_/Y (OA21x2_ASAP7_75t_R)
          1419.1   data arrival time
   1000.0 1000.0   clock clk (rise edge)
    634.5 1634.5   clock network delay (propagated)
    -30.0 1604.5   clock uncertainty
    -18.0 1586.5   library setup time
    167.4   slack (MET)

Not checked here: hold on these paths (sign-off's hold reports of r23 cover them) and the
respin's own timing, in which bit 3's D input moves to a high tie and the paths stay the
same cells and wires.
