=============
Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below was reproduced on the plan, the
plan was changed, and the test or run in the last column covers it. Findings
DR-14 to DR-17 come from a second reading of the plan. Release 2.0's new
floorplan was read in the same way against the requirements and the plan
alone, and its rows follow as DR-18 to DR-29. Release 2.1's change (the
smoothing skip and the ECO that carries it into release 2.0's database) was
read against the requirements, the plan and the change itself, and its rows
follow as ECO-01 to ECO-13. The first trial of the ECO was still routing during
that reading, so its rows rest on the netlists and the trial's edit list.
Release 3.0 (a new base with spare cells, revision ties, a 1.600 to 1 die and
a 10 ps hold floor) brings rows R3-01 to R3-05 from the plan, and a reading of
the requirements, the plan and the change for concrete failing cases gave rows
R3-R01 to R3-R24. That reading had the placed database of run base-1 and the
trial databases of runs spares-1, outline-2, hold-1 and hold-2, and no routed
release 3.0 database, so its rows on routing, extraction, equivalence and LVS
rest on reasoning or on those trials. Row R3-R25 comes from the closure run,
and row R3-R26 from the trial of a revision change on its database. Release
3.1 (STATUS.REFUSED, CTRL.CLEAR and ID revision 0x03 as a metal-only ECO on
release 3.0's database) brings rows R31-01 to R31-04 from the plan, and a
reading of the requirements, the plan and the change gave rows R31-R01 to
R31-R08. That reading had release 3.0's final netlist and the ECO's edits on
it before routing, and no routed ECO database. Release 4.0 (the 1.2 GHz grade
on a new base) brings rows R4-01 to R4-05 from the plan, and a reading of the
requirements, the plan and the changed RTL, constraints and placement script
for failing cases gave rows RV4-01 to RV4-06. That reading had the RTL and
scripts of commits 05f4eb9 to 9fefb05 with the upsampler's last edits still in
the working tree, simulated the front end and upsampler unit benches and ten
of the twelve bench runs at 833 ps, and had no routed database. It did not
check the gate-level runs, the four-state run, any flow run, or determinism
inside synthesis, placement and routing. The port hold in core reset, the
east copy of the reset pin register and the upsampler's schedule below 25
lanes had a second reading of the same kind, which gave rows RV4-07 and
RV4-08. It had the RTL and scripts of dde244a and closure-3's placed and
routed reports, simulated the reset pin registers with the LF output queue for
rst_n pulses of 1, 2, 3 and 16 cycles, replayed the packed schedule for LANES
15 to 24, ran the upsampler unit bench for LANES 15 to 24 (70 runs) and a core
reset in every cycle of a slot at LANES 15 and 24, and found no fault that
loses, duplicates or corrupts data. It did not run the gate-level runs or the
flow.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 32 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A new column completed the X, Y and B windows in one cycle, so the 12
       samples of the window left 7 to 18 cycles later, against 10.
     - high
     - Each channel takes its completing column when its own four phases
       start, 4 cycles apart, and six stages follow the window register. The
       last sample leaves 9 cycles after its window is complete.
     - Bench run workload (FIGURE preview_latency_cycles over every sample
       with a port marker, every sample checked); the latency assertion in
       ``lfr_upsample`` for the rest.
   * - DR-02
     - The shipped 256x64 model ORs each write into the old word and returns X
       while ce_in is low, so reused row slots and a second group's map read
       back wrong.
     - high
     - Both SRAM wrappers use the project's own behavioural models with a
       plain write, named as the macro models for sign-off. Read data is
       captured in the cycle after the read.
     - Control unit test (two patterns written to one address); bench runs
       groups and workload (more than six rows, two vertical groups).
   * - DR-03
     - A source in bitstream order sent a group's LF rows before its map, and
       lf_out waited for a map that never came. Map g0, map g1, LF g0 also
       hung.
     - high
     - The interface fixes the order (map after the previous group's last
       row, before the group's first row) and the block enforces it at both
       ready signals.
     - Bench run groups (two stacked groups, and a late second map during
       which lf_out waits).
   * - DR-04
     - Frame B's first pixel came one cycle after frame A ended, before
       software could write B's factors.
     - high
     - Shadow and active sets, START, and lf_in_ready low at a frame's first
       pixel until START takes effect.
     - Bench run frames.
   * - DR-05
     - An inner strip row has 262 input pixels for 256 outputs, so a front
       end at 12 cycles per input pixel starves the preview port.
     - medium
     - The front end takes 4 cycles per raw column. Throughput is counted per
       output pixel and sample over whole rows.
     - Bench run workload (FIGURE lf_cycles_per_pixel and
       preview_cycles_per_sample over whole rows of the inner strip).
   * - DR-06
     - A core reset cleared the bridge acknowledge three cycles after it rose,
       so one access had two outcomes and pready could rise in reset.
     - high
     - During a core reset the core half answers without touching a register,
       ends the access with pslverr, and lets its acknowledge fall only after
       the request falls.
     - Bench run resets (core reset at every core cycle of an access, several
       pclk phases).
   * - DR-07
     - LF width 257: the last strip has one column and one overlap column, so
       a sequencer that counts three overlap columns shifts every later row.
     - medium
     - lf_in flags mark the image edges and overlap. Overlap is
       ``min(3, n)`` and mirroring happens at the image edges.
     - Bench run widths (1, 2, 3, 257, 258, 259).
   * - DR-08
     - An APB reset just after a core reset changed the address and data
       while the core still saw the old request.
     - medium
     - Address, data and direction sit in pclk hold registers that presetn
       does not clear and that reload only while the synchronized
       acknowledge is low.
     - Bench run resets (presetn stepped through each core cycle after
       rst_n ends, every configuration register checked).
   * - DR-09
     - A gated bank whose enable includes its own reset opened one edge late,
       so a one-cycle reset never reached it.
     - medium
     - A gate's reset term is the reset one distribution stage ahead of the
       bank's reset, or the bank's reset itself as an OR of flop outputs.
     - Bench run resets (core reset in mid-traffic, first row after release);
       four-state simulation with reset at its minimum length.
   * - DR-10
     - The smoothing zone could not hold three 128x64 SRAMs with pin channels,
       and the east zone started at 66 to 79% density.
     - high
     - Zones split by cell area near x = 75 um, the 128x64 SRAMs stacked on
       one channel, two upsampler SRAMs on one channel, registers on the north
       edge.
     - Floorplan check in CI (density per zone, legal macros at global
       placement).
   * - DR-11
     - A scan flop costs about 115 ps, so 850 ps of logic missed by 147 ps
       once skew was counted.
     - high
     - 715 ps of logic and wire per stage, and 80 ps of skew added to the
       setup uncertainty before the tree.
     - Placed timing at SS with 5% derates and the pre-tree uncertainty.
   * - DR-12
     - A stock tree from the southwest corner reaches about 370 ps, and a
       trunk added later leaves gated branches unbalanced.
     - medium
     - An M6 and M7 trunk to a central root in the first tree, every gated
       net listed, early branches padded after the tree.
     - Insertion and skew script at SS after the tree.
   * - DR-13
     - Above 25 lanes the preview port still limits a pixel to 12 cycles, so
       extra lanes would be idle cells.
     - medium
     - LANES stays 25. The RTL elaborates and runs from 15 to 30.
     - Synthesis cell report by unit; lanes check at 15, 25 and 30.
   * - DR-14
     - START copied the shadow set at once, so the rows of frame N still in
       the upsampler (about 9 us) used frame N+1's weights.
     - high
     - START stays pending until the previous frame has left both outputs,
       and configuration writes while it is pending end with pslverr.
     - Bench runs frames and apb.
   * - DR-15
     - LF height 9 (1 modulo 8): the next map could overwrite tile row 1
       before the cache had loaded it for the last LF row.
     - high
     - tf_in_ready stays low after a group's last row until the cache holds
       that group's last tile row.
     - Bench run tiles (h9 with lf_out stalled and the next map offered at
       once).
   * - DR-16
     - A partial group's map length and layout were undefined, so lf_out
       could wait for tiles that never came.
     - high
     - Every group sends exactly 512 beats in raster order of its 32 x 32
       tiles, padding the tiles outside the image.
     - Bench run tiles (case partial).
   * - DR-17
     - At each row start the next window needs seven raw pixels, so the
       preview port idled 65 cycles per row without a queue ahead of the
       upsampler.
     - high
     - Eight-entry column queues in the upsampler, a front end three times
       faster, and non-completing window entries taken between a channel's
       phase groups.
     - Bench run workload (throughput over whole rows of an inner strip).
   * - DR-18
     - Release 2.0 changes the outline after RTL freeze, where the requirements
       fix it, so the block's LEF and pin positions change in the chip.
     - high
     - The new outline is fixed in ``CORE_SIZE`` and stays under the
       specification's die area limit (34,897 um2). The integration notes give
       the new outline, pin positions and what the chip must change.
     - Sign-off's lock and goals (die area); floorplan check in CI (outline,
       and ``CORE_SIZE`` once it is set).
   * - DR-19
     - The die is 1.570 to 1 and the core 1.588 to 1, not 1.6, and cells, scan
       growth and SRAMs fill 53.4% of the core, not 54%. A core of 220.32 by
       136.08 um would give a die of exactly 1.6 and 54.0%.
     - medium
     - None. The outline is the floorplan stage's own derivation, which rounds
       both sides up from the exact 54% core, and the core is 1.6 to 1 within
       the row and site steps. With taps and scan flops the utilization at
       floorplan is 53.7%. The plan states the figures. Release 3.0 steps the
       height by single rows and takes the ratio on the die, which gives a die
       of 1.600 to 1 at 54.14% with the spare cells.
     - Floorplan report of the release run. From release 3.0, the floorplan
       check's die ratio and utilization at floorplan, and sign-off's
       die_area_um2.
   * - DR-20
     - The plan did not name the clock cells' Vt. Over the 339 um path from the
       pin through the root to the far corner, RVT buffers and gates give about
       400 ps of insertion, over the 350 ps limit, and LVT about 315 ps.
     - medium
     - The plan states SLVT clock buffers and gates and scales from release
       1.1's 300.5 ps over a 356 um path.
     - Clock check after the tree; sign-off's clock figures.
   * - DR-21
     - Macro x positions (74.72, 91.44, 124.36, 141.08 um) are not whole sites,
       so snapping each to a site would overlap the smoothing column and
       upsampler x by 0.034 um.
     - low
     - None. The macros are placed where the script computes them and are not
       snapped, the column and upsampler x abut exactly, and the script and the
       floorplan check reject any overlap. Release 1.1 placed its macros off
       the site grid in the same way and passed DRC.
     - Floorplan check in CI (legal macros); DRC of the release run.
   * - DR-22
     - The pin table's column gave the total length of each edge's pins as a
       pitch.
     - low
     - Column renamed. Each edge needs at most 9.2 um of its span at a pitch of
       two tracks.
     - Pin placement of the release run.
   * - DR-23
     - The tile row cache and the LF output queue had no zone, and the north
       zone overlaps the west and centre west zones.
     - low
     - The plan puts the cache in the west zone and the queue in the east zone,
       and the north zone takes precedence where they overlap.
     - Floorplan check in CI (density per zone).
   * - DR-24
     - The clock pin stands 21.4 um east of the die's corner, beside the tile
       map, so the chip's spine needs that much more wire.
     - low
     - None. The pin's position is as in release 1.1 and is given in the
       integration notes.
     - Floorplan check in CI (pin sides).
   * - DR-25
     - Checked: the south row of SRAMs is 157.8 um long against a 219.456 um
       core, and the smoothing column (69.12 um) leaves 42 um below the north
       zone.
     - none
     - No fault. 61.66 um of core is left east of the row.
     - Floorplan check in CI (legal macros).
   * - DR-26
     - Checked: every SRAM's pins face a channel of at least 15 um (58.0, 16.2
       and 61.66 um), and each side without pins abuts an edge or a macro or
       carries a blockage.
     - none
     - No fault. The channel between upsampler x and y keeps its 16.2 um.
     - Floorplan check in CI (pin channels, open sides).
   * - DR-27
     - Checked: 92, 96, 83 and 35 pins on the west, east, north and south spans
       of 94.1, 138.2, 73.2 and 53.6 um.
     - none
     - No fault. The densest edge (north) has 0.88 um a pin.
     - Floorplan check in CI (pin sides and zones).
   * - DR-28
     - Checked: static IR drop at release 1.1's power on the smaller core, with
       11% more current per unit of placeable area, is about 1.20% on VDD and
       1.37% on VSS.
     - none
     - No fault. The grid keeps release 1.1's straps, and 2% would need 63%
       more current density.
     - Sign-off's IR figures of the release run.
   * - DR-29
     - Checked: global-route demand at release 1.1's wire length on the smaller
       core is about 22.8% of the adjusted supply, and M2 about 65%; about 400
       nets cross the upsampler x and y channel against about 790 adjusted
       tracks.
     - none
     - No fault.
     - Global route congestion report of the closure run.
   * - ECO-01
     - The patch finder matched skip_shadow's reset term (not in reset) to a
       base net that also needs one of 19 preview write selects, because the
       two differ only when all 19 are 0, which 65,536 random patterns see
       0.125 times on average. SKIP written while idle would read back 0.
     - high
     - Every base net that the patch takes is now proved equal to the net it
       stands for (Yosys SAT on the two cones cut at the flops) and must have
       the same support. The finder rejected three matches in four rounds
       before the proof passed.
     - Patch log of the ECO; sign-off's equiv on the ECO's database.
   * - ECO-02
     - A patched net that is rarely true (the SMOOTH write strobe, 16
       independent bits) could be simulated as all zeros and tied low, so SKIP
       could never be written.
     - medium
     - A tie is taken only when proved. Three quarters of the patterns are
       biased (ones at 1/8, 7/8, 1/32 and 31/32), so wide decodes come true.
     - Patch log; sign-off's equiv.
   * - ECO-03
     - Five base nets that the first patch used were outputs of hold buffers on
       scan paths, so functional logic hung on buffers that a later hold repair
       may change.
     - low
     - The finder prefers a net driven by its flop or by logic to a buffer's
       copy.
     - Patch edit list (no net driven by a hold buffer is used).
   * - ECO-04
     - The first ECO build ran release 2.0's bench and model: the apb and
       resets runs failed on the ID and on 0x038, and no run set SKIP.
     - high
     - The bench and model changes are patches in eco/, with a run that
       alternates skipped and smoothed frames and three deliberate faults.
     - Bench on the patched RTL and on the ECO's netlist; faults in
       ``signoff/lfr_eco1_faults.toml``.
   * - ECO-05
     - The frozen check keeps placement and clock tree with no exception, but
       the ECO removes 32 cells and adds 3 flops to gated clock nets.
     - medium
     - The exception lists the removed cells, the new clock sinks and the fill
       that gives way to new cells, by name.
     - Sign-off's frozen check on the ECO's database.
   * - ECO-06
     - The first trial stitched the new flops into one chain across three
       clock leaves, and checked no hold on the scan inputs it changed.
     - medium
     - Each new flop goes ahead of the nearest chain flop on its own clock
       leaf, and hold on the new flops' D and SI pins and on the SI pins behind
       them is repaired on the ECO's extraction to 10 ps.
     - Scan shift check and sign-off's timing on the ECO's database.
   * - ECO-07
     - Checked: START takes effect only when the last LF pixel and preview
       sample of the previous frame have left, and the only later stream
       entries are flush entries, whose output is 0 with or without SKIP.
     - none
     - No fault.
     - Bench run with frames back to back and SKIP changed between them.
   * - ECO-08
     - Checked: a SMOOTH write in the cycle START takes effect sees START
       pending and ends with pslverr; one cycle later it reaches only the
       shadow set, after the active set has loaded.
     - none
     - No fault.
     - Bench run that writes SMOOTH around START.
   * - ECO-09
     - Checked: both new flops' gates open on reset, so a core reset clears
       SKIP in both sets, and an APB reset leaves it.
     - none
     - No fault.
     - Bench run with each reset during a skipped frame.
   * - ECO-10
     - Checked: with SKIP set every stream entry takes the window centre in all
       three channels, seam columns included, on the same edges as before, so
       throughput and preview latency do not change.
     - none
     - No fault.
     - Bench run with a strip seam, against the model on LF out and preview.
   * - ECO-11
     - The interface said that address bits 1 and 0 are ignored, but the decode
       compares all 12 bits, so 0x039 ends with pslverr. This predates release
       2.1.
     - low
     - The interface now says that an address with bit 1 or 0 set is not
       mapped.
     - Bench apb run (unmapped addresses).
   * - ECO-12
     - Checked: the sweep removes the 32 cells that only fed the four rewired
       flop inputs (the old read multiplexer and error cones and one
       inverter); none is a buffer, flop or clock gate.
     - none
     - No fault.
     - ECO log; sign-off's equiv.
   * - ECO-13
     - Checked: cfg_skip stands about 5 um from its gate copy on a 17-sink
       leaf, and the strobe-gate flops 6 to 8 um from theirs; the path from
       cfg_skip to band3_edge is one gate and about 51 um of wire.
     - none
     - No fault.
     - Sign-off's timing and clock figures on the ECO's database.
   * - R3-01
     - Release 2.1's change, redone on metal, needs 3 flops on the strobe and
       active gates and 51 gates within 30 um of them (12 OA222, 7 OA22, 6
       OA21, 6 AND5, 5 AND4, 3 AND3 and others). Built from NAND2, NOR2, INV
       and OAI22 those cones take about 140 gates, more than a small cluster
       and the grid groups in reach hold.
     - high
     - The bank cluster holds 4 flops on each of the two gates and 100 gates
       in the kinds that change used, at least its count of each.
     - The spare check's kinds and distances (``scripts/check_spares.py``),
       and the mapping of release 2.1's edit list in the release record.
   * - R3-02
     - Release 1.1 repaired hold to 10 ps with 930 buffers and signed off at
       +5.1 ps, release 2.0 repaired to 15 ps with 1,894 and signed off at
       +8.4 ps. Ending at 10 ps after the last wiring change needs a repair
       target near 14 ps.
     - high
     - The ECO repairs to 14 ps, the scan input paths get their own stage, and
       the hold buffers stay at or under release 2.0's 1,894, counted by
       class.
     - Sign-off goals ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns``
       of at least 10 ps, and ``scripts/check_hold_buffers.py`` on the final
       database.
   * - R3-03
     - The 16 scan input pins sit on the south edge and leaf-ordered chains
       start up to 190 um away. Moving a chain head breaks its clock leaf, and
       reordering chains breaks the leaf stitching.
     - medium
     - Chain heads stay. The scan_hold stage repairs the scan input paths with
       buffers beside the pins on the ECO's final extraction, and no later
       stage routes.
     - ``reports/scan_hold.txt`` and sign-off's hold at FF in both modes.
   * - R3-04
     - Release 2.0's floorplan script steps the core height by 8 rows and
       applies the ratio to the core, which gives 1.576 to 1 for this netlist,
       and no 8-row step reaches 1.600 within 32,000 um2.
     - medium
     - The height steps by single rows, the width by 0.432 um, and the ratio
       is taken on the die.
     - The floorplan check's outline rules with their broken cases
       (``tests/flow``), and ``die_area_um2`` from sign-off.
   * - R3-05
     - Most gates outside the register bank have no reset term in their
       enables, so a spare flop on them stays unknown through reset, and the
       four-state check simulates rtl/, which has no spares.
     - medium
     - No claim that spare flops are known. Their outputs feed only the next
       scan input, no chain ends on one, and a change that needs a resettable
       flop takes one from the bank cluster.
     - Scan shift through every chain with the spare flops, the gate-level
       runs on the final netlist, and the spare check's chain-tail rule.
   * - R3-R01
     - ``scripts/four_state.sh`` compiled rtl/ with a stand-in for the clock
       gate cell only, so Icarus stopped on the revision ties (unknown module
       TIEHIx1_ASAP7_75t_L).
     - high
     - Tie cell stand-ins beside the clock gate's in every Icarus and
       Verilator script.
     - ``make test-checks`` (four-state check).
   * - R3-R02
     - The control unit run listed lfr_regs.sv but not lfr_revision.sv, and
       its bench expected release 2.0's ID and an unmapped 0x038.
     - high
     - The source list takes lfr_revision.sv, the bench expects 0x4C465202 and
       uses 0x039 as an unmapped address.
     - ``make test-units`` (control).
   * - R3-R03
     - The front unit's Icarus bench connects by ``.*`` and had no
       ``cfg_skip``, so its four runs stopped. No unit case sets SKIP.
     - high
     - The bench holds ``cfg_skip`` low. The skip path is tested by the
       bench's skip run and the four skip faults, not by a unit case.
     - ``make test-units`` (front); bench run skip and
       ``signoff/faults.toml``.
   * - R3-R04
     - The lanes check (elaboration at LANES 15, 25 and 30) failed in
       Verilator and Yosys on the tie cells.
     - medium
     - Tie stand-ins for Verilator and the SIMPLE Liberty for Yosys.
     - ``scripts/lanes_check.sh``, six elaborations.
   * - R3-R05
     - A grid spare flop holds an unknown value after reset. Last in a chain,
       it would leave a scan_out port unknown in the layout while the four-
       state check on rtl/ passes. In run spares-1 two spare flops stood near
       chain ends.
     - medium
     - Stitching moves spare flops off the end of every chain, and the spare
       check fails on a chain that ends on one.
     - ``scripts/check_spares.py`` on the final database, and its broken chain
       table in ``tests/spares``.
   * - R3-R06
     - Every spare flop is on a gated clock. A status change, such as a sticky
       bit set by a frame event, needs a flop clocked on that event, and the
       bank's gates open only on APB access, START or reset.
     - medium
     - Kept as planned, since spare flops must be gated sinks. Such a change
       ORs its event into a bank gate's enable through a spare gate
       (integration notes, Metal-only changes).
     - Open: no trial of such a change.
   * - R3-R07
     - Nothing shows that release 2.1's change can be made on metal: the check
       counts kinds and distances only, and the old cone's cells stay under
       ``base_layers`` with inputs that float once cut.
     - medium
     - Freed inputs are tied to the unused group TIEHI or TIELO cells, as the
       integration notes say. A trial metal-only ECO of release 2.1's patch on
       the release 3.0 database was not run.
     - Open: the release record maps the edit list onto the bank cluster by
       kind and count only.
   * - R3-R08
     - The bank cluster stood 70% full in 4.7 by 4.9 um with tie nets of over
       100 pins, so a cut at one pin could strand others and new nets had
       little access.
     - low
     - One tie pair for each 8 bank cells and two free sites between bank
       cells.
     - The spare check's tie counts; the routed database of the closure run.
   * - R3-R09
     - The opposite tie of a revision bit has no net, so nothing shows that
       its output pin keeps an access point once the block is routed.
     - low
     - None in the flow. The flip changes the bit's via and a short wire,
       which a metal-only route may reroute.
     - Runs revision-1 and revision-2: all eight bits flipped on the routed
       database, every opposite pin reached with no router marker.
   * - R3-R10
     - Checked: synthesis keeps eight revision ties with one load each, and
       placement and tie repair leave them fixed. After a flip of bit k, ID
       reads 0x4C4652 followed by 0x02 XOR 2^k.
     - none
     - No fault.
     - Sign-off's equiv and the bench's apb run on the netlist.
   * - R3-R11
     - Checked: on the release 3.0 core every spare group is complete and
       fixed, inputs tied, outputs open, the largest site distance 23.2 um,
       and the bank cluster near the strobe and active gates.
     - none
     - No fault.
     - ``make check`` and ``make check-spares``.
   * - R3-R12
     - ``flow/spares.tcl`` said spare flops were held from stitching on, but
       no stage set it, and two spare QN nets had hold buffers at global route
       in run spares-1.
     - low
     - The comment now says why flops stay free. No repair can size them (scan
       flop masters are dont_use), and a hold buffer on a chain link does not
       touch the spare.
     - The spare check's kinds and masters on the final database.
   * - R3-R13
     - The scan_hold stage enforces its 10 ps floor on the 16 scan input paths
       only, so a register path repaired to 14 ps that extracts 4 ps low ends
       near 10 ps unseen.
     - medium
     - Sign-off goals hold every path at FF to 10 ps in both modes.
     - ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns`` goals.
   * - R3-R14
     - Run hold-1 gave 1,895 hold buffers against the limit of 1,894 on
       release 2.0's database, and the spare flops add chain links.
     - medium
     - The ECO's target falls from 15 to 14 ps (run hold-2: 1,428 buffers).
       The count by class is recorded.
     - ``scripts/check_hold_buffers.py`` on the final database.
   * - R3-R15
     - The scan_hold stage restores ``clk``'s wiring after the route, and its
       marker count came from the router's report before that.
     - medium
     - The stage runs the router's DRC check in a session of its own over the
       box around the routed and restored nets, and fails on more markers than
       the ECO's database has there.
     - ``reports/scan_hold.txt`` and sign-off's drc.
   * - R3-R16
     - The hold work stood on a branch cut before the spare cells.
     - medium
     - Merged before the closure run.
     - The closure run base-2.
   * - R3-R17
     - The flow's timer finds no gated path under shift.sdc, so hold in shift
       mode rests on sign-off alone.
     - low
     - The shift-mode FF hold goal in sign-off.
     - ``hold_slack_shift_FF_ns``.
   * - R3-R18
     - ``CORE_SIZE`` is derived at every synthesis, so about 120 um2 of
       netlist change moves the outline by a row.
     - low
     - Kept derived. The same netlist always derives the same core, and a
       later metal-only change keeps the outline through its frozen table.
     - The floorplan check's outline rules on every run.
   * - R3-R19
     - Checked: 505 rows and 511 columns give a die of 225.072 by 140.67 um
       (1.6000, 31,660.9 um2) at 54.14%, with clk and rst_n at the southwest
       corner.
     - none
     - No fault.
     - The floorplan check on the placed database.
   * - R3-R20
     - Checked: every spare flop is gated, their inputs are constant, and the
       spares add well under 1% of leakage.
     - none
     - No fault.
     - The power check and the gated share on the final database.
   * - R3-R21
     - Checked by reasoning: no spare input floats and open outputs are plain
       unconnected pins for LVS.
     - none
     - No fault.
     - Sign-off's drc and lvs.
   * - R3-R22
     - The spare area is 0.82% of the cell area against the plan's 1.5%.
     - low
     - Kept. The planned kinds at about 24 cells a group average 0.12 um2, so
       1.5% would need twice the cells or mostly large buffers.
     - ``scripts/check_spares.py`` prints the share.
   * - R3-R23
     - CI's ``make check`` ran only the floorplan check, so the spare rules
       were first applied after stitching.
     - low
     - ``make check`` runs the spare check on the placement.
     - ``make ci``.
   * - R3-R24
     - The README pointed at the removed ``make eco1`` rule and the review had
       no rows for release 3.0.
     - low
     - README and these rows written again.
     - This document.
   * - R3-R25
     - Found by the closure run base-2, not by the reading: sign-off's
       equivalence check left 42 grid spare flops undecided, since synth.v has
       no spare cells and a spare flop on a gate that stays shut through reset
       matches no register of it.
     - high
     - The reference of the equivalence check is synth.v with the spare cells
       added as the flow adds them (``scripts/spare_reference.py``). The spare
       flops stay on their nearest gated leaves.
     - Sign-off's equiv on the closure run's database.
   * - R3-R26
     - Found by run revision-1, not by the reading: the integration notes and
       the trial's frozen table said that a metal-only change keeps M1. Each
       new V1 on a cell pin brings an M1 pad, and sign-off's frozen check
       failed on M1 with the eight new VIA12 of a revision change, whose pads
       stand 0.0009 um2 outside the tie pins.
     - medium
     - A metal-only change of this block changes M1 to M7. The notes say so,
       the trial's frozen table keeps the base layers, and the mask
       comparison fails on any drawn change below M1.
     - ``scripts/mask_diff.py`` in ``make revision-trial``, with its small
       cases in ``tests/mask_diff``.

   * - R31-01
     - Closure run base-2 and release 3.0's release run, both at seven threads
       on seven cores, left different base layers (active area 7,251.774 and
       7,251.792 um2 in runs revision-1 and revision-2) from the cts stage on.
       A 3.1 made on a rebuild passes its own frozen table and mask
       comparison, which take the build's own database, while its base layers
       differ from the masks that the chip holds. A match of final.v proves no
       placement, and the release record held no sum for final.odb or
       final.def.
     - high
     - The ECO, its frozen table and the mask comparison start from release
       3.0's own database kept from its release run, named by ``RELEASE30``
       and checked against SHA-256 sums added to its record
       (``eco/release-3.0.sha256``). A rebuild where that is absent says that
       its result is not a metal-only change. The cts stage's departure was
       looked for and recorded (runs/release-3.1.rst, Base).
     - ``scripts/check_base.sh`` before the ECO, with a changed copy of the
       kept netlist seen to fail (``make test-base-check``) and small cases in
       CI; the mask comparison against release 3.0's release GDS.
   * - R31-02
     - An access whose request arrives in the last cycle of a core reset ends
       with pslverr from the bridge one to two cycles later, while the strobe
       gate is shut, so REFUSED stays clear. A refused write followed by a core
       reset alone leaves REFUSED clear as well, though the write and the
       configuration are both lost.
     - medium
     - REFUSED resets to 1 (STATUS resets to 0x11), so that software sees after
       any core reset that writes may have been lost.
     - Bench run refused: reset value, a refused write then a core reset
       alone, an access over the end of a core reset.
   * - R31-03
     - With clear on read, software that polls STATUS for IDLE or
       START_PENDING clears REFUSED unseen, and an APB reset that cuts a
       STATUS read short after the core has carried it out clears the bit
       while the master never gets the data.
     - medium
     - REFUSED is cleared by a write of 1 to CTRL bit 1 (CLEAR), never by a
       read, and a refused access never clears it, so a lost access can only
       leave the bit set.
     - Bench run refused: STATUS reads leave REFUSED, CLEAR clears it, a CTRL
       write refused for START sets it, an APB reset in each phase of a STATUS
       read and of a CLEAR write.
   * - R31-04
     - ``scripts/mask_diff.py`` compares whole layers, so it cannot hold the M6
       and M7 straps while allowing signal wires there, and the router
       rerouted clk, whose trunk is on M6 and M7, in both revision trials.
     - medium
     - The ECO routes on M2 to M5 at most, takes no net whose base wiring
       reaches above M5, gives clk and any other net that the router takes up
       unasked above M5 its base wiring back, and V5, M6, V6 and M7 are
       compared whole with the layers below M1.
     - The mask comparison's layer table in runs/release-3.1.rst, sign-off's
       frozen item with ``layers`` V5 to M7, and the ECO's own layer check.
   * - R31-R01
     - The change had no bench patch at the time of the reading: the locked
       bench on the patched RTL expects STATUS 0x1 and ID 0x4C465202 and
       ended BENCH FAIL (5 errors) in run apb, and no row of the release 3.1
       table was tested.
     - high
     - ``eco/tb.patch`` written from the interface document: reset value
       0x11, ID 0x4C465203, expected REFUSED kept by a model of the flag in
       the bench, and run refused for every row of the release 3.1 table.
     - ``make signoff-bench-eco2`` in CI; bench and gatesim of
       ``signoff/lfr_eco2.toml``.
   * - R31-R02
     - No deliberate fault showed that the bench would catch a flag that is
       never set, set by an accepted access, cleared by a read, not cleared by
       CLEAR or reset to 0.
     - medium
     - Seven fault patches under ``tests/faults`` in
       ``signoff/lfr_eco2_faults.toml``: those five, CLEAR winning over a
       refused 0x3 write, and bit 1 of any accepted write clearing the flag.
     - Sign-off's faults item of ``signoff/lfr_eco2.toml``.
   * - R31-R03
     - The four-state check read only DQ_X over APB. With REFUSED's reset
       removed from the patched RTL (STATUS bit 4 unknown after reset) it
       still passed.
     - medium
     - The four-state bench reads STATUS and ID after the resets and requires
       every bit known.
     - ``tests/four_state/run_bad.sh``: the refused_flag copy without reset
       and a pending flop without reset now fail.
   * - R31-R04
     - Without ``RELEASE30`` the ECO runs on the build's own rebuild, its
       frozen table and mask comparison pass by construction, and
       ``make signoff`` can end in a pass whose base layers are not release
       3.0's masks.
     - medium
     - Kept as the plan allows: make prints for that base, and writes into
       the ECO's build, that its result is not a metal-only change. The
       release is made only with ``RELEASE30``, and its record gives the
       base check.
     - The base line of ``make signoff`` and runs/release-3.1.rst, Base.
   * - R31-R05
     - A route on M6 was caught only by the mask comparison: the frozen table
       had no ``layers`` entry, and the script checked layers only on the nets
       that it touched, not on nets that the router took up unasked. A leaf
       clock net rerouted on M2 to M5 would be listed, not restored.
     - low
     - The frozen table keeps ``layers`` V5, M6, V6 and M7, and every net that
       the router took up unasked and that carries a rule or reaches above M5
       gets its base wiring back. Other such nets stay listed in the edit
       list with their timing in sign-off.
     - Sign-off's frozen item; ``reports/eco2_edits.txt``; the mask
       comparison's cases for M6, V5 and M7.
   * - R31-R06
     - The script reported the new paths' hold but compared nothing with the
       10 ps floor, and has no repair step with a spare BUF or a detour.
     - low
     - The script prints a line when hold at FF is under 10 ps, and sign-off's
       goals hold both modes at 10 ps. No repair step was written, since the
       new paths start at a flop and pass two or three gates: the shortest
       had +34.8 ps at FF in the ECO's extraction (runs/release-3.1.rst).
     - Goals ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns`` of
       ``signoff/lfr_eco2.toml``.
   * - R31-R07
     - The two shared decodes were taken by name without a check, so on a base
       with other synthesis numbering the script would wire a wrong decode
       and only equivalence would catch it.
     - low
     - Both are checked to be decodes of the twelve acc_addr registers alone.
     - Sign-off's equivalence item on the ECO's database.
   * - R31-R08
     - The interface document still gave STATUS 0x1 after both resets, and its
       row for a CTRL write with bit 1 at 0 contradicted the row for a START
       write while START is pending.
     - low
     - Both resets now name 0x11 for release 3.1, and the row reads "not
       refused".
     - Bench run refused (START while pending with bit 1 at 0 sets the flag).
   * - R4-01
     - With every input straight to a flop, a port register cannot know in
       the same edge whether its beat was taken, and release 2.0's worst path
       (lf_out_ready to lf_out_data, +43.3 ps at 1.0 GHz) is about -123 ps
       at 833 ps.
     - high
     - Each ready input reaches the load enable of its port register and
       queue read pointer through one gate (``take``), with the rest of each
       cone held apart by kept nets, and the port registers, their inverters
       and load muxes are held at their pins through global placement. The
       ready also reaches the fire flop that counts the transfer, through one
       AND.
     - flow/paths.tcl's named paths at every stage: closure-1 placed
       lf_out_ready at +48.7 ps and pv_out_ready at +13.7 ps, and +11.1 and
       +21.0 ps after the tree's repair. Bench run backpressure.
   * - R4-02
     - The front zone register's whole input cone sat behind the valids, so
       tf_in_valid to zone_front_q was six gates from the pin (-127.8 ps in
       run grade-1).
     - high
     - The front zone is the OR of a wake flop, one gate from the valids, and
       a busy flop with every other term, so the zone is exactly release
       3.1's. lf_in_ready and tf_in_ready are one AND-OR of the ready flop and
       the two zone flops. The ingress reads the group and frame ends from the
       stored flags of the last beat, one cycle later, and shuts lf_in_ready
       in the cycle after each beat, so the flag pins reach flops only.
     - Named paths (closure-1 placed: lf_in_valid +49.2 ps, tf_in_valid +46.9
       ps, zone +128.8 ps after the tree); front end unit bench with zone
       gaps; bench runs widths, groups and frames,apb.
   * - R4-03
     - One more preview stage would leave 8 samples outstanding at the slot
       decision against a room limit of 7, so every slot would take 13
       cycles.
     - medium
     - No stage was added: the cuts reshape the six stages from the window
       register to pv_out (carry-save lanes and tree, one carry-propagate
       add), so the queue stays at 19 entries with a room limit of 7.
     - The workload's figures at 833 ps: 12 cycles per LF pixel, 1 cycle per
       preview sample, latency 9.
   * - R4-04
     - The exact-rebuild check could never pass: the GDS carried wall-clock
       time stamps, and the tree stage's repair depended on the core count,
       which two runs with the same affinity cannot show.
     - medium
     - GDS written without time stamps, optimize_mirroring out of place and
       cts, every build tool held to exactly THREADS cores with the core set
       in stage_times.txt, and ``make cts-repeat`` runs the cts stage again
       on another core set of the same size and on fewer cores.
     - ``make cts-repeat`` on the closure run, and the release record's
       comparison of the closure and release databases (not yet made).
   * - R4-05
     - SLVT on the window flops would shorten clock to QN at FF by 5 to 6 ps
       and take the worst shift hold hop below the 10 ps floor.
     - medium
     - Flops stay LVT: the scan flop is on every repair's dont-use list at
       every threshold, so only combinational and clock cells take SLVT.
     - Hold at FF in both modes (goals at 10 ps) and the Vt report.
   * - RV4-01
     - The tree takes the window minimum and maximum over two cycles from the
       live window, so a schedule that loaded the window within two cycles of
       the channel's phase-0 issue would clamp with a mix of two windows'
       ranges, with no check to catch it.
     - medium
     - An assertion in ``lfr_upsample`` that no window loads from its
       channel's phase-0 issue to two cycles after it. It fired in a scratch
       copy whose X window could load one cycle early.
     - Upsampler unit bench and every bench run (assertions on).
   * - RV4-02
     - The count of negative top Booth rows is registered a cycle after the
       lanes took the weights, so a weight change during an issue would add a
       wrong constant.
     - low
     - An assertion in ``lfr_upsample_tree`` that the weights are stable
       while an issue is in the lanes or the tree. It fired in a scratch run
       that changed a weight during a frame.
     - Upsampler unit bench and bench run frames,apb.
   * - RV4-03
     - The placement script clamped every held cell of a pin to one point in
       the die margin, so the stacking inward never happened.
     - low
     - Each pin's cells start at the core edge on a row and abut one another
       inward. closure-1, placed before the fix, showed an empty crescent
       beside the middle of the west and east edges, where the piles had
       pushed other cells away; the place stage of the fix on closure-1's
       spares.odb (run port-1) left none, with every output flop within 6.8
       um of its pin.
     - Output pin distances in flow/paths.tcl's report, and the placed
       picture.
   * - RV4-04
     - lf_in_ready is an AND-OR of three flops, not the one AND of two flops
       that the plan stated, and the script did not hold those flops at the
       west pins.
     - low
     - The plan now states the AND-OR. The outputs keep +131.0 ps and +182.9
       ps after the tree's repair in closure-1, so the flops stay free.
     - Named paths lf_in_ready and tf_in_ready at every stage.
   * - RV4-05
     - pv_out_ready and lf_out_ready also reach the fire and frame-done flops,
       which the plan did not name.
     - low
     - The plan names them, through one AND.
     - Named ready paths at every stage.
   * - RV4-06
     - The plan's upsampler text, a dead range module and a comment on ties
       were out of date.
     - low
     - Plan updated, the module removed, the comment corrected.
     - Reading only.
   * - RV4-07
     - The interface document said that every output leaves a flop, and the
       integration notes that only the two readies pass a gate and that one
       pin register holds all four handshakes. The two valids pass an AND
       with the east copy of the pin register.
     - low
     - Both documents and the plan's Release 4.0 section name the four gates
       and the east copy.
     - Reading only.
   * - RV4-08
     - The bench judges the four handshakes low only while rst_n is low, so
       tf_in_ready high in the 4 edges after rst_n rises, while the reset is
       still in the distribution registers, would pass it. A copy of
       lfr_ingress whose tf_in_ready is also opened by the reset one cycle
       ahead shows it.
     - low
     - The bench is the locked one, so the four-state check now holds the four
       outputs low until 4 edges after rst_n rises. That copy fails it.
     - Four-state check and its bad input tf_in_ready.
