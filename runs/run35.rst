Run 35: closure rounds with a slew repair on extracted routes, the late I/O change on that base, and the RTL comparison traced to late register merging
=======================================================================================================================================================

Run 35 is ``make -j3 signoff THREADS=14 SIGNOFF_JOBS=10`` on a clean clone of 276b5a7, started at 19:21
on 25 December in run 34's build folder. Its RTL, synthesis and every stage up to detailed routing are
run 34's (5a13be9's RTL), so make took the routed database as it stood and ran the closure rounds, the
final stage, the base's sign-off and the late I/O change on it. Beside it, the RTL comparison was run
alone on synthesized netlists of several commits and flows, to find why it fails.

Slew on extracted routes
------------------------

Run 34's base failed sign-off's electrical check on one net, ``_049915_``: a ``sg13g2_nand3_1`` driving
741 um of routed wire to one ``sg13g2_o21ai_1``, 2.534 ns at the slow corner against the library's
2.5074 ns. Both closure rounds had run ``repair_design -slew_margin 10`` on the extraction and left it.
The nand3 has no stronger size, and the resizer judges a rebuffer of the net on its placement estimate
(a half-perimeter of 482 um), on which the net passes.

The closure rounds now scan every signal net at the slow corner after ``repair_design`` and buffer those
whose worst pin is over 85% of the limit on its extracted route (``flow/signal_slew.tcl``, 276b5a7): a
``sg13g2_buf_4`` beside the driver takes over all the loads. The scan was first run on run 34's final
database alone, where it took 27 s and listed ``_049915_`` at 2.534 ns and seven more nets between 2.140
and 2.296 ns. The rounds and the final stage report the nets over 85%. The scan stops when it finds
fewer than 50,000 driver pins, so that a query that reads nothing cannot pass as a clean design; on a
copy of 20b0e55's scan-inserted database with two instances in three deleted it stopped with
``signal_slew_nets: only 30442 driver pins found``.

==============================  =============  =============  ======================================
Stage                           Setup (ns)     Hold (ns)      Notes
==============================  =============  =============  ======================================
routed and extracted            -0.270         -0.097         run 34's database, unchanged
first closure round             +0.196         +0.063         167 cells added, among them 8 slew
                                                              buffers, 1 clock pin buffer, 10 design
                                                              repair buffers, 22 SRAM pin buffers and
                                                              38 hold cells; 245 moved, 801 nets
                                                              rerouted, 6 diodes
second closure round            +0.196         +0.063         1 slew buffer (``_049923_``, 2.367 ns
                                                              after the first round's rerouting), 6
                                                              hold cells; 8 cells added, 35 moved, 90
                                                              nets rerouted, 0 DRC
final                           +0.196         +0.063         0 signal nets over 85%, SRAM input slew
                                                              0.475 ns, clock pin slew 138.1 ps
==============================  =============  =============  ======================================

The worst setup path is run 34's, from ``compensation.lane[0].filter.capture_macro[1]`` to
``compensation.lane[1].filter.prepared_second[71]``. The worst hold path at the fast corner runs from a
window write data register into ``compensation.direction[1].macro[1]``'s ``A_DIN[48]``. The second
round found ten hold endpoints under its 0.08 ns margin and added six cells, and this path stayed at
+0.063 ns, equal to runs 29 and 30. The GDS was written at 20:35.

Sign-off of the base
--------------------

``signoff run signoff/helvetios_rq.toml -j 10 --record`` ran from 20:35 to 21:32 beside the base's own
checks and the late I/O change's build. Electrical passed 19 of 19, and only the RTL comparison failed,
as in run 34::

    FAIL  rtl          3 of 6 items passed, 3278 s
            fail outputs: 1 of 291 outputs differ from the RTL: axi_awlen[1]
            fail registers: 2118 of 18577 registers' next states differ from the RTL: compensation.active_on[0], ...
            note: 335 registers of the RTL have no partner: error_transform.row_pass.group_member[9], ...
    SIGNOFF FAIL helvetios_rq (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

=====================  ============================================================================
Check                  Run 35, base
=====================  ============================================================================
slack                  39 of 39: setup +0.196 ns at slow, hold +0.063 ns at fast; AXI output setup
                       +3.113 ns at slow (``axi_araddr[10]``)
electrical             19 of 19
clocks                 16 of 16: clock pin slew 93.3 ps at typical, port registers within 0.241 ns
rtl                    3 of 6, as above
power, ir              122.7 mW
everything else        pass (lock, design, bench 16 of 16, coverage, mutants, gatesim 24 of 24, size,
                       structure, crossings, placement, macros, grid, antenna, parasitics, corners,
                       sdc, constrained, exceptions, routing, equiv, drc, lvs, goals)
=====================  ============================================================================

``--record`` wrote the clone's ``runs/signoff.csv``; it is not committed, since run 35 is not signed off.

The late I/O change
-------------------

``make -j3 signoff`` built the late I/O change on run 35's base while the base was signed off
(``eco/``, unchanged since run 30). It moved 524 port cells toward the 394 AXI pins on the east edge,
rerouted 881 nets and then 4, and added 74 cells, most of them antenna diodes: 0.52% of 115,172
instances added, resized or moved in the flow's count. Its flow timing has setup +0.196 ns at slow on
the base's compensation lane path, hold +0.070 ns at fast, and +0.511 ns on the AXI input paths at
slow. ``signoff run signoff/helvetios_rq_eco.toml -j 10 --record`` ran from 22:12 to 22:58::

    PASS  frozen       7 of 7 items passed, 795 s
    FAIL  rtl          3 of 6 items passed, 2723 s
    SIGNOFF FAIL helvetios_rq_eco (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

=====================  ============================================================================
Check                  Run 35, ECO revision
=====================  ============================================================================
slack                  39 of 39: setup +0.196 ns at slow, hold +0.070 ns at fast; AXI output setup
                       +2.093 ns at slow (``axi_awid[0]``)
frozen, goals          7 of 7 against run 35's base; 0.46% of instances changed (5 added, 2 resized,
                       525 moved; sign-off's count leaves out the antenna diodes)
rtl                    3 of 6, the base's netlist and the same failure
power, ir              122.81 mW (clock 38.46 mW); drop 0.074% on ``VSS``, 0.052% on ``VDD``
everything else        pass (lock, design, bench 16 of 16, coverage, mutants, gatesim 24 of 24, size,
                       structure, crossings, placement, macros, grid, antenna, parasitics, corners,
                       electrical, clocks, sdc, constrained, exceptions, routing, equiv, drc, lvs)
=====================  ============================================================================

Its own checks passed: the floorplan check with the AXI pins on the east edge (utilization left to the
base's check) and the scan shift on its own netlist and chain report. Setup and hold of both revisions
are no lower than those of runs 29 and 30 (+0.123 ns and +0.063 ns). ``doc/images/routed.png`` and
``doc/images/routed_eco.png`` are run 35's final databases (``make image_routed image_eco`` in a clone
at 276b5a7 on the same build folder).

The RTL comparison
------------------

``signoff run signoff/helvetios_rq.toml --only rtl`` was run with its own ``--out`` on run 34's final
database, alone on the machine (18:43 to 19:00), and failed exactly as inside both sign-offs, so the
failure is not a matter of load or time. Its list of points shows registers of equal names on both sides
left unpaired (``compensation.state``, ``compensation.window_release``, ``fill.unreleased``,
``memory_port.queue_count``, ``sequencer.compensation_pointer``) and RTL registers that synthesis had
merged into others (``input_link.buffer.write_data[12]`` to ``[15]`` and ``[28]`` to ``[31]``, the sign
copies of ``head[11]`` and ``head[23]``; ``axi_awlen[1]``; ``compensation.tag_macro[3]`` and ``[7]``;
``compensation.alive``). Equivalence with the synthesized netlist, gatesim and the bench on the
synthesized netlist pass, as before.

The same check, each on a synthesized and scan-inserted database (``3_scan.odb``, ``make scan``) with the
configuration's database pointed at it in a scratch clone:

====================================================================  ========  =========  ===================
Netlist                                                               Verdict   Time (s)   Logic cells, flops
====================================================================  ========  =========  ===================
beed367's RTL (release 1.1 as mended), flow as then                   pass      631        91,484
54d75e9's RTL (the split restored), flow as then                      fail      927        92,368
e3bdf4c's RTL, flow as then                                           fail      831        91,265
current RTL, registers named after techmap                            fail      1186       90,952, 18,263
the same without FSM recoding                                         fail      1163       91,425
registers named after techmap, no flip-flop merged after it           pass      908        91,855, 18,454
the same without FSM recoding                                         pass      967        91,570, 18,442
flip-flops kept through ``opt -keepdc``                               not run              92,867
registers named after techmap, compensation and fill flops apart      pass      738        91,324, 18,330
the same without FSM recoding                                         pass      704        91,024
====================================================================  ========  =========  ===================

So the RTL of the split brought the failure on, and it goes when synthesis stops merging the flip-flops
of motion compensation and the window fill after the point where registers are named. How the
comparison's pairing fails on those merges was not traced further. Leaving every flip-flop unmerged
also passes, but it adds about 16,900 um2 of cells outside buffers, more than the 12,700 um2 left under
the 55% utilization bound at run 34's detailed placement (54.77%, 3,032,717 um2 over 5,537,148 um2).
Keeping only the two blocks' flip-flops apart adds 67 flops, 542 logic cells and about 1,900 um2. That is
the flow as committed in 20b0e55, with FSM recoding kept. With the new names the handshake crossings'
source register is ``held_data``, its RTL name, so both configurations name it in their crossing entry.

The committed script was then run in a clean clone of 20b0e55 (``make final THREADS=14``, started at
21:39 under ``nice`` beside the late I/O change and CI). Its netlist is the one tested above (91,324
logic cells). On its scan-inserted database, ``signoff run --only size,structure,crossings,equiv,rtl``
passed rtl 6 of 6 (814 s), crossings 6 of 6 with the crossing entry naming ``held_data``, equiv 6 of 6
and size; structure failed only on the scan ports and scan inputs that the chains, stitched later in
the flow, do not yet join (8 constant ``scan_out``, 8 unread ``scan_in``, 18,330 open ``SCD`` pins). Its
detailed placement has 54.86% utilization (1,964,246 um2 of cells against run 34's 1,959,202 um2), under
the 55% bound, and -0.420 ns of setup with ideal clocks (run 34: -0.723 ns). By the time this record was
written it had passed the clock tree (setup +0.058 ns, hold +0.078 ns) and global routing (setup +0.064
ns, hold +0.072 ns, against run 34's -0.003 ns and -0.082 ns there) and detailed routing (0 violations; setup
+0.195 ns and hold +0.048 ns on the extraction, against run 34's -0.270 ns and -0.097 ns), and was in
its first closure round; it is not a finished layout.

Run 35's layouts keep the old netlist, so their RTL comparison fails; the base must be laid out again
from 20b0e55's synthesis, and the late I/O change built on that.
