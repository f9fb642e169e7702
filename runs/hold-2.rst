=====================================================
hold-2: ECO at 14 ps and scan_hold on release 2.0
=====================================================

hold-2 ran the stages after detailed routing on release 2.0's ``droute.odb``,
rebuilt byte for byte in release 2.1's release build: ``flow/eco.tcl`` with
``ECO_HOLD_MARGIN`` at 14, ``flow/eco_finish.tcl``, ``flow/scan_hold.tcl`` and
``flow/final.tcl``, each by ``make openroad`` at four threads held to four
cores, without stamps. ``eco.tcl`` was release 2.0's (its slew step's
dont_touch check came later), and the other scripts those of 8da80be. The
ECO's session held its routing until run hold-1's session had ended, so its
wall time (65 min) includes about 27 min of waiting.

The ECO
=======

The repair saw release 2.0's timing and found half the endpoints::

    before fast setup   274.03 ps  hold     2.39 ps
    [INFO RSZ-0046] Found 457 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 509 hold buffers.
    eco: 515 cells inserted, 0 resized, 0 removed
    eco: 974 nets to route again
    eco: 0 routing violations, 0 after the full route
    after  slow setup    43.03 ps  hold    21.36 ps
    after  fast setup   272.25 ps  hold     8.24 ps

Detailed routing took 31 min 25 s and 30.4 GB. Release 2.0's ECO, aiming at
15 ps, had found 865 endpoints, inserted 976 buffers and routed 1,824 nets.

On the ECO's extraction, read by a timing session at FF over every endpoint:

================  ===========  ==========================================  ================
Class             Worst (FF)   Endpoint                                    Detailed route
================  ===========  ==========================================  ================
scan_in port      8.24 ps      u_front.u_smooth.band3_tile[0]_reg/SI       17.94 ps
scan chain SI     13.89 ps     u_front.u_tilemap.cache_q[349]_reg/SI       14.08 ps
SRAM input        13.96 ps     u_upsample.u_ram_x.u_macro/wd_in[63]        14.24 ps
register to       14.01 ps     u_upsample.g_channel[1].u_window.           14.03 ps
register                       window[18]_reg/D
other ports       14.35 ps     u_front.u_ingress.g_tf_entry[0].            14.37 ps
                               data_q[6]_reg/D
================  ===========  ==========================================  ================

Three endpoints ended under 14 ps, none of them repaired: scan_in[6] as in
release 2.0, and two that stood just above the target and lost 0.19 and
0.28 ps.

The scan_hold stage
===================

scan_in[6] was again the only path below the margin, and one buffer brought
its estimate to 16.68 ps::

    scan_hold: scan_in[6]      8.24 ps at FF,   21.36 ps at SS, to u_front.u_smooth.band3_tile[0]_reg/SI
    scan_hold: scan_in[6] with 1 buffers, 16.68 ps at FF before routing
    scan_hold: scan_hold_6_0 at 25.812 2.970 um
    scan_hold: 2 nets to route again: scan_hold_net_6_0 {scan_in[6]}
    scan_hold: 0 routing violations, 0 after the ECO
    scan_hold: 1 nets routed again without an edit: clk
    scan_hold: 1 of them with a non-default rule, wiring restored: clk
    scan_hold: 11 markers of the router's check in 16.31 0.00 31.06 8.21 um, 11 in the ECO's database

As in hold-1, the router rerouted ``clk`` and nothing else that no edit
touched, and the router's check found as many markers around the pins as in
the ECO's database. On the new extraction scan_in[6] reads 18.02 ps at FF and
40.42 ps at SS, and the other scan_in paths moved by at most 0.22 ps:

=============  ==========  ==========  =======  ==========  ==========
Port           FF before   SS before   Buffers  FF after    SS after
=============  ==========  ==========  =======  ==========  ==========
scan_in[0]     19.46 ps    55.30 ps    0        19.46 ps    55.30 ps
scan_in[1]     20.90 ps    59.81 ps    0        20.96 ps    59.92 ps
scan_in[2]     21.34 ps    61.63 ps    0        21.30 ps    61.57 ps
scan_in[3]     21.32 ps    58.92 ps    0        21.34 ps    58.96 ps
scan_in[4]     24.47 ps    65.47 ps    0        24.47 ps    65.46 ps
scan_in[5]     20.45 ps    36.09 ps    0        20.39 ps    35.98 ps
scan_in[6]     8.24 ps     21.36 ps    1        18.02 ps    40.42 ps
scan_in[7]     41.37 ps    95.27 ps    0        41.15 ps    94.85 ps
scan_in[8]     22.75 ps    28.00 ps    0        22.62 ps    27.97 ps
scan_in[9]     36.67 ps    78.95 ps    0        36.70 ps    79.01 ps
scan_in[10]    43.52 ps    50.92 ps    0        43.52 ps    50.92 ps
scan_in[11]    32.74 ps    45.16 ps    0        32.73 ps    45.15 ps
scan_in[12]    18.72 ps    31.24 ps    0        18.72 ps    31.24 ps
scan_in[13]    58.82 ps    86.88 ps    0        58.82 ps    86.88 ps
scan_in[14]    37.79 ps    62.46 ps    0        37.79 ps    62.46 ps
scan_in[15]    40.72 ps    71.27 ps    0        40.72 ps    71.27 ps
=============  ==========  ==========  =======  ==========  ==========

The worst hold at FF is now 13.89 ps (the scan chain path above) and at SS
27.97 ps, with setup at +43.03 ps at SS and +272.25 ps at FF. The stage took
36 min 38 s and 30.2 GB, 29 min 26 s of it in detailed routing.

Hold buffers
============

``final.tcl`` filled the rows and wrote ``hold_buffers.txt``, and the check
passed::

    PASS 1428 hold buffers, limit 1894

=============  ===========  ======
Class          Release 2.0  hold-2
=============  ===========  ======
scan           827          412
scan_in        27           28
sram           48           35
register       459          423
port           533          530
total          1,894        1,428
=============  ===========  ======

The 466 fewer buffers are the ECO's, nearly all on scan chain SI paths.

Not checked
===========

Sign-off was not run on hold-2's final database, so the figures above are the
flow's own extraction and OpenSTA in the functional mode. The shift mode was
not timed, and neither the views nor the project's other checks were run.
