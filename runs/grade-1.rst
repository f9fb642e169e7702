======================================================
grade-1: release 3.1's RTL at 833 ps through placement
======================================================

grade-1 took the RTL of release 3.1 (release 3.0's rtl/ with the REFUSED and
CLEAR change) and release 3.0's flow, with clk at 833 ps in the functional
constraints and the crossing bound at one period, from an empty build folder
to detailed placement at eight threads (commit 1425bcf less the removal of
optimize_mirroring, which the run did not yet have). Setup is at the slow
corner with 5% derates, placement parasitics, ideal clocks and the pre-tree
setup uncertainty of 110 ps, and only LVT cells, since the flow allows SLVT
from the tree's repair on. No timing repair has run at this point.

.. code-block:: text

   wns                   -127.8 ps (worst corner, 5% derates)
   tns                 -31554.8 ps
   utilization             56.3 %
   cells                  87131
   cell area            13048.4 um2

The failing endpoints by group, from ``flow/paths.tcl`` on the placed
database (a register group is named by the first two levels of the
instance):

========================================================  =====  ========  ==========
Group (start to end)                                      Count  Worst     TNS (ps)
                                                                 (ps)
========================================================  =====  ========  ==========
tf_in_valid to zone_front_q (top)                         1      -127.8    -127.8
u_upsample.g_column to u_upsample.g_queue                 608    -86.7     -23,034.9
lf_in_valid to u_front.u_ingress                          11     -77.6     -670.0
u_regs to u_regs (pixel counters)                         11     -77.6     -388.1
u_upsample.u_lane to u_upsample.u_lane                    51     -75.8     -919.0
u_upsample (window) to u_upsample.u_lane                  288    -44.9     -4,127.0
u_regs (weights) to u_upsample.u_lane                     99     -37.2     -1,532.5
u_upsample to u_upsample.u_tree                           25     -32.2     -410.8
pv_out_ready to u_upsample.u_preview                      23     -27.2     -318.2
u_front.u_smooth to u_front.u_smooth                      4      -7.4      -19.3
tf_in_valid to u_front.u_ingress                          1      -7.1      -7.1
========================================================  =====  ========  ==========

No SRAM path, clock gate enable or crossing fails. lf_out_ready keeps +2.9 ps,
lf_in_ready +114.1 ps and tf_in_ready +125.3 ps. The endpoint slack
histogram, in bins of 20 ps:

==============  =========
Slack (ps)      Endpoints
==============  =========
-140 to -120    1
-100 to -80     8
-80 to -60      101
-60 to -40      161
-40 to -20      363
-20 to 0        488
0 to 20         497
20 to 40        477
40 to 60        374
==============  =========

Diagnosis
=========

Every failing path is deep logic that had slack at 1.0 GHz, and the causes
are few:

* The zone register of the front end takes the port valids through the OR of
  about 40 busy terms. Synthesis takes every input as arriving at the clock
  edge, so it put tf_in_valid at the head of a six-gate chain (OA22, three
  AND5, AND4, INV) that starts at 404 ps.
* The ingress evaluates the group and frame ends of the beat being accepted
  from the flag pins in the same cycle, nine gates deep from lf_in_valid to
  group_last_row and the ready flop.
* The three 32-bit pixel counters of the register bank were mapped as a
  ripple chain of 18 OR gates.
* The minimum and maximum of each upsampler column (two levels of 16-bit
  compare and select) run in one cycle with the write into the column queues,
  whose 896 entry bits per channel load through two fanout buffers.
* The multiply lanes' second stage is a 28-bit carry-propagate adder that was
  mapped for area, and the first stage (operand choice, Booth recoding and a
  seven-row compressor) is 45 ps short.
* pv_out_ready reaches the read pointer and port register through the queue's
  full and empty logic.

Fixes and the endpoints that each must move: split the front zone register
into a wake flop that the valids reach through one gate and a busy flop (1
endpoint); take group and frame ends from the stored flags of the last beat,
one cycle later, with the port shut in the cycle after each beat (11); a
prefix incrementer for the counters (11); the column range in a stage of its
own ahead of the queue write (608); carry-save products and one
carry-propagate adder at the end of the tree, and a shorter first lane stage
(463); one gate from pv_out_ready to the port register's load (23). Together
they cover the 1,122 failing endpoints. The output report also showed the
lf_out port flops up to 90 um from their pins, so the placement stage now
moves every port flop to its pin.
