=====================================================
release-2.0: release 1.1's netlist at the 54% outline
=====================================================

Release 2.0 is commit 8f78f42. It keeps release 1.1's netlist, function, pins,
clock, constraints and limits, and moves the block to the outline that the
plan's 54% rule gives for that netlist, because the decoder pays for the die
four times. It was built with one ``make THREADS=7 signoff`` in a fresh clone
of that commit, with an empty build folder (``build/`` linked to a new folder
under ``/var/cache``), the locked limits beside the clone and the run held to
seven cores of its own (``taskset -c 7-13``). The run took 8,249 s and
ended with SIGNOFF PASS and every project check passing. ``signoff run
signoff/lfr.toml --release`` then ran on the same build against the record of
the closure run route-11 and passed.

Verdicts
========

.. code-block:: text

   make signoff (build/lfr/logs/signoff.log)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS lfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release make exit 0 in 8249 s

   signoff run signoff/lfr.toml --release --out build/signoff_release
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   views PASS: LEF pins on the plan, sampled arcs and clock insertion at SS and FF within
   1.0 ps (setup, hold, insertion) and 5.0 ps (clock to output)
   VIEWS BAD-INPUT TEST PASS: 4 bad inputs caught

The ``--release`` run (1,639 s) compared the release's main figures with
route-11's ``runs/signoff.csv``, which the clone held in place of the one that
``make signoff`` had written. It ran beside the release's project checks,
after its sign-off had ended. The two files are the same line for line, so
the record committed with this release is both runs' record.

Sign-off's goals hold the release's three targets, which signoff/lfr.toml
gives with their reason:

.. code-block:: text

   die_area_um2   31902 (at most 32000)
   cell_area_um2  13090 (at most 13945)
   cell_power_mw  21.037 (at most 23.66)

What changed
============

================================  =====================================  ==============================
Item                              Change                                 Commit
================================  =====================================  ==============================
Outline                           core 229.824 x 144.72 to 219.456 x     a96556f
                                  138.24 um, the floorplan stage's own
                                  derivation at 54% from release 1.1's
                                  netlist
Pin order                         ports dealt to the pin placer's slots  7bc6d6a
                                  in release 1.1's order
                                  (``flow/pin_order.txt``), since the
                                  placer had moved three east ports
ECO hold repair                   aims at 15 ps instead of 10            a96556f
ECO slew step                     drivers found by object, and a BUFx4f  8f78f42
                                  beside a driver with no stronger
                                  drive
Power feed points                 126 a net, from the new M7 straps      7689373
Floorplan check and its cases     the new outline                        b740dcd
Upsampler                         an assertion on the entry spacing      98ffca4
                                  that the row write-back relies on,
                                  with a bad-input run; the netlist is
                                  byte for byte release 1.1's
================================  =====================================  ==============================

Zones, macro places, pin spans and clock taps scale with the core in the flow
scripts, so they needed no change of their own. The plan's floorplan section
and the physical design notes give the new figures, and the review rows
DR-18 to DR-29 (design review) cover them. The trial outline-1 and the
closure run route-11 record how the outline was judged and closed.

Before and after
================

Cells of the final layout by kind, made by ``scripts/cell_composition.py`` from
``final.def`` with areas from the cells' LEF sizes:

===========================  ===========  =========  ===========  =========
Kind                         1.1 cells    1.1 um2    2.0 cells    2.0 um2
===========================  ===========  =========  ===========  =========
logic                        61,062       6,864.0    61,064       6,864.3
flops SDFHx1                 14,759       5,379.7    14,759       5,379.7
clock gates (ICG)            1,117        345.7      1,152        355.3
clock buffers BUFx2          34           2.5        43           3.1
clock buffers BUFx3          24           2.1        17           1.5
clock buffers BUFx4f         17           2.0        16           1.9
clock buffers BUFx6f         13           1.9        16           2.3
clock buffers BUFx8          165          28.9       172          30.1
clock buffers BUFx12f        43           11.3       49           12.9
clock buffers BUFx16f        11           3.5        11           3.5
clock buffers BUFx24         6            2.6        6            2.6
hold buffers                 930          67.8       1,894        138.1
repair and port buffers      3,316        278.7      3,395        287.9
tie cells                    152          6.6        152          6.6
tap cells                    3,894        113.5      3,563        103.9
fill and decap               153,171      15,392.4   143,408      12,387.0
SRAM macros                  7            3,892.4    7            3,892.4
===========================  ===========  =========  ===========  =========

Sign-off's cell area is the total less fill, taps and SRAMs. It rose by
92.6 um2, 70 um2 of it in hold buffers from the ECO's higher target.

=====================================  ===================  ===================
Figure                                 release-1.1          release-2.0
=====================================  ===================  ===================
Core (um)                              229.824 x 144.72     219.456 x 138.24
Die (um)                               234.144 x 149.04     223.776 x 142.56
Die area                               34,896.8 um2         31,901.5 um2
Core area                              33,260.1 um2         30,337.6 um2
Utilization: floorplan/placed/routed   49.0%, 49.6%, 51.1%  53.7%, 54.4%, 56.3%
Placed WNS, SS, pre-tree               +11.9 ps             +35.9 ps
Global route WNS, SS / hold, FF        +19.4 / +10.2 ps     +20.9 / +10.2 ps
Global route overflow                  0                    0
Global route usage, all / M2           20.8% / 58.6%        22.6% / 64.0%
Router markers after detailed route    0                    0
Cell area (sign-off)                   12,997.2 um2         13,089.8 um2
Cells after synthesis                  76,033               76,033
Wire length                            506,536 um           500,511 um
Vias                                   856,978              861,552
Power, sign-off, TT (mW): total        52.238               52.403
  macros                               31.366               31.366
  standard cells                       20.871               21.037
  clock group                          6.006                6.142
  sequential group                     6.139                6.119
  combinational group                  8.727                8.776
  leakage                              1.068                1.071
Power, own check, TT: full             20.869 mW            21.035 mW
  quarter, idle                        6.433 mW (30.8%),    6.552 mW (31.2%),
                                       0.882 mW (4.2%)      0.964 mW (4.6%)
Setup, func, SS / TT / FF              +39.4 / +205.8 /     +43.3 / +193.0 /
                                       +271.0 ps            +270.8 ps
Hold, func, SS / TT / FF               +10.5 / +8.9 /       +22.1 / +15.2 /
                                       +5.1 ps              +8.4 ps
Setup, shift, SS / TT / FF             +233.8 / +458.6 /    +246.2 / +469.7 /
                                       +586.4 ps            +594.7 ps
Hold, shift                            as func              as func
Insertion and skew, own check, SS      300.5 ps, 47.1 ps    302.3 ps, 49.8 ps
                                       (69.3 with SRAMs)    (73.3 with SRAMs)
Latency and skew, sign-off             261.4 ps, 43.6 ps    261.1 ps, 43.6 ps
Clock slew, TT                         40.6 ps              36.0 ps
Port skew, SS                          22.6 ps              24.5 ps
Signal slew, SS                        292.6 ps             298.1 ps
IR drop, VDD / VSS                     1.08% / 1.23%        1.12% / 1.26%
Zone gate enables, SS                  +585.1 / +147.7 ps   +552.2 / +150.6 ps
SLVT share                             1.78%                1.80%
Mutants                                28 of 30, 20 of 20   28 of 30, 20 of 20
Run time, make signoff                 9,789 s              8,249 s
=====================================  ===================  ===================

The same netlist on 8.6% less die area routed with no overflow and no
marker, and its wire is 1.2% shorter. Setup improved at SS, where the worst
path is now an input (``lf_out_ready`` to ``u_lf_out.lf_out_data[28]_reg/D``).
The clock tree's trunk is about 5% shorter, but the denser zones gave the
taps more load, so insertion rose by 1.8 ps and skew over the registers by
2.7 ps. In both releases the worst static drop lies at the smoothing column's
SRAM x, whose planned 1.2 mW does not change with the outline, so the drop
grew by only 0.04 points on each rail, where the plan had estimated about
0.12 and 0.14 from the cells' density. Standard-cell power rose by
0.17 mW, with the clock group (denser taps, 35 more clock gates cloned per
cluster) and the 964 extra hold buffers.

Run time by stage (s):

==========  ======  ======
Stage       1.1     2.0
==========  ======  ======
synth       115     83
place       541     360
gates       177     137
tree        166     119
stitch      177     150
cts         231     217
groute      391     268
droute      2,578   1,974
eco         1,500   1,438
eco_finish  110     108
final       150     136
==========  ======  ======

Hold at FF
==========

The ECO aims at 15 ps, so it buffered 865 endpoints (976 buffers) where
release 1.1's, at 10 ps, buffered 76. After the ECO every hold path at FF
reads 14.1 ps or more except one, which neither release's repair reached:

.. code-block:: text

   release 1.1   scan_in[5] -> u_front.u_smooth.slot_flags[2]_reg/SI    13.1 ps before the ECO, 5.1 after
   release 2.0   scan_in[6] -> u_front.u_smooth.band3_tile[0]_reg/SI    17.9 ps before the ECO, 8.4 after

In both, the path stood above the repair's target when the repair ran, and
the ECO's router, which reworks wires near the new cells, then routed the
port buffer's long wire to the chain's first flop again, shorter
(17.2 to 12.4 fF in release 2.0). The wire delay to SI fell by 8 ps, and the
flop's hold time with it, since a faster slew at SI gives a longer hold time.
The ECO's 10 ps target is therefore missed by 1.6 ps on this one path, which
still keeps the 5 ps left for the chip. What would reach it is a second hold
round on the ECO's own extraction, or chain heads placed next to their scan
input pins; neither was tried in this release (runs/route-11.rst).

Repeatability
=============

Release 2.0 and route-11 were built from the same flow inputs, both at seven
threads on seven cores, route-11 in the working build folder from its pin
stage on. Every database from ``synth.v`` to ``final.odb`` is identical,
``final.def`` too, except ``place.odb``, whose difference the next stage
removes (``cts.odb``, ``groute.odb``, ``droute.odb`` and ``eco.odb`` are byte
for byte the same). The SPEF files differ only in their date line, and the two
views' LEF and Liberty files are identical.

Views
=====

``make views`` wrote these into ``build/lfr/views``. Each Liberty model was
written in a session with only its own corner loaded.

================  ===========  ================================================================
File              Bytes        SHA-256
================  ===========  ================================================================
final.gds         116,341,904  7d8ffa8503b47dde96204c22c7644032313fb6978d2cf667ecc60f079799fdfe
lfr.lef           50,566       7cf525477728b4c607d219d7bb5bb84953832a5234ac7d4fb996becedbc87091
lfr_slow.lib      245,163      4d86f51927ec5bd49b27f8e3264b9f8e5db5c4fad7ef8c6ac962f3db378fa9e0
lfr_fast.lib      244,471      1c993216f12bf26418abf51a2e3994ed3b5d23d64ed4f6352970b77d9052764b
final.v           17,766,636   e34fb440315f40957903e894a5f8a8e9575ef26572596716ae7e55a24bce1e78
final.spef        127,908,102  3e3699b3a261215132d28919e4d4f4c79713f6ad5ee590a11411ad9702143c32
func.sdc          4,604        57b818298cd78f7dc74bbc93f6fadda248fe202b4518189a4cbdd98958d56b76
shift.sdc         3,665        310f05144cb414a38fa07b1ca751bef0fdf5cc82a29f0d67e4897ddf6f306a16
================  ===========  ================================================================

The GDS and SPEF carry their own dates. The models' clock insertion delays,
which the chip balances against (integration notes):

=====  ======  ======================  ======================
Clock  Corner  1.1 rise, earliest to   2.0 rise, earliest to
               latest (ps)             latest (ps)
=====  ======  ======================  ======================
clk    SS      201.5 to 274.0          199.4 to 275.7
clk    FF      139.0 to 187.7          137.0 to 189.3
=====  ======  ======================  ======================

Not checked
===========

* The DRC deck ran on 69 of the die's 345 windows, and the SRAMs are black
  boxes in DRC and LVS.
* Equivalence and the rtl check compare with scan_en at 0, and 133 registers
  of the rtl check rest on random simulation, not on a proof.
* The SRAM power and timing rest on typical-only views and are estimates, so
  the IR-drop figures are estimates too.
* The pin order is release 1.1's. Whether another order would suit the chip
  better was not studied.
