Release runs
============

A release run is ``signoff run CONFIG --release``: every check, with nothing allowed to stay open, and
the figures compared with ``runs/signoff.csv``. It cannot write the record, so each revision's record
comes from a full run of its own before it.

Base, ``helvetios_rq``
----------------------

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

ECO revision, ``helvetios_rq_eco``
----------------------------------

Not run. The revision's full sign-off with ``--record`` (``runs/run21.rst``) ended SIGNOFF PASS and wrote
its 16 figures to ``runs/signoff.csv`` at 01:55; a release run compares with that record and so can only
follow it, and there was no time left for it in this working session. An earlier attempt at the full
sign-off, started beside the base's release run, run 20's sign-off and the hand-off views, was killed by
the kernel for want of memory (12 GB in the sign-off process, exit status 137) and left no report.

Every project check seen to fail
--------------------------------

Each check that the project writes has been seen to fail on a bad input, as recorded in
``runs/check_failures.rst`` (``make check_failures``; the last full run was on run 13's databases, and the
cases changed since then were run again on their own, as that note says).
