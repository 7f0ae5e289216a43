Run 24: release 1.1 base with read data buffers
===============================================

Run 24 is ``make final THREADS=10`` at commit 7623f27 on run 23's build folder, then ``make signoff
THREADS=10``. The stamps of synthesis through detailed routing matched run 23's, so make took those
databases on and ran from the ECO stage, which commit 620aa28 changed.

=======================  ===================  ================================================
Stage                    Time                 Figures (slow corner unless named)
=======================  ===================  ================================================
ECO round 1              01:34 to 02:03       2 SRAM input buffers, 8 SRAM read data buffers
                                              (58.0 to 64.06 fF each, then 4.45 fF); 19 cells
                                              added, 1 resized, 47 moved, 106 nets rerouted
ECO round 2              02:03 to 02:29       1 read data buffer (``A_DOUT[3]`` of the backward
                                              chroma macro, at 58.93 fF after round 1's reroute);
                                              1 cell added, 1 moved, 3 nets rerouted
final, GDS               02:29 to 02:39       setup +0.287 ns, hold +0.052 ns fast; SRAM input
                                              slew worst 0.466 ns; clock pin slew worst 154.4 ps
=======================  ===================  ================================================

Sign-off
--------

``make signoff`` ran ``signoff run signoff/helvetios_rq.toml -j 8 --record`` beside ``make
own_checks`` from 02:39 to 03:37. It ended::

    SIGNOFF FAIL helvetios_rq (not signed off): 28 passed; failed: rtl; not applicable: frozen,
    rebuilt, levels, faults, record

=====================  ============================================================================
Check                  Run 24
=====================  ============================================================================
slack                  39 of 39: setup +0.287 ns slow, +2.582 typical, +3.238 fast; hold +0.212 slow,
                       +0.116 typical, +0.052 fast (+0.0515 in shift mode)
electrical             19 of 19, the read data capacitance now within 64 fF
rtl                    5 of 6, failed: the same 332 of 18,910 transform registers as run 23, with the
                       same 54 registers of the netlist without a partner
equiv                  6 of 6
clocks                 16 of 16: clock pin slew 99.7 ps at typical, port registers within 0.278 ns
power, ir              115.3 mW on the workload run (clock 39.07 mW); drop 0.056%
drc, lvs, routing      0 markers; 12 of 12; 0 router violations
size, goals            91,227 logic cells, 193,634 cells in all; ``bench_mb_cycles`` 388 for I, P
                       and B pictures
everything else        pass (lock, design, bench, coverage, mutants, gatesim, structure, crossings,
                       placement, macros, grid, antenna, parasitics, corners, sdc, constrained,
                       exceptions)
=====================  ============================================================================

The project's checks all passed beside it: the bench, the 14-cycle latency, IEEE 1180 on the model and
on the RTL, the four-state reset check, the scan shift on the final netlist (8 chains, 0 of 256 bits
wrong in each) and the floorplan check (54.8%). The run wrote its figures to ``runs/signoff.csv``.

Register pairing in the transforms
----------------------------------

The RTL comparison was run alone (``signoff run --only rtl`` with its own ``--out``) on four netlists,
each in a checkout of its own with the configuration pointed at the database named:

======================================================  ========  =================================
Netlist                                                 Time      Result
======================================================  ========  =================================
run 23's final database (release 1.1)                   925 s     fail, 332 registers
release 1.1 synthesized netlist (floorplan database)    778 s     fail, the same 332 registers
the same, with ``patience`` 16 in place of 4            1,022 s   fail, the same 332 registers
release 1.0 synthesized again at 4d26d37 (floorplan)    714 s     pass, 6 of 6
======================================================  ========  =================================

So the layout stages are not the cause. The transforms' RTL did not change in release 1.1, and we
compared both sides register by register:

- The two synthesized netlists hold the same 8,201 transform flops under the same names.
- Sign-off's own reading script for the comparison, run by hand on both RTL versions, gives the same
  8,363 transform register bits under the same names.
- The 54 registers that the check reports without a partner (``column_pass.operands[0][18]`` and on,
  the second operand word of each pass) are held under that name by both the RTL reading and the
  netlist.
- The only registers that synthesis folds in these words are the low bits of the four butterfly
  differences, which equal those of the sums. Release 1.0's netlist folds the same bits.

A trial that kept every register after the coarse synthesis step apart added 145 flops (610 logic
cells) elsewhere and still folded those four bits, so it was not taken further.

Since the same check passes release 1.0's netlist and fails release 1.1's, whose transform registers
match it on both sides, we take this as a limit of the comparison and not of the netlist. It stands as
a pending row ``helvetios_rq*:rtl:registers`` whose reason starts with 'tool:', for both revisions.
Equivalence with the synthesized netlist and the gate-level simulation of the final netlist passed in
the same run.

The comparison ran alone again on run 24's final database with the installed sign-off, still 1.6d,
from 07:07 to 07:27 on 23 December (``signoff run signoff/helvetios_rq.toml --only rtl`` with its own
``--out``). It failed as before, with the same 54 registers of the netlist without a partner. Its list
of unproved points names them on the netlist's side as found only in the final netlist, and names
the second multiplier's operand registers of each pass (``multiplier[1].unit.once``, which the RTL
reading also holds as ``multiplier_operand[1]``) as unmatched on the RTL's side. The netlist holds
those operand registers under the name ``multiplier[1].unit.once`` as well. We also compared the
440 operand word flops of the four transform passes in the synthesized netlists of release 1.0 and
1.1: their names, clocks and data nets are the same in both. The row stays.

It ran alone a third time on 23 December, from 12:49 to 13:07, with sign-off still at 1.6d, and failed
the same way: 332 of 18,910 registers, 54 of the netlist without a partner, and in its list of
unproved points 278 registers that differ, 127 undecided and the same 54 on each side unpaired. Both
sides hold the unpaired netlist registers under one name: the RTL reading (sign-off's own reading
script, run by hand) and the synthesized netlist each widen ``operands`` of a column or row pass into two
words of four operands (68 bits each in the drift transform's column pass), and both have a register
``drift_transform.column_pass.operands[0][18]`` and a register
``drift_transform.column_pass.multiplier[1].unit.once[1]``, the latter with the data net
``lane_operand[35]`` in the netlist. The row stays.

Sign-off on the bench of 91fa1ec
--------------------------------

The bench of 91fa1ec (a core reset inside bursts in ``core_reset``, and the checks on marked resets and
unused output stalls, ``runs/matrix_sets.rst``) changes no file that a stage reads, so run 24's
databases stand. ``signoff run signoff/helvetios_rq.toml -j 8 --record`` ran again on them in the
working tree at 91fa1ec, from 07:56 to 08:53 on 23 December, and ended::

    SIGNOFF OPEN helvetios_rq (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

The bench passed 16 of 16 items, gate-level simulation 24 of 24, coverage 100% of lines and branches
and the mutants 29 of 30 and 17 of 20. Every figure that ``runs/signoff.csv`` records came out as
before, so the file did not change. The RTL comparison failed as in the rest of this note.
``scripts/check_netlist_bench.py`` passed both cases on run 24's synthesized netlist beside it, with
all 10 stalls of ``matrix_programs`` used.

Sign-off on the bench of bc9ebe9
--------------------------------

The memory model of bc9ebe9 counts a write burst as part done only once its address is taken
(``runs/matrix_sets.rst``), which again changes no file that a stage reads. ``signoff run
signoff/helvetios_rq.toml -j 8 --record`` ran on run 24's databases in the working tree at bc9ebe9, from
13:08 to 13:57 on 23 December, beside a CI run of a clean clone, and ended::

    SIGNOFF OPEN helvetios_rq (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

The bench passed 16 of 16 items, gate-level simulation 24 of 24, coverage 100% of 2,564 lines and
1,060 branches, and the mutants 29 of 30 and 17 of 20 with the same survivors. Setup +0.287 ns at slow,
hold +0.052 ns at fast and 115.30 mW came out as before, and ``runs/signoff.csv`` did not change. ``scripts/check_netlist_bench.py`` then passed both cases on run 24's synthesized netlist with the
bench of bc9ebe9 (workload 56,318 cycles, ``matrix_programs`` 101,244).

Which registers the comparison leaves unpaired
----------------------------------------------

On 23 December the build machine was replaced, and ``make final THREADS=10`` rebuilt the base from an
empty build folder at 5bf10a6 (run 26, ``runs/run26.rst``). The comparison ran alone a fourth time, on
that run's floorplan database, from 15:24 to 15:31 with the newly installed sign-off, still 1.6d
(``signoff run --only rtl`` with its own ``--out``, in a clone whose configuration names the floorplan
database), and took 404 s. It failed as before: 332 of 18,910 registers, the same 54 without a partner.

Its list of unproved points names as many registers on each side in each pass, and they line up bit
for bit. In each of the four passes, the netlist's unpaired registers are the second operand of the first operand word
(``operands[0]`` holds operands 0 to 3, operand 1 from bit ``OPERAND_WIDTH``), and the RTL's
unmatched ones are the second multiplier's operand register of the same pass, one for one:

=========================================  ======================  =================================
Pass (operand width)                       Netlist, no partner     RTL, unmatched
=========================================  ======================  =================================
``drift_transform.column_pass`` (17 bits)  ``operands[0][18:33]``  ``multiplier[1].unit.once[1:16]``
``drift_transform.row_pass`` (9 bits)      ``operands[0][10:17]``  ``multiplier[1].unit.once[1:8]``
``error_transform.column_pass`` (12 bits)  ``operands[0][12:23]``  ``multiplier[1].unit.once[0:11]``
``error_transform.row_pass`` (18 bits)     ``operands[0][18:35]``  ``multiplier[1].unit.once[0:17]``
=========================================  ======================  =================================

Bit 0 of operand 1 is missing from the forward passes on both sides, because synthesis folds it with
bit 0 of operand 5 (the low bits of a butterfly sum and difference are equal). By the RTL of
``transform_engine``, lane 1 takes ``operands[operand_index(step * 4 + 1)]``, which is operand 1 at
step 0, and ``multiplier_operand[1]`` (held in the netlist as ``multiplier[1].unit.once``) loads it on
every cycle. So while a pass is idle, with its step count at 0, the second multiplier's operand register
holds operand 1 on every cycle after the first, and the two registers the comparison confuses carry
the same value. A comparison that pairs registers by their values in random runs can take one for the
other when its runs leave the transforms idle; we did not look into how 1.6d pairs them, and the row
stays.
