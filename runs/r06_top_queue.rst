r06: top placement with the corner-turn queue
=============================================

``make top-place`` at commit d2b1ed0 (the fixes of r05), lane views from its placed
database, figures from ``do-report-place``:

======================  =================  =================
figure                  r05 (e425374)      r06 (d2b1ed0)
======================  =================  =================
top cells (placed)      54,121             54,890
worst slack (clk)       -179.9 ps          -200.5 ps
total negative slack    -6.0 ns            -4.9 ns
======================  =================  =================

The corner-turn and window paths of r05 are gone. The worst path is now local to each
lane's staging and layer mix::

    Startpoint: lane[3].u_staging/layer_available[0]$_SDFF_PP0_
     9   21.3  267.3  169.1  169.1 ^ lane[3].u_staging/layer_available[0]$_SDFF_PP0_/QN
    12   18.1   97.4   87.4  279.5 v lane[3].u_staging/_2478_/Y (OR3x2_ASAP7_75t_L)
     9    9.9  123.0   60.7  699.3 ^ lane[3].u_staging/_2917_/Y (AOI21x1_ASAP7_75t_L)
     1    5.7   68.6   69.9 1138.9 v lane[3].u_mix/_4169_/Y (AO21x1_ASAP7_75t_R)
    Endpoint: lane[3].u_mix/sine_one[0]$_DFF_P_           -200.5 ps

The read-ahead of r05 made the layer pixel selection 21 words wide, decoded from the
5-bit level, and the mix's sine and cosine tables follow it in the same cycle. The other
groups, each within 70 ps at placement: the base selection into the issue queue's adder
(-39.7 ps, 40 endpoints), the arbiter loop from the lanes' request flags (-48.9 ps), and
``fmr_req_ready`` into the credit count (-68.0 ps, x1 cells with 208 ps slew, which the
repair after the tree resizes).

Fix, commit 724d8a4: each staging unit keeps a one-hot copy of its levels, registered from
the next level, so that the selection is a plain AND-OR, and the read engine registers the
region base with the offset. The top bench passes with 1,255,265 cycles a step. The
placement of that RTL is r08.
