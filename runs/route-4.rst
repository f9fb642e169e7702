===========================================
route-4: clock trunk widths from the tables
===========================================

route-4 is ``make`` stage by stage, eight threads, in a clean clone of commit
4d79c38, into which route-3's build folder was copied without its checks and
views. The stamps left synthesis, floorplan and macros as they were, and every
stage from the pins on ran again, because 56ceb17 changed ``flow/pins.tcl``
and ``flow/cts.tcl``.

Cause and fix
=============

route-2 and route-3 left six M5.W.3 markers on the clock trunk. Its rule asked
for 0.144 um on M5, and M5's width table allows 0.024, 0.12 and 0.216 um but no
width between them. The rule now takes 0.12 um on M5 and 0.16 um on M6 and M7,
and the clk pin is 0.12 um wide on M5.

Results
=======

==========================  ====================  ====================
Figure                      route-3               route-4
==========================  ====================  ====================
DRC markers beyond stock    6 (M5.W.3)            0
Verdict                     OPEN (drc only)       FAIL (drc, on the
                                                  stale pending row
                                                  alone)
Checks passed               26                    26
Setup, func, SS / TT / FF   +37.4 / +185.0 /      +37.5 / +185.3 /
                            +262.1 ps             +261.8 ps
Hold, func, SS / TT / FF    +18.9 / +10.6 /       +18.5 / +9.9 /
                            +2.0 ps               +0.9 ps
Clock skew (sign-off)       44.4 ps               46.5 ps
Clock tree, own, SPEF       297.5 / 48.4 ps       300.6 / 50.6 ps
Clock slew (sign-off)       33.7 ps               33.2 ps
Port skew                   17.4 ps               18.4 ps
IR drop                     1.25%                 1.25%
Placed cells                101,723               101,728
==========================  ====================  ====================

.. code-block:: text

   fail pending/rule/M5.W.3: nothing fails under the pending row
        lfr:drc:rule/M5.W.3: remove the row
   SIGNOFF FAIL lfr (not signed off): 26 passed; failed: drc; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record

The only failing item is the pending row itself, which was removed at 8fef969.
The ECO repaired hold at FF from -2.29 ps to +1.20 ps (25 cells) in one round,
and sign-off read +0.95 ps, so hold is met with 4 ps less than the chip's 5 ps
margin. The deck ran on 72 of the 360 windows, as in every run.

The project's checks on route-4's database passed the floorplan, scan shift,
four-state simulation, the clock tree with the SPEF (300.6 ps, 50.6 ps), the
SLVT share (1.51%) and the gated-flop share (96.66%), and failed the power
ratios as route-3 did (idle 36.3%, quarter 51.3%), since the RTL and the tree
are route-3's.
