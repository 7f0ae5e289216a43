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

Bursts out of order
-------------------

The specification holds the budget (section "Pipeline and cycle budgets") for a first read beat up to
30 cycles after the AR handshake and a write response up to 10 cycles after the last W beat, and AXI4
lets bursts of different IDs return in any order, interleaved. ``make throughput`` runs a memory that
answers in order at exactly those figures. We gave the
bench's memory model a bounded reordering mode (``+bounded_reorder=SEED``, 8802ee3):

- a read burst's first beat is due 2 to 30 cycles after its AR handshake, and a write response 2 to 10
  cycles after the last W beat, each drawn at random
- every cycle, the next beat comes from an ID whose front burst is due, chosen at random, so beats of
  different bursts interleave
- a first beat that reaches its 30th cycle goes ahead of the others, and bursts of one ID stay in order
- at the end of a run the model prints how many bursts began ahead of an earlier one, how many beats
  interleaved, and the longest first-beat and write response latencies

With no plusarg the model is unchanged. The twelve sign-off runs, and three seeded runs with
``+axi_trace``, gave the same logs with the model before and after the change.

``make throughput_reorder`` (771a31f) runs the 14 pictures of ``make throughput`` in that mode, each seeded
with its sweep seed, in 128 s alone on two cores. We ran it on the RTL of c48f1aa, which no later
commit changes, and it fails: seven pictures take more than 400 cycles a macroblock. In every picture the model kept its bounds
(first beats within 30 cycles in the bursts that ``axi_rready`` did not hold back, write responses within
10), and between 351 and 1,050 bursts began ahead of an earlier one::

    case frame_8_field_odd: B frame picture 22 x 8, 401.8 cycles a macroblock, memory seed 202, 445 bursts out of AR order, 13025 beats interleaved, first beat within 29 in 362 bursts, write response within 10, BENCH FAIL workload: 1 errors, first: 402 cycles a macroblock, more than 400, 2 s

The last column below comes from one run of a scratch copy of the model that sent each burst whole, in
random order within the same bounds. That copy is not committed.

.. list-table::
   :header-rows: 1

   * - B picture
     - in order
     - out of order, interleaved
     - out of order, whole bursts
   * - frame 22 x 8, field motion on the top field
     - 388.0
     - 399.7
     - 388.1
   * - frame 22 x 8, field motion on the bottom field
     - 388.0
     - 401.8
     - 388.0
   * - frame 22 x 8, frame motion
     - 388.0
     - 400.0
     - 388.0
   * - frame 22 x 8, field DCT, top then bottom field
     - 388.0
     - 400.7
     - 388.0
   * - frame 22 x 8, field DCT, bottom then top field
     - 388.0
     - 401.2
     - 388.0
   * - frame 22 x 10, field DCT, bursts split at 4 KB
     - 388.0
     - 398.6
     - 391.0
   * - frame 22 x 12, mixed motion
     - 388.0
     - 401.0
     - 390.0
   * - frame 22 x 18, field motion on the top field
     - 388.0
     - 400.5
     - 391.6
   * - field 22 x 12, 16 x 16 on the top field
     - 388.0
     - 396.5
     - 395.0
   * - field 22 x 12, 16 x 16 on the bottom field
     - 388.0
     - 399.7
     - 390.3
   * - field 22 x 12, mixed
     - 388.0
     - 398.0
     - 393.3
   * - field 22 x 12, 16 x 8, bottom then top field
     - 388.0
     - 401.1
     - 394.5
   * - field 22 x 12, 16 x 8, bursts split at 4 KB
     - 388.0
     - 397.1
     - 393.2
   * - field 22 x 24, 16 x 16 on the top field
     - 388.0
     - 400.4
     - 392.3

Where the cycles go
-------------------

We bound a scratch probe (not committed) into the window fill and compensation and ran the worst picture,
frame 22 x 8 with field motion on the bottom field, with seed 202. In the middle of a row every
macroblock still takes 388 cycles. The loss is at the second and third macroblock of a row, where
compensation waits 146 to 202 cycles for its window, so an inner row of 22 macroblocks takes 177 to 374
cycles more than in order.

In the middle of a row the fill may not request the next column before compensation moves on, so the
last field of the column in hand, requested at compensation's row 28, has the read data channel to
itself and is written about 40 cycles before the next macroblock starts. A row start moves the window's
first column on by five, to column 0 of the new row, so the fill may fetch up to column 9 while
compensation works on column 0. It requests the next column's six chroma and first-field bursts right
behind the last field's two. In order, the last field's 48 beats
return first. The bounded mode interleaves them with the next column's 144 beats, and the fill's single
window write register takes one beat in two cycles. The next column's chroma writes also wait in that
register on compensation's chroma reads (20 and 27 cycles, forward and backward, in the first macroblock
of row 1), and the last field's writes queue behind them. The trace of the fill at the start of row 1
(cycle, read ID, column in picture order, part step) shows the odd field of column 27 answered 344 and
460 cycles after its requests, while compensation of the next macroblock waits for it from cycle
15024::

    FILL 14864 request id 1 fetch 27 step 3
    FILL 14868 request id 5 fetch 27 step 3
    FILL 14873 request id 2 fetch 28 step 0
    FILL 14893 request id 4 fetch 28 step 2
    FILL 15024 accept: fetch 28 complete 27 low 22 high 27 state 6 step 3 dir 0
    FILL 15208 last beat id 1
    FILL 15328 last beat id 5

In order, the same two bursts end at cycles 14835 and 14883, 81 and 125 cycles after their requests.
While compensation waits, the write register holds a write in every cycle, so the write port, not a
read of the window macros, sets the pace then. In the macroblock after the wait, the forward odd luma
writes wait 48 cycles on compensation's reads of the odd field and the chroma writes 20 and 23 cycles on
its chroma reads, close to the 40, 20 and 15 cycles of the same macroblock in order.

The RTL was not changed for that run. Holding the next column's requests at a row start until the last
field has been answered, or giving that field's beats the write register first, would remove the wait.
We made the first change, which needs no storage.

Holding the next column
-----------------------

Two changes to the window fill, neither with a register of its own, remove the wait:

- 7bd1ac0 allocates a column only when every burst of the columns before it has been answered. The
  condition takes the place of the fill's limit of ten columns past the last answered one.
- 5a13be9 allocates a column at most five columns past the head. In the middle of a row window_low
  already kept the fill there, but for the first four macroblocks of a row window_low stays at the
  row's first column, so the fill could run up to column 9.

With the first change alone, at a row start the next column waits for the last field of the column in
hand, which then has the read data channel to itself as it has in the middle of a row. The fill still
ran one column further ahead there, and requested that column whole while compensation was in its last
rows, last field included. The second change makes every column of a row wait for the release before
it, as in the middle of a row. In order, the column in hand is answered before that release, so in the
middle of a row the fill requests its bursts as before.

The columns of a picture's first window are now fetched one after the other as well. In order, each
sweep run takes 268 to 273 cycles more in all, over the two picture starts that fetch a window (the
4 x 1 P picture and the B picture), which is about one read latency a column. The sustained figure
does not count picture starts.

We ran ``make throughput``, ``make throughput_reorder`` and ``make window_parity`` on the RTL of each
change, and every sweep picture gave 388.0 cycles a macroblock. On 5a13be9 the reordering sweep printed::

    case frame_8_field_odd: B frame picture 22 x 8, 388.0 cycles a macroblock, memory seed 202, 426 bursts out of AR order, 12344 beats interleaved, first beat within 30 in 442 bursts, write response within 10, BENCH PASS, 3 s
    PASS throughput_reorder: 14 B pictures within 400 cycles a macroblock

The memory reordered as much as before (345 to 1,051 bursts out of AR order a picture, against 351 to
1,050), since the bursts of one column still overtake each other. We also ran each picture with three other memory seeds (its
sweep seed plus 1,000, 2,000 and 3,000) in scratch runs of the same bench, on 09aad25, 7bd1ac0 and
5a13be9. Both changes gave 388.0 in all 42 runs, while 09aad25 gave 396.2 to 402.7 and went over 400 in
13 of them. The scratch probe, bound into the fill of 5a13be9 for these runs and for the runs in order
and with the sweep seeds (70 in all), found no macroblock that waited for its window. At each release
the next window had been complete for at least 20 cycles.

.. list-table::
   :header-rows: 1

   * - B picture
     - in order, 09aad25
     - in order, 5a13be9
     - out of order, 09aad25
     - out of order, 5a13be9
     - worst of three other seeds, 09aad25
     - worst of three other seeds, 5a13be9
   * - frame 22 x 8, field motion on the top field
     - 388.0
     - 388.0
     - 399.7
     - 388.0
     - 401.5
     - 388.0
   * - frame 22 x 8, field motion on the bottom field
     - 388.0
     - 388.0
     - 401.8
     - 388.0
     - 401.5
     - 388.0
   * - frame 22 x 8, frame motion
     - 388.0
     - 388.0
     - 400.0
     - 388.0
     - 401.6
     - 388.0
   * - frame 22 x 8, field DCT, top then bottom field
     - 388.0
     - 388.0
     - 400.7
     - 388.0
     - 401.4
     - 388.0
   * - frame 22 x 8, field DCT, bottom then top field
     - 388.0
     - 388.0
     - 401.2
     - 388.0
     - 402.7
     - 388.0
   * - frame 22 x 10, field DCT, bursts split at 4 KB
     - 388.0
     - 388.0
     - 398.6
     - 388.0
     - 400.2
     - 388.0
   * - frame 22 x 12, mixed motion
     - 388.0
     - 388.0
     - 401.0
     - 388.0
     - 400.5
     - 388.0
   * - frame 22 x 18, field motion on the top field
     - 388.0
     - 388.0
     - 400.5
     - 388.0
     - 401.0
     - 388.0
   * - field 22 x 12, 16 x 16 on the top field
     - 388.0
     - 388.0
     - 396.5
     - 388.0
     - 401.5
     - 388.0
   * - field 22 x 12, 16 x 16 on the bottom field
     - 388.0
     - 388.0
     - 399.7
     - 388.0
     - 402.1
     - 388.0
   * - field 22 x 12, mixed
     - 388.0
     - 388.0
     - 398.0
     - 388.0
     - 399.9
     - 388.0
   * - field 22 x 12, 16 x 8, bottom then top field
     - 388.0
     - 388.0
     - 401.1
     - 388.0
     - 399.9
     - 388.0
   * - field 22 x 12, 16 x 8, bursts split at 4 KB
     - 388.0
     - 388.0
     - 397.1
     - 388.0
     - 398.4
     - 388.0
   * - field 22 x 24, 16 x 16 on the top field
     - 388.0
     - 388.0
     - 400.4
     - 388.0
     - 400.1
     - 388.0

Two scratch copies of the memory model (not committed) stood in for a less friendly memory within the
same bounds. One gave every first read beat and write response at exactly 30 and 10 cycles and
interleaved at random. It gave 388.0 on every picture, on 7bd1ac0 with the sweep seeds and one other
and on 5a13be9 with the sweep seeds and two others. The other sent the newest due burst in every cycle.
With it, 7bd1ac0 took up to 391.1 cycles a macroblock (frame 22 x 8, field motion on the bottom field)
with the sweep seeds and one other. The probe showed why. The column that the fill fetched ahead at a
row start had its last field written into the reads of the macroblock before the one that needed it,
and in the two pictures probed that lost most, the third and fifth macroblocks of every row waited
30 to 42 cycles. On 5a13be9 the same memory gave 388.0 to 388.5 with the sweep seeds and two others. Its waits, of up to 16 cycles, came only in
pictures whose macroblocks read one luma field in their first rows and the other in their last (field
DCT, 16 x 8 prediction and mixed motion), and we did not trace them further.

Synthesis (``make synth THREADS=3``) counts 90,782 logic cells and 18,263 flops on 5a13be9, against
91,265 and 18,263 on 09aad25 (the same flow run again on 09aad25's RTL gave the same figures) and
90,805 and 18,263 on 7bd1ac0. The logic cells of 5a13be9 take 1,559,427 um2, 1,073 um2 more than those
of 09aad25. The buffers that ABC inserts and the floorplan removes are left out of both figures.

The sign-off bench run on 5a13be9 took 680 s at three jobs::

    signoff run signoff/helvetios_rq.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/function

It passed lock, design, bench (16 of 16), coverage (2,577 of 2,577 lines, 1,069 of 1,069 branches) and
mutants (29 of 30, and 17 of 20 in control logic), with the four survivors that the RTL had before:
the count crossing's held data and the requantizer's coefficient tag without reset, the ring-side
count copy loaded every cycle, and ``fill.column[0].valid`` stuck at 1.

The ``throughput`` and ``throughput_reorder`` cases of ``make check_failures`` failed as they should on
5a13be9 (125 s), at 444 cycles a macroblock in order and 405 and 406 with bursts out of order.

Not shown
---------

- The runs before the change used one memory seed for each picture, its sweep seed.
- The model's latency figure counts only bursts alone on their ID that ``axi_rready`` never held back.
  The second burst of a split part follows the first on its ID and is not timed.
- The whole-burst figures come from an uncommitted copy of the model, run once, before the change.
- The bounded mode and the two scratch memories choose beats at random or by a fixed rule. A memory that
  chose them to delay the last field on purpose, or one that left gaps within a burst, was not
  modelled, and the budget does not cover gaps.
- Neither change was laid out, so the effect on utilization rests on synthesis alone. The bench on
  the synthesized netlist and the other cases of ``make check_failures`` were not run again.
