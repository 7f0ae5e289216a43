Helvetios-RQ specification
==========================

Helvetios-RQ requantizes one MPEG-2 program with drift compensation. It rebuilds the coefficients of
each macroblock, adds the forward DCT of the motion-compensated drift, divides by the rate
controller's new scale and sends the new levels on. The requantization error goes through an IEEE 1180
inverse DCT, is saturated to 8 bits and is written to an error frame in DRAM, from which motion
compensation later reads it back through two on-chip windows. The block is built flat in IHP SG13G2 as
``helvetios_rq`` at 117.5 MHz. The ports, link formats, arithmetic and registers are in the interface
note.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``level_input``
     - link words in, picture and macroblock records out, levels into the coefficient buffer
   * - ``macroblock_sequencer``
     - hands each macroblock record to compensation, requantization and write-back, and holds a new
       picture's compensation until the previous picture's writes are answered
   * - ``window_fill``
     - AXI reads of window columns, slot tags and validity, writes into the six window macros
   * - ``motion_compensation``
     - window reads, alignment, half-sample interpolation, averaging, out-of-window detection
   * - ``forward_dct``
     - 8x8 DCT of the drift, two-bank result store read by natural position
   * - ``matrix_store``
     - two sets of intra and non-intra weights, written by matrix words, read by ``reciprocal``
   * - ``reciprocal``
     - factor, divisor and ``floor(2^17 / D)`` for each coefficient, ahead of the read
   * - ``requantizer``
     - dequantization, mismatch control, drift addition, division, error
   * - ``level_output``
     - output queue, pass-through words, level packing, credit for the requantizer's reads
   * - ``inverse_dct``
     - 8x8 IDCT of the error, two-bank input store written by natural position
   * - ``error_writeback``
     - 8-bit error into the 256x64 buffer, AXI write bursts
   * - ``axi_master``
     - port registers and channel arbitration
   * - ``register_ring``
     - ring node, configuration registers, counts, the crossings

Unit connections
----------------

Every stream below is valid/ready unless it says otherwise. Types are in ``helvetios_rq_pkg``.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Rule
   * - ``level_input`` to ``macroblock_sequencer``
     - ``picture_valid``, ``picture_ready``, ``picture`` (``picture_t``); ``macroblock_valid``,
       ``macroblock_ready``, ``macroblock`` (``macroblock_t``)
     - one picture record after the four picture words, one macroblock record after the five header
       words of each macroblock
   * - ``macroblock_sequencer`` to ``motion_compensation`` and ``window_fill``
     - ``compensation_valid``, ``compensation_ready``, ``compensation_picture``,
       ``compensation_macroblock``, ``compensation_first`` (first macroblock of a picture)
     - in macroblock order; the window unit starts fetching for a picture at its first record
   * - ``macroblock_sequencer`` to ``requantizer``
     - ``requantization_valid``, ``requantization_ready``, ``requantization_picture``,
       ``requantization_macroblock``
     - in macroblock order
   * - ``macroblock_sequencer`` to ``error_writeback``
     - ``writeback_valid``, ``writeback_ready``, ``writeback_picture``, ``writeback_macroblock``;
       ``writeback_idle`` back
     - ``writeback_idle`` is high when every write burst issued has been answered
   * - ``motion_compensation`` to ``forward_dct``
     - ``drift_valid``, ``drift_ready``, ``drift_sample[7:0]``
     - 384 samples a macroblock, blocks 0 to 5, raster order in a block; zero for intra macroblocks
   * - ``forward_dct`` to ``requantizer``
     - ``drift_block_available``, ``drift_read_position[5:0]``, ``drift_read_data[11:0]``,
       ``drift_block_done``
     - data at a natural position one edge after the position is presented; ``drift_block_done``
       frees the bank after the block's last read
   * - ``requantizer`` to ``inverse_dct``
     - ``error_block_space``, ``error_write``, ``error_position[5:0]``, ``error_coefficient[11:0]``,
       ``error_block_end``
     - a block is started only with ``error_block_space`` high; all 64 natural positions are written
       once, the last with ``error_block_end``
   * - ``inverse_dct`` to ``error_writeback``
     - ``residual_valid``, ``residual_ready``, ``residual_sample[7:0]``
     - 384 samples a macroblock in block and raster order, saturated to -128 to 127
   * - ``register_ring`` to core units
     - ``enable``
     - level, in ``clk``
   * - ``level_input`` to ``matrix_store``
     - ``matrix_write``, ``matrix_write_set``, ``matrix_write_non_intra``, ``matrix_write_pair[4:0]``,
       ``matrix_write_weights[15:0]``; ``macroblock_issued``, ``macroblock_issued_set``;
       ``matrix_set_busy[1:0]``
     - a matrix word is written only while the set that it goes into is not busy. A set is busy from
       the record of a macroblock that uses it until ``reciprocal`` has read that macroblock's last weight.
   * - ``reciprocal`` to ``matrix_store``
     - ``weight_set``, ``weight_intra``, ``weight_position[5:0]``, ``weight[7:0]``;
       ``macroblock_weighted``, ``macroblock_weighted_set``
     - the weight of a natural position in the same cycle; ``macroblock_weighted`` after the last weight
       of a macroblock is taken
   * - core units to ``register_ring``
     - ``count_out_of_window``, ``count_read_error``, ``count_write_error``, ``count_format_error``
     - one-cycle pulses in ``clk``

With field DCT in a frame picture, luma blocks 0 and 1 hold the top-field lines of the left and right
halves and blocks 2 and 3 the bottom-field lines, for the drift, the error and the write-back alike.

Core logic is reset by ``core_reset_n`` and ring logic by ``ring_reset_n``, each from a
``reset_synchronizer`` in its own domain. Both edges of a reset reach a domain two clock edges late,
so ``rst_n`` and ``ring_rst_n`` must be held low for at least three cycles of the slowest clock that
they reset (three ``ring_clk`` cycles for ``rst_n``).

SRAM wrappers take ``select``, ``write``, ``address`` and ``write_data`` at a rising edge and give
``read_data`` from a capture register one edge later.

Pipeline and cycle budgets
--------------------------

A macroblock passes through five overlapped stages: input into one half of the coefficient buffer,
window fill one macroblock ahead, compensation and forward DCT, requantization and output, and the
inverse DCT with write-back. Every block of every macroblock takes the same path, coded or not, so the
schedule does not depend on the data, except for the order of the window fill's parts, which follows the
motion of the macroblock in compensation. The budget is 400 cycles a macroblock for every unit and every
shared resource.

.. list-table::
   :header-rows: 1

   * - Resource
     - Use per macroblock
     - Cycles of 400
   * - input link
     - 197 words, level words on the buffer's write slots only
     - 384 to 389
   * - coefficient buffer (512x32, one port)
     - 192 writes and 192 reads on alternate cycles
     - 384
   * - requantizer
     - 384 levels, one a cycle
     - 384
   * - output link
     - 197 words
     - 197
   * - motion compensation
     - 384 drift samples, one a cycle
     - 384
   * - forward and inverse DCT
     - 12 one-dimensional passes of 8 transforms, ``ceil(32 / M)`` cycles each
     - 384 at M = 4
   * - AXI read data
     - one window column in each direction used, 48 luma and 24 chroma beats a direction
     - 72 (P), 144 (B)
   * - window write port
     - two 64-bit writes a read beat, one a cycle into one macro, none while compensation reads it
     - 144 (P), 288 (B), and one read latency of 30 at the column's start
   * - AXI write data
     - 24 beats (frame picture), 24 (field picture), none in B pictures
     - 24
   * - each window macro
     - 48 fill writes a direction, compensation reads of at most two words a line
     - under 200

Picture starts cost more. The window of the first row is fetched before its first macroblock, and the
first compensation of a picture waits for the previous picture's write responses. Throughput is therefore
measured from the first to the last macroblock of a picture on the output link, at each macroblock's first
level word, row starts included. The budget holds for AXI reads whose first beat comes up to 30 cycles
after the AR handshake and for write responses up to 10 cycles after the last W beat.
At the right edge the free slots take the next row's first columns, so a row start costs no stall.

Coefficient-buffer read to output port
--------------------------------------

The bound is 14 cycles from the cycle that presents the read address to the cycle in which the level is
on ``out_data`` with ``out_ready`` high.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - address to macro, word captured beside the macro
     - 2
   * - second level of the word waits behind the first
     - 1
   * - dequantize (two-stage multiply), saturate, mismatch control
     - 3
   * - add the drift coefficient, take the magnitude
     - 1
   * - quotient estimate, two-stage multiply by the reciprocal
     - 2
   * - remainder, two-stage multiply and subtract
     - 2
   * - correction and saturation
     - 1
   * - sign, packing and output register
     - 2
   * - total, for the later level of a word
     - 14

There is no spare cycle, so ``level_output`` loads the ``out_data`` register directly when its queue is
empty. A read is issued only when ``level_output`` holds a free entry for its level, so backpressure never
stalls the pipeline. Factor, divisor and reciprocal depend only on the scan position, the two scales and
the intra flag, so ``reciprocal`` computes them ahead of the read and they do not count here.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Use
     - Organization
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - luma, forward and backward window, even lines in one macro and odd lines in the other
     - 10 column slots of 24 lines x two 8-sample halves, 480 words
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - chroma, forward and backward window
     - 10 slots of 8 samples x 24 lines x Cb and Cr, 480 words
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - levels of two macroblocks
     - 2 x 192 words, two 16-bit levels a word, in scan order
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - error awaiting write-back
     - 48 words a macroblock, five macroblocks

Read data leaves the macro clock pin 6.4 to 6.7 ns after the edge at the slow corner (5.2 ns for the
256x64), so every read is captured by a register beside the macro with no logic before it. The inputs
need about 0.9 ns of hold at the slow corner (up to 1.4 ns with slow edges, 0.4 ns at the fast corner),
so the clock pins of the macros are tapped early from the tree, by at least 0.7 ns at the slow corner and
0.3 ns at the fast one, and by at most 2.0 ns at the fast corner (1.6 ns for the 256x64), where the read
data's own minimum delay would otherwise break hold at the capture registers. BIST inputs are tied off
and ``A_DLY`` is tied high.

Windows and picture structures
------------------------------

A window spans 144 samples (``16 x - 64`` to ``16 x + 79``) and 48 lines (``16 y - 16`` to ``16 y + 31``)
around the macroblock at (x, y). Nine slots are in use and the tenth is being filled. One window column is
one burst for each field of luma and of chroma, because the error frame stores 16-sample columns field
by field. Bursts are clipped to the picture and split at 4 KB boundaries. Each slot carries the column and
the macroblock row that it was fetched for, and a valid bit for each field of luma and for chroma.

A window keeps its even luma lines in one macro and its odd lines in the other (in a field picture, the
top and bottom reference fields). A column takes slot ``s``, its sequence number in the picture modulo
10, and line ``l`` of a parity, counted from the window's first line of that parity (frame line
``16 y - 16``, or field line ``16 y - 4`` in a field picture), takes words ``48 s + 2 l`` and
``48 s + 2 l + 1`` for its left and right 8-sample halves. Chroma line ``l`` of parity ``p`` takes words
``48 s + 4 l + 2 p`` (Cb) and the next (Cr) in a frame picture, and ``48 s + 24 p + 2 l`` and the next in a
field picture. Lines outside the picture are not fetched. The fill writes every 128-bit read beat as two
64-bit words into one macro, the low half first, and a write waits while compensation reads that macro.

A B macroblock therefore needs 288 window writes, and the fill makes them while compensation works on
the macroblock before, within about 388 cycles. With the first read latency of a column (30 cycles)
this leaves about 70 cycles for writes that wait. Compensation reads the four words of a row in four
consecutive cycles, once in eight cycles at the transform's pace, first the 32 luma rows and then the 16
chroma rows. Where luma rows read one field of a direction, that field's macro is busy in four cycles of
eight while they last, which is all 32 rows for a field picture's 16 x 16 prediction and for field
motion with both vectors on one field, and the last 16 rows for 16 x 8 prediction and for field motion
with field DCT. Frame motion, and field motion with frame DCT and two fields, read both macros in turn.
The fill therefore fetches a column in this order, each part for the forward and then the backward
window:

- chroma, even and then odd lines, while compensation reads luma
- the luma field that the last luma rows of the macroblock in compensation do not read (the even field
  where they read both)
- the other luma field, which is written as compensation moves on to chroma

Each of the eight parts of a column has a read ID of its own, so every burst of a column can be
outstanding at once. A part that is split at a 4 KB boundary sends its second burst on the same ID right
after the first. AXI returns the two in order, so the second burst's beats continue the first's words
and the read data channel does not stand idle for a read latency between them.

The last field's bursts are not requested before compensation reaches its last four luma rows (row 28),
about one read latency before it leaves the luma macros, so that a memory that returns bursts out of
order cannot bring that field's writes forward into compensation's reads.

A column is requested only when every burst of the columns before it has been answered, and at most
five columns past the macroblock in compensation, which is the column that the next macroblock's window
adds. In the middle of a row the window's slots allow no more. At a row start the window keeps the
row's first column for four macroblocks while compensation moves on. A fill that ran further ahead
there would request the next columns right behind the last field of the column in hand, each of them
whole while compensation is in its last rows. A memory that returns bursts out of order could then mix
their beats into that field's, or bring their own last field forward into the next macroblock's reads,
and a later macroblock would wait for its window. The columns of a picture's first window are also requested one after the other,
which costs about one read latency a column before the picture's first macroblock.

``make throughput`` measures the sustained rate of B frame and field pictures of 8 to 24 macroblock rows at 30 cycles of read latency, with frame motion, field motion on one
field and on both, field DCT, 16 x 16 and 16 x 8 prediction in field pictures, and reference frames that
split bursts at 4 KB boundaries, and fails above 400 cycles a macroblock.

Frame pictures, with frame and field motion and with frame and field DCT, are compensated within the
full window. Field pictures cannot be, because two reference fields of 48 field lines by 160 samples
need 15,360 bytes and the two luma macros of a window hold 8,192. In a field picture the luma macros hold 24 lines of each
reference field, so vectors reach 4 field lines up or down, and those beyond read zero and are
counted. Dual-prime prediction is not accepted. Both limits are stated in the README.

Clocks, resets and test
-----------------------

``clk`` and ``ring_clk`` are asynchronous. A configuration write crosses to the core as a request toggle
through a ``bit_synchronizer`` with address and data held stable, and its acknowledge toggles back. The
counts cross back the same way, as a snapshot held while its toggle is in flight.

``rst_n`` clears the datapath, the configuration, the counts and both ends of every crossing, through one
``reset_synchronizer`` in ``clk`` and a second in ``ring_clk``. ``ring_rst_n`` clears only the ring node.
A ring reset alone stops the ring node and leaves the core running on its configuration. A core reset
alone returns the configuration to its defaults, with ``CONTROL.enable`` at 0, and the ring keeps
forwarding frames and answers none for this node until the reset ends. Both edges of a reset reach a
domain two clock edges late, so no register or partner that stays live sees a reset edge between clock
edges.

Clock gates sit on the transform stores and the configuration registers, with
``scan_en`` as their test enable. Full scan uses eight chains, stitched by placement: seven hold the core's
registers and one the ring's, so no chain crosses a domain, and no chain ends on the first stage of a
synchronizer. ``scan_mode`` bypasses the reset synchronizers. In the ``shift`` mode both clocks run at 40 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case analysis
   * - ``func``
     - 8.51 ns
     - 40 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_mode`` = 1, ``scan_en`` = 1

Ports are driven by ``sg13g2_buf_4`` and loaded with 10 fF, the assumed neighbour inside the chip.

The block is one flat level, so flat timing across a hierarchy does not apply. Sign-off times the whole
layout at once.

Weight matrices
---------------

The matrices arrive on the input link as a set of 64 matrix words after a picture header, and each
picture record carries the set its picture uses (``picture_t.matrix_set``). ``matrix_store`` holds two
sets, 2,048 flops behind 128 clock gates of one weight pair each, and both reset to the MPEG-2
defaults. A complete set flips the current set, so the macroblocks already in the pipeline keep the
other one. Because records pass the reciprocal in order, a set is free again once the reciprocal has
weighted the last macroblock issued with it, which ``matrix_store`` tracks with one count of
macroblocks in flight for each set. The count goes up when ``level_input`` raises a macroblock record
after its fourth vector word, so a header group cut short counts nothing, and down when the reciprocal's
weight register loads the last position of block 5. The set and a last-position flag travel with the
reciprocal's position stage, so an output stall at the end of a macroblock cannot free the set early. A
matrix word waits at the input while its set is busy. The count needs 3 bits, since at most the input
record, the two halves of the coefficient buffer and the reciprocal's macroblock can be in flight.
Simulation assertions in ``matrix_store`` fail on an overflow or underflow of a count, and one in
``helvetios_rq`` fails when the reciprocal loads a weight from a set whose count is 0. Release 1.0 kept one set of 1,024 flops in ``register_ring``,
so the second set adds 1,024 flops, 64 clock gates and a wider read multiplexer. The flow's synthesis
of the release 1.1 RTL counts 91,484 logic cells (buffers and ties aside, run 29), 3,840 more than
release 1.0's 87,644 (run 18) and within the bar of 93,000.

Throughput on B pictures
------------------------

A B picture fills two windows, 144 read beats a macroblock against 72 for a P picture, and computes
two predictions. The ``workload`` run is a sequence of an I, a P and a B frame picture of 22 x 2
macroblocks, with frame and field motion, bidirectional macroblocks and vectors spread over the window,
and then a B frame picture of 22 x 6 whose macroblocks are all bidirectional, mostly with field motion,
with whole and half-sample vectors over the window. Its memory answers reads 30 cycles after the AR
handshake and writes 10 cycles after the last W beat. Only rows 1 to 4 of the tall picture fetch
full-height windows, as nearly every row of a 576i or 1080i picture does, so they give the sustained
figure. The run prints the cycles a macroblock of each picture type and of those inner rows, and
``FIGURE mb_cycles`` is the largest. ``make throughput`` adds B pictures of other heights, motion types
and structures, in the order of the section "Windows and picture structures".

Spare cells
-----------

Spare cells let a later metal-only change fix a logic fault without new placement. A stage after the
scan chains and before the clock tree places groups of spare cells over the rows, found by query. Each
group holds a 2-input NAND, a 2-input NOR, an inverter, a 2-to-1 multiplexer and a flop with reset,
with every input, the flop's clock and reset included, tied low. The gates and the flop take two tie
cells, because a tie cell drives at most eight inputs under the library's fanout limit.

The groups are spread on a grid of 14 x 14 points over the core, 206 um apart across and 137 um up.
A point that has no free row within 34 um, inside a macro's halo or the keep-out, gets no group, and 12
groups stand along the band between the window macros and the logic. That leaves 177 groups of 7
cells, 1,239 cells in all, about 18,600 um2 or 1% of the placed cell area. From any cell of the core
the nearest group lies within about 175 um, which a metal-only change can still reach with one
repeater, and the farthest places are those beside the keep-out. Spare flops are not scan flops and
are left out of the chains, and with their clock tied they add no load to the clock tree. A change
that uses one connects its clock to a nearby leaf net of the tree.

Size and the transform parameter
--------------------------------

``TRANSFORM_MULTIPLIERS`` sets the multipliers of each one-dimensional transform stage. The cell count
was taken by the flow's synthesis at each value (logic cells, buffers and ties aside), at commit
f8db77a.

.. list-table::
   :header-rows: 1

   * - Multipliers
     - Logic cells
     - Cycles a macroblock
   * - 3
     - 85,912
     - about 530
   * - 4
     - 87,757
     - 388 (workload run)
   * - 5
     - 95,923
     - 385
   * - 6
     - 98,510
     - 385

Three multipliers come nearest the estimate of 31,000 cells, but they miss the sustained throughput of
400 cycles a macroblock, so the parameter is set to 4. Every value is far above the estimate. The
transforms keep 64-entry stores of 12 to 18 bits in registers, because the eight macros are all in use,
and the configuration, compensation and requantization pipelines hold about 18,000 registers in all.
The locked size bar allows 93,000 logic cells.

RTL freeze
----------

Release 1.0's RTL was frozen at commit 693d55a, and release 1.1's at c1abb6f, the last commits that
changed ``rtl/`` for each. Later RTL changes need a reason from a report, a review finding or a
failing test. The release 1.0 RTL synthesizes (commit d2d49bc)
to 87,644 logic cells of 1.494 mm2, without the macros and the buffers that ABC inserts and the
floorplan removes. The table above was made with the flat reading of the RTL that synthesis used
before, which gave 87,757 cells at 4 multipliers. With the 17,162 flops swapped for their scan twins the cells take 1.743 mm2, and
with the eight macros (1.074 mm2) the rule below gives a core of (1.743 + 1.074) / 0.52 + 0.0225 =
5.44 mm2. The outline of 2,890 x 1,930 um (5.58 mm2, 3:2, wide east-west) was sized from the placed
area of an earlier run and is kept. At detailed placement the frozen netlist, with one tie cell for
each tied pin, the port buffers and the resizer's buffers (1.922 mm2 of cells), fills 54.1% of it
less the keep-out, within the 3 points that the floorplan check allows. The die is 2,930 x 1,970 um,
5.77 mm2.

Release 1.1 keeps the outline. Its second matrix set and the spare cells took the first placement to
56.0% (run 22), so the placement stage now lets up to 8 neighbouring tied pins share one tie cell, the
library's fanout limit, where it gave each of about 11,500 tied pins its own. That keeps 1,822 tie
cells and frees about 70,000 um2, and the release 1.1 netlist with spare cells fills 54.8% (1.959 mm2
of cells) at the spare cell stage of run 23. The netlist as mended for B-picture throughput fills
55.0% in run 29, by the floorplan check on the detailed placement.

Floorplan
---------

The core is sized from the synthesized area, so that cells and macros fill 52% of it less the keep-out.
The eight macros take 1.074 mm2. The placed cells of the run at commit f8db77a, with scan flops, take
1.812 mm2, so the core needs (1.074 + 1.812) / 0.52 + 0.0225 = 5.572 mm2. At 3:2 that is a core of
2,890 x 1,930 um, and the die adds a margin of 20 um on each side for the pins and the ends of the
TopMetal1 stripes, 2,930 x 1,970 um. The plan's first outline of 2,260 x 1,510 um came from an estimate
of 0.68 mm2 of cells and gave 89.6% utilization (see runs/).

- The window write address and enables come from one register copy for each column of two window
  macros (forward luma, chroma, backward luma), kept apart through synthesis and placed by their loads
  in the band between the column's facing macros, whose address pins are 160 um apart. One copy for all
  six had 0.26 pF and 1.2 to 1.5 ns slews at slow, and run 18 missed sign-off's slew limit on 11 SRAM
  inputs. A copy for each macro row would still span the row's three macros, about 1,650 um of wire
  against 2,130 um for the single copy, so the copies follow the columns.
- The six window macros fill the north in two rows of three, with 20 um halos and a 40 um gap between
  the columns. The first row sits at the north edge facing south (R0), the second is mirrored (MX) to
  face it across a 160 um band, which holds the read capture registers, the alignment shifters and the
  half-sample filters. Each lane's luma macros face each other in an outer column, and the two chroma
  macros share the middle one. Every window macro has its pins in the band, so neither the write words,
  which go to all six, nor the chroma read data has to cross the stack. The stack is 2,433 um wide and
  543 um tall. Runs 11 to 13 had three rows of two, the third back to back with the second and facing
  the logic below. Its write and read data went round the east end of the stack through the band's
  east mouth, at about three times their Steiner length, and that mouth was where global routing
  overflowed (``runs/window_stack_trials.rst``, run 15).
- The AXI logic takes the north-east, with the AXI pins on the north edge east of the window stack
  (2,473 to 2,910 um). The
  level buffer and the write-back buffer sit in the south-west, mirrored to face north, beside the input
  pins on the west edge.
- The output pins take the southern third of the east edge, above the keep-out. Ring, clock, reset and
  scan pins sit on the south edge.
- The keep-out of 150 x 150 um at the south-east corner holds no cells, wires or grid. It has a
  placement blockage and routing blockages on every layer.
- Signals use Metal2 to Metal5 for pins and Metal1 to Metal5 for wires.

Timing closure
--------------

Sign-off times the slow corner with the extracted capacitance scaled by 1.12 and the fast corner by
0.88. Every stage that times ports reads its parasitics before the SDC, so that the port budgets'
reference register (``at_mean_arrival``) is chosen with the same clock arrivals as sign-off's. Release
1.0 read the SDC first, and its port paths were about 0.1 ns off sign-off's. The flow uses the same factors in its estimates and reads its own extraction back with them.
Its wire figures are fitted to the kit's extraction of a routed run rather than taken from the
platform, which had half the capacitance on Metal5 and three to six times the resistance on the signal
layers (``runs/closure.rst``). Even so, the global-route estimate gives about 0.9 times sign-off's
capacitance on the long nets around the window stack, because it leaves out part of the coupling.

- Setup, slew and capacitance are repaired at global routing on global-route parasitics, with margins
  of 20% on slew and capacitance and 0.2 ns on setup. The slew margin holds every SRAM input to
  0.476 ns, inside the 0.595 ns range of the macros' setup tables, where the 512x64's write-data setup
  time stays below zero.
- Setup is repaired against the AXI and level output budgets of the late I/O change (4.6 and 3.8 ns
  in place of 3.8 and 3.0 ns), so that these paths keep the 0.8 ns that the change takes.
- Register and macro clock pins are held to 160 ps at the slow corner, for sign-off's 150 ps at the
  typical one, on global-route parasitics and again on the extraction in the timing ECO. A pin over it
  gets a buffer beside it, on the same tree net, since its slew comes from a leaf wire that routing
  takes round a macro row. The global route stage fails if any pin stays over.
- Hold is repaired with 0.08 ns of margin on placement parasitics before that, and again after
  detailed routing in the timing ECO, on the extraction, with 0.05 ns. The ECO also repairs slew,
  capacitance and setup with 10% and 0.1 ns of margin, and estimates the nets that it builds from
  their placement.

Power grid
----------

Metal1 rails follow the cell rows. TopMetal1 stripes, 5 um wide in VDD and VSS pairs at a 75.6 um
pitch, run north to south and are the block's supply pins, where the chip's TopMetal2 straps will
cross them. The rails are fed from TopMetal1 through via stacks. Metal5 is used only over the macros,
because it is the only signal layer there. Each macro gets a Metal5 VDD and VSS pair over its periphery
band, placed from its origin and orientation, and 4 um stripes at a 48 um pitch across its array,
joined to the macro's Metal4 pins and to TopMetal1. Metal5 stripes across the cell rows were tried
first and left rails unconnected beside them.

Transform arithmetic
--------------------

Both transforms are row-column with the even and odd halves of the butterfly, 32 products a
one-dimensional pass, and 15-bit cosine constants ``round(2^15 cos(n pi / 16) / 2)`` (11585, 16069,
15137, 13623, 9102, 6270, 3196). Each group of four products gets a bias of ``2^(s - 1)`` and is shifted
right by ``s``. In the inverse DCT the even and odd groups of an output share one bias. The forward DCT takes rows first with ``s`` = 9, which keeps 6 fraction bits in its
16-bit intermediate, and columns second with ``s`` = 21, saturated to -2048 to 2047. The inverse DCT
takes columns first with ``s`` = 11, keeping 4 fraction bits in 18 bits, and rows second with ``s`` = 19,
saturated to -256 to 255 in the model and to -128 to 127 at the write-back. The intermediates cannot
overflow, so they are not saturated. The model's integer IDCT gives these figures in the IEEE 1180 test,
10,000 blocks a set (``python3 model/ieee1180.py``, commit 0e2ad87):

.. list-table::
   :header-rows: 1

   * - L, H, sign
     - Peak error
     - Peak MSE
     - Overall MSE
     - Peak mean error
     - Overall mean error
   * - 256, 255, +
     - 1
     - 0.0114
     - 0.0094
     - 0.0032
     - 0.00010
   * - 256, 255, -
     - 1
     - 0.0115
     - 0.0094
     - 0.0033
     - 0.00009
   * - 5, 5, +
     - 1
     - 0.0110
     - 0.0091
     - 0.0020
     - 0.00008
   * - 5, 5, -
     - 1
     - 0.0110
     - 0.0091
     - 0.0020
     - 0.00005
   * - 300, 300, +
     - 1
     - 0.0105
     - 0.0082
     - 0.0023
     - 0.00001
   * - 300, 300, -
     - 1
     - 0.0106
     - 0.0082
     - 0.0023
     - 0.00001

The limits are 1, 0.06, 0.02, 0.015 and 0.0015, and zero input gives zero output.

The same blocks also go through the RTL inverse DCT (``make ieee1180_rtl``, commit 770fc1f, 4
multipliers, 10,000 blocks in each of the six sets and one zero block). Every one of the 3,840,064
samples equals the model's output saturated to 8 bits, and zero input gives zero output. The RTL
saturates to -128 to 127, because the error frame holds 8 bits, so its own figures are measured against
the double-precision reference clipped to that range. In the 5, 5 sets no sample is clipped and the
figures equal the model's. In the 256, 255 and 300, 300 sets about half the reference samples are
clipped, and their figures (peak MSE 0.0059 and 0.0058) are lower than a full-range measurement would
give. Full-range accuracy therefore rests on the model's test above together with the RTL's sample-exact
match to the model.

The reciprocal ``floor(2^17 / D)`` makes the quotient estimate the true quotient or one less for every
reachable divisor (1 to 28,560) and dividend. ``python3 -m model.prove_reciprocal`` checks all
41,873,364 pairs. The requantizer drops the low 15 bits of both carry-save rows of ``N`` times the
reciprocal before its final add, which lowers the estimate by less than 0.5 more, so it stays within one
of the quotient.

Verification
------------

The self-checking testbench drives the top level from cases that the model generates, and compares
every output word, every DRAM beat written, and the four counts read back over the ring. Its twelve
runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - I, P and B frame pictures 22 macroblocks wide at full rate, frame and field motion, field DCT,
       bidirectional macroblocks; prints the cycles a macroblock of each picture type and
       ``FIGURE mb_cycles``
   * - ``matrix_programs``
     - pictures of programs with different matrices interleaved, sets arriving while the previous
       picture is still in the requantizer, pictures of one macroblock behind output stalls, and
       one-macroblock intra pictures with a set each, whose output stops for 40 to 100 cycles as their
       last positions enter the reciprocal while the next set but one waits at the input
   * - ``alternate_scan``
     - B picture with both directions and alternate scan, at 400 cycles a macroblock or less
   * - ``ready_drops``
     - random single and long drops of the AR, AW, W and output ready in mid-burst
   * - ``field_picture``
     - top and bottom P field pictures, vectors inside and beyond 4 field lines
   * - ``core_reset``
     - core reset alone in mid-traffic at set word 33, then core resets alone at set words 1, 33 and
       64 and before the third address word while the picture before, on the other set, is in the
       requantizer, each followed by a picture header in the first cycle after it and a ``CONTROL``
       write; a core reset alone inside a read and a write burst, memory model reset with it, then an
       input and a ring access in the first cycle after the reset; then pictures with a set and without
       one (defaults)
   * - ``ring_reset``
     - ring reset alone after an odd and after an even number of writes, mid-traffic, after set word 33
       of one set and word 63 of the next, both sets taken
   * - ``matrices``
     - intra and non-intra macroblocks with loaded matrices, weights written as 0, the intra DC case of
       the second review, then weights 1 and 255 with levels of 2047, scales 1 and 112 and ``in_scale``
       of 0
   * - ``edges``
     - macroblocks on all four picture edges, vectors out of the picture
   * - ``slverr``
     - SLVERR on reads and writes, odd-parity read faults, a B picture that must not write
   * - ``backpressure``
     - long output stalls
   * - ``format_error``
     - malformed words, address and vector words out of order, malformed and early picture headers, a
       macroblock cut short in its level words, a picture without macroblocks, recovery at the next
       picture header, write responses held back 800 cycles; matrix sets cut short, out of order,
       doubled and outside a set, a macroblock cut short in its vector words by a picture with a set
       into the other set, and ``CONTROL.enable`` cleared at set word 40

The AXI memory model returns bursts of different IDs out of order and interleaved, can hold write
responses back, checks the protocol, and fails on a write to any beat that the case does not expect.
``make throughput_reorder`` runs the pictures of ``make throughput`` with the model in its bounded mode
(``+bounded_reorder``), which reorders and interleaves bursts while every first read beat comes within 30
cycles of its AR handshake and every write response within 10 cycles of the last W beat.
``core_reset`` also replays its last part after core resets released on clock edges of both
parities and compares every core output cycle by cycle, and every run clears the four counts over the
ring at its end and reads them back as 0. A reset that the case marks as inside bursts fails the run when no
moment with a read and a write burst both part done comes within 1,500 cycles, and a run fails when a
listed output stall was never used. The project's own checks are the
read-to-port latency on the workload (``scripts/check_latency.py``), the four-state reset simulation
of the synthesized netlist in Icarus (``scripts/check_reset_x.py``), the workload and
``matrix_programs`` cases of the bench on the synthesized netlist in Verilator
(``scripts/check_netlist_bench.py``), the floorplan and scan targets on
the placed database (``scripts/check_floorplan.py``), the scan shift simulation of the final netlist
(``scripts/check_scan_shift.py``), the reciprocal proof and the IEEE 1180 test on the model and on
the RTL inverse DCT, and the sustained throughput of B pictures over heights, motion types and
structures (``scripts/check_throughput.py``). ``make signoff`` runs all of them beside the base's sign-off on its final
layout, and the floorplan check under the ECO pin rule and the scan shift on the ECO revision's own
final netlist and chain report beside that revision's sign-off.
