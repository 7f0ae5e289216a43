Run 25: the late I/O change on the release 1.1 base
===================================================

Run 25 is ``make eco_io THREADS=6 -o build/helvetios_rq/final.odb`` at commit 7623f27, from 02:41 to
05:22, on run 24's final database (``runs/run24.rst``). The ``-o`` keeps make from looking again at the
base's stages, whose stamps carry the base's thread count of 10. The ECO script is release 1.0's
(``runs/run21.rst``), except that it reads the SDC once the base's extraction is in place (cb4189e),
as the base's stages now do.

The run
-------

``ECO port cells moved 522, chains of length 0: 9, 1: 250, 2: 133, 3: 2, farthest 51.8 um from the
east core edge``.

==========================================  ==========  ===========  ==================  ==========
Stage of the ECO (slack, ns, slow)          AXI in      AXI out      level output ready  level out
==========================================  ==========  ===========  ==================  ==========
Base, its own extraction                    0.485       1.395        0.667               3.413
Port cells moved, port nets estimated       0.505       1.482        0.667               3.413
First repair                                0.496       1.452        0.667               3.413
First round routed and extracted            0.024       1.557        0.667               3.413
Second round repaired                       0.141       1.557        0.667               3.413
Final extraction                            0.143       1.557        0.667               3.413
Same groups at fast, final                  2.369       2.915        3.001               4.082
==========================================  ==========  ===========  ==================  ==========

- First round: ``repair_design`` found 1 capacitance violation and changed no cell, and
  ``repair_timing`` found no setup or hold violation. 869 nets were rerouted (the AXI port nets and the
  chains' inner nets), 38 nets then broke the antenna rule, and one round of 45 diodes cleared them.
- The first round's extraction put the ready path ``axi_awvalid`` at +0.024 ns, under the flow's setup
  margin of 0.1 ns. The second round resized the input buffer ``input37342`` from ``sg13g2_buf_1`` to
  ``sg13g2_buf_2`` and rerouted 2 nets. Its antenna loop took 4 nets to 1 and then to 0 (6 diodes).
- ``ECO cells added 51, resized 1, moved 522, removed 0, of 115818: 0.49% added, resized or moved;
  nets rerouted 869 and 2``. The 51 added cells are the antenna diodes.
- Flow's final extraction: setup +0.143 ns at slow (``axi_arready`` to ``axi_araddr[9]``) and +2.369 ns
  at fast, hold +0.212 ns at slow and +0.052 ns at fast; 0 antenna nets.

Sign-off
--------

``signoff run signoff/helvetios_rq_eco.toml -j 8 --record`` ran in the working tree at 6df1ee1 (the
ECO's files as at 7623f27, and the pending row of 6df1ee1) with run 24's final database as the frozen
start, from 05:22 to 06:17. It ended::

    SIGNOFF OPEN helvetios_rq_eco (not signed off): 29 passed; open: rtl; not applicable: rebuilt,
    levels, faults, record

=====================  ============================================================================
Check                  Run 25
=====================  ============================================================================
frozen                 7 of 7: ports, logic, clock tree, outline, the other pins and their order
                       unchanged; 0 cells added, 1 resized, 522 moved,
                       1,004 nets rerouted (it does not count the 51 antenna diodes)
goals                  ``eco_changed_cells_pct`` 0.4514 (at most 6), ``bench_mb_cycles`` 388, die area
                       5,772,100 um2
slack                  39 of 39: setup +0.143 ns at slow (``axi_arready`` to ``axi_araddr[9]``), +1.610
                       typical, +2.369 fast; hold +0.212 slow, +0.116 typical, +0.052 fast; AXI output
                       setup +1.557 ns at slow (``axi_bready``)
electrical             19 of 19: SRAM inputs worst 0.466 ns at slow, read data worst 56.3 fF
clocks                 clock pin slew 99.7 ps at typical; port registers within 0.278 ns of the mean
rtl                    5 of 6, open under the pending row: the same 332 transform registers as the base
equiv                  6 of 6 against the synthesized netlist
power, ir              115.37 mW (clock 39.10 mW); drop 0.056%
everything else        pass (lock, design, bench, coverage, mutants, gatesim, size, structure,
                       crossings, placement, macros, grid, antenna, parasitics, corners, sdc,
                       constrained, exceptions, routing, drc, lvs)
=====================  ============================================================================

Sign-off's setup at slow, +0.143 ns, is the flow's final figure on the same path, and its AXI output
setup, +1.557 ns, is the flow's too. In release 1.0 the two differed by 0.103 ns on the ready path,
because the ECO session read the SDC before any parasitics and so took its port budgets from another
reference register than sign-off (``runs/port_reference.rst``). With the SDC read after the
extraction, they agree to the picosecond. The ECO revision keeps more than release 1.0's margins:
setup +0.143 ns against +0.080 ns, hold +0.052 ns against +0.038 ns.

The scan shift check (``scripts/check_scan_shift.py``) passed on run 25's final netlist with run 24's
chain report, 0 of 256 bits wrong on each of the eight chains. ``make handoff REVISION=helvetios_rq_eco
THREADS=2`` wrote all twelve views and its check passed (512 signal pins in the abstract, the same 514
in each of the four models; worst slack in its own timing, func slow: setup +0.143, hold +0.212).

Sign-off on the bench of 91fa1ec
--------------------------------

After the bench change of 91fa1ec (``runs/matrix_sets.rst``), which no stage reads,
``signoff run signoff/helvetios_rq_eco.toml -j 8 --record`` ran again on run 25's databases in the
working tree at 91fa1ec, from 08:53 to 09:48 on 23 December, and ended::

    SIGNOFF OPEN helvetios_rq_eco (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record

``frozen`` passed 7 of 7 against run 24, the bench 16 of 16 and gate-level simulation 24 of 24. Every
figure that ``runs/signoff.csv`` records came out as before, so the file did not change. The RTL
comparison failed on the same 332 registers, under the pending row.

Sign-off on the bench of bc9ebe9
--------------------------------

After the memory model change of bc9ebe9 (``runs/matrix_sets.rst``), which no stage reads,
``signoff run signoff/helvetios_rq_eco.toml -j 8 --record`` ran again on run 25's databases in the
working tree at bc9ebe9, from 13:57 to 14:48 on 23 December, and ended::

    SIGNOFF OPEN helvetios_rq_eco (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record

``frozen`` passed 7 of 7 against run 24, the bench 16 of 16 and gate-level simulation 24 of 24. Every
figure that ``runs/signoff.csv`` records came out as before, so the file did not change. The RTL
comparison failed on the same 332 registers, under the pending row.
