Run 36: the base laid out from 20b0e55's synthesis, signed off with margins under release 1.1's
===============================================================================================

Run 36 is the layout of 20b0e55's synthesis, which names the registers right after the fine step's
techmap and merges no flip-flop of motion compensation or the window fill after that (run record
"Run 35", section "The RTL comparison"). It started as ``make final THREADS=14`` on a clean clone of
20b0e55 from an empty build folder, at 21:39 on 25 December, and ran there through the first closure
round. The second closure round was cut off when the session stopped. From 00:47 on 26 December,
``make -j3 signoff THREADS=14 SIGNOFF_JOBS=10`` on a clean clone of 739d7ac, which differs from
20b0e55 only in documents, took the same build folder: every stamp up to the first closure round held,
so make ran the second closure round, the final stage, the base's sign-off beside its own checks and
the late I/O change on that base.

The base
--------

Synthesis counts 91,324 logic cells and 18,330 flops (sign-off's size check: 91,316). The scan
stitching puts the flops on chains of 2,601 to 2,602 and 122, and the spare cells are those of the
earlier runs (177 groups, 1,239 cells, 18,627 um2). The flow's own timing at the slow corner, with hold
at the fast corner:

==============================  =============  =============  ======================================
Stage                           Setup (ns)     Hold (ns)      Notes
==============================  =============  =============  ======================================
global placement                -0.335         not judged     ideal clocks, TNS -6.8 ns
detailed placement              -0.420         not judged     ideal clocks, TNS -15.9 ns; 54.86%
                                                              utilization (1,964,246 um2 of cells)
clock tree                      +0.058         +0.078
global route                    +0.064         +0.072
routed and extracted            +0.195         +0.048         0 DRC markers, 43 antenna diodes
first closure round             +0.121         +0.057         117 cells added (17 design repair
                                                              buffers, 2 slew buffers, 10 SRAM input
                                                              and 7 SRAM read data buffers, 81 hold
                                                              cells), 190 moved, 568 nets rerouted
second closure round            +0.121         +0.055         5 hold cells, 23 cells moved, 51 nets
                                                              rerouted, 1 diode, 0 DRC
final                           +0.121         +0.055         no net over its antenna ratio, no signal
                                                              net over 85% of the slew limit, SRAM
                                                              input slew 0.474 ns, clock pin slew
                                                              142.4 ps
==============================  =============  =============  ======================================

The worst setup path after the closure rounds runs from ``compensation.read_select[3]``, a
``sg13g2_sdfrbpq_1`` that drives 0.244 pF of routed wire at a slew of 1.257 ns, to
``fill.column[0].address[4]``. The rounds repair setup only where it is under 0.1 ns, so at +0.121 ns
they left it. The worst hold path runs from the input port ``in_data[12]`` through its port buffer to
``input_link.in_data_port[12]``, whose clock arrives 0.100 ns after the register mean at the fast
corner; the rounds' hold repair, which judges each endpoint on the resizer's estimates, added no cell
there. Why it passed over this endpoint was not traced. The GDS was written at 01:18.

Sign-off of the base
--------------------

``signoff run signoff/helvetios_rq.toml -j 10 --record`` ran from 01:18 to 02:09 beside the base's own
checks and the late I/O change's build::

    PASS  rtl          6 of 6 items passed, 2512 s
    SIGNOFF PASS helvetios_rq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ============================================================================
Check                  Run 36, base
=====================  ============================================================================
slack                  39 of 39: setup +0.121 ns at slow (the read select path above), hold +0.055
                       ns at fast (``in_data[12]``); AXI output setup +2.453 ns at slow
                       (``axi_bready``)
electrical             19 of 19: SRAM input slew 0.474 ns, SRAM read data 54.6 fF at slow
clocks                 16 of 16: clock pin slew 99.4 ps at typical, port registers within 0.372 ns
rtl                    6 of 6
power, ir              123.06 mW (clock 38.56 mW); drop 0.0745% on ``VSS``, 0.0735% on ``VDD``
everything else        pass (lock, design, bench 16 of 16, coverage 100% and 100%, mutants 29 of 30
                       and 17 of 20, gatesim 24 of 24, size, structure, crossings, placement, macros,
                       grid, antenna, parasitics, corners, sdc, constrained, exceptions, routing,
                       equiv, drc, lvs, goals)
=====================  ============================================================================

Every own check of the base passed: the floorplan check (54.9%, 1,964,246 um2 of cells and 1,073,515
um2 of macros), scan flops and chains, the window parity check, both throughput sweeps (14 B pictures
within 400 cycles a macroblock each) and the bench on the synthesized netlist (2 of 2).

The base is signed off, but its setup (+0.121 ns) and hold (+0.055 ns) are under those of runs 29 and
30 (+0.123 ns and +0.063 ns). The flow therefore gained a margin stage after the closure rounds
(``flow/margin.tcl``, 7134503), and run 37 took run 36's second closure round through it. Run 36's
``runs/signoff.csv`` is not committed; run 37's is.

The late I/O change
-------------------

``make -j3 signoff`` built the late I/O change on run 36's base from 01:18 (``eco/``, unchanged since
run 30), beside the base's sign-off and, from 02:41, run 37. It moved 519 port cells toward the 394 AXI
pins on the east edge, rerouted 872 nets and then 12, and added 79 cells, most of them antenna diodes,
and resized 3: 0.52% of 115,674 instances added, resized or moved in the flow's count. Its flow timing
has setup +0.105 ns at slow, from ``compensation.read_select[3]`` to ``fill.window_write_data[62]``,
the register of the base's worst path, and hold +0.080 ns at fast; the AXI input paths have +0.219 ns
at slow. The final database and GDS were written at 02:51, and its own checks passed (the floorplan
check with the AXI pins on the east edge, with utilization left to the base's check, and the scan
shift on its own netlist and chain report).

``signoff run signoff/helvetios_rq_eco.toml -j 10 --record`` started at 02:56 beside run 37's final
stage, its base sign-off and its late I/O change. It had passed 27 checks, ``frozen`` 7 of 7 and rtl 6
of 6 among them, when the kernel's out-of-memory killer stopped its main process (12.3 GB resident) in
the DRC and LVS steps, and the sign-off log ends with ``Killed``::

    PASS  frozen       7 of 7 items passed, 1691 s
    PASS  rtl          6 of 6 items passed, 2868 s
    Killed
    signoff: helvetios_rq_eco not signed off, build/helvetios_rq_eco/logs/signoff.log ends with 'Killed'

So run 36's ECO revision has no verdict. It was not run again, since run 37 replaces its base, and its
setup in the flow's timing (+0.105 ns) was under runs 29 and 30 on the same register as the base's.
