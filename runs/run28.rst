Run 28: both release 1.1 revisions rebuilt with slews read after a full delay update
====================================================================================

Run 28 is ``make final THREADS=10`` on run 27's build folder with the files of cc522bf, then ``make
signoff THREADS=10``, and the late I/O change on its final database. The only change to a stage input
since run 27 is in the two lists that the flow's slew checks and repairs read: ``clock_pin_slews`` in
``flow/clock_slew.tcl`` and ``sram_input_slews`` in ``flow/sram_slew.tcl`` now invalidate every delay
and find them all again before reading the pins' slews.

Why
---

The ``clock_pin_slew`` case of ``make check_failures`` had missed in runs 26 and 27: it moves a register
1 mm from its leaf buffer after the placement estimate, estimates again and runs the global route
stage's check, which passed with a worst of 151.4 ps. With the scripts of c28b24f and run 27's clock
tree database, three sessions by hand took the case's steps up to the move and then read the moved
register's clock pin at the slow corner:

- read on its own, right after the estimate: 189.9 ps;
- read through ``clock_pin_slews``, which reads every register and macro clock pin: 46.8 ps, its slew
  before the move, and 46.8 ps again when read on its own after that list;
- read through ``clock_pin_slews`` after ``sta::delays_invalid`` and ``sta::find_delays``: 189.9 ps,
  with 8 pins over 160 ps.

So in OpenROAD 26Q2 a slew read pin by pin after a change in the same session can be the one from before
the change, depending on what was read first. The flow's checks and repairs read slews after repairs in
the same session (the ECO stage reads the SRAM inputs and the clock pins after its repairs), so both
lists now find every delay again first. ``sram_input_slews`` was changed by the same reasoning; no case
moves a cell next to an SRAM input, so no case shows a stale SRAM input slew.

With cc522bf, ``scripts/check_failures.py --only clock_pin_slew,clock_pin_slew_saved,clock_pin_count``
failed all three as they should (307 s): ``clock_pin_slew`` now stops with ``clock pins over 160.0 ps at
the slow corner after repair``, 8 pins over and the moved register first at 189.9 ps.

Stages
------

The change is read from the global route stage on, so ``make final THREADS=10`` started there. A clean
clone's CI run of cc522bf took a share of the cores from 01:01 to 01:17, during detailed routing.

=======================  ===================  ================================================
Stage                    Time                 Result against run 27
=======================  ===================  ================================================
global route             01:00 to 01:11       database identical byte for byte; the same
                                              reports (18,429 clock pins, over 160 ps: 2
                                              before the repair, 0 after)
detailed route           01:11 to 01:55       database identical byte for byte; the same
                                              timing and clock slew reports
ECO round 1              01:55 to 02:12       database identical byte for byte; 19 cells
                                              added, 1 resized, 47 moved; SRAM input slew
                                              worst 0.466 ns, clock pin slew worst 154.4 ps
ECO round 2              02:12 to 02:28       database identical byte for byte
final                    02:28 to 02:34       database identical byte for byte; the same
                                              timing, clock, slew and antenna reports
=======================  ===================  ================================================

The SPEF files differ from run 27's only in their header's date. The GDS stage's input, the final DEF,
had the same content, so the stage was not run again. The full delay update therefore changed no
decision of the flow's repairs and no figure of its checks in this design. In each stage the lists are
read after a fresh estimate or extraction and, in the global route stage, after full timing reports,
which may be why the stale read did not occur there; this was not traced further.

Sign-off
--------

``make signoff THREADS=10`` ran ``signoff run signoff/helvetios_rq.toml -j 8 --record`` beside ``make
own_checks`` from 02:37 to 03:10 (32 minutes, beside the ECO revision's build). It ended::

    SIGNOFF OPEN helvetios_rq (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

The bench passed 16 of 16 items, gate-level simulation 24 of 24, and ``bench_mb_cycles`` was 388 for
each of I, P and B pictures. Setup +0.287 ns at slow, hold +0.052 ns at fast and 115.30 mW came out as in
run 27, and every figure that it writes to ``runs/signoff.csv`` came out as before, so the file did not
change. The RTL comparison failed with the same 332 registers under its pending row. The project's own
checks passed: latency 14 cycles, IEEE 1180 on the model and the RTL, the four-state reset check, the
bench on the synthesized netlist (workload 56,318 cycles, ``matrix_programs`` 101,244), the scan shift
on the final netlist (8 chains, 0 of 256 bits wrong in each) and the floorplan check (54.8%).

The RTL comparison alone
------------------------

Before the rest of the run, the comparison ran alone a sixth time with sign-off 1.6d, on run 27's
floorplan database and synthesized netlist, which this run did not rebuild (``signoff run --only rtl``
with its own ``--out``, in a clone of c28b24f whose configuration names the floorplan database), from
00:47 to 00:57 on 24 December (576 s). It failed as before: 332 of 18,910 registers, and the same 54
netlist registers without a partner, ``drift_transform.column_pass.operands[0][18]`` and on.

Hand-off views
--------------

``make handoff`` ran on this run's base from 03:15 to 03:24 and wrote every view. Its check passed (514
pins in each model, the same as the abstract), and its mode sessions gave run 27's slacks: ``func`` slow
+0.287 and +0.212 ns, ``func`` fast +3.237 and +0.052 ns, ``shift`` slow +19.007 and +0.212 ns,
``shift`` fast +20.695 and +0.052 ns (setup, hold).

The project's checks on bad inputs
----------------------------------

``make check_failures`` ran whole on this run's databases with the scripts of cc522bf, from 03:15 to
03:47 (1,883 s), beside the ECO revision's build and the hand-off views: 70 of 70 cases failed as they
should (``runs/check_failures.rst``). ``clock_pin_slew``, the listed miss of runs 26 and 27, now stops
the global route stage's check with ``clock pins over 160.0 ps at the slow corner after repair``.

The late I/O change
-------------------

``make eco_io THREADS=6 -o build/helvetios_rq/final.odb`` ran on this run's final database from 02:38
to 04:02, beside the base's sign-off, its hand-off views and ``make check_failures``, with run 27's
outcome line for line: 394 AXI pins moved to the east edge, 869 nets rerouted in the first round and 2
in the second, 0 antenna nets, and ``ECO cells added 51, resized 1, moved 522, removed 0, of 115818:
0.49% added, resized or moved``. Its final database is identical to run 27's byte for byte.

``signoff run signoff/helvetios_rq_eco.toml -j 8 --record`` then ran from 04:05 to 04:34, beside the
ECO revision's hand-off views, with this run's final database as the frozen start, and ended::

    SIGNOFF OPEN helvetios_rq_eco (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record

``frozen`` passed 7 of 7 (``eco_changed_cells_pct`` 0.4514), and every figure that it writes to
``runs/signoff.csv`` (setup +0.143 ns at slow, hold +0.052 ns at fast, 115.37 mW among them) came out as
run 27's, so the file did not change. The RTL comparison failed with the same 332 registers under its
pending row.

``make handoff REVISION=helvetios_rq_eco`` ran from 04:05 to 04:12, wrote every view and passed its
check, with run 27's slacks: ``func`` slow +0.143 and +0.212 ns, ``func`` fast +2.369 and +0.052 ns,
and the ``shift`` figures of the base.

What the run did not change
---------------------------

No figure of either revision changed, so the README's tables keep the runs that gave them first. The
RTL comparison is still open under its 'tool:' row, so neither revision is signed off and no release
run was made.
