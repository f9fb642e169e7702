======================================
release-1.0: one unbroken make signoff
======================================

Release 1.0 is commit c9206c5. It was built with one ``make signoff
THREADS=8`` in a fresh clone of that commit, with an empty build folder
(``build/`` linked to a new folder under ``/var/cache``) and the locked
limits beside the clone, so that sign-off's lock check ran in the same run.
The run took 9,882 s (2 h 45 min) and ended with SIGNOFF PASS and every project
check passing. ``signoff run signoff/lfr.toml --release`` then ran on the same
build, against route-9's ``runs/signoff.csv``, and passed.

The release changes three things against route-9 (2c6c1ba). The pictures are
drawn by their own target after the stages and are no input of placement. The
overview draws the zone gates as clock cells. The ECO's slew step sizes any
combinational driver to the next drive of its own cell and Vt, where route-9
sized only buffers. Every stage up to the detailed route has the same inputs
as route-9, and the release's ``droute.odb`` has the same MD5 as route-9's
(``1b4e025d69ac541f87bb9b0bedba13b1``).

Verdicts
========

.. code-block:: text

   make signoff (build/lfr/logs/signoff.log)
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS lfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/lfr.toml --release --out build/signoff_release
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   views PASS: LEF pins on the plan, sampled arcs and clock insertion at SS and FF within
   1.0 ps (setup, hold, insertion) and 5.0 ps (clock to output)
   VIEWS BAD-INPUT TEST PASS: 4 bad inputs caught

The ``--release`` run (1,165 s) compared its 22 main figures with route-9's
record, which the clone held before ``make signoff`` rewrote it
(``--record``). Every one equals the recorded value to the digits that the
record keeps, against a bar of 2%. The record committed with this release is
the one that ``make signoff`` wrote.

The ECO's slew step
===================

The ECO reads the slew at every load on its own extraction and sizes up the
drivers of loads within 5% of the limit. In route-9 it left the inverter
``_096166_`` as it was, because it sized only buffers. Its log in the release:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   eco: slew round 1, fanout10620 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L
   eco: slew round 1, _096166_ INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L
   eco: slew round 1, 2 drivers, 2 sized up
   eco: 213 cells inserted, 2 resized, 0 removed
   eco: round 1, wires of 1 nets removed and routed again: clk_quadrant_1_out
   eco: 0 routing violations, 0 after the full route
   after  slow setup    39.60 ps  hold    16.32 ps
   after  fast setup   261.16 ps  hold     7.84 ps

Against route-9
===============

Every item of sign-off's report reads the same text as in route-9, apart
from the build paths and the lock check, which ran here and was not
applicable there. The inverter's larger master adds 0.015 um2 of cell area
and takes the place of one filler cell, and the total wire length came out
0.02 um shorter after the ECO routed the changed nets again. No figure that the record check holds
moved by more than 0.001%.

==========================  ===================  =====================
Figure                      route-9 (2c6c1ba)    release-1.0 (c9206c5)
==========================  ===================  =====================
Cell area                   14,679.538 um2       14,679.552 um2
Utilization                 56.17989%            56.17993%
Wire length                 549,334.211 um       549,334.193 um
Fill and decap cells        168,170              168,169
Power (sign-off, TT)        57.08976 mW          57.08976 mW
==========================  ===================  =====================

Timing
======

Each mode's figures are taken from its own items of ``report.json``.

=====  ======  ===========  ==========================================================
Mode   Corner  Setup (ps)   Worst setup path
=====  ======  ===========  ==========================================================
func   SS      +39.5        lf_in_flags[1] to u_front.u_ingress.group_last_row[6]_reg/D
func   TT      +183.5       lf_in_flags[1] to u_front.u_ingress.lf_ready_q_reg/D
func   FF      +261.2       lf_in_flags[1] to u_front.u_ingress.lf_ready_q_reg/D
shift  SS      +328.3       u_bridge.acc_addr[3]_reg/QN to u_regs.acc_rdata[7]_reg/D
shift  TT      +539.9       u_bridge.acc_addr[3]_reg/QN to u_regs.acc_rdata[7]_reg/D
shift  FF      +655.1       u_bridge.acc_addr[3]_reg/QN to u_regs.acc_rdata[7]_reg/D
=====  ======  ===========  ==========================================================

=====  ======  ===========  ==========================================================
Mode   Corner  Hold (ps)    Worst hold path
=====  ======  ===========  ==========================================================
func   SS      +16.1        scan_in[11] to u_upsample.entry_tile[3]_reg/SI
func   TT      +14.1        scan_in[11] to u_upsample.entry_tile[3]_reg/SI
func   FF      +7.8         u_front.u_cfl.out_data[6]_reg/QN to
                            u_front.u_smooth.u_ram_x.u_macro/wd_in[54]
shift  SS      +16.1        scan_in[11] to u_upsample.entry_tile[3]_reg/SI
shift  TT      +14.1        scan_in[11] to u_upsample.entry_tile[3]_reg/SI
shift  FF      +7.8         u_front.u_cfl.out_data[6]_reg/QN to
                            u_front.u_smooth.u_ram_x.u_macro/wd_in[54]
=====  ======  ===========  ==========================================================

The two modes give the same hold figures because they share the worst hold
paths. Hold does not depend on the period, the clock tree, cells and 8 ps hold
uncertainty are the same in both, and the worst paths end at a scan flop's SI
pin and at an SRAM input, which are checked whatever the value of scan_en. In shift both clocks run at 100 MHz, so the
worst setup path there is an APB crossing held to its 1 ns maximum delay. It
is the same path, at the same slack, as the worst of the functional mode's
path delay group.

Five worst setup paths, functional mode, SS (group clk, ``timing/func/SS/setup.rpt``):

==================  ==========================================  ==========
Start               End                                         Slack (ps)
==================  ==========================================  ==========
lf_in_flags[1]      u_front.u_ingress.group_last_row[6]_reg/D   +39.5
lf_in_flags[1]      u_front.u_ingress.group_last_row[7]_reg/D   +40.3
lf_in_flags[1]      u_front.u_ingress.lf_ready_q_reg/D          +40.4
lf_in_flags[1]      u_front.u_ingress.group_last_row[5]_reg/D   +40.5
lf_in_flags[1]      u_front.u_ingress.group_last_row[4]_reg/D   +40.6
==================  ==========================================  ==========

All five are the ingress's row flag decode from one input pin (unit
``u_front.u_ingress``). The input budget of 450 ps starts at the launching
register's clock arrival (292.2 ps), and three hold buffers that the fast
corner needs on the pin come ahead of the input buffer and six logic stages:

.. code-block:: text

                              0.4500    0.7422 ^ input external delay
        1    2.0820    0.0175    0.0067    0.7489 ^ lf_in_flags[1] (in)
        1    0.5846    0.0092    0.0212    0.7702 ^ hold11483/Y (BUFx2_ASAP7_75t_L)
        1    2.3287    0.0190    0.0239    0.7941 ^ hold11435/Y (BUFx2_ASAP7_75t_L)
        1    0.9300    0.0111    0.0233    0.8174 ^ hold11484/Y (BUFx2_ASAP7_75t_L)
        4    6.7249    0.0459    0.0360    0.8534 ^ input4239/Y (BUFx2_ASAP7_75t_L)
        ...
                                           1.1590   data arrival time
                                           1.1985   data required time
                                           0.0395   slack (MET)

Five worst hold paths, functional mode, FF (group clk, ``timing/func/FF/hold.rpt``):

=======================================  ============================================  ==========
Start                                    End                                           Slack (ps)
=======================================  ============================================  ==========
u_front.u_cfl.out_data[6]_reg            u_front.u_smooth.u_ram_x.u_macro/wd_in[54]    +7.8
u_front.u_smooth.ram_addr[1]_reg         u_front.u_smooth.u_ram_x.u_macro/addr_in[1]   +8.1
u_front.u_smooth.u_ram_y.rdata[37]_reg   u_front.u_smooth.u_ram_y.u_macro/wd_in[5]     +8.5
u_front.u_smooth.u_ram_y.rdata[42]_reg   u_front.u_smooth.u_ram_y.u_macro/wd_in[10]    +8.7
u_front.u_smooth.even_q[0][6]_reg        u_front.u_smooth.u_ram_x.u_macro/wd_in[38]    +8.7
=======================================  ============================================  ==========

All five end at an input of a smoothing SRAM (unit ``u_front.u_smooth``),
whose view asks for 50 ps of hold at every corner. The ECO repairs hold to
10 ps on its own extraction, and sign-off reads 2 to 3 ps less:

.. code-block:: text

                    0.0325    0.0056    0.2700 v u_front.u_smooth.u_ram_x.u_macro/wd_in[54] (fakeram7_128x64)
                                        0.2700   data arrival time
                              0.0080    0.2211   clock uncertainty
                             -0.0089    0.2122   clock reconvergence pessimism
                              0.0500    0.2622   library hold time
                                        0.0078   slack (MET)

Other figures
=============

=====================================  ==========================================================
Item                                   release-1.0
=====================================  ==========================================================
Clock insertion and skew, SPEF, SS     313.5 ps latest, 261.8 ps earliest, 51.7 ps skew
                                       (own check); 46.8 ps skew (sign-off)
Clock slew, TT                         35.3 ps (limit 60), 0 of 14,958 pins over
Signal slew, SS                        0 pins over; worst 295.9 ps (limit 320) at
                                       u_front.u_cfl.out_data[18]_reg/SE
Port skew, SS                          clk 26.9 ps (limit 50), pclk 10.3 ps (limit 250)
Static IR drop                         VDD 1.08% (7.59 mV), VSS 1.23% (8.63 mV), limit 2%
DRC                                    0 markers outside the 15 rules that stock blocks break
                                       too (32,053 markers there, not judged); 72 of 360 windows
Router markers                         0 (sign-off's routing check: 0 violations, 0 shorts,
                                       0 of 103,015 nets open)
LVS                                    pass (7 of 7 items)
rtl                                    pass: 130 of 130 outputs, 14,952 of 15,089 registers
                                       proved; 137 rest on 64 random runs of 20,000 cycles
Equivalence                            pass: 14,965 of 14,965 registers proved against the
                                       synthesized netlist
Gate-level runs                        22 of 22 (11 tests on the synthesized and final netlists)
Bench                                  15 of 15
Coverage                               100% of 1,459 lines and 389 branches (3 points excluded)
Mutants                                28 of 30 (93.3%, bar 85%); control 20 of 20
Gated flops                            99.87% (19 of 14,958 ungated)
SLVT share                             1.49%
Scan shift                             16 of 16 chains, 14,958 flops, 2,050 cycles
Four-state                             11 control outputs known for 800 cycles after reset
Zone gate enables, SS                  +552.0 ps setup, +154.8 ps hold (19 pins)
Floorplan check                        462 passed, 0 failed
=====================================  ==========================================================

Power from the project's check (TT, standard cells, mW):

.. code-block:: text

   window       clock   leakage      rest     cells
   full         9.829    0.1936    15.699    25.721
   quarter      4.370    0.2061     3.766     8.342
   idle         0.671    0.2468     0.024     0.942
   PASS quarter/full 32.4% (limit 40%)
   PASS idle/full 3.7% (limit 15%)

Cell composition
================

Made by ``scripts/cell_composition.py`` from ``final.def`` and ``synth.v``,
with areas from the cells' LEF sizes:

.. code-block:: text

   ===========================  ===========  =========  ===============  =============
   Kind                         Final cells  Final um2  Synthesis cells  Synthesis um2
   ===========================  ===========  =========  ===============  =============
   logic                             74,256    8,016.8           74,411        8,023.8
   flops DFFHQNx1                         0        0.0           14,958        4,361.8
   flops SDFHx1                      14,958    5,452.2                0            0.0
   clock gates (ICG)                  1,084      337.4              227           59.6
   clock buffers and inverters          436      147.2                0            0.0
   hold buffers                       2,823      205.8                0            0.0
   repair and port buffers            3,192      272.7                0            0.0
   tie cells                          5,658      247.5               89            3.9
   tap cells                          3,894      113.5                0            0.0
   fill and decap                   168,169   13,710.1                0            0.0
   SRAM macros                            7    3,892.4                7        3,892.4
   ===========================  ===========  =========  ===============  =============
   total                            274,477   32,395.6           89,692       16,341.5
   ===========================  ===========  =========  ===============  =============

The flops become scan flops before placement. The 227 zone and bank gates of
synthesis are cloned at the tree's taps (1,084). Sign-off's cell area
(14,679.6 um2) is the total less fill, taps and SRAMs.

Views
=====

``make views`` wrote these into ``build/lfr/views``. Each Liberty model was
written in a session with only its own corner loaded.

================  ===========  ================================================================
File              Bytes        SHA-256
================  ===========  ================================================================
final.gds         133,886,364  6ee29d8db3851133c16d0f09a01bd7caa3f8777699d963a978d83a6acd5dbd8a
lfr.lef           50,569       a9bb4b34997bf5f09be61e48b4323cfe709dbfb6453d41ab35365a10c9bfc4af
final.v           21,320,318   500f5309be7dbc539b02f94261a8cbc3b89b41e53c8e4bcab5012e330952453b
final.spef        144,744,129  3c4140907889d4921e74a0f1c47246960b72098f3b60fc5fc431733cd87eaadb
func.sdc          4,604        57b818298cd78f7dc74bbc93f6fadda248fe202b4518189a4cbdd98958d56b76
shift.sdc         3,665        310f05144cb414a38fa07b1ca751bef0fdf5cc82a29f0d67e4897ddf6f306a16
lfr_slow.lib      245,178      c656a87762c0a4b66adf672f394ca6049ec7d3eaa7f1304a3ff09360009be776
lfr_fast.lib      244,560      8a54ee684e5e9e01695ea104773ab096effea425dbe06f58255052551af07049
================  ===========  ================================================================

The view check passed: 306 signal pins on their edges and layers, 22 VDD and
22 VSS straps on M7, 80 setup and hold arcs and 16 insertion figures within
0.01 ps of OpenSTA on the routed netlist with its SPEF, and 40
clock-to-output arcs 0.98 to 2.63 ps early at SS and 0.62 to 1.41 ps early at
FF (limit 5 ps). Its bad-input test caught all four bad inputs.

Run time
========

==================================  ==================
Stage                               Time (s)
==================================  ==================
synth                               104
floorplan, macros, pins, pdn, scan  192
place                               438
gates                               148
tree                                132
stitch                              162
cts                                 221
groute                              354
droute                              2,144
eco                                 1,932
eco_finish                          1,244
final                               154
gds                                 12
views and view check                about 210
pictures                            34
sign-off                            about 1,020
own checks                          1,375 (power 1,192)
whole ``make signoff``              9,882
``--release`` on the same build     1,165
==================================  ==================

Not applicable and not checked
==============================

==========  ===============================================================================
Check       Reason sign-off gives
==========  ===============================================================================
frozen      the configuration freezes nothing: the release is a full build, not an ECO
antenna     the kit has no antenna rules
rebuilt     no [[rebuilt]] view is listed: the views are built, not committed
levels      no macro is a hardened block with a GDS and no netlist: the block is flat
faults      no [[fault]] is listed for this run
record      in ``make signoff``: the figures were written, not compared (``--record``);
            compared and passed in the ``--release`` run
==========  ===============================================================================

What else was not checked, or rests on estimates:

* The SRAMs have typical-only timing views and no power. Their paths are timed
  with a derate on that view, and their power and IR-drop figures use the
  specification's 2.0 and 1.2 mW. These figures are estimates.
* The SRAMs are black boxes in DRC and LVS, taken as their LEF pins. The kit
  has no LVS deck, so LVS traced metal and vias to the cells' pins and
  extracted no devices.
* The DRC deck ran on 72 of the die's 360 windows.
* Equivalence and the rtl check compare with scan_en at 0, and leave the
  scan outputs out. The scan shift simulation covers the chains.
* 137 registers of the rtl check rest on random simulation, not on a proof.
* Power activity comes from a zero-delay simulation, so glitch power is left
  out.
* The zone gates' enable paths are reported by the project's clock tree
  check, not by sign-off's clock-gating checks by name.
* The path tables here are excerpts. The full reports stay in the build
  folder, which is not committed.
