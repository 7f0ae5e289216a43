Run 17: clean make signoff with the two-row window stack, cut off in detailed routing
=====================================================================================

Run 17 was the third attempt at sign-off: ``make signoff THREADS=12`` in a fresh clone with an empty
build folder, with the window macros in two rows of three facing one band
(``runs/window_stack_trials.rst``) and the clock pin slew step (``runs/clock_pin_slew.rst``). It
reached detailed routing with no violation and was then lost: the machine that ran it was shut down
during the antenna round of the detailed route stage, and its build folder went with it. Run 18
(``runs/run18.rst``) repeats it from the same commit.

First start: the global route stage stops
-----------------------------------------

Started at commit 34394a2. Synthesis gave the same netlist as run 13's (87,644 logic cells, the same
checksum of the synthesized netlist), and every database up to ``7_cts.odb`` was byte for byte the one
of run 15, which ran the same stages at the same thread count. The global route stage then stopped in
the setup repair that follows the clock pin slew step::

    CLOCK SLEW buffers inserted 3
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 92 EST-0104

Cause: the step made its three buffers in the database, and the resizer's parasitics estimator had not
been told of the new nets. Fix (commit dcdd232): the step legalizes once with ``detailed_placement``
and then uses ``insert_buffer``; its file is now an input of the routing stages only, so the stages up
to the clock tree kept their stamps and were not redone.

Second start: global routing and detailed routing
-------------------------------------------------

Restarted at commit dcdd232 in the same build folder. Only the global route stage and the stages after
it ran again. Figures from the stage's reports, slow corner unless named:

==========================================  ==================================================
Global route stage                          Figure
==========================================  ==================================================
Setup before repair (WNS / TNS)             -1.745 ns / -47.8 ns
Clock pins over 160 ps at slow              3 before the step (worst 238.8 ps), 0 after (154.5 ps)
Setup after repair                          +0.052 ns
Hold after repair                           +0.224 ns slow, +0.071 ns fast
Register clock latency spread, slow         0.460 ns
Port registers from the register mean       -0.060 to +0.233 ns
Margin against the late I/O budgets         AXI inputs 0.362 ns, AXI outputs 1.770 ns,
                                            out_ready 1.215 ns
Overflow                                    none
Antenna nets after repair                   0
==========================================  ==================================================

The three buffered nets were ``clknet_8_217_0_clk_regs``, ``clknet_8_84_0_clk_regs`` and
``clknet_8_118_0_clk_regs``, the same three as in the trial on run 15's database. Measured at the
typical corner on the global-route estimate (``scripts/clock_slew_typical.tcl``), no register or macro
clock pin was over 150 ps; the worst was 101.9 ps.

Detailed routing started from 33,801 violations after the first iteration and reached 0 in about an
hour. Seven nets then broke the antenna rule, and the stage started its diode round. The machine was
shut down during that round's routing. No extraction, ECO, GDS or sign-off figure exists for run 17.

What it decided
---------------

- The two-row stack and the clock pin slew step route clean in detailed routing, with the setup
  estimate met at global routing and no overflow.
- Buffers that the flow adds after the tree must go through ``insert_buffer`` once the resizer's
  estimator is in use.
