======================================
tree-2: clock gates cloned per cluster
======================================

Run route-1 missed both clock limits by a wide margin (insertion 530.1 ps,
skew 170.7 ps at SS). Each of the 225 clock gates drove 100 to 500 flops
through a subtree of its own, so a latest path spent 57 ps in an ICGx1 and
about 130 ps in three levels below it, on top of about 285 ps from the port to
the gate. The tree also had 1,589 buffers, 1,570 of them BUFx24, and 772 dummy
loads, which set the idle power.

The trials below ran the tree stage alone, four threads, on a copy of the
placed database of 9444a54, and were measured with ``scripts/clock_tree.tcl``
at SS with placement parasitics over the 14,910 registers (the SRAM clock pins
are reconnected only in the next stage).

=====  ===========================================  ========  ========  ======  =========  =======
Trial  Change                                       Ins. max  Ins. min  Skew    Buffers    Dummies
=====  ===========================================  ========  ========  ======  =========  =======
base   flow/cts.tcl of route-1                      494.5     348.8     145.7   1,589      772
A      gates cloned (1,024), gate clusters 12/40    422.1     367.4     54.7    151        99
B      A with a port buffer that CTS may move       463.6     356.6     107.0   150        99
C      port buffer fixed, gate clusters 20/40       386.7     289.2     97.5    112        74
F      1,092 gates, span 25 um, clusters 8/25,      397.1     323.1     73.9    307        57
       fanout 8
F4     F without obstruction awareness or dummies   382.5     310.5     72.0    307        0
F5     F4 with BUFx12f leaves                       380.0     310.5     69.6    307        0
F8     F5 with clusters and fanout of 12            394.9     299.3     95.6    206        0
F10    1,428 gates, 12 fF, 20 um                    379.6     316.3     63.3    350        0
F5L    F5, legalized (the flow's settings now)      380.3     316.9     63.5    307        0
=====  ===========================================  ========  ========  ======  =========  =======

The gates are cut across the longer side of their flops' box until each part
holds at most 32 flops within 25 um and about 16 fF, and each clone is sized
by its load (64 ICGx2, 65 ICGx3, 492 ICGx4 and 471 ICGx5). With the gated nets
left out of ``-clk_nets``, the tree builder ends the tree at the gates. A
buffer at the port must be fixed, or the builder moves it to the root of its
tree (trial B). Dummy loads changed nothing (F against F4). Clock slew at the
flops is at most 48.6 ps at SS.

The latest path of F5L runs: port 8 ps, port buffer 30, trunk repeater 44,
root with about 95 um of wire 55, four H-tree levels of 36 to 41 ps each,
leaf buffer 37, ICGx5 49 and 4 ps of wire. Each two-way branch costs one
buffer level, and neither ``-distance_between_buffers`` nor
``-branching_point_buffers_distance`` changed that (trial E, 414.2 ps).

Insertion is still 30 ps over the limit. Skew meets it. The flow now uses F5L.
Not yet run on this tree: stitching, repair, routing, equivalence and power.
