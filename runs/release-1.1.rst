===============================================
release-1.1: area and power at the same outline
===============================================

Release 1.1 is commit bd4ea3c. It keeps release 1.0's function, outline, pins,
clock, constraints and limits, and recovers standard-cell area and power,
which the decoder pays four times. It was built with one ``make THREADS=7
signoff`` in a fresh clone of that commit, with an empty build folder
(``build/`` linked to a new folder under ``/var/cache``), the locked limits
beside the clone and the run held to seven cores of its own (``taskset -c
7-13``). The run took 9,789 s and ended with SIGNOFF PASS and every
project check passing. ``signoff run signoff/lfr.toml --release`` then ran on
the same build against the record of the closure run route-10 and passed.

Verdicts
========

.. code-block:: text

   make signoff (build/lfr/logs/signoff.log)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS lfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/lfr.toml --release --out build/signoff_release
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   views PASS: LEF pins on the plan, sampled arcs and clock insertion at SS and FF within
   1.0 ps (setup, hold, insertion) and 5.0 ps (clock to output)
   VIEWS BAD-INPUT TEST PASS: 4 bad inputs caught

The ``--release`` run (1,484 s) compared the release's main figures with
route-10's ``runs/signoff.csv``, which the clone held in place of the one that
``make signoff`` had written. The two files are the same line for line. The
record committed with this release is the release run's own.

Sign-off's goals now hold the release's two targets, which signoff/lfr.toml
gives with their reason:

.. code-block:: text

   cell_area_um2  12997 (at most 13945)
   cell_power_mw  20.871 (at most 23.66)

What changed
============

The four causes that the study of release 1.0 found, and what each gave:

========================================  ==========================================  ==================================
Cause in release 1.0                      Change                                      Result in release 1.1
========================================  ==========================================  ==================================
Clock buffers: 192 BUFx24 and 155         own leaves below each tap, BUFx8 for at     clock buffers 436 cells, 147.2 um2
BUFx16f below the taps, each driving      most ten sinks within 40 um, BUFx12f        to 313 cells, 54.8 um2; clock group
about eight gates (tree-4)                branches for taps of more than six leaves   9.83 to 5.95 mW at full load
Constants stopped at module ports:        flatten after the flops are mapped and      constant inputs 5,674 to 168;
5,674 constant cell inputs, 5,658 ties    before ABC                                  synthesis area 12,449.1 to
after placement                                                                       11,224.2 um2; ties 5,658 to 152
Hold buffers: 1,818 of 2,823 on SRAM      SRAM clock buffers fed from the zone's      hold buffers 2,823 to 930 (205.8
inputs, the SRAMs clocked after their     nearest tap, ahead of the registers         to 67.8 um2), 50 of them on SRAM
registers                                                                             inputs
Storage: two upsampler groups that the    write data straight from the held read      flops 14,958 to 14,759
function never reads                      capture; no flops for constant bits
========================================  ==========================================  ==================================

The hold buffers were classed by the paths they serve on each release's final
database with its SPEF at both corners:

==================================  ===========  ========  ===========  ========
Class                               1.0 buffers  1.0 um2   1.1 buffers  1.1 um2
==================================  ===========  ========  ===========  ========
SRAM input pin                      1,818        132.5     50           3.6
Input port to first-rank register   537          39.1      611          44.5
Q-to-SI scan shift hop              229          16.7      174          12.7
Register to register                207          15.1      68           5.0
scan_in port to first SI            32           2.3       27           2.0
Total                               2,823        205.8     930          67.8
==================================  ===========  ========  ===========  ========

At FF each SRAM's clock now leads the mean of the registers that drive its
inputs by 15 to 28 ps, where it trailed them by 2 to 8 ps in release 1.0.
The input ports' buffers rose by 74, with about the same endpoints and
unbuffered slack (median -34.0 ps at FF against -37.0 ps). The cts stage's
repair put six buffers on the median chain where it put five, and why was not
traced. The first-rank registers cannot be clocked earlier to save them,
because their own outgoing paths have only 12 to 17 ps of hold to spare.

Before and after
================

Cells of the final layout by kind, made by ``scripts/cell_composition.py`` from
``final.def`` with areas from the cells' LEF sizes:

===========================  ===========  =========  ===========  =========
Kind                         1.0 cells    1.0 um2    1.1 cells    1.1 um2
===========================  ===========  =========  ===========  =========
logic                        74,256       8,016.8    61,062       6,864.0
flops SDFHx1                 14,958       5,452.2    14,759       5,379.7
clock gates (ICG)            1,084        337.4      1,117        345.7
clock buffers BUFx2          23           1.7        34           2.5
clock buffers BUFx3          9            0.8        24           2.1
clock buffers BUFx4f         21           2.4        17           2.0
clock buffers BUFx6f         18           2.6        13           1.9
clock buffers BUFx8          0            0.0        165          28.9
clock buffers BUFx12f        9            2.4        43           11.3
clock buffers BUFx16f        158          50.7       11           3.5
clock buffers BUFx24         198          86.6       6            2.6
hold buffers                 2,823        205.8      930          67.8
repair and port buffers      3,192        272.7      3,316        278.7
tie cells                    5,658        247.5      152          6.6
tap cells                    3,894        113.5      3,894        113.5
fill and decap               168,169      13,710.1   153,171      15,392.4
SRAM macros                  7            3,892.4    7            3,892.4
===========================  ===========  =========  ===========  =========

Sign-off's cell area is the total less fill, taps and SRAMs.

=====================================  ===================  ===================
Figure                                 release-1.0          release-1.1
=====================================  ===================  ===================
Cell area (sign-off)                   14,679.6 um2         12,997.2 um2
Cells after synthesis                  89,685               76,033
Synthesis area                         12,449.1 um2         11,224.2 um2
Constant cell inputs in synth.v        5,674                168
Flops                                  14,958               14,759
Utilization: floorplan/placed/routed   52.8%, 54.0%, 56.2%  49.0%, 49.6%, 51.1%
Wire length                            549,334 um           506,536 um
Vias                                   980,628              856,978
Power, sign-off, TT (mW): total        57.090               52.238
  macros                               31.366               31.366
  standard cells                       25.723               20.871
  clock group                          9.901                6.006
  sequential group                     5.879                6.139
  combinational group                  9.943                8.727
  leakage                              1.096                1.068
Setup, func, SS / TT / FF              +39.5 / +183.5 /     +39.4 / +205.8 /
                                       +261.2 ps            +271.0 ps
Hold, func, SS / TT / FF               +16.1 / +14.1 /      +10.5 / +8.9 /
                                       +7.8 ps              +5.1 ps
Setup, shift, SS / TT / FF             +328.3 / +539.9 /    +233.8 / +458.6 /
                                       +655.1 ps            +586.4 ps
Hold, shift                            as func              as func
Insertion and skew, own check, SS      313.5 ps, 51.7 ps    300.5 ps, 47.1 ps over the
                                                            registers, 69.3 ps with the
                                                            SRAMs
Latency and skew, sign-off             271.1 ps, 46.8 ps    261.4 ps, 43.6 ps
Clock slew, TT                         35.3 ps              40.6 ps
Port skew, SS                          26.9 ps              22.6 ps
Signal slew, SS                        295.9 ps             292.6 ps
IR drop, VDD / VSS                     1.08% / 1.23%        1.08% / 1.23%
Zone gate enables, SS                  +552.0 / +154.8 ps   +585.1 / +147.7 ps
SLVT share                             1.49%                1.78%
Mutants                                28 of 30, 20 of 20   28 of 30, 20 of 20
Run time, make signoff                 9,882 s (8 threads)  9,789 s (7 threads)
=====================================  ===================  ===================

The sequential group's power rose by 0.26 mW with 199 fewer flops: the group
holds the flops' clock pins, whose edges now come through faster leaves, and
sign-off's workload activity changed with the new netlist. Where the clock
group fell by 3.9 mW, that is most of the gain.

Power from the project's check (TT, standard cells, mW):

.. code-block:: text

   window       clock   leakage      rest     cells
   full         5.949    0.1658    14.754    20.869
   quarter      2.702    0.1728     3.559     6.433
   idle         0.658    0.1999     0.024     0.882
   PASS full 20.869 mW (limit 23.66 mW)
   PASS quarter/full 30.8% (limit 40%)
   PASS idle/full 4.2% (limit 15%)

Release 1.0 read 25.721, 8.342 and 0.942 mW (32.4% and 3.7%). The clock tree
took 3.88 mW less at full load, 1.67 mW less at quarter load and 0.01 mW less
at idle, where only the tree above the zone gates switches, which release 1.1
kept. Full load fell by more than idle, so the idle share rose from 3.7% to
4.2%.

Run time by stage (s):

==========  ======  ======
Stage       1.0     1.1
==========  ======  ======
synth       104     115
place       438     541
gates       148     177
tree        132     166
stitch      162     177
cts         221     231
groute      354     391
droute      2,144   2,578
eco         1,932   1,500
eco_finish  1,244   110
final       154     150
==========  ======  ======

Release 1.1 ran at seven threads where release 1.0 ran at eight. Its ECO's
detailed route left no marker, so the second ECO session, which reroutes the
nets of leftover markers, had nothing to do.

Timing
======

Each mode's figures are taken from its own items of ``report.json``.

=====  ======  ===========  ==========================================================
Mode   Corner  Setup (ps)   Worst setup path
=====  ======  ===========  ==========================================================
func   SS      +39.4        u_upsample.lane_sample_pick[17]_reg/QN to
                            u_upsample.u_lane[5].carry_q[14]_reg/D
func   TT      +205.8       lf_in_flags[1] to u_front.u_ingress.lf_ready_q_reg/D
func   FF      +271.0       lf_in_flags[1] to u_front.u_ingress.lf_ready_q_reg/D
shift  SS      +233.8       u_bridge.acc_addr[2]_reg/QN to u_regs.config_strobe[12]_reg/D
shift  TT      +458.6       u_bridge.acc_addr[2]_reg/QN to u_regs.config_strobe[12]_reg/D
shift  FF      +586.4       u_bridge.acc_addr[2]_reg/QN to u_regs.config_strobe[12]_reg/D
=====  ======  ===========  ==========================================================

The worst setup path at SS is now the first multiply stage of a MAC lane, fed
by one of the replicated operand pick registers. All five worst paths of the
clk group at SS start at ``u_upsample.lane_sample_pick[17]_reg`` and end in
lanes 5 and 6 (+39.4 to +44.4 ps). The worst hold path in every corner and
both modes is ``scan_in[5]`` to ``u_front.u_smooth.slot_flags[2]_reg/SI``
(+10.5 ps at SS, +8.9 ps at TT, +5.1 ps at FF). The ECO read it at +4.98 ps on
its own extraction and did not raise it to its 10 ps target. The next hold
paths at FF stand at +10.0 to +10.1 ps, among them an upsampler SRAM's write
data from its own read capture.

Storage
=======

The flops of release 1.0's ``synth.v`` were grouped by register and held
against the storage that the design plan derives for the 12-cycle pixel, the
one-sample-per-cycle preview and the 10-cycle preview latency:

=====================  ==============  ==============  =====================================================
Unit                   Flops, 1.0      Flops, 1.1      Storage against the plan
=====================  ==============  ==============  =====================================================
u_upsample             9,729           9,530           column queues (3 x 8 entries), windows, seams, lanes
                                                       and the preview queue (19) are needed as planned;
                                                       the column write-data copy (192) and 7 constant bits
                                                       were not
u_front.u_smooth       2,454           2,454           windows, seams and a stage register each, as planned
u_regs                 791             791             shadow and active sets, counters
u_front.u_tilemap      712             712             one tile row cache (512), needed by the reopen rule
u_lf_out               349             349             4 entries for 4 credits, 3 of which can be waiting
u_front.u_dequant      282             282             operand and carry-save stage registers
u_front.u_ingress      215             215             two skid entries a port, counters
u_front.u_cfl          190             190             as the dequantizer
u_front.u_seq          121             121             counters
u_bridge               109             109             APB hold registers, synchronizers
u_reset, zones         6               6
Total                  14,958          14,759
=====================  ==============  ==============  =====================================================

Release 1.1 removes the two groups that the function does not read. The
column assembly's SRAM write data now comes straight from the held read
capture and the stream sample, which are stable in the write cycle, as the
smoothing memories already write (192 flops). The window rows 0 to 3 keep
their mirror slot in two bits, since a slot above 3 cannot occur there, and
with one pass the adder tree takes its allocate from the valid alone (7
flops). The unit bench, the top bench (15 of 15, figures unchanged), coverage
and mutants (28 of 30 and 20 of 20, the same two survivors) passed on the RTL.

Further state that the review found but release 1.1 keeps:

==================================================  ======  ==============================================
Candidate                                           Flops   Why it was kept
==================================================  ======  ==============================================
column queue entries without their minimum and      768     tried: the window's load path then needs about
maximum, formed when the window loads                       750 to 860 ps of logic at SS against 715
LF queue data read from the column queues           384     needs a second read port on two queues; not
                                                            tried
MAC lane carry-save bits that are constant or       150     kept, since the flops follow the RTL
equal to others
preview tags from the slot position                 90-130  not tried
LF output queue of 3 entries with 4 credits         68      not tried
tree side band, counters, small copies              ~150    not tried
==================================================  ======  ==============================================

Each of these moves no queue depth, credit count or pipeline stage. A change
of depth or of where state lives would first need a design review.

Tried and dropped
=================

==============================================  ============================================  ==========================
Idea                                            Figure                                        Outcome
==============================================  ============================================  ==========================
tree builder with BUFx4f, BUFx6f and BUFx8      insertion 354.6 ps at the tree stage          over 350 ps, dropped
only (tree-4, e1)
own leaves on the tap, no branches (e2)         tap net slew 87 ps, leaf slew 66 ps           over the 60 ps clock slew
span-limited leaves, ICGx8DC zone gates         tap net slew 83 ps on a sparse tap            dropped
(e3, e4)
branches above four leaves (e6)                 insertion 338.5 ps, buffer power 2.33 mW      e5 (six) taken
hierarchical mapping with ``opt -hier -full``   synthesis 11,659.0 um2, placed setup          dropped for the flat
before per-unit ABC                             +46.8 ps (release 1.0's RTL)                  mapping, 3% smaller
flat ABC on release 1.0's RTL                   synthesis 11,303.7 um2, placed setup          taken; the release's
                                                -4.0 ps in that trial                         placed setup is +11.9 ps
ABC per instance after flattening               placed setup -115.3 ps (one net at 2 ns       dropped
                                                slew, not traced)
column queue entries without min and max        about 750 to 860 ps of logic on the window    over the 715 ps budget,
(768 flops)                                     load path at SS                               dropped
==============================================  ============================================  ==========================

The hierarchical and the flat mapping were compared on release 1.0's RTL,
each through the flow to placement. Flat mapping lost 51 ps at the ingress
ports, 58 ps in the chroma-from-luma unit and 177 ps in the register file in
that trial, while the release's own flat netlist (with the two upsampler
changes) placed with +11.9 ps at the pre-tree uncertainty and closed after
the tree. Not tried in release 1.1: the ASAP7 hold cells (HB*, barred with
the other ``*xp*`` cells), a scan stitch order that follows the tree under
each tap (estimated at 120 to 180 of the shift-path hold buffers), and the
storage candidates above.

Repeatability
=============

Release 1.1 and route-10 were built from the same commit, the release at
seven threads on seven cores of its own, route-10 at seven threads up to its
global route and at fourteen from its detailed route on (runs/route-10.rst).
Every database from ``synth.v`` to ``final.odb`` is identical, except
``place.odb`` (one cell placed 0.162 um apart, which the next stage's
legalization removes) and ``groute.odb`` (299 bytes, with identical detailed
routes from both). The two ``runs/signoff.csv`` are the same line for line.
The GDS streams differ only because each carries its own date.

So on this host the flow repeats exactly at the same thread count, and the
detailed route also across seven and fourteen threads. Release 1.0's stages
showed where it does not (runs/repeat-1.0.rst): the cts stage's repair gives
another database when the process gets fewer cores, and another host gave
another detailed route from the same placement. Between hosts the figures
repeat only within the record check's bounds.

Views
=====

``make views`` wrote these into ``build/lfr/views``. Each Liberty model was
written in a session with only its own corner loaded. The LEF is byte for byte
release 1.0's.

================  ===========  ================================================================
File              Bytes        SHA-256
================  ===========  ================================================================
final.gds         117,160,874  91a8cb875337e94c45a0f1bd6aab6c25d0c6bc9bfd51e022ee46a7cf0dbb391a
lfr.lef           50,569       a9bb4b34997bf5f09be61e48b4323cfe709dbfb6453d41ab35365a10c9bfc4af
lfr_slow.lib      245,123      f886eb8da01c8c5684729f7f979b84395b9ecfb3eeb381ccd7df482cfb4a5ddb
lfr_fast.lib      244,411      8803a301c22689ea376cf60bb373b3c67099062e7cef11d8c3ce55a837e47632
final.v           18,106,940   bcbc691c86a316f8d7155d14d153769c4755367f6a1239e83f4d4dd1f184a241
final.spef        126,803,537  8dd25d3bfe18dde650c7e1c83dc1bcbd6619b8cb72aaccbb0e6d99fda812d60f
func.sdc          4,604        57b818298cd78f7dc74bbc93f6fadda248fe202b4518189a4cbdd98958d56b76
shift.sdc         3,665        310f05144cb414a38fa07b1ca751bef0fdf5cc82a29f0d67e4897ddf6f306a16
================  ===========  ================================================================

The models' clock insertion delays moved, and the chip balances its clock
against them (integration notes):

=====  ======  ======================  ======================
Clock  Corner  1.0 rise, earliest to   1.1 rise, earliest to
               latest (ps)             latest (ps)
=====  ======  ======================  ======================
clk    SS      226.9 to 285.9          201.5 to 274.0
clk    FF      159.0 to 207.7          139.0 to 187.7
=====  ======  ======================  ======================

Not checked
===========

* The DRC deck ran on 72 of the die's 360 windows, and the SRAMs are black
  boxes in DRC and LVS.
* Equivalence and the rtl check compare with scan_en at 0, and 133 registers
  of the rtl check rest on random simulation, not on a proof.
* The SRAM power and timing rest on typical-only views and are estimates.
* The hold-buffer classes come from one OpenROAD session on each release's
  database with its SPEF. The unbuffered slacks there are estimates.
