===================================
place-4: placed timing met at SS
===================================

place-3 failed on 135 endpoints, all in the front end's byte-split products
(about 870 ps of logic in one cycle). In 9556710 the dequantizer's products and
the other front-end multiplies were split over two stages, and the upsampler's
fixes for output stalls went in. place-4 is a clean rebuild of that commit
(``make place THREADS=8`` on an exported copy of the tree).

=============  ===========  ===========
Figure         place-3      place-4
=============  ===========  ===========
WNS            -76.9 ps     +15.3 ps
TNS            -3,993 ps    0 ps
Synth cells    99,282       92,334
Placed cells   108,288      97,871
Cell area      14,938 um2   14,052 um2
Core           232.8 x      229.0 x
               146.9 um     144.7 um
Utilization    55.1%        54.2%
=============  ===========  ===========

The worst path now ends in the smoothing gap unit:

.. code-block:: text

   Endpoint: u_front.u_smooth.g_gap[0].u_gap.factor[10]_reg
   slack (MET)   15.3

Placed density is 49.4% to 50.0% in every zone, and the floorplan check
passed (462 items). The stage times with 8 threads were: synthesis 95 s,
floorplan 13 s, macros 13 s, pins 11 s, grid 69 s, scan swap 78 s, placement
480 s.

Not yet checked on this database: signoff's early check (it passed on
place-3 with the same constraints), the clock tree, routing and every
post-route figure.

place-5
=======

19709e4 reduces each front-end product to a sum and carry pair in its first
stage and finishes with one prefix adder, without moving a stage boundary.
place-5 is the flow of ``make ci`` in a clean clone of that commit (4
threads), which also reran place-4's commit and gave the same +15.3 ps.

=============  ===========  ===========
Figure         place-4      place-5
=============  ===========  ===========
WNS            +15.3 ps     +38.2 ps
TNS            0 ps         0 ps
Synth cells    92,334       94,427
Placed cells   97,871       99,842
Cell area      14,052 um2   14,164 um2
Core           229.0 x      229.8 x
               144.7 um     144.7 um
Utilization    54.2%        54.3%
=============  ===========  ===========

The worst path moved to the upsampler (``u_upsample.u_lane[5].sum_q[22]_reg``,
+38.2 ps). Zone density is 48.7% to 50.3%, the floorplan check passed, and
signoff's early check passed (lock, placement taps, sdc, constrained,
exceptions).
