==============================
rakaia-lfr physical design
==============================

``lfr`` is laid out as one flat ASAP7 block with seven SRAM macros, closed at
1.0 GHz at the slow corner. The flow in ``flow/`` takes the RTL through
synthesis, floorplan, power grid, scan, placement, clock tree, routing and the
final views. It is a
sequence of Yosys and OpenROAD scripts that ``make`` runs from the project's
root, with all settings in ``flow/config.mk``. The ASAP7 kit is read where it
lies, and its Liberty files are unpacked into ``build/lfr/lib`` at run time.


Flow
====

Each stage starts from the database of the stage before it and saves its own
in ``build/lfr``:

=========  ========================  ==============  ===========================================
Stage      Script                    Saves           Work
=========  ========================  ==============  ===========================================
synth      ``flow/synth.tcl``        ``synth.v``     elaboration, mapping, cell count by unit
floorplan  ``flow/floorplan.tcl``    floorplan.odb   core size, rows, tracks, routing layers
macros     ``flow/macros.tcl``       macros.odb      SRAM placement and keep-outs
pins       ``flow/pins.tcl``         pins.odb        port placement
pdn        ``flow/pdn.tcl``          pdn.odb         taps, supply nets, grid
scan       ``flow/scan_swap.tcl``    scan.odb        scan flops, floorplan report
spares     ``flow/spares.tcl``       spares.odb      spare cells and revision ties, placed
                                                     and fixed
place      ``flow/place.tcl``        place.odb       placement, repair, reports, picture
gates      ``flow/clone_gates.tcl``  gates.odb       clock gate copies for clusters of flops,
                                                     grid spare flops onto their nearest gate
tree       ``flow/cts.tcl``          tree.odb        clock tree, trunk rule, SRAM clock pins set
                                                     aside
stitch     ``flow/stitch.tcl``       stitch.odb      scan chains by clock leaf, scan_en tree
cts        ``flow/cts_repair.tcl``   cts.odb         SRAM clock pins on the register tree,
                                                     setup and hold repair
groute     ``flow/groute.tcl``       groute.odb      global routing, repair on its parasitics
droute     ``flow/droute.tcl``       droute.odb      detailed routing
eco        ``flow/eco.tcl``,         eco.odb         repair on extracted parasitics, reroute,
           ``flow/eco_finish.tcl``                   markers, slack after the ECO
scan_hold  ``flow/scan_hold.tcl``    scan_hold.odb   hold on the scan_in paths on the final
                                                     wiring, reroute of their nets
final      ``flow/final.tcl``        final.odb       fill, netlist, DEF, extraction, SPEF,
                                                     hold buffers by path class
reference  ``scripts/spare_          synth_spares.v  the reference of sign-off's equivalence
           reference.py``                            check (Spare cells, Equivalence)
gds        ``flow/gds.py``           final.gds       GDS with the platform's layer map, routed
                                                     picture
=========  ========================  ==============  ===========================================

``make views`` writes the hand-off views to ``build/lfr/views``: the GDS, the
abstract LEF, Liberty timing models at the slow and fast corners (each written
in a session of its own, so that one corner's delays never leak into the
other's model), the netlist, the SPEF and both SDC files. ``make signoff``
builds everything from a clean checkout, writes the feed points, runs
``signoff run signoff/lfr.toml --record`` and then the project's own checks
(``scripts/project_checks.sh``).

``make synth``, ``make floorplan`` (through the scan stage), ``make place``,
``make cts``, ``make groute``, ``make route``, ``make eco``, ``make scan_hold``
and ``make gds`` build up to a
stage. A stage is redone only when the content of its inputs
changes. Its stamp in ``build/lfr/stamps`` holds the md5 of its scripts, of the
database or netlist it starts from, and the values of its settings, and the
stamp is rewritten only when that content differs. A stage whose output is
byte for byte the same therefore stops the rebuild there. ``make early`` builds
the placed database that sign-off's early check reads and runs the floorplan
check. ``make clean`` removes ``build/lfr`` and the picture.

Stage times and logs go to ``build/lfr/reports/stage_times.txt`` and
``build/lfr/logs``.

Exact rebuild
-------------

The next metal-only change needs the base's masks, so the flow must rebuild a
release byte for byte. Every build tool (Yosys, OpenROAD and KLayout) runs
under ``taskset`` on exactly ``THREADS`` cores, because the tree stage's
repair followed the cores that its threads got (runs/repeat-1.0.rst). The core
set is ``CORES``, by default the first ``THREADS`` cores that make may use,
and make stops when it names another number of cores. Each line of
stage_times.txt gives the core set of its stage. optimize_mirroring is left
out of the place and cts stages, since its order among nets of equal
wirelength follows the heap (runs/release-3.1.rst), and flow/gds.py writes the
GDS without time stamps. ``make cts-repeat`` runs the cts stage again from the
same stitch.odb on the next ``THREADS`` cores and on ``REPEAT_CORE_COUNT``
cores at ``THREADS`` threads, and compares each cts.odb with the flow's.

Port cells
----------

Every data port is registered at the edge. Before global placement, the place
stage puts each flop that a signal pin drives, and each flop that drives a
signal pin together with the inverter between them and the gate that drives
its D pin alone (its load mux), at the pin, and holds them FIRM through global
placement so that the logic behind them is drawn toward the edge. Legalization
then spreads them along the edge. The scan ports, clocks and resets are left
out (``PORT_FLOP_EXCLUDE``), since the chain heads and tails stay where
stitching puts them. flow/paths.tcl reports the distance from each output pin
to the flop behind it at every stage. In closure-1 every output flop was within
6.7 um of its pin at placement, where the trial grade-1 had lf_out_data flops up
to 90 um in.


Libraries and corners
=====================

The standard cells are LVT, and SLVT is loaded for timing repair after the
clock tree (at most 35% of the cells). Placement keeps SLVT in dont_use, and
no RVT library is read.

======  ===============================  ==========================
Corner  Standard cells                   SRAMs
======  ===============================  ==========================
slow    SS, LVT and SLVT                 typical view, 10% derate
fast    FF, LVT and SLVT                 typical view, 10% derate
======  ===============================  ==========================

Wire parasitics before routing use the kit's per-layer RC values for signal
nets. Clock nets are estimated on M6 (11.9 ohm/um), where the tree is routed,
because the kit's default clock estimate of 51 ohm/um would size the tree for a
wire it will not have.


Synthesis
=========

Yosys reads every ``rtl/*.sv`` with ``read_slang`` and keeps the hierarchy
until the flops are mapped. The design is then flattened before ABC maps the
logic, because a constant at the ports of a unit (a Booth correction term, a
sign extension, an unused operand bit) reaches the unit's logic only across the
hierarchy. ABC maps the whole flat module in one run. Assertions are left out.

* Multipliers are Booth encoded, and each one is listed with its operand widths
  in ``synth_multipliers.txt``.
* No adder map is used, so no FAx1 or HAxp5 cell appears. Carry chains get a
  Kogge-Stone prefix.
* ABC maps for delay with a target of 600 ps, leaving the rest of the 715 ps
  logic and wire budget to wires and placement.
* Every flop is mapped to DFFHQNx1_ASAP7_75t_L, whose scan twin is
  SDFHx1_ASAP7_75t_L. DFFHQx4 and every other flop without a twin are in
  dont_use.
* The clock gates are instances of ICGx1_ASAP7_75t_L in ``lfr_clock_gate`` and
  pass through unchanged.
* Flops are named after the register they hold, with the suffix ``_reg``.
  They are library cells before the design is flattened, so no two of them are
  merged, and replicated registers stay apart.

``synth_cells.txt`` gives the cells and area by unit and by top-level
instance. Flops, clock gate cells and SRAM macros count in their own instance.
Every other cell is shared out by the instance's part of the generic gates just
before mapping, so these figures are estimates, while the total is exact.

``synth_constants.txt`` counts the cell inputs of ``synth.v`` that are tied low
or high, with the cells that have one or only such inputs, and lists the
remaining ones by cell, pin and register. In release 1.0, which mapped each
unit on its own, 5,674 inputs on 3,785 cells were tied. Mapped flat, the
netlist keeps two kinds:

* D inputs of registers that hold a constant bit, such as five ``carry_q`` bits
  and one ``sum_q`` bit of each MAC lane. The registers are kept, since flop
  names and count follow the RTL.
* The buffers of ``scan_out``, which is tied low until the chains are stitched
  after placement.


Floorplan
=========

Core size
---------

The core is sized so that cells, their scan growth, the SRAMs and the spare
cells fill 54.0 to 54.5% of it, and the die is 1.600 to 1 (within 0.005) with
the long side east to west. The cell area counts each flop at the size of its
scan twin, because the swap happens after the core is sized. The spare area
comes from ``spare_area`` in ``flow/spare_plan.tcl``, which depends on the core
through the spare grid. The floorplan stage therefore sizes the core, asks the
spare plan for its area at that size and sizes it again, until the outline
holds still. The floorplan check fails when the report names any other
source of the spare area.

The height steps by single rows (0.27 um) and the width by 0.432 um, which is
a whole number of site widths (0.054 um) and M5 pitches (0.048 um). Starting
from a core too large for 54%, the stage takes off one row at a time, with the
column count nearest the ratio, and keeps the first core whose die ratio and
utilization both lie in range. Since 0.432 um is 1.6 row heights, one more
row and one more column keep the die at exactly 1.600, so the search settles
on the core nearest 54% from above. The derivation goes to ``floorplan.txt`` and
``outline.json`` in ``build/lfr/reports``. ``CORE_SIZE`` is left empty while
the netlist and the spare plan still change. Once the release's netlist is
frozen it takes the derived core, so that a later netlist cannot move the
outline, and the floorplan check then also holds the core to it.

The outline of run outline-2 (release 3.0's netlist with the spare plan):

==========================================  ====================
Item                                        Value
==========================================  ====================
Cells after synthesis                       11,220.4 um2
Scan flop growth (14,762 flops x 0.0729)    1,076.1 um2
SRAMs (3 x 16.72 x 21.6 + 4 x 16.72 x 42)   3,892.4 um2
Spare cells                                 106.2 um2
Total                                       16,295.1 um2
Core, 505 rows by 511 columns               220.752 x 136.35 um
Die, with a 2.16 um margin                  225.072 x 140.67 um
Die ratio                                   1.6000
Die area                                    31,660.9 um2
Utilization at floorplan                    54.14%
==========================================  ====================

One row fewer gives 54.35% and one more 53.93%. With taps and end caps
(102.7 um2) and without the spares, which are added after the scan stage, the
database stands at 54.13% after the scan swap. Release 2.0 used a core of
219.456 x 138.24 um (die 223.776 x 142.56 um, ratio 1.570, 31,901.5 um2), and
releases 1.0 and 1.1 a core of 229.824 x 144.72 um (34,896.8 um2). The
planned 7,000 um2 of cells would have given a core of about 180 by 112 um, the
reference core of the zones.

Zones
-----

The zones are defined on a 180 by 112 um reference core and scale with the real
one, by 1.2264 in x and 1.2174 in y. Core coordinates:

===========  ===========  =============  =========================================
Zone         Reference    This core      Contents
===========  ===========  =============  =========================================
West         x 0 to 35    x 0 to 42.92   lf_in and tf_in pins, tile map SRAM,
                                         ingress, dequantizer, chroma from luma,
                                         sequencer
Centre west  x 35 to 75   x 42.92 to     smoothing SRAMs, smoothing datapath and
                          91.98          seam registers
North        x 10 to 70,  x 12.26 to     APB pins, bridge and registers
             top 20 um    85.85, top
                          24.35 um
East         x 75 to 180  x 91.98 to     upsampler SRAMs, windows, lanes and adder
                          220.752        tree, lf_out and pv_out pins
===========  ===========  =============  =========================================

The north zone lies over the top of the west and centre west zones and takes
precedence there. Placed cell density in each zone must stay at or below 65%
of its free row area. After placement in run outline-2, which has no spare
cells yet, the zones stand at 48.9% (west), 50.4% (centre west), 47.7%
(north) and 50.9% (east), and the utilization at 54.8%.

SRAMs
-----

Every fakeram macro has its signal pins on the west edge in R0, on M4, so MY
turns them east. The macros are found by master and instance name, and placed
as follows (core coordinates of the lower left corner):

================================  ===============  ============  ======  =========
Instance                          Master           Place (um)    Orient  Pins face
================================  ===============  ============  ======  =========
u_front.u_tilemap.u_ram.u_macro   fakeram_256x64   0, 0          MY      east
u_front.u_smooth.u_ram_x.u_macro  fakeram7_128x64  75.26, 0      R0      west
u_front.u_smooth.u_ram_y.u_macro  fakeram7_128x64  75.26, 23.76  R0      west
u_front.u_smooth.u_ram_b.u_macro  fakeram7_128x64  75.26, 47.52  R0      west
u_upsample.u_ram_x.u_macro        fakeram_256x64   91.98, 0      MY      east
u_upsample.u_ram_y.u_macro        fakeram_256x64   124.9, 0      R0      west
u_upsample.u_ram_b.u_macro        fakeram_256x64   141.62, 0     MY      east
================================  ===============  ============  ======  =========

The smoothing column stands against the east boundary of its zone, so its
east side abuts upsampler x. The south row of 256x64 macros is 158.34 um long
and the smoothing column 69.12 um tall. The three pin channels are:

=========================================  ==========================  =========
Channel                                    Between                     Width
=========================================  ==========================  =========
Tile map and smoothing column, face to     x 16.72 to 75.26            58.54 um
face
Upsampler x and y, face to face            x 108.70 to 124.90          16.20 um
Upsampler b and the east core edge         x 158.34 to 220.752         62.41 um
=========================================  ==========================  =========

Every channel must be at least 15 um wide. Upsampler y and b stand back to
back. The sides without pins either lie on the core edge, abut another macro,
or carry a hard placement blockage 2.16 um deep along the part left open. These
are the north sides of all macros and the east side of the smoothing column
above upsampler x. The rows end 2.16 um from every macro, which keeps cells off
the pin edges too.

Pin plan
--------

Ports are on M4 on the west and east edges and on M5 on the north and south
edges. Die coordinates:

================================  =====  =======================================
Ports                             Edge   Span
================================  =====  =======================================
clk, rst_n                        south  x 21.04 to 23.04, beside the tile map
scan_en, scan_in, scan_out        south  x 23.04 to 75.26, west of the column
lf_in_*, tf_in_*                  west   y 46.32 to 138.51, above the tile map
lf_out_*, pv_out_*                east   y 2.16 to 138.51
apb_*, pclk, presetn              north  x 14.42 to 88.01, the north zone
================================  =====  =======================================

Each span follows from the macros and zones above, so the spans move with the
outline while every port keeps its edge. The clk pin is 0.12 um wide, as wide
as the trunk's M5 wire, and centred on the first M5 track at least 0.3 um past
the start of its span (x 21.37). The placer chooses the slots within each
span, and the ports are then dealt to them in the order of
``flow/pin_order.txt``, release 1.1's order from the south or west end, since
the chip routes to them in that order. Neighbouring ports on an edge stand at
least two tracks (0.096 um) apart.

Routing layers
--------------

Signal nets may use M1 to M7 and clock nets above the gates M6 and M7. The router is given M2
to M7 for signals, because M1 carries the cells' pins and rails. Nothing is
routed or drawn above M7, which belongs to the chip.


Power grid
==========

=====  =====================  =========  =========  ========  ======================
Layer  Use                    Width      Pitch      Offset    Connects to
=====  =====================  =========  =========  ========  ======================
M1     rails on every row     0.018 um   0.54 um    0         M2
M2     rails on every row     0.018 um   0.54 um    0         M5
M4     SRAM supply pins       macro's    macro's              M5
M5     vertical straps        0.12 um    5.4 um     0.3 um    M6
M6     horizontal straps      0.288 um   5.4 um     0.513 um  M7
M7     vertical block pins    0.544 um   10.8 um    1.0 um    chip M8
=====  =====================  =========  =========  ========  ======================

Each strap layer carries VDD and VSS in alternation. The M6 to M7 vias use a
cut pitch of 0.34 by 0.08 um, since pdngen's default arrays break the V6 cut
spacing. The M5 straps run over the SRAMs and meet their M4 supply pins through
a macro grid. Taps (TAPCELL_ASAP7_75t_L) stand 50 um apart in each row and are
staggered by 25 um from one row to the next. Each well, shared by two rows,
therefore has a tap every 25 um, and no cell is more than 12.5 um from one
along either of its wells, against the 30 um that sign-off allows. The same
cell serves as end cap.

Every supply pin must be on its net after each stage that adds cells, and both
nets must pass the grid check.

The chip's M8 straps meet the M7 straps at the feed points in
``signoff/power_sources.toml``, which ``scripts/power_sources.tcl`` writes from
the final database's M7 straps (``make signoff``). The first M7 strap lies
1.0 um from the core's west edge, so release 3.0's core, 220.752 um wide,
holds 21 straps of each net, as release 2.0's did, at the same x positions.
The feed points are therefore release 2.0's, 126 a net (outline-2's grid gives
the file byte for byte).


Clock plan
==========

clk enters on the south edge at x 21.37 um, next to the tile map, and the
registers and SRAMs that it clocks spread over the whole core. The flow builds
the whole clk tree itself, and the tree builder serves only pclk:

======  ==========================================  =================================
Level   Cells                                       Placed at
======  ==========================================  =================================
port    BUFx24, fixed                               the clk pin
top     one centre and four quadrant BUFx24         centroid of the sinks below each
tap     a clone of each zone gate (ICGx5) with      centroid of that zone's sinks in
        sinks in each of sixteen parts              a sixteenth of all zone sinks
        free-running taps (BUFx16f), up to two      centroid of the free-running
        per quadrant, padded with BUFx12f where     sinks nearest that quadrant
        their registers arrive early
branch  BUFx12f, where a tap has more than six      centroid of its leaves
        leaves, one per group of at most six
leaf    BUFx8 for at most ten sinks within a box    centroid of its sinks
        of 40 um half perimeter
gate    about 1,120 bank gates cloned per           centroid of the cluster
        cluster of up to 32 flops, about 80
        cluster buffers for the ungated flops
SRAM    a BUFx6f for each SRAM on its zone's        beside the SRAM's clock pin
        nearest tap
======  ==========================================  =================================

The zone gates stop the front end, and the upsampler with the LF output queue,
while they have no work (design plan, Clocks, resets and gating). They stand at
the taps rather than at the root, so that the free-running registers (the
register file, the bridge's clk side, the reset distribution and the two zone
registers) can hang on taps of their own at the same depth. At idle only the
port buffer, the trunk, the centre and quadrant buffers, the zone gates' clock
pins and the free-running subtrees switch. The zone registers are clocked at
the leaves like any register, and the zone gates at the taps sample them about
150 ps after their own edge, so the enable path has most of a cycle and no
early clock is needed.

The sinks of both zones together are cut at the median across the longer side
of their box, twice for the quadrants and twice more for the sixteen parts, so
that every part carries the same number of sinks. A part whose sinks belong to
both zones gets a clone of each zone gate, each at the centroid of its own
zone's sinks there. Below each tap the sinks are cut at the median again until
a part holds at most ten sinks within 40 um, and each part gets a leaf buffer
at its centroid. A tap with more than six leaves drives them through branch
buffers, which keeps the tap net short. After the leaves are built, each
free-running tap and each zone gate whose registers arrive earlier on average
than the zones' by more than half of 22 ps gets one BUFx12f ahead of it for
every 22 ps. Every register sits exactly one cell below a leaf: gated flops
behind their clone of the gate and ungated flops behind a cluster buffer, so
that gated and free registers balance alike.

Leaf and branch sizes
---------------------

The sizes follow from the loads. A leaf drives at most ten bank gates
(2.2 fF at CLK each) and about 50 um of wire at 0.17 fF/um, about 30 fF in
all. A branch drives at most six leaf inputs (0.85 fF each) and about 80 um of
wire, about 19 fF. The slow SLVT tables give, at 40 ps input slew:

========  ======  ==========  ==========  ===================
Cell      Load    Delay (ps)  Slew (ps)   Energy a rise (fJ)
========  ======  ==========  ==========  ===================
BUFx6f    30 fF   40.2        55.6        0.68
BUFx8     30 fF   43.7        47.0        0.95
BUFx12f   30 fF   30.0        33.4        1.38
BUFx24    30 fF   33.5        28.0        3.53
BUFx12f   15 fF   24.0        20.3        1.43
========  ======  ==========  ==========  ===================

BUFx8 is the smallest leaf that keeps the slow-corner slew well under the
60 ps clock slew limit at the full leaf load, and it switches about a quarter
of the energy of the BUFx24 that the tree builder chose for the same leaves
in release 1.0. Its input (0.85 fF) is also the lightest of the four, which
keeps the tap and branch nets light. Branches are BUFx12f because they add
a level to the larger taps, and their short delay keeps those taps close to
the others. Clock buffers and gates are SLVT: the LVT leaves would save little
leakage, which is a small share of clock power here, and cost about 10 ps a
level.

SRAM clocks
-----------

Each SRAM is clocked through a BUFx6f beside its clock pin, fed from the
nearest tap of its own zone, so that its 25 fF pin loads no register cluster.
The SRAM therefore sees its edge a leaf buffer and a bank gate ahead of the
registers that drive its inputs. That lead covers most of the SRAM's 50 ps
input hold, which in release 1.0 took about 1,800 hold buffers, because the
SRAMs then hung one buffer below a leaf and were clocked after their
registers. The SRAM inputs have several hundred ps of setup to spare, and the
read data leaves earlier by the same lead. The project's clock check therefore
takes skew over the registers, and lists the SRAM clock pins apart with their
arrival. Their paths are timed by sign-off like any other.

Clock nets above the gates are routed on M6 and M7 (the global router holds
its clock layer range to nets that drive no register), and the nets from the
port to the quadrants get double width and spacing. The gated nets to the flops
route on the signal layers. Wire estimates before routing therefore take M6
(11.9 ohm/um, 0.176 fF/um) for clock nets.

Insertion budget
----------------

The budget follows the latest path of the tree at SS, with one stage a level
of about 25 to 45 ps depending on its wire:

================================================  ========
Item                                              ps
================================================  ========
clk pin and port buffer                           35
repeater on the 170 um trunk to the centre        35
centre and quadrant buffers with their wire       100
zone gate at the tap                              25
branch buffer where there is one, leaf buffer     70
clock gate or cluster buffer, wire to the flop    40
Total                                             305
Limit                                             350
================================================  ========

The 45 ps left covers the hold buffers and resizing of the later stages and the
difference between estimated and extracted wire, both measured below.

Clock tree as built
-------------------

In route-11, the closure run of release 2.0, the tree stage built 172 leaves
and 38 branches below the taps, and put 10 padding buffers ahead of 6 of the
25 taps. The trunk from the port buffer to the centre buffer is about 168 um
long, against 176 um in release 1.1. The cts stage hung each SRAM clock buffer
4.5 to 27.8 um from its tap. Insertion and skew are measured by
``scripts/clock_tree.tcl`` at SS with placement parasitics, and the slacks are
those of the stage reports (worst corner, 5% derates):

======  ==========================  ==================  ==================
Stage   Figure                      Release 1.1         Route-11
======  ==========================  ==================  ==================
tree    insertion                   325.1 ps            330.5 ps
tree    skew over the registers     52.6 ps             66.7 ps
cts     insertion                   325.5 ps            330.2 ps
cts     skew over the registers     53.2 ps             61.7 ps
cts     skew with the SRAMs         81.1 ps             90.5 ps
cts     SRAM clock pins             244.4 to 269.1 ps   239.7 to 266.6 ps
cts     worst setup, hold slack     14.2 ps, 8.9 ps     21.1 ps, 9.3 ps
groute  insertion, skew             not measured        330.9 ps, 62.1 ps
groute  worst setup, hold slack     19.4 ps, 10.2 ps    20.9 ps, 10.2 ps
======  ==========================  ==================  ==================

Insertion rose by about 5 ps although the trunk is about 8 um shorter, and
the register skew is 8 to 14 ps wider than release 1.1's before routing. The
denser zones give each tap more load within its part of the core. Routed and
extracted, route-11's tree reads 302.3 ps of insertion and 49.8 ps of skew
over the registers at SS (73.3 ps with the SRAMs), against release 1.1's
300.5 ps and 47.1 ps, within the 350 ps and 80 ps limits. Sign-off reads
43.6 ps of skew and 24.5 ps of port skew. Release 2.0 is byte for byte
route-11 from its tree on.

On release 1.0's placed database, the flow's own leaves (tree-4) gave 330.7 ps
of insertion and 59.4 ps of skew at the tree stage, where the tree builder's
levels below the taps gave 332.4 ps and 51.1 ps, with the clock buffers'
power at SS falling from 5.24 to 2.22 mW. After stitching and repair (cts
stage, with the SRAMs on the taps) the registers spread over 60.7 ps and
the latest stands at 331.5 ps.

Routed and extracted, release 1.1's tree read 300.5 ps of insertion and
47.1 ps of skew over the registers at SS (69.3 ps with the SRAMs, whose clock
pins arrived at 231.2 to 249.2 ps), against release 1.0's 313.5 ps and
51.7 ps, and sign-off read 43.6 ps of skew and 22.6 ps of port skew.

Before release 1.1, measured by ``scripts/clock_tree.tcl`` at SS over the
14,910 registers with placement parasitics, the tree of the flow reached 306.5 ps of insertion delay
and 46.5 ps of skew at the tree stage, against 380.3 ps and 63.5 ps for the tree
builder's own tree from the port (runs tree-2 and tree-3). After scan stitching
and timing repair, with the SRAM clock pins on the tree, the same tree without
the tap merge measured 325.7 ps and 50.2 ps (cts-3).

For the same tree the margin between the tree stage and the routed block was
small. In route-2 the tree stage read 300.2 ps and 39.4 ps with placement
parasitics, and the routed block with its extracted SPEF 297.5 ps and 48.4 ps,
so the M6 estimate holds insertion within a few ps and skew grows by about
9 ps through stitching, repair and routing. Route-2's tree gated only at its
leaves, which cost idle power (power document, Where the power goes).

Scan flops
==========

Before placement, every DFFHQNx1_ASAP7_75t_L is rebuilt as SDFHx1_ASAP7_75t_L
under the same name, with its CLK, D and QN nets. SE goes to scan_en. Until the
chains are stitched, SI takes the flop's own QN. Because the scan flop has only
QN, every chain inverts at each stage, as the interface document states for
scan_out. The stage stops if any flop other than a clock gate is left without
its scan twin.

Scan chains
-----------

The chains are stitched after the clock tree, so that each chain can follow
the clock leaves. Flops that share a leaf net are stitched one after another,
and the hold check from one flop to the next then sees almost no skew. With
chains ordered by location alone, 9,893 endpoints missed hold after the tree
(worst -123 ps, mostly at SI pins). Ordered by leaf, 2,585 did.

=========  ========  ==========  ===============================================
Chains     Clock     Flops       Order
=========  ========  ==========  ===============================================
0 to 14    clk       979 or 980  leaf groups sorted west to east and cut into
                                 slabs of equal length
15         pclk      70          the bridge and register flops of pclk
=========  ========  ==========  ===============================================

Within its slab, a chain starts at the south end, runs north along the west
half and returns south along the east half, so that both of its ends lie near
the scan ports. The two stages of each synchronizer stay together, first stage
ahead of the second, so no chain ends on a first stage and a first stage feeds
only the stage after it. The RTL ties scan_out low. Stitching moves each
scan_out port buffer onto the last flop of its chain and removes the tie cell,
and scan_in ports get buffers. ``build/lfr/scan_chains.tsv`` lists every
chain, position, instance and clock, and ``scripts/scan_shift.sh`` shifts a
pattern through the netlist against it.

scan_en is held by case analysis in both modes, so ``repair_design`` leaves a
net under it alone. The stitch stage lifts the case analysis and sets a fanout
limit of 32 while it repairs, which gives scan_en a buffer tree in place of one
net with 15,206 pins.


Spare cells
===========

The block carries spare cells so that a later functional change can be made on
the metal layers alone. They are added by ``flow/spares.tcl`` between the scan
and place stages, placed by the script on free sites and fixed there before
global placement, which treats them as obstacles. Their kinds and counts are
kept in ``flow/spare_plan.tcl``, whose ``spare_area`` gives the area of every
cell the stage adds for a given core, so that floorplan sizing can count them.
Every spare instance is named ``spare_*``.

=====================  ==============================================  ==========
Place                  Contents                                        Cells
=====================  ==============================================  ==========
Grid groups (7 by 4)   2 scan flops, 3 NAND2, 3 NOR2, 3 INV, 2 AND3,   24 and 2
                       2 OA21, 2 OA22, 2 AOI22, 2 XOR2, 3 BUF (NAND2,  ties each
                       NOR2, INV and BUF in mixed drives)
Bank cluster           4 scan flops on the strobe gate, 4 on the       108 and 28
                       active gate, 22 OA222, 13 OA22, 11 OA21, 11     ties
                       AND5, 9 AND4, 6 AND3, 6 NAND2, 6 NOR2, 6 INV,
                       4 BUF, 2 OAI21, 2 OA211, 2 OR3
Revision ties          one tie of the opposite value beside each of    8
                       the eight revision ties
=====================  ==============================================  ==========

All spares are LVT cells. The bank cluster holds at least twice the kinds that
release 2.1's change needed within 30 um of the register bank's strobe and
active gates (three flops, 12 OA222, 7 OA22, 6 OA21, 6 AND5, 5 AND4, 3 AND3, 3
NAND2, 3 NOR2, 3 INV and one each of OAI21, OA211 and OR3).

Grid and distance rule
----------------------

Every standard-cell site must lie within 30 um of a group's centre, taken as
the centre of the bounding box of the group's cells and ties, site to centre
in a straight line. The grid is laid out for 25 um, so that a group moved off a
macro still reaches. It has as many columns and rows as the core needs at a
pitch of at most 35.36 um (25 um times the square root of two), and each group
starts at the centre of its grid cell. A grid point on a macro, its halo or
within two halos of a pin edge moves to the nearest free stretch of row. The
channel between upsampler x and y is left open to spares for this reason, since
it is 42 um deep and only a group inside it reaches its south end. Cells are
placed around the centre, nearest first, each with one free site on its east
side for pin access. Bank cells keep two, because a change of release 2.1's size
brings about 50 new nets into the cluster.

The bank cluster is centred at ``SPARE_BANK_AT`` (65.7, 94.1 um on the
reference core), which lies between release 2.0's two copies of the strobe gate
and among its copies of the active gate. The revision ties are placed there
first, then the cluster's ties and cells.

Ties and clocks
---------------

Every gate input and every spare flop's D input is tied low by the group's own
TIELO (the bank cluster has one tie pair for each block of 8 cells, so that no
tie net carries more than about 40 pins and a cut at one pin strands few
others). The
group's TIEHI drives nothing and is there as a constant one for a change. Gate
outputs are left open. A spare flop's SE is on scan_en and its SI is stitched
into a chain like any other flop, so the shift check tests it.

Bank flops are clock sinks of ``u_regs.u_strobe_gate`` and
``u_regs.u_active_gate`` from the spares stage on, and the clock gates stage
puts them in the cluster of a copy of their gate. A grid flop waits on clk until
the clock gates stage, which moves it to the gate of the nearest gated flop in
the clk domain before the gates are cloned, so it joins that flop's cluster and
counts as gated. A spare flop on a gate whose enable has no reset term holds an
unknown value through reset, which is harmless while its output only feeds the
next scan input. Stitching therefore never ends a chain on a spare flop, so that
every scan_out is known after reset, and the spare check fails on a chain that
does. A change that needs a resettable flop takes one from the bank cluster,
whose gates include reset in their enables.

Protection
----------

Spare gates, ties, the revision ties and their opposites, and the nets driven
by ties are marked dont_touch, so ``repair_tie_fanout``, ``repair_design``,
``repair_timing`` and the ECO's slew sizing leave them alone, and they are fixed,
so neither legalization nor the ECO's placement moves them. ``global_connect``
skips dont_touch cells (ODB-0383 warnings), so their supply pins are connected
in the spares stage. Spares keep one free site from a tap on either side, and
the place stage gives spares and revision ties no padding of their own, since
the ties of a revision bit abut.

Spare flops are not marked dont_touch, because the clock gates stage and the
tree move their clock pins, stitching moves SI, and hold repair may put a buffer
in front of SI, and OpenDB refuses to rewire a pin of a dont_touch instance
(ODB-0370). They are held otherwise. The scan flop masters are dont_use, so no
repair can size them, the ECO's slew sizing never sizes a sequential cell, and
the fill only fills gaps.

Equivalence
-----------

Sign-off's equivalence check compares the final netlist with ``files.synth``
register by register. ``synth.v`` has no spare cells, and a grid spare flop on a
gate that stays shut through reset holds an unknown value until the gate first
opens, so no register of ``synth.v`` matches it and the check leaves it
undecided (run base-2: 42 of the 56 grid flops). The reference is therefore
``synth_spares.v``, which ``scripts/spare_reference.py`` writes from ``synth.v``
and the spare cells of the final netlist: each spare as the spares stage makes
it, its inputs on its group's ties, SE on scan_en, SI on its own QN, and a spare
flop's clock on the synthesized netlist's copy of the gate that the clock gates
stage chose. The script stops on a spare pin on any other net. Every other
cell of the reference is ``synth.v``'s, so the check still proves the whole
function against synthesis.

Revision ties
-------------

The ID register's revision byte (0x02) comes from eight tie cells in
``rtl/lfr_revision.sv``, ``u_regs.u_revision.g_bit[N].g_tie.u_tie``, which
synthesis keeps. The spares stage fixes each of them beside the register bank
with a tie of the opposite value (``spare_revision_N``) abutted on its east side
in the same row, and marks both, and the bit's net, dont_touch.

==============  =====  ===================  ===================
Bits            Value  Revision tie         Opposite
==============  =====  ===================  ===================
1               1      TIEHIx1_ASAP7_75t_L  TIELOx1_ASAP7_75t_L
0 and 2 to 7    0      TIELOx1_ASAP7_75t_L  TIEHIx1_ASAP7_75t_L
==============  =====  ===================  ===================

The two output pins (H and L, on M1) stand side by side, 0.16 um apart. A bit is
changed by moving its net from the revision tie's output pin to the opposite
tie's: the V1 that lands the bit's wire, with its M1 pad, moves to the other
pin, and the M2 wire follows. No cell is added, moved or resized.

``flow/revision.tcl`` makes the change on the final database for a revision
given as ``REVISION``. It lifts dont_touch from the pair and the net for the
edit and sets it again, removes the bit's wires, and routes incrementally. A
net that the router changes without an edit and that has a non-default rule
gets the base's wiring back, as in the scan_hold stage. ``make
revision-trial`` then runs sign-off's frozen, placement, routing, grid, DRC,
LVS, corner, parasitic and slack items on the result (``signoff/lfr_revision.toml``,
whose frozen table keeps the base layers, ports, pins, pin order and outline)
and ``scripts/mask_diff.py``, which XORs each drawn layer of the two GDS files
and fails if a layer below M1 differs.

In run revision-1, all eight bits were flipped on base-2's database (0x02 to
0xFD). Every opposite tie's pin was reached with no router marker, the frozen
items passed but one, and timing equalled base-2's. The item that failed froze
M1: each new VIA12 brings an M1 pad, and 9 small M1 shapes (0.0009 um2)
stand outside the pins. Every layer below M1 was unchanged. A metal-only change
of this block therefore changes M1 to M7 (runs/revision-1.rst).

Run revision-2 repeated the flip on release 3.0's final database with the
configuration that keeps the base layers. The router reached every opposite
pin with no marker and changed only ``clk`` unasked (restored). Every frozen,
layout, deck and timing item run passed with timing unchanged, and the mask
comparison found every layer below M1 unchanged, 8 small M1 shapes at the new
VIA12 pads, and changes up to M5 (runs/revision-2.rst).

Results
-------

Run spares-1 built this flow through stitching on the current outline (core
219.456 by 138.24 um, release 2.1's netlist with the spares).

===============================================  ==================================
Figure                                           spares-1
===============================================  ==================================
Spare cells                                      854 (1.04% of 81,746 cells at
                                                 stitching, taps not counted)
Spare area                                       106.17 um2 (0.81% of 13,035.7 um2)
Grid groups moved off a macro or pin edge        5, by 4.8 to 23.1 um
Largest distance from a site to a group centre   23.33 um
Bank cluster centre (die)                        82.3, 118.3 um
Bank cell to the nearest strobe gate copy        10.13 um at most
Bank cell to the nearest active gate copy        5.38 um at most
Spare flops gated and stitched                   64 of 64 (4 on a strobe gate copy,
                                                 4 on an active gate copy)
Core chains                                      983 or 984 flops
Gated flop share                                 99.87% (14,807 of 14,826)
Placement: worst setup slack, TNS, utilization   34.3 ps, 0 ps, 54.7%
===============================================  ==================================

The same run went on through the cts and groute stages. No spare or revision
tie changed master, place or orientation there, and the check passed on the
groute database, where the worst setup and hold slack read 10.0 ps and 9.5 ps.
Detailed routing and the later stages were not run.

The closure run base-2 built the spares on release 3.0's outline, with one tie
pair for every 8 bank cells and two free sites between bank cells. On its final
database the spare check read 872 spare cells (1.05% of 83,056 cells) and
106.96 um2 (0.81% of the cell area), 23.19 um as the largest distance from a
site to a group centre, and the bank cluster within 5.96 um of a strobe gate
copy and 5.38 um of an active gate copy. All 64 spare flops were gated and
stitched, and no chain ended on one (runs/base-2.rst).

The gate copies counted are those that clock register flops, not the copy that
the cloning may give the spare flops alone. The plan asks for about 1.5% of the
area as well as 1% of the cells. With about 24 cells a group in the kinds
listed above, mostly single and double drives, the spares come to 0.81% of the
area, so that part of the plan is not met. Reaching it would take twice the
cells or larger drives throughout.

Spare check
-----------

``scripts/check_spares.py`` reads a placed DEF and the chain table and fails
when any of these rules is broken:

=====================================================  =====================================
Rule                                                   Judged on
=====================================================  =====================================
Grid groups as many as the plan gives for the core,    names, masters and counts
each complete by kind and master
Every spare fixed                                      placement status
Inputs on the group's own TIELO, gate outputs open     nets
Every site within 30 um of a group centre              rows and group boxes
Bank cluster complete and covering release 2.1's       names and counts
kinds, with its ties
Every bank cell within 30 um of a copy of the strobe   centres, copies that clock register
gate and of the active gate                            flops
Every spare flop clocked by a clock gate, at least 3   nets
on copies of each bank gate, stitched and in the
chain table
Each revision tie fixed, abutted to an opposite tie    placement and masters
in its row, its opposite's output open
=====================================================  =====================================

It also reports the spares by kind and place, and their count and area as a
share of the design's cells without fill and taps. ``make check-spares`` runs
it on the stitched placement and ``scripts/project_checks.sh`` on the final
DEF. ``tests/spares/run_bad.sh`` runs it on a small case cut from a stitched
DEF by ``tests/spares/make_case.py`` (``tests/spares/case.def``), which must
pass, and on copies of it with one grid group removed, eleven bank OA222
removed, and one opposite tie moved a site away, which must each fail on their
rule.


Placement
=========

Global placement is timing driven at the target density of 0.60, with one
site of padding on each side of every cell. Then the ports get buffers
(BUFx2_ASAP7_75t_L, and scan_en by hand because it is under case analysis),
``repair_design`` fixes slew, capacitance and long wires, and the cells are
legalized. Timing is reported at the slow corner with the 5%
derates and the pre-tree uncertainty. ``build/lfr/reports/place.txt`` gives
WNS, TNS, utilization, cell count, the area and density of each zone and the
worst paths. ``runs/lfr_placed.png`` shows cells, SRAMs, blockages and the M7
straps.


Routing
=======

Global routing runs on M2 to M7 for signals and M6 to M7 for clocks, with
resources cut by 65% on M2, 50% on M3, 30% on M4, 15% on M5 and 10% on M6 and
M7. The cuts leave room for pin access and send long nets to the upper layers,
since detailed routing spends most of its time on a crowded M2. The overflow
that is left after the first pass lies on clock nets with a wide rule, and
the router takes a rule off such a net only between rounds of extra passes, so
the rounds are kept to three passes each. The tree builder's own rules on the
short root nets below the taps are removed before routing, and every cell on a
trunk net is held in place. A net whose rule the router has dropped still
carries it in the database, and an incremental route that rips it up stops
with negative edge usage (GRT-0228), which route-5 hit twice before these
changes. Slew, setup and hold are then repaired on the
global-route parasitics, with margins of 10 ps each and SLVT allowed, and the
changed nets are routed again. Detailed routing follows on the same layers.
ASAP7's technology LEF has no antenna rules, so no antenna repair is made.

The ECO stage then extracts the routed wires, repairs setup and hold at SS and
FF on those parasitics with a hold target of 14 ps, legalizes only the
new and resized cells and routes their nets again. The extraction runs in a
session of its own, because it replaces the wires of the database it reads.
The target and the scan_in paths, which the scan_hold stage repairs again
after this reroute, are covered under Hold after the last wiring change.

Ahead of the timing repair the ECO reads the slew at every load on its
extraction, because repair_design judges a net by its driver's slew on a wire
load model here. Each driver of a load within 5% of the limit is sized to the
next drive of its own cell and Vt that the flow may use, one step a round for
up to six rounds. A driver with no larger such drive, a flop or a clock gate
among them, is reported and left, and so is a dont_touch driver such as a spare
cell. In route-8 a BUFx2 fed twelve scan enable pins at
up to 322.9 ps (limit 320 ps). In release-1.0 the step sized ``fanout10620``
from BUFx2 to BUFx3 and the inverter ``_096166_`` from INVx1 to INVx2, and
sign-off's worst signal slew is 295.9 ps.

A second session (``flow/eco_finish.tcl``) takes the routed result. If the
ECO route leaves more markers than the full route, the nets that the markers
name lose their wires and are routed again in a session of their own, up to
twice. In route-7 two M5 spacing markers on the trunk net
``clk_quadrant_1_out``, over the SRAM ``u_front.u_smooth.u_ram_y``, came back
when the net was rerouted twice in the ECO's own session, and were gone after
one reroute in a new session from the written database. The reroute cannot
run beside the ECO's session: the two routers together ran out of memory on
this 47 GB machine in route-8's first attempt.

The final stage fills every gap in the rows with LVT or SLVT fill and decap
cells (SLVT beside SLVT cells), writes the database, the DEF and the netlist,
and extracts parasitics with the kit's rules before it writes the SPEF. The GDS
is streamed by KLayout with the platform's layer map, the cells kept as
instances and the SRAMs as the empty cells that the platform ships.

In route-1 global routing used 19% of the resources with no overflow, and M5
to M7 stayed nearly empty. Detailed routing took 110 minutes and left two
markers (runs/route-1.rst).


Hold after the last wiring change
=================================

Every hold path at FF must keep at least 10 ps after the last stage that
changes wiring, because a metal-only change cannot add hold buffers where it
would need them. The last such stage is scan_hold. The final stage only adds
fill. Hold is repaired twice after detailed routing:

==========  =========================  ===========  ===========================
Stage       Paths                      Target (FF)  Parasitics
==========  =========================  ===========  ===========================
eco         every path                 14 ps        detailed route's extraction
scan_hold   the 16 scan_in paths       14 ps        ECO's extraction
==========  =========================  ===========  ===========================

The hold buffers of the final layout are held to release 2.0's count of 1,894.

ECO target
----------

In releases 1.1 and 2.0 the ECO's reroute cost hold in two ways. A path that
the repair buffered kept its target. A path that was not buffered, because it
stood a little above the target, could lose hold when the router reworked its
wires near the new cells. Release 2.0's sign-off at FF, in which both modes
read the same hold on every scan_in path and nearly the same elsewhere, is
given here by the class of the path and against the detailed route's
extraction that the ECO repaired on:

==================  ==========  ============  ==========================================
Class               Repaired    Worst of the  Unrepaired paths that fell below 15 ps
                    endpoints   repaired      (detailed route to sign-off)
==================  ==========  ============  ==========================================
scan_in port        7           19.22 ps      scan_in[6] to band3_tile[0]: 17.94 to 8.42 ps
scan chain SI       533         16.12 ps      4, worst g_queue[0] entry[21]: 15.69 to
                                              14.87 ps
SRAM input          137         15.86 ps      none
register to         167         15.16 ps      2, worst window[1] of channel 1: 16.76 to
register                                      14.09 ps
other ports         20          16.22 ps      none
==================  ==========  ============  ==========================================

The ECO's own extraction read these paths within 0.2 ps of sign-off
(``eco_after.rpt``: 8.25 and 14.09 ps). Release 1.1, which aimed at 10 ps,
signed off at +10.05 ps on every path but its scan_in path (scan_in[5], 13.1
before the ECO and 5.1 ps at sign-off). Away from the scan_in paths, a path
that the repair left alone fell by at most 2.7 ps, and in route-3 and route-4
the extraction after the repair read 3 to 4 ps under its target. A target of
14 ps keeps 10 ps with 4 ps lost. The scan_in paths fell by 8.1 and 9.5 ps, so
they are repaired in a stage of their own.

The target also sets the buffer count. On release 2.0's detailed route, 864
endpoints at FF were below 15 ps and 456 below 14 ps. The ECO's repair on that
database inserted 976 hold buffers for 15 ps, and 509 for 14 ps in run hold-2.
With the 906 of the cts stage and the 12 of the groute stage, that makes 1,427
hold buffers ahead of the scan_hold stage, against the limit of 1,894. On
hold-2's extraction after the ECO's reroute, every path at FF but scan_in[6]
(8.24 ps) read 13.89 ps or more:

================  ===========  =========================================
Class             Worst (FF)   Endpoint
================  ===========  =========================================
scan_in port      8.24 ps      ``u_front.u_smooth.band3_tile[0]_reg/SI``
scan chain SI     13.89 ps     ``u_front.u_tilemap.cache_q[349]_reg/SI``
SRAM input        13.96 ps     ``u_upsample.u_ram_x.u_macro/wd_in[63]``
register to       14.01 ps     ``u_upsample.g_channel[1].u_window.``
register                       ``window[18]_reg/D``
other ports       14.35 ps     ``u_front.u_ingress.g_tf_entry[0].``
                               ``data_q[6]_reg/D``
================  ===========  =========================================

The two paths under 14 ps besides scan_in[6] had not been repaired (14.08 and
14.24 ps on the detailed route) and lost 0.19 and 0.28 ps.

Scan input paths
----------------

The 16 scan_in pins lie on the south edge, and each drives a port buffer
beside the pin whose wire runs to its chain's first flop, often far along the
south rows. The flop stays where leaf-ordered stitching put it, because moving
it would take it off its clock leaf. Such a wire is what the ECO's router
shortened on scan_in[5] in release 1.1 and on scan_in[6] in release 2.0 (17.2
to 12.4 fF, which also sped up the slew at SI, and the flop's hold time grows
with a faster slew). The ECO repair cannot reach such a path, since it stands
above the target while the repair runs.

``flow/scan_hold.tcl`` therefore times the scan_in paths on the ECO's
extraction of ``eco.odb``, which is the final wiring, at FF and SS. A path
below 14 ps at FF gets BUFx2_ASAP7_75t_L buffers one at a time between the
port and its port buffer until the estimate reaches 14 ps, at most four a
port. The buffers and the port buffer are the same cell side by side, so the
chain times as it would with the buffers behind the port buffer, but the port
buffer keeps its long wire with its extracted parasitics, and no router
touches that wire again. The estimate then misses only the wire of the short
nets at the pin. The buffers are legalized into the free sites next to the pin
while every other cell, spare cells among them, is locked, and the script
stops if any of them moved. No cell is sized.

The port nets and the new nets lose their wires and are routed again by
incremental global routing and detailed routing. Any other net whose wiring
the router changed is counted and listed in ``scan_hold.txt``, and one with a
non-default rule gets the ECO's wiring back, as in release 2.1's ECO. The
route must leave no more markers than the ECO's. Since the router has not
checked a restored wire, its checker (``drt::check_drc``) then runs on the box
around the pins of the routed and restored nets, 5 um wider on each side, in
the new database and in the ECO's, and must find no more markers in the new
one. The block is then extracted in a session of its own and the scan_in paths
are timed again. The stage stops if one of them is below 10 ps at FF. When
every scan_in path is at 14 ps or more from the start, ``scan_hold.odb`` is a
copy of ``eco.odb``.

``build/lfr/reports/scan_hold.txt`` lists each scan_in path with its endpoint,
its slack at FF and SS before, its buffers and its slack after, and the worst
setup and hold at both corners. ``scan_hold_paths.rpt`` holds the full paths.
The stage times the functional mode alone. Both modes give scan_in the same
input delays, the SI check does not depend on scan_en, and OpenSTA finds no
scan_in path at all under ``shift.sdc``. Sign-off times both, and in release
2.0 it read the same slack on all 16 scan_in paths in both modes.

In run hold-1, on release 2.0's ECO database, only scan_in[6] was below the
margin (8.25 ps at FF). One buffer, placed 1.4 um from the port buffer, took
it to 16.70 ps in the estimate and to 18.02 ps on the new extraction (40.31 ps
at SS), and the port buffer's wire kept its 12.43 fF. The other scan_in paths
moved by at most 0.22 ps. The router left no marker and changed one net that
no edit touched, the clock port net ``clk``, which got the ECO's wiring back.
The stage took 37 min and 30.7 GB at four threads, 30 min of it in detailed
routing, whose two full passes cover the whole block however few nets change.
In run hold-2, after the ECO at 14 ps, the stage did the same on scan_in[6]
(8.24 to 18.02 ps), and the worst hold at FF was then 13.89 ps on a scan chain
path.

Hold buffers by class
---------------------

repair_timing names its hold buffers ``holdN`` and the scan_hold stage
``scan_hold_N_M``. The final stage (``flow/hold_buffers.tcl``) classes each one
by the pins at the end of its chain of hold buffers and by what drives the
chain, found back through buffers and inverters, and writes
``build/lfr/reports/hold_buffers.txt``. The chain passes through a port
buffer, since the scan_hold stage puts its buffers ahead of one, and 21 of
release 2.0's hold buffers stand there too. A chain that also feeds logic is
classed by its endpoint pins alone, since the path through the logic is the
longer one. Endpoints of more than one class leave a buffer undetermined.

=============  ==================================================  ===========  ======
Class          Chain ends at                                       Release 2.0  hold-2
=============  ==================================================  ===========  ======
scan           an SI pin, driven from a flop                       827          412
scan_in        an SI pin, driven from a scan_in port               27           28
sram           an SRAM input                                       48           35
register       a register or clock gate input, from a register     459          423
               or logic
port           a port, or a register input driven from a port      533          530
total                                                              1,894        1,428
=============  ==================================================  ===========  ======

``scripts/check_hold_buffers.py`` reads the report and fails when the total is
above ``HOLD_BUFFER_LIMIT`` (1,894), when a buffer is undetermined, or when the
report cannot be read. ``scripts/project_checks.sh`` runs it on the build, and
``tests/hold_buffers/run.sh`` runs it on release 2.0's counts and on five
broken reports, which it must reject.


Release 2.1 ECO
===============

Release 2.1 added SMOOTH.SKIP as a functional ECO on release 2.0's final
database, so release 2.0's outline, pins, placement and clock tree stayed. The
ECO's scripts, its patch finder ``scripts/eco_patch.py`` and its sign-off
configuration are in commit e5102bd, where ``make signoff`` builds release 2.0
and then the ECO (runs/release-2.1.rst). The patch finder cuts the base and the
new netlist at their flops, clock gates and SRAMs, finds the flops whose data
input changes by simulation and copies their fan-in cones down to nets proved
equal to a base net, so it is the first step of a later metal-only change too.
From release 3.0 the function is part of the RTL, and the layout is built
from it like any other.


Release 3.1 ECO
===============

Release 3.1 adds STATUS.REFUSED and CTRL.CLEAR and sets the ID revision to 0x03
(interface document, Refusal flag) as a metal-only change of
release 3.0's final database. Release 3.0's RTL, bench and flow stay as they
are, so make still rebuilds release 3.0. The RTL and bench change is
``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to a copy in
``build/lfr_eco2/src``, and ``flow/eco2.tcl`` makes the layout change.

Base
----

The flow does not rebuild release 3.0's layout byte for byte, since the
mirroring step of the place and cts stages depends on the order of nets in
memory (runs/release-3.1.rst, Base). A metal-only change therefore starts from
release 3.0's own final database, kept from its release run. ``RELEASE30``
names that run's build folder. Make copies its final database, DEF, netlist,
GDS, SPEF, chain table and reports to ``build/lfr_eco2/base`` and checks the
four files of ``eco/release-3.0.sha256`` with ``scripts/check_base.sh``, once
after the copy and again before the ECO starts. Without ``RELEASE30``, make
rebuilds release 3.0, signs it off and makes the ECO on the rebuild, and says
that this base is not release 3.0's masks, so its result is not a metal-only
change of the chip.

Logic
-----

The patch adds one resettable flop and its next-state logic, one term into
read data bit 4 and the revision bit. The script reads the nets below from the
base netlist by name, checks each against the cell that drives it, and maps the
new logic onto bank cluster spares. The bank's flops keep their state on QN, so
most of the nets that it reads are inverted.

===================================  ======================================  =======
Net read                             Meaning                                 Source
===================================  ======================================  =======
``acc_valid``                        an access in this cycle                 bridge
QN of ``u_bridge.acc_valid_reg``     no access                               bridge
QN of ``u_bridge.acc_write_reg``     not a write                             bridge
QN of ``u_bridge.acc_wdata[1]_reg``  CLEAR bit at 0                          bridge
``u_regs.refused``                   the access is refused (D of acc_err)    bank
output of ``_099153_`` (NAND2)       not a CTRL access                       bank
output of ``_099509_`` (NAND2)       not a STATUS access                     bank
A of ``_099141_``                    reset low                               u_reset
``u_regs.read_data[4]``              read data bit 4 of the other registers  bank
===================================  ======================================  =======

The REFUSED flop is a bank flop on the strobe gate, whose enable holds
acc_valid and reset, so that the flop loads on every access and in reset. It
holds REFUSED inverted, so that its QN gives REFUSED and reset loads 0.

==============  ====================  ==================================================
Spare kind      Function              Equation
==============  ====================  ==================================================
OR3             not CLEAR             not write, or not CTRL, or CLEAR bit at 0
OAI21           not held              not (REFUSED and (no access or not CLEAR))
NAND2           not set               not (access and refused)
AND3            next state, inverted  reset low and not set and not held, into D
scan flop       REFUSED               QN
INV             REFUSED inverted
NOR2            STATUS bit 4          REFUSED and a STATUS access
OR3             read data bit 4       read_data[4] or STATUS bit 4, into acc_rdata[4]
==============  ====================  ==================================================

A refused CTRL write with CLEAR set is caught by the NAND2, so it sets REFUSED
whatever CLEAR says. The third input of the second OR3 stays on its tie. Bit 0
of the revision moves from ``u_regs.u_revision.g_bit[0].g_tie.u_tie`` (TIELO)
to ``spare_revision_0`` (TIEHI) as in ``flow/revision.tcl``. The spares are
chosen nearest first to the pins that each joins. No cell is added, removed,
moved or resized.

Routing
-------

Each edit lifts dont_touch from the cell and the nets it touches and sets it
again. Every net that gains or loses a pin loses its wires: the new nets, the
design nets that gain a load, the chain net on the flop's QN, the tie nets whose
pins were cut, ``u_regs.read_data[4]`` and the revision bit. The global router
routes them incrementally on M2 to M5, and the detailed router follows their
guides with the flow's layer range, because a lower range stops it on the
other nets' guides (DRT-0155). The script fails if a changed net reaches above
M5 or the router leaves a marker. A net that the router takes up without an
edit and that carries a non-default rule (``clk`` in both revision trials) gets
its base wiring back, and any other such net is listed in
``reports/eco2_edits.txt``. The script then extracts the new layout and
reports setup and hold on the two new endpoints.

Checks
------

``signoff/lfr_eco2.toml`` includes the locked limits. Its frozen table starts
from the base copy and keeps the base layers, ports, pins, pin order, outline
and clock tree. The equivalence reference is the patched RTL's synthesis with
the spares that the ECO left unused (``scripts/spare_reference.py
--skip-used``). The bench, gate-level runs, coverage and mutants run on the
patched copy, and the faults of ``signoff/lfr_eco2_faults.toml`` plant five
bugs in the new logic. ``make eco2-masks`` compares the ECO's GDS with the
base's and fails if a layer below M1, or V5, M6, V6 or M7, differs. The spare
check runs in its after-ECO mode, which lists the used spares, holds the
unused ones to every rule and checks the revision byte.

In release 3.1's release run the ECO changed 24 nets with 8 bank spares and
one revision tie, the router left no marker and took up only ``clk``, whose
wiring was put back, and sign-off's frozen item counted 24 nets rerouted. Setup
and hold in the functional mode and every clock and power figure stayed
release 3.0's, the new paths kept +34.8 ps of hold at FF or more, and nine
masks changed, M1 to M5 and V1 to V4 (runs/release-3.1.rst).

Constraints
===========

==========================  ===============  ========  ======================
File                        Mode             Periods   scan_en
==========================  ===============  ========  ======================
``constraints/func.sdc``    functional       1 ns, 5   0, by case analysis
                                             ns
``constraints/shift.sdc``   scan shift       10 ns     1, by case analysis
==========================  ===============  ========  ======================

Both are in ps and fF and are arranged by clock and interface. Port budgets
count from the mean clock arrival. The APB crossing is bounded to 1,000 ps
between pclk and clk in both directions, with hold checks between the two
clocks removed. The flow reads ``func.sdc``.

In the shift mode, OpenSTA passes no clock edge through a clock gate whose SE is
held at 1, so the registers behind the gates show as unconstrained there. The
flow therefore checks the functional mode alone.


Checks
======

The flow stops on:

* a constraint pattern that matches nothing, or any other warning while
  ``func.sdc`` is read,
* an unconstrained endpoint or any other finding of ``check_setup``,
* an SRAM outside the core, off the manufacturing grid or overlapping another,
* a port left unplaced,
* an unconnected supply pin or a supply net that fails the grid check,
* a flop without its scan twin,
* any finding of ``check_placement``.

``scripts/check_floorplan.py`` reads ``outline.json``, which the floorplan
stage writes, ``floorplan.json`` and ``place.json``, which ``flow/report.tcl``
writes, ``flow/pin_order.txt`` and the settings. It covers what sign-off does
not:

=============================  ===============================================
Rule                           Limit
=============================  ===============================================
Die ratio                      1.600 within 0.005, the long side east to west
Die area                       at most 32,000 um2
Core                           whole rows of 0.27 um and whole steps of
                               0.432 um, 2.16 um inside the die on each side,
                               the same at placement, and ``CORE_SIZE`` when
                               it is set
Utilization at floorplan       54.0 to 54.5% of cells at their scan size,
                               SRAMs and spare cells, with the cell and SRAM
                               area taken from the database after the scan
                               swap less taps and end caps
Sizing                         the sized SRAM area and core are the
                               database's, and the spare area comes from the
                               spare plan
Placed density in each zone    at most 65%
SRAM zone and orientation      as in the SRAM table, the 256x64 macros on the
                               south edge, the 128x64 macros in one column
Pin channel                    at least 15 um in front of every pin edge
Sides without pins             core edge, another macro or a hard blockage
Ports                          on their edge, the APB and clock ports within
                               their zone, in the order of
                               ``flow/pin_order.txt`` along each edge and at
                               least 0.096 um apart
Routing layers                 M1 to M7 in the settings and the database
Supply wiring                  nothing above M7
Scan                           no flop without its scan twin
=============================  ===============================================

The taps and end caps are the difference between the database's cell area
after the scan swap and the sized cell area, and must lie between 0 and 1% of
the core. ``tests/flow/run.sh`` runs the check on the reports of run
outline-2 (``tests/flow/legal``) and on copies made by
``tests/flow/make_cases.py``, each broken in one rule, which it must reject:
upsampler y turned to MY, the smoothing SRAMs abutted, a core 20 rows and
columns larger (die area), release 2.0's sizing on this netlist (die ratio), a
core 0.1 um taller (whole rows), the spare area tripled (utilization), the
spare area from elsewhere than the plan, and two west ports swapped.
