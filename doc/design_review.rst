Design review
=============

The plan was reviewed five times by reading the requirements and the plan and working failing cases
through them. The third review was for the matrix change of release 1.1, the fourth for the window write
path that keeps the luma of each window split by line parity, and the fifth for the rule by which the
window fill requests its columns, changed after the throughput run with bursts out of order. Each row
gives the case, its severity, what was changed, and the bench run or flow step that covers it. The
coverage column names the run. Its result is in the README's results table and in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A W burst with ``axi_wready`` low for one edge on beat 3 loses or repeats a beat when ready is
       only captured at the port. The same holds for AR, AW and ``out_ready``.
     - high
     - The four ready inputs drive the hold enables of their channel's port registers through one mux
       level. Budget 4.46 ns on AXI (3.66 ns after the late change) and 5.26 ns on ``out_ready``.
     - bench run ``ready_drops`` (random single and long drops mid-burst on AR, AW, W and the output);
       placed timing of the ready paths; sign-off of both revisions: the base's ready paths are not its
       worst (setup +0.191 ns, run 20), and in the ECO revision ``axi_wready`` to the hold enable of
       ``axi_wdata[6]`` is the worst path of the block at +0.080 ns at slow (run 21)
   * - A field picture may use either reference field, and one field of the window needs 7,680 bytes
       against 4,096 in one macro.
     - high
     - Frame pictures are compensated in the full window. In field pictures the luma macros hold 24
       lines of each reference field, so vectors reach 4 field lines, and those beyond read zero and are
       counted.
     - bench run ``field_picture`` (vectors inside and beyond 4 field lines, data and count checked)
   * - A core reset after 6 of 16 W beats and 18 of 48 R beats leaves the interconnect and the parser out
       of step.
     - high
     - ``rst_n`` is the AXI interface's reset and the interconnect's port is reset with it. After a core
       reset the input drops words up to the next picture header and the output restarts with one.
     - bench run ``core_reset`` (reset during read and write bursts, memory model reset with it, input
       and ring access in the first cycle after the reset)
   * - With alternate scan and a rows-first IDCT a single store needs about 88 cycles a block.
     - medium
     - The forward DCT ends with its column pass and the IDCT starts with its column pass. Both stores
       have two banks with block handshakes, so no fixed offset is needed.
     - bench runs ``workload`` (zigzag) and ``alternate_scan``, each at 400 cycles a macroblock or less
   * - A table keyed by scan position and new scale divides an intra block in a P picture by the
       non-intra weight.
     - medium
     - ``reciprocal`` forms factor, divisor and reciprocal for every read from the matrix that the intra
       flag picks, with the DC multiplier at intra DC.
     - the model's exhaustive reciprocal proof; bench run ``matrices``
   * - At macroblock (0,0) the first burst starts above the frame, and stale columns of the previous row
       are read uncounted at a row start. Non-OKAY responses were undefined.
     - medium
     - Bursts are clipped to the picture, slots carry column and row tags and per-macro valid bits, a
       vector touching an invalid sample reads zero and is counted, and non-OKAY responses are counted
       apart with the column left invalid.
     - bench runs ``edges`` and ``slverr``
   * - After three configuration writes the ring's toggle is 1; a ring reset alone clears it and the core
       loads reset values.
     - medium
     - ``rst_n`` clears the configuration, the counts and both ends of every crossing, released in
       ``ring_clk`` by a second synchronizer. ``ring_rst_n`` clears only the ring node.
     - bench run ``ring_reset`` (ring reset alone after an odd and after an even number of writes, core
       reset alone in ``core_reset``)
   * - The second level of a buffer word leaves at cycle 14, not 13, so the bound has no margin.
     - medium
     - The budget shows the serializing cycle, ``level_output`` loads ``out_data`` directly when its
       queue is empty, and header words have their own queue.
     - the project's latency check (largest read-to-port count over the workload, 14 or less)
   * - An address register beside the 512x32 with no early clock tap misses hold by about 0.66 ns at the
       slow corner.
     - medium
     - The macros' clock pins are tapped early by 0.7 to 2.0 ns (1.6 ns at most for the 256x64).
     - hold on macro inputs and at the capture registers at both corners after the clock tree
   * - Two 512x64 macros with halos take 1,590 to 1,650 um, a 120 um band holds too few rows, and the
       core reaches 52% only without a margin.
     - low
     - Rows are placed from LEF widths, the band is 160 um with 20 um halos, and the die is the core plus
       its margin.
     - the floorplan script and the CI floorplan check (utilization less the keep-out)
   * - The SRAM's Metal4 VDD! pin covers only the periphery band, so sparse Metal5 stripes miss it.
     - low
     - A Metal5 VDD and VSS pair is placed over each macro's periphery band from its origin and
       orientation.
     - CI's unconnected-supply check on the placed design; the grid check at sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Intra DC scaled by the quantiser scales: multiplier 8, DC level 100, old scale 8 and new scale 16
       give level 50 instead of 100.
     - high
     - At intra DC both the factor and the divisor are ``16 m``, so neither scale enters and the level
       passes unchanged without drift.
     - bench run ``matrices`` (the case above); the model
   * - Output backpressure from cycle 60 to 80 lets block n+1 overwrite position 35 of the forward
       store before it is read.
     - high
     - Both stores have two banks. A bank is freed only after its last read, and a block is read only
       after it is complete.
     - bench run ``backpressure`` (long output stalls)
   * - Six interleaved programs share one configuration, so no time to rewrite it is right.
     - medium
     - Picture type, structure, scan, size and the three frame addresses travel in each picture's header
       words. The matrices remain registers, shared by the programs of one channel.
     - bench runs with several pictures per case. Matrices per program are not built (open)
   * - After a core reset the block restarts on default DRAM addresses before software rewrites them.
     - high
     - Frame addresses come with each picture, and ``CONTROL.enable`` resets to 0, so input is dropped
       and no AXI request is issued until it is set.
     - bench runs ``core_reset`` and ``format_error``
   * - An asynchronous reset assertion next to a clock edge corrupts registers and partners that stay
       live.
     - medium
     - Both edges of each reset are synchronized in every domain that it clears, and each reset must
       be held low for three cycles of the slowest clock that it reaches.
     - bench runs ``core_reset`` and ``ring_reset``; the crossing check at sign-off
   * - In P field pictures the backward window is idle, yet vectors beyond 4 field lines read zero.
     - medium
     - Not built. Field pictures keep the reach of 4 field lines.
     - open, listed in the README

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The second matrix set is 1,024 scan flops of 63.5 um2 (``sg13g2_sdfrbpq_1``), about 65,000 um2,
       and the 196 spare groups take about 19,200 um2. On run 18's placement (54.2%, 1,925,545 um2 of
       cells and 1,073,515 um2 of macros) that gives 55.7% before the wider read multiplexer and its
       buffers are counted, over the 55% that the floorplan check allows (52 plus 3). The plan's own 2,500
       cells at release 1.0's mean of 19.9 um2 a cell give 55.4% with the spare cells. The outline cannot
       grow, because the locked goal holds the die to 5,772,100 um2.
     - high
     - Two sets are kept, because a held matrix word stops the input link until the requantizer has
       weighted the previous picture, and the change forbids a drain between pictures. The area is found
       in the placement instead. ``repair_tie_fanout`` gives each of the 11,544 tied pins its own tie
       cell, and the placement stage now shares one tie cell among up to 8 neighbouring loads within
       80 um of wire, which frees about 70,000 um2. The first placement of the release 1.1 RTL measured
       56.0% with spare cells and one tie cell a pin (run 22), and 54.8% with shared tie cells (run 23),
       inside the check's 3 points but near its edge.
     - the CI floorplan check (``floorplan_utilization``) on each placement; the first placement of
       release 1.1 (``runs/matrix_sets.rst``)
   * - Picture P1 uses set A. P2 brings a set into B, and its first macroblock header and two vector
       words are followed by an early picture header P3 with a set into A. The header group is not sent,
       so no record reaches the reciprocal. If ``macroblock_issued`` is raised with the header word, B
       stays busy for good and the set of P4 into B waits at the input until a core reset. Clearing
       ``CONTROL.enable`` drops the waiting word but leaves the count, and a few such cuts wrap the 3-bit
       count, after which a set is rewritten under a live macroblock.
     - medium
     - Raise ``macroblock_issued`` when ``level_input`` raises ``macroblock_valid`` after the fourth vector
       word, with the set of the picture being parsed, and carry the set in the record. A macroblock cut
       short in its level words already has its record and is padded, so it is weighted and counted down.
     - bench run ``format_error`` (a macroblock cut short in its vector words by an early picture
       header with a set into the other set, which is taken, then a set into the cut picture's set, which
       is taken); the overflow and underflow assertions in ``matrix_store``
   * - The reciprocal reads a weight into its weight register one stage behind the position register, and
       the pipeline stops while the requantizer takes nothing. If ``macroblock_weighted`` is raised when
       the last position of block 5 enters the position register, an output stall of 40 cycles at that
       point lets a waiting set write its first 32 words, pair 31 of the intra matrix among them, before
       natural position 63 is read. The last coefficient of that intra block is then divided by the new
       weight. In the same way, a ``weight_set`` taken from the record that the reciprocal has just
       started weights the previous picture's last position from the next picture's set.
     - medium
     - Carry the set and a last-position flag through the position stage beside ``position_intra``,
       select the weight with that set, and raise ``macroblock_weighted`` when the weight register loads
       the flagged position.
     - bench run ``matrix_programs`` (one-macroblock intra pictures with a set each, ``out_ready`` low
       for 40 to 100 cycles as their last positions enter the reciprocal); an assertion in
       ``helvetios_rq`` that no weight is read from a set whose count is 0. The requantizer reads two
       levels at a time, so a stall always holds an even position in the position register, and both
       faults of this row pass the bench's data checks in a copy of the RTL. Only the assertion catches
       them (it fired in all 12 runs on a copy with the early ``macroblock_weighted``), since the testbench
       may not look inside the design
   * - ``window_fill`` splits every 128-bit read beat into two 64-bit writes on one window write stream,
       and a write waits while compensation reads its macro. A B macroblock therefore needs 288 window
       writes in its 400 cycles (144 in a P picture), which the budget table leaves out. The README notes
       that B pictures hold 400 cycles only at 85 to 90% write acceptance, measured on a unit bench and
       never at the top level. ``FIGURE mb_cycles`` is now the largest of I, P and B, so a B figure over
       400 fails the locked goal ``bench_mb_cycles``. The run's height is no longer given (release 1.0
       used 3 rows), and a picture of one row measures no row start.
     - medium
     - ``workload`` has I, P and B pictures of 22 x 2 macroblocks, where every window fetch is clipped,
       and a 22 x 6 B picture of bidirectional macroblocks, mostly with field motion, at 30 cycles of read
       latency. The fill fetches a window column chroma first, then the luma field that the last luma
       rows of the macroblock in compensation do not read, then the other field, each part on a read ID
       of its own and a split part's two bursts back to back, so the writes to a luma macro that
       compensation reads in four cycles of eight come after it has moved on to the chroma rows. The
       write acceptance is not printed, since the cycles a macroblock are what the goal judges.
     - bench runs ``workload`` (inner rows of the tall B picture and each picture type at 400 cycles
       a macroblock or less) and ``alternate_scan``; ``make throughput`` (B frame and field pictures of
       8 to 24 macroblock rows, frame, field and mixed motion, one field alone in each direction)
   * - No run sends a set cut short by an early picture header, a level word or an address word, two sets
       after one header, a set word out of order, ``CONTROL.enable`` cleared inside a set, or a reset
       during a set, although the requirements ask for each reset alone in mid-traffic and an access in
       the first cycle after it. The cases ``matrices``, ``saturation`` and ``core_reset`` (128 matrix
       writes each) and ``ring_reset`` (5) load weights over the ring at ``0x040`` to ``0x0BF``, which
       release 1.1 acknowledges and ignores, so they would run on the defaults. The plan still counts
       twelve runs where it lists thirteen.
     - medium
     - Add a run ``matrix_resets``: a core reset alone at set words 1, 33 and 64 and between the set's last
       word and the third address word, while the picture before, on the other set, is in the
       requantizer, then ``CONTROL`` written and a picture header in the first cycle after, once with a
       set and once without (defaults expected), and a ring reset alone at set word 33 with the set taken.
       Add the set cases above to ``format_error``, checking that the cut picture's header is not sent.
       Move the four cases to sets, with weights 0, 1 and 255 in ``saturation``, and correct the count.
     - bench runs ``core_reset`` (core resets alone at set words 1, 33 and 64 and before the third
       address word, while the picture before, on the other set, is in the requantizer, each followed by
       a picture header in the first cycle after it, a ``CONTROL`` write, then a picture with a set and
       one without, defaults expected), ``ring_reset`` (ring resets alone after set words 33 and 63, both
       sets taken) and ``format_error`` (cases above); ``matrices`` (with the weights of the former
       ``saturation`` case), ``core_reset`` and ``ring_reset`` regenerated with sets. Sign-off allows at
       most twelve bench runs, so the resets went into ``core_reset`` rather than a run of their own
   * - ``CONTROL.enable`` is cleared at set word 40. The first row of the interface note's table of
       meeting requests says ``enable`` takes effect at the next picture header, so the set would be
       completed and taken. The new row says the set is discarded, and release 1.0's ``level_input`` drops
       input from the cycle ``enable`` falls. A testbench written from the note can expect either.
     - low
     - State that clearing ``enable`` takes effect at once, from the word at the head of the input, and
       that setting it takes effect at the next picture header.
     - bench run ``format_error`` (``enable`` cleared at set word 40 and set again at set word 51, the
       next picture without a set using the matrices from before the set)
   * - The window write address and enables reach a gate at each macro's address pins, which sit at the
       middle of the pin edge (``A_ADDR`` at 388 to 407 um of 784.48 um). A macro row holds three macros
       across the stack, so one row's pins are 824 and 1,649 um apart, and a register in the band beside
       the row still drives about 1,650 um of wire. The single copy of release 1.0 drove about 2,130 um
       (the same span and three crossings of the band), so a copy per row removes only about a fifth of
       the 0.26 pF.
     - low
     - Keep one copy per column instead, in the band between the column's two facing macros, whose pins
       are 160 um apart, three copies kept apart through synthesis. Run 19's buffer beside each SRAM input
       over four fifths of its limit stays.
     - the flow's SRAM input slew report after global routing; the sign-off electrical check (SRAM input
       slew at slow)
   * - A 14 x 14 grid over the 2,890 x 1,930 um core has a pitch of 206 x 138 um. Taken at the cell
       centres, the grid rows at y = 1,448, 1,585, 1,723 and 1,861 um fall on the window macros or their
       halos in 12 columns, and none falls on the band's rows (1,595 to 1,715 um). Eight more points fall
       on the level and write-back buffers or their halos and one (2,787, 69) in the keep-out, 57 of 196 in
       all. Dropped, they leave the band's read logic 300 to 400 um from a group, against the stated
       150 um. Moved to the nearest row, 36 of them crowd into the band. A group is about 98 um2 with its
       tie cell, so the groups add 1.0% to the placed cells, not 0.5%.
     - low
     - Place groups only on row sites clear of halos and the keep-out, with one line of groups along the
       middle of the band, and have the stage report the group count, their area and the largest distance
       from a row site to a group.
     - the spare-cell stage's report; the CI floorplan check (keep-out and utilization); sign-off
       ``equiv`` and ``structure`` on the first netlist with the groups, which exist only after synthesis

Fourth review
-------------

The fourth review read the requirements, the plan and the interface note after the window fill was
changed to keep even and odd luma lines in their own macros. The cycle counts in the failing cases are
the review's own, from the plan's figures.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Field motion with field DCT in a frame picture, or 16 x 8 prediction in a field picture, reads
       one field in the first 16 luma rows and the other in the last 16. The rule "fetch last the field
       that the macroblock reads alone" gives no order, and with the field of the first rows fetched
       last the writes end near 409 cycles a macroblock.
     - high
     - Fetch last the field that the last luma rows read (``window_luma_swap`` from compensation), and
       the odd field where they read both.
     - ``make throughput``: ``frame_8_field_dct_top_bottom``, ``frame_8_field_dct_bottom_top`` and
       ``field_12_16x8_bottom_top``
   * - A memory may return bursts of different IDs in any order. If the last field's bursts come back
       first, their writes meet compensation's reads for most of the luma rows, and the fill ends near
       405 to 440 cycles.
     - high
     - The last field's bursts wait for ``window_late_rows``, which compensation raises at its last four
       luma rows and between macroblocks, so no order of return brings them before then.
     - ``make throughput_reorder`` runs the 14 B pictures of ``make throughput`` with bursts returned out
       of order and interleaved, each first read beat within 30 cycles and each write response within 10.
       The hold alone did not suffice there (396.5 to 401.8 cycles a macroblock on the RTL of 09aad25,
       seven pictures over 400). With the request rule of the fifth review every picture takes 388.0 from
       5a13be9 on (run record "Window luma split by line parity", section "Holding the next column").
       ``make throughput`` (in order) shows the hold-back costs no cycles
   * - Chroma even and odd lines share read ID {0, d, 2}, so the odd part waits for the even one to be
       answered, twice a B macroblock, and a split chroma part chains three bursts on one ID.
     - medium
     - Read chroma odd lines on ID {0, d, 3}. The interface note lists the four parts of an ID, and the
       chroma lines become valid once both chroma parts are answered, in either order.
     - bench runs (the memory model checks the read IDs and reorders bursts in the seeded runs);
       ``make throughput``
   * - One deferred register for the second burst of a split part stalls the fetch when the forward and
       backward parts split alike, which they do when both frames sit at the same offset in a 4 KB page
       (427 to 491 cycles counted for 1080-line frames).
     - medium
     - The second burst goes out on the part's ID right after the first, since AXI returns the bursts of
       one ID in order, and its beats continue the first burst's words. No burst waits for another's
       answer, and no deferred storage is needed.
     - ``make throughput``: ``frame_10_field_dct_split`` and ``field_12_16x8_split``, reference frames
       3.5 KB past a 4 KB boundary; bench runs (the memory model holds two bursts on an ID in order)
   * - The budget table counts 144 read beats for a B macroblock, not the 288 write cycles behind them,
       and the first read latency of a column is not counted.
     - medium
     - A row for the window write port: 144 writes (P) and 288 (B), and one read latency at the start of
       a column.
     - the plan's budget table; ``make throughput``
   * - ``make throughput`` is not among the verification runs or the checks of ``make signoff``, and the
       ``workload`` run alone has no field DCT, no 16 x 8 prediction and no split bursts in its tall picture.
     - medium
     - List it with the project's own checks, run it in CI and beside the base's sign-off, and add field
       DCT, 16 x 8 prediction and frames that split bursts to its pictures.
     - ``make ci``; ``make own_checks``
   * - A testbench writer cannot check the luma organization or the fetch order from the plan: the slot
       of a column, the line numbering of clipped and field-picture windows, the chroma word order, and
       whether a split part's second burst is issued after an error response to its first are not
       stated. The Pipeline section says that the schedule does not depend on the data.
     - low
     - State each in the section "Windows and picture structures" and the AXI4 master section of the
       interface note, and note in the Pipeline section that the fill's part order follows the motion.
     - ``make window_parity`` (every luma half written into the macro of its line's parity, the two halves
       of a line at words ``2 k`` and ``2 k + 1``); bench runs

Fifth review
------------

The fifth review read the requirements, the plan and the interface note's AXI4 master section after the
window fill's request rule was changed (7bd1ac0 and 5a13be9). A column is now requested only when every
burst of the columns before it has been answered, and at most five columns past the macroblock in
compensation. We worked these cases through the plan and ran each one on the bench:

- picture starts, whose first window is now fetched one column after the other, in streams of short and
  narrow pictures and in 576i field pictures
- row starts in pictures of one to six macroblocks across, where ``head_offset`` is the head's column
- P pictures, field pictures and parts split at a 4 KB boundary
- error responses on the last field of a column, and read beats held by ``axi_rready`` while a window
  write waits for compensation
- whether the rule can deadlock with the last field held until compensation's row 28

The bench was built from the RTL of 03cb7d1, which is that of 5a13be9, and for comparison from the same
RTL with the window fill of 833f7d8, the last commit before the change. The cases were made with the
case generator in a scratch folder and are not committed. Every run used a read latency of 30 cycles and
a write response of 10. We found no fault that we could show, so this review has no table of failing
cases. The results of the runs are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Case
     - Run on 03cb7d1
     - Result
   * - Row starts in narrow B pictures. Widths 1 to 6, as frame pictures of 8 rows (field motion on the
       odd field, and frame motion) and as field pictures of 12 rows (16 x 8 prediction, bottom then top
       field), each after an I and a P picture of 4 x 1
     - the ``workload`` bench run on each of the 18 pictures, in order and with ``+bounded_reorder`` at
       the seed of the matching sweep picture
     - 388.0 cycles a macroblock on the inner rows in all 36 runs, all pass
   * - Error responses on the last field. SLVERR on the last two odd luma lines of every fourth column of
       each row's window in both reference frames, on the 22 x 8 B picture with field motion on the odd
       field and on the 22 x 10 picture whose bursts split at 4 KB
     - ``workload`` run on each, in order and with ``+bounded_reorder``
     - 388.0 in all four runs, all pass (308 read bursts with SLVERR and 442 vectors out of window
       counted as expected on the first picture)
   * - Picture starts. Two B field pictures of 576i (45 x 36, top then bottom field, 810 macroblocks
       each)
     - mean cycles a macroblock from the first macroblock of the run to the last on the output, in order
       and with ``+bounded_reorder``
     - 390 in both (389 with the fill of 833f7d8)

Picture starts in streams of short pictures cost more than before, as the plan states. The table gives
the mean cycles a macroblock of each stream, from the first macroblock on the output to the last, in
order. The only error in these runs was the bench's limit of 400 on that mean, and the data matched.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pictures, back to back
     - Fill of 833f7d8
     - 03cb7d1
   * - eight B frame pictures of 1 x 1
     - 860
     - 860
   * - eight B frame pictures of 2 x 2
     - 560
     - 569
   * - eight B frame pictures of 5 x 1
     - 542
     - 571
   * - eight B frame pictures of 5 x 2
     - 507
     - 521
   * - ten B frame pictures, widths 1 to 5, heights 1 and 2
     - 561
     - 580
   * - eight P frame pictures of 5 x 1
     - 530
     - 556
   * - four B frame pictures of 22 x 2
     - 411
     - 414

A first window of five columns takes 160 cycles more than before in each B stream (148 in the P
stream), two columns take 40 more and one column takes no more. That is about 40 cycles a column after
the first, one read latency and the request and port registers, as the plan says. The requirements set
the sustained rate for one 1080i program or six 576i ones, whose pictures are 45 to 120 macroblocks
wide, and the 576i pair above stays at 390 with the second picture's start counted. Streams of pictures
of a few macroblocks exceed 400 with the earlier fill as well, because each picture start waits for the
previous picture's compensation and then for a whole first window. The plan does not count picture
starts, and no requirement names such pictures.

Counted from the plan's figures, the middle of a row keeps its margin. The column that the next
macroblock adds is requested at the release of the macroblock before, and its last field at row 28,
about cycle 234 of 388. In a B picture that field's 48 beats then need a read latency of 30, about 10
cycles of request and port registers, and 96 writes, which meet no compensation read because
compensation has moved on to chroma. They end near cycle 370, so about 18 cycles remain before the next
window is needed. A part split at 4 KB adds one request cycle. The rule cannot deadlock with the hold.
``window_late_rows`` is low only in the first 28 luma rows of a macroblock, and compensation starts a
macroblock only when its whole window has been answered, so it never waits for the fill while the
signal is low. While compensation waits for a window the signal is high and the column in hand is
requested whole.

We did not run P pictures taller than two rows with the reordering memory, read latencies above 30
cycles, pictures of six programs of different sizes interleaved, or the netlist.
