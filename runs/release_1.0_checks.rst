Release 1.0 by check
====================

Release 1.0 is commit 4d26d37, tagged ``release-1.0``. Its RTL is frozen at 693d55a. Both revisions
were signed off from these runs:

- Run 18, a clean ``make signoff`` at dcdd232, failed only on 11 SRAM input slews (``runs/run18.rst``).
- Run 19 took run 18's routed database through the SRAM input buffers of a7e5373 and ended SIGNOFF PASS
  (``runs/run19.rst``).
- Run 20, a clean ``make signoff THREADS=12`` at e827e8b from an empty build folder, ended SIGNOFF PASS
  with every project check. Its databases equal those of runs 18 and 19 byte for byte at every stage,
  so run 20's figures are run 19's (``runs/run20.rst``).
- Run 21, the late I/O change at 8b45d74 on run 20's final database, ended SIGNOFF PASS with sign-off
  in the working tree at 29c3be1 (``runs/run21.rst``, ``runs/late_io_change.rst``).
- The release runs of both revisions on clean clones of 4d26d37 ended SIGNOFF PASS with lock and record,
  the base with 30 checks passed and the ECO revision with 31 (``runs/release.rst``).

The commits after 4d26d37 up to the release 1.1 specification changed only the README and the notes in
``runs/``.

Checks
------

The base was judged by ``signoff run signoff/helvetios_rq.toml -j 8 --record``, which ``make signoff``
ran in run 20, and the ECO revision by ``signoff run signoff/helvetios_rq_eco.toml --record`` on run 21's
database with run 20's as the frozen start.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Base, run 20 (e827e8b)
     - ECO revision, run 21 (8b45d74)
   * - function
     - design, bench, coverage, mutants, gatesim
     - pass, gatesim 24 of 24
     - pass, gatesim 24 of 24 on run 21's netlist
   * - project
     - goals
     - pass, ``bench_mb_cycles`` 388, die area 5,772,100 um2
     - pass, and ``eco_changed_cells_pct`` 0.44 (at most 6)
   * - project
     - lock
     - not applicable in the build's clone, which has no locked limits beside it; pass, 2 of 2, in the
       release run
     - pass in sign-off and in the release runs
   * - logic
     - size, equiv, rtl, structure, crossings
     - pass, rtl 6 of 6
     - pass, rtl and equiv against the frozen RTL
   * - logic
     - frozen
     - not applicable
     - pass, 7 of 7 (0 added, 0 resized, 527 moved, 1,099 nets rerouted)
   * - timing
     - slack
     - pass, 39 of 39 (setup +0.191 ns slow, +2.508 typical, +3.213 fast; hold +0.229 slow, +0.127
       typical, +0.038 fast)
     - pass, 39 of 39 (setup +0.080 ns slow, +1.463 typical, +2.273 fast; hold as the base)
   * - timing
     - electrical
     - pass, 19 of 19, SRAM inputs worst 0.469 ns at slow (limit 0.5952)
     - pass, 19 of 19, the same
   * - timing
     - clocks
     - pass, clock pin slew 89.5 ps at typical, port registers within 0.264 ns of the mean
     - pass, 89.5 ps, within 0.265 ns
   * - timing
     - corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass
   * - layout
     - placement, macros, grid, routing, power, ir, antenna
     - pass, 0 router violations, 0 antenna nets
     - pass
   * - decks
     - lvs
     - pass, 12 of 12
     - pass
   * - decks
     - drc (the kit's main rules)
     - pass, 3 of 3, no marker
     - pass

The project's own checks all passed in run 20: the read-to-port count of 14, IEEE 1180 on the model and
on the RTL, the four-state reset simulation, the scan shift through all eight chains of the final
netlist and the floorplan check. The ECO revision's scan shift passed on run 21's netlist with run 20's
chain report. ``signoff/pending`` was empty at the release.

Pictures
--------

``doc/images/placed.png`` (``make image``, committed at cfce266) shows run 18's detailed placement,
which runs 19 and 20 share byte for byte. ``doc/images/routed.png`` (``make image_routed``) is the final
database of run 19, which run 20 rebuilt byte for byte. ``doc/images/routed_eco.png`` (``make
image_eco``) is run 21's ECO revision, with the AXI pins on the east edge.
