=======================================
route-5: zone gate above the bank gates
=======================================

route-5 is ``make`` stage by stage in a clean clone, from synthesis, with the
RTL of 890b5af and the flow of dd6f2c9 up to the tree and scan repair (seven
threads), then global routing and everything after it at 6c42816 (eight
threads). The commits between change the bench, documents, records, the ECO's
hold target and the global-route script, which the stamps picked up at the
stages that read them.

Cause and fix
=============

route-2 to route-4 gated only at the 1,092 leaf gates, so at idle the whole
tree above them switched: 8.2 of 9.3 mW. A breakdown of route-3's idle power
by cell put 7.1 mW in the 365 BUFx24 and BUFx16f buffers of the tree, 0.7 mW in
the gates and 0.8 mW in the flops.

The RTL now has a zone gate, ``u_zone_gate``, above the bank gates of the front
end, the upsampler and the LF output queue. Its enable ``zone_q`` is loaded one
cycle ahead from a busy term of each unit, from lf_in_valid and tf_in_valid,
from the resets about to reach the units and from the register file's
configuration changes (design plan, Clocks, resets and gating). The register
file, the bridge's clk side and the reset distribution stay on the free clock.
The flow clones the zone gate at the sixteen taps, gives the 66 free-running
sinks taps of their own, and pads the early ones:

.. code-block:: text

   clock top: 24 cells, 19 taps, 1083 zone sinks, 66 free-running sinks
   zone registers: 14052, mean arrival 309.2 ps
   clk_tap_island_0: mean arrival 306.9 ps, 0 padding buffers
   clk_tap_island_1: mean arrival 282.4 ps, 1 padding buffers
   clk_tap_island_2: mean arrival 276.0 ps, 2 padding buffers

Tree trials on the same placement with the units' busy tied high: one
free-running tap for all 65 sinks reached 370.6 ps and 90.0 ps (the register
file 40 to 60 ps late, under a tap with four levels); one tap per quadrant
66.1 ps; taps cut in two when large and padded 46.4 ps.

Global routing stopped twice at GRT-0228 (edge usage wrapped below zero):
first with the tree builder's rules on the few-um nets from each zone gate to
its root buffer, then in the incremental route after repair, on a net whose
rule the router had dropped but the database kept. Rounds of 50 extra passes
ran 25 minutes without ending, because the overflow sat on rule nets, which the
router releases only between rounds. The script now removes the tree builder's
rules, holds every trunk cell in place and runs rounds of three passes
(e7aa0ed, 1129d52, 6c42816).

Results
=======

==========================  ====================  ====================
Figure                      route-4               route-5
==========================  ====================  ====================
Idle power, share of full   36.3%                 3.5%
Quarter-load power, share   51.3%                 49.6%
Clock tree power at idle    8.21 mW               0.63 mW
Gated flops                 96.66%                99.88% (zone gate
                                                  counted)
Clock tree, own, SPEF       300.6 / 50.6 ps       306.0 / 43.6 ps
Setup, func, SS / TT / FF   +37.5 / +185.3 /      +32.8 / +177.4 /
                            +261.8 ps             +250.2 ps
Hold, func, SS / TT / FF    +18.5 / +9.9 /        +17.2 / +12.9 /
                            +0.9 ps               +9.9 ps
Clock slew, port skew       33.2 ps, 18.4 ps      37.0 ps, 16.9 ps
IR drop                     1.25%                 1.23%
DRC beyond stock, router    0, 0                  0, 0
Placed cells                101,728               101,686
Verdict                     FAIL (stale row)      FAIL (rtl)
==========================  ====================  ====================

.. code-block:: text

   fail registers: 1 of 15086 registers' next states differ from the RTL:
        u_upsample.u_tree.side_one[36]
   SIGNOFF FAIL lfr (not signed off): 26 passed; failed: rtl; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record

   window       clock   leakage      rest     cells
   full         9.754    0.1937    15.634    25.581
   quarter      8.339    0.2005     4.151    12.691
   idle         0.628    0.2466     0.023     0.898
   FAIL quarter/full 49.6% (limit 40%)
   PASS idle/full 3.5% (limit 15%)

The ECO with its 10 ps target inserted 94 cells and ended at +9.9 ps of hold
at FF, so the chip's 5 ps margin is kept. Scan shift (16 chains), the
four-state simulation, the floorplan check and the SLVT share (1.52%) pass.

Open
====

The rtl check finds one register of the upsampler's adder tree whose next state
differs from the RTL. Its point was not simulated, so whether the netlist or
the check is wrong is not known. route-4's RTL passed the same check.

The quarter ratio misses. A count in RTL simulation of the quarter run (the
bench's quarter test with counters on the zone terms, not committed) found
the zone open in 94,516 of 99,036 cycles, with tf_in_valid high in 75,059: the
bench offers the next group's map while tf_in_ready is low, and lf_in_valid
and tf_in_valid open the zone whether or not the block can take them. Waking
only on an input that the present ready state would take (``lf_in_valid &
lf_ready_q``, ``tf_in_valid & tf_ready_q`` in the ingress) brought that to
70,834 cycles in the same simulation, with the front end busy in 43,967 and
the upsampler in 38,366. A single zone then still switches the tree in about
72% of the window, which is estimated at about 45% of full-load power, so a
zone gate per unit is needed. Neither change was run through layout.

The tree's insertion rose 5 ps and its skew fell 7 ps against route-4, and the
zone gate's enable path was not reported separately here. sign-off's slack
check covers it with the clock gating checks of every corner.
