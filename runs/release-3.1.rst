=================================================================
release-3.1: STATUS.REFUSED as a metal-only change of release 3.0
=================================================================

Release 3.1 is commit e67155f. It adds STATUS bit 4 REFUSED, CTRL bit 1 CLEAR
and the ID revision 0x03 as a metal-only ECO on release 3.0's final database
as released. It was built with one ``make -j3 THREADS=7 signoff
RELEASE30=/var/cache/rakaia-lfr/rel30_build/lfr`` in a fresh clone of that
commit, with an empty build folder (``build/`` linked to a new folder under
``/var/cache``), the locked limits beside the clone from the start, and the
run held to ten cores (``taskset -c 0-9``). ``RELEASE30`` names the build
folder of release 3.0's release run, which this machine has kept. make took
release 3.0's part from that folder after the sum check, made the ECO, its
GDS, views, pictures and mask comparison, signed it off with
``signoff/lfr_eco2.toml`` and ran every project check, sign-off and the
project checks side by side. ``signoff run signoff/lfr_eco2.toml --release``
then ran on the same build against the record of the closure run eco2-4.

Verdicts
========

.. code-block:: text

   make -j3 THREADS=7 signoff RELEASE30=... (build/lfr_eco2/logs/signoff.log)
   BASE PASS: 4 files match eco/release-3.0.sha256
   eco2 1287 s: 0 routing violations, 1 net routed again without an edit (clk), restored
   mask_diff PASS: well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT V5 M6 V6 M7 unchanged
   views PASS: LEF pins on the plan, sampled arcs and clock insertion at SS and FF
   within 1.0 ps (setup, hold, insertion) and 5.0 ps (clock to output)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 207 s
   PASS  frozen       10 of 10 items passed, 221 s
   PASS  lvs          7 of 7 items passed, 290 s
   PASS  bench        16 of 16 items passed, 664 s
   PASS  equiv        6 of 6 items passed, 1103 s
   PASS  drc          3 of 3 items passed, 1200 s
   PASS  gatesim      24 of 24 items passed, 1522 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       7 of 7 items passed, 133 s
   SIGNOFF PASS lfr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   project checks: floorplan, spares (after-ECO), hold_buffers, scan_shift,
   four_state, measure and power PASS
   release make exit 0 in 4,810 s

   signoff run signoff/lfr_eco2.toml --release --out build/signoff_release (1,334 s)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  gatesim      24 of 24 items passed, 1184 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       7 of 7 items passed, 138 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS lfr_eco2: 31 passed; not applicable: antenna, rebuilt, levels

``make signoff`` wrote lfr_eco2's rows of ``runs/signoff.csv`` with
``--record``, and they came out equal to the rows that the closure run eco2-4
had written and that the commit holds, so the clone's file was unchanged. The
``--release`` run ran after make had ended, on the same build with all fifteen
cores, against those committed rows. Stage times: synthesis of the patched RTL
72 s, the ECO 1,287 s (18 minutes and 30.8 GB in detailed routing), GDS 9 s; sign-off's
own run about 27 minutes and the project checks' power runs 3,144 s, side by
side.

Base
====

make copied release 3.0's final database, DEF, netlist, GDS, SPEF, chain
table and reports from the kept build folder to ``build/lfr_eco2/base`` and
checked the four files that ``eco/release-3.0.sha256`` names, once after the
copy and again before the ECO:

.. code-block:: text

   final.odb: OK
   final.def: OK
   final.v: OK
   final.gds: OK
   BASE PASS: 4 files match eco/release-3.0.sha256
   base: release 3.0's final database as released, from /var/cache/rakaia-lfr/rel30_build/lfr, sums checked

The sums are those of release 3.0's release run (runs/release-3.0.rst, Kept
database). ``final.gds`` and ``final.v`` also match the view hashes that
release 3.0's record gave at its release. ``make test-base-check`` copied the
kept netlist, changed one byte and ran the check on that copy beside the kept
database, GDS and DEF, and it failed as it must (``final.v: FAILED``, ``BASE
FAIL``); on the kept folder itself it passed.

Why the cts stage departed
--------------------------

Closure run base-2 and release 3.0's release run, both at seven threads on
seven cores from the same commit, left different cts databases. Their
``stitch.odb`` and every database before it but ``place.odb`` are byte for
byte equal, and so are the cts stage's settings and script (its stamp). The
two ``cts.odb`` differ in three bytes: one cell, ``_107116_`` (AND2x2 in
``u_front.u_cfl``), is at the same place but mirrored (S in base-2, FS in the
release). Nothing else differs, no cell, net or connection. The stage's log is
the same in both runs up to its last command, ``optimize_mirroring``, which
mirrored 25,157 cells in base-2 and 25,156 in the release (HPWL 423,008.2
against 423,008.1 um from the same 429,321.8 um).

The mirroring step ranks its nets by wirelength alone and keeps a mirror that
leaves wirelength equal, so among nets of equal length the order in memory
decides. That order follows the heap, not the inputs: rerunning the step on
release 3.0's ``cts.odb`` with only the memory layout changed before
``read_db`` gave either run's set of mirrored cells, and one rerun of the
whole cts stage from release 3.0's ``stitch.odb`` (in a third folder, at four
threads) gave base-2's ``cts.odb`` byte for byte. Neither database holds a
path, and the build folders are named alike, so the folder plays no part. The
place stage's mirroring flips one cell the same way (``_065229_``), which the
next stage's detailed placement undoes. The flipped cell moves its pins, so
global routing and every later database differ; the 0.2 ps of slew that
release 3.0's record gave for the cts stage is in the global route's report.

The next base's flow must leave ``optimize_mirroring`` out of the place and cts
stages, or use it only in an OpenROAD whose result is checked not to depend on
the heap, and run its cts stage twice from one ``stitch.odb`` in two build
folders at the flow's thread count, with the two databases compared by
``cmp``. Release 3.0's flow is not changed.

Edit list
=========

The ECO (``flow/eco2.tcl``) used eight bank cluster spares and one revision
tie. No cell was added, removed, moved or resized.

=========================  ===========  ==================  =====================
Spare                      Master       Place (um)          Function
=========================  ===========  ==================  =====================
spare_bank_strobe_flop_01  SDFHx1       81.972, 117.720     REFUSED (QN)
spare_bank_or3_01          OR3x1        82.998, 119.070     not CLEAR
spare_bank_oai21_00        OAI21x1      82.458, 119.070     not held
spare_bank_nand2_02        NAND2x1      83.430, 118.800     not set
spare_bank_and3_03         AND3x1       80.190, 116.910     next state, inverted
spare_bank_inv_02          INVx1        84.672, 117.720     REFUSED inverted
spare_bank_nor2_05         NOR2x1       80.136, 116.100     STATUS bit 4
spare_bank_or3_00          OR3x1        81.648, 114.210     read data bit 4
spare_revision_0           TIEHIx1      82.674, 116.640     ID revision bit 0
=========================  ===========  ==================  =====================

The bank cluster keeps 100 unused cells: 3 strobe flops and 4 active flops,
22 OA222, 13 OA22, 11 OA21, 11 AND5, 9 AND4, 5 AND3, 5 NAND2, 5 NOR2, 5 INV,
4 BUF, 1 OAI21, 2 OA211 and no OR3. The 28 grid groups are untouched. The spare
check after the ECO passed with 8 used, every unused spare on its tie and the
revision byte 0x03 from the ties.

24 nets changed: 7 new (``eco2_*``), the design nets that gained a load
(``acc_valid``, the QN nets of ``u_bridge.acc_valid_reg``,
``u_bridge.acc_write_reg`` and ``u_bridge.acc_wdata[1]_reg``,
``u_regs.refused``, the two decodes ``_043917_`` and ``_044176_``, the
inverted reset copy ``net7387`` and the REFUSED flop's chain net), the six tie
nets whose pins were cut, ``u_regs.read_data[4]``, whose load moved to the new
OR3, and ``u_regs.revision[0]``. All were routed on M2 to M5 with M1 pads, none
reached above M5, and the router left no marker after four rounds (48, 3, 3,
0). It took up ``clk`` without an edit, whose base wiring was put back. Sign-off's
frozen item counted ``nets_rerouted`` 24, the changed nets and no other.

New paths
=========

From the ECO's own extraction (``reports/eco2_timing.txt``), on the two new
endpoints:

=============================  ========  ======================================  =========
Endpoint                       Check     Worst path from                         Slack
=============================  ========  ======================================  =========
REFUSED flop D                 setup SS  ``u_bridge.acc_addr[10]_reg`` (pclk)    +371.9 ps
REFUSED flop D                 setup SS  ``u_reset.rst_bridge_reg``              +419.4 ps
REFUSED flop D                 hold FF   ``u_bridge.acc_valid_reg``              +34.8 ps
``u_regs.acc_rdata[4]_reg`` D  setup SS  ``u_bridge.acc_addr[10]_reg`` (pclk)    +377.3 ps
``u_regs.acc_rdata[4]_reg`` D  setup SS  ``u_regs.g_config[1].shadow_q[4]_reg``  +614.5 ps
``u_regs.acc_rdata[4]_reg`` D  hold FF   ``u_regs.g_config[0].shadow_q[4]_reg``  +56.5 ps
=============================  ========  ======================================  =========

Paths from the pclk hold registers are the crossing's, held by its 1 ns
maximum delay. Every new path keeps well over 10 ps of hold at FF, so no spare
BUF or detour was needed.

Before and after
================

Release 3.0's figures are those of its release run (runs/release-3.0.rst),
release 3.1's of this run's sign-off and project checks.

=============================  ======================  ======================
Figure                         Release 3.0             Release 3.1
=============================  ======================  ======================
Setup func SS, TT, FF          +23.6, +169.2, +250.1   +23.6, +169.2, +250.1
Setup shift SS, TT, FF         +298.9, +507.7, +624.2  +287.2, +500.9, +618.8
Hold func SS, TT, FF           +29.9, +21.7, +13.6     +29.9, +21.7, +13.6
Hold shift SS, TT, FF          +29.9, +21.7, +13.6     +29.9, +21.7, +13.6
Worst hold at FF               window[150] to          the same path
                               window[38]/D in
                               u_upsample channel 2
Insertion, skew (own check)    298.6 ps, 48.3 ps       298.6 ps, 48.3 ps
Sign-off latency, skew         259.5 ps, 43.1 ps       259.5 ps, 43.1 ps
Port skew, clock slew          25.6 ps, 42.8 ps        25.6 ps, 42.8 ps
Static IR drop (worst rail)    1.25%                   1.25%
Std-cell power (sign-off)      20.910 mW               20.910 mW
Power at TT, full, quarter,    20.908, 6.422,          20.907, 6.422,
idle (own check)               0.858 mW                0.858 mW
Clock tree, leakage, rest      5.914, 0.167, 14.826    5.914, 0.167, 14.826
(full window)                  mW                      mW
Quarter, idle share of full    30.7%, 4.1%             30.7%, 4.1%
Cell area                      13,128.4 um2            13,128.4 um2
Hold buffers                   1,328                   1,328
Wire length, vias              497,595 um, 862,408     497,669 um, 862,518
Nets rerouted (frozen)                                 24
Timed endpoints                62,446                  62,448
=============================  ======================  ======================

Shift setup at SS fell by 11.7 ps on release 3.0's own worst shift path
(``u_bridge.acc_addr[10]_reg`` to ``u_regs.smooth_strobe_reg``), which runs
through the address decode and ``u_regs.refused``, nets that gained loads and
were routed again; it keeps 287 ps. The REFUSED flop's D, tied low before, is
one of the two new timed endpoints; the other was not traced. The frozen item
also counted one cell added and one removed, which the next section explains.

Frozen check's cell counts
==========================

Both sign-off runs gave the same cell figures in their reports
(``build/signoff/lfr_eco2/report.json`` and
``build/signoff_release/report.json``, top-level ``figures``):

.. code-block:: text

   "cells_added": 1,
   "cells_removed": 1,
   "cells_resized": 0,
   "cells_moved": 0,
   "nets_rerouted": 24,

The goals check bars only ``cells_moved`` and ``cells_resized`` (``0 (at
most 0)``), so the run passed with these figures. No cell was added or
removed. Release 3.0's final database as released (``base/final.odb`` and
``base/final.def``) and the ECO's ``final.odb`` and ``final.def`` hold the
same 229,471 instances, with equal names, masters, places and orientations,
in a comparison of the two DEF files' components. The frozen check's own
dumps of the two databases (``start.txt`` and ``final.txt`` in
``build/signoff/lfr_eco2/frozen``) are also byte for byte equal.

The two counted cells are the two halves of revision bit 0's tie pair, which
abut in one row. The ECO moved ``u_regs.revision[0]`` (one load, pin A of the
NAND2x1 ``_100209_``) from the TIELO's output to the spare TIEHI's, as the
ECO's log states
(``revision bit 0: u_regs.revision[0] from
u_regs.u_revision.g_bit\[0\].g_tie.u_tie to spare_revision_0``). OpenROAD
on both ``.odb`` files gave these cells and connections:

============================================  =======  ==================  ================  ================  =======
Cell                                          Master   Place (um)          Release 3.0       Release 3.1       Counted
============================================  =======  ==================  ================  ================  =======
``spare_revision_0``                          TIEHIx1  82.674, 116.640 R0  H open            H to revision[0]  added
``u_regs.u_revision.g_bit[0].g_tie.u_tie``    TIELOx1  82.512, 116.640 R0  L to revision[0]  L open            removed
============================================  =======  ==================  ================  ================  =======

The other spare tie, ``spare_revision_1`` (TIELOx1 at 82.674, 116.370 MX),
is open in both and was not counted.

The frozen check takes its cell figures from the netlists written from the
two databases, not from their instance lists. It keys a cell by its instance
name and counts only instances with at least one signal connection (``_cells``
in the tool's ``checks/frozen.py``), and ``write_verilog`` gives a cell whose
pins are all open an empty port list. The TIEHI therefore appears in the ECO's
netlist and the TIELO drops out of it, although neither cell entered, left,
moved or changed master:

.. code-block:: text

   build/signoff/lfr_eco2/frozen/start.v, from release 3.0's final.odb
    TIEHIx1_ASAP7_75t_L spare_revision_0 ();
    TIELOx1_ASAP7_75t_L \u_regs.u_revision.g_bit[0].g_tie.u_tie  (.L(\u_regs.revision [0]));
   build/signoff/lfr_eco2/layout/final.v, from the ECO's final.odb
    TIEHIx1_ASAP7_75t_L spare_revision_0 (.H(\u_regs.revision [0]));
    TIELOx1_ASAP7_75t_L \u_regs.u_revision.g_bit[0].g_tie.u_tie  ();

A short script applying that rule to these two netlists, and to the base's
and the ECO's own ``final.v``, gave the same result: 83,013 connected
instances on each side, ``spare_revision_0`` added,
``u_regs.u_revision.g_bit[0].g_tie.u_tie`` removed and none resized.

This section was drawn from the two reports, the frozen and layout folders
of both sign-off runs (whose dumps and netlists are equal), the ECO's log, the
tool's ``checks/frozen.py``, and the base's and the ECO's DEF, netlist and
database in the release run's build folder
(``/var/cache/rakaia-lfr/rel31_build``).

Masks
=====

``make eco2-masks`` compared the ECO's GDS with release 3.0's release GDS
(``scripts/mask_diff.py``, frozen: every layer below M1 and V5, M6, V6, M7):

.. code-block:: text

   layer       gds       base um2    changed um2    xor um2 xor shapes
   V0         18/0       1153.643       1153.643     0.0000          0
   M1         19/0       5960.492       5960.492     0.0031         19
   M2         20/0       4824.232       4824.909     2.2710        291
   V1         21/0       1006.355       1006.357     0.0444        137
   V2         25/0        167.578        167.607     0.1568        484
   M3         30/0       3150.932       3152.122     4.1586        257
   V3         35/0         63.383         63.388     0.0384         89
   M4         40/0       3777.378       3777.316     1.9011         48
   V4         45/0         30.355         30.355     0.0092         16
   M5         50/0       2295.691       2295.115     1.0664          8
   V5         55/0         33.403         33.403     0.0000          0
   M6         60/0       4368.910       4368.910     0.0000          0
   V6         65/0          8.198          8.198     0.0000          0
   M7         70/0       3244.724       3244.724     0.0000          0
   mask_diff PASS: well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT V5 M6 V6 M7 unchanged

Every layer below M1 (well, fin, Gate, GCut, Active, Nselect, Pselect, LIG,
LISD, V0, SDT, SLVT, LVT) is unchanged, with zero XOR shapes. The nine masks
M1, V1, M2, V2, M3, V3, M4, V4 and M5 change, and they are the chip's new
masks for release 3.1 (integration notes, Release 3.1).

Views
=====

``make eco2-views`` wrote these into ``build/lfr_eco2/views``, and the view
check passed on them (``views PASS: LEF pins on the plan, sampled arcs and
clock insertion at SS and FF within 1.0 ps (setup, hold, insertion) and 5.0
ps (clock to output)``). The LEF is byte for byte release 3.0's. The Liberty
models keep release 3.0's area and differ by at most 2.09 ps at SS and 1.02 ps
at FF, on the clock to output of ``scan_out[15]``.

================  ================================================================
View              SHA-256 (release 3.1)
================  ================================================================
lfr.lef           c63121688c9bea48bf1beb74696fff52700d8fe276c29eb64563c2aa0cb31dd8
lfr_slow.lib      38f317896c368eaa480f30b4511477dc2dea2609619edc2acdc3e1c9c6847f83
lfr_fast.lib      21a871018e87f7b6e27d9982192630cea08b072261b11a6e214789bf9c151cee
final.gds         b22ddcb2b97b4926c1d58256a599676b9f6a7094b1ee68607a39ba476e6f790d
final.v           aacef84b884f3dec1016ebc86dd4563097584bcd196c6ed8e4777c164a0a7a62
final.spef        2bd7cb5cbb4b9877a22acf41d237cc94eaf6fd5e8ff83c36bbcc914b71195c47
func.sdc          57b818298cd78f7dc74bbc93f6fadda248fe202b4518189a4cbdd98958d56b76
shift.sdc         310f05144cb414a38fa07b1ca751bef0fdf5cc82a29f0d67e4897ddf6f306a16
================  ================================================================

Runs
====

=================  =========================================================
Run                Result
=================  =========================================================
eco2-1             stopped at detailed routing (DRT-0155): the M2 to M5 range
                   reached the detailed router
eco2-2             0 markers, then stopped in the layer check
                   (``odb::getWireShapes`` does not exist); the touched reset
                   copy turned out to be wired on M6
eco2-3             passed; its partial sign-off passed 20 of 20 items
eco2-4             closure run: SIGNOFF PASS lfr_eco2, 30 passed, the record
release-3.1        this run
=================  =========================================================

The release run's ECO database, DEF and netlist are byte for byte eco2-3's,
which the closure run signed off; the GDS and SPEF differ only in their dates.

CI
==

``.ci/run`` passed in a fresh clone with an empty HOME and build folder: on
21bfa29 in 1,752 s (five cores, beside the release run) and on c27a7d7 in
1,870 s (seven cores). ``make ci`` now also runs release 3.1's function
checks on the patched copy and the base check's small cases, so it takes
about half an hour.

Not checked
===========

* The ECO has no hold repair of its own; the new paths did not need one.
* The closure run's bench item may have read an earlier version of the bench
  patch (runs/eco2-4.rst); this run read the final one throughout.
* The cts finding was not checked against OpenROAD's source, and what moved
  the heap between base-2 and release 3.0's release run was not found. The
  cts stage was rerun at four threads, not at seven.
* The four-state check runs on the patched RTL; STATUS after reset on the
  netlist is checked by the gate-level bench runs (0x11).
* The frozen check was not run again, and its cell figures were reproduced
  with a script on the netlists rather than with the tool's own reader.
* Without ``RELEASE30`` make rebuilds release 3.0 and makes the ECO on that
  rebuild; no such run was made for release 3.1.
