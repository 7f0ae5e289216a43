Run 26: both release 1.1 revisions rebuilt from an empty build folder
=====================================================================

On 23 December the build machine was replaced, and every database was gone. Run 26 is ``make final
THREADS=10`` at commit 5bf10a6 from an empty build folder, then ``make signoff THREADS=10``, and the
late I/O change on its final database. The committed files of the stages are those of runs 23 to 25,
so the run shows whether ``make`` gives the
same databases again from the committed files alone, on another machine of the same kind.

=======================  ===================  ================================================
Stage                    Time                 Figures (slow corner unless named)
=======================  ===================  ================================================
synthesis                15:16 to 15:17       91,235 logic cells (193,642 in all)
floorplan, scan, grid    15:17 to 15:18
global placement         15:18 to 15:24
scan chains, spares      15:24                177 spare groups, 1,239 cells, 18,627 um2
detailed placement       15:24 to 15:26       setup -0.314 ns (ideal clocks)
clock tree               15:26 to 15:31       setup -0.354 ns, TNS -1.602 ns; hold +0.080 ns fast
global route             15:31 to 15:39       setup +0.147 ns, hold +0.027 ns fast; clock pins
                                              over 160 ps: 2 before, 0 after
detailed route           15:39 to 16:10       setup -0.033 ns, hold +0.040 ns fast; 0 DRC
ECO round 1              16:10 to 16:24       2 SRAM input buffers, 8 SRAM read data buffers;
                                              19 cells added, 1 resized, 47 moved, 106 nets
                                              rerouted
ECO round 2              16:24 to 16:36       1 read data buffer (``A_DOUT[3]`` of the backward
                                              chroma macro, 58.93 fF); 1 cell added, 1 moved,
                                              3 nets rerouted
final, GDS               16:36 to 16:41       setup +0.287 ns, hold +0.052 ns fast; SRAM input
                                              slew worst 0.466 ns; clock pin slew worst 154.4 ps
=======================  ===================  ================================================

Every figure in the table is the one that runs 23 and 24 gave at the same stage
(``runs/run23.rst``, ``runs/run24.rst``). No checksum of run 24's files was kept, so the sign-off
below is what compares the two runs beyond these figures. From global placement to the GDS run 26 took 1 hour 23 minutes, where the same stages took 2
hours 54 minutes in runs 23 and 24 (global placement to detailed routing in run 23, the ECO rounds and
the GDS in run 24) on the machine before.

Sign-off
--------

``make signoff THREADS=10`` ran ``signoff run signoff/helvetios_rq.toml -j 8 --record`` beside ``make
own_checks``, from 16:45 to 17:09 (24 minutes, where run 24's took 58), while the ECO revision was
being built. It ended::

    SIGNOFF OPEN helvetios_rq (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

The bench passed 16 of 16 items, gate-level simulation 24 of 24, coverage 100% of lines and branches,
the mutants 29 of 30 and 17 of 20, and ``bench_mb_cycles`` was 388 for each of I, P and B pictures.
Every one of the 18 figures that it writes to ``runs/signoff.csv`` (setup +0.287 ns at slow, hold
+0.052 ns at fast, 91,227 logic cells, 115.30 mW, 0.056% IR drop among them) came out as run 24's, so
the file did not change. The RTL comparison failed with the same 332 registers under its pending row.
The project's own checks passed: latency 14 cycles, IEEE 1180 on the model and the RTL, the four-state
reset check, the bench on the synthesized netlist (workload 56,318 cycles, ``matrix_programs``
101,244), the scan shift on the final netlist (8 chains, 0 of 256 bits wrong in each) and the
floorplan check (54.8%).

The late I/O change
-------------------

``make eco_io THREADS=6 -o build/helvetios_rq/final.odb`` ran on this run's final database from 16:45
to 17:45, beside the base's sign-off, with run 25's outcome line for line: 522 port cells moved, 869
nets rerouted in the first round and 2 in the second, 0 antenna nets, and ``ECO cells added 51,
resized 1, moved 522, removed 0, of 115818: 0.49% added, resized or moved``.

``signoff run signoff/helvetios_rq_eco.toml -j 8 --record`` then ran from 17:47 to 18:16 with this
run's final database as the frozen start, and ended::

    SIGNOFF OPEN helvetios_rq_eco (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record

``frozen`` passed 7 of 7 (0 cells added, 1 resized, 522 moved, 1,004 nets rerouted,
``eco_changed_cells_pct`` 0.4514), and every figure that it writes to ``runs/signoff.csv`` (setup
+0.143 ns at slow, hold +0.052 ns at fast, 115.37 mW among them) came out as run 25's, so the file did
not change. The RTL comparison failed with the same 332 registers under its pending row.

Hand-off views
--------------

``make handoff`` ran on this run's base from 17:30 to 17:37, and ``make handoff
REVISION=helvetios_rq_eco`` on the ECO revision from 17:47 to 17:54, beside its sign-off. Both wrote every view and passed
their own check (514 pins in each model, the same as the abstract). Their timing sessions gave, in ns:

=========================  =====================  =====================
Mode and corner            Base setup, hold       ECO setup, hold
=========================  =====================  =====================
``func``, slow             +0.287, +0.212         +0.143, +0.212
``func``, fast             +3.237, +0.052         +2.369, +0.052
``shift``, slow            +19.007, +0.212        +19.007, +0.212
``shift``, fast            +20.695, +0.052        +20.695, +0.052
=========================  =====================  =====================

These agree with the sign-off figures in ``doc/integration.rst`` to within 0.001 ns (sign-off gives
+3.238 and +19.006 where the flow's sessions give +3.237 and +19.007).
