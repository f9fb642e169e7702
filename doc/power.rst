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

Every figure in this table comes from release 2.0 (run release-2.0, commit
8f78f42, runs/release-2.0.rst), measured by its unbroken ``make signoff``, at
the typical corner on the routed netlist with its extracted SPEF. Both ratios
meet their limits, and so does full-load standard-cell power, which is held to
23.66 mW, 8% below release 1.0's 25.721 mW, because the decoder pays it four
times.

===========================  =============  =============  =============
release-2.0, TT (mW)         Full           Quarter        Idle
===========================  =============  =============  =============
Window (ns)                  40,994.5 to    964.5 to       1,980.5 to
                             53,282.5       101,558.5      21,980.5
Standard-cell internal       12.434         3.816          0.502
Standard-cell switching      8.432          2.561          0.258
Standard-cell leakage        0.168          0.175          0.203
Standard-cell total          21.035         6.552          0.964
Ratio to full load           100%           31.2%          4.6%
SRAM at 2.0 and 1.2 mW       11.6           11.6           11.6
SRAM from the Liberty        19.765         9.451          0.903
Pins annotated from the run  100.0%         100.0%         100.0%
===========================  =============  =============  =============

The SRAM row at 2.0 and 1.2 mW counts each of the four 256x64 macros at 2.0 mW
and each of the three 128x64 macros at 1.2 mW, the figures that the integration
notes give for the IR-drop analysis. These are planning figures, not a
measurement, and they do not change with the load. The Liberty row is what
``report_power`` gives for the seven macros; their clock stops with the zone
clock, so it now follows the load. It is shown for comparison only (see the
limits below).

================================  ============  ============  ======  ==============
Check (release-2.0)               Measured      Limit         Result  Script
================================  ============  ============  ======  ==============
Full-load standard-cell power     21.035 mW     at most       pass    power_ratios
                                                23.66 mW
Quarter-load ratio                31.2%         at most 40%   pass    power_ratios
Idle ratio                        4.6%          at most 15%   pass    power_ratios
Gated flop share                  99.87%        at least 90%  pass    gated_share
================================  ============  ============  ======  ==============

The gated flop share counts the 14,759 flops of the routed netlist; the 19
ungated ones are the zone registers, the reset distribution and a few
registers of the bridge and register file.

Where the power goes
--------------------

The power check splits standard-cell power into three parts. The clock tree is
the internal and switching power of the clock group of ``report_power``, which
holds the cells whose outputs carry only clock: the tree's buffers, the clock
gates and the cluster and SRAM clock buffers. Leakage is the leakage of every
standard cell. The rest is the internal and switching power of the sequential
and combinational cells.

=================  ===========  ===========  ===========  ===========  ===========  ===========
TT (mW)            Full,        Quarter,     Idle,        Full,        Quarter,     Idle,
                   release-2.0  release-2.0  release-2.0  release-1.1  release-1.1  release-1.1
=================  ===========  ===========  ===========  ===========  ===========  ===========
Clock tree         6.084        2.811        0.736        5.949        2.702        0.658
Leakage            0.168        0.175        0.203        0.166        0.173        0.200
Rest               14.783       3.566        0.024        14.754       3.559        0.024
Standard-cell      21.035       6.552        0.964        20.869       6.433        0.882
total
Ratio to full      100%         31.2%        4.6%         100%         30.8%        4.2%
=================  ===========  ===========  ===========  ===========  ===========  ===========


Release 2.0 has release 1.1's netlist on a smaller outline. Its clock tree
takes 0.14 mW more at full load and 0.08 mW more at idle, and the 976 extra
hold buffers of its ECO add to the rest and to leakage, so full load rose by
0.8% and the idle share from 4.2% to 4.6%. Release 1.0 read 25.721, 8.342 and
0.942 mW (32.4% and 3.7%).

Release 2.1's ECO (closure run eco1-3, runs/eco1-3.rst) adds 55 cells and
removes 32 in the register block and next to the smoothing stage. Measured in
the same way on its database, with the patched bench, full-load
standard-cell power is 21.036 mW against release 2.0's 21.035 mW, and the
ratios stay at 31.2% for quarter load and 4.6% at idle. The gated-flop share
is 99.87% (19 of 14,762 flops ungated), since the three new flops sit behind
their banks' gates. Release 2.1's release run gave the same figures
(runs/release-2.1.rst).

Release 3.0's closure run base-2 (runs/base-2.rst), measured in the same way
on its database, reads 20.911 mW of standard-cell power at full load, 6.423 mW
at quarter load (30.7%) and 0.858 mW at idle (4.1%). The clock group takes
5.915 mW at full load against release 2.0's 6.084, and leakage 0.167 mW. The
872 spare cells have constant inputs and add only leakage, and the 64 spare
flops sit behind clock gates (99.87% of 14,826 flops gated), so they switch
only when their gate opens. The ECO's 14 ps hold target added 477 hold buffers
where release 2.0's 15 ps added 976.

Release 1.1's tree builds its own leaves below the taps, BUFx8 for about ten
gates each, where release 1.0's tree builder chose BUFx24 and BUFx16f for the
same loads (physical design document, Clock plan). That took 3.88 mW from the clock
tree at full load. At idle only the tree above the zone gates switches, and
that part did not change, so the idle share rose from 3.7% to 4.2% as full
load fell. Earlier runs, with the zone gates introduced step by step:

=================  ========  ========  ========  ========
TT (mW)            Quarter,  Idle,     Quarter,  Idle,
                   route-6   route-6   route-5   route-2
=================  ========  ========  ========  ========
Clock tree         4.312     0.614     8.339     8.208
Leakage            0.206     0.247     0.201     0.226
Rest               3.766     0.024     4.151     0.824
Standard-cell      8.284     0.884     12.691    9.258
total
Ratio to full      32.3%     3.4%      49.6%     36.3%
=================  ========  ========  ========  ========

Route-2's tree cloned every bank gate into clusters of at most 32 flops at the
leaves for insertion delay and skew, so the whole tree above them switched on
every edge whatever the load (36.3% at idle, 51.2% at quarter load). Route-5
added one zone gate above the bank gates, cloned at the sixteen taps of the
tree, which took idle to 3.5%; at quarter load that zone was open in 95% of the
cycles, because the front end and the upsampler work at different times and an
offered map beat opened it even while tf_in_ready was low (49.6%). Route-6 has
a zone per unit group (design plan, Clocks, resets and gating): the front
zone opens only for an input that the block would take, and the front and
back zones were open in 48.5% and 41.2% of the quarter window in RTL
simulation. The clock tree's quarter-load power halved. Route-9's tree also pads
the early zone gates with eight BUFx12f for port skew; its clock power is
0.06 mW above route-6's in each window. Release 1.0 has route-9's tree and
reads route-9's figures to the last digit shown.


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
18.835, 6.919 and 2.435 mW of standard-cell power at full load, quarter load
and idle (release-2.0). Leakage makes up most of the rise at idle.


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
  Liberty SRAM figures are therefore estimates that follow the load only
  through the cycles in which the zone clock stops.
* Leakage is state dependent, which is why idle leakage is slightly above
  full-load leakage.
* The idle window keeps the clock running. A chip that stops the block's clock
  at idle saves more than these figures show.
* No figure includes the chip's clock spine up to the clk port or the power of
  the ports' drivers outside the block.



Release 4.0
===========

At the same activity per cycle, dynamic power rises with the clock. For the
1.2 GHz grade the bound on standard-cell power at the workload is therefore
23.66 mW times 1.2, 28.4 mW, in sign-off's goals and in the project's power
check, and the SRAM figures for static IR drop are 2.4 mW per 256x64 and 1.44
mW per 128x64. The ratio limits (15% idle, 40% quarter load) stand. Every
power run of the grade uses the bench's ``+period_ns=0.833``, so the activity
and the clock ratio to pclk are the 1.2 GHz ones. SLVT on the paths that the
tree's repair speeds up adds leakage, which counts against the idle share.
The project's power check on closure-4's final database, at dde244a and
again at 2071bb2 (closure-4b), with the gate-level activity of the three
windows at 833 ps, read the same both times:

========  =========  =========  =======  ========  =======  ========
Window    Internal   Switching  Leakage  Cells     Share    SRAM
          (mW)       (mW)       (mW)     (mW)               (mW)
========  =========  =========  =======  ========  =======  ========
full      13.220     9.133      0.164    22.518    100.0%   23.519
quarter   4.127      2.823      0.170    7.121     31.6%    11.153
idle      0.515      0.284      0.197    0.995     4.4%     0.904
========  =========  =========  =======  ========  =======  ========

The clock tree takes 6.94, 3.17 and 0.77 mW of the three windows. At SS the
same activity gives 20.07, 7.37 and 2.41 mW. Gated flops are 99.85% of all
flops. The SRAM figures rest on typical-only models and are estimates.
