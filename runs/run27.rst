Run 27: both release 1.1 revisions rebuilt with the raised clock pin floor
==========================================================================

Later on 23 December the build folder was empty again, and every database was gone. Run 27 is ``make final THREADS=10`` from an empty build folder with the files of e354a1c, then ``make signoff
THREADS=10``, and the late I/O change on its final database. The only change to a stage input since
run 26 is the floor of the clock pin count guard in ``flow/clock_slew.tcl``, which the global route,
detailed route, ECO and final stages read: it was 17,000, set for release 1.0's 17,162 registers, and
is now 18,300, below release 1.1's 18,429 register and macro clock pins (18,244 chained registers, 177
spare flops, 8 macros). The guard only stops a stage, so every figure should be run 26's again.

Stages
------

The stages ran from 20:10 to 22:00. A clean clone's CI run took a share of the cores from 20:38 to
20:56, during detailed routing.

=======================  ===================  ================================================
Stage                    Time                 Figures (slow corner unless named)
=======================  ===================  ================================================
synthesis                20:10 to 20:12       91,235 logic cells (193,642 in all)
floorplan, scan, grid    20:12
global placement         20:12 to 20:19
scan chains, spares      20:19                177 spare groups, 1,239 cells, 18,627 um2
detailed placement       20:19 to 20:21       setup -0.314 ns (ideal clocks)
clock tree               20:21 to 20:27       setup -0.354 ns, TNS -1.602 ns; hold +0.080 ns fast
global route             20:27 to 20:37       setup +0.147 ns, hold +0.027 ns fast; 18,429 clock
                                              pins, over 160 ps: 2 before, 0 after
detailed route           20:37 to 21:21       setup -0.033 ns, hold +0.040 ns fast; 0 DRC
ECO round 1              21:21 to 21:38       19 cells added, 1 resized, 47 moved
ECO round 2              21:38 to 21:54       1 cell added, 1 moved
final, GDS               21:54 to 22:00       setup +0.287 ns, hold +0.052 ns fast; SRAM input
                                              slew worst 0.466 ns; clock pin slew worst 154.4 ps
=======================  ===================  ================================================

Every figure in the table is the one that run 26 gave at the same stage (``runs/run26.rst``). The guard
counted 18,429 clock pins in each stage that reads it, and passed.

Sign-off
--------

``make signoff THREADS=10`` ran ``signoff run signoff/helvetios_rq.toml -j 8 --record`` beside ``make
own_checks`` from 22:05 to 22:38 (33 minutes, beside the ECO revision's build). It ended::

    SIGNOFF OPEN helvetios_rq (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

The bench passed 16 of 16 items, gate-level simulation 24 of 24, and ``bench_mb_cycles`` was 388 for
each of I, P and B pictures. Every figure that it writes to ``runs/signoff.csv`` came out as run 26's,
so the file did not change. The RTL comparison failed with the same 332 registers under its pending
row. The project's own checks passed: latency 14 cycles, IEEE 1180 on the model and the RTL, the
four-state reset check, the bench on the synthesized netlist (workload 56,318 cycles,
``matrix_programs`` 101,244), the scan shift on the final netlist (8 chains, 0 of 256 bits wrong in
each) and the floorplan check (54.8%).

The RTL comparison alone
------------------------

Before the rest of the run, the comparison ran alone a fifth time with sign-off 1.6d, on this run's
floorplan database and synthesized netlist (``signoff run --only rtl`` with its own ``--out``, in a
clone whose configuration names the floorplan database), from 20:14 to 20:22 (480 s). It failed as
before: 332 of 18,910 registers, and the same 54 netlist registers without a partner,
``drift_transform.column_pass.operands[0][18]`` and on.

Hand-off views
--------------

``make handoff`` ran on this run's base from 22:39 to 22:46 and wrote every view. Its check passed (514
pins in each model, the same as the abstract), and its timing sessions gave run 26's slacks: ``func``
slow +0.287 and +0.212 ns, ``func`` fast +3.237 and +0.052 ns, ``shift`` slow +19.007 and +0.212 ns,
``shift`` fast +20.695 and +0.052 ns (setup, hold). Each model is written in a session with one corner
loaded. The fast ``func`` model gives ``axi_bready`` a clock-to-output rise of 1.664 ns at its first
table point, where the slow one gives 4.336 ns, so the fast view carries the fast corner's delays.
``make handoff REVISION=helvetios_rq_eco`` ran on the ECO revision from 23:34 to 23:43, beside its
sign-off, wrote every view and passed its check, with run 26's slacks: ``func`` slow +0.143 and
+0.212 ns, ``func`` fast +2.369 and +0.052 ns, and the ``shift`` figures of the base.

The late I/O change
-------------------

``make eco_io THREADS=6 -o build/helvetios_rq/final.odb`` ran on this run's final database from 22:05
to 23:33, beside the base's sign-off, its hand-off views and ``make check_failures``, with run 26's
outcome line for line: 394 AXI pins moved to the east edge, 869 nets rerouted in the first round and 2
in the second, 0 antenna nets, and ``ECO cells added 51, resized 1, moved 522, removed 0, of 115818:
0.49% added, resized or moved``.

``signoff run signoff/helvetios_rq_eco.toml -j 8 --record`` then ran from 23:33 to 00:08 (2,078 s,
beside ``make check_failures``) with this run's final database as the frozen start, and ended::

    SIGNOFF OPEN helvetios_rq_eco (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record

``frozen`` passed 7 of 7 (0 cells added, 1 resized, 522 moved, 1,004 nets rerouted,
``eco_changed_cells_pct`` 0.4514), and every figure that it writes to ``runs/signoff.csv`` (setup
+0.143 ns at slow, hold +0.052 ns at fast, 115.37 mW among them) came out as run 26's, so the file did
not change. The RTL comparison failed with the same 332 registers under its pending row.

The project's checks on bad inputs
----------------------------------

``make check_failures`` ran whole on this run's databases twice (``runs/check_failures.rst``). The
first run, from 22:47 to 23:20 with the scripts of e354a1c, ended with 68 of 70 cases failing as they
should. ``clock_pin_count`` now stopped the guard (``clock_pin_slews: only 18029 clock pins found``),
but the case's expected message still named counts below 17,000, so it counted as a miss. With that
pattern widened to any count, the second whole run, from 23:33 to 00:07, ended with 69 of 70. Only
``clock_pin_slew`` misses, as in run 26.

What the run did not change
---------------------------

The RTL comparison is still open under its 'tool:' row, so neither revision is signed off and no
release run was made.
