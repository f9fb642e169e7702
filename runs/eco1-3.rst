=====================================================
eco1-3: closure run of release 2.1's ECO
=====================================================

eco1-3 is ``make eco1`` at seven threads held to seven cores, on release
2.0's final database rebuilt in the working build folder from release 2.0's
commit, followed by ``signoff run signoff/lfr_eco1.toml --record`` (ten
threads), the views with their check, the pictures and the project's checks on
the ECO's database and patched sources. The ECO's scripts were those of
6187ec2 with the restoring rule narrowed to rule nets (runs/eco1-2.rst). The
patch was eco1-2's, byte for byte::

    eco_patch: round 4, 96 nets taken from the base, 0 not proved equal
    eco_patch: 7 changed endpoints, 3 new flops, 52 new cells, 4 pins rewired
    eco1: 55 cells added, 32 removed
    eco1: 188 nets to route again
    eco1: 1 rule nets changed by the router without an edit, wiring restored: clk
    eco1: 0 routing violations, 0 in release 2.0's database
    eco1: 0 hold buffers on the changed paths

The verdict::

    SIGNOFF PASS lfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's checks (floorplan with ``--routed``, scan shift through 16
chains of 14,762 flops, four-state, clock, Vt and gating, power) all passed,
and so did the view check.

The ECO
=======

=====================  ===================================================
Item                   eco1-3
=====================  ===================================================
Cells added            55: 52 copied gates (12 OA222x2, 7 OA22x2, 6 OA21x2,
                       6 AND5x1, 5 AND4x1, 4 NAND2x1, 3 AND3x1, 3 NOR2x1,
                       3 INVx1, 1 each of OAI21x1, OA211x2 and OR3x1) and
                       3 SDFHx1 flops
Cells removed          32, the old cones of acc_rdata[0], acc_rdata[1] and
                       acc_err and one inverter on band2_edge
Cells resized, moved   0, 0
Nets routed again      188 given to the router; sign-off counts 236 nets
                       whose wiring differs, the rest moved aside by the
                       router
New cells' places      x 61.7 to 92.2 um, y 56.6 to 127.3 um, at most 1.3 um
                       from the centre of their pins
New flops              cfg_skip on u_regs.u_active_gate's copy 5, ahead of
                       cfg_inv[13] in chain 2; skip_shadow and smooth_strobe
                       on u_regs.u_strobe_gate, ahead of config_strobe[4]
                       in chain 4
Frozen check           ports, pins, pin order, outline: 0 changes; placement
                       32 and clock tree 3 changes, each named in the
                       exception; 0 names in the exception match nothing
Stage time             synthesis 77 s, patch 12 s, ECO 1,214 s, finishing
                       209 s, GDS 9 s; sign-off 1,748 s
=====================  ===================================================

Hold on the twelve changed paths' endpoints, on the ECO's own extraction, was
16.97 ps (cfg_skip's scan input) or more at both corners, so no hold buffer was
added.

Before and after
================

Release 2.0's figures are those of its release run (runs/release-2.0.rst).

=============================  ======================  ======================
Figure                         Release 2.0             eco1-3
=============================  ======================  ======================
Setup func SS, TT, FF          +43.3, +193.0, +270.8   +42.5, +192.8, +270.7
Hold func SS, TT, FF           +22.1, +15.2, +8.4      +21.3, +15.1, +8.3
Setup shift SS, TT, FF         +246.2, +469.7, +594.7  +220.6, +449.8, +579.7
Hold shift SS, TT, FF          +22.1, +15.2, +8.4      +21.3, +15.1, +8.3
Worst hold at FF               scan_in[6] to           the same path
                               band3_tile[0]/SI
Insertion, skew (own check)    302.3 ps, 49.8 ps       302.4 ps, 49.8 ps
Sign-off latency, skew         261.1 ps, 43.6 ps       261.2 ps, 43.6 ps
Port skew                      24.5 ps                 24.5 ps
Clock slew                     36.0 ps                 36.0 ps
IR VDD, VSS                    1.12%, 1.26%            1.12%, 1.26%
Cell area                      13,089.8 um2            13,092.9 um2
Std-cell power (sign-off)      21.037 mW               21.039 mW
Own check full, quarter, idle  21.035 mW, 31.2%, 4.6%  21.036 mW, 31.2%, 4.6%
Wire length                    500,511 um              501,407 um
Flops, gated share, SLVT       14,759, 99.87%, 1.80%   14,762, 99.87%, 1.80%
=============================  ======================  ======================

The shift mode's worst setup is the qualified APB crossing from
``u_bridge.acc_addr[2]`` to ``u_regs.config_strobe[11]`` under its 1 ns
maximum delay. It lost 25.6 ps because the write-refusal net now also feeds
the new SMOOTH strobe and the copied error cone, so the buffer that carries it
(``place4867``, BUFx3) drives 23 pins. The worst hold path at FF is release
2.0's scan input path, which no edit touched, 0.07 ps lower.

What a metal-only ECO would have needed
=======================================

Release 2.0 has no spare cells, so this ECO changes the base layers. As a
metal-only change it would have needed, within about 30 um of the register
bank's copies of the strobe and active gates (x 60 to 95 um, y 95 to 128 um):
three spare scan flops, 12 OA222, 7 OA22, 6 OA21, 6 AND5, 5 AND4, 3 AND3, 3
NAND2, 3 NOR2, 3 INV, and one each of OAI21, OA211 and OR3; and near
band3_edge (about x 62, y 57) one NAND2. Its tie-offs and the removed cones' gates would
then stay in place, disconnected.

CI
==

``make ci`` now also runs ``signoff run signoff/lfr_eco1.toml --only
lock,design,bench,mutants,coverage,faults`` on the patched copies. A dry run of
.ci/run on a fresh clone of 2bb7b95 with an empty home folder passed in 1,398 s
(the release 2.0 dry run took 1,141 s). The release 2.1 checks run side by
side, and the last of them, mutants, ended 188 s after the run started.

Repeatability
=============

``make eco1`` was run again at seven threads on seven cores in a fresh clone
of cc20629 (the same ECO scripts), on a copy of the same release 2.0 database.
Its patched synthesis and edit list equal eco1-3's, and so do its routed and
final databases, DEF and netlist, byte for byte. The SPEF differs only in its
date line and the GDS only in the date fields of its library and structure
headers (594 bytes). The ECO took 1,379 s there and its finishing step 225 s.

A later change (df4cb27) queues the sweep's nets by name, so that a net that
fed two removed cells is not read after it is destroyed. On eco1-3's database
and edit list the sweep removes the same 32 cells.

Not checked
===========

The ECO's route was not repeated at another thread count. Release 2.1's
release run, one unbroken ``make signoff`` from a fresh clone and then
``--release`` against this run's record, came after this record and repeated
its databases (runs/release-2.1.rst).
