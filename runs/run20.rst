Run 20: clean make signoff at e827e8b
=====================================

Run 20 is ``make signoff THREADS=12`` in a fresh clone of commit e827e8b whose build folder was empty,
with an empty ``HOME``. Its flow scripts are those of a7e5373 (run 19): the commits between them change
only the README, the integration notes and the run records. It ran from 20:07 to 00:28 (4 hours 21 minutes), beside run
21 (the late I/O change at 4 threads, ``runs/run21.rst``), so its stages from detailed routing on took
longer than run 18's.

Stages
------

======================  ===============  =================================================================
Stage                   Time             Output against runs 18 and 19
======================  ===============  =================================================================
synthesis               20:07 to 20:10   same stamp
floorplan, scan, grid   20:10 to 20:11   ``2_floorplan.odb``, ``3_scan.odb``, ``4_grid.odb`` byte for byte
global placement        20:11 to 20:21   ``5_global_place.odb`` byte for byte
scan chains             20:21 to 20:22   ``5_1_scan_chains.odb`` byte for byte
detailed placement      20:22 to 20:25   ``6_detail_place.odb`` byte for byte
clock tree              20:26 to 20:34   ``7_cts.odb`` byte for byte
global route            20:36 to 20:52   ``8_global_route.odb`` byte for byte
detailed route          20:52 to 22:03   ``9_detail_route.odb`` byte for byte (71 minutes beside run 21)
ECO rounds              22:03 to 23:24   ``9_2_eco.odb`` byte for byte with run 19's
final, GDS              23:24 to 23:36   ``final.odb`` byte for byte with run 19's; the SPEFs differ only
                                         in their ``*DATE`` line
sign-off                23:36 to 00:28   SIGNOFF PASS, the same figures as run 19
======================  ===============  =================================================================

The databases were compared by MD5 with run 19's build folder, whose stages up to detailed routing are
run 18's. Run 18 ran from an empty build folder at dcdd232, and run 19 took its routed database through
the SRAM input buffers of a7e5373; run 20 has made the same database from nothing at the same scripts,
so run 19's figures are this run's.

Sign-off
--------

``signoff run signoff/helvetios_rq.toml -j 8 --record`` (52 minutes, DRC the longest at 56 minutes of
its own beside the others) ended::

    SIGNOFF PASS helvetios_rq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` as written by the run equals the committed one, run 19's, in every figure.

=====================  ============================================================================
Check                  Run 20
=====================  ============================================================================
slack                  39 of 39: setup +0.191 ns slow (``capture_macro[1]`` of lane 0's filter to
                       ``prepared_second[68]`` of lane 1's), +2.508 typical, hold +0.229 slow, +0.127
                       typical, +0.038 fast; AXI output setup +2.611 ns (``axi_bready``)
electrical             19 of 19: SRAM inputs worst 0.4687 ns at slow (``A_WEN`` of window macro 0 of
                       direction 0, limit 0.5952), fanout 8 of 8, capacitance 55 of 64 fF at
                       ``A_DOUT[2]``
clocks                 16 of 16: clock pin slew 89.5 ps at typical (limit 150), port registers within
                       0.264 ns of the mean at slow
power, ir              120.1 mW on the workload run; drop 0.095% (VSS) and 0.062% (VDD)
drc, lvs, routing      0 markers on the kit's main rules; 332,344 instances, 118,544 nets, 514 ports
                       compared; 0 opens, shorts or rule violations on 117,746 signal nets
goals                  ``bench_mb_cycles`` 388 (at most 400), die 5,772,100 um2 (at most 5,772,100)
lock                   not applicable in the clone, which has no locked limits beside it; the release
                       run in the working tree passed it (``runs/release.rst``)
everything else        pass (design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
                       crossings, placement, macros, grid, antenna, parasitics, corners, sdc,
                       constrained, exceptions)
=====================  ============================================================================

The project's checks ran beside it (``make own_checks``) and all passed: the bench, the 14-cycle
latency, IEEE 1180 on the model and on the RTL, the four-state reset check (27 port and reset cases),
the scan shift on the final netlist (8 chains, 0 of 256 bits wrong in each) and the floorplan check on
the detailed placement. ``make`` ended with status 0.

This closes the clean run that run 19 lacked: the signed-off database of runs 19 and 20 is made by
``make signoff`` from an empty build folder.
