Run 29: the B-throughput repair rebuilt by make signoff, and the base signed off
================================================================================

Run 29 is ``make -j2 signoff THREADS=10`` on a clean clone of beed367 with an empty build folder. It
rebuilt the base from the mended RTL with the same floorplan scripts and signed it off with
``--record`` beside its own checks, while it built the late I/O change on that base.

Why
---

Three faults of release 1.1 were mended:

- B frame pictures with field motion took more than 400 cycles a macroblock. ``window_fill`` wrote
  every 128-bit read beat as two 64-bit halves through one write register, and a half waited while
  compensation read its macro. With one luma macro for each parity, field motion read one macro in
  four cycles of six, so in rows with full-height windows the fill fell behind and compensation waited
  for its window. The ``workload`` case had only pictures of 22 x 2 macroblocks, where every fetch is
  clipped, so it never saw this.
- A malformed picture header in place of an expected word was counted twice in ``FORMAT_ERRORS``:
  once by the state that met it, which left it in the queue, and again by the drop state.
- ``make signoff`` built and signed off only the base.

The bench first
---------------

The bench and model changes went in first (b064afe) and were run on the RTL of c856edb with
``signoff run signoff/helvetios_rq.toml --only lock,design,bench``. The bench failed 2 of 16 runs:

=========================================================  ===============  ===============
Run                                                        Before the fix   After (fa158e6)
=========================================================  ===============  ===============
``workload``, inner rows 1 to 4 of the 22 x 6 B picture    426.1 cycles     389.1 cycles
``workload``, whole 22 x 6 B picture                       415 cycles       389 cycles
``workload``, I and P pictures of 22 x 2                   388 cycles       388 cycles
``format_error``, ``FORMAT_ERRORS`` read                   29, expected 24  24
=========================================================  ===============  ===============

``workload`` runs its tall picture at 30 cycles from the AR handshake to the first R beat and 10
cycles from the last W beat to the write response, the figures that the plan now states for the
budget. Each of the five places of a malformed header in ``format_error`` also failed alone in a
scratch case (2 counted, 1 expected). After the fix, ``--only lock,design,bench,coverage,mutants``
passed with 3 mutant survivors.

The repair
----------

The two luma macros of a window now share every line. The half ``h`` of a line of parity ``p`` lies
in macro ``p xor h`` at the line's address with ``p`` as its low bit. The fill's register holds the
whole beat, and a luma beat's halves go to both macros in one cycle when neither is read. The four
reads of a compensation row alternate between the macros, so a pending half finds its macro free
within a cycle. Compensation reports the halves written (``window_write_done``) in place of the
old ready. Synthesis counts 91,484 logic cells, 249 more than release 1.1's 91,235.

The RTL comparison
------------------

Run alone on run 29's synthesized netlist and floorplan database (18:23 to 18:35), sign-off's RTL
comparison passed 6 of 6 items in 739 s and noted that nothing failed under the pending row
``helvetios_rq*:rtl:registers``, which release 1.1 had failed with 332 transform registers
(``runs/run24.rst``). The row was removed (beed367). The transforms' RTL did not change, and what
changed the comparison's pairing was not traced.

Stages
------

``make -j2 signoff THREADS=10`` started at 18:48 on the clean clone. A clean clone's CI run took a share
of the cores from 18:55 to 19:17, during placement and the clock tree.

=======================  ===========  ==================================================
Stage                    Ended        Result
=======================  ===========  ==================================================
synthesis                18:52        91,484 logic cells (buffers and ties aside)
detailed placement       19:09        setup -1.104 ns (ideal clocks, ``scan_en`` paths)
clock tree               19:20        setup +0.079 ns, hold +0.079 ns at fast
global route             19:36        setup +0.095 ns, hold +0.073 ns; 18,501 clock
                                      pins, 5 over 160 ps before repair, 0 after
detailed route           20:35        0 violations; setup -0.113 ns extracted
ECO round 1              21:21        28 cells added, 1 resized, 68 moved
ECO round 2              21:53        3 added, 12 moved; setup +0.123 ns, hold +0.063
                                      ns; SRAM input slew 0.476 ns, clock pin slew
                                      137.8 ps
final and GDS            22:02
=======================  ===========  ==================================================

The databases up to the clock tree are identical byte for byte to those of a first start of the same
RTL in the working tree (stopped at global route), so the flow repeats at ten threads.

The flow's worst setup path after the ECO rounds runs from ``buffer_read_slot_next`` to
``drift_read_data[9]``: the read select of the drift store fans out through five placement buffers
(2.7 ns) and the capture clock comes 0.34 ns before the launch clock. This logic did not change, so
the margin against release 1.1's +0.287 ns is lost to placement, which moved with the new window fill.

Sign-off of the base
--------------------

``signoff run signoff/helvetios_rq.toml -j 8 --record`` ran from 22:05 to 22:55 beside ``make -k
own_checks`` and the ECO revision's build, and ended::

    SIGNOFF PASS helvetios_rq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The RTL comparison passed 6 of 6 items, the bench 16 of 16 and gate-level simulation 24 of 24.
Coverage passed with 28 of 1,373 points left out, and mutants passed with 3 survivors. Figures written
to ``runs/signoff.csv``:

=====================  ===============  ===============
Figure                 Release 1.1      Run 29
=====================  ===============  ===============
setup slack, slow      +0.287 ns        +0.123 ns
hold slack, fast       +0.052 ns        +0.063 ns
bench_mb_cycles        388              390
power                  115.30 mW        123.16 mW
cell area              2.101 mm2        2.112 mm2
wire length            6.04 m           6.22 m
=====================  ===============  ===============

Power rose with the workload, whose 22 x 6 B picture adds bidirectional field-motion macroblocks, and
was not compared on the earlier workload. The static IR drop on ``VDD`` was 0.08%. The project's own
checks passed: latency 14 cycles, IEEE 1180 on the model and the RTL, the four-state reset check, the
bench on the synthesized netlist (workload 108,351 cycles, ``matrix_programs`` 77,403), the floorplan
check (55.0%, 18,316 scan flops on eight chains, 177 spare groups) and the scan shift on the final
netlist (0 of 256 bits wrong on each chain). The make target printed ``signoff: helvetios_rq signed
off``.

Not finished here
-----------------

The ECO revision was still building (``eco/eco.tcl``) when these results were committed, so its
sign-off, its ``frozen`` comparison with this base, its own checks and the hand-off views of both
revisions were not run. ``runs/signoff.csv`` holds the base's figures of run 29 and still the ECO rows
of run 25. The setup margin of the base is below release 1.1's, for the cause given above.
