============================================
route-1: first full pass to GDS and sign-off
============================================

route-1 took the full-size block from RTL to GDS in a clean clone and ran the
whole sign-off on it in both modes, so that every miss is known. It was built
from d671ea5 with the detailed-routing fix of e87360b and the fill fix of
a45d92f, at eight threads. Its RTL is the RTL of 9444a54, which
differs from the frozen RTL only in the reset of the 12 flag and tag flops of
the output ports. The sign-off configuration and the project's checks were those
of 5473c1e and d509acc.

Stages
======

=========  ======  ==============================================================
Stage      Time    Result
=========  ======  ==============================================================
synth      87 s    93,999 cells, 12,800 um2
place      575 s   WNS +33.6 ps at SS before the tree (110 ps uncertainty)
tree       46 s    225 gated nets listed, SRAM clock pins set aside
stitch     196 s   15 chains of 994 flops on clk, 70 on pclk, scan_en tree
cts        383 s   2,585 hold endpoints, 7,915 hold buffers, WNS +4.8 ps,
                   utilization 58.7%
groute     1157 s  no overflow (19.4% of the resources used, M5 to M7 nearly
                   empty), WNS +11.3 ps and hold +7.7 ps after repair
droute     6616 s  29,688 violations after the first pass, 2 left after 64
final      160 s   fill, netlist, DEF, SPEF
gds        11 s    GDS with the SRAMs as empty cells
=========  ======  ==============================================================

The two router violations are M4 spacing between the rdata[0] pin wire of a
stacked 128x64 SRAM and the obstruction of the macro below it, where the
column's macros abut:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:u_front.u_smooth.u_ram_y.macro_rdata[0] inst:u_front.u_smooth.u_ram_x.u_macro
       bbox = (81.2000, 23.7600) - (81.2240, 23.8080) on Layer M4

A gap of one row between the stacked macros should remove them.

Sign-off
========

``signoff run signoff/lfr.toml --record`` on the routed database took 19
minutes and ended:

.. code-block:: text

   SIGNOFF FAIL lfr (not signed off): 22 passed; failed: rtl, structure, routing, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================  =====================================================================
Check              Result
=================  =====================================================================
bench, gatesim     15 of 15 RTL runs, 22 of 22 gate-level items (both netlists)
coverage           100% of lines and branches, one exclusion
mutants            28 of 30 caught, 19 of 20 in control logic (3 survivors)
equiv              pass, with scan_en held at 0
rtl                fail: 94 of 15,105 registers differ, the carry-save product pairs
                   of the dequantizer and chroma from luma and the registers they
                   feed, 137 undecided in the lanes' carry-save pairs
structure          fail: lf_in_flags[0] and [2] unread and not listed, apb_paddr[1:0]
                   listed but read by hold buffers
crossings          pass, 6 items
slack              setup met in both modes at every corner (SS +0.6 ps), hold -1.0 ps
                   at FF on one SI endpoint
clocks             port skew 67.0 ps at SS on one port register (limit 50 ps), clock
                   slew 91.9 ps at TT on 108 pins (limit 60 ps)
electrical         2,085 pins over the slew limit at SS, up to 962 ps, on tie nets
routing            2 M4 spacing markers at the SRAM column, 3 M5 rect-only markers at
                   the clk pin
drc, lvs           pass (26,891 markers of the classes that stock blocks also show)
power              55.7 mW at TT over the full-load window (31.4 mW of it SRAM)
ir                 1.73% (12.1 mV) with feed points at the M8 crossings
=================  =====================================================================

Timing by mode and corner (ns):

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    SS      +0.0006   +0.0066
func    TT      +0.1482   +0.0085
func    FF      +0.2309   -0.0010
shift   SS      +0.2958   +0.0066
shift   TT      +0.5109   +0.0085
shift   FF      +0.6302   -0.0010
======  ======  ========  ========

Run again whole with the pending list and the configuration of a360caa, the
same database ended:

.. code-block:: text

   SIGNOFF OPEN lfr (not signed off): 25 passed; open: routing, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

With ``[[retimed]]`` for the carry-save pairs, the rtl check passed on this
database when run again alone (137 of 45,593 compare points rest on 20,000
random cycles), and with the unread inputs listed as the routed netlist has
them, so did structure.

Project checks
==============

``scripts/project_checks.sh`` on the same database:

==============  ======  ===================================================================
Check           Result  Figures
==============  ======  ===================================================================
floorplan       pass    462 rules
scan_shift      pass    16 chains, 14,980 flops, 2,052 cycles, 101 s
four_state      fail    lf_out_flags, pv_out_flags, pv_out_chan and pv_out_phase unknown
                        for 800 cycles; fixed in the frozen RTL, where the check passes
clock_tree      fail    insertion 493.2 ps, skew 150.0 ps at SS with the SPEF
vt_share        pass    SLVT 0.03%
gated_share     pass    96.75% of 14,980 flops
power_ratios    fail    full 24.38 mW, quarter 8.62 mW (35.3%), idle 3.83 mW (15.7%) at TT
==============  ======  ===================================================================

What follows
============

* The clock tree missed insertion and skew by far. Run tree-2 clones the
  clock gates per cluster of flops and meets skew (63.5 ps) with insertion at
  380.3 ps. The flow now uses it. On the frozen RTL it gave, after stitching
  and repair (cts-2), insertion 395.3 ps, skew 72.0 ps, 1,069 hold endpoints
  (4,433 hold buffers) and WNS +11.2 ps. Global routing of that database (four
  threads, a trial outside the stage stamps) had no overflow, WNS +11.6 ps
  after repair and 41 hold endpoints before hold repair.
* Tie nets of up to 199 loads broke the slew limit. The placement stage now
  gives each load its own tie. The constant logic itself should go in
  synthesis, since the hierarchy kept until mapping stops constants from
  crossing module boundaries.
* Detailed routing took 110 minutes, most of it in the first two passes,
  with M2 and M3 holding three quarters of the wire.
