===========================================================
release-3.0: a base layout with spare cells and a 1.6:1 die
===========================================================

Release 3.0 is commit 4b7eedc. It carries release 2.1's function in the RTL,
spare cells and a tie-driven ID revision byte for metal-only changes, a die of
1.600 to 1 at 54% starting utilization, and at least 10 ps of hold at FF on
every path after the last stage that changes wiring. It was built with one
``make THREADS=7 signoff`` in a fresh clone of that commit, with an empty
build folder (``build/`` linked to a new folder under ``/var/cache``), the
locked limits beside the clone from the start, and the run held to seven cores
of its own (``taskset -c 7-13``). The run rebuilt the block from synthesis to
GDS and views, signed it off with ``signoff/lfr.toml`` and ran every project
check. It took 11,336 s and ended with SIGNOFF PASS and every project
check passing. ``signoff run signoff/lfr.toml --release`` then ran on the
same build against the record of the closure run base-2 and passed.

Verdicts
========

.. code-block:: text

   make signoff (build/lfr/logs/signoff.log)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 763 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  gatesim      24 of 24 items passed, 1816 s
   PASS  faults       4 of 4 items passed, 127 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS lfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   release make exit 0 in 11,336 s

   signoff run signoff/lfr.toml --release --out build/signoff_release (2,156 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 244 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS lfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   project checks: floorplan, spares, hold_buffers, scan_shift, four_state, measure
   and power PASS
   views PASS: LEF pins on the plan, sampled arcs and clock insertion at SS and FF
   within 1.0 ps (setup, hold, insertion) and 5.0 ps (clock to output)

The ``--release`` run (2,156 s, on seven other cores, beside the release's
power check after its sign-off had ended) compared the release's figures with
base-2's rows in ``runs/signoff.csv``, which the clone held in place of the
ones that ``make signoff`` had written. The two sets differ in five figures,
all within the record check's bars:

=====================  ===========  ===========
Figure                 base-2       Release 3.0
=====================  ===========  ===========
setup_slack_ns         0.020969     0.023575
hold_slack_ns          0.013204     0.01362
cell_power_mw          20.9129      20.9098
power_mw               52.279       52.2758
wire_length_um         497,540      497,595
=====================  ===========  ===========

The committed ``runs/signoff.csv`` stays base-2's, since the release passed
against it.

The goals of ``signoff/lfr.toml``, with the reason for each given there:

.. code-block:: text

   bench_lf_cycles_per_pixel        12 (at most 12)
   bench_preview_cycles_per_sample  1 (at most 1)
   bench_preview_latency_cycles     9 (at most 10)
   die_area_um2                     31661 (at most 34897, the locked limit)
   die_area_um2                     31661 (at most 32000)
   cell_area_um2                    13128 (at most 13945)
   cell_power_mw                    20.91 (at most 23.66)
   hold_slack_func_FF_ns            0.01362 (at least 0.01)
   hold_slack_shift_FF_ns           0.01362 (at least 0.01)

Flow
====

=============  ========  ==================================================
Stage          Seconds   Result
=============  ========  ==================================================
synth          73        76,997 cells
place          312       spare check passed at placement
cts            177       one net's slew 0.2 ps off base-2 (Repeatability)
groute         284       no overflow
droute         2,055     0 markers, 497,311 um of wire
eco            2,390     478 cells inserted and one slew fix at a 14 ps
                         hold target, 897 nets routed again (one DRT-1231
                         retry)
eco_finish     1,175     41 nets with markers routed again in a new
                         session, then 0 markers
scan_hold      77        every scan_in path at 14 ps or more (15.57 to
                         49.58 ps at FF), so nothing was added or routed
final          137       fill, netlist, DEF, SPEF, hold buffers by class
=============  ========  ==================================================

The ECO's extraction read 20.40 ps of hold at SS and 2.79 ps at FF before the
repair, and 30.15 and 13.62 ps after it, with 23.76 ps of setup at SS.

Before and after
================

Release 2.1's figures are those of its release run (runs/release-2.1.rst).
Release 3.0's come from this run's sign-off and project checks.

=============================  ======================  ======================
Figure                         Release 2.1             Release 3.0
=============================  ======================  ======================
Setup func SS, TT, FF          +42.5, +192.8, +270.7   +23.6, +169.2, +250.1
Hold func SS, TT, FF           +21.3, +15.1, +8.3      +29.9, +21.7, +13.6
Setup shift SS, TT, FF         +220.6, +449.8, +579.7  +298.9, +507.8, +624.2
Hold shift SS, TT, FF          +21.3, +15.1, +8.3      +29.9, +21.7, +13.6
Hold buffers                   1,894 (release 2.0's)   1,328
Insertion, skew (own check)    302.4 ps, 49.8 ps       298.6 ps, 48.3 ps
Skew with the SRAMs            73.4 ps                 70.4 ps
Sign-off latency, skew         261.2 ps, 43.6 ps       259.5 ps, 43.1 ps
Port skew, clock slew          24.5 ps, 36.0 ps        25.6 ps, 42.8 ps
Worst signal slew at SS        298.1 ps                296.3 ps (limit 320)
IR VDD, VSS                    1.12%, 1.26%            1.12%, 1.25%
Cell area                      13,092.9 um2            13,128.4 um2
Spare cells                    none                    872 cells, 106.96 um2
Std-cell power (sign-off)      21.039 mW               20.910 mW
Own check full, quarter, idle  21.036 mW, 31.2%, 4.6%  20.908 mW, 30.7%, 4.1%
Wire length                    501,407 um              497,595 um
Die                            223.776 x 142.56 um,    225.072 x 140.67 um,
                               1.570 to 1              1.600 to 1
Die area                       31,901.5 um2            31,660.9 um2
Utilization at floorplan       53.7%                   54.14%
Flops, gated share, SLVT       14,762, 99.87%, 1.80%   14,826, 99.87%, 1.73%
Scan chains                    16, 14,762 flops        16, 14,826 flops
Cells after synthesis          75,983 (patched RTL)    76,997
Placed cells                   not recorded            83,056
=============================  ======================  ======================

The worst hold path at FF is now a window register pair in the upsampler,
``u_upsample.g_channel[2].u_window.window[150]_reg`` to ``window[38]_reg/D``
(13.62 ps), in both modes, where release 2.1's was the scan input path
``scan_in[6]`` to ``u_front.u_smooth.band3_tile[0]_reg/SI`` (8.3 ps). The
scan_in paths now read 15.57 ps or more at FF. The worst SS hold path is
``scan_in[13]`` to ``u_lf_out.entry[0][56]_reg/SI`` (29.9 ps). Setup at SS
is 18.9 ps below release 2.1's, on the input port path from ``lf_in_flags[1]``
to ``u_front.u_ingress.group_last_row[3]_reg/D``. At global route, run
outline-2 put 6 to 7 ps of such a loss with release 3.0's netlist rather than
with the outline (runs/outline-2.rst). The rest was not traced.

Hold buffers in the final layout by class (``reports/hold_buffers.txt``):

======  =======  ====  ========  ====  =====
scan    scan_in  SRAM  register  port  total
======  =======  ====  ========  ====  =====
417     25       2     332       552   1,328
======  =======  ====  ========  ====  =====

Standard-cell power at the workload, by group (sign-off): internal 31.19 mW,
switching 8.42 mW and leakage 1.07 mW over the whole block with the SRAMs
(52.28 mW), of which clock 5.97 mW, sequential 6.13 mW and combinational
8.81 mW, and SRAMs 31.37 mW.

Spare cells
===========

The spare check on ``final.def`` read 872 spare cells, 1.05% of 83,056 cells
and 106.96 um2, 0.81% of the cell area: 28 grid groups (728 cells), the bank
cluster (108 cells and 28 ties) and the 8 revision ties' opposites. The
largest distance from a standard-cell site to a group centre is 23.19 um (limit
30 um). The bank cluster lies within 5.96 um of a strobe gate copy and 5.38 um
of an active gate copy that clock register flops. All 64 spare flops are gated
and stitched, and no chain ends on one. Every spare is fixed, every spare gate
input is on its own group's tie, and every spare gate output is open.

By kind: NAND2, NOR2 and INV 90 each, BUF 88, OA22 69, OA21 67, AND3 62,
AOI22 and XOR2 56 each, flops 56 on the grid and 4 on each bank gate, OA222
22, AND5 11, AND4 9, OAI21, OA211 and OR3 2 each, TIEHI and TIELO 42 each.

Release 2.1's edit list against the bank cluster, by kind and count, is as in
base-2 (runs/base-2.rst), since the spares stage gave the same database here:
3 scan flops against 8, 12 OA222 against 22, 7 OA22 against 13, 6 OA21
against 11, 6 AND5 against 11, 5 AND4 against 9, 3 each of AND3, NAND2, NOR2
and INV against 6 each, and one each of OAI21, OA211 and OR3 against 2 each.
The one NAND2 that release 2.1 added at the smoothing stage's band edge comes
from a grid group.

What changed since release 2.1
==============================

======================  ==================================================  =================
Item                    Change                                              Commits
======================  ==================================================  =================
Function                release 2.1's patches merged into rtl/, the         1b25200, e86567a
                        model and the bench; ECO files removed
Revision ties           ``rtl/lfr_revision.sv``, kept through synthesis,    d5e3e95
                        fixed with abutted opposites
Spare cells             ``flow/spare_plan.tcl``, ``flow/spares.tcl``,       795783a, b9a7168,
                        grid spare flops on the nearest gate, no chain      e57b185, 71953a5,
                        ending on a spare flop, bank ties by eight          5ab553c
Outline                 single-row search, ratio on the die, spare area     dcb26be, 9995433
                        counted
Hold                    ECO target 14 ps, scan_hold stage, hold buffers     9002f3f, f531c6c
                        by class
Equivalence reference   ``synth_spares.v`` (spares as the flow adds them)   4d3661b
Sign-off goals          FF hold at 10 ps in both modes                      5ab553c, 064c9d7
======================  ==================================================  =================

Repeatability
=============

The release run gave base-2's ``synth.v``, ``floorplan.odb``, ``spares.odb``,
``gates.odb``, ``tree.odb`` and ``stitch.odb`` byte for byte. ``place.odb``
differs, as in every earlier pair of runs, and the next stage removes the
difference. ``cts.odb`` differs: the cts stage's timing report reads 46.5 ps
of slew on the net into ``u_regs.config_strobe[3]_reg/D`` where base-2 read
46.3 ps, and every later database differs from there. The cause was not
looked for. Every figure of the release lies within the record check's bars
of base-2's. It was looked for later, for release 3.1: the flip of one cell by
the mirroring step of the cts stage, which depends on the order of nets in
memory (runs/release-3.1.rst, Base).

Kept database
=============

The release run's final database is kept as the base of later metal-only
changes, since the flow does not rebuild it byte for byte. These are its
SHA-256 sums, also in ``eco/release-3.0.sha256``, which ``make`` checks before
an ECO starts from it (added after the release, which did not change).

=========  ===========  ================================================================
File       Bytes        SHA-256
=========  ===========  ================================================================
final.odb  166,212,616  30468664bdc2e2f2b264484ea50ce29670c91250f04bc774568d169305834cad
final.def  101,429,577  ced241a5a1871b9daf593a011d0b91ce082861007559561a12c29b1532f50d06
final.v    17,784,489   59d208d83d70f20b5e8167e12e6e03327b2f9c1078895246c7559149798cd8a4
final.gds  116,544,938  5b8c6e9cd0cf345fb71a698f9ce9bdb180776fa8f28e379f8d8c850ae814da43
=========  ===========  ================================================================

Views
=====

``make views`` wrote these into ``build/lfr/views``. Each Liberty model was
written in a session with only its own corner loaded, from the functional
constraints without port drivers and loads.

================  ===========  ================================================================
File              Bytes        SHA-256
================  ===========  ================================================================
final.gds         116,544,938  5b8c6e9cd0cf345fb71a698f9ce9bdb180776fa8f28e379f8d8c850ae814da43
lfr.lef           50,571       c63121688c9bea48bf1beb74696fff52700d8fe276c29eb64563c2aa0cb31dd8
lfr_slow.lib      245,123      692293743fad6445779a0a0fdfdc6dd7151193e8ac055d8136f3378086a3bb2b
lfr_fast.lib      244,434      e427f4c29c89ff25c6f4d5881e484b45b1f63b72f7d1bcba104324d50fc4bb7d
final.v           17,784,489   59d208d83d70f20b5e8167e12e6e03327b2f9c1078895246c7559149798cd8a4
final.spef        128,083,678  d40795cdb96910040ad902b26c2536698c6885ba180ba0f69e659666396430ab
func.sdc          4,604        57b818298cd78f7dc74bbc93f6fadda248fe202b4518189a4cbdd98958d56b76
shift.sdc         3,665        310f05144cb414a38fa07b1ca751bef0fdf5cc82a29f0d67e4897ddf6f306a16
================  ===========  ================================================================

The LEF's outline and pins are release 3.0's (integration notes, Release
3.0), so chip integration must place the block again. The GDS and SPEF carry
their own dates, and the SDC files are release 2.1's.

A metal-only trial
==================

``make revision-trial REVISION=0xFD`` on this build (run revision-2) moved all
eight ID revision bits to their opposite ties, routed only those nets with no
marker, and passed sign-off's frozen (base layers, ports, pins, pin order,
outline), placement, grid, routing, DRC, LVS, corner, parasitic and slack
items, with timing unchanged. The mask comparison found every layer below M1
unchanged and the change on M1 to M5 (runs/revision-2.rst).

CI
==

A dry run of ``.ci/run`` on a fresh clone of 4b7eedc, the release commit,
with an empty home folder passed in 1,229 s. One of b62d433, which adds the
revision trial's make rules, passed in 1,340 s, and one of 684c67a, which
adds this record, in 1,193 s.

Not checked
===========

* The DRC deck ran on 69 of the die's 345 windows, and the SRAMs are black
  boxes in DRC and LVS.
* Equivalence and the rtl check compare with scan_en at 0, and the
  equivalence reference takes the spare cells' own connections from the final
  netlist, so it does not judge the spares' wiring (the spare check does).
* The spare area is 0.81% of the cell area against the plan's 1.5%.
* Release 2.1's change was not redone on metal on this database. The edit list
  is mapped onto the bank cluster by kind and count only.
* A status change through a bank gate's enable (review row R3-R06) was not
  tried.
* The scan_hold stage found nothing to repair here, so its repair path has run
  only on release 2.0's database (runs/hold-1.rst).
* The release was built only at seven threads on seven cores.
