=================================================
eco2-4: closure run of release 3.1's ECO
=================================================

eco2-4 signed off the ECO database of trial eco2-3 in the working build:
``make -j3 THREADS=7 eco2-signoff RELEASE30=...`` on eleven cores, with the
views, the pictures, the mask comparison, sign-off (``--record``) and the
project checks. make found the base, the synthesis and the ECO stage up to
date, so its database is eco2-3's. Its record is the lfr_eco2 part of
``runs/signoff.csv``, against which release 3.1's ``--release`` run is judged.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 1043 s
   PASS  gatesim      24 of 24 items passed, 1338 s
   PASS  faults       7 of 7 items passed, 250 s
   SIGNOFF PASS lfr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   mask_diff PASS: well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT V5 M6 V6 M7 unchanged

The bench patch was finished while this run was going: ``eco/tb.patch`` of
commit e67155f was written into the shared source copy about ten minutes after
the run started, while sign-off's bench item (done at 710 s) was running. It
is not known which of the two versions each bench run read. The figures that
the record takes from the bench (throughput, latency and the power windows)
are the workload, quarter and idle runs', which the final patch did not
change. The release run ran every item on the final patch.

Sign-off's figures equal release 3.0's release run in setup (+23.6 ps func SS),
hold (+13.6 ps at FF in both modes), clock latency and skew (259.5 and 43.1
ps), port skew (25.6 ps), clock slew (42.8 ps), IR drop (1.25%), cell area
(13,128.4 um2) and standard-cell power (20.91 mW), since no cell changed. The
wire grew by 74 um to 497,669 um. The frozen item counted 24 nets rerouted,
the ECO's 24 changed nets, and one cell added and one removed while the placed
cell lists of start and final were equal: the two are the revision tie pair,
whose output connections swapped (the netlist lists
``u_regs.u_revision.g_bit[0].g_tie.u_tie`` without a connection after the ECO
and ``spare_revision_0`` without one before).

The project checks passed: floorplan, spares (after-ECO mode, 8 used, revision
byte 0x03), hold buffers, scan shift through the 16 chains, four-state,
measure (insertion 298.6 ps, skew 48.3 ps) and power (20.907 mW at full load, quarter 30.7%, idle 4.1%). make ended with exit 0 after 56 minutes.
