=========================
rakaia-lfr interface
=========================

This document specifies what is seen at the ports and registers of ``lfr``,
fully enough to verify the block from. The function that produces the data is
in the design plan, section Function.


Ports
=====

Every valid/ready interface transfers a beat on a rising clock edge at which
valid and ready are both high. Once valid is high, data and flags hold until
the transfer. The block registers every input in the first rank of flops and
drives every output from a flop, except the four handshake outputs, each of
which leaves through one gate of flops (lf_in_ready and tf_in_ready through an
AND-OR of four, lf_out_valid and pv_out_valid through an AND of two).

=====================  =====  ======  ================================================  ==============
Port                   Dir    Width   Meaning                                           Edge, budget
=====================  =====  ======  ================================================  ==============
``clk``                in     1       core clock, 1.2 GHz                               southwest
``rst_n``              in     1       core reset, synchronous to clk, active low        southwest, 500 ps
``pclk``               in     1       APB clock, 200 MHz, asynchronous to clk           north
``presetn``            in     1       APB reset, synchronous to pclk, active low        north, 500 ps
``lf_in_valid``        in     1                                                         west, 450 ps
``lf_in_ready``        out    1                                                         west, 450 ps
``lf_in_data``         in     48      X in 15:0, Y in 31:16, B in 47:32, signed         west, 450 ps
                                      quantized coefficients
``lf_in_flags``        in     8       see below                                         west, 450 ps
``tf_in_valid``        in     1                                                         west, 400 ps
``tf_in_ready``        out    1                                                         west, 400 ps
``tf_in_data``         in     32      tile 2n in 15:0 and tile 2n+1 in 31:16, each      west, 400 ps
                                      with the X factor in the low byte and the B
                                      factor in the high byte
``lf_out_valid``       out    1                                                         east, 400 ps
``lf_out_ready``       in     1                                                         east, 400 ps
``lf_out_data``        out    48      smoothed X, Y, B in the lf_in layout              east, 400 ps
``lf_out_tile``        out    16      B factor in 15:8, X factor in 7:0                 east, 400 ps
``lf_out_flags``       out    4       see below                                         east, 400 ps
``pv_out_valid``       out    1                                                         east, 500 ps
``pv_out_ready``       in     1                                                         east, 500 ps
``pv_out_data``        out    16      preview sample, signed, 12 fraction bits          east, 500 ps
``pv_out_chan``        out    2       0 X, 1 Y, 2 B                                     east, 500 ps
``pv_out_phase``       out    2       bit 1 is py, bit 0 is px                          east, 500 ps
``pv_out_flags``       out    4       see below                                         east, 500 ps
``apb_psel``           in     1       APB, pclk domain                                  north, 2.0 ns
``apb_penable``        in     1                                                         north, 2.0 ns
``apb_pwrite``         in     1                                                         north, 2.0 ns
``apb_paddr``          in     12      byte address                                      north, 2.0 ns
``apb_pwdata``         in     32                                                        north, 2.0 ns
``apb_prdata``         out    32                                                        north, 2.0 ns
``apb_pready``         out    1                                                         north, 2.0 ns
``apb_pslverr``        out    1                                                         north, 2.0 ns
``scan_en``            in     1       scan shift enable, 0 in functional mode           south, 500 ps
``scan_in``            in     16      chain inputs, chain 15 on pclk                    south, 500 ps
``scan_out``           out    16      chain outputs, inverted (scan flops have QN)      south, 500 ps
=====================  =====  ======  ================================================  ==============

In the shift mode every port has 4.0 ns of budget.

LF input flags
--------------

=====  ===============  ==============================================================
Bit    Name             Set on
=====  ===============  ==============================================================
0      ``row_first``    the first sample of a row, overlap included
1      ``row_last``     the last sample of a row, overlap included
2      ``strip_first``  every sample of the strip's first row
3      ``strip_last``   every sample of the strip's last row
4      ``frame_last``   every sample of the frame's last row (last strip, last row)
5      ``overlap``      every overlap column
6      ``img_left``     image column 0
7      ``img_right``    image column W - 1
=====  ===============  ==============================================================

The block follows rows and strips from ``row_last`` and ``strip_last`` and does
not read ``row_first`` or ``strip_first``. A source still sets them as stated.

A row has ``ovl_l + w + ovl_r`` samples. ``ovl_l`` is 0 for strip 0 and 3 for
every other strip. ``ovl_r`` is ``min(3, W - 256k - w)`` for strip ``k`` of
width ``w``. Every row of a strip has the same structure.

Output flags
------------

=====  ================  ============================================================
Bit    Name              lf_out: set on / pv_out: set on
=====  ================  ============================================================
0      ``row_first``     the first pixel of a strip row / the first sample of an LF row
1      ``row_last``      the last pixel of a strip row / the last sample of an LF row
2      ``strip_last``    the strip's last pixel / the strip's last sample
3      ``frame_last``    the frame's last pixel / the frame's last sample
=====  ================  ============================================================

Output order
------------

lf_out carries the in-strip pixels of each strip in raster order, strip after
strip. pv_out carries, for each in-strip LF pixel ``(r, c)`` in the same order,
12 samples: X phases 0 to 3, then Y, then B, where phase ``2 py + px`` is the
preview pixel ``(2r + py, 2c + px)``.

Stream order
------------

Each LF group's whole map (512 beats, in raster order of its 32 x 32 tiles,
tiles outside the image carrying any value) is sent after the previous group's
last LF row and before the group's own first LF row. Groups follow the order of
their first LF rows: down each strip, then strip after strip.

The block enforces the order at its inputs:

- lf_in_ready is low at the first sample of a group's first row until that
  group's map is complete.
- tf_in_ready is low once a map is complete, until the last LF row of that
  group has been accepted and the tile row cache holds the group's last tile
  row. The second condition protects LF heights of 1 modulo 8, whose last tile
  row would otherwise be overwritten while it is still to be read.
- lf_in_ready is low at the first sample of a frame until START has taken
  effect (see CTRL below), and after the frame's last sample until then.
- lf_in_ready is low in the cycle after every lf_in transfer. The block reads
  the row, group and frame flags of a beat from its own register of that beat,
  one cycle after the transfer, so it does not take the next beat before it
  knows whether a group or frame has ended. The front end needs one beat every
  11 cycles, so this costs no throughput.

- lf_in_ready and tf_in_ready are low while the block's front-end clock is
  stopped. After an idle period the block restarts it in the cycle after
  lf_in_valid or tf_in_valid rises, if the block would take that input, so the
  first transfer after idle waits one cycle longer. A valid input that the
  block is not ready for leaves the clock stopped.

LF output of a row needs the next row, so a source that holds the map back
until its first LF row stalls lf_out, which is expected. A source that sends
the first LF rows before the map is held by lf_in_ready and does not deadlock
the block.

Timing seen at the ports
------------------------

With both output readies high and a source that keeps up, an inner strip
sustains one lf_out pixel every 12 cycles and one pv_out sample every cycle,
counted over whole rows. A block built with fewer than 25 upsampler lanes
(``LANES``) takes ``ceil(300 / LANES)`` cycles per pixel instead. The LF pixel
``(r+2, c+2)`` leaves lf_out in the cycle in which the X window of pixel
``(r, c)`` is complete, and X, Y and B windows are complete 0, 4 and 8 cycles
after it. Below 25 lanes the Y and B windows keep these offsets of 4 and 8
cycles. Every preview sample leaves at most 10 cycles after its window is
complete.


Registers
=========

Addresses are byte offsets, and every register is 32 bits wide. An address
with bit 1 or 0 set is not listed, so an access to it ends with pslverr. An
access to an address not listed, a write to a read-only register, and a write to a
configuration register while START is pending end with ``pslverr`` high, set
STATUS.REFUSED and change nothing else. Reads of write-only bits return 0.
Bits that a register does not list read as 0 and are ignored on writes.

======  ===========  ======  ===========  ========================================================
Offset  Name         Access  Reset        Fields
======  ===========  ======  ===========  ========================================================
0x000   CTRL         W       0            Bit 0 START: request the next frame. Bit 1 CLEAR:
                                          a write of 1 clears STATUS.REFUSED.
0x004   STATUS       R       0x11         Bit 0 IDLE: no frame in the block. It is 0 from the
                                          cycle in which START takes effect until the frame's
                                          last LF pixel and last preview sample have left.
                                          Bit 1 START_PENDING.
                                          Bit 2 FRAME_OPEN: lf_in takes the current frame.
                                          Bit 3 MAP_COMPLETE: the current map has its 512
                                          beats. It clears when tf_in opens for the next map
                                          (Stream order).
                                          Bit 4 REFUSED: set by a refused access and by a
                                          core reset, cleared by CLEAR (Refusal flag).
0x008   ID           R       0x4C465203   31:8 block identifier 0x4C4652, 7:0 revision 0x03
0x010   DQ_X         RW      0x4000       15:0 dequant factor of X, Q2.14 unsigned
0x014   DQ_Y         RW      0x4000       15:0 dequant factor of Y
0x018   DQ_B         RW      0x4000       15:0 dequant factor of B
0x020   INV_X        RW      0x0100       15:0 inverse dequant factor of X, Q8.8 unsigned
0x024   INV_Y        RW      0x0100       15:0 inverse dequant factor of Y
0x028   INV_B        RW      0x0100       15:0 inverse dequant factor of B
0x030   CFL_X        RW      0x0000       15:0 LF correlation factor Y to X, Q2.14 signed
0x034   CFL_B        RW      0x4000       15:0 LF correlation factor Y to B, Q2.14 signed
0x038   SMOOTH       RW      0x0          bit 0 SKIP: the frame is not smoothed
0x040   UPW0         RW      see below    11:0 upsampler weight 0, Q1.11 signed; UPW1 to UPW14
  ...                                     follow at 0x044 to 0x078
0x080   LF_IN_CNT    R       0            lf_in beats accepted since reset, overlap columns
                                          included, wrapping
0x084   LF_OUT_CNT   R       0            LF pixels sent since reset, wrapping
0x088   PV_OUT_CNT   R       0            preview samples sent since reset, wrapping
======  ===========  ======  ===========  ========================================================

UPW0 to UPW14 reset to 0xFDD, 0xFB9, 0xFAE, 0xFC4, 0xFF3, 0x121, 0x250, 0x006,
0xFDF, 0x488, 0x04D, 0xFD7, 0xFC0, 0xFE8 and 0xFFC. Reads of DQ, INV, CFL,
SMOOTH and UPW return the shadow set.

SMOOTH.SKIP is set for a frame whose header asks for no adaptive LF smoothing
(the SkipAdaptiveDCSmoothing flag of the frame header, which every JPEG
transcode sets and a frame with an LF frame implies). While the active SKIP is
1, every sample of every channel leaves the smoothing stage equal to its input,
the dequantized value with chroma from luma applied, in every row, column and
strip, as an image-edge sample does. LF out, with its tile factors, and the
preview take these samples. Throughput and preview latency are the same with
SKIP at 0 and at 1.

The revision byte of ID comes from eight tie cells, one a bit, so that a later
metal-only revision can change it (physical design document, Revision ties). Releases
2.0 and earlier have no SMOOTH register: an access to 0x038 ends with pslverr
there, and their ID reads 0x4C465201.

Configuration sets
------------------

The configuration registers form the shadow set. The datapath reads the active
set, which only START loads. A write of 1 to CTRL.START sets START_PENDING.
While START is pending, writes to the shadow set and further START writes end
with pslverr. START takes effect when no earlier frame is left in the block,
which means that its last LF pixel and last preview sample have left. The
active set is then loaded from the shadow set, START_PENDING clears and
FRAME_OPEN sets. FRAME_OPEN clears when lf_in accepts the frame's last sample.
Every sample of a frame is therefore computed with the set that was in the
shadow registers when its START was written.

Collisions
----------

=====================================================  =======================================================
Case                                                   Outcome
=====================================================  =======================================================
START write in the cycle the previous frame drains     START is pending first and takes effect one cycle later
Configuration write while START is pending             pslverr, register unchanged
START write while START is pending                     pslverr, no second request
APB read of STATUS in the cycle START takes effect     either value, old or new, in one piece
SMOOTH write while START is pending                    pslverr, SKIP unchanged in both sets
SMOOTH write in the cycle START takes effect           START is still pending in that cycle, so pslverr
                                                       and no change; the frame uses the SKIP written
                                                       before START
SMOOTH write while a frame is in flight, no START      accepted into the shadow set only; the frame in
pending                                                flight keeps its SKIP to its last sample
Frames back to back, SKIP changed between them         each frame is computed with the SKIP that was in
                                                       the shadow set when its START was written
tf_in beat while its map is closed                     not accepted (tf_in_ready low)
Map write against a lookup of the same group           cannot happen: a map is written only into a closed
                                                       group's memory, as Stream order says
lf_in and tf_in both valid                             independent; the order rules above decide readiness
=====================================================  =======================================================


Refusal flag
------------

STATUS.REFUSED is a sticky flag for refused accesses, so that software can
check once after a burst of configuration writes instead of checking pslverr
on every response.

REFUSED is set when the register bank ends an access with pslverr, which covers
every refused access of the Registers section. A CTRL write that is not refused
and has bit 1 set clears it. A refused access never clears it, so a CTRL write
that is refused for its START bit sets REFUSED even with bit 1 set. Reads never
change it, because software polls STATUS for IDLE and START_PENDING, and because
an APB reset can cut a read short after the core has carried it out. CTRL reads
0.

REFUSED resets to 1 with the core reset, so STATUS reads 0x11 after it. A core
reset clears both configuration sets, and an access that overlaps the end of a
core reset can end with pslverr from the bridge while the bank is still held,
so that access cannot set the flag. The reset value tells software after every
core reset that writes may have been lost. An access that the bridge answers
with pslverr during a core reset touches no register, REFUSED included. The APB
reset does not touch REFUSED.

=====================================================  ======================================================
Case                                                   Outcome for REFUSED
=====================================================  ======================================================
Read or write of an address not listed                 set
Write to STATUS, ID or a counter                       set
Configuration or SMOOTH write, START pending           set, register unchanged
START write while START is pending                     set, no second request
SMOOTH write in the cycle START takes effect           set, since START is still pending in that cycle
CTRL write of 0x2 (CLEAR), START not pending           cleared
CTRL write of 0x2 while START is pending               cleared, START stays pending, no pslverr
CTRL write of 0x3 (START, CLEAR), START not pending    START is taken and REFUSED is cleared by the one write
CTRL write of 0x3 while START is pending               pslverr, set, no second request
CTRL write with bit 1 at 0, not refused                unchanged (START as in Configuration sets)
Read of a listed register, STATUS included             unchanged
Refused write, then a core reset alone                 1 after the reset (its reset value), and the
                                                       configuration at reset values
Core reset while REFUSED is 0                          1 after the reset
Access over the end of a core reset                    ended with pslverr by the bridge: not carried out,
                                                       and 1 from the reset; ended normally: carried out
                                                       as listed above
APB reset in the setup phase of a STATUS read          the read does not start, REFUSED unchanged
APB reset in the setup phase of a CLEAR write          the write does not start, REFUSED unchanged
APB reset in the access phase of a STATUS read         carried out at most once, REFUSED unchanged
APB reset in the access phase of a CLEAR write         carried out at most once: REFUSED reads 0 if the
                                                       request reached the core, else its earlier value,
                                                       and nothing else changes
APB reset after pready of a STATUS read                carried out, REFUSED unchanged
APB reset after pready of a CLEAR write                carried out, REFUSED cleared
=====================================================  ======================================================

The flag is set and cleared at the clk edge at which the bank
takes the access, so a STATUS read that follows an APB response on the same
master always sees the result of that access.

Resets
======

Core reset
----------

``rst_n`` low for at least 16 clk cycles resets the core domain. It clears
the pipeline, the sequencer, the queues, the counters, and both configuration
sets, SKIP included. rst_n is registered at the pin, so the first clk edge
that samples it low may still carry a transfer. From the next edge until the
reset has left the distribution registers after rst_n rises, lf_in_ready,
tf_in_ready, lf_out_valid and pv_out_valid are low, so no port accepts or
offers a transfer. The first
cycle after rst_n rises may carry a valid beat on any input; it is accepted
once ready rises, which for lf_in needs START. SRAM contents are not cleared
and are never read before they are written.

During a core reset the core half of the APB bridge still answers each APB
request. It touches no register, the access ends with pslverr high and
prdata 0, and its acknowledge falls only after the request falls. An APB access
that overlaps the end of a core reset ends either with pslverr or normally, as
a whole: an access that ended normally was carried out, one that ended with
pslverr was not.

APB reset
---------

``presetn`` low for at least 4 pclk cycles resets the pclk half of the bridge
to idle, drops pready and pslverr, and leaves the core domain untouched. The
address, data and direction hold registers are not cleared. A new access starts
only when the synchronized acknowledge of the previous one is low, so pready
can take up to 8 clk cycles plus 3 pclk cycles longer for the first access
after an APB reset that cut an access short. The cut access is carried out in
the core at most once.

Both resets
-----------

With both resets held together at their minimum lengths from any state, the
block comes out idle: STATUS reads 0x11 (IDLE and REFUSED), configuration
registers read their reset values, and every output valid and ready is low
until the first START (lf_in) or until the reset leaves the distribution
registers (tf_in). tf_in_ready then rises, and with tf_in_valid low it falls
again three cycles later, when the front-end clock stops (Stream order).


Clock domains
=============

The only crossing is the APB bridge: a request level from pclk to clk and an
acknowledge level back, each through a two-flop synchronizer (``lfr_sync``).
Address, write data and direction are held in pclk registers while the request
is up, and read data and the error flag in clk registers while the
acknowledge is up. Both are qualified by the synchronized level. An APB access
takes about 3 pclk cycles plus 4 clk cycles in each direction.
