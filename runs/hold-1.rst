=====================================================
hold-1: scan_hold stage on release 2.0's ECO database
=====================================================

hold-1 ran ``flow/scan_hold.tcl`` of 9002f3f, with the routed database written
before the marker count as in the commit after it, at four threads held to
four cores (``make openroad SCRIPT=flow/scan_hold.tcl THREADS=4`` under
``taskset`` and ``/usr/bin/time -v``). Its inputs were ``eco.odb`` and
``eco.spef`` of release 2.0, rebuilt byte for byte in release 2.1's release
build and copied into the build folder with ``eco_drc.rpt``. No stamp was
made, and ``final.tcl`` then ran on the result by hand.

The stage
=========

One path was below the 14 ps margin, release 2.0's worst hold path. One
buffer brought its estimate to 16.7 ps, and detailed placement put it 1.4 um
from the port buffer::

    scan_hold: scan_in[6]      8.25 ps at FF,   21.27 ps at SS, to u_front.u_smooth.band3_tile[0]_reg/SI
    scan_hold: scan_in[6] with 1 buffers, 16.70 ps at FF before routing
    scan_hold: scan_hold_6_0 at 25.812 2.970 um
    scan_hold: 2 nets to route again: scan_hold_net_6_0 {scan_in[6]}
    scan_hold: 0 routing violations, 0 after the ECO
    scan_hold: 1 nets routed again without an edit: clk
    scan_hold: 1 of them with a non-default rule, wiring restored: clk

The router left no marker. It rerouted one net that no edit touched, the clock
port net ``clk`` a few um west of the scan_in[6] pin, as release 2.1's ECO
router did in run eco1-2, and the net got the ECO's wiring back. No other
net's wiring changed. On the new extraction, scan_in[6] reads 18.02 ps at FF,
1.3 ps above the estimate, and the port buffer's wire to the flop is the
ECO's (12.43 fF, 15.81 ps, 60.08 ps of slew at SI)::

       0.93    5.16    1.31  165.67 v scan_in[6] (in)
       0.72    4.76    9.85  175.52 v scan_hold_6_0/Y (BUFx2_ASAP7_75t_L)
      12.43   34.83   14.56  190.07 v scan_in_6_port_buffer7520/Y (BUFx2_ASAP7_75t_L)
              60.08   15.81  205.88 v u_front.u_smooth.band3_tile[0]_reg/SI (SDFHx1_ASAP7_75t_L)
                             205.88   data arrival time
                              18.02   slack (MET)

=============  ==========  ==========  =======  ==========  ==========
Port           FF before   SS before   Buffers  FF after    SS after
=============  ==========  ==========  =======  ==========  ==========
scan_in[0]     19.05 ps    54.47 ps    0        19.05 ps    54.47 ps
scan_in[1]     20.69 ps    59.38 ps    0        20.76 ps    59.49 ps
scan_in[2]     21.42 ps    61.71 ps    0        21.39 ps    61.65 ps
scan_in[3]     21.29 ps    58.78 ps    0        21.31 ps    58.82 ps
scan_in[4]     23.98 ps    64.39 ps    0        23.97 ps    64.39 ps
scan_in[5]     20.32 ps    35.73 ps    0        20.26 ps    35.61 ps
scan_in[6]     8.25 ps     21.27 ps    1        18.02 ps    40.31 ps
scan_in[7]     44.00 ps    99.47 ps    0        43.78 ps    99.05 ps
scan_in[8]     22.77 ps    27.93 ps    0        22.64 ps    27.91 ps
scan_in[9]     37.14 ps    79.77 ps    0        37.17 ps    79.81 ps
scan_in[10]    43.50 ps    50.80 ps    0        43.50 ps    50.80 ps
scan_in[11]    31.65 ps    43.94 ps    0        31.65 ps    43.93 ps
scan_in[12]    18.64 ps    31.01 ps    0        18.64 ps    31.01 ps
scan_in[13]    58.83 ps    86.79 ps    0        58.83 ps    86.80 ps
scan_in[14]    38.02 ps    62.75 ps    0        38.01 ps    62.75 ps
scan_in[15]    40.71 ps    71.25 ps    0        40.71 ps    71.25 ps
=============  ==========  ==========  =======  ==========  ==========

The other paths moved by at most 0.22 ps, which the new extraction gives. The
worst hold at FF is now the register path to channel 1's ``window[1]``
(14.09 ps, as before), and setup stays at +42.39 ps at SS and +270.75 ps at FF.
The table is the functional mode. The shift mode was not timed by the stage
(physical notes, Hold after the last wiring change).

The stage took 36 min 38 s and 30.7 GB at most. Detailed routing took 30 min
18 s of it, two full passes of about 15 min over the whole block for two nets
near one pin, and the rest went to reading, placement, the comparison with the
ECO's database, writing and the extraction in its own session.

Hold buffers
============

The final stage on this database wrote ``hold_buffers.txt``, and
``flow/hold_buffers.tcl`` of the commit after the run, which passes through
port buffers, wrote it again from ``final.odb``. The stage's buffer is the
1,895th hold buffer of the layout and the 28th of class scan_in, one over
release 2.0's 1,894, so the check rejects this layout::

    FAIL 1895 hold buffers, more than the limit of 1894

That report is the over_limit case of ``tests/hold_buffers``. Release 2.0's
ECO aimed at 15 ps, and the 14 ps target leaves room (run hold-2).

Not checked
===========

Sign-off was not run on this database. The restored ``clk`` wiring was checked
after the run with the router's checker (``drt::check_drc``) on the box
from 14 to 36 um in x and 0 to 12 um in y, which holds both pins, the new
buffer and the port buffers. It found the same 32 markers in this database as
in the ECO's, which passed sign-off's DRC in release 2.0. The stage has made
that comparison itself since the commit after this record, on the box around
the pins of its routed and restored nets (16.31 to 31.06 um by 0 to 8.21 um
here, 11 markers in both).
