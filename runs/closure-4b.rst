=====================================================================
closure-4b: closure-4's layout signed off again with the mended RTL
=====================================================================

closure-4b is sign-off at 2071bb2 on closure-4's layout. 2071bb2 mends the
upsampler's schedule below 25 lanes, which the 25-lane netlist does not
contain, so synthesis gives closure-4's netlist byte for byte and no stage
after it runs again.

The fault
=========

Built with LANES = 15 (SLOT = 20) and undefined values randomized, the
upsampler unit bench stopped in some runs with pv_out stalls:

.. code-block:: text

   [429] %Error: lfr_upsample.sv:1046: Assertion failed in TOP.upsample_bench.u_upsample: early products of window 3 before it holds its older columns

A slot whose last cycle is not followed by a start (the preview queue has no
room) ends with next_run low and next_count equal to SLOT, and count then
holds SLOT while the upsampler idles. partial_table has SLOT entries, so
next_partial took the bits of an entry past the table's end, and the two
early-product assertions, which read next_partial in every cycle, named a
window that does not exist or one still loading. side_partial loads only
while next_run is high, so no lf_out or pv_out value was wrong. segment_table
was already read only while next_run is high. LANES 19 has SLOT 16 and a
4-bit count, which wraps to 0 and stays inside the table.

Fix (2071bb2): partial_table is read only while next_run is high, so
next_partial is zero outside slot cycles. The unit bench gains builds at 15
and 22 lanes with ``--x-assign unique --x-initial unique``, eight seeds each,
with pv_out_ready low for 24 cycles in every 101. The lockstep copy's data
outputs are compared only under their valids in those builds, because the
two copies start with different data registers.

=============================================  ===============  =============
Runs stopped by the early-product assertions   RTL of af8a6dc   2071bb2
=============================================  ===============  =============
Unit bench, LANES 15, seeds 1 to 8             1 (seed 2)       0
Unit bench, LANES 22, seeds 1 to 8             3 (seeds 1, 2    0
                                               and 5)
Sweep of 40 seeds, LANES 15, 17, 20, 22, 24    7, 7, 7, 18, 20  0 at each
=============================================  ===============  =============

The sweep used the same case and stop pattern as the unit bench and is not
part of a script. Every other unit bench run passed before and after the mend
with the same figures.

Netlist and layout
==================

``make THREADS=7 synth`` in a fresh clone of 2071bb2, whose build folder is a
copy of closure-4's, took 65 s and wrote a netlist equal to closure-4's (MD5
bc79a5092e6e3e16ba7a115c9a39c8ce). The stamps of every later stage kept their
content, and ``make gds`` then ran nothing. The layout, GDS, netlist and
parasitics are closure-4's.

``make THREADS=7 signoff`` wrote the views again from the same database and
stopped on the project's view check with the same four SS arcs as closure-4
(lf_in_ready rise 9.22 ps and fall 7.58 ps, lf_out_valid rise and
lf_out_data[0] rise 5.25 ps below OpenSTA, against 5.0 ps). The rest of make's
signoff recipe was then run by hand in the clone: the pictures, the spare
reference, ``scripts/power_sources.tcl``, ``signoff run signoff/lfr.toml
--record`` on cores 8 to 14, and ``scripts/project_checks.sh`` on cores 0 to
6. The pictures and ``signoff/power_sources.toml`` came out equal to
closure-4's.

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  coverage     5 of 5 items passed, 507 s
   PASS  bench        16 of 16 items passed, 710 s
   PASS  ir           2 of 2 items passed, 932 s
   PASS  rtl          7 of 7 items passed, 1227 s
   PASS  mutants      2 of 2 items passed, 1424 s
   PASS  gatesim      24 of 24 items passed, 1425 s
   SIGNOFF PASS lfr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

closure-4b's figures in the table of runs are sign-off's and equal closure-4's.
The project's checks all passed, with closure-4's figures: floorplan (54.16%
at floorplan), spares, hold buffers (1,289 of at most 1,894), scan shift (16
chains, 14,322 flops), four-state, and the clock, Vt and gating measure
(insertion 297.5 ps, skew 49.7 ps over registers, SLVT 1.88%). The power
check took 2,802 s and read, at TT:

.. code-block:: text

   PASS full 22.518 mW (limit 28.4 mW)
   PASS quarter/full 31.6% (limit 40%)
   PASS idle/full 4.4% (limit 15%)

CI (``.ci/run`` in a fresh clone of 2071bb2 with an empty HOME, cores 0 to 7)
passed in 885 s.

Not run
=======

No release run was made. The view check's four arcs stay in signoff/pending.
