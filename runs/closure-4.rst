===================================================
closure-4: release 4.0 with the port hold, unbroken
===================================================

closure-4 ran ``make THREADS=7 signoff`` in a fresh clone of dde244a, from an
empty build folder, held to cores 7 to 13. dde244a holds both RTL mends of
this round: the four handshake outputs shut from the first edge of a core
reset, with the east copy of the reset pin register, and the upsampler's
schedule below 25 lanes, which the 25-lane netlist does not contain. The
netlist after synthesis has 71,251 cells (71,239 at the freeze).

Detailed routing was killed once by the kernel's out-of-memory killer at 80%
of its first optimization pass (``Out of memory: Killed process 24334
(openroad.bin) total-vm:28900044kB``), because a CI dry run and its Verilator
builds ran beside it. make was started again in the same clone and build
folder, and only the detailed route stage ran again, from the same global
route. Nothing runs beside a detailed route now.

=================  ==============  ===========  ===========  =================
Stage              Setup WNS (ps)  TNS (ps)     Hold (ps)    Cell area (um2)
=================  ==============  ===========  ===========  =================
place (ideal)      -24.4           -79.3        -12.8        12,194.5
cts                +9.7            0            +10.0        12,683.9
groute             +11.3           0            +10.0        12,687.2
=================  ==============  ===========  ===========  =================

The placed misses were five smoothing paths (-24.4 ps) and rst_n into the east
copy of the pin register (-17.5 ps), both under the pre-tree uncertainty of
110 ps, and both cleared by the tree's repair. Global routing had no overflow
(M2 at 64.3%). Detailed routing took 2,090 s and ended with 0 violations,
500,992 um of wire and 827,997 vias.

The named port paths after global routing were lf_in_valid +87.5, tf_in_valid
+90.7, lf_out_ready +33.5, pv_out_ready +12.3, lf_in_ready +96.4, tf_in_ready
+159.2, lf_out_valid +228.8 and pv_out_valid +138.9 ps.

ECO
===

The ECO stage's extraction of the detailed route read:

.. code-block:: text

   before slow setup    10.31 ps  hold     7.52 ps
   before fast setup   108.90 ps  hold     1.93 ps

Its hold repair at the 14 ps target found 374 endpoints and inserted 399 hold
buffers, and its slew step buffered two flops with no stronger drive. Its
route of the 789 changed nets stopped twice on a pin without an access point
and started again with that pin's net added, as the flow does:

.. code-block:: text

   [ERROR DRT-1231] Pin u_upsample.g_queue\[0\].u_queue.entry\[738\]_reg/D does not have access point
   eco: wires of net6784 removed for u_upsample.g_queue\[0\].u_queue.entry\[738\]_reg/D
   eco: wires of net8779 removed for u_front.u_smooth.g_seam\[5\].mid_q\[35\]_reg/SE

The third attempt ended with 84 markers (50 shorts, 18 end-of-line keep-outs,
8 metal spacing, 6 on M5 rect-only), which the eco_finish step routed again in
a new session (63 nets, VDD, VSS and clk among them, because the markers name
them) with 0 violations left:

.. code-block:: text

   eco: 0 routing violations, 0 after the full route
   after  slow setup    20.65 ps  hold    14.67 ps
   after  fast setup   149.16 ps  hold    10.99 ps

=========================  ================  ================
ECO, extracted (ps)        Before repair     After the ECO
=========================  ================  ================
Setup at SS                +10.31            +20.65
Hold at SS                 +7.52             +14.67
Setup at FF                +108.90           +149.16
Hold at FF                 +1.93             +10.99
Routing markers            0 (full route)    0
=========================  ================  ================

The ECO stage took 3,813 s and eco_finish 1,075 s. The scan_hold stage found
scan_in[6] and scan_in[7] below its 14 ps margin at FF (11.68 and 10.99 ps),
added one buffer to each and routed their four nets in 1,203 s. Its report
reads FF hold +12.98 ps and SS setup +20.65 ps after that route. final took
113 s and the GDS 9 s.

Views, sign-off and the project's checks
========================================

make then stopped on the project's view check of the hand-off views:

.. code-block:: text

   FAIL SS: output lf_in_ready rise: Liberty 479.70 ps, sta 488.91 ps, off by -9.22 ps (tolerance 5.0 ps)
   FAIL SS: output lf_in_ready fall: Liberty 466.52 ps, sta 474.10 ps, off by -7.58 ps (tolerance 5.0 ps)
   FAIL SS: output lf_out_valid rise: Liberty 413.23 ps, sta 418.48 ps, off by -5.25 ps (tolerance 5.0 ps)
   FAIL SS: output lf_out_data[0] rise: Liberty 376.71 ps, sta 381.96 ps, off by -5.25 ps (tolerance 5.0 ps)
   views FAIL: 4 finding(s); checked LEF pins on the plan, sampled arcs and clock insertion at SS and FF within 1.0 ps (setup, hold, insertion) and 5.0 ps (clock to output)

Every FF arc, every setup, hold and insertion arc and the LEF passed. The
model is optimistic by up to 9.2 ps on lf_in_ready, the output with the
longest gate path behind it, and by just over the tolerance on two plain
flop outputs. Why write_timing_model differs by that much was not traced, and
the miss stands in signoff/pending under ``views``.

The rest of make's signoff recipe was then run by hand in the clone with the
same commands: the pictures and the spare reference through make,
``scripts/power_sources.tcl`` through ``make openroad``, ``signoff run
signoff/lfr.toml --record`` (all cores), and ``scripts/project_checks.sh``
beside it on cores 0 to 6. Sign-off read:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 151 s
   PASS  gatesim      24 of 24 items passed, 780 s
   PASS  drc          ...  0 judged violations, 24066 stock markers in 14 rules
   PASS  ir           2 of 2 items passed, 775 s
   SIGNOFF PASS lfr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

=====================================  ====================================
Sign-off figure                        closure-4
=====================================  ====================================
Setup, hold at SS (func)               +21.7 ps (lf_out_ready), +31.2 ps
Setup, hold at FF (func)               +149.8, +13.0 ps
Setup, hold at SS (shift)              +145.4, +31.2 ps
Static IR drop, VDD and VSS            1.27%, 1.45% (at u_ram_x)
Cell power, workload                   22.52 mW
Cell area                              12,618 um2
Bench, RTL and both netlists           12, 12 and 12 of 12 runs
Mutants, coverage, faults              28 of 30 (20 of 20 control), 100%
                                       lines and branches, 11 of 11
=====================================  ====================================

The lock item is not applicable in the clone, because the locked limits are
not beside it. The project's checks: floorplan (54.16% at floorplan), spares,
hold buffers (1,289 of at most 1,894), scan shift (16 chains, 14,322 flops),
four-state, and the clock, Vt and gating measure (insertion 297.5 ps, skew
49.7 ps over registers, SLVT 1.88%, gated flops 99.85%) passed.

The power check took 2,759 s (27 minutes of it to build the gate-level bench)
and passed at TT: full load 22.518 mW against 28.4 mW, quarter load 31.6% and
idle 4.4% of full load (power note, Release 4.0).

Not run
=======

No release run was made, so there is no ``--release`` verdict and no
comparison of a second build's databases with closure-4's. The view check's
four arcs stand in signoff/pending. ``make cts-repeat`` was not run on
closure-4.
