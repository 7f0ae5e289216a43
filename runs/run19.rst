Run 19: run 18's routed database through the SRAM input slew repair
===================================================================

Run 18 (``runs/run18.rst``) failed sign-off only on 11 SRAM inputs over their slew limit. Commit
a7e5373 adds ``flow/sram_slew.tcl``: in each ECO round, after ``repair_design``, every SRAM input whose
slew at the slow corner is over four fifths of the macro's limit (0.476 of 0.5952 ns) gets an
``sg13g2_buf_4`` of its own, placed beside the pin, and the ECO and final stages report SRAM input
slew. Only the ECO, final and GDS stages read the new file, so run 19 is ``make signoff THREADS=12`` at
a7e5373 in a fresh clone whose build folder is a copy of run 18's: every stage up to detailed routing
kept its stamp (same inputs, same thread count) and was not run again, and the ECO rounds, fill, GDS
and the whole sign-off ran anew. It is therefore not a run from an empty build folder; run 18 showed
that the stages up to detailed routing repeat exactly from one.

Two trials came before the run, each loading run 18's final database with its extraction, running a
repair and reporting the SRAM input slews with the new nets on their placement estimate (11 pins over,
worst 0.852 ns, before either):

- Buffering every input of the pin's driving gate whose slew was over a quarter of the limit put in
  40 buffers and left 0 pins over, but the worst pin stayed at 0.527 ns: the ``o21ai_1`` itself is
  weak, and its edge sharpened only from 0.852 to 0.527 ns. This was dropped.
- A buffer beside each SRAM input over nine tenths of the limit put in 15 buffers, took each of those
  pins to 0.07 to 0.09 ns, and left 0 pins over, worst 0.533 ns. The threshold went down to four fifths
  to leave room for the extraction of the new routes.

In run 19's first ECO round the repair put in 23 buffers at four fifths, each pin then at 0.07 to
0.09 ns on its estimate.

ECO rounds and final stage
--------------------------

==========================================  ===========================  ===========================
Figure (slow corner unless named)           First round                  Second round
==========================================  ===========================  ===========================
Violations found by ``repair_design``       15 slew, 3 fanout, 2 cap     0 slew, 1 fanout, 1 cap
SRAM inputs buffered                        23                           0
Hold endpoints found                        11                           1
Cells added, resized, moved                 39, 0, 144                   1, 0, 2
Nets rerouted                               229                          2
Antenna nets after routing                  2, then 1 after one round    1, then 0
Setup after the round (extracted)           +0.108 ns                    +0.191 ns
Hold after the round                        +0.229 ns slow, +0.038 fast  +0.229 ns slow, +0.038 fast
SRAM inputs over 0.5952 ns                  0 (worst 0.469 ns)           0 (worst 0.469 ns)
==========================================  ===========================  ===========================

The second round found no slew violation at all, where run 18's found the same 15 in both rounds. The
144 moved cells of the first round are neighbours that the legalizer shifted to seat the 23 buffers
beside the macro pins; their nets are among the 229 rerouted. Setup after the first round fell from
run 18's +0.298 to +0.108 ns on that rerouting, and the second round brought it to +0.191 ns.

The final stage ends at setup +0.191 ns, hold +0.038 ns at fast, 0 antenna nets, SRAM inputs worst
0.469 ns at slow (0 over), and clock pins worst 134.1 ps at slow (0 over 160 ps). Register latency
spreads 0.512 ns at slow; port registers stray -0.062 to +0.264 ns from the mean. Against the late I/O
budgets the port groups keep AXI inputs 0.506 ns, AXI outputs 1.811 ns, level output ready 1.609 ns
and level outputs 3.382 ns at slow.

Sign-off
--------

``signoff run signoff/helvetios_rq.toml -j 8 --record`` took 50 minutes beside the handoff views and
the I/O ECO trial; the run took 2 hours 17 minutes from the first ECO round (16:56 to 19:13). It ended::

    SIGNOFF PASS helvetios_rq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=====================  ============================================================================
Check                  Run 19
=====================  ============================================================================
slack                  39 of 39: setup +0.191 ns slow, +2.508 typical, +3.213 fast; hold +0.229 slow,
                       +0.127 typical, +0.038 fast
electrical             19 of 19: SRAM inputs worst 0.469 ns at slow (limit 0.5952), 0.286 ns at
                       typical (0.476), 0.184 ns at fast (0.38); capacitance worst 55.0 fF (64)
clocks                 16 of 16: clock pin slew 89.5 ps at typical; port registers within 0.264 ns of
                       the mean; latency to the register mean 2.503 / 1.551 / 1.017 ns; skew 0.512 ns
antenna, routing       0 nets; 0 router violations, 5.64 m of wire, 804,570 vias
drc, lvs               3 of 3, no marker; 12 of 12 (332,344 instances, 118,544 nets, 514 ports)
power, ir              120.13 mW (clock 38.27, macros 5.43, leakage 0.03 mW); drop 0.095% VSS,
                       0.062% VDD
everything else        pass, as in run 18
=====================  ============================================================================

The project's own checks all passed beside it (latency, IEEE 1180 on the model and the RTL, the reset
check, the scan shift on the final netlist, the floorplan check). ``runs/signoff.csv`` now holds run
19's figures.

Hand-off views
--------------

``make handoff HANDOFF_RUN=<run 19's folder> THREADS=2`` wrote all twelve views of the base in about
20 minutes, during the sign-off; the check read the abstract (2,930 x 1,970 um, 512 signal pins, 227
supply pin shapes, 12 obstruction rectangles) and found the same 514 pins in each of the four Liberty
models. The models of one mode differ between corners (``axi_bready`` clock to output 3.96 ns at slow,
1.53 ns at fast, at the smallest load), as they should when each corner has a session of its own.

What stays open
---------------

The database of run 19 is signed off. It was not built from an empty build folder: its stages up to
detailed routing are run 18's, which ran from one at the same scripts and thread count. A clean
``make signoff`` at a7e5373 or later was still to be run when this note was written; run 20 is that run
(``runs/run20.rst``).

Late I/O change, tried on run 18's base
---------------------------------------

``make eco_io ECO_BASE=<run 18's final.odb> THREADS=4`` (commit cfce266's ECO script, with the second
repair round) ran beside runs 18 and 19. Port margins against the revised budgets at the slow corner:

==========================================  ==========  ===========  =========  ==========
Stage of the ECO                            AXI in      AXI out      out_ready  level out
==========================================  ==========  ===========  =========  ==========
Base, its own extraction                    0.617       1.698        1.710      3.281
First repair, port nets estimated           0.481       1.054        1.710      3.281
First round routed and extracted            0.430       **-0.803**   1.710      3.281
Second repair on that extraction            0.430       0.978        1.710      3.281
==========================================  ==========  ===========  =========  ==========

The first round moved the 394 pins, rerouted 394 nets (the guides reached the new pins of all 389 AXI
nets that the logic reads) and routed to no violation; 121 nets then broke the antenna rule, and one
round of diodes and routing brought them down. The extraction of that routing missed at
``axi_awaddr[11]`` by 0.803 ns, as run 13's trial had missed on two AXI outputs: the first repair sizes
the port nets on their placement estimate. The second round (52 slew and 2 capacitance violations
found, 37 cells resized) rerouted 74 nets to no violation, and its antenna rounds left 0 nets over.

=================================================  =================================================
ECO revision, final extraction                     Figure
=================================================  =================================================
Cells added, resized, moved, removed               156, 37, 29, 0 of 119,009: 0.16%
Nets rerouted                                      394 in the first round, 74 in the second
Setup / hold, flow's extraction                    +0.267 ns slow / +0.038 ns fast
AXI inputs, AXI outputs (revised budgets, slow)    +0.445 ns (``axi_wdata[6]``), +0.520 ns
                                                   (``axi_araddr[23]``)
Level output ready, level outputs (slow)           +1.710 ns, +3.281 ns
Same groups at fast                                +2.386, +2.505, +3.418, +4.049 ns
Antenna nets, router violations                    0, 0
=================================================  =================================================

The trial took 3 hours 20 minutes at 4 threads beside the two base runs, GDS included.

``signoff run signoff/helvetios_rq_eco.toml --only frozen,slack,electrical,clocks,antenna,goals -j 6``
on it ended SIGNOFF FAIL:

- frozen passed, 7 of 7: no change to ports, logic, clock tree, outline, or the pins and pin order
  other than the 394 listed AXI pins. Its figures: 0 cells added, 37 resized, 29 moved, 1,219 nets
  rerouted. It counts no added cell where the ECO's own report counts 156; that difference was not
  looked into.
- slack passed, 39 of 39, with the revised budgets: setup +0.267 ns, hold +0.038 ns, AXI output setup
  +0.625 ns (``axi_araddr[23]``).
- clocks and antenna passed.
- electrical failed: the 12 SRAM input slews of run 18's base (worst 0.852 ns), which the base of run 19
  no longer has, and one capacitance miss that the ECO made, ``output40324/X`` at 634 fF against 600 fF
  at slow, an output buffer on a moved AXI port net.
- goals could not be judged in a run that left out the checks that measure their figures (bench and
  placement), which the tool reports as an error and not as a pass.

The ECO revision is therefore not signed off. Its next run takes run 19's base, and the capacitance
miss of the port buffer needs the second round's repair to see it.
