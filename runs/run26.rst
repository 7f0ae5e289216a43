Run 26: the release 1.1 base rebuilt from an empty build folder
===============================================================

On 23 December the build machine was replaced, and every database was gone. Run 26 is ``make final
THREADS=10`` at commit 5bf10a6 from an empty build folder, then ``make signoff THREADS=10``. The
committed files of the stages are those of runs 23 and 24, so the run shows whether ``make`` gives the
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

``make eco_io THREADS=6 -o build/helvetios_rq/final.odb`` started on this run's final database at
16:45, beside the base's sign-off. Its outcome is not recorded here yet.
