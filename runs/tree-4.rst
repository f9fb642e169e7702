======================================
tree-4: leaves sized from their loads
======================================

Release 1.0's clk tree put the tree builder below each of the 22 taps, with
BUFx12f, BUFx16f and BUFx24 allowed and a fanout of eight. It built four
two-way levels for a tap of 66 sinks (25 buffers) and chose 192 BUFx24 and 155
BUFx16f, each driving about eight bank gates. Sign-off's power report of the
release (power/instances.tsv, TT, full-load workload) gave those buffers
7.2 mW of the 25.7 mW of standard-cell power, 4.9 mW of it internal.

The trials ran the tree stage alone, four threads, on release 1.0's gates.odb,
and were measured at SS with placement parasitics over the 14,888 clk
registers. Clock buffer power is OpenSTA's at SS with clock activity on the
clock nets and 0.1 elsewhere, for the buffers on clock nets. It compares
trials and is not sign-off's figure.

=====  ====================================================  =========  =========  ======  ==========
Trial  Change                                                Ins. max   Ins. min   Spread  Buffer
                                                                                           power (mW)
=====  ====================================================  =========  =========  ======  ==========
e0     release 1.0                                           332.4      281.3      51.1    5.24
e1     tree builder with BUFx4f, BUFx6f and BUFx8 only,      354.6      295.3      59.3    2.82
       BUFx8 roots
e2     own leaves: BUFx6f for at most 12 sinks, on the tap   329.6      267.7      61.9    1.82
e3     e2 with at most 10 sinks within 30 um, ICGx8DC zone   318.6      257.0      61.6    1.94
       gates
e4     e3 with BUFx8 leaves                                  321.6      269.1      52.5    2.13
e5     BUFx8 leaves for at most 10 sinks within 40 um,       330.7      271.3      59.4    2.22
       BUFx12f branches for taps of more than six leaves,
       ICGx5 zone gates
e6     e5 with branches for taps of more than four leaves    338.5      271.6      66.9    2.33
=====  ====================================================  =========  =========  ======  ==========

With small buffers the tree builder still spent a level on every two-way
branch and went over the 350 ps limit (e1). Leaves of the flow's own, one
level below the tap, removed those levels (e2), but a tap that drove a dozen
leaves spread over 37 by 89 um had a slew of 87 ps on its net (e2, tap
u_zone_front_gate.u_icg_clone3), and leaves with a 12-sink load reached 66 ps.
A span limit on the leaves alone cut sparse taps into leaves of one or two
sinks (e3, e4: 16 leaves on one tap, 83 ps on its net). Branch buffers for
large taps (e5) held the tap nets under 55 ps and the leaves under 47 ps.
The flow takes e5.

With the SRAM clock buffers moved from the nearest leaf net to the nearest tap
of their zone, the cts stage of the same database inserted 949 hold buffers
where release 1.0's inserted 2,538, and the global route stage gave:

=======================  ===========  ===========
Figure (global route)    Release 1.0  tree-4
=======================  ===========  ===========
WNS, SS (ps)             20.2         24.4
Hold (ps)                10.0         10.1
Cell area (um2)          14,777.5     14,562.9
Cells                    106,088      104,293
Hold buffers added       74           13
Overflow                 0            0
=======================  ===========  ===========

At global route the clock check read 311.1 ps of insertion and 57.9 ps of
skew over the registers. The SRAM clock pins arrived at 229.1 to 255.3 ps,
32 to 58 ps ahead of the registers' mean (286.9 ps), so skew over every sink
was 82.0 ps. The check now takes skew over the registers and lists the SRAMs.
