==================================================
closure-1: release 4.0's first full run at 1.2 GHz
==================================================

closure-1 ran ``make THREADS=7 signoff`` in a fresh clone of 05f4eb9, the RTL
freeze of release 4.0, from an empty build folder with the locked limits
beside it, held to cores 0 to 6. It was the first run of the cut RTL (runs
grade-1, closure-1's own placement) past placement.

Placement and the tree
======================

The netlist after synthesis is 71,239 cells and 10,688.5 um2, against 75,969
cells and 11,204.1 um2 for release 3.1's RTL in run grade-1, because the lanes
lost their carry-propagate adders and second registers. The floorplan rule gave a core of 216.864 by
133.920 um at 54.15% (design plan, Release 4.0).

=================  ==============  ===========  ===========  =================
Stage              Setup WNS (ps)  TNS (ps)     Hold (ps)    Cell area (um2)
=================  ==============  ===========  ===========  =================
place (ideal)      -12.7 (see      -16.8        -12.8        12,188.0
                   below)
stitch (tree, no   -110.8          -19,365.4    +1.4
repair)
cts                +11.1           0            +10.0
groute             +10.0           0            +9.9         12,701.8
=================  ==============  ===========  ===========  =================

The placed report's own line reads ``wns -2971.0 ps``, on two endpoints, from
``u_front.u_smooth.st_valid_reg`` through a NOR2 whose other input is scan_en
into ``zone_front_busy_q_reg``. Until the stitch stage builds the scan enable
tree, scan_en drives every scan flop from one buffer, and its slew of 134 ns
(``u_upsample.u_lane[24].carry[14]_reg/SE 320.00 134357.03`` in the gates
stage's report, as in release 3.0's) passes through the NOR2 even with scan_en
held low by case analysis. The stitch stage's tree removes it. Every other
placed endpoint has -12.7 ps or more (three smoothing paths), within the 42 ps
bar. The named port paths at placement were lf_in_valid +49.2 ps,
tf_in_valid +46.9 ps, lf_out_ready +48.7 ps and pv_out_ready +13.7 ps.

The placed picture (``runs/closure-1_placed.png``) shows an empty crescent
beside the middle of the west and east edges. The port cells of each pin were
held at one point in the die margin during global placement (review row
RV4-03), so their piles pushed the other cells away, and legalization then
spread them along the edge and left the space behind. The place stage now
starts each pin's cells at the core edge on a row and abuts them inward. Run
port-1, the place stage alone with that change on closure-1's spares.odb at
four threads, left no crescent, and its named port paths came out within a few
picoseconds of closure-1's (lf_in_valid +44.4, tf_in_valid +36.1, lf_out_ready
+54.6, pv_out_ready +13.9 ps).

After the tree and before repair, the window to lane paths fell to -110.8 ps
(386 endpoints): the lane operand selects fan out through BUFx2 buffers of 32
loads each, from the placement's repair, and the window and lane flops sit on
different leaves. The cts stage's repair with SLVT cleared every failing
endpoint. Global routing had no overflow (M2 at 64.6%, 658,224 um of wire).

Repeat of the cts stage
=======================

``make cts-repeat`` ran the cts stage twice more from closure-1's stitch.odb,
each in a folder of its own at seven threads, and compared the databases with
``cmp``:

.. code-block:: text

   cts on cores 8,9,10,11,12,13,14 at 7 threads: identical to the flow's cts.odb (cores 0,1,2,3,4,5,6)
   cts on cores 7,8,9,10 at 7 threads: identical to the flow's cts.odb (cores 0,1,2,3,4,5,6)

With optimize_mirroring gone, the stage gave the same database on another set
of seven cores and on four cores at seven threads. Release 1.0's cts stage had
given another database on four cores (runs/repeat-1.0.rst), and release 3.0's
two runs departed in one mirrored cell (runs/release-3.1.rst, Base), so the
core-count dependence of release 1.0 is taken to have come from the same
mirroring step. Only this stage was repeated, on one netlist.

Routing
=======

Detailed routing took 2,407 s and ended with 0 violations, 503,144 um of wire
and 829,796 vias. The ECO stage's extraction of the detailed route read:

.. code-block:: text

   before slow setup    -1.70 ps  hold    28.14 ps
   before fast setup   115.65 ps  hold     4.30 ps

and its hold repair at the 14 ps target found 411 endpoints and inserted 414
hold buffers.

The ECO's route left 295 markers (168 shorts, 93 end-of-line keep-outs, 15
metal spacing and others), spread over the core, where release 3.0's left
markers on 41 nets. The stage's first round of rerouting, on the 266 nets that
the markers name in a new session, went from 808 violations after its first
pass to 22 after its second, and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_upsample.g_queue\[2\].u_queue.entry\[412\]_reg/SE does not have access point
   Error: eco_session.tcl, 27 DRT-1231
   Error: eco_finish.tcl, 21 child process exited abnormally

This is the router's known stop on a pin that lost its access point, on a net
the round did not touch (a branch of the scan enable tree). The reroute now
catches DRT-1231, adds the pin's net to the rerouted nets and starts the
session again from the same database, up to four times (commit 39eca4a). The
run went on from the ECO's routed database with that change applied by hand to
the clone's two ECO scripts and the eco_finish step run again, so closure-1 is
not an unbroken run from one commit.

The second attempt of the reroute, with the SE pin's net added, ended clean,
and the ECO's extraction of the result read (OpenROAD's extraction, not
sign-off's):

.. code-block:: text

   reroute: u_upsample.g_queue\[2\].u_queue.entry\[412\]_reg/SE has no access point, its net is routed again too
   eco: 0 routing violations, 0 after the full route
   after  slow setup     3.18 ps  hold    21.00 ps
   after  fast setup   138.04 ps  hold    12.27 ps

=========================  ================  ================
ECO, extracted (ps)        Before repair     After the ECO
=========================  ================  ================
Setup at SS                -1.70             +3.18
Hold at SS                 +28.14            +21.00
Setup at FF                +115.65           +138.04
Hold at FF                 +4.30             +12.27
Routing markers            0 (full route)    0
=========================  ================  ================

After the ECO, lf_out_ready is the worst setup path at +3.2 ps (to
``u_lf_out.lf_out_tile[10]_reg``), pv_out_ready has +17.6 ps, lf_in_valid
+51.4 ps and tf_in_valid +87.2 ps, and no endpoint fails.

Not run
=======

The run stopped at the ECO and went on by hand from its database as above. The
scan_hold, final and GDS stages then ran, but sign-off, the views, the
pictures of the routed block and the project's checks on the layout (scan
shift, measure, power and the rest) were not run in this session, so release
4.0 has no sign-off figure, no power figure and no hold buffer count by class
yet. The release run, and the SHA-256 comparison of its final databases with
the closure run's, were not made.

