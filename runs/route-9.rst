=============================================
route-9: slew judged at the loads in the ECO
=============================================

route-9 starts from a copy of route-8's build folder (route-7's stages up to
the detailed route, e6201b2) and redoes the ECO at 1763e8b, then the final
stage, the GDS and ``make signoff`` at 2c6c1ba (eight threads). The commits
between change the ECO, records and ``signoff/pending``, which is now empty.

Cause and fix
=============

route-8 failed signal slew at SS on twelve scan enable pins of
``u_upsample.u_lane[5]`` (up to 322.9 ps, limit 320 ps), the loads of one
BUFx2 (``fanout10620``) with 32 loads spread over some 30 um. The ECO's
repair_design works on a wire load model here and saw only the driver's own
slew (293.5 ps). The ECO now reads the slew at every load on its extraction
and sizes up the drivers of loads within 5% of the limit:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   eco: slew driver _096166_ (INVx1_ASAP7_75t_L) is not a buffer and is left as it is
   eco: slew round 1, 2 drivers, 1 sized up
   eco: slew driver _096166_ (INVx1_ASAP7_75t_L) is not a buffer and is left as it is
   eco: slew round 2, 1 drivers, 0 sized up
   eco: fanout10620 sized up to BUFx3_ASAP7_75t_L
   eco: 213 cells inserted, 1 resized, 0 removed
   eco: round 1, wires of 1 nets removed and routed again: clk_quadrant_1_out
   eco: 0 routing violations, 0 after the full route
   after  slow setup    39.60 ps  hold    16.32 ps
   after  fast setup   261.16 ps  hold     7.84 ps

The step sizes only buffers, so the inverter ``_096166_`` kept a load inside
the 5% margin, as read after repair_design on the ECO's extraction.

Results
=======

.. code-block:: text

   SIGNOFF PASS lfr: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

   pass slew/func/SS: 0 pins over; worst u_front.u_cfl.out_data[18]_reg/SE
        0.2959 ns (at most 0.32)
   pass port_skew/func/SS/clk: 0.026887 ns (at most 0.05),
        u_front.u_smooth.st_tile[12]_reg/CLK at 0.2442, mean 0.2711;
        0 of 355 port registers over
   pass slew/func/TT: 35.262 ps (at most 60), u_upsample.side_pick[3]_reg/CLK;
        0 of 14958 pins over

The lock check is not applicable in the run's clone, which has no locked
limits beside it; ``signoff run signoff/lfr.toml --only lock`` in the project's
own checkout passes (2 of 2 items).

Setup SS / TT / FF +39.5 / +183.5 / +261.2 ps; hold +16.1 / +14.1 / +7.8 ps;
shift setup +328.3 / +539.9 / +655.1 ps; clock skew 46.8 ps; IR drop 1.08%
(VDD) and 1.23% (VSS); DRC, routing, LVS, rtl, equivalence, gate-level runs
(22 of 22), bench (15 of 15), coverage (100% of 1,459 lines and 389 branches)
and mutants (28 of 30, 20 of 20 in control logic) pass.

Own checks on the same database (``scripts/project_checks.sh`` in ``make
signoff``): floorplan, scan shift (16 chains, 14,958 flops), four-state, clock
tree (313.5 ps insertion, 51.7 ps skew with the SPEF; zone enables +552.0 ps
setup and +154.8 ps hold at SS over 19 gates), SLVT share 1.49%, gated flops
99.87%, and power:

.. code-block:: text

   window       clock   leakage      rest     cells
   full         9.829    0.1936    15.699    25.721
   quarter      4.370    0.2061     3.766     8.342
   idle         0.671    0.2468     0.024     0.942
   PASS quarter/full 32.4% (limit 40%)
   PASS idle/full 3.7% (limit 15%)

These are route-8's figures to the last digit: one buffer sized up on a scan
enable net, which does not toggle in the bench's windows, changes nothing that
the check reads at this precision.
