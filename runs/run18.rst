Run 18: clean make signoff at dcdd232
=====================================

Run 18 is run 17 again (``runs/run17.rst``), which a machine shutdown had cut off in detailed routing:
``make signoff THREADS=12`` at commit dcdd232, in a fresh clone with an empty build folder, on a new
machine with 15 cores. It started at 14:01 and is the third attempt at sign-off, after runs 11 and 13.

Repeatability
-------------

Synthesis gave the same netlist as runs 13 and 17 (the same checksum of ``synth.v``; 184,738 cells, of
which 97,092 buffers, 2 ties and 87,644 logic cells). Every stage report up to the global route stage
has the same figures as run 17's, to the picosecond, and the clock pin slew step buffered the same three
nets at the same points. At a pinned thread count the flow repeats from one machine to the next.

Placement, tree and global routing
----------------------------------

==========================================  =====================================================
Stage figure (slow corner unless named)     Run 18
==========================================  =====================================================
Utilization at placement                    54.2% (1,925,545 um2 cells, 1,073,515 um2 macros)
Setup / hold after the tree                 +0.048 ns / +0.186 ns slow, +0.079 ns fast
Register latency spread after the tree      0.480 ns slow, 0.370 ns fast
Clock pins over 160 ps at global routing    3 before the step (worst 238.8 ps), 0 after (154.5 ps)
Setup / hold after global-route repair      +0.052 ns / +0.224 ns slow, +0.071 ns fast
Port registers from the register mean       -0.060 to +0.233 ns slow
Margin against the late I/O budgets         AXI inputs 0.362 ns, AXI outputs 1.770 ns,
                                            out_ready 1.215 ns (slow)
Overflow                                    none
==========================================  =====================================================

The global route stage repaired 8 slew, 4 fanout and 4 capacitance violations before the clock step
(9 buffers, 3 resized) and 77 hold endpoints (76 buffers), then 59 slew and 50 capacitance violations
on the final estimate.

Detailed routing
----------------

The first detailed route took 27 minutes at 12 threads, from 33,801 violations after the first pass (as in run 17)
to none. Seven nets then broke the antenna rule (eight pins); one round of diodes and routing left
none. The stage's own extraction, with sign-off's corner factors:

==========================================  =====================================================
After detailed routing                      Run 18
==========================================  =====================================================
Setup                                       -0.007 ns, one endpoint (TNS -0.007 ns)
Hold                                        +0.175 ns slow, +0.025 ns fast
Register latency spread                     0.525 ns slow, 0.237 ns fast
Port registers from the register mean       -0.060 to +0.287 ns slow
Clock pin slew at slow                      0 over 160 ps, worst 134.1 ps
DRC / antenna                               0 / 0
==========================================  =====================================================

The one setup miss runs from ``output_link.pass_write[1]`` to ``input_link.passthrough_data[6]``
through ``place29606``, a 1x buffer that drives 181 fF with a slew of 1.14 ns: a placement buffer
that the global route stage did not resize. The global-route estimate was +0.052 ns on the same
database, so the extraction came out 0.06 ns worse than the estimate, against 0.12 ns in run 13.

Timing ECO and final stage
--------------------------

Both ECO rounds ran on the stage's own extraction with sign-off's corner factors, each followed by
incremental routing, diodes and routing again where needed:

==========================================  ===========================  ===========================
Figure (slow corner unless named)           First round                  Second round
==========================================  ===========================  ===========================
Violations found                            15 slew, 3 fanout, 2 cap,    15 slew, 1 fanout, 2 cap,
                                            11 hold endpoints            1 hold endpoint
Cells added, resized, moved                 16, 0, 26                    1, 0, 2
Nets rerouted                               69                           2
Antenna nets after routing                  1, then 0 after one round    0
Setup after the round                       +0.298 ns                    +0.267 ns
Hold after the round                        +0.229 ns slow, +0.038 fast  +0.229 ns slow, +0.038 fast
==========================================  ===========================  ===========================

The slew and capacitance counts are against the flow's margins (10%), not the library's limits.

The final stage (fill, antenna check, extraction) ends at +0.267 ns setup and +0.038 ns hold at the
fast corner, 0 antenna nets, and no register or macro clock pin over 160 ps at slow (worst 134.1 ps).
The register clock latency spreads by 0.525 ns at slow, and the port registers stray from the register
mean by -0.060 to +0.287 ns at slow.

Margin of the port paths against the budgets of the late I/O change, after the second ECO round:

==================================  ==========  ==========
Group                               Slow (ns)   Fast (ns)
==================================  ==========  ==========
AXI inputs (and the ready inputs)   0.514       2.416
AXI outputs                         1.801       3.015
Level output ready                  1.607       3.389
Level outputs                       3.384       4.077
==================================  ==========  ==========

The port paths are timed here against the revised budgets (AXI 4.6 ns, level outputs 3.8 ns), so each
group keeps the 0.8 ns that the change takes and at least 0.514 ns more. The SRAM inputs keep 0.908 ns of setup
at slow and 0.132 ns of hold at fast.

Sign-off
--------

The GDS stream and ``signoff run signoff/helvetios_rq.toml -j 8 --record`` followed; the sign-off took
47 minutes and the whole run 3 hours 2 minutes (14:01 to 17:03). It ended::

    SIGNOFF FAIL helvetios_rq (not signed off): 27 passed; failed: electrical; not applicable: lock,
    frozen, rebuilt, levels, faults, record

The lock was not applicable because the clone has no locked limits beside it; the configuration
includes the same limits file, which equals the locked one.

=====================  ============================================================================
Check                  Run 18
=====================  ============================================================================
slack                  39 of 39: setup +0.267 ns at slow (``sequencer.writeback_pointer[1]`` to
                       ``writeback.record_row[1][4]``), +2.513 typical, +3.216 fast; hold +0.229 slow,
                       +0.127 typical, +0.038 fast; shift mode setup +18.694 ns
clocks                 16 of 16: clock pin slew 89.5 ps at typical (limit 150, none over); port
                       registers within 0.287 ns of the mean (limit 0.5); latency to the register mean
                       2.504 / 1.552 / 1.017 ns at slow / typical / fast; skew 0.525 ns
electrical             **fail**, 15 of 19: 11 SRAM inputs over their slew limit at slow, worst
                       ``compensation.direction[1].macro[2].window.macro/A_ADDR[5]`` at 0.852 ns
                       against 0.5952, and that pin at 0.527 ns against 0.476 at typical, in both
                       modes; capacitance (worst 58.6 fF against 64 at an SRAM output) and fanout pass
antenna, routing       0 nets over their ratio; 0 router violations, 5.64 m of wire, 804,212 vias
drc, lvs               3 of 3 (590 rules of the main deck, no marker); 12 of 12 (332,347 instances,
                       118,521 nets, 514 ports)
power, ir              120.14 mW over the workload run (clock 38.27, macros 5.43, leakage 0.03 mW);
                       static drop 0.096% on VSS and 0.065% on VDD
function and logic     design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
                       crossings all pass
=====================  ============================================================================

The project's own checks, run beside it, all passed: read-to-port latency, IEEE 1180 on the model and
on the RTL, the four-state reset check, the scan shift through all eight chains of the final netlist
(0 of 256 bits wrong on each) and the floorplan check. ``runs/signoff.csv`` holds the figures of this
run until a later ``--record`` replaces them.

The electrical miss
-------------------

All 11 pins are address and write enable inputs of the two window macros at the west and middle of the
second row (``direction[1].macro[1]`` and ``macro[2]``). The flow's own extraction gives the same slews,
so the flow saw them; each ECO round's ``repair_design`` reported 15 slew violations (against the 10%
margin) and left them. Every one is driven by a small gate that has no stronger size (``o21ai_1``,
``nor3_1``) over about 50 um of wire and 20 fF, and each gate's input comes from a long net of the
window write address: ``compensation.window_write_address[5]`` (``sdfrbpq_1``, 0.19 pF, 1.20 ns) drives
an ``inv_1`` that drives 0.26 pF at 1.47 ns, and the gate passes that edge on as 0.64 ns, 0.85 ns at the
pin. The cells' own limit is 2.5 ns, so nothing upstream is over a limit, and ``repair_design`` sizes
only the driver of the net that breaks one. The fix is in run 19 (``runs/run19.rst``).
