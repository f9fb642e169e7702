====
Runs
====

Each row is one run of the flow on the full-size design (all units, 25 lanes,
seven SRAMs), at 1.0 GHz up to release-3.1 and at 1.2 GHz from grade-1 on. Timing is at the slow corner with 5% derates and the
SRAM derate. Placement rows use the pre-tree setup uncertainty of 110 ps with
ideal clocks and placement parasitics; later stages use propagated clocks.
Timing of the routed runs is sign-off's, with extracted parasitics (worst over corners,
hold at FF). Stages not reached leave their columns empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - place-1
     - 981d5ef
     - detailed placement
     - -354.9
     - -182,598
     -
     -
     -
     - 15,212
     - 58.8%
   * - place-2
     - 981d5ef with flow changes
     - detailed placement
     - -94.6
     - -4,619
     -
     -
     -
     -
     - 55.4%
   * - place-3
     - 92ab9c2, upsampler uncommitted
     - detailed placement
     - -76.9
     - -3,993
     -
     -
     -
     - 14,938
     - 55.1%
   * - place-4
     - 9556710
     - detailed placement
     - +15.3
     - 0
     -
     -
     -
     - 14,052
     - 54.2%
   * - place-5
     - 19709e4
     - detailed placement
     - +38.2
     - 0
     -
     -
     -
     - 14,164
     - 54.3%

   * - place-6
     - e830d79 (frozen RTL and outline)
     - detailed placement
     - +45.4
     - 0
     -
     -
     -
     - 14,189
     - 54.4%
   * - route-1
     - d671ea5 with the fixes of e87360b and a45d92f
     - GDS, whole sign-off
     - +0.6
     - 0
     - -1.0
     - 0
     - 5 router markers, DRC 0
     - 15,561
     - 58.8%
   * - tree-2
     - 9444a54 placement, cloned gates
     - clock tree (trial)
     -
     -
     -
     -
     -
     -
     -
   * - cts-2
     - ebc7271 flow on the frozen RTL
     - timing repair after the tree
     - +11.2
     - 0
     - +8.3
     -
     -
     -
     - 56.7%
   * - tree-3
     - 2a5fd2f flow, placement of cts-2
     - clock tree (trials t1 to t5)
     -
     -
     -
     -
     -
     -
     -
   * - cts-3
     - trial t4 of tree-3
     - timing repair after the tree
     - +15.0
     - 0
     - +7.2
     -
     -
     -
     - 56.5%
   * - route-2
     - aef2c9a (stages from 429ba28 on, same content)
     - GDS, whole sign-off, own checks
     - +37.4
     - 0
     - +3.5
     - 0
     - 0 router markers, 6 DRC (M5.W.3)
     - 14,628
     - 56.0%
   * - route-3
     - 77da73b, route-2's database to detailed routing
     - ECO, GDS, whole sign-off, own checks
     - +37.4
     - 0
     - +2.0
     - 0
     - 0 router markers, 6 DRC (M5.W.3)
     - 14,628
     - 56.0%
   * - route-4
     - 4d79c38 (stages from the pins on)
     - GDS, whole sign-off, own checks
     - +37.5
     - 0
     - +0.9
     - 0
     - 0 router markers, 0 DRC
     - 14,629
     - 56.0%
   * - route-5
     - 890b5af to 6c42816, stage by stage from synthesis
     - GDS, whole sign-off, own checks
     - +32.8
     - 0
     - +9.9
     - 0
     - 0 router markers, 0 DRC
     - 14,632
     - 56.0%
   * - route-6
     - 442801e to 7e3eda3, stage by stage from synthesis
     - GDS, whole sign-off, own checks
     - +42.7
     - 0
     - +6.9
     - 0
     - 0 router markers, 0 DRC
     - 14,676
     - 56.2%
   * - route-7
     - e6201b2 and 45564bd, from the tree on route-6's database
     - ECO (stopped: two routing markers)
     -
     -
     -
     - 0
     - 0 router markers after detailed route, 2 after the ECO
     -
     -
   * - route-8
     - 3e93dda to 2bfc430, from route-7's detailed route
     - GDS, whole sign-off (fail: slew), own checks
     - +39.2
     - 0
     - +7.8
     - 0
     - 0 router markers, 0 DRC
     - 14,680
     - 56.2%
   * - route-9
     - 1763e8b to 2c6c1ba, from route-7's detailed route
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - +39.5
     - 0
     - +7.8
     - 0
     - 0 router markers, 0 DRC
     - 14,680
     - 56.2%
   * - release-1.0
     - c9206c5, unbroken from an empty build folder
     - GDS, views, whole sign-off (SIGNOFF PASS) and ``--release`` (pass), own checks
     - +39.5
     - 0
     - +7.8
     - 0
     - 0 router markers, 0 DRC
     - 14,680
     - 56.2%
   * - tree-4
     - b6c5044, from release 1.0's placed database
     - global route
     - +24.4
     - 0
     - +10.1
     - 0
     -
     - 14,563
     - 55.5%
   * - release-1.1
     - bd4ea3c, unbroken from an empty build folder
     - GDS, views, whole sign-off (SIGNOFF PASS) and ``--release`` (pass), own checks
     - +39.4
     - 0
     - +5.1
     - 0
     - 0 router markers, 0 DRC
     - 12,997
     - 51.1%
   * - route-10
     - 7c5fb6d to bd4ea3c, closure run of release 1.1
     - GDS, views, whole sign-off (SIGNOFF PASS), own checks
     - +39.4
     - 0
     - +5.1
     - 0
     - 0 router markers, 0 DRC
     - 12,997
     - 51.1%
   * - outline-1
     - a96556f, release 1.1's netlist at the 54% outline
     - global route (stopped in detailed route)
     - +13.3
     - 0
     - +10.0
     - 0
     -
     - 13,111
     - 56.0%
   * - route-11
     - 7bc6d6a to 8f78f42, closure run of release 2.0
     - GDS, views, whole sign-off (SIGNOFF PASS), own checks
     - +43.3
     - 0
     - +8.4
     - 0
     - 0 router markers, 0 DRC
     - 13,090
     - 56.3%
   * - release-2.0
     - 8f78f42, unbroken from an empty build folder
     - GDS, views, whole sign-off (SIGNOFF PASS) and ``--release`` (pass), own checks
     - +43.3
     - 0
     - +8.4
     - 0
     - 0 router markers, 0 DRC
     - 13,090
     - 56.3%
   * - eco1-1
     - 9b1d630 (release 2.1's ECO on release 2.0's database)
     - ECO placement and detailed routing, stopped: the patch matched a reset
       term to a wrong net
     -
     -
     -
     -
     -
     -
     -
   * - eco1-2
     - 27e2a43
     - ECO to GDS, sign-off without the bench: clk left open by the router
     - +42.7
     - 0
     - +8.4
     - 0
     - 0 router markers, 0 DRC, LVS open on clk
     - 13,093
     - 56.3%
   * - eco1-3
     - 6187ec2 with the restore rule narrowed to rule nets
     - ECO to GDS, views, whole sign-off of lfr_eco1 (SIGNOFF PASS), own checks
     - +42.5
     - 0
     - +8.3
     - 0
     - 0 router markers, 0 DRC
     - 13,093
     - 56.3%
   * - release-2.1
     - e5102bd, unbroken from an empty build folder: release 2.0, then the ECO
     - GDS, views, whole sign-off of lfr and lfr_eco1 (SIGNOFF PASS) and
       ``--release`` of lfr_eco1 (pass), own checks
     - +42.5
     - 0
     - +8.3
     - 0
     - 0 router markers, 0 DRC
     - 13,093
     - 56.3%
   * - outline-2
     - dcb26be with flow/spare_plan.tcl of 795783a
     - global route, no spare cells placed
     - +14.1
     - 0
     - +10.0
     - 0
     -
     - 13,109
     - 56.5%
   * - spares-1
     - 48d087c
     - global route, spare cells on release 2.0's outline
     - +10.0
     - 0
     - +9.5
     - 0
     -
     - 13,205
     - 56.4%
   * - hold-1
     - 8da80be on release 2.0's ECO database
     - scan_hold stage only (OpenROAD's extraction)
     -
     -
     - +8.25 to +18.02 on scan_in[6]
     -
     - no new router markers
     -
     -
   * - hold-2
     - 8da80be, ECO at 14 ps on release 2.0's detailed route
     - ECO, scan_hold and fill (OpenROAD's extraction)
     -
     -
     - +13.89
     -
     - 0 router markers
     -
     -
   * - base-1
     - 4b745db
     - global route
     - +11.7
     - 0
     - +10.0
     - 0
     -
     - 13,208
     - 56.8%
   * - base-2
     - d71a213 (stages to global route from 5ab553c)
     - GDS, views, whole sign-off (equiv failed on 42 spare flops, then
       SIGNOFF PASS, 29 passed, with the spare reference), own checks
     - +21.0
     - 0
     - +13.2
     - 0
     - 0 router markers, 0 DRC
     - 13,128
     - 56.9%
   * - release-3.0
     - 4b7eedc, unbroken from an empty build folder
     - GDS, views, whole sign-off (SIGNOFF PASS, 29 passed), own checks,
       ``--release`` against base-2's record (pass)
     - +23.6
     - 0
     - +13.6
     - 0
     - 0 router markers, 0 DRC
     - 13,128
     - 56.9%
   * - revision-1
     - b62d433's flow/revision.tcl on base-2's final database, with M1 frozen
     - ID revision 0x02 to 0xFD on metal, sign-off's frozen, layout, deck and
       timing items (frozen failed on M1)
     - +21.0
     - 0
     - +13.2
     -
     - 0 router markers, 0 DRC
     - 13,128
     -
   * - revision-2
     - b62d433 on release 3.0's final database
     - ID revision 0x02 to 0xFD on metal, sign-off's frozen, layout, deck and
       timing items (all pass), mask comparison (pass)
     - +23.6
     - 0
     - +13.6
     -
     - 0 router markers, 0 DRC
     - 13,128
     -
   * - eco2-1
     - c7e7cee on release 3.0's kept database
     - release 3.1's ECO: stopped at detailed routing (DRT-0155, the M2 to M5
       range reached the detailed router)
     -
     -
     -
     -
     -
     - 13,128
     -
   * - eco2-2
     - c7e7cee with the range fix, on the kept database
     - release 3.1's ECO: detailed route with 0 markers, then stopped in the
       layer check (no ``odb::getWireShapes``)
     -
     -
     -
     -
     - 0 router markers
     - 13,128
     -
   * - eco2-3
     - 13a4dd5 on the kept database
     - release 3.1's ECO to GDS; sign-off's layout, logic and timing items
       (20 of 20 pass), mask comparison (pass)
     - +23.6
     - 0
     - +13.6
     -
     - 0 router markers, 0 DRC
     - 13,128
     -
   * - eco2-4
     - e67155f's bench on eco2-3's database
     - closure run: SIGNOFF PASS lfr_eco2 (30 passed), every project check
     - +23.6
     - 0
     - +13.6
     -
     - 0 router markers, 0 DRC
     - 13,128
     -
   * - release-3.1
     - e67155f, fresh clone, kept release 3.0 database
     - release: SIGNOFF PASS lfr_eco2 (30 passed), every project check,
       mask comparison and view check; ``--release`` 31 passed
     - +23.6
     - 0
     - +13.6
     -
     - 0 router markers, 0 DRC
     - 13,128
     -
   * - grade-1
     - 1425bcf less the mirroring change (release 3.1's RTL at 833 ps)
     - detailed placement
     - -127.8
     - -31,554.8
     - -12.8
     -
     -
     - 13,048
     - 56.3%
   * - closure-1
     - 05f4eb9, fresh clone; ECO reroute of 39eca4a applied by hand after its
       stop
     - ECO (repair and reroute on the extracted route, OpenROAD's extraction);
       sign-off not run
     - +3.2 (-1.7 before the ECO's repair)
     - 0
     - +12.3 at FF (+4.3 before the ECO's repair)
     - 0
     - 0 after detailed routing and after the ECO
     - 12,702 (global route)
     - 57.1%
   * - port-1
     - db8a32e's place stage on closure-1's spares.odb
     - detailed placement (the scan enable artifact aside, as in closure-1)
     - -15.4
     - -36.6
     - -12.9
     -
     -
     - 12,184
     - 55.4%
   * - closure-2
     - 9a11825, fresh clone
     - detailed placement, stopped (pv_out_valid from the west pin register)
     - -61.9
     - -66.4
     -
     -
     -
     -
     - 55.4%
   * - closure-3
     - c255e54, fresh clone
     - global route, stopped in detailed routing for dde244a
     - +10.6
     - 0
     - +6.3
     - 0
     -
     - 12,699
     - 57.1%
   * - closure-4
     - dde244a, fresh clone
     - sign-off, SIGNOFF PASS (28 passed); view check pending
     - +21.7
     - 0
     - +13.0 at FF
     - 0
     - 0
     - 12,618
     - 56.8% (without fill)
   * - closure-4b
     - 2071bb2, fresh clone on a copy of closure-4's build folder
     - sign-off of closure-4's layout, SIGNOFF PASS (28 passed); view check pending
     - +21.7
     - 0
     - +13.0 at FF
     - 0
     - 0
     - 12,618
     - 56.8% (without fill)

Records of the runs that decided something are in this folder, one file each.
