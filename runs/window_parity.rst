Window luma split by line parity
================================

The requirements keep each window's luma in two 512x64 macros split by line parity. The RTL of release
1.1 (1f6a7ee) did not: to hold B pictures within 400 cycles a macroblock it put the 8-sample half ``h``
of a line of parity ``p`` into macro ``p xor h``, so that one beat's halves went to both macros in one
cycle. We restored the split and changed the window fill's write path instead. The figures below are
sustained cycles a macroblock from the inner rows of each picture, on the RTL bench in Verilator, at 30
cycles of read latency and 10 of write response.

The cause
---------

With the split, every 128-bit read beat becomes two 64-bit writes into one macro, so a B macroblock
needs 288 writes on the one write port of the window macros. The fill writes the column for the next
macroblock while compensation reads the current one, in about 388 cycles. Compensation reads the four
words of a row in four consecutive cycles, once in eight cycles, the 32 luma rows before the 16 chroma
rows. The release 1.0 fill fetched each column luma first. Its luma writes therefore met compensation's
luma reads, and where a macroblock reads one field, that field's macro is busy in four cycles of eight.
A chroma read ID shared by the even and odd chroma lines, and the second burst of a part split at a 4 KB
boundary, which waited for the first to be answered, each added a read latency with the read data
channel idle.

Attempts
--------

1. Chroma first, then luma, with the split RTL of release 1.0 otherwise unchanged: ``workload`` inner
   rows 393.5.
2. As 1, plus one deferred register for the second burst of a split part and the last-read luma field
   fetched last: ``workload`` 390.6, B field pictures 22 x 12 up to 396.1. The plan's review then showed
   16 x 8 prediction with the bottom field first at 403.5, one deferred register stalling when both
   directions split alike, and the shared chroma ID.
3. Every part of a column on a read ID of its own (chroma odd lines on {0, d, 3}), one deferred entry
   for each ID holding a split part's second burst until the first was answered, the field that the
   last luma rows read fetched last, and that field's bursts held until compensation's last four luma
   rows: 388.0 to 394.2 over ``make throughput``, but synthesis counted 92,368 logic cells, and the
   placed cells of the layout begun with it filled 55.2% of the core, over the 55% that the utilization
   target allows. That layout was stopped in detailed routing.
4. The design as built: as 3, with a split part's second burst sent on its ID right after the first,
   which AXI returns in order, in place of the deferred entries, and the chroma lines of a slot marked
   valid at its allocation and cleared by an error on either chroma part, in place of per-slot chroma
   flags.

Results
-------

``make throughput`` on three RTLs: the release 1.0 split with luma fetched first, release 1.1's shared
lines (cdf1ac6), and the design as built (attempt 4).

.. list-table::
   :header-rows: 1

   * - B picture
     - split, luma first
     - shared lines
     - split, as built
   * - frame 22 x 8, field motion on the top field
     - 431.2
     - 388.0
     - 388.0
   * - frame 22 x 8, field motion on the bottom field
     - 420.7
     - 388.0
     - 388.0
   * - frame 22 x 8, frame motion
     - 413.6
     - 388.0
     - 388.0
   * - frame 22 x 8, field DCT, top then bottom field
     - 442.1
     - 388.0
     - 388.0
   * - frame 22 x 8, field DCT, bottom then top field
     - 388.7
     - 388.0
     - 388.0
   * - frame 22 x 10, field DCT, bursts split at 4 KB
     - 447.2
     - 388.6
     - 388.0
   * - frame 22 x 12, mixed motion
     - 423.0
     - 389.5
     - 388.0
   * - frame 22 x 18, field motion on the top field
     - 438.9
     - 388.8
     - 388.0
   * - field 22 x 12, 16 x 16 on the top field
     - 445.0
     - 391.8
     - 388.0
   * - field 22 x 12, 16 x 16 on the bottom field
     - 432.5
     - 391.8
     - 388.0
   * - field 22 x 12, mixed
     - 436.2
     - 391.8
     - 388.0
   * - field 22 x 12, 16 x 8, bottom then top field
     - 407.3
     - 391.8
     - 388.0
   * - field 22 x 12, 16 x 8, bursts split at 4 KB
     - 452.4
     - 389.6
     - 388.0
   * - field 22 x 24, 16 x 16 on the top field
     - 443.8
     - 392.5
     - 388.0

The ``workload`` run's 22 x 6 B picture takes 426.1 with the split and luma first, 389.1 with shared
lines and 388.0 as built (``FIGURE mb_cycles`` 388). Every picture now runs at the pace of compensation
and the transforms, so the window fill holds no macroblock back.

Synthesis (``flow/synth.tcl``) counts 91,265 logic cells and 18,263 flops, 219 cells fewer than release
1.1's 91,484, whose write register held a whole beat.

Run 31
------

Run 31 laid out attempt 3's RTL (54d75e9) with ``make -j2 final eco_io THREADS=14`` from an empty build
folder. It reached detailed routing with the flow's own figures: setup -0.015 ns after global placement
(ideal clocks), +0.050 ns after the clock tree and +0.069 ns at the global-route estimate, hold +0.064
ns there. The floorplan check on its detailed placement failed::

    FAIL  floorplan_utilization    55.2% (1982954 um2 cells, 1073515 um2 macros)
          55.2% against 52 +- 3%

The cells and macros filled 55.199% of the 5,537,148 um2 of core left beside the keep-out, so about
11,000 um2 had to go. The run was stopped, and attempt 4 took out 249 flops (the deferred entries and
the chroma flags, 63.5 um2 each after scan replacement). The same check on the next layout's detailed
placement gives 54.804% (1,961,060 um2 of cells).

Not shown
---------

- No run uses a memory that returns bursts out of order at the stated latency: the bench's reordering
  memory has random latency, which the throughput runs refuse. Holding the last field's bursts until
  the last four luma rows is meant for that case, and ``make throughput`` shows that it costs no cycles
  in order, but its effect with reordering rests on the review's count.
