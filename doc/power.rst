=====
Power
=====

``lfr`` saves power at low load by gating its register banks, as described in
the design plan and specification (Clocks, resets and gating). The power check
measures how far that goes. Standard-cell power, clock tree included, must fall
to at most 15% of its full-load value when the block is idle and to at most 40%
at quarter load, which is one LF pixel every 48 cycles. The SRAM macros are left
out of both sides of each ratio and reported on their own.


Method
======

The final netlist runs the testbench's full, quarter and idle runs at the
signed-off 1.0 ns period. Verilator builds it with cell models taken from the
functions in the kit's typical Liberty, a latch model of the ``ICGx1`` clock
gate and the SRAM models of the RTL. Every net of the netlist is sampled, and
its transitions and high time are counted inside the run's window. Steps within
one time slot are not counted, so the activity carries no glitches. The counts
are written as a SAIF file with one entry for each cell pin and port, which
OpenROAD reads under ``lfr_tb/dut`` with the database, the parasitics and the
functional constraints before ``report_power``.

The RTL runs the same three tests first and gives the windows from the
figures that the testbench prints. A gate-level run counts only if it ends with
``BENCH PASS`` and prints exactly the RTL's figures, so its windows are the same
cycles. At least 95% of the pins must carry activity from the run. Standard-cell
power is the sum of the sequential, combinational and clock groups (internal,
switching and leakage). The macro group is the SRAM power.

=======  ====================  ============================  ==================================================
Window   Testbench run         From                          To
=======  ====================  ============================  ==================================================
full     ``+test=workload``    ``FIGURE full_start_ns``      ``FIGURE full_end_ns`` (inner strip rows)
quarter  ``+test=quarter``     ``FIGURE quarter_start_ns``   ``FIGURE quarter_end_ns``
idle     ``+test=idle``        ``FIGURE idle_start_ns``      ``FIGURE idle_end_ns`` (20 us after the last output)
=======  ====================  ============================  ==================================================

The typical corner is the ASAP7 TT view (0.70 V, 25 C) of the LVT and SLVT
cells. The SS view (0.63 V, 100 C) is reported for information only.

The check runs from the project's root::

    scripts/power_ratios.sh --odb build/lfr/final.odb --netlist build/lfr/final.v --spef build/lfr/final.spef

These three paths are the defaults. ``--netlist -`` writes the netlist from the
database and ``--spef -`` estimates parasitics from placement. The builds and
results go to ``/var/cache/rakaia-lfr/power``. The script prints PASS or FAIL
for each ratio and exits with 1 on a miss and 2 when it cannot run (a missing
input or window figure, a failing or diverging gate-level run, or too few
annotated pins). ``tests/power/run.sh`` feeds the verdict broken copies of a
measured set of reports and checks that each one fails.


Results
=======

The figures below come from ``cts.odb``, the database after clock tree
synthesis and before routing, with parasitics estimated from placement and
propagated clocks. They are to be measured again on ``final.odb`` with its
extracted parasitics.

==========================================  ============  ============  ============
Figure (TT, mW)                             Full          Quarter       Idle
==========================================  ============  ============  ============
Window (ns)                                 41,005 to     965 to        1,988 to
                                            53,293        99,732        21,988
Standard-cell internal                      15.494        5.469         2.418
Standard-cell switching                     8.817         3.076         1.313
Standard-cell leakage                       0.151         0.158         0.188
Standard-cell total                         24.462        8.703         3.919
Of which clock group                        8.343                       2.944
Ratio to full load                          100%          35.6%         16.0%
Limit                                                     40%           15%
SRAM macros, seven (not in the ratio)       19.765        19.742        19.732
Standard-cell total at SS (information)     21.411        8.565         4.901
Pins annotated from the run                 99.8%         99.8%         99.8%
Gated flop share                            to be filled
==========================================  ============  ============  ============

The quarter-load ratio passes and the idle ratio misses its limit by one point.
At idle the 1,581 buffers and 772 dummy loads that clock tree synthesis
inserted take 2.8 mW of the 3.9 mW. They sit above the clock gates or on the
ungated ``clk_regs`` tree (1.0 mW, which also feeds the SRAM clock pins), so
they toggle every cycle whatever the load. The 225 clock gates themselves take
0.1 mW. The 0.2% of pins without activity are the outputs of the dummy loads,
which connect to no net.

On ``place.odb``, before the clock tree, the same runs give 16.836, 4.755 and
1.081 mW, or 28.2% at quarter load and 6.4% at idle. With every clock gate held
open from the start of the idle window, idle standard-cell power on that
database rises to 22.6 mW (134% of full load), which shows that gating carries
the idle figure. That run also breaks the function, as expected, and the check
refuses it for that reason.

The gated flop share is measured by ``scripts/gated_share.tcl`` and is to be
filled in from its report.


Limits of the figures
=====================

The fakeram macros have a typical view only, and their Liberty charges the same
energy on every clock edge whether the macro is enabled or not, so the SRAM
figures are estimates and do not follow the load. Activity comes from a
zero-delay simulation, so glitch power is not included. Leakage is state dependent, which is why the
idle leakage is slightly above the full-load leakage.
