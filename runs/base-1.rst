======================================================
base-1: release 3.0's first full trial to global route
======================================================

base-1 ran the merged flow of 4b745db (function, revision ties,
spare cells and outline) from an empty build folder to global route, at seven
threads held to seven cores. It was the first run with the spare cells placed
on release 3.0's outline.

============================  ==============  ==============
Stage                         Setup WNS (ps)  Hold (ps)
============================  ==============  ==============
place (ideal clocks)          -0.3            -12.9
cts                           +18.2           +8.8
groute                        +11.7           +10.0
============================  ==============  ==============

Global routing ended with no overflow (M2 at 64.5%, 650,034 um of wire), and
the cell area stood at 13,207.6 um2 with 56.8% utilization. The spare check
passed on the stitched placement with the largest site distance at 23.2 um.
The overview of the stitched placement showed the zones as in release 2.0,
with the 28 spare groups spread over the core and the bank cluster beside
the register bank.

The review of the change on this placement found the bank cluster too dense
(70% of a 4.7 by 4.9 um box, tie nets of over 100 pins) and no rule against a
spare flop at the end of a chain. The next run, base-2, takes one tie pair for
each 8 bank cells, two free sites between bank cells, and stitching that moves
spare flops off chain ends. Its detailed route was not run.
