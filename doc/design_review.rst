Design review
=============

The plan was reviewed twice by reading the requirements and the plan and working failing cases through
them. Each row gives the case, its severity, what was changed, and the bench run or flow step that covers
it. The coverage column names the run. Its result is in the README's results table and in runs/.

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
     - Frame pictures are compensated in the full window. In field pictures each parity macro holds one
       reference field of 24 field lines, so vectors reach 4 field lines, and those beyond read zero and
       are counted.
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
