================================================
route-7: early zone gates padded, slew margin
================================================

route-7 starts from route-6's database after the gate cloning (a copy of
route-6's build folder, 442801e) and redoes the tree and every later stage at
e6201b2 (eight threads), then the ECO again at 45564bd. The stamps reran each
stage whose inputs changed; the earlier stages' inputs are the same at both
commits. It stopped in the ECO both times and has no sign-off.

Cause and fix
=============

route-6 failed port skew at SS by 1.6 ps (u_front.u_smooth.st_tile[12] 51.6 ps
ahead of the mean) and signal slew at SS by 0.1 ps on three scan enable pins.

- The tree script pads each zone gate whose registers arrive early on average,
  as it pads the free-running taps. Six of the 22 taps got eight BUFx12f, among
  them the front zone's clone at the corner that clocked st_tile (261.3 ps
  against the zone mean of 310.3 ps, two buffers):

  .. code-block:: text

     u_zone_back_gate.u_icg: mean arrival 273.3 ps, 2 padding buffers
     u_zone_front_gate.u_icg_clone4: mean arrival 293.8 ps, 1 padding buffers
     u_zone_front_gate.u_icg_clone5: mean arrival 261.3 ps, 2 padding buffers
     u_zone_back_gate.u_icg_clone5: mean arrival 299.3 ps, 1 padding buffers
     tap padding: 8 buffers ahead of 6 of 22 taps

- The ECO repairs slew with 5% of the limit kept (``ECO_SLEW_MARGIN``).

Results
=======

Up to the detailed route the run was clean: global route without overflow,
detailed route with no marker. Before the ECO, hold read -3.8 ps at SS and
-5.5 ps at FF (route-6: +14.7 and -0.5 ps).

The ECO at e6201b2 inserted 2 slew and 211 hold buffers and then stopped: its
route left two M5 spacing markers on the trunk net ``clk_quadrant_1_out``, more
than the full route's none, so the stage failed as it must:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:clk_quadrant_1_out
       bbox = (87.7200, 34.0680) - (87.7920, 35.9160) on Layer M5
   violation type: Metal Spacing
       srcs: net:clk_quadrant_1_out
       bbox = (91.7520, 34.0680) - (91.8240, 35.9160) on Layer M5

The ECO then learnt to remove the wires of the nets that leftover markers name
and route them again, up to twice (45564bd). At 45564bd both rounds rerouted
the net and ended with the same two markers.

Open
====

The markers lie on the wide-rule trunk from ``clk_quadrant_1`` (109.6, 77.0)
to ``clk_tap_pad_4`` (77.8, 34.8), the first of the two padding buffers ahead of
the original back zone gate, just northeast of the smoothing stage's SRAM
``u_ram_y`` (from 81.2, 25.9). The region is 0.072 um wide between two M5
shapes of the same net. route-6, without the pads, routed this trunk clean
through its ECO. The net has the same seven pins before and after the ECO
(droute.odb and the stopped stage's eco_routed.odb, read in OpenROAD), so the
ECO did not change it; why its wires come back with these markers, and the
wire geometry, were not examined. The figures of route-6 stand until
a run passes.
