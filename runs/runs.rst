====
Runs
====

Each row is one run of the flow on the full-size design (all units, 25 lanes,
seven SRAMs) at 1.0 GHz. Timing is at the slow corner with 5% derates, the SRAM
derate and the pre-tree setup uncertainty of 110 ps, with ideal clocks and
placement parasitics. Stages not reached leave their columns empty.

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

Records of the runs that decided something are in this folder, one file each.
