=======================================
place-3: first placement near target
=======================================

The first placement of the full RTL (place-1) missed by 355 ps. Its path
report was not kept, so its cause is not recorded here. Between place-1 and
place-3, synthesis gained a Kogge-Stone map for carry chains (ABC's default
delay script had left ripple carries in the wide sums, about 110 ps on the
widest of them), and the upsampler's lanes and adder tree were reworked.
place-3 ran the flow of 92ab9c2 on RTL whose upsampler files were still
uncommitted, so it does not rebuild exactly from that commit.

=============  ==========  ==========
Figure         place-1     place-3
=============  ==========  ==========
WNS            -354.9 ps   -76.9 ps
TNS            -182,598    -3,993 ps
Cells          111,758     108,288
Cell area      15,212 um2  14,938 um2
Utilization    58.8%       55.1%
=============  ==========  ==========

Every one of the 135 failing endpoints in place-3 lies in a multiply stage of
the front end, and none in the upsampler:

.. code-block:: text

   33 u_front.u_dequant.mul_low_q       23 u_front.u_dequant.mul_high_q
   18 u_front.u_smooth.g_blend.u_blend.low_q
   15 u_front.u_cfl.mul_low_q           13 u_front.u_smooth.g_gap.u_gap.gap_low_q
   11 u_front.u_smooth.g_blend.u_blend.high_q
   10 u_front.u_smooth.g_gap.u_gap.gap_high_q

The worst path starts at an active configuration register and ends in the
dequantizer's product register through a byte by 16-bit product in one cycle:

.. code-block:: text

   u_regs.cfg_dq[40]_reg/CLK (SDFHx1_ASAP7_75t_L)            0.0
   u_front.u_dequant.mul_low_q[0][71]_reg/D                938.9
   clock uncertainty                                      -110.0
   library setup time                                      -28.0
   slack (VIOLATED)                                        -76.9

Each of these products takes about 870 ps of logic against the 715 ps budget,
so every front-end multiply is split over two stages with its sum in a stage
of its own. The front end has latency to spare, because the upsampler takes 12
cycles for each pixel that the front end makes in 4. Signoff's early check
passed on this database (lock, placement taps, sdc, constrained, exceptions).
