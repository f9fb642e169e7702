=================
Integration notes
=================

``lfr`` is a flat hard macro. The decoder places it four times, once in each
decode pipeline, between the entropy decoder (lf_in, tf_in on the west edge) and
the VarDCT merge and preview DMA (lf_out, pv_out on the east edge). Software
reaches its registers over APB on the north edge.

The figures below come from release 2.0 (run release-2.0), built by one
``make signoff`` from a clean checkout, unless a line says otherwise. Each
later release changes what its own section lists. The current release, 4.0, is
timed with clk at 1.2 GHz (833 ps) at the slow corner and pclk at 200 MHz, and
it is not signed off yet. Release 2.0 has release 1.1's netlist, constraints
and ports, on the same edges, layers and in the same order along each edge, on
a smaller outline:

==========================  =======================  =======================
Item                        Release 1.1              Release 2.0
==========================  =======================  =======================
Die                         234.144 x 149.04 um      223.776 x 142.56 um
Die area                    34,896.8 um2             31,901.5 um2
Core                        229.824 x 144.72 um      219.456 x 138.24 um
M7 supply straps            22 VDD, 22 VSS           21 VDD, 21 VSS
Feed points from M8         132 a net                126 a net
==========================  =======================  =======================

The chip must therefore place the four instances again from the new LEF, move
its routes to the new pin positions (below), and time the block with the new
Liberty models, whose insertion delays changed by a few ps. The placement
rules, supply offsets and port budgets are those of release 1.1.

Release 2.1
-----------

Release 2.1 adds the SMOOTH register (0x038, bit 0 SKIP, reset 0) and
changes the ID register's revision to 0x4C465202 (interface document,
Registers). Software that never writes SMOOTH sees release 2.0's function,
and software that must know whether the block has the bit reads ID.

The change is an ECO on release 2.0's final database (physical design document,
Release 2.1 ECO): 55 cells are added and 32 removed, and no release-2.0 cell
moves. The outline, the pins, their order and the supply straps are release
2.0's, so the chip keeps its placement of the four instances and its routes
to the pins. The GDS, the netlist, the SPEF and both Liberty models change,
and the scan chains 2 and 4 grow by one and two flops (to 980 and 981). The
views of release 2.1, from ``make eco1-views`` in its release run
(runs/release-2.1.rst):

================  ================================================================
View              SHA-256 (release 2.1)
================  ================================================================
lfr.lef           7cf525477728b4c607d219d7bb5bb84953832a5234ac7d4fb996becedbc87091
lfr_slow.lib      af0b6037588c062ca1a8fe6c79b4405de77729c11d881da2f669fdcb59d5448e
lfr_fast.lib      00832a624cf7f00453b9a8a295020a452630821a640a7ebc4ffba3ae303ada1c
final.gds         1be2d60c08f16020794ff3dae9f120810a814dd3d5045f30a246556502f0e564
final.v           1d8d4fd4d38564c4c9f248b64e3de7b440c31e23853bd3b35cd293a631ad098d
final.spef        317f4a07ce4c84a1dcfb762cbb581acff9a43b499cec906d22feb24dd4eab451
func.sdc          57b818298cd78f7dc74bbc93f6fadda248fe202b4518189a4cbdd98958d56b76
shift.sdc         310f05144cb414a38fa07b1ca751bef0fdf5cc82a29f0d67e4897ddf6f306a16
================  ================================================================

The LEF is byte for byte release 2.0's. The Liberty models differ from
release 2.0's in the area (16,869.5 against 16,866.4 um2) and in arcs of pins
whose wires the router moved: by at most 1.09 ps at SS (clock to output of
``apb_prdata[24]``, earlier) and 0.49 ps at FF, and by under 0.3 ps on every
other pin. The view check passed on them (1.0 ps for setup, hold and insertion, 5.0 ps for clock
to output). Clock insertion at SS is 302.4 ps and skew over the registers
49.8 ps (release 2.0: 302.3 and 49.8), and hold at FF is +8.3 ps on release
2.0's worst path, the scan input ``scan_in[6]``. The closure run eco1-3 gave
the same LEF, Liberty, netlist and SDC files, and a GDS and SPEF that differ
only in their dates.

Release 3.0
-----------

Release 3.0 is a new base layout, so every view changes and the chip must place
the four instances again and move its routes to the new pin positions. The
register map, the ID value (0x4C465202), the ports, their edges, layers and
their order along each edge stay release 2.1's. Figures from its release run
(runs/release-3.0.rst):

==========================  =======================  =======================
Item                        Release 2.1              Release 3.0
==========================  =======================  =======================
Die                         223.776 x 142.56 um      225.072 x 140.67 um
Die ratio                   1.570 to 1               1.600 to 1
Die area                    31,901.5 um2             31,660.9 um2
Core                        219.456 x 138.24 um      220.752 x 136.35 um
M7 supply straps            21 VDD, 21 VSS           21 VDD, 21 VSS
Feed points from M8         126 a net                126 a net
Clock insertion at SS       302.4 ps                 298.6 ps
Hold at FF inside the       +8.3 ps                  +13.6 ps
block
==========================  =======================  =======================

The views of release 3.0, from ``make views`` in its release run. Each
Liberty model was written in a session with only its own corner loaded, and
the view check passed on them.

================  ================================================================
View              SHA-256 (release 3.0)
================  ================================================================
lfr.lef           c63121688c9bea48bf1beb74696fff52700d8fe276c29eb64563c2aa0cb31dd8
lfr_slow.lib      692293743fad6445779a0a0fdfdc6dd7151193e8ac055d8136f3378086a3bb2b
lfr_fast.lib      e427f4c29c89ff25c6f4d5881e484b45b1f63b72f7d1bcba104324d50fc4bb7d
final.gds         5b8c6e9cd0cf345fb71a698f9ce9bdb180776fa8f28e379f8d8c850ae814da43
final.v           59d208d83d70f20b5e8167e12e6e03327b2f9c1078895246c7559149798cd8a4
final.spef        d40795cdb96910040ad902b26c2536698c6885ba180ba0f69e659666396430ab
func.sdc          57b818298cd78f7dc74bbc93f6fadda248fe202b4518189a4cbdd98958d56b76
shift.sdc         310f05144cb414a38fa07b1ca751bef0fdf5cc82a29f0d67e4897ddf6f306a16
================  ================================================================

The SDC files are release 2.1's.

Release 3.1
-----------

Release 3.1 adds STATUS bit 4 REFUSED and CTRL bit 1 CLEAR and changes the ID
register's revision to 0x4C465203 (interface document, Refusal flag). STATUS
reads 0x11 after a core reset. Software that never reads bit 4 and never
writes CTRL bit 1 sees release 3.0's function, since release 3.0
ignores CTRL bit 1 and reads STATUS bit 4 as 0.

The change is made on metal alone, on release 3.0's final database as
released (physical design document, Release 3.1 ECO). Every cell stays in its place,
and every layer below M1 and the layers V5, M6, V6 and M7 are unchanged, so
the chip keeps release 3.0's base masks and its supply straps. These masks
change (XOR of the two GDS files, release run of release 3.1):

=====  ===========  =================
Layer  GDS layer    Changed shapes
=====  ===========  =================
M1     19/0         19
V1     21/0         137
M2     20/0         291
V2     25/0         484
M3     30/0         257
V3     35/0         89
M4     40/0         48
V4     45/0         16
M5     50/0         8
=====  ===========  =================

The LEF is byte for byte release 3.0's, so the chip keeps its placement of the
four instances and its routes to the pins. The GDS, the netlist, the SPEF and
both Liberty models change. The Liberty models keep release 3.0's area and
differ in arcs of pins whose nets the router moved: by at most 2.09 ps at SS
and 1.02 ps at FF (clock to output of ``scan_out[15]``), by 0.38 ps on the
setup arc of ``apb_paddr[10]``, and by under 0.3 ps on every other pin. The scan chains keep their lengths and
order, since the REFUSED flop is a spare flop that was already on chain.
The views of release 3.1, from ``make eco2-views`` in its release run, passed
the view check:

================  ================================================================
View              SHA-256 (release 3.1)
================  ================================================================
lfr.lef           c63121688c9bea48bf1beb74696fff52700d8fe276c29eb64563c2aa0cb31dd8
lfr_slow.lib      38f317896c368eaa480f30b4511477dc2dea2609619edc2acdc3e1c9c6847f83
lfr_fast.lib      21a871018e87f7b6e27d9982192630cea08b072261b11a6e214789bf9c151cee
final.gds         b22ddcb2b97b4926c1d58256a599676b9f6a7094b1ee68607a39ba476e6f790d
final.v           aacef84b884f3dec1016ebc86dd4563097584bcd196c6ed8e4777c164a0a7a62
final.spef        2bd7cb5cbb4b9877a22acf41d237cc94eaf6fd5e8ff83c36bbcc914b71195c47
func.sdc          57b818298cd78f7dc74bbc93f6fadda248fe202b4518189a4cbdd98958d56b76
shift.sdc         310f05144cb414a38fa07b1ca751bef0fdf5cc82a29f0d67e4897ddf6f306a16
================  ================================================================

The LEF and the SDC files are release 3.0's. Release 3.1 is built from its
commit e67155f with ``RELEASE30`` naming release 3.0's kept release database.

Release 4.0
-----------

Release 4.0 is the block's 1.2 GHz speed grade: release 3.1's function, with
``clk`` at 833 ps at the slow corner, on a new base layout. The register map,
the reset values and the identifier 0x4C465203 are release 3.1's, so software
cannot tell the grades apart from the block. The chip's part number carries
the grade. The port budgets are the same in picoseconds as at 1.0 GHz, so the
neighbours keep their own budgets, and pclk stays at 200 MHz.

One interface change is visible at a port: lf_in_ready is low in the cycle
after every lf_in transfer (interface document, Ports). The front end needs
one beat every 11 cycles, so a source that offers beats back to back loses no
throughput, but it must not assume that ready stays high after a transfer.

The outline is new, because the rule of 54.0 to 54.5% starting utilization at
1.600 to 1 gives a smaller die for the frozen netlist (design plan, Release
4.0). Every view changes, and the chip must place the four instances again
from the new LEF and move its routes to the new pin positions. Each edge keeps
its order of ports, and clock and reset stay at the southwest corner:

==========================  =======================  =======================
Item                        Release 3.0 and 3.1      Release 4.0
==========================  =======================  =======================
Die                         225.072 x 140.67 um      221.184 x 138.240 um
Die area                    31,660.9 um2             30,576.5 um2
Core                        220.752 x 136.35 um      216.864 x 133.920 um
Core clock                  1.0 GHz                  1.2 GHz
SRAM power for IR drop      2.0 and 1.2 mW           2.4 and 1.44 mW
                            (256x64, 128x64)         (256x64, 128x64)
==========================  =======================  =======================

The release 4.0 figures above are those of closure run closure-4's layout,
which ended SIGNOFF PASS at dde244a (closure-4) and again at 2071bb2
(closure-4b), whose synthesis gives the same netlist. Its clock reaches the
registers with 297.5 ps of insertion at SS and 49.7 ps of skew. The views of that run are not released,
because the release run has not been made yet, and its SS timing model gives
four clock to output arcs 5.25 to 9.22 ps faster than the routed netlist with
its SPEF (lf_in_ready, lf_out_valid and lf_out_data[0]), so a chip that times
against the model must allow 10 ps on those outputs until the view is
mended.

Metal-only changes
==================

From release 3.0 the block carries spare cells (physical design document, Spare
cells), so that a later functional change can keep every base layer and the
chip can take it with new metal masks alone. Such a change keeps every cell
in its place, the spare cells, fill, taps and rails among them, and so every
layer below M1. It changes signal wiring on M1 to M7 and V1 to V6, and leaves
the supply straps, the pins and the outline as they are. M1 changes too,
because the cells' pins are on M1 and each new V1 on a pin brings an M1 pad
that can stand outside the pin (runs/revision-1.rst).

================================  ===============================================
Spares                            Use
================================  ===============================================
28 grid groups (7 by 4), 24       a fix anywhere in the datapath: every standard-
cells and a tie pair each         cell site lies within 30 um of a group
Bank cluster, 108 cells and 14    configuration and status changes beside the
tie pairs                         register bank's strobe and active gates
Revision ties, 8 pairs            the ID register's revision byte
================================  ===============================================

A change is made as follows:

1. Find the patch, the changed flops and the logic that feeds them. Release
   2.1's patch finder (``scripts/eco_patch.py`` at commit e5102bd) does this on
   the final netlist and the resynthesized RTL.
2. Give each new gate the nearest free spare of its kind, and each new flop a
   spare flop. A spare flop is already a sink of a gated clock and a link of a
   scan chain, so only its D input moves off the tie. Configuration and status
   flops come from the bank cluster, whose gates include reset in their
   enables. A flop that must load on an event the bank's gates do not open for
   takes it into a gate's enable through a spare OR3.
3. Cut each used spare input from its tie and wire it to the new logic. Inputs
   of logic that the change leaves without a driver are tied to the nearest
   group's TIELO or TIEHI output, so that nothing floats.
4. Route the changed nets, extract, and check that hold at FF
   stays at least 10 ps on every changed path. A metal-only change cannot add a
   hold buffer, so a short path takes a spare BUF or a longer route.
5. Sign the result off with a frozen table whose start is release 3.0's final
   database and whose keep list holds ``base_layers``, ``ports``, ``pins``,
   ``pin_order`` and ``outline``, and with sign-off's equivalence check against
   the resynthesized RTL. ``scripts/mask_diff.py`` compares the two GDS files
   layer by layer and fails if a layer below M1 differs. Release 3.1 also kept
   the clock tree and the layers V5 to M7, routed its nets on M2 to M5 only,
   and started from release 3.0's database as released, checked by its sums.

A change of the ID revision moves each changed bit's net from the revision
tie's output to its abutted opposite's (physical design document, Revision ties).
``make revision-trial REVISION=0xNN`` does this on the final database with
``flow/revision.tcl``, routes only those nets, and runs the frozen, layout,
deck and timing items of sign-off (``signoff/lfr_revision.toml``) and the mask
comparison on the result. The register map and reset values stay unless the
change is to them.

Views
=====

=====================  ============================================================
View                   Contents
=====================  ============================================================
GDS                    the routed block, cells kept as instances
LEF                    abstract with signal pins on M4 and M5, supply pins on M7,
                       and M1 to M7 blocked over the whole die
Liberty                timing models at the slow (SS) and fast (FF) corners, each
                       written in a session with one corner loaded
Netlist                the final Verilog netlist with scan chains
SPEF                   parasitics extracted from the routed block
SDC                    constraints by mode (func, shift)
=====================  ============================================================

The Liberty models are written from the functional constraints with the port
drivers and output loads left out. Every arc therefore starts at the block's pin
and holds none of the chip's driver, which the chip's own timing adds. The data
inputs are modelled with a slew of 22 ps at SS and 11 ps at FF (BUFx2_ASAP7_75t_L
into about 3 fF), and the clock pins with an ideal edge. Setup and hold arcs are
single values, and each clock-to-output arc is a table over the load on the
pin. The models list VDD and VSS as inputs without arcs, and scan_en has no
arcs, because both modes hold it constant.

The models carry no derate. The block is closed with 5% on cells and nets and
10% on the SRAMs, and that derate is not inside the arcs.

Placement
=========

The pin plan and the supply feed points are written for the R0 orientation.
MY is also allowed. It turns the dataflow around (lf_in and tf_in to the east,
the clock entry to the southeast corner) and keeps the supply feed points,
because the chip's M8 straps are horizontal. MX and R180 are not allowed,
because they move the clock entry and the APB pins to the other long edge and
change the M8 offsets that the IR-drop figure assumes.

The pins sit on the M4 and M5 track grids (offset 0.012 um, pitch 0.048 um). In
R0, the instance origin must lie on a multiple of 0.048 um in x and in y. In MY,
the x origin must lie on an odd multiple of 0.024 um, so that the mirrored M5
pins land on tracks.

Keep standard cells 2.16 um (eight rows) clear of every edge, as the block does
around its own SRAMs. The LEF blocks M1 to M7 over the whole die, so every pin
must be reached from outside the block on M4 or M5.

Pins
====

Die size is 223.776 by 142.56 um. The plan's span is where the pin script may
put each group. The pin placer chooses the slots within that span by wire
length to the cells, and the ports are then dealt to those slots in the order
of ``flow/pin_order.txt``, which is release 1.1's order along each edge. The
used span is where the pins of release 2.0's LEF lie. Die coordinates of the
pin centres:

==========================  =====  =====  ===========================  ========================
Ports                       Edge   Layer  Plan's span (um)             Used span (um)
==========================  =====  =====  ===========================  ========================
clk, rst_n                  south  M5     x 21.04 to 23.04             x 21.372 to 22.956
scan_en, scan_in, scan_out  south  M5     x 23.04 to 74.72             x 23.052 to 74.700
lf_in_*, tf_in_*            west   M4     y 46.32 to 140.40            y 67.020 to 140.268
lf_out_*, pv_out_*          east   M4     y 2.16 to 140.40             y 66.732 to 75.852
apb_*, pclk, presetn        north  M5     x 14.35 to 87.50             x 79.596 to 87.468
VDD, VSS                    top    M7     21 vertical straps each      see Power grid
==========================  =====  =====  ===========================  ========================

The clk pin is 0.12 um wide on M5 at x 21.312 to 21.432 um, as wide as the
trunk wire that meets it.

Clocks and resets
=================

``clk`` enters at the southwest corner, where the decoder's clock spine ends.
``pclk`` enters on the north edge and is asynchronous to clk. Balance the
decoder's clock against the block's insertion delay, which the Liberty models
give as clock tree paths from the pin to the registers (ideal edge
at the pin):

=====  =======  =============  ===========  =============  ===========
Clock  Corner   Rising edge    Rising edge  Falling edge   Falling edge
                earliest (ps)  latest (ps)  earliest (ps)  latest (ps)
=====  =======  =============  ===========  =============  ===========
clk    SS       199.4          275.7        208.5          292.1
clk    FF       137.0          189.3        141.4          198.1
pclk   SS       46.3           64.8         51.9           67.5
pclk   FF       31.6           42.7         31.9           42.1
=====  =======  =============  ===========  =============  ===========

The earliest clk arrivals are the SRAMs' clock pins, which lead the registers
on purpose. Release 1.1's models gave 201.5 to 274.0 ps at SS and 139.0 to
187.7 ps at FF for the rising edge, so release 2.0's latest register arrives
1.7 ps (SS) and 1.6 ps (FF) later, and its earliest SRAM 2.1 and 2.0 ps
earlier.

The clock plan allows 350 ps of insertion and 80 ps of skew on clk. The
project's clock tree check reads 302.3 ps of insertion and 49.8 ps of skew
over the registers at SS with the SPEF (73.3 ps with the SRAMs), driving the
pin through the constraints' BUFx2 rather than an ideal edge, and sign-off
reads 43.6 ps of skew. A slower edge at the pin adds to the insertion, and the
models do not show by how much.

Both resets are synchronous to their own clocks and are timed as data inputs.
They are independent, so no order is required between them.

=========  ======  ===========  ======================================================
Reset      Clock   Minimum low  Path in the block
=========  ======  ===========  ======================================================
rst_n      clk     16 cycles    a pin register, then two distribution registers for
                                each unit, so the units' resets follow rst_n by
                                3 clk cycles. The pin register and its east
                                copy hold the four handshake outputs low from
                                the next cycle on.
presetn    pclk    4 cycles     one pin register in the pclk half of the APB bridge
=========  ======  ===========  ======================================================

During a core reset every APB access ends with pslverr and changes nothing.
Software starts an access that must take effect at least 3 clk cycles after
rst_n has risen. With both resets held together at their minimum lengths, the block comes
out idle, as the interface document states under Resets.

Port timing
===========

Every input is registered in the first rank of flops, and every output leaves
a flop, except the four handshake outputs. lf_in_ready and tf_in_ready leave
through one AND-OR gate of the ready flop, the two front zone flops and the
reset pin register, and lf_out_valid and pv_out_valid through one AND of the
valid flop and the east copy of the reset pin register. The budgets count from the mean clock arrival at the block's
registers, so the decoder times its paths to and from the block against that
arrival. Each budget is the external delay at the pin, with a minimum of 0. The
constraints drive every input with BUFx2_ASAP7_75t_L and load every output with
4 fF.

=============================================  =====  ==========  ===========
Ports                                          Clock  Func (ps)   Shift (ps)
=============================================  =====  ==========  ===========
lf_in_valid, lf_in_data, lf_in_flags,          clk    450         4000
lf_in_ready
tf_in_valid, tf_in_data, tf_in_ready           clk    400         4000
lf_out_valid, lf_out_data, lf_out_tile,        clk    400         4000
lf_out_flags, lf_out_ready
pv_out_valid, pv_out_data, pv_out_chan,        clk    500         4000
pv_out_phase, pv_out_flags, pv_out_ready
rst_n                                          clk    500         4000
apb_psel, apb_penable, apb_pwrite, apb_paddr,  pclk   2000        4000
apb_pwdata, apb_prdata, apb_pready,
apb_pslverr
presetn                                        pclk   500         4000
scan_en, scan_in[14:0], scan_out[14:0]         clk    500         4000
scan_in[15], scan_out[15]                      pclk   500         4000
=============================================  =====  ==========  ===========

The functional clocks are 1.2 GHz (clk, 833 ps) and 200 MHz (pclk). In the
shift mode the tester drives both at 100 MHz.

Scan
====

The block has 16 chains. Each chain is stitched by clock leaf, and its output
is inverted, because the scan flop (SDFHx1_ASAP7_75t_L) has only QN.

======  =====  ==========
Chains  Clock  Flops
======  =====  ==========
0-14    clk    979 or 980 (release 2.1: chain 2 has 980, chain 4 981)
15      pclk   70
======  =====  ==========

scan_en is high for the whole shift and low in the functional mode. The
constraints hold it constant in both modes, so its switching is not timed in
the block. The tester must switch it while no clock edge is due, and let the
block's scan_en buffer tree settle before the next edge.

Power grid
==========

The block's supply pins are vertical M7 straps, 0.544 um wide, in pairs of VDD
and VSS every 10.8 um (21 of each). The chip owns M8 and M9. Its M8 supply
straps run east to west across the block at a pitch of 24 um for each net
(VDD and VSS alternate every 12 um), and connect to the block's M7 straps where
they cross. The block assumes the VDD straps at y = 6 + 24k um and the VSS
straps at y = 18 + 24k um from the die's south edge, which gives 126 feed
points on each net. Each of the four instances must be placed so that the
chip's straps keep these offsets.

The specification's IR-drop limit is 2% on each rail, counted from the chip's
supply to the cells, and the chip grid and the block share it. With feed points
at the M8 crossings the block's own drop is 1.12% on VDD (7.9 mV) and 1.26%
on VSS (8.8 mV), which leaves 0.74% for the chip's M8 and M9 down to the
crossings.

The SRAMs are counted at 2.0 mW for each 256x64 and 1.2 mW for each 128x64
(four and three of them, 11.6 mW in all) in the IR-drop analysis, because their
Liberty views carry no usable power.

Timing at the chip
==================

The chip must time the block flat, with the block's netlist and SPEF, in these
cases:

* Hold at the block's boundary. Flat timing reads hold inside a block a few
  ps worse than the block alone, so 5 ps of hold are kept for the chip. The
  ECO repairs hold to 15 ps on its own extraction, and sign-off reads +8.4 ps
  at FF and +22.1 ps at SS, both on ``scan_in[6]`` to an SI pin. That path
  depends on the chip's scan input timing, which the block's 0 ps minimum
  input delay covers. Every other hold path at FF reads 14.1 ps or more on
  the ECO's extraction.
* Hold into the chip from the block's outputs. A clock-to-output arc holds only
  the latest arrival, so it is optimistic for hold.
* Setup from the block's outputs. At 4 fF the clock-to-output arcs read 1.0 to
  4.4 ps early at SS and 0.7 to 2.3 ps early at FF, because the model counts
  the output buffer's load without the block's own pin wire.
* Any check that needs the block's derates, which the models leave out.

For the chip's other paths, and for planning, the models are enough.

View check
==========

``scripts/check_views.py`` compares the views with the pin plan and with the
routed block's own timing. It fails on any finding and on anything it cannot
read or run.

* Every LEF pin must lie on its edge from the pin script, on the layer of that
  edge (M4 west and east, M5 north and south) and within the span of the pin
  plan. The supply pins must be vertical straps on M7. The LEF and both
  Liberty models must list the same ports.
* For 10 inputs and 10 outputs across the interfaces, both edges, OpenSTA on
  the routed netlist with its SPEF must give the same setup, hold and
  clock-to-output values as the Liberty, at the models' input slews and a 4 fF
  load. So must the earliest and latest insertion delay of clk and pclk. The
  tolerance is 1 ps for setup, hold and insertion, and 5 ps for
  clock-to-output, which the model counts a few ps early (see Timing at the
  chip).

On the views of release 2.0:

===========  ===========  ======================================================
Part         Result       Figures
===========  ===========  ======================================================
LEF          pass         306 signal pins: 92 west and 96 east on M4, 83 north
                          and 35 south on M5; 21 VDD and 21 VSS straps on M7
Setup, hold  pass         80 arcs at SS and FF, every difference under 0.01 ps
Insertion    pass         16 figures at SS and FF, every difference under 0.01 ps
Clock to     pass         40 arcs, 1.01 to 4.44 ps early at SS and 0.65 to
output                    2.34 ps early at FF
===========  ===========  ======================================================

The check's bad-input test (a pin on the wrong edge, a pin on the wrong layer,
an arc 5 ps late and a missing LEF) caught all four. The views' sizes and
SHA-256 sums are listed in runs/release-2.0.rst.

The check compares no arc at another input slew or another load, and takes
the pin spans from its own copy of the pin plan's rules.

Flow control
============

The block needs no software sequence beyond the register programming in the
interface document: write the configuration, write CTRL.START, send the maps
and LF coefficients in the documented order. The next frame's configuration can
be written while the current frame runs, and its START waits until the current
frame has left the block.
