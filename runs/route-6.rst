============================================
route-6: a zone gate per unit group, from RTL
============================================

route-6 is ``make`` stage by stage in a clean clone at 442801e, from synthesis
to the GDS (eight threads), then ``make signoff`` at 7e3eda3. The commits
between change documents and the project's own checks (the clock tree check's
zone enable report, the four-state bad input and the measure tests), which no
stage of the flow reads.

Cause and fix
=============

route-5 missed the quarter-load ratio (49.6%): its one zone gate was open in
95% of the bench's quarter window. The RTL (14eb82d) now has two zones, each
with its own register and gate: the front end (``u_zone_front_gate``), and the
upsampler with the LF output queue (``u_zone_back_gate``). The front zone
wakes only for an input that its ready state would take, the back zone opens
one cycle ahead of st_valid (``st_valid_next``) and the front zone one cycle
ahead of st_credit (``st_credit_next``) (design plan, Clocks, resets and
gating). RTL counts over the quarter window (Verilator, tb/lfr_tb.sv test
quarter, counters in a scratch copy of lfr.sv, 100,584 cycles): front zone
open 48.5%, back zone 41.2%. Scratch copies without st_valid_next or without
st_credit_next fail the bench's quarter and workload tests (no transfer for
20,000 cycles).

route-5's rtl miss was ``u_upsample.side_final``: a register with a constant
input and no reset, which the RTL holds undefined until the first slot and
synthesis ties high, so the check read ``u_tree.side_one[36]`` as differing.
With one pass a slot, side_first and side_final are now constants. The rtl
check passed on route-6's synthesis netlist (run alone, then in sign-off).

The tree script cuts the sinks of both zones into sixteen parts as before and
gives each part a clone of the gate of each zone with sinks there:

.. code-block:: text

   clock top: 27 cells, 22 taps, 19 zone gates, 1061 zone sinks, 64 free-running sinks
   zone registers: 14052, mean arrival 310.3 ps

Power at the tree stage (``scripts/power_ratios.sh`` on cts.odb with placement
parasitics, the check's method otherwise): quarter 32.4%, idle 3.6%.

Results
=======

.. code-block:: text

   SIGNOFF FAIL lfr (not signed off): 25 passed; failed: clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   fail port_skew/func/SS/clk: 0.051621 ns (at most 0.05),
        u_front.u_smooth.st_tile[12]_reg/CLK at 0.2171, mean 0.2688
   fail slew/func/SS: 3 pins over; worst u_upsample.u_lane[5].carry_q[7]_reg/SE
        0.3201 ns (at most 0.32)

Setup SS / TT / FF +42.7 / +185.0 / +263.0 ps; hold +31.1 / +17.6 / +6.9 ps;
clock slew 36.3 ps; IR drop 1.08% (VDD) and 1.23% (VSS); DRC, routing, LVS,
rtl, equivalence, gate-level runs (22 of 22), bench, coverage (100% of lines
and branches) and mutants (27 of 30) pass. Own checks: scan shift 16 of 16,
four-state pass, floorplan pass, clock tree 312.9 ps insertion and 79.7 ps skew
with the SPEF, zone enables +551.5 ps setup and +196.5 ps hold (19 gates),
SLVT 1.48%, gated flops 99.87%.

Power, from the project's check on the routed netlist with its SPEF at TT
(``scripts/power_ratios.sh`` in ``make signoff``):

.. code-block:: text

   window       clock   leakage      rest     cells
   full         9.770    0.1933    15.700    25.663
   quarter      4.312    0.2058     3.766     8.284
   idle         0.614    0.2465     0.024     0.884
   PASS quarter/full 32.3% (limit 40%)
   PASS idle/full 3.4% (limit 15%)

The clock tree's share of quarter-load power fell from 8.339 mW (route-5) to
4.312 mW.

Both misses have their cause in the flow:

- Port skew: the zone gate of the front end that serves a corner of a part
  where both zones have sinks (``u_zone_front_gate.u_icg_clone5``) drives a
  small, shallow subtree, and its registers arrive 50 ps ahead of the mean.
  The tree script now pads zone gates whose registers arrive early on average,
  as it does the free-running taps (e6201b2).
- Slew: three scan enable pins at 320.1 ps against 320 ps, after the ECO's
  repair to the limit on OpenROAD's extraction. The ECO now keeps 5% of the
  limit (b5e8b07).

Both went into route-7, from the tree stage.
