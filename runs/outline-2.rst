=====================================================
outline-2: release 3.0's outline to global route
=====================================================

The floorplan stage searched the outline row by row on release 3.0's synthesis
(d5e3e95) with the spare plan of the spare stage (``spare_area`` at 106.2 um2
for this core), and the flow ran at three threads to global route. The spare
stage itself was not in this flow, so the run places no spare cells, and the
floorplan report counts them only as area. ``build/lfr/reports/floorplan.txt``::

    cells                11220.4 um2
    scan growth           1076.1 um2 (14762 flops)
    sram                  3892.4 um2
    spare cells            106.2 um2 (flow/spare_plan.tcl)
    total                16295.1 um2
    rows x columns           505 x 511
    core                 220.752 x 136.350 um
    die                  225.072 x 140.670 um
    die ratio             1.6000
    die area             31660.9 um2
    utilization            54.14 %
    passes                     3

The floorplan check passed (483 rules) on the run's reports. With the spare
area assumed at 200 um2 in place of the plan's, the same netlist gives 507 rows
by 513 columns (die 225.936 x 141.21 um, 31,904.4 um2, 54.02%).

Release 2.0's figures are those of its rebuild in run release-2.1 and of
route-11, which it equals from the tree on. The netlists differ, since
release 3.0 carries release 2.1's function and the revision ties. To tell the
outline's effect from the netlist's, the same netlist was also built on release
2.0's outline (``CORE_SIZE=219.456 138.24`` in a second build folder, the
column "3.0 netlist, 2.0 outline").

=================================  ================  ================  ================
Figure                             Release 2.0       3.0 netlist,      outline-2
                                                     2.0 outline
=================================  ================  ================  ================
Die (um)                           223.776 x 142.56  223.776 x 142.56  225.072 x 140.67
Die ratio                          1.570             1.570             1.600
Die area (um2)                     31,901.5          31,901.5          31,660.9
Utilization at floorplan, sized    53.4%             53.71%            54.14%
Placed WNS, SS, pre-tree (ps)      +35.9             -44.0             +0.8
Placed utilization                 54.4%             54.4%             54.8%
Densest zone at placement (east)   50.4%             50.4%             50.9%
cts WNS, hold (ps)                 +21.1, +9.3       +21.1, +8.9       +28.3, +9.3
cts insertion, skew (ps)           330.2, 61.7       334.2, 64.7       329.7, 61.2
cts skew with the SRAMs (ps)       90.5              93.5              89.5
Hold buffers at cts                906               753               911
Global route WNS, hold (ps)        +20.9, +10.2      +14.7, +10.0      +14.1, +10.0
Global route insertion, skew (ps)  330.9, 62.1       334.4, 63.9       330.2, 61.4
Overflow                           0                 0                 0
Global route usage, all layers     22.55%            22.45%            22.78%
Global route usage, M2             64.07%            63.65%            64.47%
Global route wire length (um)      654,121           650,546           652,647
Cell area at global route (um2)    13,122.0          13,097.5          13,109.4
=================================  ================  ================  ================

Global routing had no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              291484        187919           64.47%             0 /  0 /  0
    M3              635414        284851           44.83%             0 /  0 /  0
    M4              656617        253766           38.65%             0 /  0 /  0
    Total          3766665        858146           22.78%             0 /  0 /  0

The worst placed path runs from lf_in_valid to ``zone_front_q_reg`` through an
AND5x1 with a 780 ps slew, on both outlines (+0.8 ps on the new one, -44.0 ps
on release 2.0's), and the cts stage repairs it. At global route the worst
path on the new outline runs from lf_in_flags[1] to
``u_front.u_ingress.group_last_row[4]_reg`` through five hold buffers
(+14.1 ps), and on release 2.0's outline from
``u_upsample.lane_weight_pick[0]_reg`` (+14.7 ps). Release 2.0's own worst
path was ``u_upsample.side_pick[10]_reg`` (+20.9 ps). The 6 to 7 ps lost
against release 2.0 therefore come with the new netlist on either outline, and
the two outlines differ by 0.6 ps at global route (7.2 ps the other way
after cts).

The SRAMs, zones, channels and pin spans scaled with the core without a
change to their scripts. Clock and reset kept their places (clk at x 21.31 to
21.43 um, rst_n at 22.94 um), the ports kept their edges and their order, and
neighbouring ports stand at least 0.096 um apart. The core holds 21 M7 straps
of each net at release 2.0's x positions, and ``scripts/power_sources.tcl`` on
the run's pdn database writes ``signoff/power_sources.toml`` byte for byte
(126 feed points a net). Placed cell density, measured over the free row
area, is 54.0% in the 16.2 um channel between upsampler x and y, 51.4% in the
channel west of the smoothing column and 48 to 53% in 10 um strips along the
four pin spans, against 49.8% over the whole core. The placed picture shows no
crowding there.

Not run: the spare stage, detailed routing and everything after it, so the
die area from sign-off (die_area_um2), the routed timing and the feed points
of a final database are unchecked.
