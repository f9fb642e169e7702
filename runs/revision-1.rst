=============================================================
revision-1: a metal-only change of the ID revision on base-2
=============================================================

revision-1 set the ID register's revision byte from 0x02 to 0xFD on the final
database of the closure run base-2, which flips all eight bits and so moves
every bit to the opposite tie of its pair, six from TIELO to TIEHI and bit 1
from TIEHI to TIELO. It was run as ``make THREADS=7 REVISION=0xFD
revision-trial`` from the working tree that became b62d433, with
``flow/revision.tcl`` and a first ``signoff/lfr_revision.toml`` that froze M1
as well as the base layers, and without the mask comparison, which was run by
hand afterwards.

.. code-block:: text

   revision: bit 0 from 0 to 1, net u_regs.revision[0] on spare_revision_0
   revision: bit 1 from 1 to 0, net u_regs.revision[1] on spare_revision_1
   ...
   revision: 0 routing violations
   revision: 3 nets routed again without an edit: clk spare_bank_low_11 net7828
   revision: 1 of them with a non-default rule, wiring restored: clk

   FAIL  frozen       5 of 6 items passed, 188 s
           fail layer/M1: 8 changes: u_regs.revision[0] (VIA12 new at 78.813 116.559),
           u_regs.revision[1] (VIA12 new at 82.809 116.523), ... and 3 more
   PASS  placement, grid, parasitics, slack (36 of 36), corners, lvs, routing, drc

The edit itself needed no spare beyond the opposite ties. Each tie pair and
its net are dont_touch, so the script lifts the flag for the edit and sets it
again. The router reached every opposite tie's output pin and left no marker,
so the concern of review row R3-R09 did not arise on this database.

Frozen items
============

Sign-off's frozen check compared the result with base-2's ``final.odb``.
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` found no
change, and its figures read 0 cells moved and 0 resized. The M1 item failed on
the eight new VIA12 vias, one on each opposite tie's output pin. A VIA12
carries its own M1 pad (0.018 by 0.022 um), so a new landing on a cell pin is
an M1 change to that check.

The mask comparison (``scripts/mask_diff.py``, run by hand on the two GDS
files, 9.6 minutes) shows the same thing in drawn geometry:

.. code-block:: text

   layer       gds       base um2    changed um2    xor um2 xor shapes
   Gate        7/0       9386.931       9386.931     0.0000          0
   Active     11/0       7251.774       7251.774     0.0000          0
   V0         18/0       1153.644       1153.644     0.0000          0
   M1         19/0       5960.476       5960.476     0.0009          9
   M2         20/0       4824.614       4824.661     0.2836         45
   V1         21/0       1006.359       1006.359     0.0078         24
   M3         30/0       3151.140       3151.144     0.3269         41
   M4         40/0       3776.224       3776.176     0.4631         10
   M5         50/0       2294.772       2294.775     0.0126          2
   M6, V5, V6, M7                                        0          0

Every layer below M1 (well, fin, Gate, GCut, Active, the implants, LIG, LISD,
V0 and the threshold layers) is unchanged. M1 differs by 0.0009 um2 in 9 small
shapes, where new VIA12 pads stand outside the pins' M1. Where each of the 9
lies was not mapped.
The supply straps on M6 and M7 are unchanged.

Cause and fix
=============

The integration notes and ``signoff/lfr_revision.toml`` said that a
metal-only change keeps M1 and changes V1 and above. That is wrong for the
block's cells, whose pins are on M1: any new connection to a cell pin needs a
V1 with an M1 pad. The notes now say that a metal-only change keeps every
layer below M1 and changes M1 to M7, and the trial configuration no longer
freezes M1. The mask comparison became part of ``make revision-trial`` with
the layers below M1 as its frozen list.

Timing
======

=================================  ===================  ===================
Figure                             base-2               revision-1
=================================  ===================  ===================
Setup func SS (sign-off)           +20.97 ps            +20.97 ps
Hold func and shift FF (sign-off)  +13.20 ps            +13.20 ps
Hold SS, TT (sign-off)             +30.15, +22.13 ps    +30.15, +22.13 ps
Nets given to the router           none                 8
Nets routed again without an edit  none                 3 (clk restored)
Router markers, DRC, LVS           0, 0, pass           0, 0, pass
=================================  ===================  ===================

The route took 18 minutes and 29.7 GB, since the detailed router works over
the whole block even for eight nets. The whole trial took 1,951 s at seven
threads on seven cores.

Not checked
===========

* The bench and the equivalence check were not run, since both expect ID
  0x4C465202. The netlist written by the script drives ``u_regs.revision[N]``
  from ``spare_revision_N`` for every bit, and LVS traced those nets in the GDS.
* The trial ran on base-2's database, not on the release's. revision-2 repeats
  it on the release run's database with the corrected configuration.
