Release runs
============

A release run is ``signoff run CONFIG --release``: every check, with nothing allowed to stay open, and
the figures compared with ``runs/signoff.csv``. It cannot write the record, so each revision's record
comes from a full run of its own before it.

Release 1.1: runs 29 and 30
---------------------------

Both release runs read the build folder of runs 29 and 30 (``runs/run29.rst``, ``runs/run30.rst``),
each in a clean clone beside the working tree, under the project's parent folder so that ``lock``
compares the locked limits.

- Base: ``signoff run signoff/helvetios_rq.toml --release -j 5 --out build/signoff/release_helvetios_rq``
  at commit 03cc4d2, from 00:35 to 01:43 on 25 December, beside run 30's ECO stage and sign-off. It
  ended::

      SIGNOFF PASS helvetios_rq: 30 passed; not applicable: frozen, rebuilt, levels, faults

  ``lock`` passed 2 of 2 and ``record`` 21 of 21, every recorded figure within its bound of run 29's
  (setup +0.1226 ns at slow, hold +0.0630 ns at fast, power 123.16 mW, ``bench_mb_cycles`` 390). The
  tool's notes are those listed for release 1.0 below, with three mutant survivors (23, 99 and 101).
  The commits after 03cc4d2 change no file that the base's stages or its sign-off read but
  ``runs/signoff.csv``, whose base rows they leave as they are, and the Makefile, ``flow/flow.mk`` and
  ``scripts/check_failures.py``, where only the stamp of the ECO's pin step, a stamp's handling of a
  missing input and the picture targets changed.
- ECO revision: ``signoff run signoff/helvetios_rq_eco.toml --release -j 8 --out
  build/signoff/release_helvetios_rq_eco`` at commit 1f6a7ee, from 02:10 to 02:56, beside a CI run and
  the project's ECO check cases. It ended::

      SIGNOFF PASS helvetios_rq_eco: 31 passed; not applicable: rebuilt, levels, faults

  ``lock`` passed 1 of 1 and ``record`` 22 of 22, every recorded figure within its bound of run 30's
  (setup +0.1226 ns at slow, hold +0.0630 ns at fast, power 123.23 mW, ``eco_changed_cells_pct``
  0.4544). ``frozen`` passed 7 of 7 against run 29's final database, ``rtl`` 6 of 6 against the RTL,
  and the goals 3 of 3. The tool's notes are those of the base, with the same three survivors.
- Base again, on the ECO revision's commit: ``signoff run signoff/helvetios_rq.toml --release -j 8 --out
  build/signoff/release11_helvetios_rq`` at commit 1f6a7ee, from 03:05 to 03:51, alone but for reading
  sessions. It ended as at 03cc4d2::

      SIGNOFF PASS helvetios_rq: 30 passed; not applicable: frozen, rebuilt, levels, faults

  with ``lock`` 2 of 2 and ``record`` 21 of 21.

So both release runs passed on one commit, 1f6a7ee, which is release 1.1. The commits after it change
the Makefile's pin stamp and picture targets, a stamp's handling of a missing input, a case of
``scripts/check_failures.py``, and the notes; no file that ``signoff`` reads.

Release 1.0, base ``helvetios_rq``
----------------------------------

``signoff run signoff/helvetios_rq.toml --release -j 4 --out build/signoff/release_helvetios_rq`` ran in
the working tree at commit d9a8f52, with no uncommitted change, on the build folder of run 20
(``runs/run20.rst``), from 23:41 to 01:11. It ran beside run 20's own sign-off, the ECO revision's
sign-off and the hand-off views, which is why it took 90 minutes. It ended::

    SIGNOFF PASS helvetios_rq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Here the locked limits lie beside the working tree, so ``lock`` passed (the locked file unchanged and
included), and ``record`` passed with every one of the 15 recorded figures measured within its bound
(run 20's figures equal run 19's, which the file holds). Every other check passed as in run 20: setup
+0.191 ns at slow, hold +0.038 ns at fast, AXI output setup +2.611 ns, and the rest. The commits after
d9a8f52 change no file that the base's stages or its sign-off read except ``runs/signoff.csv``, whose
base rows they leave as they are.

Release 1.0, ECO revision ``helvetios_rq_eco``
----------------------------------------------

``signoff run signoff/helvetios_rq_eco.toml --release -j 6 --out build/signoff/release_helvetios_rq_eco``
ran in a fresh clone of commit 20e7653 beside the working tree, with no uncommitted change, on the
build folders of runs 20 and 21 (``runs/run21.rst``), from 02:24 to 03:20 (56 minutes, alone on the
machine but for short reading sessions of two threads). It ended::

    SIGNOFF PASS helvetios_rq_eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` passed (the locked file unchanged and included) and ``record`` passed, 18 of 18, with every
one of the revision's 16 recorded figures within its bound (the figures equal run 21's full sign-off:
setup +0.0796 ns at slow, hold +0.0376 ns at fast, power 120.21 mW, ``eco_changed_cells_pct``
0.4425). ``frozen`` passed 7 of 7 against run 20's final database, ``rtl`` and ``equiv`` against the
frozen RTL, and the goal of at most 6% of instances changed. The tool's own notes, given here as it
printed them: the kit's extra DRC rules were not run, since the release is over 10,000 cells, DRC
density was not checked, the three SRAM macros are black boxes to DRC and LVS, equivalence and the
RTL comparison hold ``scan_en`` at 0 and leave the scan outputs out, power takes its activity from a
run without cell delays (glitch power left out), and three mutants survive (22, 98 and 100, listed in
the README).

An earlier start in a clone outside the project's parent folder found no locked limits beside it
(``lock`` not applicable) and was stopped after its first checks; the run above replaced it. An
attempt at 23:41 the evening before ended at once with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, since the revision had no record then.

Release 1.0: both revisions at 4d26d37
--------------------------------------

Release 1.0 is commit 4d26d37. Both release runs were made again on that one commit, each in a fresh
clone of it beside the working tree with no uncommitted change, on the build folders of runs 20 and 21:

- ``signoff run signoff/helvetios_rq_eco.toml --release -j 6 --out build/signoff/release10_helvetios_rq_eco``,
  03:20 to 04:20, ended ``SIGNOFF PASS helvetios_rq_eco: 31 passed; not applicable: rebuilt, levels,
  faults``, with ``lock`` 1 of 1 and ``record`` 18 of 18 (setup +0.0796 ns, hold +0.0376 ns, power
  120.21 mW, ``eco_changed_cells_pct`` 0.4425, as above).
- ``signoff run signoff/helvetios_rq.toml --release -j 8 --out build/signoff/release10_helvetios_rq``,
  04:20 to 05:01, ended ``SIGNOFF PASS helvetios_rq: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, with ``lock`` 2 of 2 and ``record`` 17 of 17 (setup +0.1909 ns, hold +0.0376 ns, power
  120.13 mW).

The base's run was first started beside the ECO revision's at 03:20. At 04:01 the two runs' DRC and
LVS processes held 41 of the machine's 47 GB, so the base's run was stopped (exit status 143, every
check up to ``macros`` passed by then) and started again once the ECO revision's had ended; the run
above is that second one.

The commits after 4d26d37 change only the README and the notes in ``runs/``; no file that a stage,
``make`` or ``signoff`` reads.

Every project check seen to fail
--------------------------------

Each check that the project writes has been seen to fail on a bad input, as recorded in
``runs/check_failures.rst`` (``make check_failures``; the last full run was on run 13's databases, and the
cases changed since then were run again on their own, as that note says).
