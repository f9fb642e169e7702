=====================================
base-2: release 3.0's closure run
=====================================

base-2 built release 3.0's flow (the stages up to global route from 5ab553c,
the later ones from d71a213, which changes none of the earlier stages' inputs)
at seven threads held to seven cores, from an empty build folder to GDS, views,
``signoff run signoff/lfr.toml --record`` and the project's checks. Every
sign-off item passed except equiv::

    ERROR equiv        5 of 6 items passed, 890 s
            error registers: 42 of 14815 registers' next states are undecided: spare_g00_flop_00, ...
    SIGNOFF FAIL lfr (not signed off): 28 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, levels, record

The 42 undecided registers are grid spare flops. Sign-off's equivalence check
compares the final netlist with ``synth.v``, which has no spare cells. A spare
flop that the synthesized netlist lacks passed only where the check found a
register of ``synth.v`` with the same next state on the same gate: the eight
bank flops, whose gates open during reset, and 14 grid flops on gates that also
clock constant register bits (the MAC lanes' carry-save bits, for example). The
other 42 sit on gates that stay shut through reset, so they hold an unknown
value until their gate first opens and then 0 for good, and no register of
``synth.v`` matches that. Two grid flops on the same gate
(``u_front.u_smooth.g_gap[2].u_gap.u_cg_product``) fell on either side. The
outputs (130 of 130), the clocks and resets of the 14,766 matched registers and
the 522 SRAM inputs were proved equal. Sign-off's rtl check, which compares the
final netlist with the RTL and rests undecided points on random runs, passed.
The spare flops' outputs feed only the next flop's SI, which scan_en = 0 cuts
off in the compared mode, so no compared point depends on them, but sign-off
has no setting that names registers to leave out of the register comparison.

The fix keeps the spare flops on their nearest gated leaves and gives the check
a reference that holds them: ``scripts/spare_reference.py`` writes
``synth_spares.v``, ``synth.v`` with the spare cells added as the spares and
clock gates stages add them (each spare flop on the synthesized netlist's copy
of its gate), and ``signoff/lfr.toml`` names it as ``files.synth``. On the same
build, ``--only equiv`` against it passed 6 of 6 items in 62 s, and the whole
sign-off was then run again on the same databases with the new reference::

    SIGNOFF PASS lfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Flow
====

=============  ========  ==================================================
Stage          Seconds   Result
=============  ========  ==================================================
place          348       spare check passed at placement
groute         282       no overflow, +13.6 ps setup, +10.3 ps hold
droute         2,112     0 markers, 497,210 um of wire
eco            2,631     477 hold buffers and one slew fix at a 14 ps hold
                         target, 897 nets routed again (one DRT-1231 retry)
eco_finish     1,343     50 nets with markers routed again in a new
                         session, then 0 markers; FF hold 13.20 ps
scan_hold      80        every scan_in path at 14 ps or more (15.99 to
                         50.04 ps at FF), so nothing was added or routed
final          142       fill, netlist, DEF, SPEF, hold buffers by class
=============  ========  ==================================================

The ECO's extraction read 20.41 ps of hold at SS and 2.96 ps at FF before the
repair, and 30.84 and 13.20 ps after it. Hold buffers in the final layout, by
class (``reports/hold_buffers.txt``), 1,328 against release 2.0's 1,894:

======  =======  ====  ========  ====  =====
scan    scan_in  SRAM  register  port  total
======  =======  ====  ========  ====  =====
419     25       2     330       552   1,328
======  =======  ====  ========  ====  =====

Sign-off
========

=================================  ==================  ===================
Figure                             base-2              Release 2.1
=================================  ==================  ===================
Setup func SS, TT, FF              +21.0, +167.5,      +42.5, +192.8,
                                   +248.3 ps           +270.7 ps
Hold func SS, TT, FF               +30.1, +22.1,       +21.3, +15.1,
                                   +13.2 ps            +8.3 ps
Setup shift SS, TT, FF             +300.1, +508.9,     +220.6, +449.8,
                                   +625.2 ps           +579.7 ps
Hold shift SS, TT, FF              +30.1, +22.1,       +21.3, +15.1,
                                   +13.2 ps            +8.3 ps
Worst hold path at FF              side_two[23] to     scan_in[6] to
                                   side_one[14]/SI in  band3_tile[0]/SI
                                   u_upsample.u_tree
Port skew                          25.4 ps             24.5 ps
Clock slew                         42.8 ps             36.0 ps
IR drop VDD, VSS                   1.12%, 1.25%        1.12%, 1.26%
Standard-cell power (workload)     20.91 mW            21.04 mW
Cell area                          13,128.4 um2        13,092.9 um2
Die                                225.072 x 140.67    223.776 x 142.56 um
                                   um (1.600 to 1)     (1.570 to 1)
Die area                           31,660.9 um2        31,901.5 um2
Wire                               497,540 um          (not recorded here)
Router markers, DRC, LVS           0, 0, pass          0, 0, pass
=================================  ==================  ===================

Goals passed 9 of 9, among them die area (31,661 um2, at most 32,000), cell
area (13,128 um2, at most 13,945), standard-cell power (20.913 mW, at most
23.66) and hold at FF in both modes (13.2 ps, at least 10). Gate-level runs
passed 24 of 24, mutants 28 of 30 and 20 of 20, the four faults, and the lock
3 of 3.

Project checks
==============

The floorplan, spare, hold buffer, scan shift (16 chains, 14,826 flops with the
64 spare flops), four-state and measure checks passed. The clock tree check
read 298.2 ps of insertion at SS and 48.1 ps of skew over the registers (70.1
ps with the SRAMs), SLVT 1.73% and 99.87% of flops gated. The power check could
not run in the run: its RTL bench had no model of the revision tie cells. The
check now takes the Liberty models for the RTL bench too, and run again on
this build's database it passed: 20.911 mW at full load (limit 23.66), 30.7% at
quarter load and 4.1% at idle.

Spares (``scripts/check_spares.py`` on ``final.def``): 872 cells in 28 grid
groups, the bank cluster and the revision ties, 1.05% of 83,056 cells and
106.96 um2, 0.81% of the cell area. The largest distance from a site to a group
centre is 23.19 um, the bank cluster lies within 5.96 um of a strobe gate copy
and 5.38 um of an active gate copy, all 64 spare flops are gated and stitched,
and no chain ends on one.

Release 2.1's change on the bank cluster
=======================================

Release 2.1's edit list, by kind, against the bank cluster of this run. The
cluster lies within 6 um of its strobe and active gate copies, so every cell
below is in reach of the 30 um the change needed. The one NAND2 that release
2.1 added beside ``band3_edge`` in the smoothing stage comes from a grid group,
since every standard-cell site lies within 23.2 um of one.

==========  ======================  ===================
Kind        Release 2.1's change    Bank cluster
==========  ======================  ===================
Scan flop   3                       8 (4 on each gate)
OA222       12                      22
OA22        7                       13
OA21        6                       11
AND5        6                       11
AND4        5                       9
AND3        3                       6
NAND2       3                       6
NOR2        3                       6
INV         3                       6
OAI21       1                       2
OA211       1                       2
OR3         1                       2
BUF         0                       4
==========  ======================  ===================

The mapping is by kind and count only. The change was not redone on metal.

What was not done
=================

The run's own ``make signoff`` ended on the equivalence failure, so the sign-off
above is a second ``signoff run signoff/lfr.toml --record`` on the same build
after the reference stage, and the power check was run again by hand after its
fix. ``runs/signoff.csv`` is that second run's record. No release run was
made, and a trial metal-only change of release 2.1's patch on this database
was not run.

CI
==

A dry run of ``.ci/run`` on a fresh clone of 9a9880b with an empty home folder
passed in 1,160 s. The later commits change only notes and records.
