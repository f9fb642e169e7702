================================================
route-8: route-7's ECO, markers routed anew
================================================

route-8 continues route-7's build folder from its detailed route (the tree,
clock and routing stages of e6201b2, with the tap padding and the slew margin)
and redoes the ECO at 3e93dda, then the final stage and the GDS, and
``make signoff`` at 2bfc430 (eight threads). The commits after e6201b2 change
only the ECO scripts, the top testbench, documents and records, so the stamps
kept every stage up to the detailed route.

Cause and fix
=============

route-7's ECO stopped on two M5 spacing markers on the trunk net
``clk_quadrant_1_out``. The net's pins were the same before and after the
ECO's repair, yet its wires had changed: the ECO route rips up and reroutes
neighbours of the new cells, trunks included. Over the SRAM
``u_front.u_smooth.u_ram_y`` the full route's wires of this net leave M6 for M5
and come back about every four microns (at x = 83.5, 87.7, 91.7 and 95.7 um,
y = 34.1 to 35.9 um), and the ECO route's versions of two such detours left
the markers.

Removing the net's wires and routing it again in the ECO's own session gave
the same two markers twice. The same step in a new session, reading the
written database, gave none (a probe on route-7's eco_routed.odb, and again on
route-8's first attempt). The ECO now writes its routed database and ends; a
second session (``flow/eco_finish.tcl``) counts the markers, reroutes the
marker nets in a session of their own if the count is above the full route's,
up to twice, then extracts and reports the slack. The first attempt kept the
reroute as a child of the ECO's session; the two routers together exceeded
this machine's 47 GB and the parent was killed, so the reroute now runs with no
other router alive.

.. code-block:: text

   eco: 213 cells inserted, 0 resized, 0 removed
   eco: 420 nets to route again
   eco: round 1, wires of 1 nets removed and routed again: clk_quadrant_1_out
   eco: 0 routing violations, 0 after the full route
   before slow setup    39.75 ps  hold    -3.79 ps
   before fast setup   261.30 ps  hold    -5.51 ps
   after  slow setup    39.60 ps  hold    16.32 ps
   after  fast setup   261.16 ps  hold     7.84 ps

The clock tree before the ECO, from the project's clock tree check on
droute.odb with its SPEF (slow corner): insertion 313.1 ps, skew 51.3 ps
(route-6: 312.9 and 79.7 ps after the ECO), earliest sink
``u_front.u_smooth.st_tile[12]_reg`` at 261.8 ps against a mean of 292.1 ps.

Results
=======

.. code-block:: text

   SIGNOFF FAIL lfr (not signed off): 25 passed; failed: clocks; open: electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   fail pending/port_skew/func/SS/clk: nothing fails under the pending row
        lfr:clocks:port_skew/func/SS/clk: remove the row
   fail slew/func/SS: 12 pins over; worst u_upsample.u_lane[5].carry_q[7]_reg/SE
        0.3229 ns (at most 0.32), u_upsample.u_lane[5].product[7]_reg/SE 0.3228 ns

Port skew passes at 26.9 ps (route-6: 51.6 ps); the failure of the clocks
check is only the stale pending row. Slew is worse than in route-6: twelve scan
enable pins of ``u_upsample.u_lane[5]`` at up to 322.9 ps, although the ECO
repaired with a 5% margin. Setup SS / TT / FF +39.2 / +183.5 / +261.2 ps; hold
+15.9 / +14.1 / +7.8 ps; clock skew 46.7 ps, clock slew 35.3 ps; IR drop
1.23%; DRC, routing, LVS, rtl, equivalence, gate-level runs (22 of 22), bench,
coverage and mutants (28 of 30, 93.3%: the new tiles case catches the tile
map's busy term) pass. Own checks: floorplan, scan shift, four-state and the
clock tree check (313.5 ps insertion, 51.7 ps skew with the SPEF) pass.

Power, from the project's check on the routed netlist with its SPEF at TT
(``scripts/power_ratios.sh`` in ``make signoff``):

.. code-block:: text

   window       clock   leakage      rest     cells
   full         9.829    0.1936    15.699    25.721
   quarter      4.370    0.2061     3.766     8.342
   idle         0.671    0.2468     0.024     0.942
   PASS quarter/full 32.4% (limit 40%)
   PASS idle/full 3.7% (limit 15%)

Clock power rose by 0.06 mW in each window against route-6, whose tree had no
padding buffers.

The slew miss has its cause in the ECO's repair. The twelve pins are loads of
one net, driven by ``fanout10620`` (BUFx2, 32 loads over some 30 um). OpenSTA
on the ECO's own extraction reads them at 322.9 ps before and after the ECO,
so the extraction is not the difference; repair_design ran with
"EST-0027 no estimated parasitics. Using wire load models", judged the
driver's own slew (293.5 ps) and found one other net. The ECO now checks the
slew at every load on the extracted wires, with the 5% margin, and sizes the
drivers of the loads over it up one step a round. On route-8's ECO database it
sized ``fanout10620`` up to BUFx3 and the worst pin fell to 243.0 ps. route-9
takes this through sign-off.
