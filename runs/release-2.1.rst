=====================================================
release-2.1: SMOOTH.SKIP as an ECO on release 2.0
=====================================================

Release 2.1 is commit e5102bd. It adds SMOOTH.SKIP (0x038, bit 0), which
passes a frame through the smoothing stage unchanged, and the ID revision
0x4C465202, as a functional ECO on release 2.0's routed database. It was built
with one ``make THREADS=7 signoff`` in a fresh clone of that commit, with an
empty build folder (``build/`` linked to a new folder under ``/var/cache``) and
the run held to seven cores of its own (``taskset -c 7-13``). That one run
rebuilt release 2.0 from its flow, signed it off with ``signoff/lfr.toml`` and
ran its project checks, then made the ECO on the database it had just built
and signed the ECO off with ``signoff/lfr_eco1.toml``, again with every
project check. The run took 13,657 s and ended with SIGNOFF PASS for both
configurations and every project check passing. ``signoff run
signoff/lfr_eco1.toml --release`` then ran on the same build against the
record of the closure run eco1-3 and passed.

Verdicts
========

.. code-block:: text

   make signoff, release 2.0's part (build/lfr/logs/signoff.log)
   SIGNOFF PASS lfr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   make signoff, the ECO (build/lfr_eco1/logs/signoff.log)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 214 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 200 s
   SIGNOFF PASS lfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   release make exit 0 in 13,657 s

   signoff run signoff/lfr.toml --only lock --out build/signoff_lock
   PASS  lock         3 of 3 items passed, 0 s

   signoff run signoff/lfr_eco1.toml --release --out build/signoff_release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 242 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 194 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS lfr_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   project checks (both parts): floorplan, scan_shift, four_state, measure and power PASS
   views PASS (both parts): LEF pins on the plan, sampled arcs and clock insertion at SS and
   FF within 1.0 ps (setup, hold, insertion) and 5.0 ps (clock to output)

The locked limits were not beside the clone when the run started, so release
2.0's sign-off in it reported the lock item as not applicable and compared
nothing. They were put beside the clone before the ECO's part began, so the
ECO's sign-off and the ``--release`` run compared them, and a run of the lock
item alone on the same clone passed for ``signoff/lfr.toml``. Release 2.0's own release run had compared them
(runs/release-2.0.rst), and this run's release 2.0 databases are byte for byte
that run's (Repeatability, below).

The ``--release`` run (2,062 s, on seven other cores, beside the ECO's
project checks after its sign-off had ended) compared the ECO's figures with
eco1-3's rows in ``runs/signoff.csv``, which the clone held in place of the
ones that ``make signoff`` had written. Both sets are the same line for line,
so the record committed with eco1-3 is this release's record as well.

The goals of ``signoff/lfr_eco1.toml``, with the reason for each given there:

.. code-block:: text

   bench_lf_cycles_per_pixel        12 (at most 12)
   bench_preview_cycles_per_sample  1 (at most 1)
   bench_preview_latency_cycles     9 (at most 10)
   die_area_um2                     31902 (at most 34897, the locked limit)
   die_area_um2                     31902 (at most 32000)
   cell_area_um2                    13093 (at most 13945)
   cell_power_mw                    21.039 (at most 23.66)
   cells_moved                      0 (at most 0)
   cells_added                      55 (at most 300)
   cells_removed                    32 (at most 50)
   nets_rerouted                    236, with no bound

What changed
============

======================  ==================================================  =================
Item                    Change                                              Commits
======================  ==================================================  =================
Interface and plan      SMOOTH at 0x038 (bit 0 SKIP, reset 0, shadow        9b1d630
                        and active), ID 0x4C465202, the collision rows
RTL patch               ``eco/rtl.patch``: SKIP in the register bank,       9b1d630
                        and the smoothing stage's band edge taken as an
                        image edge while it is set
Model and cases         ``eco/model.patch``: the 24th case word; cases      0c9dfdc
                        skip_wide, tiny, tiny_skip and workload_skip
Bench                   ``eco/tb.patch``: SMOOTH in every run, the          dbbc878, aa28dee
                        skip run, refused and stepped writes, resets in
                        a skipped frame
Deliberate faults       four, in ``signoff/lfr_eco1_faults.toml``           5206d92, aa28dee
Patch finder            ``scripts/eco_patch.py``: changed flops by          27e2a43, df4cb27
                        simulation, cones copied, matches proved by
                        SAT
ECO flow                ``flow/eco1.tcl`` and ``flow/eco1_finish.tcl``;     27e2a43, 6187ec2,
                        rule nets that the router changes without an        2bb7b95
                        edit get release 2.0's wiring back
Sign-off configuration  ``signoff/lfr_eco1.toml`` with [frozen] and         27e2a43, 6187ec2,
                        goals                                               3459293
Makefile                ``make signoff`` runs the ECO after release         27e2a43, e5102bd
                        2.0 and walks the whole chain from a clean
                        checkout
======================  ==================================================  =================

``rtl/``, ``tb/lfr_tb.sv``, ``model/`` and release 2.0's flow scripts did not
change, so release 2.0's stages were rebuilt from the same inputs.

The ECO
=======

===========================  ====================================================
Item                         Release 2.1
===========================  ====================================================
Patch                        7 changed endpoints (band3_edge, acc_err,
                             acc_rdata[0], acc_rdata[1] and the new flops
                             skip_shadow, cfg_skip and smooth_strobe); 96 nets
                             taken from release 2.0, each match proved by SAT
Cells added                  55: 52 gates and 3 SDFHx1
Cells removed                32
Cells resized, moved         0, 0
Nets given to the router     188; sign-off counts 236 whose wiring differs
Rule nets restored           1 (``clk``)
Hold buffers                 0 (changed paths 16.97 ps or more at both corners)
Scan chains                  chain 2 and chain 4 one and two flops longer
                             (980 and 981 flops)
Frozen check                 ports, pins, pin order, outline: 0 changes;
                             placement 32 and clock tree 3, each named in the
                             exception
Stage time                   synthesis 74 s, patch 12 s, ECO 1,277 s, finishing
                             211 s, GDS 9 s; sign-off 2,082 s
===========================  ====================================================

Before and after
================

Release 2.0's figures are those of its release run, which this run's release
2.0 part repeated line for line. Release 2.1's come from this run's ECO
sign-off and project checks.

=============================  ======================  ======================
Figure                         Release 2.0             Release 2.1
=============================  ======================  ======================
Setup func SS, TT, FF          +43.3, +193.0, +270.8   +42.5, +192.8, +270.7
Hold func SS, TT, FF           +22.1, +15.2, +8.4      +21.3, +15.1, +8.3
Setup shift SS, TT, FF         +246.2, +469.7, +594.7  +220.6, +449.8, +579.7
Hold shift SS, TT, FF          +22.1, +15.2, +8.4      +21.3, +15.1, +8.3
Insertion, skew (own check)    302.3 ps, 49.8 ps       302.4 ps, 49.8 ps
Sign-off latency, skew         261.1 ps, 43.6 ps       261.2 ps, 43.6 ps
Port skew, clock slew          24.5 ps, 36.0 ps        24.5 ps, 36.0 ps
IR VDD, VSS                    1.12%, 1.26%            1.12%, 1.26%
Cell area                      13,089.8 um2            13,092.9 um2
Std-cell power (sign-off)      21.037 mW               21.039 mW
Own check full, quarter, idle  21.035 mW, 31.2%, 4.6%  21.036 mW, 31.2%, 4.6%
Wire length                    500,511 um              501,407 um
Flops, gated share, SLVT       14,759, 99.87%, 1.80%   14,762, 99.87%, 1.80%
Scan chains                    16, 14,759 flops        16, 14,762 flops
Throughput, latency, SKIP set  not in release 2.0      12.00, 1.00, 9
Cells after synthesis          76,033                  75,983 (patched RTL)
=============================  ======================  ======================

The shift mode's worst setup is the qualified APB crossing from
``u_bridge.acc_addr[2]`` to ``u_regs.config_strobe[11]`` under its 1 ns
maximum delay. It lost 25.6 ps because the write-refusal net that it reaches
also feeds the new SMOOTH strobe and the copied error cone. The worst hold
path at FF is release 2.0's scan input path ``scan_in[6]`` to
``u_front.u_smooth.band3_tile[0]_reg/SI``, which no edit touched.

Release 2.0 has no spare cells, so the ECO changes the base layers. As a
metal-only change it would have needed three spare scan flops and 51 spare
gates near the register bank's clock gates, and one NAND2 near the smoothing
stage's band edge (runs/eco1-3.rst).

Repeatability
=============

Release 2.0's part gave release 2.0's release run's databases from
``synth.v`` to ``final.odb`` byte for byte, ``final.def`` and ``final.v``
too, except ``place.odb``, whose difference the next stage removes, as it did
between release 2.0 and route-11. Its lines of ``runs/signoff.csv`` are
release 2.0's.

The ECO gave eco1-3's patched synthesis, edit list, endpoint list, chain
table, routed and final databases, DEF and netlist byte for byte. Its SPEF
differs from eco1-3's only in its date line and its GDS only in the date
fields of the library and structure headers (99 records). The LEF, both
Liberty models and the SDC files are eco1-3's. The ECO's sweep was changed
after eco1-3 (df4cb27) and removed the same 32 cells here.

Views
=====

``make eco1-views`` wrote these into ``build/lfr_eco1/views``. Each Liberty
model was written in a session with only its own corner loaded.

================  ===========  ================================================================
File              Bytes        SHA-256
================  ===========  ================================================================
final.gds         116,486,698  1be2d60c08f16020794ff3dae9f120810a814dd3d5045f30a246556502f0e564
lfr.lef           50,566       7cf525477728b4c607d219d7bb5bb84953832a5234ac7d4fb996becedbc87091
lfr_slow.lib      245,164      af0b6037588c062ca1a8fe6c79b4405de77729c11d881da2f669fdcb59d5448e
lfr_fast.lib      244,472      00832a624cf7f00453b9a8a295020a452630821a640a7ebc4ffba3ae303ada1c
final.v           17,769,806   1d8d4fd4d38564c4c9f248b64e3de7b440c31e23853bd3b35cd293a631ad098d
final.spef        128,159,911  317f4a07ce4c84a1dcfb762cbb581acff9a43b499cec906d22feb24dd4eab451
func.sdc          4,604        57b818298cd78f7dc74bbc93f6fadda248fe202b4518189a4cbdd98958d56b76
shift.sdc         3,665        310f05144cb414a38fa07b1ca751bef0fdf5cc82a29f0d67e4897ddf6f306a16
================  ===========  ================================================================

The LEF is byte for byte release 2.0's, so the chip keeps its placement of the
four instances and its routes to the pins. The GDS and SPEF carry their own
dates.

CI
==

A dry run of .ci/run on a fresh clone of 3e51151, the commit that records this
release, with an empty home folder passed in 1,238 s.

Not checked
===========

* The DRC deck ran on 69 of the die's 345 windows, as in release 2.0, and the
  SRAMs are black boxes in DRC and LVS.
* Equivalence and the rtl check compare with scan_en at 0. The patch finder
  finds changed flops by simulation, so a change that only rare input
  combinations show is left to the equivalence check, and so are SRAM inputs.
* The ECO's route was repeated only at seven threads.
* Release 2.0's sign-off inside this run compared no lock (above).
