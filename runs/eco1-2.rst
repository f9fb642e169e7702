=====================================================
eco1-1 and eco1-2: trials of release 2.1's ECO
=====================================================

Both trials ran ``make eco1`` at eight threads on release 2.0's final
database, rebuilt in the working build folder from release 2.0's commit
(byte for byte the release run's). The patched RTL synthesized in 77 s.

eco1-1: a patch that a proof would have refused
===============================================

The first patch finder took every base net whose simulated values matched a
patched net, and tied a net that simulated as all zeros to a tie cell. It
found the seven endpoints that the RTL change implies::

    eco_patch: 7 changed endpoints, 3 new flops, 52 new cells, 4 pins rewired
    eco_patch: differs  u_front.u_smooth.band3_edge_reg/D
    eco_patch: differs  u_regs.acc_err_reg/D
    eco_patch: differs  u_regs.acc_rdata[0]_reg/D
    eco_patch: differs  u_regs.acc_rdata[1]_reg/D
    eco_patch: new      u_regs.cfg_skip_reg/D
    eco_patch: new      u_regs.skip_shadow_reg/D
    eco_patch: new      u_regs.smooth_strobe_reg/D

A reading of the change against the plan (design review ECO-01) showed that
the copied reset term of skip_shadow had been matched to ``_015294_``, the
data input of a preview flop, which is "not in reset" and also "one of 19
write selects set". The two differ only when all 19 selects are 0, which the
patterns saw 0.125 times on average, so SKIP written while the block is idle
would have read back 0. The same reading showed that a rarely true net, such
as the SMOOTH write strobe, could have been tied low (ECO-02), that five
matches were hold buffers' outputs (ECO-03), and that the new flops were
stitched into one chain across three clock leaves (ECO-06). The run was
stopped in detailed routing.

The finder now proves every match with Yosys SAT on the two cones and
requires equal support, takes a tie only when proved, biases three quarters
of its patterns, and prefers a flop's or a gate's own net to a buffer's copy.
On the same netlists it refused three matches in four rounds::

    eco_patch: round 1, 96 nets taken from the base, 1 not proved equal
    eco_patch: round 2, 96 nets taken from the base, 1 not proved equal
    eco_patch: round 3, 96 nets taken from the base, 1 not proved equal
    eco_patch: round 4, 96 nets taken from the base, 0 not proved equal

Sixteen inputs of the copied cells moved to other nets, among them
skip_shadow's reset term (``_000031_``, the reset bridge's output). Each new
flop is now stitched ahead of a chain flop on its own clock leaf.

eco1-2: routed clean, one net open
==================================

::

    eco1: 55 cells added, 32 removed
    eco1: u_regs.cfg_skip_reg stitched into chain 2 ahead of u_regs.cfg_inv\[13\]_reg (position 610), 1.0 um away, on leaf u_regs.active_gclk_clone5
    eco1: u_regs.skip_shadow_reg stitched into chain 4 ahead of u_regs.config_strobe\[4\]_reg (position 434), 9.0 um away, on leaf u_regs.strobe_gclk
    eco1: u_regs.smooth_strobe_reg stitched into chain 4 ahead of u_regs.config_strobe\[4\]_reg (position 435), 6.9 um away, on leaf u_regs.strobe_gclk
    max displacement            1.3 u
    eco1: 188 nets to route again
    eco1: 0 routing violations, 0 in release 2.0's database
    after  slow setup    42.63 ps  hold    21.56 ps
    after  fast setup   270.68 ps  hold     8.34 ps

Hold on the changed paths' 12 endpoints was 16.97 ps or more at both corners,
so no hold buffer was needed. Sign-off without the bench (the patched bench was
not yet in place) passed equivalence, slack, clocks, DRC, placement, grid and
the constraint checks, and failed on one net::

    FAIL  lvs          6 of 7 items passed, 316 s
            fail opens: 1 of 83379 nets open: clk (clk_port_buffer/A on M1 at 21.421 2.394 um does not reach port clk)
    FAIL  routing      4 of 6 items passed, 813 s
            fail rules/Min_Area/M5: 2 in .../routing/violations.txt: clk at 21.372 1.020 um, clk at 21.372 2.172 um

The clock port net ``clk`` was in none of the 188 nets that the ECO gave to
the router, but the detailed router rerouted it anyway: release 2.0's single
M5 wire with the trunk rule from the pin (y 0.048 um) to the port buffer's via
stack (y 2.172 um) became an M5 and M3 detour that stops at y 1.020 um, 1.15 um
short of the stack. The router's own check reported no marker. Fourteen other
nets that no edit touched were rerouted too, around the new wires, and those
stayed connected. The frozen check also failed as expected, on the 32
removed cells and the 3 new clock sinks, which the configuration did not yet
name.

The fix: after routing, every net with a non-default rule (the clock trunk)
that the router changed without an edit gets release 2.0's wiring back from
the base database (``restore_clock_nets`` in ``flow/eco1_common.tcl``), and the
frozen exception names the removed cells and the new flops. Nothing near the
clock pin changed in the ECO (only clk and rst_n have wires there in both
databases), so the old wire meets no new shape. A first version restored every
clock net that the router had changed; in the next run that took in two leaf
nets of the shadow registers, ``u_regs.g_config[0].shadow_gclk`` and
``u_regs.g_config[13].shadow_gclk``, which the router had moved aside for new
wires and which stayed connected in eco1-2. Their old wires would have crossed
the new ones, so that run was stopped before its finishing step and the rule
was narrowed to rule nets.
