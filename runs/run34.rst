Run 34: the base laid out from the RTL with the window fill mended for bursts out of order
==========================================================================================

Run 34 is ``make final THREADS=14`` on a clean clone of 03cb7d1, from an empty build folder, started
at 13:33 on 25 December. Its RTL is that of 5a13be9, whose window fill requests a column only when every
earlier column has been answered and at most five columns past the head (run record "Window luma split
by line parity", section "Holding the next column"). It uses the floorplan, scan, grid, placement,
clock tree and routing scripts of runs 32 and 33, the scan stitching that buffers every scan input
(f18eae5), and closure rounds that repair hold to 0.08 ns (833f7d8). The clone was brought to 3ee119c at
14:27, during global routing, so that the closure rounds repair setup by sizing only. No stamp before
the closure rounds holds a file that changed between 03cb7d1 and 3ee119c.

The base
--------

Synthesis counts 90,782 logic cells and 18,263 flops, against 91,265 and 18,263 in runs 32 and 33. The
scan stitching puts the flops on chains of 2,591 to 2,592 and 122, and the spare cells are those of
the earlier runs (177 groups, 1,239 cells, 18,627 um2). The flow's own timing at the slow corner, with
hold at the fast corner:

==============================  =============  =============  ======================================
Stage                           Setup (ns)     Hold (ns)      Notes
==============================  =============  =============  ======================================
global placement                -0.650         not judged     ideal clocks, TNS -62.5 ns
detailed placement              -0.723         not judged     ideal clocks, TNS -74.2 ns
clock tree                      +0.060         +0.079
global route                    -0.003         -0.082         hold on scan data paths in the window
                                                              fill's context registers
routed and extracted            -0.270         -0.097         0 DRC markers, 23 antenna diodes
first closure round             +0.188         +0.062         3 cells resized and 38 hold cells,
                                                              159 cells added, 234 moved, 759 nets
second closure round            +0.188         +0.072         9 hold cells, 28 cells moved, 80 nets
final                           +0.188         +0.072         no net over its antenna ratio, 0 DRC
==============================  =============  =============  ======================================

The routed design's worst setup path ran from a compensation lane's macro select register
(``compensation.lane[0].filter.capture_macro[1]``, a ``sg13g2_sdfrbpq_1`` driving 0.227 pF at a slew
of 1.165 ns) to ``compensation.lane[1].filter.prepared_second[71]``. The first closure round, which now
sizes and does not buffer, cleared it and the seven other violating endpoints with three larger cells
and two pin swaps. The worst hold path after routing was a scan data path between the fill's context
registers (``fill.context_word[66]`` to ``fill.context_word[48]``), whose capture clock arrives 0.35 ns
after the launch clock. The first round's 38 hold cells cleared it, and the worst hold path after it is
a window write register's path into an SRAM data pin, ``compensation.direction[1].macro[1]``, at +0.062
ns. The second round found no setup violation and 11 hold endpoints under 0.08 ns, and added 9 cells.
The final database has +0.188 ns of setup at slow, on the same compensation lane path, and +0.072 ns of
hold at fast, from the input port ``in_scale[3]`` to its port register. Both are above runs 29 and 30
(+0.123 ns and +0.063 ns). The worst SRAM input slew is 0.474 ns at slow and the worst clock pin slew
138.1 ps, under the flow's limits of 0.5952 ns and 160 ps. The GDS was written at 16:38, and
``doc/images/routed.png`` is the final database (``make image_routed``).

Sign-off
--------

``make signoff_base THREADS=14 SIGNOFF_JOBS=12`` in the same clone, at 3ee119c with no change in its
tree, ran ``signoff run signoff/helvetios_rq.toml -j 12 --record`` from 16:38 beside the base's own
checks. The late I/O change was left out, so that the base's verdict came within the time of the runs.
The electrical check failed on one net::

    FAIL  electrical   17 of 19 items passed, 495 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _285488_/B1 2.534 ns (at most 2.507), _285486_/Y 2.533 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: 2 pins over; worst _285488_/B1 2.534 ns (at most 2.507), _285486_/Y 2.533 ns (at most 2.507)

The net ``_049915_`` runs from a ``sg13g2_nand3_1`` (``_285486_``) to one ``sg13g2_o21ai_1``
(``_285488_``) 97 um to the east and 385 um to the north, on 741 um of wire. Its extracted capacitance
at slow is 0.165 pF in the routed database and in both closure rounds, so the excess stood from
detailed routing on. The flow's own timing of the final database with the final extraction reports the
same two pins at 2.53 ns against 2.51 ns. Both closure rounds ran the design repair with 10% of slew
margin on that extraction and reported slew violations (11 in the first round, 3 in the second), but
neither changed this net. Why the repair passed it over was not established here. It may be the same
placement estimate that hid the hold path of run 32, since the net's half-perimeter is 482 um against
its 741 um of route.

The RTL comparison failed too::

    FAIL  rtl          3 of 6 items passed, 2405 s
            fail outputs: 1 of 291 outputs differ from the RTL: axi_awlen[1]
            fail registers: 2118 of 18577 registers' next states differ from the RTL: compensation.active_on[0], ...
            fail macros: 80 of 2142 macro inputs differ from the RTL: compensation.direction[1].macro[2].window.macro/A_ADDR[0], ...
            note: 335 registers of the RTL have no partner: error_transform.row_pass.group_member[9], ...
            note: 96 registers of the final netlist have no partner: compensation.bounds.check_index[0], ...

The final netlist equals the synthesized netlist (equiv 6 of 6), the gate-level bench passes 24 of 24
cases, and the bench on the synthesized netlist passes, so the failure rests on the comparison's
pairing of registers and what follows from it. Whether the netlist or the comparison is wrong was not
looked into before this record was written. The comparison passed on the release 1.1 netlist of runs
29 and 30, and no earlier layout of the split reached it.

The run ended::

    SIGNOFF FAIL helvetios_rq (not signed off): 27 passed; failed: rtl, electrical; not applicable: frozen, rebuilt, levels, faults, record

=====================  ============================================================================
Check                  Run 34, base
=====================  ============================================================================
slack                  39 of 39: setup +0.188 ns at slow, hold +0.072 ns at fast; AXI output setup
                       +3.114 ns at slow (``axi_araddr[10]``)
electrical             17 of 19: the net above; SRAM read data worst 56.3 fF
clocks                 16 of 16: clock pin slew 93.3 ps at typical, port registers within 0.241 ns
rtl                    3 of 6, as above
power, ir              122.71 mW (clock 38.44 mW); drop 0.074% on ``VSS``, 0.047% on ``VDD``
everything else        pass (lock, design, bench 16 of 16, coverage, mutants, gatesim 24 of 24, size,
                       structure, crossings, placement, macros, grid, antenna, parasitics, corners,
                       sdc, constrained, exceptions, routing, equiv, drc, lvs, goals)
=====================  ============================================================================

The base's own checks passed: latency 14 cycles, IEEE 1180 on the model and the RTL, the four-state
reset check, the bench on the synthesized netlist, the scan shift on the final netlist, the floorplan
check (utilization 54.8%, 1,959,202 um2 of cells), both throughput sweeps (388.0 on each picture) and
the window parity check. ``--record`` wrote run 34's figures into the clone's ``runs/signoff.csv``.
They are not committed, since that file holds the figures of the last layout signed off (runs 29 and 30)
and run 34 is not signed off.

What was not run
----------------

The late I/O change was not built on this base, and neither the ECO revision's sign-off nor the hand-off
views were made.
