Runs
====

Each row is one run of the flow, from synthesis or from an earlier run's database where the commit
column says so. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of setup
uncertainty, with ideal clocks before the clock tree. Cell area is the placed standard-cell area without
macros. Overflow and DRC counts come from routing. Runs 7 and 8 took the clock tree on from the
placements of runs 4 and 6. Timing from the clock tree on is with propagated clocks at both corners, and
hold is at the fast corner. Each run gives its setup slack after placement or the tree, at the
global-route estimate, extracted after routing and at sign-off, as far as it went. Extracted figures of
runs 11 and earlier are at nominal capacitance, and those of run 13 with sign-off's factors.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Core (um)
     - Stage reached
     - Logic cells
     - Cell area (mm2)
     - WNS placed or after the tree (ns)
     - TNS (ns)
     - WNS global-route estimate (ns)
     - WNS extracted (ns)
     - WNS sign-off (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Record
   * - 1
     - before 80bf0cb
     - 2,260 x 1,510
     - global placement
     - 99,393
     - 2.04
     - not judged
     - not judged
     - not reached
     - not reached
     - not reached
     - not judged
     - not reached
     - not reached
     - trial_outline
   * - 2
     - before 80bf0cb
     - 2,990 x 1,990
     - detailed placement
     - 99,393
     - 2.04
     - -3.265
     - -620.1
     - not reached
     - not reached
     - not reached
     - -0.682
     - not reached
     - not reached
     - transform_area
   * - 3
     - 80bf0cb
     - 2,990 x 1,990
     - detailed placement
     - 95,268
     - 1.97
     - -0.994
     - -114.7
     - not reached
     - not reached
     - not reached
     - -0.675
     - not reached
     - not reached
     - transform_area
   * - 4
     - f8db77a
     - 2,990 x 1,990
     - detailed placement
     - 87,757
     - 1.81
     - -0.079
     - -1.408
     - not reached
     - not reached
     - not reached
     - -0.683
     - not reached
     - not reached
     - slimmed_rtl
   * - 5
     - 0e2ad87
     - 2,890 x 1,930
     - detailed placement
     - 87,757
     - 1.81
     - +0.056
     - 0
     - not reached
     - not reached
     - not reached
     - -0.684
     - not reached
     - not reached
     - slimmed_rtl
   * - 6
     - dda3d3e
     - 2,890 x 1,930
     - detailed placement, scan stitched
     - 87,757
     - 1.81
     - +0.004
     - 0
     - not reached
     - not reached
     - not reached
     - -0.642
     - not reached
     - not reached
     - slimmed_rtl
   * - 7
     - f8db77a placement, stage scripts uncommitted at the time
     - 2,990 x 1,990
     - clock tree; global route stopped in antenna repair
     - 87,757
     - 1.81
     - +0.108 (fast +3.298)
     - 0
     - stopped in antenna repair
     - not reached
     - not reached
     - +0.080 (fast)
     - 27 GCells of one track
     - not reached
     - clock_tree_and_routing
   * - 8
     - dda3d3e placement, stage scripts uncommitted at the time
     - 2,890 x 1,930
     - clock tree
     - 87,757
     - 1.81
     - +0.080
     - 0
     - not reached
     - not reached
     - not reached
     - +0.080 (fast)
     - not reached
     - not reached
     - clock_tree_and_routing
   * - 9
     - dda3d3e RTL, stages of c13ca7b
     - 2,890 x 1,930
     - clock tree, stopped
     - 87,757
     - 1.92
     - -0.122
     - -0.194
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - fanout_and_naming
   * - 10
     - dda3d3e RTL, stages of c13ca7b
     - 2,890 x 1,930
     - global route, stopped before writing
     - 87,757
     - 1.92
     - +0.008
     - 0
     - not recorded (stopped, EST-0005)
     - not reached
     - not reached
     - +0.080
     - 1 GCell of one track
     - not reached
     - fanout_and_naming
   * - 11
     - d2d49bc and later
     - 2,890 x 1,930
     - detailed routing
     - 87,644
     - 1.92
     - +0.027
     - 0
     - -1.019
     - -3.948 routed, -4.017 after the ECO (nominal)
     - -5.318
     - +0.077
     - none
     - see the record
     - fanout_and_naming
   * - 12
     - run 11's tree, trial global route script (recorded at 8344442)
     - 2,890 x 1,930
     - global route, stopped in hold repair
     - 87,644
     - 1.92
     - +0.027
     - 0
     - +0.052 (resizer's own estimate)
     - not reached
     - not reached
     - not reached
     - not recorded
     - not reached
     - fanout_and_naming
   * - 13
     - run 11's tree, stages of d17a0b9 and 8f5ffca
     - 2,890 x 1,930
     - sign-off
     - 87,644
     - 1.92
     - +0.027
     - 0
     - +0.098
     - -0.022 routed, -0.046 after one ECO round, -0.030 after two
     - -0.046 after one ECO round; -0.030 after two (slack only)
     - -0.206 (fast) after one ECO round; +0.038 (fast) after two
     - none
     - 0
     - closure
   * - 14
     - 6e634aa, run 11's placement
     - 2,890 x 1,930
     - clock tree
     - 87,644
     - not recorded
     - +0.009
     - 0
     - not reached
     - not reached
     - not reached
     - +0.076 (fast)
     - not reached
     - not reached
     - window_stack_trials
   * - 15
     - 673009e with the two-row window stack, run 13's netlist
     - 2,890 x 1,930
     - global route
     - 87,644
     - not recorded
     - +0.048
     - 0
     - +0.052
     - not reached
     - not reached
     - +0.071 (fast, estimate)
     - none
     - not reached
     - window_stack_trials
   * - 16
     - 6e634aa with the two-row window stack, run 13's netlist
     - 2,890 x 1,930
     - global route
     - 87,644
     - not recorded
     - +0.052
     - 0
     - -0.336
     - not reached
     - not reached
     - -0.041 (fast, estimate)
     - none
     - not reached
     - window_stack_trials
   * - 17
     - 34394a2, from the global route stage dcdd232
     - 2,890 x 1,930
     - detailed routing, cut off in its antenna round
     - 87,644
     - 1.93
     - +0.048 (the tree database of run 15)
     - 0
     - +0.052
     - not reached
     - not reached
     - +0.071 (fast, estimate)
     - none
     - 0 before the antenna round
     - run17
   * - 18
     - dcdd232, from an empty build folder
     - 2,890 x 1,930
     - sign-off
     - 87,644
     - 1.93
     - +0.048
     - 0
     - +0.052
     - -0.007 routed, +0.298 after one ECO round, +0.267 after two
     - +0.267
     - +0.038 (fast)
     - none
     - 0
     - run18
   * - 19
     - a7e5373, from run 18's routed database
     - 2,890 x 1,930
     - sign-off, SIGNOFF PASS
     - 87,644
     - 1.93
     - +0.048
     - 0
     - +0.052
     - +0.108 after one ECO round, +0.191 after two
     - +0.191
     - +0.038 (fast)
     - none
     - 0
     - run19
   * - 20
     - e827e8b, from an empty build folder
     - 2,890 x 1,930
     - sign-off, SIGNOFF PASS
     - 87,644
     - 1.93
     - +0.048
     - 0
     - +0.052
     - -0.007 routed, +0.108 after one ECO round, +0.191 after two
     - +0.191
     - +0.038 (fast)
     - none
     - 0
     - run20
   * - 21
     - 8b45d74, late I/O change on run 20's final database (run 19's, byte for byte)
     - 2,890 x 1,930
     - sign-off of ``helvetios_rq_eco``, SIGNOFF PASS
     - 87,644
     - 1.93
     - not run (ECO)
     - not run (ECO)
     - not run (ECO)
     - +0.183 after the first round and the second
     - +0.080
     - +0.038 (fast)
     - none reported
     - 0
     - run21
   * - 22
     - 76a9062 (release 1.1 RTL) with the spare cell stage and one tie cell a tied pin
     - 2,890 x 1,930
     - global route, stopped there
     - 91,235
     - 2.03
     - -0.357
     - -1.664
     - +0.129
     - not reached
     - not reached
     - -0.033 (fast, one scan path)
     - none
     - not reached
     - matrix_sets
   * - 23
     - fb32ed3, synthesis to grid taken on from run 22 (same files)
     - 2,890 x 1,930
     - sign-off, SIGNOFF FAIL (electrical on one read data pin, rtl register pairing)
     - 91,235
     - 2.10
     - -0.354
     - -1.602
     - +0.147
     - -0.033 routed, +0.287 after one ECO round
     - +0.287
     - +0.052 (fast)
     - none
     - 0
     - run23
   * - 24
     - 7623f27, run 23's databases up to detailed routing, then the ECO stage of 620aa28
     - 2,890 x 1,930
     - sign-off, SIGNOFF FAIL on the rtl check alone, then SIGNOFF OPEN with it as a pending row
     - 91,235
     - 2.10
     - -0.354
     - -1.602
     - +0.147
     - -0.033 routed, +0.287 after the ECO rounds
     - +0.287
     - +0.052 (fast)
     - none
     - 0
     - run24
   * - 25
     - 7623f27, late I/O change on run 24's final database
     - 2,890 x 1,930
     - sign-off of ``helvetios_rq_eco``, SIGNOFF OPEN (rtl under the pending row)
     - 91,235
     - 2.10
     - not run (ECO)
     - not run (ECO)
     - not run (ECO)
     - +0.024 after the first round, +0.143 after the second
     - +0.143
     - +0.052 (fast)
     - none reported
     - 0
     - run25
   * - 26
     - 5bf10a6, from an empty build folder on the machine that replaced the earlier one
     - 2,890 x 1,930
     - sign-off of both revisions, SIGNOFF OPEN (rtl under the pending row), every figure as in runs 23 to 25
     - 91,235
     - 2.10
     - -0.354
     - -1.602
     - +0.147
     - -0.033 routed, +0.287 after the ECO rounds
     - +0.287
     - +0.052 (fast)
     - none
     - 0
     - run26
   * - 27
     - e354a1c, from an empty build folder, with the clock pin floor raised to 18,300
     - 2,890 x 1,930
     - sign-off of both revisions, SIGNOFF OPEN (rtl under the pending row), every figure as in run 26
     - 91,235
     - 2.10
     - -0.354
     - -1.602
     - +0.147
     - -0.033 routed, +0.287 after the ECO rounds
     - +0.287
     - +0.052 (fast)
     - none
     - 0
     - run27
   * - 28
     - cc522bf, from run 27's clock tree, with the slew lists read after a full delay update
     - 2,890 x 1,930
     - sign-off of both revisions, SIGNOFF OPEN (rtl under the pending row); every database from global route on identical to run 27's
     - 91,235
     - 2.10
     - -0.354
     - -1.602
     - +0.147
     - -0.033 routed, +0.287 after the ECO rounds
     - +0.287
     - +0.052 (fast)
     - none
     - 0
     - run28
   * - 29
     - beed367, ``make -j2 signoff THREADS=10`` on a clean clone from an empty build folder
     - 2,890 x 1,930
     - base signed off, SIGNOFF PASS; the ECO revision not finished
     - 91,484
     - 2.11
     - +0.079
     - 0.000
     - +0.095
     - -0.113 routed, +0.123 after the ECO rounds
     - +0.123
     - +0.063 (fast)
     - none
     - 0
     - run29
   * - 30
     - 03cc4d2, ``make -j2 signoff THREADS=10`` on a clean clone holding run 29's stages
     - 2,890 x 1,930
     - both revisions signed off, SIGNOFF PASS; the ECO revision built on run 29's base
     - 91,484
     - 2.11
     - run 29's
     - run 29's
     - run 29's
     - ECO revision: AXI inputs -0.296 after its first round, +0.202 after its second
     - +0.123 (both)
     - +0.063 (fast, both)
     - none
     - 0
     - run30
   * - 31
     - 54d75e9's RTL, ``make -j2 final eco_io THREADS=14`` on a clean clone from an empty build folder
     - 2,890 x 1,930
     - stopped in detailed routing: the placed cells filled 55.2% of the core, over the 55% allowed
     - 92,368
     - 1.98
     - +0.050
     - 0.000
     - +0.069
     - not reached
     - not reached
     - +0.064 (global-route estimate)
     - none
     - not reached
     - window_parity
   * - 32
     - e3bdf4c's RTL and flow, ``make -j2 final eco_io THREADS=14`` on a clean clone from an empty build
       folder, then ``make -j3 signoff THREADS=14`` at 40e32ce
     - 2,890 x 1,930
     - base GDS; sign-off failed electrical on ``scan_in[0]`` (no port buffer), so the late I/O change was stopped
     - 91,265
     - 1.96
     - +0.007
     - 0.000
     - -0.148
     - +0.138 routed, +0.137 after the closure rounds
     - failed (electrical), slack 39 of 39 passed
     - +0.016 (fast)
     - none
     - 0
     - run32
   * - 33
     - c48f1aa's RTL, f18eae5's scan stitching, from run 32's global placement; ``make -j3 signoff
       THREADS=14`` from the clock tree, closure rounds at 833f7d8
     - 2,890 x 1,930
     - stopped in the second closure round (``RSZ-0074`` in the setup repair)
     - 91,265
     - 1.96
     - +0.007
     - 0.000
     - -0.146
     - +0.231 routed, -0.315 after the first closure round
     - not run
     - +0.063 (fast) after the first closure round
     - none
     - 0
     - run33
   * - 34
     - 03cb7d1's RTL (5a13be9's window fill), ``make final THREADS=14`` on a clean clone from an empty
       build folder, closure rounds at 3ee119c, then ``make signoff_base THREADS=14``
     - 2,890 x 1,930
     - base GDS; sign-off failed electrical (slew on one net) and rtl
     - 90,782
     - 1.96
     - +0.060
     - 0.000
     - -0.003
     - -0.270 routed, +0.188 after the closure rounds
     - +0.188
     - +0.072 (fast)
     - none
     - 0
     - run34
   * - 35
     - 276b5a7, ``make -j3 signoff THREADS=14`` on a clean clone holding run 34's stages up to detailed
       routing; closure rounds with the slew repair on extracted routes
     - 2,890 x 1,930
     - base and ECO revision built; base sign-off failed rtl alone (28 passed); ECO sign-off failed rtl alone (29 passed, frozen 7 of 7, 0.46% changed)
     - 90,782 (run 34's netlist)
     - 1.96
     - run 34's
     - run 34's
     - run 34's
     - -0.270 routed, +0.196 after the closure rounds; ECO revision +0.196
     - +0.196 (base)
     - +0.063 (fast, base); ECO revision +0.070 in the flow
     - none
     - 0
     - run35
   * - 36
     - 20b0e55, ``make final THREADS=14`` on a clean clone from an empty build folder, then ``make -j3
       signoff THREADS=14 SIGNOFF_JOBS=10`` at 739d7ac from the second closure round
     - 2,890 x 1,930
     - base signed off (SIGNOFF PASS, 29 passed); ECO revision built, its sign-off killed for memory
       after 27 checks passed
     - 91,324
     - 1.96
     - -0.420 placed, +0.058 after the tree
     - -15.9 placed, 0.000 after the tree
     - +0.064
     - +0.195 routed, +0.121 after the closure rounds
     - +0.121 (base)
     - +0.055 (fast, base); ECO revision +0.080 in the flow
     - none
     - 0
     - run36
   * - 37
     - 7134503, ``make -j3 signoff THREADS=14 SIGNOFF_JOBS=10`` on a clean clone holding run 36's stages
       up to the second closure round; margin stage added
     - 2,890 x 1,930
     - base and ECO revision signed off (SIGNOFF PASS, 29 and 30 passed; frozen 7 of 7, 0.46% changed)
     - 91,324 (run 36's netlist)
     - 1.96
     - run 36's
     - run 36's
     - run 36's
     - +0.161 after the margin stage; ECO revision +0.161 in the flow
     - +0.161 (base and ECO revision)
     - +0.072 (fast, base); ECO revision +0.080
     - none
     - 0
     - run37

Notes that span several runs:

- `Release 1.0 by check <release_1.0_checks.rst>`__
- `Late I/O change in release 1.0 <late_io_change.rst>`__
- `Port budget reference on the ECO ready path <port_reference.rst>`__
- `Known weaknesses of release 1.0 <weaknesses_1.0.rst>`__
- `Matrix sets and B pictures in release 1.1 <matrix_sets.rst>`__
- `Run 23, the release 1.1 base <run23.rst>`__
- `Run 24, the release 1.1 base with read data buffers <run24.rst>`__
- `Run 25, the late I/O change on the release 1.1 base <run25.rst>`__
- `Run 26, both release 1.1 revisions rebuilt from an empty build folder <run26.rst>`__
- `Run 27, both release 1.1 revisions rebuilt with the raised clock pin floor <run27.rst>`__
- `Run 28, both release 1.1 revisions rebuilt with slews read after a full delay update <run28.rst>`__
- `Run 29, the B-throughput repair rebuilt and the base signed off <run29.rst>`__
- `Run 30, the late I/O change on run 29's base and both revisions signed off <run30.rst>`__
- `Run 31, the window luma split by line parity with deferred burst entries, stopped on utilization <window_parity.rst>`__
- `Run 32, the base laid out from the RTL with the luma split by line parity, failed on an unbuffered scan input <run32.rst>`__
- `Run 33, the base laid out again with every scan input buffered, stopped in its second closure round <run33.rst>`__
- `Run 34, the base laid out from the RTL with the window fill mended for bursts out of order <run34.rst>`__
- `Run 35, closure rounds with a slew repair on extracted routes, the late I/O change, and the RTL comparison traced to late register merging <run35.rst>`__
- `Run 36, the base laid out from 20b0e55's synthesis, signed off with margins under release 1.1's <run36.rst>`__
- `Run 37, a margin stage after the closure rounds, and both revisions signed off <run37.rst>`__
