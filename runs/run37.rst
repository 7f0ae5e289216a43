Run 37: a margin stage after the closure rounds, and both revisions signed off
===============================================================================

Run 37 is ``make -j3 signoff THREADS=14 SIGNOFF_JOBS=10`` on a clean clone of 7134503, started at 02:41
on 26 December in a copy of run 36's build folder. 7134503 adds one stage between the second closure
round and the final stage, ``9_3_margin`` (``flow/margin.tcl``); every stamp up to the second closure
round held, so make ran the margin stage on run 36's second round, then the final stage, the base's
sign-off beside its own checks and the late I/O change on that base.

The margin stage
----------------

Run 36's base was signed off with setup +0.121 ns and hold +0.055 ns, under the +0.123 ns and +0.063 ns
of runs 29 and 30 (run record "Run 36"). The closure rounds repair setup only where it is under 0.1 ns,
and judge hold on the resizer's estimates, so what they leave a few ps above those margins is left as
it is. The margin stage works on the extraction of the second round's routes. At the worst endpoint
under its target, 0.15 ns of setup at slow or 0.07 ns of hold at fast, it makes one change and times
again:

- setup: on the worst path, the cell with the longest stage delay that has a larger drive in the kit
  takes it, and a path with no such cell stops the stage;
- hold: the kit's shortest delay cell, ``sg13g2_dlygate4sd1_1``, goes in front of the endpoint pin,
  beside its register, with that pin as its only load; a delay cell that would take a path under the
  setup target stops the stage.

After the changes the cells are legalized, the nets of every changed, added or moved cell are routed
again, and the result is extracted. More than 20 changes stop the stage, since a layout that far from
the targets needs a closure round. On run 36's second round it made three::

    MARGIN setup 0.121 ns at fill.column[0].address[4]$_DFFE_PN0P_/D: compensation.read_select\[3\]$_DFF_PN0_ to sg13g2_sdfrbpq_2 (stage delay 1.388 ns)
    MARGIN hold 0.055 ns at input_link.in_data_port[12]$_DFF_PN0_/D: sg13g2_dlygate4sd1_1 in front of it
    MARGIN hold 0.070 ns at input_link.in_data_port[31]$_DFF_PN0_/D: sg13g2_dlygate4sd1_1 in front of it
    MARGIN changes 3, cells moved by legalization 0, nets rerouted 20

The 20 nets were routed with 0 violations. On the extraction, setup is +0.161 ns at slow, from
``drift_transform.transpose.occupied[7]`` to ``compensation.lane[1].filter.active_second[1]``, and hold
+0.072 ns at fast, from ``in_scale[7]`` to its port register. The stage took 20 minutes (02:41 to 03:01).

The stage was first run alone, at four threads, on a copy of run 36's second round, where it made the
same three changes. That run's time limit stopped it after the extraction, before its report, and a
timing run of its database gave the same +0.161 ns and +0.072 ns. On a copy of
run 36's routed database before the closure rounds (setup +0.195 ns, hold +0.048 ns) it stopped, as it
should, after 20 delay cells on port registers and scan data pins::

    Error: margin.tcl, 111 margin: more than 20 changes needed

The base
--------

The margin stage left one net over its antenna ratio, and the final stage gave it one diode and routed
it again, with 0 violations; no net is over its ratio after fill. The final database has setup +0.161
ns at slow and hold +0.072 ns at fast in the flow's own timing, on the paths above, with no signal net
over 85% of the slew limit, SRAM input slew 0.474 ns and clock pin slew 142.4 ps at slow. The GDS was
written at 03:30.

``signoff run signoff/helvetios_rq.toml -j 10 --record`` ran from 03:30 to 04:39 beside the base's own
checks, the late I/O change's build, the end of run 36's ECO sign-off and a CI run::

    PASS  rtl          6 of 6 items passed, 3612 s
    SIGNOFF PASS helvetios_rq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ============================================================================
Check                  Run 37, base
=====================  ============================================================================
slack                  39 of 39: setup +0.161 ns at slow (``drift_transform.transpose.occupied[7]`` to
                       ``compensation.lane[1].filter.active_second[1]``), hold +0.072 ns at fast
                       (``in_scale[7]``); AXI output setup +2.453 ns at slow (``axi_bready``)
electrical             19 of 19: SRAM input slew 0.474 ns, SRAM read data 54.6 fF at slow
clocks                 16 of 16: clock pin slew 99.4 ps at typical, port registers within 0.372 ns
rtl                    6 of 6
power, ir              123.06 mW (clock 38.56 mW); drop 0.0745% on ``VSS``, 0.0735% on ``VDD``
everything else        pass (lock, design, bench 16 of 16, coverage 100% and 100%, mutants 29 of 30
                       and 17 of 20, gatesim 24 of 24, size 91,316 cells, structure, crossings,
                       placement, macros, grid, antenna, parasitics, corners, sdc, constrained,
                       exceptions, routing, equiv, drc, lvs, goals)
=====================  ============================================================================

Every own check of the base passed: the floorplan check (54.9%, 1,964,246 um2 of cells and 1,073,515
um2 of macros; keep-out empty; 514 ports; 8 macros; 177 spare groups), scan flops and chains (18,330 on
chains of 2,601 to 2,602 and 122), the window parity check, both throughput sweeps (14 B pictures within
400 cycles a macroblock each) and the bench on the synthesized netlist (2 of 2). Setup and hold are
above runs 29 and 30 (+0.123 ns and +0.063 ns). ``doc/images/routed.png`` is this final database
(``make image_routed`` in a clone at 7134503 on the same build folder).

The late I/O change
-------------------

``make -j3 signoff`` built the late I/O change on run 37's base from 03:30 (``eco/``, unchanged since
run 30), beside the base's sign-off. It moved 519 port cells toward the 394 AXI pins on the east edge,
rerouted 868 nets and then 12, added 76 cells, most of them antenna diodes, and resized 3: 0.52% of
115,677 instances added, resized or moved in the flow's count. Its flow timing has setup +0.161 ns at
slow on the base's worst path, hold +0.080 ns at fast (a scan data path in the error transform's
transpose), +0.233 ns on the AXI input paths and +1.759 ns on ``axi_bready`` at slow under the revised
budgets. The final database was written at 05:03.

``signoff run signoff/helvetios_rq_eco.toml -j 10 --record`` ran from 05:08 to 05:53, alone on the
machine but for its own checks::

    PASS  frozen       7 of 7 items passed, 877 s
    PASS  rtl          6 of 6 items passed, 2395 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS helvetios_rq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=====================  ============================================================================
Check                  Run 37, ECO revision
=====================  ============================================================================
slack                  39 of 39: setup +0.161 ns at slow (the base's path), hold +0.080 ns at fast
                       (``error_transform.transpose.entry_row[1].entry_column[6].value[2]`` to the
                       ``SCD`` pin of ``entry_row[6].entry_column[1].value[4]``); AXI output setup
                       +1.759 ns at slow (``axi_bready``)
frozen, goals          7 of 7 against run 37's base (ports, logic, clock tree, outline, each with 0
                       changes; pins and pin order within the 394 AXI pins that the change lists);
                       0.46% of instances changed (5 added, 3 resized, 519 moved; sign-off's count
                       leaves out the antenna diodes)
rtl                    6 of 6
electrical, clocks     19 of 19 and 16 of 16: SRAM input slew 0.471 ns, SRAM read data 54.6 fF at
                       slow, clock pin slew 99.4 ps at typical, port registers within 0.374 ns
power, ir              123.16 mW (clock 38.58 mW); drop 0.0745% on ``VSS``, 0.0735% on ``VDD``
everything else        pass (lock, design, bench 16 of 16, coverage, mutants, gatesim 24 of 24, size,
                       structure, crossings, placement, macros, grid, antenna, parasitics, corners,
                       sdc, constrained, exceptions, routing, equiv, drc, lvs)
=====================  ============================================================================

Its own checks passed: the floorplan check with the AXI pins on the east edge (utilization left to the
base's check) and the scan shift on its own netlist and chain report. Setup and hold of both revisions
are above runs 29 and 30 (+0.123 ns and +0.063 ns). ``make -j3 signoff`` ended with both verdicts
SIGNOFF PASS and every own check passed, and ``--record`` wrote the clone's ``runs/signoff.csv``, which
is committed. ``doc/images/routed_eco.png`` is the ECO revision's final database (``make image_eco`` in
the same clone as the base's picture).

No ECO or metal-change script is left outside the build: the two closure rounds, the margin stage and
the late I/O change all run in ``make signoff`` on this layout. ``duplicates`` lists one place that the
margin stage shares in shape with the closure rounds' script: the tail that routes, checks, writes and
extracts the database.
