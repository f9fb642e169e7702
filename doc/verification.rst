============
Verification
============

``lfr`` is verified at its ports. The reference model writes one case per
frame into tests/cases, and the testbench drives each case through the block
and compares every LF pixel and preview sample with the model's result.


Testbench
=========

The testbench ``lfr_tb`` (tb/lfr_tb.sv) holds the block once, as ``dut``, with
``LANES`` at its default. It is built with Verilator and run once for each
plusargs entry of the design description, from the project root. A local
build adds a behavioural model of the kit's clock gate cell
(ICGx1_ASAP7_75t_L), which the sign-off flow takes from the kit::

    verilator --binary --timing -Wno-fatal tb/lfr_tb.sv rtl/*.sv rtl/models/*.sv $ICG_MODEL
    obj_dir/Vlfr_tb +test=workload +period_ns=1

The optional plusarg ``+cases=DIR`` reads the cases from another folder.

A run passes when its last line is ``BENCH PASS``. Every error is printed with
its clk cycle and, for data, with the frame, strip, row and column and the
expected and received fields. After 200 errors the run ends with
``BENCH FAIL``.

Clocks, resets and stimulus
---------------------------

clk runs at ``+period_ns`` (1.0 ns by default). pclk runs at 5.0 ns with its
first rising edge at 1.3 ns, so no pclk edge falls on a clk edge. Every run
starts with rst_n low for 16 clk cycles and presetn low for 4 pclk cycles, the
minimum lengths of the interface document.

The testbench drives every input and samples every output at the falling edge
of its clock. A transfer decided there happens at the next rising edge, and
that edge's number is the cycle stamped on the transfer. The APB master on
pclk follows the same rule and completes an access on the first rising edge
with psel, penable and pready high. Configuration is written register by
register from the case, followed by CTRL.START. Frames after the first are
programmed once STATUS shows the previous START has taken effect.

Unless a run says otherwise, lf_in and tf_in are offered continuously from the
case files and both output readies are high, so the block's readiness alone
decides how the streams interleave. Runs with stalls use random segments: ready
or valid high, low, or changing every cycle, with low stretches of up to 1,500
cycles where the run asks for long ones. A valid input holds its beat until the
transfer.

Case files
----------

Each case folder holds meta.hex, cfg.hex, lf_in.hex, tf_in.hex, lf_out.hex and
pv_out.hex. Cases of one run are loaded one after the other into the same
arrays, so consecutive frames form one stream. Before a case is used, the
entry count of every file must match meta.hex, and the counts must match the
image size (one lf_in beat per raw column of every strip row, 512 tf_in beats
for every LF group, 12 preview samples for every LF pixel). The arrays are
sized for 16,384 lf_in beats, 8,192 tf_in beats, 16,384 LF pixels and 131,072
preview samples per run. The rows run empties them after each of its core
resets, which drop every stream in flight.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Output data
     - Every lf_out transfer equals the next expected pixel (flags, tile,
       data), and every pv_out transfer the next expected sample (flags,
       chan, phase, data).
   * - Output hold
     - Once lf_out_valid or pv_out_valid is high, it stays high with the same
       payload until the transfer.
   * - No output without a frame
     - An output valid is an error when no expected output is left or when no
       START was written since the last core reset.
   * - Core reset
     - lf_in_ready, tf_in_ready, lf_out_valid and pv_out_valid are low from
       the second edge that samples rst_n low until rst_n rises. The first
       edge is not judged, because rst_n is registered at the pin and that
       edge may still carry a transfer. The 4 edges after rst_n rises, in
       which the reset leaves the distribution registers, are judged by the
       four-state check. The bench covers lf_in_ready and the two valids in
       those edges only through its checks before START and without a frame.
       After the reset, lf_in_ready stays low until the first START
       is written.
   * - Frame order
     - The first sample of a frame is taken only after its START was written
       and after the previous frame's last LF pixel and last preview sample
       have left.
   * - Map order
     - The first sample of a group's first row is taken only after the group's
       map is complete, and the first beat of the next map only after the
       group's last row was taken.
   * - Unknown values
     - After reset, no ready, valid, pready or pslverr is unknown, nor the
       payload of a valid output or a completed access. Verilator is two-state,
       so these checks act only in a four-state simulator.
   * - End of run
     - Every expected output has left, no output follows for 300 cycles, and
       STATUS shows IDLE alone.
   * - Watchdogs
     - A run fails after 20,000 cycles without a transfer while work is left,
       after 64 pclk cycles without pready, and after a time limit of its own.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Drives
     - Checks
   * - workload
     - Case workload (768 x 10, three strips).
     - Data, throughput and preview latency (figures below).
   * - quarter
     - Case quarter with lf_in offered once every 48 cycles.
     - Data. Prints ``quarter_start_ns`` (first lf_in transfer) and
       ``quarter_end_ns`` (last pv_out transfer) as the window for power.
   * - idle
     - Case idle, then 20 us with no traffic on any port.
     - Data, no output in the idle time, and lf_in_ready and tf_in_ready low
       from 200 ns after the last output, when the zone clock must have
       stopped. Prints ``idle_start_ns`` and ``idle_end_ns``.
   * - backpressure
     - Case stress, then case workload, with random gaps on lf_in and tf_in
       and random output readies with long low stretches.
     - Data, output hold and frame order under stalls.
   * - widths
     - Cases w1, w2, w3, w257, w258 and w259 as six frames.
     - Data at narrow images and at one to three columns past a strip edge.
   * - groups
     - Case tall twice. In the second frame the second map is held for 3,000
       cycles after the first group's last row was taken.
     - While the map is held, lf_out stops exactly at the end of row 254 and
       is still for at least 1,500 cycles. Data of both frames.
   * - frames
     - Cases frame_a and frame_b with their own configurations. frame_b's
       configuration and START are written while frame_a is open, and frame_a
       is held before its last row until the pending window has been tested.
       frame_b's first sample is offered in the cycle after frame_a's last.
     - STATUS shows START pending, every configuration write and a second
       START end with pslverr and change nothing, and both frames match their
       own expected results.
   * - apb
     - Register accesses, then case idle twice.
     - Reset values of every register, read and write of every configuration
       register (unused bits read 0), pslverr on writes to read-only
       registers and on every access to 12 unmapped addresses, START pending
       rules, STATUS in each state of a frame, and the three counters after
       both frames.
   * - resets
     - Core reset in the middle of case stress, with case frame_a offered in
       the first cycle after rst_n rises. APB resets that cut reads and
       writes after 0 to 6 pclk cycles while case frame_b runs, each followed
       by an access in the first cycle after presetn rises. Both resets
       together from traffic with an access in flight, twice. A core reset
       started at every core cycle from 18 before to 26 after an access, at
       four pclk phases, and two resets long enough to hold a whole access.
       presetn 0 to 29 core cycles after rst_n ends with a write in flight,
       followed by a write to another register. Case frame_a at the end.
     - Outputs stop and readies fall in the core reset, registers and
       counters return to reset values, and the next frame passes. A cut
       access leaves its register old or new and the next access completes
       normally. An access ends with pslverr and no effect, or normally with
       its effect, and one held inside a core reset ends with pslverr and
       prdata 0. After each presetn step every configuration register holds
       its reset value or the value written to it.
   * - tiles
     - Case h9 with lf_out_ready low in long stretches and low for 3,000
       cycles from the last lf_in sample, while the map of case partial is
       offered at once. Then case partial. Then case h18 (1 x 18) with
       lf_out_ready held low after its fourth pixel and its last row offered
       after 300 idle cycles, and the map of case h1b offered at once.
     - Data of both frames, so a map accepted before h9's last tile row was
       read shows as wrong tile factors. The map of h1b is taken within
       1,000 cycles of h18's last row while lf_out is held: the tile row copy
       that this slot starts ends with no port activity.
   * - rows
     - Cases h1a (12 x 1) and h1b (1 x 1) in turn, 40 times. Each frame is cut
       by a core reset 0 to 39 cycles after its last lf_in sample, which steps
       the reset over the tile row load that follows, and the next two frames
       are started after the reset.
     - Data of every frame that follows a reset. Its map must stay closed
       until its own tile row is in the cache, so a map reopened by state
       left from the cut load shows as the next frame's tile factors.

Figures
-------

The workload run prints three figures, each with two decimals. Throughput is
counted over whole rows of the middle strip without its first and last three
LF rows. ``lf_cycles_per_pixel`` is the number of cycles from the first lf_out
transfer of the first counted row to the first lf_out transfer after the last
counted row, divided by the number of LF pixels in the counted rows.
``preview_cycles_per_sample`` is measured the same way on pv_out. The run fails
above 12 and 1. ``full_start_ns`` and ``full_end_ns`` give the times of the two
lf_out transfers that bound the count, as the full-load window for power.

LF pixel ``(r+2, c+2)`` leaves lf_out in the cycle in which the X window of
``(r, c)`` is complete. ``preview_latency_cycles`` is the largest difference
between a preview sample's transfer and that LF pixel's transfer, less 4
cycles for Y and 8 for B, over every window that an in-strip pixel completes.
Windows completed by an overlap, mirrored or flush column have no marker at
the ports and are covered by the latency assertion in ``lfr_upsample``. The
run fails when any sample is above 10.


Unit testbenches
================

Each large unit has a testbench of its own, which checks the unit against an
independent computation of the specification and runs in ``make test-units``.

======================  ==================================================================
Testbench               Covers
======================  ==================================================================
tests/unit/control      register map and reset values, START pending and its pslverr
                        rules, counters, the APB bridge across pclk phases, core and APB
                        resets at every cycle of an access, SRAM wrapper write-twice,
                        and read data held across a write while the macro output is
                        forced to another word
tests/unit/front        every stream entry (data, tile, flags, flush rows) for widths 1
                        to 3, 12, 257 to 259 and 513 to 515, heights 1, 2, 3, 9, two
                        groups, random credit returns, and the lf_in and tf_in order rules
tests/unit/upsample     preview and LF output from a stream for edge and inner strips,
                        heights 1, 2 and 5, long output stalls, the sustained case with
                        no idle preview cycle across rows (from 25 lanes), LANES 15,
                        18 and 30 with the rate over whole inner rows (ceil(300 /
                        LANES) cycles per LF pixel below 25 lanes, 12 from 25) and
                        the latency of every preview sample from its window (at
                        most 10 cycles), LANES 15 and 22 built with undefined values
                        randomized (eight seeds each) and pv_out_ready low for 24
                        cycles in every 101, and the RTL assertions of the
                        upsampler, among them the spacing of stream entries
======================  ==================================================================

The front end, LF output queue and upsampler benches also check each unit's
busy output for the zone gates. A second copy of the unit, clocked only in the
cycles in which its own busy (or reset) is high, runs in lockstep with the
free-running copy, and every output of the two must match in every cycle. In
the upsampler builds with randomized undefined values the two copies start
with different data registers, so their data outputs are compared only while
the matching valid (lfq_push, pv_out_valid) is high. Each
bench then shows that busy falls and stays low at idle. Bad-input runs drop one
busy term from the gated copy's clock (the credit return in the front end,
lf_out_valid in the queue, st_valid and the LF credit in the upsampler), and
run.sh fails unless each of them is caught. Quarter-load cases (one entry
every 48 to 50 cycles) leave busy low in 48% (upsampler) and 65% (front end)
of their cycles. The front end bench also checks in every cycle that
st_valid_next equals st_valid after the next edge, and the upsampler bench the
same of st_credit_next and st_credit; each check fails when it takes the
present value as the announcement (front end mutation 5, upsampler run
announce_late).

The upsampler bench is built with ``--assert``, so the assertions in
``lfr_upsample`` stop it. One of them holds the spacing of stream entries. The
row memory write-back in stage 4 takes the SRAM read capture and the entry's
sample as they are, so an entry must not arrive while the one before it is in
stages 1 to 3, and the assertion fails with "stream entry less than 4 cycles
after the one before". The bench's source keeps the front end's rules (8
credits, at most one entry every 4 cycles), and its ``--spacing`` option sets
the shortest interval between entries (4 by default). The bad-input run
close_entries offers case edge with entries 3 cycles apart, and run.sh fails
unless the run stops on that assertion.

The builds with randomized undefined values catch an assertion or output that
depends on a value the design never sets, such as a schedule table entry past
the end of a slot, because that value then differs from seed to seed. The
24-cycle stops on pv_out_ready leave the preview queue without room while a
slot with early work for the next pixel ends, so that no start follows it.

The two zone terms that cross between the zones were also dropped in scratch
copies of lfr.sv, one at a time, and the testbench run on each (tests quarter
and workload, Verilator): without st_valid_next in the back zone, or without
st_credit_next in the front zone, both tests fail with no transfer for 20,000
cycles. These runs are not part of a script.


Coverage
========

``signoff run signoff/lfr.toml --only coverage`` counts line and branch
coverage of the RTL over every run of the testbench. The bar is 90% of both.
The last run reached 100% of lines (1,438 of 1,438) and 100% of branches (371
of 371). Without the rows run it reached 99.4% and 98.9%, because no case was
one LF row high and the upsampler's one-row mirror was never used.

One exclusion stands in signoff/coverage.toml. The blend output of
``lfr_smooth_blend`` has saturation arms that no input reaches: with ``k`` at
most 4096 the result lies between the sample and its saturated average, which
are both 16-bit values. Three points are left out by it.


Mutants
=======

In release 1.1's sign-off (release-1.1, bd4ea3c), as in release 1.0's
(c9206c5), the mutants check caught 28 of 30 mutants drawn over all modules
(bar 26) and 20 of 20 in control logic (bar 14), with the same two survivors. route-6's sign-off (7e3eda3) caught 27 of 30; the
third survivor below then got a case in the tiles run:

======================================================  ==========================================
Mutant                                                  Why no port test catches it
======================================================  ==========================================
lfr_tilemap, ``capture_q`` loses its reset              ``capture_q`` follows ``read_q``, which the
                                                        reset clears in its first cycle, so the two
                                                        differ only for a reset of one cycle. The
                                                        interface document requires at least 16.
lfr_sram_128x64, read strobe also set on writes         the macro model holds its output across a
                                                        write, so the extra capture reloads the
                                                        word already held. The control unit
                                                        testbench forces the macro output after a
                                                        write and catches this mutant in both
                                                        wrappers.
lfr_front, the tile map's busy term stuck at 0 in       a tile row copy was the front end's only
the front end's busy                                    work only while the sequencer waited for
                                                        lf_in, and the next sample woke the zone
                                                        long before the copy was needed. The
                                                        tiles run now ends with case h18, where
                                                        lf_out holds so that no credit comes
                                                        back after the slot that starts the
                                                        group's last copy, and the next map must
                                                        still be taken. That run fails with this
                                                        mutant in Verilator, and release 1.1's sign-off
                                                        counts it as caught.
======================================================  ==========================================

The rows run catches a tile map whose ``capture_q`` holds its value through a
reset, which is the form of the first fault that a reset of legal length can
show.


Smoothing skip
==============

SMOOTH.SKIP came in release 2.1, as a functional ECO on release 2.0's layout
whose RTL, model and bench changes were patches beside the sources. From
release 3.0 they are part of rtl/, the model, the bench and the cases, and
signoff/lfr.toml judges them with the rest.

Model and cases
---------------

The model's configuration carries ``skip``, which cfg.hex holds as its 24th
word, after UPW14. A frame with skip set leaves the smoothing stage equal to its
input. Release 2.0's cases differ only by that word (0), so their
expected outputs are unchanged. Four cases are added:

=============  ==========  ==================================================================
Case           Size        Content and configuration
=============  ==========  ==================================================================
skip_wide      2051 x 3    SKIP 1, nine strips with a last strip of three columns, and a slow
                           swell of under a quantizer step per pixel, so that smoothing would
                           change nearly every inner pixel
tiny           6 x 3       SKIP 0, reset configuration
tiny_skip      6 x 3       tiny's content with SKIP 1
workload_skip  768 x 10    the workload case with SKIP 1
=============  ==========  ==================================================================

The generator fails unless smoothing would change some pixel of a SKIP case in
each channel, and for skip_wide also a pixel beside a strip edge. skip_wide
has 1,795, 1,770 and 1,999 such pixels in X, Y and B of its 2,049 inner
pixels, among them all 16 beside its eight strip edges. tiny_skip has all four
of its inner pixels in every channel.

Testbench changes
-----------------

SMOOTH is configuration register 23 of the testbench (0x038, one bit, reset
value 0), so every run that walks the configuration registers includes it:
reset values after each reset, read and write of every register in the apb
run, refused writes while START is pending in the frames and apb runs, and the
core and APB reset sweeps in the resets run. ID must read 0x4C465202. The apb
run's list of unmapped addresses takes 0x098 in place of 0x038. The arrays
hold 32,768 tf_in beats, 196,608 preview samples and 48 frames, because the
skip run sends more maps and frames than any release 2.0 run.

The skip run takes these steps in order:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Step
     - Drives
     - Checks
   * - Registers
     - Reads after reset, then SMOOTH written with all ones, with all ones
       but bit 0, and with 1.
     - Reset values, ID, and SMOOTH reading back bit 0 alone.
   * - Alternation
     - skip_wide (SKIP 1), w259 (0), tiny_skip (1) and frame_a (0) back to
       back, each programmed while the frame before it is open. A SMOOTH
       write of 1 follows w259's START while skip_wide is open.
     - The write ends with pslverr and SMOOTH reads 0. Every frame matches
       its own SKIP, across every strip seam of skip_wide.
   * - START boundary
     - tiny_skip with its outputs held and then released, which measures the
       drain. Then tiny and 16 frames of tiny_skip and tiny in turn. Each
       START is written while the frame before has all its input in and both
       outputs held. A SMOOTH write of the old SKIP then starts at a fixed
       pclk edge, and the outputs are released 1 cycle earlier at each step.
       The held frame's last preview sample leaves 22 cycles after the write
       starts at the first step and 7 cycles after it at the last.
     - STATUS shows START pending before each write. A refused write leaves
       the new SKIP in the shadow set and a taken one the old. Every frame
       matches its new SKIP either way. The run fails unless some writes are
       refused and some taken (9 and 7 at release 2.1).
   * - APB reset
     - presetn after 9 lf_in beats of tiny_skip, then tiny_skip again with
       no SMOOTH write.
     - SMOOTH still reads 1, and both frames match SKIP 1.
   * - Core reset
     - rst_n after 9 lf_in beats of tiny_skip, then tiny with no SMOOTH
       write.
     - Every register at its reset value (SMOOTH 0), and tiny matches SKIP 0.
   * - Timing
     - workload_skip, then workload.
     - Throughput and preview latency as the workload run measures them,
       equal for both frames, with no preview sample more than 10 cycles
       after its window.

The run prints ``skip_lf_cycles_per_pixel``, ``skip_preview_cycles_per_sample``
and ``skip_preview_latency_cycles`` for workload_skip. At release 2.1 they are
12.00, 1.00 and 9, the workload run's figures.

A core reset clears the active SKIP as well, but no port shows it, because
only START loads the active set and START loads it from the shadow set. The
exact cycle in which START takes effect is not visible at the ports either, so
the boundary step shows only that no outcome breaks the rule on either side of
it.

Faults
------

Four deliberate faults in tests/faults, listed in signoff/faults.toml, are
applied to a copy of the sources, and each must fail the bench:

======================  ==============================================================
Fault                   Change
======================  ==============================================================
skip_ignored            the smoothing stage ignores SKIP
skip_shadow             the datapath reads SKIP from the shadow set
skip_one_channel        SKIP passes X alone, and Y and B are still smoothed
skip_window_late        the skip run's SMOOTH writes all land while START is pending,
                        which its own boundary check must report
======================  ==============================================================

Results
-------

The twelve runs take 30.6 s of Verilator time together, 9.7 s of it in the
skip run, against the design's 40 s. Line and branch coverage of the patched
RTL are 100% (1,480 of 1,480 lines, 396 of 396 branches). The mutants check
caught 28 of 30 mutants drawn over all modules and 20 of 20 in control logic,
with release 1.1's two survivors (the reset of ``capture_q`` in lfr_tilemap
and the read strobe of lfr_sram_128x64). No drawn mutant fell in the SKIP
logic, which the faults above cover.

On the ECO's database of the closure run eco1-3, sign-off ran the twelve runs
on the patched RTL and the gate-level runs on the ECO's netlist (24 of 24
passed), proved the netlist equal to the resynthesized patched RTL, and
caught all four faults (runs/eco1-3.rst). Release 2.1's release run did the
same on its own build (runs/release-2.1.rst).

On release 3.0's RTL, which carries the skip and the revision ties,
``signoff run signoff/lfr.toml --only lock,design,bench,mutants,coverage,faults``
passed every item: the twelve runs, 100% of lines and branches (1,480 and 396;
the 31 points of the revision wrapper's constant generate arms are not
counted), 28 of 30 mutants over all modules and 20 of 20 in control logic with
the same two survivors, and all four faults. On the closure run base-2's
final netlist sign-off ran the 24 gate-level runs (24 passed), proved the
netlist equal to the synthesized netlist with the spare cells and to the RTL,
and the scan shift check shifted through all 16 chains with the 64 spare
flops (runs/base-2.rst).


Refusal flag (release 3.1)
==========================

Release 3.1's bench was ``eco/tb.patch`` on a copy of the bench, written from
the interface document's release 3.1 section, and ``eco/design.json`` ran it
on the patched copy of the sources (commit e67155f). From release 4.0 on the
patched bench is tb/lfr_tb.sv, the RTL change is in rtl/, and design.json runs
the same twelve runs. The bench keeps a model of REFUSED, which
is set by every core reset and every pslverr and cleared by an accepted CTRL
write with bit 1 set. Every comparison of the whole STATUS word uses the
model's value (0x11 after reset), the ID check expects 0x4C465203, and every
STATUS poll while waiting for START checks the flag, so every run checks it.
The patched bench takes a comma-separated list in ``+test=``, running the
tests in turn with both resets at their minimum lengths between them, since
sign-off allows at most twelve runs: frames and apb share one run.

=========  ==================================================================
Run        Checks of the flag
=========  ==================================================================
refused    every row of the release 3.1 case table: reset value; each kind
           of refused access sets it and accepted accesses leave it; CLEAR
           alone with and without START pending; 0x3 with and without START
           pending; a refused write, then a core reset alone; a core reset
           with the flag clear; SMOOTH writes stepped a clk cycle at a time
           over the cycle in which START takes effect (11 refused, 13 taken,
           each with pslverr, flag and SMOOTH agreeing); presetn in the setup
           phase, the access phase and after pready of a STATUS read and of a
           CLEAR write, with the flag set and clear; a CLEAR write and a
           STATUS read stepped over the end of a core reset
frames,    as before, with CLEAR written before the refused writes and the
apb        flag checked after them
resets,    CLEAR before each refused write of the sweeps, and the flag after
skip       each step
=========  ==================================================================

With presetn in the access phase of a CLEAR write and the flag set, the flag
may read 0 or 1, since the ports cannot show whether the request reached the
core. The bench accepts either and counts them. With the flag clear it must
stay 0. Seven faults, in ``signoff/lfr_eco2_faults.toml`` for release 3.1
and in signoff/faults.toml from release 4.0, must each fail the bench: the flag never set, set by an accepted access, cleared by a read, not
cleared by CLEAR, reset to 0, CLEAR winning over a refused 0x3 write, and
bit 1 of any accepted write clearing it.

On the patched RTL, ``signoff run signoff/lfr_eco2.toml --only
lock,design,bench,mutants,coverage,faults`` passed every item: the twelve
runs in 30.6 s of Verilator time (refused 0.66 s), 100% of lines and branches
(1,487 and 400), 28 of 30 mutants over all modules and 20 of 20 in control
logic with release 1.1's two survivors, and the seven faults. No drawn mutant
fell in the refusal logic, which the faults cover. The gate-level runs and
the equivalence check on the ECO's netlist are in runs/release-3.1.rst.

Release 4.0 at 1.2 GHz
======================

Every bench run of the 1.2 GHz grade passes ``+period_ns=0.833``, which
sign-off adds from design.json, and the project's power runs, four-state run
and unit benches use the same period. pclk stays at 200 MHz, so there are 6
core cycles to a pclk cycle instead of 5.

The skip and refused runs step their SMOOTH writes over the cycle in which
START takes effect. The bench takes the clk cycles in a pclk cycle from
``+period_ns`` and the pclk half period, so at 833 ps the skip run has 7
SMOOTH writes refused and 9 taken around START, and the refused run 8 and 16.
Bench, coverage, mutants, the deliberate faults and the gate-level runs on the
synthesized and final netlists are all judged at 833 ps by
``signoff/lfr.toml``.

The bench judges every port from the second clk edge that samples rst_n low.
The first such edge may still carry a transfer, because rst_n is registered
at the pin.

The ingress now shuts lf_in_ready in the cycle after every beat and reads a
beat's row, group and frame flags from its skid entry one cycle after the
transfer, so frame_in_done and group_done come one cycle later than in
release 3.1. The front end's unit bench expects frame_in_done one edge after
the last beat is taken, and its lockstep check of busy takes the port pushes
as before, since the front end keeps them in busy and leaves them out only of
the zone flop that the pins do not reach.

Checks of the project's own
===========================

Sign-off does not trace scan chains, simulate from an unknown state or measure
this block's clock tree, Vt mix, gating and power ratios. Short scripts do, and
each exits non-zero on a miss or on anything it cannot read. ``make ci`` runs
the four-state simulation on the RTL and every bad-input test (``make
test-checks``), and ``make signoff`` runs all of them on the final database
(``scripts/project_checks.sh``). ``make views`` runs the view check and its bad
inputs on the views it writes.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Bad input that must fail
   * - ``scripts/four_state.sh``
     - RTL in Icarus from unknown state, both resets at their minimum length, the four handshake outputs low from the second half of rst_n low until 4 edges after it rises, then 800 cycles in which every control output must be 0 or 1 (both output readies low for the first 400, so that a ready cannot load an unknown valid flop with a known value), APB reads of STATUS and ID in which every bit of prdata and pslverr must be 0 or 1, and one APB write and read
     - a copy of lfr_lf_out without the reset of the flop behind lf_out_valid, a copy of lfr_regs without the reset of pending (STATUS bit 1), a copy of lfr_regs without the reset of refused_flag (STATUS bit 4), a copy of lfr_ingress whose tf_in_ready is also opened by the reset one cycle ahead (seen after rst_n rises)
   * - ``scripts/scan_shift.sh``
     - traces the 16 chains of a netlist against ``scan_chains.tsv`` and shifts a random pattern through each with scan_en high (Verilator, cells from the kit's typical Liberty)
     - swapped SI connections, an SI tied low, a name clash
   * - ``scripts/clock_tree.tcl``
     - insertion delay and skew of clk at SS over every register and SRAM clock pin (350 ps, 80 ps); with ZONE_GATES, the setup and hold slack at each zone gate's enable, with propagated latencies
     - a database without a tree, a sink off the tree, a zone gate pattern that matches nothing, an enable that arrives after the gate's setup check
   * - ``scripts/vt_share.tcl``
     - share of SLVT cells (at most 35%)
     - a copy with 40% SLVT
   * - ``scripts/gated_share.tcl``
     - share of flops behind a clock gate (at least 90%)
     - a netlist of ungated flops
   * - ``scripts/power_ratios.sh``
     - gate-level runs of the full, quarter and idle windows, SAIF, ``report_power`` at TT with the SPEF, and the two ratios (15%, 40%)
     - idle with every gate open, windows swapped, a missing figure or report
   * - ``scripts/check_floorplan.py``
     - outline (die ratio, die area, whole rows, utilization at floorplan), floorplan, pin order and scan plan rules on the placed design
     - upsampler y turned to MY, smoothing SRAMs abutted, die over 32,000 um2, release 2.0's sizing, a part row, spares tripled or assumed, two west ports swapped
   * - ``scripts/check_spares.py``
     - spare cells on a placed DEF against the spare plan: groups complete and fixed, inputs tied, every site within 30 um of a group, the bank cluster within 30 um of the strobe and active gate copies, spare flops gated and stitched, revision ties abutted to their opposites
     - one grid group removed, eleven bank OA222 removed, an opposite tie moved a site away
   * - ``scripts/check_views.py``
     - the LEF's pins against the pin plan (edge and layer), and the Liberty models' setup, hold and clock-to-output arcs and insertion delays at SS and FF against OpenSTA on the routed netlist with its SPEF (1 ps, 5 ps for clock-to-output)
     - a pin on the wrong edge, a pin on the wrong layer, a setup arc 5 ps late, a missing LEF
   * - ``scripts/mask_diff.py``
     - XOR of each drawn layer of two GDS files, flattened and merged, for a metal-only change; fails if a frozen layer differs: the layers below M1 (``make revision-trial``), and V5, M6, V6 and M7 as well for release 3.1 (``make eco2-masks``); its small cases run with ``make test-mask-diff``, not in CI
     - a cell moved by one database unit, an M1 pad outside a pin, a wire on M6, shapes on V5 and M7; a change on M2 and V1 must pass with both lists
   * - ``scripts/check_base.sh``
     - the SHA-256 sums of release 3.0's kept final database (``eco/release-3.0.sha256``) on the ECO's copy of it, before release 3.1's ECO starts
     - a changed byte, a missing file, an empty sum list; with ``make test-base-check RELEASE30=...``, a copy of the kept database whose netlist differs in one byte
   * - ``scripts/check_spares.py --after-eco``
     - after a metal-only change: used spares by kind and place, the unused ones held to every rule above, used inputs either tied or on a driven net, used flops still stitched, the revision byte from the ties
     - a used gate with an input left open, a used flop taken off its chain, both ties of a revision bit connected, the wrong revision byte

Icarus takes a known branch where an ``if`` or ``case`` condition is unknown,
so the four-state check can miss an unknown that a pessimistic simulator would
show. The scan shift simulation has no delays, so shift timing rests on the
shift mode's STA. The power runs count no glitches.
