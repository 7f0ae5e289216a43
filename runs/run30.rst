Run 30: the late I/O change on run 29's base, and both revisions signed off by make signoff
===========================================================================================

Run 30 is ``make -j2 signoff THREADS=10`` on a clean clone of commit 03cc4d2, started at 23:38 on 24
December. The clone is the one of run 29 (``runs/run29.rst``), brought from beed367 to 03cc4d2 with no
uncommitted change, so its build folder held run 29's stages. The commits between them change
``scripts/scan_trace.py``, which the floorplan check and the ECO revision's chain report read, and the
notes. Every stamp of the base matched its inputs, so make rebuilt nothing of the base: it signed off
the base again beside its own checks, and built the late I/O change on run 29's final database. Run 29
had stopped in the ECO stage's second round when its session ended, so that stage ran here from its
start. The ECO stage's stamp holds ``THREADS=10``, as the base's stages do.

The late I/O change
-------------------

The ECO stage (``eco/eco.tcl``) ran from 23:40 to 01:06, beside the base's sign-off and hand-off views
and the first half of the base's release run (``runs/release.rst``). Its log:

- ``ECO port cells moved 527, chains of length 0: 7, 1: 248, 2: 138, 3: 1, farthest 58.6 um from the
  east core edge``.
- First round: ``repair_design`` found 3 capacitance violations and changed no cell, and
  ``repair_timing`` found no setup or hold violation. 874 nets were rerouted, 48 then broke the antenna
  rule and 51 diodes cleared them.
- The first round's extraction put the AXI inputs at -0.296 ns at slow (``axi_awaddr[11]``, 27
  endpoints). The second round resized the input buffer ``input38147`` from ``sg13g2_buf_1`` to
  ``sg13g2_buf_2``, rerouted 2 nets and added 2 diodes.
- ``ECO cells added 53, resized 1, moved 527, removed 0, of 116156: 0.50% added, resized or moved;
  nets rerouted 874 and 2``. The 53 added cells are antenna diodes.

==========================================  ==========  ===========  ==================  ==========
Stage of the ECO (slack, ns, slow)          AXI in      AXI out      level output ready  level out
==========================================  ==========  ===========  ==================  ==========
Base, its own extraction                    0.255       1.739        1.194               3.695
Port cells moved, port nets estimated       0.341       1.801        1.194               3.695
First repair                                0.200       1.775        1.194               3.695
First round routed and extracted            -0.296      1.693        1.194               3.695
Second round repaired                       0.127       1.693        1.194               3.695
Final extraction                            0.202       1.693        1.194               3.695
Same groups at fast, final                  2.355       2.974        3.180               4.167
==========================================  ==========  ===========  ==================  ==========

The flow's final extraction gives setup +0.123 ns at slow and hold +0.063 ns at fast. The worst setup
path is the base's own, the drift store's read select (``buffer_read_slot_next`` to
``drift_read_data[9]``, ``runs/run29.rst``), which the ECO did not touch. The AXI ports' worst, +0.202
ns on ``axi_awaddr[11]``, is above release 1.1's first layout (+0.143 ns on the ready path in run 25).
GDS and the chain report followed at 01:10 (``CHAINS 18316 flops on chains of 2599 2599 2599 2599 2599
2599 2600 122``).

Sign-off
--------

The base's sign-off ran from 23:38 to about 00:30 and ended as in run 29::

    SIGNOFF PASS helvetios_rq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equalled run 29's, so ``runs/signoff.csv`` kept its base rows, and the own checks passed
again (latency 14 cycles, IEEE 1180 on the model and the RTL, the four-state reset check, the bench on
the synthesized netlist, the floorplan check and the scan shift, 0 of 256 bits wrong on each chain).

``signoff run signoff/helvetios_rq_eco.toml -j 8 --record`` ran from 01:11 to about 02:00, beside
``make -k own_checks_eco``, and ended::

    SIGNOFF PASS helvetios_rq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and make printed ``signoff: helvetios_rq signed off`` and ``signoff: helvetios_rq_eco signed off``.

=====================  ============================================================================
Check                  Run 30, ECO revision
=====================  ============================================================================
frozen                 7 of 7 against run 29's final database: ports, logic, clock tree, outline,
                       the other pins and their order unchanged
goals                  ``eco_changed_cells_pct`` 0.454 (at most 6), ``bench_mb_cycles`` 390, die area
                       5,772,100 um2
slack                  39 of 39: setup +0.123 ns at slow (the drift store's read select), +1.609 ns at
                       typical and +2.355 ns at fast (``axi_awready`` to ``axi_awaddr[10]``); hold
                       +0.211 ns at slow, +0.116 ns at typical, +0.063 ns at fast; AXI output setup
                       +1.693 ns at slow (``axi_bready``)
electrical             19 of 19: SRAM inputs worst 0.476 ns at slow, read data worst 56.2 fF
clocks                 16 of 16: clock pin slew 96.5 ps at typical, port registers within 0.346 ns of
                       the mean at slow
rtl                    6 of 6: 18,677 registers' next states proved equal to the RTL
equiv                  6 of 6 against the synthesized netlist
power, ir              123.23 mW (clock 38.89 mW); drop 0.087% on ``VSS``, 0.077% on ``VDD``
everything else        pass (lock, design, bench 16 of 16, coverage, mutants with 3 survivors,
                       gatesim 24 of 24, size, structure, crossings, placement, macros, grid, antenna,
                       parasitics, corners, sdc, constrained, exceptions, routing, drc, lvs)
=====================  ============================================================================

The own checks of the ECO revision passed: the floorplan check under the ECO's pin rule on its final
database (keep-out, 514 ports with AXI on the east edge, 8 macros, signal layers, 18,316 scan flops on
eight chains, 177 spare groups; utilization left out, since it is judged on the base's detailed
placement) and the scan shift on its final netlist with its own chain report, 0 of 256 bits wrong on
each of the eight chains.

Against release 1.1's first layout (run 25: setup +0.143 ns, hold +0.052 ns), the ECO revision's hold
is higher and its setup lower. The lower setup is the base's internal path above, which both revisions
share, and not a port path: the ECO revision's worst AXI port path is +0.202 ns.

Hand-off views and picture
--------------------------

``make handoff`` in the same clone (23:39 to 23:51) and ``make handoff REVISION=helvetios_rq_eco``
(01:17 to 01:30) wrote the twelve views of each revision, and each check passed: 512 signal pins and 227
supply pin shapes in the abstract, the same 514 pins in each of the four models. Their own timing on
the written SDCs gave the sign-off's worst slacks: base func slow setup +0.123, hold +0.211, fast setup
+3.139, hold +0.063; ECO func slow setup +0.123, hold +0.211, fast setup +2.355, hold +0.063; shift
+19.025 and +20.710 in both. The base's pins lie where they lay in runs 18 and 24.

``doc/images/routed_eco.png`` is the ECO revision's final database (``make image_eco``).

A mistake after sign-off
------------------------

The hand-off command line went on to ``make image_eco`` without ``THREADS=10``. The picture target then
depended on the ECO's final database and, through the stamps, on the base's stages, whose stamps hold
the thread count, so make began to rebuild the base from the clock tree at four threads (01:31). It was
stopped in detailed routing at about 02:10. It had overwritten ``7_cts.odb``, ``8_global_route.odb``
and the stamps of the clock tree, global route and detailed route in the clone's build folder. The
databases that sign-off and the release runs read (both revisions' ``final.odb``, ``final.gds`` and
SPEF, the base's ``synth.v``) were written before it and not touched. The picture was then made with
``-o`` on the ECO's final database, and the picture targets now take their database as it stands, as
``make handoff`` does.

A stamp that named the wrong file
---------------------------------

At the start make printed ``md5sum: build/helvetios_rq_eco/final.spef: No such file or directory``.
The late I/O change's pin stamp named the ECO revision's own extraction where the base's was meant,
since ``ECO_BASE`` follows ``RUN_DIR``, which that rule sets to the ECO folder, and a stamp went on past
a missing input. So the ECO's own checks, once the ECO's extraction existed, found the stamp changed and
made the pin step again (01:11). Its database came out the same, since the ECO stage's stamp, which
holds its checksum, did not change. The stamp now names the base's extraction, and a stamp with a
missing input stops make (``runs/check_failures.rst``, case ``stamp_missing_input``).

Release runs
------------

``signoff run --release`` of both revisions passed on run 29's and run 30's databases at commit 1f6a7ee,
which holds run 30's figures in ``runs/signoff.csv``, and the base's also at 03cc4d2
(``runs/release.rst``).
