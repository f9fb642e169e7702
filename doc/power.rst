=====
Power
=====

``lfr`` saves power at low load by gating its register banks, as described in
the design plan and specification (Clocks, resets and gating). Each bank sits
behind an ``lfr_clock_gate`` whose enable is registered one cycle ahead, so a
bank with no new data sees no clock edge. The SRAMs are clocked every cycle.

This note gives the block's power at full load, at quarter load (one LF pixel
every 48 cycles) and at idle for chip integration. Standard-cell power includes
the clock tree, and the SRAM macros are given beside it. The block must meet
these limits:

=========================================  ===========
Limit                                      Value
=========================================  ===========
Idle standard-cell power, share of full    at most 15%
Quarter-load standard-cell power, share    at most 40%
Flops behind a clock gate                  at least 90%
=========================================  ===========

The SRAMs are left out of both sides of each ratio.


Results
=======

Run route-5 (6c42816, runs/route-5.rst) added the zone gate above the bank
gates (design plan, Clocks, resets and gating). At TT with its SPEF it reads
25.581 mW at full load, 12.691 mW at quarter load and 0.898 mW at idle, so the
idle ratio is 3.5% and passes, and the quarter ratio is 49.6% and misses. At
idle the clock tree takes 0.628 mW. At quarter load the zone is open in most
cycles, because an offered map beat on tf_in opens it even while tf_in_ready is
low, and the front end and the upsampler are busy at different times. The
tables below are route-2's, before the zone gate.

Every figure in this section comes from run route-2, whose database was built
from commit aef2c9a (runs/route-2.rst) and measured by ``make signoff`` with the
checks of that commit. The figures are at the typical corner on the routed
netlist with its extracted SPEF. Both ratios miss their limits on this run, and
the block's power is not signed off.

===========================  =============  =============  =============
route-2, aef2c9a, TT (mW)    Full           Quarter        Idle
===========================  =============  =============  =============
Window (ns)                  41,004.5 to    964.5 to       1,987.5 to
                             53,292.5       99,731.5       21,987.5
Standard-cell internal       16.143         8.732          6.437
Standard-cell switching      9.188          4.148          2.594
Standard-cell leakage        0.193          0.200          0.226
Standard-cell total          25.524         13.080         9.258
Ratio to full load           100%           51.2%          36.3%
SRAM at 2.0 and 1.2 mW       11.6           11.6           11.6
SRAM from the Liberty        19.765         19.742         19.732
Pins annotated from the run  100.0%         100.0%         100.0%
===========================  =============  =============  =============

The SRAM row at 2.0 and 1.2 mW counts each of the four 256x64 macros at 2.0 mW
and each of the three 128x64 macros at 1.2 mW, the figures that the integration
notes give for the IR-drop analysis. These are planning figures, not a
measurement, and they do not change with the load. The Liberty row is what
``report_power`` gives for the seven macros. It is shown for comparison only
(see the limits below).

================================  ============  ============  ======  ==============
Check (route-2, aef2c9a)          Measured      Limit         Result  Script
================================  ============  ============  ======  ==============
Quarter-load ratio                51.2%         at most 40%   fail    power_ratios
Idle ratio                        36.3%         at most 15%   fail    power_ratios
Gated flop share                  96.66%        at least 90%  pass    gated_share
================================  ============  ============  ======  ==============

The gated flop share counts the 14,954 flops of the routed netlist.

Idle power
----------

The power check splits standard-cell power into three parts. The clock tree is
the internal and switching power of the clock group of ``report_power``, which
holds the cells whose outputs carry only clock: the tree's buffers, the clock
gates and the cluster and SRAM clock buffers. Leakage is the leakage of every
standard cell. The rest is the internal and switching power of the sequential
and combinational cells.

===================  ==============  ==============  ==============  ==============
TT (mW)              Full            Quarter         Idle            Idle, route-1
===================  ==============  ==============  ==============  ==============
Clock tree           9.665           8.579           8.208           2.829
Leakage              0.193           0.200           0.226           0.190
Rest                 15.666          4.301           0.824           0.813
Standard-cell total  25.524          13.080          9.258           3.832
===================  ==============  ==============  ==============  ==============

At idle the clock tree takes 8.2 of the 9.3 mW. In route-1 the 225 clock gates
sat near the top of their own subtrees, so at idle most of the 1,581 buffers
stood still behind closed gates (2.8 mW). The tree of route-2 was built for
insertion delay and skew: every gate is cloned into clusters of at most 32
flops at the leaves (1,092 gates), so the whole tree above them, 435 buffers
routed on M6 and M7, and every gate's latch switch on every edge whatever the
load. Gating has moved from the subtrees to the leaves, and the idle and quarter
ratios rose from 15.7% and 35.3% to 36.3% and 51.2%.

The fix lies in the RTL and the tree together. A gate per zone above the cloned
gates, closed while the block is idle, would stop the top of the tree and the
gates' latches. Its enable must come from a register on the same early branch,
timed with the real latencies. This is not yet done.


Method
======

The routed netlist runs the testbench's full, quarter and idle tests at the
signed-off 1.0 ns period. Verilator builds it with cell models taken from the
functions in the kit's typical Liberty, a latch model of the ICG clock
gate and the SRAM models of the RTL. Every net of the netlist is sampled, and
its transitions and high time are counted inside the test's window. Steps within
one time slot are not counted. The counts are written as a SAIF file with one
entry for each cell pin and port, which OpenROAD reads under ``lfr_tb/dut``
with the database, the SPEF and the functional constraints before
``report_power``. Clocks are propagated.

The RTL runs the same three tests first and gives the windows from the figures
that the testbench prints. A gate-level run counts only if it ends with
``BENCH PASS`` and prints exactly the RTL's figures, so its windows cover the
same cycles. At least 95% of the pins must carry activity from the run.
Standard-cell power is the sum of the sequential, combinational and clock
groups. The macro group is the SRAM power from the Liberty.

=======  ====================  ============================  ==================================================
Window   Testbench run         From                          To
=======  ====================  ============================  ==================================================
full     ``+test=workload``    ``FIGURE full_start_ns``      ``FIGURE full_end_ns`` (inner strip rows)
quarter  ``+test=quarter``     ``FIGURE quarter_start_ns``   ``FIGURE quarter_end_ns``
idle     ``+test=idle``        ``FIGURE idle_start_ns``      ``FIGURE idle_end_ns`` (20 us after the last output)
=======  ====================  ============================  ==================================================

The corner is the ASAP7 TT view (0.70 V, 25 C) of the LVT and SLVT cells. The SS
view (0.63 V, 100 C) is reported for information only. It gives
23.443, 13.369 and 10.482 mW of standard-cell power at full load, quarter load
and idle (route-2). Leakage makes up most of the rise at idle.


Running the check
=================

The check runs from the project's root::

    scripts/power_ratios.sh --build build/lfr

The database, netlist and parasitics are ``final.odb``, ``final.v`` and
``final.spef`` in the build folder, which is given by ``--build``, by
``BUILD_DIR`` or else is ``build/lfr``. ``--odb``, ``--netlist`` and ``--spef``
name other files, ``--netlist -`` writes the netlist from the database and
``--spef -`` estimates parasitics from placement. Results go to
``checks/power`` and the builds to ``checks/power_work`` in the build folder,
unless ``--out`` and ``--work`` say otherwise. The kit is read from
``PLATFORM_DIR``, or from ``$FLOW_HOME/platforms/asap7`` when that is not set.
The whole check takes about 15 minutes.

The script prints the table of the three windows, the split of each into clock
tree, leakage and rest, and PASS or FAIL for each ratio. It exits with 1 on a
miss and with 2 when it cannot run (a missing input, kit or window figure, a
failing or diverging gate-level run, too few annotated pins or a report without
its groups). ``tests/power/run.sh`` feeds the verdict broken copies of a
measured set of reports, among them an idle run with every clock gate held open,
and checks that each one fails.


Limits of the figures
=====================

* Activity comes from a zero-delay simulation, so glitch power is not included.
* The fakeram macros have a typical view only, and their Liberty charges the
  same energy on every clock edge whether the macro is enabled or not. The
  Liberty SRAM figures are therefore estimates that do not follow the load.
* Leakage is state dependent, which is why idle leakage is slightly above
  full-load leakage.
* The idle window keeps the clock running. A chip that stops the block's clock
  at idle saves more than these figures show.
* No figure includes the chip's clock spine up to the clk port or the power of
  the ports' drivers outside the block.
