Clock pin slew
==============

Sign-off holds every register and macro clock pin to 150 ps at the typical corner. Runs 11 and 13 failed
it on three pins, worst 1,360 ps in run 13, on a leaf net that the tree drives from under the window
stack to the band, which the router took 3.7 mm round the macros (``runs/window_stack_trials.rst``).
The flow times only the slow and fast corners, and the tree stage sees only placement parasitics, so
nothing in the flow saw those pins.

Measuring what sign-off measures
--------------------------------

``scripts/clock_slew_typical.tcl`` loads the typical cell and SRAM views, the fitted layer RC without a
corner factor, and either the global-route estimate of a database or a nominal SPEF, and lists the
register and macro clock pins by slew. There are 17,170 such pins (17,162 flops and eight macros).
A first version that counted every clock input, tree buffers included, found 99 and 100 pins over on
run 13. Sign-off counts only the registers and macros, and so does the script now::

    DB=<odb> [SPEF=<spef>] SDC=constraints/func.sdc RUN_DIR=<folder> THREADS=2 \
      openroad -no_init -exit scripts/clock_slew_typical.tcl

=============================================  ===========  ==========================================
Database and parasitics                         Pins over    Worst pins (ps)
=============================================  ===========  ==========================================
Run 13, global-route estimate                  2            2,055, 193 (next 139)
Run 13 after its second ECO round, final SPEF  3            1,397, 169, 155
Run 15 (two-row stack), global-route estimate  2            170, 151 (next 140)
Run 16 (two-row stack, run 14's tree), same    3            211, 175, 170 (SRAM clock pins)
Run 17 (run 15 and the new step), same         0            102, 98, 94
=============================================  ===========  ==========================================

Sign-off of run 13 after one ECO round found the same three pins, worst 1,360 ps. The script was run on
the database after the second round, whose sign-off left the clocks check out, so the two figures are
from neighbouring databases and not from one. The global-route estimate finds the same pins as the
extraction but overstates the detoured one (2,055 against 1,397 ps).

The two-row stack takes the worst pin from 1.4 ns to 170 ps, but still leaves two over. Both are single
registers on level-8 tree nets (``compensation.lane[1].filter.active_second[36]`` on
``clknet_8_217_0_clk_regs`` and ``compensation.direction[0].macro[1].window.read_data[22]`` on
``clknet_8_84_0_clk_regs``) at the far end of a wire that enters the band.

Buffering the pins over the limit
---------------------------------

``flow/clock_slew.tcl`` holds the same pins to 160 ps at the slow corner. A wire's slew at slow is its
typical one times the capacitance factor of 1.12, and a cell's grows more, so 160 ps at slow keeps a
pin under 150 ps at typical. The pins over it, with their neighbours on the same net over four fifths
of it, get an ``sg13g2_buf_8`` at their centroid on that net, and incremental global routing routes the
new nets. The tree buffers on the net stay, so no subtree gets a level more.

The first version made the buffers in the database, because ``insert_buffer`` stopped with signal 8 in
``dpl::Opendp::pointOffMacro`` in a session that had not run ``detailed_placement``. The trial below used
that version and passed, since it ran no repair afterwards. In run 17's global route stage the setup
repair that follows then stopped::

    CLOCK SLEW buffers inserted 3
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 92 EST-0104

The resizer's estimator had not been told of the new nets. The step now runs ``detailed_placement``
first, which sets up the legalizer, and uses ``insert_buffer``. A second trial on the same database,
with the stage's order of commands, inserted the same three buffers, left no pin over and ran
``repair_design`` on the global-route estimate without the error.

The global route stage runs this after the first global-route estimate and before the setup repair,
which then sees the new latency, and fails if any pin is still over at the end of the stage. The timing
ECO repeats it on the extraction, and the detailed route, ECO and final stages report the pins.

A trial on run 15's ``8_global_route.odb`` at 4 threads, with the stage's layer adjustments::

    CHECK clock pin slew at slow: worst 238.8 ps, 3 over 160 ps
    CLOCK SLEW clknet_8_217_0_clk_regs: 1 clock pins behind a buffer at (2250, 1631) um
    CLOCK SLEW clknet_8_84_0_clk_regs: 1 clock pins behind a buffer at (290, 1619) um
    CLOCK SLEW clknet_8_118_0_clk_regs: 1 clock pins behind a buffer at (1048, 1654) um
    CHECK clock pin slew at slow: worst 154.5 ps, 0 over 160 ps

================================================  ==============  ==============
Run 15 global route, slow corner unless named      Before          After
================================================  ==============  ==============
Clock pins over 160 ps                             3               0
Worst clock pin slew (ps)                          238.8           154.5
Setup WNS (ns)                                     +0.052          +0.222
Hold WNS, slow / fast (ns)                         +0.224/+0.071   +0.198/+0.060
Register latency spread, slow (ns)                 0.436           0.436
================================================  ==============  ==============

The "before" slack is the stage report of run 15. The "after" figures come from a new session that read
the saved database again, with a fresh global-route estimate, so part of the setup difference is that
session's estimate and not the buffers. The worst pin left, 154.5 ps at slow, is a cell-driven leaf
(``error_transform.row_pass.multiplier[1].unit.high_sum[2]``) that measures 102 ps at typical.

Not checked
-----------

- The trial was not routed. Run 17's global route stage, with the same floorplan, tree and step, buffered
  the same three pins (same lines in its log) and measures no pin over 150 ps at typical on its
  global-route estimate (``runs/run17.rst``). Run 18, the same again to sign-off, measured 134.1 ps at
  slow on its extraction and 89.5 ps at typical in sign-off (``runs/run18.rst``).
- The check of the stage was seen to report the three pins of run 15 before repair, and to fail on a
  database with one register moved 1 mm from its leaf buffer (case ``clock_pin_slew`` of
  ``runs/check_failures.rst``).
