Helvetios-RQ interface
======================

Helvetios-RQ sits between the stream parser and the re-encoder of one transrating channel. It takes
macroblocks of quantized levels on the input link, sends requantized levels on the output link, keeps
its error frames in external DRAM through an AXI4 master, and is configured over the chip's register
ring. This note gives what is seen at the ports and registers, with the rules that a bench needs.

All link and AXI ports are timed to the rising edge of ``clk``. Ring ports are timed to ``ring_clk``.
Numbers are two's complement where signed.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring node reset, active low, asserted asynchronously
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ``clk``
     - input link handshake
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - input link word
   * - ``in_scale``
     - in
     - 8
     - ``clk``
     - new quantiser scale, sampled with each macroblock header word
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - ``clk``
     - output link handshake
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - output link word
   * - ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arvalid``
     - out
     - 4, 32, 8, 3, 2, 1
     - ``clk``
     - read address channel
   * - ``axi_arready``
     - in
     - 1
     - ``clk``
     -
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``, ``axi_rvalid``
     - in
     - 4, 128, 2, 1, 1
     - ``clk``
     - read data channel
   * - ``axi_rready``
     - out
     - 1
     - ``clk``
     -
   * - ``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_awvalid``
     - out
     - 4, 32, 8, 3, 2, 1
     - ``clk``
     - write address channel
   * - ``axi_awready``
     - in
     - 1
     - ``clk``
     -
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``, ``axi_wvalid``
     - out
     - 128, 16, 1, 1
     - ``clk``
     - write data channel
   * - ``axi_wready``
     - in
     - 1
     - ``clk``
     -
   * - ``axi_bid``, ``axi_bresp``, ``axi_bvalid``
     - in
     - 4, 2, 1
     - ``clk``
     - write response channel
   * - ``axi_bready``
     - out
     - 1
     - ``clk``
     -
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring bytes to the next node
   * - ``ring_node``
     - in
     - 2
     -
     - static strap, this copy's ring address
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``, ``ring_clk``
     - chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``

In functional use ``scan_mode``, ``scan_en`` and ``scan_in`` are held low. ``scan_out`` is driven low
until the chains are stitched in the layout.

Both links use the usual valid/ready rule: a word moves on a rising edge where valid and ready are both
high, a sender keeps valid and the word stable until then, and valid never waits for ready. Every input
and output of the links and of AXI is registered at the port, except that ``out_ready``,
``axi_arready``, ``axi_awready`` and ``axi_wready`` act in the same cycle on the hold enables of their
channel's output registers.

Input link
----------

The parser sends a picture as a picture header followed by every macroblock of the picture in raster
order, skipped macroblocks included. Bits 31 to 29 of a word give its kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Word
     - Fields
   * - ``000``
     - level
     - [23:12] level at the odd scan position, [11:0] level at the even one, 12 bits signed each
   * - ``001``
     - macroblock header
     - [28:22] ``mb_x``, [21:15] ``mb_y``, [14] intra, [13] forward, [12] backward, [11] field motion,
       [10] field DCT, [9:3] old quantiser scale (1 to 112)
   * - ``010``
     - vector
     - [28] direction (0 forward, 1 backward), [27] index (0 first, 1 second), [26] field select,
       [25:13] horizontal, [12:0] vertical, both 13 bits signed in half samples
   * - ``100``
     - picture header
     - [28:27] picture type (1 I, 2 P, 3 B), [26:25] structure (1 top field, 2 bottom field, 3 frame),
       [24] alternate scan, [23:22] intra DC precision (0 to 3), [20:14] width in macroblocks (1 to 120),
       [13:7] height in frame macroblock rows (1 to 68)
   * - ``101``
     - picture address
     - [28:27] which frame (0 error frame written, 1 forward reference, 2 backward reference),
       [23:0] bits 31 to 8 of its base address
   * - ``011``
     - matrix
     - [28] matrix (0 intra, 1 non-intra), [20:16] pair ``p`` (0 to 31), [15:8] weight of natural position
       ``2p + 1``, [7:0] weight of natural position ``2p``, a weight of 0 taken as 1

Unlisted kinds and bits are reserved and sent as zero. A picture is one picture header, then
optionally one matrix set, then three address words in the order 0, 1, 2, then its macroblocks. A frame picture has width times height
macroblocks. A field picture has width times height / 2, and its height must be even. A macroblock is
exactly 197 words: its header, four vector words in the order forward 0, forward 1, backward 0,
backward 1, and 192 level words. The level words hold blocks 0 to 5 (four luma blocks in raster order,
then Cb and Cr), 32 words a block, with scan positions 2i and 2i+1 in word i. Every vector word is sent,
used or not. ``in_scale`` gives the new quantiser scale (1 to 112, where 0 is taken as 1 and values above 112 as
112), sampled with the macroblock header word.

Weight matrices
~~~~~~~~~~~~~~~

A program's matrices travel in the stream with the pictures that use them. A matrix set is exactly 64
matrix words, the intra matrix in pairs 0 to 31 and then the non-intra matrix in pairs 0 to 31, with
weights in natural order (row times 8 plus column). The parser sends a set after the picture header of
every picture whose matrices differ from those of the picture before it on the channel, for example at
each change of program, and may send one with any picture. A set is taken when its last word is
accepted. From then on its picture and every later picture are requantized with it, until the next
set is taken. A picture without a set uses the last set taken. After a core reset both matrices are the
defaults of ISO/IEC 13818-2, 6.3.11 (the default intra matrix, and 16 at every non-intra position).
Matrix words are consumed by the block and do not appear on the output.

The block keeps two sets, one for the pictures still being requantized and one that a new set is
written into. Macroblocks carry the set that their picture was given, so a picture in the pipeline keeps
its own matrices whatever arrives behind it. A new set is written into the set that the pictures before
the current one used, so its words wait at the input until the last macroblock of those pictures has
been weighted. This holds up the input only after a picture of a few macroblocks.

We chose words on the input link over ring writes into a pending set. The parser decodes the sequence
header and quant matrix extension of each program and knows at which picture a program's matrices
apply, so in-band words put every set exactly at its picture, without a status that the ring
controller must poll, and they take 64 link cycles, where 128 ring writes of at least 10 ``ring_clk`` cycles each
would take 51 us or more. The matrix registers of release 1.0 on the ring are removed.

A word that breaks this format is counted in ``FORMAT_ERRORS``, and the input is then dropped up to the
next picture header. These break it: a kind that its position does not allow, address words or vectors
out of order, a picture header field out of range (type, structure, width 1 to 120, height 1 to 68, even
height in a field picture), ``mb_x`` and ``mb_y`` out of raster order, an old scale of 0 or above 112, a matrix word anywhere but
in a set after the picture header, a matrix word out of order, and a set cut short by an address word.
Reserved bits are ignored. A picture header that arrives early is counted once and starts the new
picture. A set cut short by an error or by an early picture header is discarded, and the matrices stay
as they were before it. While input is dropped, only a malformed picture header is counted. A macroblock cut short by
an error is completed with zero input levels, so it is requantized with its drift and written back as
any other macroblock, and a header group cut short (a picture header with its set and address words, or a
macroblock header with its vector words) is not sent. The block also drops input while ``CONTROL.enable``
is 0 and after a core reset, each time up to the next picture header. While ``CONTROL.enable`` is 0
no input word is counted. Dropped words are accepted and discarded.

Vectors and prediction
~~~~~~~~~~~~~~~~~~~~~~

An intra macroblock has no prediction, so its drift is zero. Otherwise the forward and backward flags
select the directions, and both together give the average of the two predictions, rounded as
``(f + b + 1) >> 1``. A non-intra macroblock with neither flag set has zero drift, so the parser
sends skipped and no-motion macroblocks of P pictures as forward with a zero vector. B pictures use the
backward flag, P pictures ignore it. A direction that is out of window is averaged as zero.

.. list-table::
   :header-rows: 1

   * - Picture
     - Field motion
     - Vectors used in a direction
   * - frame
     - 0
     - index 0 predicts all 16 lines from the reference frame (field select ignored)
   * - frame
     - 1
     - index 0 predicts the top-field lines of the macroblock, index 1 the bottom-field lines, each from
       the reference field that its field select names (0 top, 1 bottom); vertical units are field lines
   * - field
     - 0
     - index 0 predicts all 16 lines of the macroblock from the reference field that its field select names
   * - field
     - 1
     - index 0 predicts the upper 8 lines, index 1 the lower 8, each from its selected field

Dual-prime prediction is not accepted; the parser must not send it. Chroma vectors are the luma vector
divided by 2 with truncation toward zero, in each component. A vector's integer part is ``v >> 1``
(floor) and its half flag is ``v & 1``. Half-sample values are ``(a + b + 1) >> 1`` and, for both
components, ``(a + b + c + d + 2) >> 2``, where ``>>`` is an arithmetic shift of the signed error.

Output link
-----------

The output carries the same format. Picture header, address and vector words pass unchanged. The
macroblock header passes with bits [9:3] replaced by the new scale. Each level word carries the two
requantized levels of the same scan positions, saturated to -2047 to 2047. After a core reset the
output starts again with a picture header.

Requantization
--------------

For a coefficient at scan position ``n`` of a block, with weight ``W`` from the intra or non-intra
matrix at the natural position that the picture's scan gives, old scale ``q``, new scale ``s`` and
level ``L``, the block computes in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Non-intra and intra AC
     - Intra DC (``n`` = 0 of an intra block)
   * - factor ``A``, divisor ``D``
     - ``A = W q``, ``D = W s``
     - ``A = D = 16 m``, where ``m`` = 8, 4, 2, 1 for DC precision 0 to 3
   * - magnitude ``F``
     - non-intra ``((2|L| + 1) A) >> 5`` if ``L`` is not 0; intra AC ``(|L| A) >> 4``
     - ``(|L| A) >> 4``
   * - dequantized ``F``
     - sign of ``L``, saturated to -2048 to 2047; then mismatch control toggles bit 0 of the
       coefficient at natural position 63 when the sum of the block's 64 coefficients is even
     - same
   * - ``C``
     - ``F`` plus the drift coefficient at the same position, saturated to -2048 to 2047
     - same
   * - dividend ``N``
     - non-intra ``16 |C|``; intra ``16 |C| + (D >> 1)``
     - ``16 |C| + (D >> 1)``
   * - new level ``L'``
     - ``min(N / D, 2047)`` with the sign of ``C`` (integer division)
     - same
   * - rebuilt ``R``
     - non-intra ``((2|L'| + 1) D) >> 5`` if ``L'`` is not 0; intra AC ``(|L'| D) >> 4``; with the sign
       of ``L'``, saturated to -2048 to 2047 (ISO/IEC 13818-2, 7.4.2.3, without mismatch control)
     - ``m L'``, saturated to -2048 to 2047 (ISO/IEC 13818-2, 7.4.3)
   * - error ``E``
     - ``C - R``, saturated to -2048 to 2047
     - same

The quotient comes from the reciprocal ``floor(2^17 / D)``, a quotient estimate and one correction,
and equals the integer division exactly.

Error frames in DRAM
--------------------

An error frame holds the signed 8-bit error of every sample of a frame. Its base address ``B`` is a
multiple of 256. With ``H`` the height in frame macroblock rows and ``Wm`` the width in macroblocks,
samples lie at these byte addresses:

.. list-table::
   :header-rows: 1

   * - Plane
     - Byte address of sample at column ``x``, frame line ``y``
   * - luma
     - ``B + (x / 16) 256 H + (y mod 2) 128 H + (y / 2) 16 + x mod 16``
   * - Cb (``k`` = 0), Cr (``k`` = 1)
     - ``B + 256 Wm H + (x / 8) 128 H + (y mod 2) 64 H + (y / 2) 16 + 8 k + x mod 8``

So one 16-byte beat holds one line of a 16-sample luma column or of an 8-sample chroma column, Cb then
Cr, and the lines of each field follow each other. Frame pictures write both fields of their
macroblock, field pictures the lines of their own parity. B pictures write nothing. A picture's error frame must not
share bytes with a reference frame that it reads, except that a field picture may predict from the
other field of its own frame. Otherwise the window may read error that the picture has just written.

AXI4 master
-----------

Every burst is INCR with 16-byte beats (``arsize`` and ``awsize`` 4) and at most 24 beats, and none
crosses a 4 KB boundary. ``axi_wstrb`` is all ones. Reads use ``axi_arid`` = {0, direction, part[1:0]}
(part 0 luma even lines, 1 luma odd lines, 2 chroma even lines, 3 chroma odd lines). Each ID carries one
part at a time. A part that crosses a 4 KB boundary is read as two bursts on its ID, the second requested
right after the first, so an ID has at most two bursts outstanding, and AXI4 returns them in order. Read
data is placed by ID, and bursts of different IDs may return in any order that AXI4 allows. Writes use ``axi_awid`` = {1, 0, part[1:0]} and at most four bursts
outstanding. A response other than OKAY is counted: on a read, the lines of that window column in that
macro become invalid, so vectors that touch them read zero error. The chroma lines of a column become
invalid when either chroma part has one.
The block waits for every write response of a picture before the first read of the next.

The window
~~~~~~~~~~

For the macroblock at (``mb_x``, ``mb_y``) of a frame picture, a window covers luma columns
``16 mb_x - 64`` to ``16 mb_x + 79`` and lines ``16 mb_y - 16`` to ``16 mb_y + 31`` of the reference
frame, and the matching chroma. In a field picture it covers field lines ``16 mb_y - 4`` to
``16 mb_y + 19`` of each reference field. A vector whose prediction needs any sample outside the
window, outside the picture, or in a column or line that is not valid, the half-sample neighbours
included, predicts zero for the whole macroblock in its direction and adds one to
``OUT_OF_WINDOW``. Each such vector is counted once per macroblock.

Register ring
-------------

The ring carries frames of four bytes, on four cycles of ``ring_clk`` in a row with
``ring_in_valid`` high, and at least one idle cycle between frames.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - [7:6] command (0 read request, 1 write request, 2 read response, 3 write acknowledge),
       [5:4] node, [3:0] address bits 11 to 8
   * - 1
     - address bits 7 to 0
   * - 2, 3
     - data bits 15 to 8, then 7 to 0

Every node forwards every byte one ``ring_clk`` cycle later. A node whose ``ring_node`` equals the
frame's node answers a request: a read turns into a read response with the register's value in
bytes 2 and 3, and a write turns into a write acknowledge with bytes 1 to 3 unchanged once the node has
taken it. A write that
arrives while the node still passes an earlier write to the core is forwarded unchanged, so the
controller sees no acknowledge and sends it again. Responses and frames for other nodes pass unchanged.
A request to this node that is cut short leaves with byte 0 turned into its answer's command and is not
carried out. The controller waits for a frame's answer before it sends the next frame to the same node.

Registers
~~~~~~~~~

Registers are 16 bits wide. Writes reach the core within 12 ``ring_clk`` cycles of the acknowledge.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000``
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 enable. While 0 the block drops input and issues no AXI request. Processing starts at the
       first picture header after it is set. Bits 15 to 1 read as 0 and are ignored on write.
   * - ``0x004``
     - ``OUT_OF_WINDOW``
     - read, write clears
     - 0
     - vectors counted outside the window, saturating
   * - ``0x005``
     - ``READ_ERRORS``
     - read, write clears
     - 0
     - read bursts answered other than OKAY, saturating
   * - ``0x006``
     - ``WRITE_ERRORS``
     - read, write clears
     - 0
     - write bursts answered other than OKAY, saturating
   * - ``0x007``
     - ``FORMAT_ERRORS``
     - read, write clears
     - 0
     - input words that broke the format, saturating

Reads of the counts give a copy that follows the core within 12 ``ring_clk`` cycles. Reads of unlisted
addresses return 0, and writes to them are acknowledged and change nothing. Addresses ``0x040`` to
``0x0BF`` held the matrices in release 1.0 and are now unlisted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a ring write and the core's use of the same register
     - clearing ``CONTROL.enable`` acts from the oldest word that the parser has not taken, so the cut
       can fall up to three accepted words early, and a header group that it leaves incomplete is not
       sent. A macroblock whose level words it cuts is completed with zero levels, as for an error, and
       written back once ``enable`` is set again, since no AXI request is issued while it is 0. Setting
       ``enable`` takes effect at the next picture header.
   * - a matrix set while macroblocks of the picture before are still in the pipeline
     - those macroblocks finish with their own set. The new set goes into the other set, and its words
       wait at the input while that set is still read for a macroblock of an earlier picture.
   * - two matrix sets after one picture header
     - the first is taken when complete. The first word of the second is a format error, so the picture
       is dropped, and the first set stays in effect for the pictures that follow.
   * - a matrix set with no macroblock after it (an early picture header after the set)
     - the set was taken with its last word, the header is counted once, and the next picture uses the
       set unless a set of its own follows it
   * - a format error inside a matrix set (a word out of order, another kind, an early picture header)
     - the set is discarded and the matrices stay as before it. The error is counted once and the input
       is dropped up to the next picture header.
   * - ``CONTROL.enable`` cleared during a matrix set
     - the set is discarded with the rest of the input up to the next picture header after ``enable``
       is set again
   * - a core reset during a matrix set or while a picture with a new set is in the pipeline
     - both sets return to the defaults. Input is dropped up to the next picture header, so the rest of
       the set is dropped too, and the first picture after the reset uses the defaults unless a set
       follows its header.
   * - a ring reset during a matrix set
     - the matrices are in the core, so the set is taken as usual and the pictures after it use it
   * - a ring write while the node still passes the previous one to the core
     - the frame passes unanswered and the controller sends it again
   * - a count event and a clearing write in the same cycle
     - the count restarts at 1
   * - a window fill and a compensation read on one window macro
     - the read goes first and the fill write waits. A fill never writes a slot that the current
       macroblock reads, so the data seen does not depend on the order.
   * - the coefficient buffer's write and read slots
     - writes and reads take alternate cycles and never meet. A block is read once its 32 words are
       written, and the input waits while the half it would write is still being read.
   * - write-back and window fill on AXI
     - they use separate channels, and their order within a picture is free because a picture never
       reads what it writes. The first read of a picture waits for every write response of the picture
       before it.
   * - read bursts on different IDs
     - data may return in any order and interleaved, and is placed by ID

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - Clears the datapath, the registers, the counts and both ends of each crossing, and returns both
       matrix sets to the defaults. ``in_ready``,
       ``out_valid``, ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_rready`` and ``axi_bready``
       are low. The ring node keeps forwarding frames but answers none for this node. The AXI
       interconnect's port must be reset with it.
   * - ``ring_rst_n`` low
     - Clears only the ring node. ``ring_out_valid`` is low. The core keeps running on its registers.
   * - either edge of either reset
     - Each reset passes through a two-stage synchronizer in each domain that it clears, for its
       assertion as well as its release, so it takes effect at the second clock edge after the pin
       changes. ``rst_n`` must stay low for at least three ``ring_clk`` cycles and ``ring_rst_n`` for
       three ``ring_clk`` cycles. Counting the first clock edge after a release as edge 1, the input
       link raises ``in_ready`` at ``clk`` edge 3 after ``rst_n`` rises, so the first word moves at edge
       4. The ring node takes its first byte at ``ring_clk`` edge 3 after ``ring_rst_n`` rises and drops
       the bytes before it. After ``rst_n`` rises it answers a request whose byte 0 arrives at
       ``ring_clk`` edge 3 or later, and earlier frames pass unanswered.
