==================================================================
revision-2: a metal-only change of the ID revision on release 3.0
==================================================================

revision-2 repeated revision-1 on the final database of release 3.0's release
run, with b62d433's trial configuration, which keeps the base layers and no
longer freezes M1, and with the mask comparison inside the make rule. It was
run as ``make THREADS=7 REVISION=0xFD revision-trial`` in a clone of b62d433
whose ``build/lfr`` was the release build, held to seven cores of its own
after the release run's project checks had ended. All eight bits flipped
(0x02 to 0xFD), and the rule passed.

.. code-block:: text

   revision: 0 routing violations
   revision: 1 nets routed again without an edit: clk
   revision: 1 of them with a non-default rule, wiring restored: clk

   PASS  placement    4 of 4 items passed, 34 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  corners      11 of 11 items passed, 170 s
   PASS  slack        36 of 36 items passed, 171 s
   PASS  frozen       5 of 5 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 233 s
   PASS  routing      6 of 6 items passed, 644 s
   PASS  drc          3 of 3 items passed, 720 s
   SIGNOFF PARTIAL lfr_revision (not signed off): 9 passed; not run: lock, design, bench, ...

The mask comparison (``reports/mask_diff.txt``, 10 minutes):

.. code-block:: text

   layer       gds       base um2    changed um2    xor um2 xor shapes
   Gate        7/0       9386.931       9386.931     0.0000          0
   Active     11/0       7251.792       7251.792     0.0000          0
   V0         18/0       1153.643       1153.643     0.0000          0
   M1         19/0       5960.492       5960.492     0.0007          8
   M2         20/0       4824.232       4824.292     0.3005         42
   V1         21/0       1006.355       1006.355     0.0071         22
   M3         30/0       3150.932       3150.941     0.2238         35
   M4         40/0       3777.378       3777.306     0.4605          9
   M5         50/0       2295.691       2295.686     0.0046          1
   V5, M6, V6, M7                                        0          0
   mask_diff PASS: well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT unchanged

``make revision-trial`` ended with exit 0 after 2,669 s. Every layer below M1
is unchanged. M1 differs in 8 small shapes (0.0007 um2), one for each new
VIA12 pad, and the change reaches up to M5. The supply straps on M6 and M7 are
unchanged.

The frozen check found no change to the base layers (every cell, fill
included, in its place), the ports, the pins, their order or the outline. Its
figures read 8 cells added and 8 removed, 0 resized, 0 moved and 8 nets
rerouted. No cell was added to or removed from the database, so the 8 and 8
are taken here to be the eight tie pairs whose output connections swapped,
which the check's report does not spell out.

=================================  ===================  ===================
Figure                             Release 3.0          revision-2
=================================  ===================  ===================
Setup func SS (sign-off)           +23.58 ps            +23.58 ps
Hold func and shift FF (sign-off)  +13.62 ps            +13.62 ps
Hold func SS, TT (sign-off)        +29.95, +21.71 ps    +29.95, +21.71 ps
Nets given to the router           none                 8
Nets routed again without an edit  none                 1 (clk, restored)
Router markers, DRC, LVS           0, 0, pass           0, 0, pass
=================================  ===================  ===================

The detailed route took 19 minutes and 30.4 GB for the eight nets.

Not checked
===========

* The bench, the gate-level runs and the equivalence check were not run,
  since each expects ID 0x4C465202. LVS traced the eight nets from the
  opposite ties in the GDS.
* The restored wiring of ``clk`` is judged by sign-off's routing, DRC and LVS
  items only, not by the router.
