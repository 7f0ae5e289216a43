Run 21: the late I/O change on the signed-off base, with the port cells moved
=============================================================================

Run 21 is ``make eco_io ECO_BASE=<run 19's final.odb> THREADS=4`` at commit 8b45d74, in the working
tree, from 20:45 to 23:36 beside run 20 (``runs/run20.rst``). Run 19's ``final.odb`` is byte for byte
the one that run 20 rebuilt from an empty build folder (same MD5), and its SPEF differs only in the
``*DATE`` line, so the ECO's inputs are those of run 20's base.

Why the port cells move
-----------------------

The trial on run 18's base (``runs/run19.rst``) met every port group against the revised budgets but
failed sign-off's capacitance limit at one AXI output buffer, ``output40324/X``, 634 fF against 600 fF
at slow. Reading its routing:

- ``output40324`` is the 1x port buffer of ``axi_araddr[23]``, which the base placed beside its pin on
  the north edge, at (2,505, 1,916) um. The trial moved the pin to (2,930, 1,560) um and left the buffer
  where it was, like every other port buffer, hold delay and tie cell of the AXI ports.
- Its routed net ran north to the die edge, 850 um west along Metal3 above the window macros, down the
  column gap at x = 1,655 um, back east through the band between the macro rows, and down to the pin:
  2,566 um of wire for a half-perimeter of 782 um.
- A probe of ``final.odb`` (``scripts/route_detours.py``, a reading aid) listed every net over 300 um routed at 1.8 times its half-perimeter or more.
  Run 19's base has 85, nearly all inside the logic (the window addresses round the macros, known), 6 of
  them named after AXI ports. The trial has 109, 21 of them named after AXI ports, the worst at 2.8 to
  3.4 times (2.4 to 2.7 mm each). The same probe summed the wire of the 389 AXI port nets that the
  logic reads: 263 mm in the trial, longest 2,672 um (``axi_awlen[4]``), against 33 mm in the base,
  longest 393 um.
- The cause is the corner between the window macros and the east edge (x 2,470 to 2,930 um, y 1,450 to
  1,950 um), through which every AXI port net ran from the north edge to the east edge. A global-route
  probe on the trial's pin database (load ``1_pins.odb``, the ECO's pin shift, incremental global route
  of the 394 AXI nets, guides measured against each net's half-perimeter) gave the AXI nets 430 mm of
  guides for 213 mm of half-perimeter (ratio 2.02) and ended with congestion (GRT-0115). Lower layer
  adjustments (Metal2 0.5, Metal3 0.2, Metal4 and Metal5 0.05) gave 442 mm: more capacity did not help.
- With each port's chain of buffer, hold delay and tie cells moved beside its new pin and legalized with
  every other cell held, the same probe gave the AXI nets 34 mm of guides and the chains' inner nets
  215 mm, with no congestion.

``eco/eco.tcl`` (commit 8b45d74) therefore follows each AXI port's chain from the pin up to the first
cell or net with more than one load, moves the chain beside the pin and legalizes it, before the
parasitics are estimated and the repair runs. The final extraction's slew, capacitance and fanout
violators are written to ``eco_electrical.rpt``.

The run
-------

``ECO port cells moved 527, chains of length 0: 5, 1: 251, 2: 138, farthest 63.8 um from the east core
edge``: 251 ports have one cell (port buffer or tie cell), 138 inputs have a hold delay and an input
buffer, and 5 unread inputs have none.

==========================================  ==========  ===========  =========  ==========
Stage of the ECO (slack, ns, slow)          AXI in      AXI out      out_ready  level out
==========================================  ==========  ===========  =========  ==========
Base, its own extraction                    0.608       1.709        1.710      3.281
Port cells moved, port nets estimated       0.644       1.772        1.710      3.281
First repair                                0.619       1.744        1.710      3.281
First round routed and extracted            0.183       1.704        1.710      3.281
Second round (nothing to repair)            0.183       1.704        1.710      3.281
Final extraction                            0.183       1.704        1.710      3.281
Same groups at fast, final                  2.302       2.990        3.418      4.049
==========================================  ==========  ===========  =========  ==========

The worst AXI input is the ready path ``axi_wready`` to the hold enable of ``axi_wdata[6]``. The AXI
outputs, which missed by 0.803 ns after the trial's first round, now keep 1.704 ns.

- First round: ``repair_design`` found 1 capacitance violation and no slew violation and changed no
  cell; ``repair_timing`` found no setup violation and one hold endpoint under its 0.05 ns margin
  (+0.038 ns), and added nothing. No cell was added or resized.
  874 nets were rerouted (the 394 AXI port nets and the chains' inner nets) to no violation; 57 nets
  then broke the antenna rule, and one round of 65 diodes and routing left 2.
- Second round on the extraction: nothing to repair at the flow's setup margin of 0.1 ns, so 0 nets
  were rerouted. The antenna loop took the 2 nets to 1 and then to 0 (3 diodes).
- ``ECO cells added 68, resized 0, moved 527, removed 0, of 119036: 0.50% added, resized or moved;
  nets rerouted 874 and 0``. The 68 added cells are the antenna diodes.
- Flow's final extraction: setup +0.183 ns at slow and +2.302 ns at fast, hold +0.229 ns at slow and
  +0.038 ns at fast, no negative slack; 0 antenna nets; ``eco_electrical.rpt`` is empty, that is
  ``report_check_types -violators`` printed no slew, capacitance or fanout violator.
- The 389 AXI port nets carry 18 mm of wire (longest 87 um, ``axi_rdata[18]``), against 263 mm in the
  trial and 33 mm in the base; the long wire now runs inside the block, on the chains' inner nets. The block carries 5,718 mm of wire, against 5,642 mm in the base and
  5,871 mm in the trial. The probe finds 79 nets routed at 1.8 times their half-perimeter or more,
  none of them named after an AXI port.

The ECO took 2 hours 51 minutes at 4 threads beside run 20 (12 threads), GDS included: the first
round's detailed routing 18 minutes, its antenna round 25, and each antenna loop round about 15.

Sign-off
--------

The first full sign-off, ``signoff run signoff/helvetios_rq_eco.toml --record -j 4``, started at 23:42
beside run 20's sign-off, the base's release run and the hand-off views, and was killed by the kernel
for want of memory at about 00:12 (exit status 137; the sign-off process held 12 GB). It had passed 16
checks, slack and frozen among them, and left no report. It was started again at 00:46 with ``-j 6``
in the working tree at commit 29c3be1 (the ECO's files as at 8b45d74), with run 20's final database as
the frozen start, and ended at 01:55::

    SIGNOFF PASS helvetios_rq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote the revision's 16 figures to ``runs/signoff.csv``.

=====================  ============================================================================
Check                  Run 21
=====================  ============================================================================
frozen                 7 of 7: ports, logic, clock tree, outline, the other pins and their order
                       unchanged; 0 cells added, 0 resized, 527 moved, 1,099 nets rerouted (it does not
                       count the 68 antenna diodes that the ECO's own report counts)
goals                  ``eco_changed_cells_pct`` 0.4425 (at most 6), ``bench_mb_cycles`` 388, die area
                       5,772,100 um2
slack                  39 of 39: setup +0.080 ns at slow (``axi_wready`` to ``axi_wdata[6]``), +1.463
                       typical, +2.273 fast; hold +0.229 slow, +0.127 typical, +0.038 fast; AXI output
                       setup +1.807 ns at slow (``axi_bready``)
electrical             19 of 19: SRAM inputs worst 0.4687 ns at slow; no capacitance miss at any port
                       buffer
clocks                 clock pin slew 89.5 ps at typical; port registers within 0.265 ns of the mean
rtl, equiv             against the frozen RTL: pass
power, ir              120.21 mW (clock 38.30 mW); drop 0.095%
everything else        pass (lock, design, bench, coverage, mutants, gatesim, size, structure,
                       crossings, placement, macros, grid, antenna, parasitics, corners, sdc,
                       constrained, exceptions, routing, drc, lvs)
=====================  ============================================================================

Sign-off's setup at slow, +0.080 ns, is 0.103 ns below the flow's final figure on the same path
(+0.183 ns); the hand-off's own timing of the written SDC on the final SPEF gives +0.080 ns too. Both
take the input budget from the register nearest the mean clock arrival at the moment the SDC is read
(``at_mean_arrival``). The ECO session reads the SDC before any parasitics, and sign-off after its
extraction, so they choose different registers. ``scripts/port_reference.tcl`` on run 21's
``final.odb`` and ``final.spef`` (2 threads each, after run 21) showed it:

.. list-table::
   :header-rows: 1

   * - corners loaded
     - read first
     - reference register
     - its arrival at slow, against the register mean
     - ready path at slow
   * - slow and fast
     - SDC (as the flow)
     - ``divisor.non_intra_matrix[24]``
     - -0.0980 ns
     - +0.1825 ns
   * - slow and fast
     - extraction
     - ``drift_transform.result.entry[47]``
     - +0.0001 ns
     - +0.0795 ns
   * - slow
     - extraction (as sign-off)
     - ``drift_transform.row_pass.lane_product[9]``, sign-off's choice
     - +0.0000 ns
     - +0.0796 ns

The data path is the same in all three to 0.1 ps; the gap is the reference's 0.098 ns, late-derated by
1.05. The flow's port-path figures are therefore about 0.1 ns optimistic on inputs and pessimistic on
outputs at slow (+1.704 ns against sign-off's +1.807 ns on the AXI outputs), in the base's stages as in
the ECO. Reading the base's extraction ahead of the SDC in ``eco/eco.tcl`` would remove the gap; it was
not done, because it would rebuild and change the signed-off revision. The base shows no gap on its
worst path, which is internal.

The scan shift check (``scripts/check_scan_shift.py``) passed on run 21's final netlist with run 20's
chain report, 0 of 256 bits wrong on each of the eight chains. ``make handoff REVISION=helvetios_rq_eco
THREADS=2`` wrote all twelve views and its check passed (512 signal pins in the abstract, the same 514
in each of the four models; worst slack in its own timing, func slow: setup +0.080, hold +0.229).

What stays open
---------------

Nothing for the revision itself. Its release run (``--release`` in a clean clone of 20e7653) ended
SIGNOFF PASS with lock and record (``runs/release.rst``). The flow's own port-path figures stay 0.1 ns
off sign-off's, for the reason given above.
