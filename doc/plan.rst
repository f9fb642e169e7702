========================================
rakaia-lfr design plan and specification
========================================

rakaia-lfr is the LF reconstruction stage of a JPEG XL decode pipeline. It
takes the quantized LF coefficients (1/8 scale) of X, Y and B in raster order,
dequantizes them, adds chroma from luma, smooths the LF image adaptively and
sends each smoothed pixel with its tile's AC correlation factors to the VarDCT
merge. A second path upsamples the smoothed LF image by two in each direction
for the preview. The block is a flat ASAP7 macro (level and top module ``lfr``),
and the decoder places it four times. The current release, 4.0, is timed with
``clk`` at 1.2 GHz (833 ps) at the slow corner and ``pclk`` at 200 MHz, and it
is not signed off yet.

The ports, registers, stream order and reset behaviour are specified in the
interface document. This document fixes the function
bit-exactly, the units and their schedule, the memories, the floorplan and the
clocking. The reference model (``model/lfr_model.py``) implements the function
sections exactly and is the expected result for every test.


Function
========

Image, strips and groups
------------------------

An image is ``W`` by ``H`` LF pixels, each with three channels (X, Y, B).
Images wider than 256 LF pixels arrive as strips of 256 columns: strip ``k``
holds image columns ``256k`` to ``min(256k+255, W-1)``, and each strip carries
every row of the image. Strips arrive left to right, and each strip arrives in
raster order. A strip is split vertically into LF groups of 256 rows, so LF
group ``(k, g)`` holds rows ``256g`` to ``256g+255`` of strip ``k``.

At an inner strip edge the source adds overlap columns, which are image columns
beyond the strip edge: ``min(3, n)`` of them on each side, where ``n`` is the
number of image columns that exist beyond that edge. Overlap columns take part
as neighbours and produce no LF output.

Mirroring
---------

Positions outside the image are mirrored as the format does. For a size ``N``
the mirrored index ``M_N(i)`` repeats ``i -> -i-1`` for ``i < 0`` and
``i -> 2N-1-i`` for ``i >= N`` until ``0 <= i < N``. For ``N = 1`` every index
maps to 0.

Rounding
--------

``rnd(v, n)`` divides the integer ``v`` by ``2^n`` and rounds to nearest, with
ties away from zero: ``floor((|v| + 2^(n-1)) / 2^n)`` with the sign of ``v``.
``sat16(v)`` clamps to -32768 .. 32767. Every unit output below is saturated in
this way.

Dequantizer
-----------

Input coefficients ``q`` are signed 16-bit integers. The dequant factor ``f_c``
of each channel is unsigned 16-bit with 14 fraction bits (0 to 4 - 2^-14).
Samples are signed 16-bit with 12 fraction bits::

    s_c = sat16(rnd(q_c * f_c, 2))

Chroma from luma
----------------

The LF correlation factors ``cx`` and ``cb`` are signed 16-bit with 14 fraction
bits. Y passes unchanged::

    x' = sat16(s_x + rnd(cx * s_y, 14))
    b' = sat16(s_b + rnd(cb * s_y, 14))
    y' = s_y

Adaptive smoothing
------------------

The weights are the format's, in 16 fraction bits, and sum to exactly one:

========  ==========================  ==========================
Weight    Format value                Fixed point (2^-16)
========  ==========================  ==========================
side      0.20345139757231578         13333
corner    0.0334829185968739          2194
centre    1 - 4 (side + corner)       65536 - 4 (13333 + 2194) = 3428
========  ==========================  ==========================

For a pixel ``p`` with side neighbours summed to ``S_c`` and corner neighbours
summed to ``C_c`` in channel ``c``::

    a_c   = sat16(rnd(3428 * p_c + 13333 * S_c + 2194 * C_c, 16))
    d_c   = p_c - a_c                                   (17 bits, signed)
    g_c   = min(65535, rnd(|d_c| * v_c, 8))             (Q4.12, unsigned)
    gap   = max(2048, g_x, g_y, g_b)
    k     = max(0, 12288 - 4 * gap)                     (0 .. 4096, Q.12)
    out_c = sat16(p_c - rnd(k * d_c, 12))

``v_c`` is the inverse dequant factor of channel ``c``, unsigned 16-bit with 8
fraction bits, so its range is 0 to 256 - 2^-8. Software writes it as the
reciprocal of the real dequant factor, saturated to 0xFFFF. A pixel in the
image's first or last row or first or last column passes unchanged
(``out_c = p_c``). Every other pixel has all eight neighbours inside the image,
which the overlap columns guarantee at inner strip edges.

A frame whose active SMOOTH.SKIP is 1 is not smoothed: every
pixel of it passes unchanged, as an image-edge pixel does, so ``out_c = p_c``
in every row and column of every strip. The format skips adaptive LF smoothing
for such frames (frame header, flag SkipAdaptiveDCSmoothing). The bit is part
of the configuration sets, so it cannot change within a frame.

The blend runs in the direction of the format's adaptive LF smoothing
(ISO/IEC 18181-1, JPEG XL image coding system, Part 1: Core coding system,
section "Adaptive LF smoothing"), ``out = p - k (p - a)`` with ``k`` read as a
fraction of 4096. Where the gap is small (``k = 4096``) the output is the
weighted average, and where it is large (``k = 0``) the sample is kept, so flat
areas are smoothed and edges are not. The requirements state the blend the other
way round, as the average plus ``k`` times the sample's difference from it. The
block follows the format, because the decoder's output must match it. Note that
``a_c + rnd((4096 - k) * d_c, 12)`` rounds ties differently and is not the same
function.

2x preview upsampler
--------------------

The 15 weights ``w0`` to ``w14`` are signed 12-bit with 11 fraction bits. They
fill the upper triangle of a symmetric 5 x 5 matrix row by row, which is the
kernel ``K`` of phase (0, 0)::

    w0  w1  w2  w3  w4
    w1  w5  w6  w7  w8
    w2  w6  w9  w10 w11
    w3  w7  w10 w12 w13
    w4  w8  w11 w13 w14

Phase ``(py, px)`` uses ``K[py ? 4-i : i][px ? 4-j : j]`` at window row ``i``
and column ``j``. The window of LF pixel ``(r, c)`` holds the smoothed samples
at rows ``M_H(r-2+i)`` and columns ``M_W(c-2+j)`` of one channel, with
``i, j = 0 .. 4``. The four preview samples of that pixel and channel are the
image pixels ``(2r+py, 2c+px)``::

    acc  = sum over i, j of K_phase[i][j] * window[i][j]     (Q.23, 32 bits signed)
    out  = sat16(clamp(rnd(acc, 11), min(window), max(window)))

Reset values of the weights are the format's default kernel rounded to 11
fraction bits: -35, -71, -82, -60, -13, 289, 592, 6, -33, 1160, 77, -41, -64,
-24 and -4.

Tile factors
------------

An LF group has 32 x 32 tiles of 8 x 8 LF pixels (64 x 64 image pixels). Each
tile has a signed 8-bit X factor and a signed 8-bit B factor. LF pixel
``(r, c)`` of strip ``k`` belongs to tile ``32 ((r mod 256) >> 3) + (c' >> 3)``
of group ``(k, r >> 8)``, where ``c'`` is the column within the strip. The
block looks the factors up and sends them beside the pixel, unchanged.


Architecture
============

Data flow
---------

.. code-block:: text

   lf_in -> ingress -> dequant -> cfl -> smooth --+--> upsample -> pv_out
   tf_in -> ingress -> tilemap ----------------^  |
                                                  +--> lf_out
   apb -> apb_bridge -> regs (core domain)

The front end (ingress, dequantizer, chroma from luma, smoothing, tile map and
sequencer) works in slots of 4 cycles. A slot handles one raw column: it takes
at most one input pixel and produces at most one smoothed column of the stream
to the upsampler. The upsampler produces 12 preview samples (three channels by
four phases) for each LF pixel, one per cycle, so it needs 12 cycles per pixel.
The front end is three times faster, which lets it run ahead at row starts
through the upsampler's column queues.

Units
-----

=============  =======================  ==========================================================
Unit           Module                   Work
=============  =======================  ==========================================================
Ingress        ``lfr_ingress``          skid buffers for lf_in and tf_in, with registered ready
Sequencer      ``lfr_sequencer``        slots, passes, rows and columns of each strip, flush passes,
                                        credits, frame and group gating of lf_in
Dequantizer    ``lfr_dequant``          three multipliers, round, saturate
Chroma/luma    ``lfr_cfl``              two multipliers, round, add, saturate
Smoothing      ``lfr_smooth``           row memories, seam registers, 3 x 3 windows, average, gap,
                                        blend, edge pass-through
Tile map       ``lfr_tilemap``          map writes, 32-entry tile row cache, lookup
Upsampler      ``lfr_upsample``         column assembly, row memories, seam registers, column
                                        queues, windows, channel schedule, adder tree, minimum and
                                        maximum, clamp, preview queue
MAC lane       ``lfr_mac_lane``         one window position: operand choice, isolation, multiply
LF output      ``lfr_lf_out``           LF output queue and port register
Registers      ``lfr_regs``             shadow and active configuration, START, status, counters
APB bridge     ``lfr_apb_bridge``       four-phase request and acknowledge between pclk and clk
Wrappers       ``lfr_sram_128x64``,     SRAM macros with the project's behavioural model, ICG with
               ``lfr_sram_256x64``,     SE on scan_en, two-flop synchronizer, reset distribution,
               ``lfr_clock_gate``,      the ID register's revision byte from one tie cell a bit
               ``lfr_sync``,
               ``lfr_reset_dist``,
               ``lfr_revision``
=============  =======================  ==========================================================

Passes and the stream
---------------------

For each strip of ``H`` rows the sequencer runs ``H + 3`` passes. Pass ``t``
feeds raw row ``t`` into the smoothing windows (for ``t < H``), produces
smoothed row ``t - 1`` (for ``1 <= t <= H``) and sends stream row ``s = t - 1``
to the upsampler (for ``1 <= t <= H + 2``). Stream rows ``H`` and ``H + 1`` are
flush rows that carry no data. They let the upsampler finish its last two
output rows, whose lower window rows are mirrored. Passes ``t >= H`` take no
input. They repeat the column structure of the strip's last row.

A pass has one slot for each raw column of the row (overlap included), plus one
flush slot at the end when the row ends at the image's right edge. The slot of
raw column ``x`` produces smoothed column ``x - 1``, and the flush slot produces
the last column. Smoothed columns are sent only from strip column -2 to
``w + 1``, which gives ``w + 4`` columns for an inner strip of width ``w``.
Image-edge columns pass unchanged, so they need no neighbour beyond the edge.

A stream entry holds the smoothed X, Y and B, the tile factors, and flags:
``lf`` (an in-strip pixel, which also leaves on lf_out), ``row_first``,
``row_last``, ``img_left``, ``img_right``, ``flush`` (no data) and the row's
``strip_first``, ``strip_last`` and ``frame_last``.

Slot schedule and credits
-------------------------

Slots start only on cycles whose free-running phase counter is 0, so every
memory access of the front end falls on a fixed cycle of the slot:

=====  =============================================  ===============================
Cycle  Smoothing memory (128x64, one per channel)     Upsampler memory (256x64)
=====  =============================================  ===============================
0      read of the column pair, even column only
1                                                     read for the column being sent
2      write of the column pair, odd or last column
3                                                     write of the rotated column
=====  =============================================  ===============================

A slot starts when its input pixel is held by the ingress (for passes with
input) and the sequencer holds a credit for the column the slot will send. The
upsampler's column queues hold eight entries. The sequencer starts with eight
credits, uses one for each slot that sends a column, and gets one back each
time the upsampler releases the B queue's head. A slot, once started, never
stalls. lf_in_ready is held low while the next pixel could not start a slot.

Smoothing memories
------------------

Each 128x64 memory holds two rows of one channel. Word ``x >> 1`` holds, for
the column pair ``(x, x+1)``, the samples of row ``t - 2`` in bits 15:0 and
31:16 and of row ``t - 1`` in bits 47:32 and 63:48 (even column first). The
slot of the even column reads the word, the slot of the odd or last column
writes back the rows ``t - 1`` and ``t``. Overlap columns are held in seam
registers, three raw columns per side for two rows.

Smoothing datapath
------------------

The three channels run side by side. Each has a 3 x 3 window that shifts once a
slot, and the pipeline from the window to the stream is about 12 cycles:
neighbour sums, constant products, average, difference, gap product, the
maximum over channels, blend factor, blend product, and the edge choice. The
stage count is the RTL's, and the model does not depend on it.

Tile map and cache
------------------

The tile map memory (256x64) holds the 1,024 tiles of one LF group, four tiles
a word, tile ``4a + k`` in bits ``16k + 15 : 16k`` (B factor high byte, X factor
low byte). Two tf_in beats make a word, and a map is exactly 512 beats. At the
start of each smoothed row ``r`` with ``r mod 8 = 0`` the tile map copies that
tile row (8 words) into a 32-entry cache, and each smoothed pixel of the row
takes its factors from the cache. The rules that keep a new map from
overwriting factors still in use are in the interface document.

Upsampler
---------

Column assembly takes each stream entry. For each channel it reads the column's
word from its 256x64 memory, which holds rows ``s - 4`` to ``s - 1`` of that
column (bits 15:0 oldest), appends the new sample as row ``s``, chooses the five
window rows through the vertical mirror, and writes back rows ``s - 3`` to
``s``. Overlap columns use seam registers (two smoothed columns per side for
four rows). The assembled column (five samples) and its minimum and maximum go
into that channel's column queue. The ten comparisons of the minimum and
maximum are registered in the cycle after the column is assembled and the
selection is made in the next, so the column queues are written one cycle
after the control and LF queues. The assembled column holds for at least four
cycles, because entries come at least four cycles apart, which
``lfr_upsample`` asserts, and a feed takes an entry only in the cycle after
its push, so the later write is still in time.

Each channel has a 5 x 5 window register that shifts by one column. A row of
``w`` outputs takes ``w + 4`` window entries. The first four fill the window
and complete no output. At the image's left edge they are the mirrored columns
1 and 0 (peeked from the queue) and then columns 0 and 1. At an inner edge they
are the overlap columns -2 and -1 and then columns 0 and 1. At the image's right
edge the last two entries are copied from window columns 4 and then 2, which
are the mirrored columns ``W - 1`` and ``W - 2``.

The schedule has a slot of 12 cycles for each window. The X window takes its
completing column in cycle 0 of the slot and issues its four phases in cycles 0
to 3, Y takes its column in cycle 4 and issues in 4 to 7, and B in cycle 8 and
issues in 8 to 11. Each channel's non-completing entries go in as soon as the
channel has issued its phases, one per cycle, so a row start costs no preview
cycle as long as the queues hold the next row's first five columns.

The 25 MAC lanes each own one window position. A lane chooses its sample from
the three channels' windows and its weight from the four phases' weights for
its position, both from registered selects, and holds both operands at zero
when no phase is issued (operand isolation). The pipeline after the window
register has six stages, as in release 3.1, with the work spread for 1.2 GHz:
the lane's Booth rows compressed to a sum and carry pair, the pairs of each
group of five lanes compressed to one pair, the five groups compressed to one
pair, the one carry-propagate add with a constant row, one stage of round,
clamp and saturate, and the preview queue's output register. The lanes keep
their Booth rows non-negative, each with an offset of 2^16, and the tree's
constant row adds back the offsets and the +1 of each negative top row. That
constant depends only on the weights, so it is taken from the active set and
registered twice. The Booth digits of the four phase weights are decoded ahead
of the lane's weight pick, so the pick is the last gate before the rows. The
window's minimum and maximum come from the five column minima and maxima: the
comparisons run in the channel's second issue cycle and the selection in its
third, and the result is held for the channel's later phases, because the
window and the channel pick stay fixed for the channel's four issue cycles. The preview queue holds 19 samples, and a slot starts only when
the queue has room for every sample in flight. When the next slot is
decided, 7 samples of the running slot have not reached the output register
yet, so 19 entries (7 plus 12) keep slots back to back, and 16 would stretch
each slot to 15 cycles.

LF output
---------

When the X window takes a column whose stream entry has ``lf`` set, the LF
payload (smoothed X, Y, B, tile factors and flags) goes into the LF output
queue (4 entries) in the same cycle. An X entry waits when that queue has no
room. LF and preview output therefore leave in step, and the preview runs two
smoothed rows behind the LF output.

Latency
-------

A channel's window is complete in the cycle in which its completing column
enters the window register. With pv_out_ready high, phase ``p`` of that channel
leaves ``6 + p`` cycles later, so the latest sample leaves 9 cycles after its
window is complete, against a limit of 10. The LF pixel that completes a window
leaves lf_out in the cycle in which the X window is complete, when lf_out_ready
is high and its queue is empty, which is the case in steady state. The bench
measures the latency from that transfer, plus 4 cycles for Y and 8 for B. The
two windows of a row that are completed by an overlap or a mirrored column have
no such marker, and their bound is held by an assertion in ``lfr_upsample``.

Throughput
----------

The upsampler takes 12 cycles for each LF pixel and the front end 4, so the
block sustains one LF pixel every 12 cycles and one preview sample every cycle
over whole rows of an inner strip. At the start of a strip the first two smoothed
rows complete no window, so throughput is counted over rows inside a strip.

Sizing
------

One LF pixel needs 300 products (12 samples of 25 taps), so ``LANES`` lanes take
``ceil(300 / LANES)`` cycles for it. The preview port limits a pixel to 12
cycles. Below 25 lanes the throughput target is missed, and above 25 the extra
lanes would sit idle, so the block is built with ``LANES = 25``. The RTL is
correct from 15 to 30, and below 25 lanes its slot is ``ceil(300 / LANES)``
cycles long. Five lanes then issue the products of the new window column,
which close one sample per cycle as at 25 lanes. The other 20 products of each
sample only need the four older columns, so the remaining lanes issue them
ahead of time, partly in the slot before, and the tree holds their partial
sums.


Unit interfaces
===============

Unit ports are named from the unit's side. Every signal below is driven from a
flop unless it is marked combinational. ``rst`` is the unit's synchronous reset
(active high) from ``lfr_reset_dist`` and ``rst_ahead`` the same reset one
cycle earlier.

Stream from the front end to the upsampler
------------------------------------------

==================  ======  ===============================================================
Signal              Width   Meaning
==================  ======  ===============================================================
``st_valid``        1       one stream entry in this cycle (no ready: credits)
``st_data``         48      smoothed X in 15:0, Y in 31:16, B in 47:32 (0 in flush rows)
``st_tile``         16      tile factors, B in 15:8, X in 7:0 (valid with ``lf``)
``st_flags``        9       0 ``lf``, 1 ``row_first``, 2 ``row_last``, 3 ``img_left``,
                            4 ``img_right``, 5 ``flush``, 6 ``strip_first``, 7 ``strip_last``,
                            8 ``frame_last``
``st_lf_flags``     4       lf_out flags of this pixel, valid with ``lf``
``st_credit``       1       upsampler to sequencer: one entry released (one-cycle pulse)
==================  ======  ===============================================================

``strip_first`` is set on every entry of stream row 0 of a strip, and
``strip_last`` and ``frame_last`` on every entry of the strip's final flush row
(stream row ``H + 1``). ``frame_last`` marks the frame's last strip. Within a
row, entries come at most one per 4 cycles, left to right, from the first
column to be sent to the last.

Configuration and control
-------------------------

==================  ======  =======================  ===========================================
Signal              Width   From, to                 Meaning
==================  ======  =======================  ===========================================
``cfg_dq``          3x16    regs to dequant          active dequant factors X, Y, B
``cfg_inv``         3x16    regs to smooth           active inverse dequant factors
``cfg_cfl``         2x16    regs to cfl              active correlation factors, X then B
``cfg_upw``         15x12   regs to upsample         active upsampler weights
``cfg_skip``        1       regs to smooth           active SMOOTH.SKIP
``frame_open``      1       regs to ingress          lf_in may take the current frame
``frame_in_done``   1       ingress to regs          pulse: the frame's last sample was accepted
``lf_frame_done``   1       lf_out to regs           pulse: the frame's last LF pixel left
``pv_frame_done``   1       upsample to regs         pulse: the frame's last preview sample left
``map_complete``    1       tilemap to ingress,      the current map is complete and open for
                            regs                     lookups
``group_done``      1       ingress to tilemap       pulse: the last sample of a group's last
                                                     row was accepted
``group_last_row``  8       ingress to tilemap       that row's index within its group, with
                                                     ``group_done``
``tile_load``       1       sequencer to tilemap     pulse: load tile row ``tile_row`` into the
                                                     cache (first slot of a smoothed row with
                                                     ``r mod 8 = 0``)
``tile_row``        5       sequencer to tilemap     the tile row within the group
``tile_col``        5       smooth to tilemap        the column's tile within the row
``tile_factors``    16      tilemap to smooth        factors of ``tile_col``, one cycle later
==================  ======  =======================  ===========================================

Clocks, resets and gating
=========================

The core clock ``clk`` runs at 1.2 GHz (833 ps) from release 4.0, and ran at
1.0 GHz through release 3.1. The APB clock ``pclk`` runs at 200 MHz,
asynchronous to it. Scan shift runs both at 100 MHz from the tester.

Resets are synchronous and active low. ``rst_n`` is registered at the pin and
then passes through two distribution registers. The RTL writes them once per
unit, but synthesis merges equal flops within a module, so the netlist has one
flop a stage that drives every unit. The four handshake
outputs (lf_in_ready, tf_in_ready, lf_out_valid and pv_out_valid) are ANDed
with the inverted pin register, because the units' resets reach the port flops
two edges after it, and no port may take or offer a transfer in those cycles.
The two valid outputs take a copy of the pin register that is placed at the
east edge between their pins, since a wire from the southwest corner does not
fit pv_out_valid's budget after the flop's clock to output and the port buffer.
Every register bank
is behind an ``lfr_clock_gate``, whose enable is registered one cycle ahead.
A gated bank with a reset also opens its gate while the distribution register
one stage ahead of the bank's own reset is asserted, so the bank sees every
reset edge. The gated flop share target is 90%. MAC lanes take their gate and
isolation enables from a registered valid that is replicated once per five
lanes and kept through synthesis.

Above the bank gates, two zone gates stop the clock of a zone while it has no
work: ``u_zone_front_gate`` the front end, and ``u_zone_back_gate`` the
upsampler with the LF output queue (the back zone). The register file, the core
half of the APB bridge, the reset distribution and the zone registers stay on
the free-running clock. A zone gate passes the edge at the end of a cycle only
when its zone is open in that cycle, so the zone is decided one cycle ahead
from the OR of these terms:

=====================  ===================  =================================================
Term                   Zone                 Covers
=====================  ===================  =================================================
busy of each unit      its own              every register, memory and output change of the
                                            unit at the next edge, for the present state and
                                            inputs
wake                   front                an lf_in or tf_in transfer that the present ready
                                            state would take in the next cycle
st_credit_next         front                st_credit after the next edge (the upsampler's
                                            D input of st_credit)
st_valid_next          back                 st_valid after the next edge (the smoothing
                                            stage's D input of st_valid)
rst_ahead of each      its own              a reset that reaches the unit at the next edge
unit
cfg_event              both                 a change of the configuration sets or of
                                            frame_open at the next edge (START taking
                                            effect, or the last sample of a frame accepted)
=====================  ===================  =================================================

The back zone is one register, ``zone_back_q``. The front zone is the OR of two
registers: ``zone_front_wake_q`` takes wake alone, which is one gate from
lf_in_valid and tf_in_valid, and ``zone_front_busy_q`` takes every other term,
with the front end's busy less the port pushes, which wake already covers. The
pins thus reach the zone through one gate at 1.2 GHz. lf_in_ready and
tf_in_ready are ANDed with the front zone, and the lf and tf entry gates take it
in their enables, so that no input reaches a register while the front zone may
be stopped. If a zone's terms are all low in a cycle, the
next edge changes nothing in the zone, and the zone's inputs do not change
before the edge after it: a port valid that its ready state refuses stays
refused, since the ready state changes only in busy cycles, and the signals
that cross between the zones (st_valid one way, st_credit the other) are
announced one cycle ahead. Stopping both edges is then invisible. A busy term
may be high when nothing changes, which costs only power. Each unit's busy is
checked in its unit testbench by a copy that is clocked only in its busy cycles
and runs in lockstep with a free copy; the front end and upsampler benches also
check every cycle that st_valid_next and st_credit_next equal st_valid and
st_credit after the edge. Two free skid entries of the ingress follow the port
data on every edge but have no busy term, because an entry is read only after
the push that fills it, which the zone always clocks.

With one zone, the quarter-load window of the bench kept the zone open in 95%
of its cycles: the front end (44% busy) and the upsampler (39%) work at
different times, and tf_in_valid (the next map offered while tf_in_ready is
low) opened it. RTL counts over the same window with the two zones: front zone
open 48.5%, back zone 41.2%, either open 72.0% (100,584 cycles, Verilator run of
tb/lfr_tb.sv test quarter with counters added to a scratch copy of lfr.sv).


Timing budget
=============

At the slow corner a register to register path has this budget at 1.2 GHz,
with release 3.1's 1.0 GHz figures beside it:

=================================================  =========  =========
Item                                               1.2 GHz    1.0 GHz
                                                   (ps)       (ps)
=================================================  =========  =========
Period                                             833        1,000
Setup uncertainty                                  30         30
Skew (the tree reached 48 ps)                      50         80
OCV, 5% of data path and unshared clock            45         60
Scan flop clock to QN and setup (SDFHx1, LVT)      115        115
Logic and wire                                     about 590  715
=================================================  =========  =========

SRAM reads take 218 ps with 10% derate added (240 ps), and every read is
captured in a flop next to the macro, which fits both grades. Until the clock
tree is built, the flow adds the 80 ps skew budget to the setup uncertainty
(110 ps), which leaves about 560 ps. Release 3.0's worst paths needed 15 to 20%
less delay for 1.2 GHz. The cuts were made in the RTL (release 4.0, below),
and the tree's repair may use SLVT on combinational cells (at most 35% of
cells). Flops stay LVT, since the scan flop is kept out of every repair, so
a shift path's clock to QN at FF keeps its hold margin.

Port budgets count from the mean clock arrival at the registers. Every data
and flag input goes to a flop in the first rank behind the pin, with no gate or
mux ahead of it, and every output leaves from a flop, except the four
handshake outputs. lf_in_ready and tf_in_ready each leave through one AND-OR
gate of four flops (the ready flop, the two front zone flops and the reset pin
register), and lf_out_valid and pv_out_valid each through one AND of the valid
flop and the reset pin register. The port flops, with an output
flop's inverter and load mux, are held at their pins through global placement,
and legalization spreads them along the edge. The budgets are in picoseconds and do not move with the
period, because the neighbours' clock to output and wire do not shrink with
this block's clock. At 1.2 GHz the paths that the ready and valid inputs start,
and the four handshake outputs, have these budgets (period less the port delay and
the setup uncertainty, before port skew and setup):

=========================================  ===========  ===============================
Path                                       Budget (ps)  Logic between pin and flop
=========================================  ===========  ===============================
lf_in_valid to the skid state and wake     353          one to three gates
tf_in_valid to the skid state and wake     403          one to three gates
pv_out_ready to port register, pointer     303          one gate and the load buffers
lf_out_ready to port register, pointer     403          one gate and the load buffers
pv_out_ready, lf_out_ready to fire flops   303, 403     one AND
lf_in_ready, tf_in_ready (outputs)         353, 403     one AND-OR of four flops
lf_out_valid, pv_out_valid (outputs)       403, 303     one AND of two flops
rst_n to the east pin register copy        303          buffers across the block
=========================================  ===========  ===============================

flow/paths.tcl reports these paths by name, with the failing endpoints by
group and the slack histogram, at every stage of the flow.

The APB bridge's crossings are bounded to one core period, 833 ps, with
``set_max_delay -ignore_clock_latency`` in both directions and both modes, and
their hold checks are false paths, since the clocks are asynchronous.

The synchronizers have two flops. The kit's Liberty gives no metastability
figures (no resolution time constant or window), so no MTBF can be computed
from it and none is stated. The first flop of each synchronizer has a full
core period less its clock to output and the second flop's setup to resolve,
about 720 ps at SS at 1.2 GHz (about 885 ps at 1.0 GHz), and its only load is
the second flop.


Floorplan
=========

The die is 1.600 to 1 (within 0.005) with the long side east to west, and the
core is sized so that cells, their scan growth, the SRAMs and the spare cells
fill 54.0 to 54.5% of it. The height steps by single rows (0.27 um) and the
width by 0.432 um, the common pitch of the sites and of M5. The die area must
stay at or below 32,000 um2. The floorplan stage derives the outline from the
synthesized netlist and the spare plan, and repeats the sizing until the spare
grid, which follows the core, holds still. The outline is fixed in
``CORE_SIZE`` once the release's netlist is frozen. Release 3.0 derives it from
its own netlist (run outline-2):

==========================================  ====================
Item                                        Value
==========================================  ====================
Cells after synthesis                       11,220.4 um2
Scan growth (14,762 flops)                  1,076.1 um2
SRAMs (3 x 16.72 x 21.6 + 4 x 16.72 x 42)   3,892.4 um2
Spare cells                                 106.2 um2
Total                                       16,295.1 um2
Core, 505 rows by 511 columns               220.752 x 136.35 um
Die, with a 2.16 um margin                  225.072 x 140.67 um
Die ratio                                   1.6000
Die area                                    31,660.9 um2
Utilization                                 54.14%
==========================================  ====================

Because 0.432 um is 1.6 times 0.27 um, a die of n rows and n + 6 columns is
exactly 1.600 to 1 with the 2.16 um margin, and the row count alone sets the
utilization. 504 rows give 54.35% and 506 rows 53.93%, so 505 rows is the
count in range nearest 54%.

Release 2.0 stepped the core height by 8 rows (2.16 um) and applied the ratio
to the core, not the die. On release 3.0's netlist that gives a core of
219.888 x 138.24 um in a die of 224.208 x 142.56 um, 1.573 to 1 at 53.6%.
Release 2.0's own outline, from release 1.1's netlist, was a core of
219.456 x 138.24 um in a die of 223.776 x 142.56 um (1.570 to 1,
31,901.5 um2), and releases 1.0 and 1.1 used a core of 229.824 by 144.72 um
(die 34,896.8 um2). Release 3.0 changes the outline, so the block's LEF, its
pin positions and its place in the chip change with it.

The zones are drawn on a 180 by 112 um reference core and scale with the real
one, by 1.2264 in x and 1.2174 in y:

===========  ============  ===============  =============================================
Zone         Reference     Core (um)        Contents
===========  ============  ===============  =============================================
West         x 0 to 35     x 0 to 42.92     lf_in and tf_in pins, tile map SRAM in the
                                            southwest corner (MY, pins east), tile row
                                            cache, ingress, dequantizer, chroma from
                                            luma, sequencer
Centre west  x 35 to 75    x 42.92 to       the three 128x64 SRAMs stacked from the south
                           91.98            edge against the zone's east boundary, pins
                                            west, smoothing datapath and seam registers
North        x 10 to 70,   x 12.26 to       APB pins, bridge and registers
             top 20 um     85.85, top
                           24.35
East         x 75 to 180   x 91.98 to       the three 256x64 SRAMs along the south edge,
                           220.752          x and y facing one pin channel, windows,
                                            lanes and adder tree above them, LF output
                                            queue, lf_out and pv_out pins on the east
                                            edge
===========  ============  ===============  =============================================

The north zone lies over the top of the west and centre west zones and takes
precedence there.

The SRAMs, in core coordinates of their lower left corners:

==================  ===============  ============  ======  =====================
SRAM                Master           Place (um)    Orient  Pins face
==================  ===============  ============  ======  =====================
tile map            fakeram_256x64   0, 0          MY      east
smoothing x, y, b   fakeram7_128x64  75.26, 0,     R0      west
                                     23.76, 47.52
upsampler x         fakeram_256x64   91.98, 0      MY      east
upsampler y         fakeram_256x64   124.9, 0      R0      west
upsampler b         fakeram_256x64   141.62, 0     MY      east
==================  ===============  ============  ======  =====================

The south row is 158.34 um long, 72% of the core's width. The smoothing column
is 69.12 um tall (three macros and two 2.16 um halos), half the core's height.
The pin channels are 58.54 um (tile map to the column), 16.2 um (upsampler x
to y) and 62.41 um (upsampler b to the east edge). Each must be at least 15 um
wide. Sides without pins abut the core edge or another macro, or carry a hard
placement blockage one halo deep.

Ports are on M4 on the west and east edges and on M5 on the north and south
edges, at a pitch of at least two tracks (0.096 um on M4 and M5):

=====  ==============================  =====  ================  =============
Edge   Ports                           Count  Span (die, um)    Length needed
=====  ==============================  =====  ================  =============
West   lf_in_*, tf_in_*                92     y 46.32 to 138.5  8.8 um
East   lf_out_*, pv_out_*              96     y 2.16 to 138.5   9.2 um
North  apb_*, pclk, presetn            83     x 14.42 to 88.01  8.0 um
South  clk, rst_n, scan_*              35     x 21.04 to 75.26  3.4 um
=====  ==============================  =====  ================  =============

Clock and reset enter at the southwest corner beside the tile map, so the
clock pin is 21.4 um east of the die's corner, as in release 1.1. Each edge
keeps release 1.1's order of ports, so the chip's routing to them keeps its
order too. The
scan ports follow along the south edge up to the smoothing column. Signal
routing uses M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps
and M7 straps as the block's supply pins, unchanged from release 1.1 in pitch
and width.

At release 1.1's power (20.9 mW of cells and 11.6 mW of SRAMs) the smaller core
carries 11% more current per unit of placeable area, so the static drop of
1.08% (VDD) and 1.23% (VSS) is expected to grow to about 1.20% and 1.37%,
below the 2% limit. Release 3.0's core (30,099.5 um2) is 0.8% smaller than
release 2.0's (30,337.6 um2).
The routing demand of release 1.1 (20.8% of the adjusted global-route supply,
58.6% on M2) rises by the same 9.4% at equal wire length.

The clock runs on an M6 and M7 trunk from the southwest corner to a central
root, and the tree is built below the taps with every gated net listed. Clock
buffers and gates are SLVT. The longest path from the clock pin through the
root to the far corner is about 339 um, against 356 um in release 1.1, which
had 300.5 ps of insertion delay and 47.1 ps of skew. Insertion delay is at most
350 ps and skew at most 80 ps.


Release 4.0
===========

Release 4.0 is a new base layout of release 3.1's function with ``clk`` at
1.2 GHz (833 ps) at the slow corner, 0.63 V and 100 C. Every other target
stands as before, and the port budgets stay in picoseconds. The function does
not change, so the register map, the reset values and the identifier
0x4C465203 stay release 3.1's. The speed grade is a property of the chip's
part, not of the block's registers.

The RTL was cut at the causes that the trial placement of release 3.1's RTL at
833 ps showed (runs/grade-1.rst): the front zone register's pin paths, the
ingress's same-cycle flag decode, the pixel counters' ripple increment, the
column range ahead of the column queues, the lanes' carry-propagate adders and
the tree, and the ready inputs' path to the port registers. The stage count
from the window register to pv_out stays six, so the preview queue stays at 19
entries with a room limit of 7, and the preview latency stays 9 cycles. The
RTL froze at commit 05f4eb9, which fixed the outline below. Later RTL changes
leave it: assertions, one gate on each of the four handshake outputs with an
east copy of the reset pin register that the place stage starts between the
two valid pins (Clocks, resets and gating), and the upsampler's schedule below
25 lanes, which the 25-lane netlist does not contain.

The outline follows the rule of 54.0 to 54.5% starting utilization at 1.600
to 1. The frozen netlist with its spare cells needs 15,727.2 um2 (10,688.5 um2
of cells, 1,039.3 um2 of scan growth, 3,892.4 um2 of SRAM and 107.0 um2 of
spares), 52.3% of release 3.0's core, which is below the band. The rule
therefore gives a smaller outline: a core of 216.864 by 133.920 um (496 rows)
in a die of 221.184 by 138.240 um (30,576.5 um2, 54.15% at floorplan), against
release 3.0's 225.072 by 140.670 um (31,660.9 um2). This die replaces the
32,000 um2 die goal of release 3.0, because the chip pays for the die four
times. The zones, SRAM places and channels keep release 3.0's arrangement
scaled to the new core, and each edge keeps its order of ports.
