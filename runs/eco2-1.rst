===================================================
eco2-1 to eco2-3: first trials of release 3.1's ECO
===================================================

The three trials ran ``make THREADS=7 eco2 RELEASE30=...`` in the working
build on release 3.0's kept database (sum check passed each time), at seven
threads on seven cores. Before them, the edits alone (without routing) were
written to a scratch database, and sign-off's equivalence item passed on it
against the patched RTL's synthesis (6 of 6 items, 52 s), as did crossings and
structure.

eco2-1 (c7e7cee's script) stopped at the start of detailed routing:

.. code-block:: text

   [ERROR DRT-0155] Guide in net _000052_ uses layer M6 (12) that is outside the
   allowed routing range [M2 (4), M5 (10)] with via access on [M1 (2)].

The script had set the layer range to M2 to M5 for the incremental global
route, and the detailed router reads the same setting, so it stopped on the
guides of nets that it was not asked to route. The range is now set back to the
flow's M2 to M7 after the global route. The new guides keep the changed nets
on M2 to M5, and a check after routing holds them there.

eco2-2 routed the 24 changed nets with 0 markers in 18 minutes (30.4 GB peak)
and then stopped in the layer check: ``odb::getWireShapes`` does not exist in
this OpenROAD. The check now decodes each wire with ``odb::dbWireDecoder``.
Written for that fix, the same decoder showed that the inverted reset copy the
script had taken (``net6869``, 17 loads) is wired up to M6 in the base, so
routing it again would have changed M6. The script now takes the nearest copy
of the reset register's inverted output whose wiring stays on M2 to M5
(``net7387``, M4, a load 3.01 um from the flop), and fails on any touched net
whose base wiring reaches above M5.

eco2-3 (commit 13a4dd5's script) passed: 0 markers after four rounds (48, 3,
3, 0), 1,300 s for the stage with 17 minutes of detailed routing, and only
``clk`` taken up unasked, whose base wiring was put back. Sign-off on it with
every layout, logic and timing item (``--only``, the bench not yet patched)
passed 20 of 20, frozen with the layers V5 to M7 among them, and the mask
comparison passed. Its database is the one that closure run eco2-4 signed off.
