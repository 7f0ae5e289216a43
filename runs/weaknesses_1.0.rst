Known weaknesses of release 1.0
===============================

These are the weaknesses of release 1.0 (commit 4d26d37, runs 20 and 21) as they stood when it was
signed off. Where release 1.1 changes one, the note says so. No 1.1 run has measured any of them yet.

Function and testbench
----------------------

- Three mutants survive the bench (22, 98 and 100 in the release runs): the count crossing's held data
  without reset, the requantizer's coefficient tag without reset, and the ring-side count copy loaded
  every cycle. The first two registers reload a cleared value on every clock edge during a reset. The
  third only makes the copy follow the core one ring cycle sooner, which the interface allows. No port
  sequence tells any of them apart.
- The AXI sending channels move one item every two cycles, because ready reaches only the hold enables
  of the port registers. That covers the 24 write beats of a macroblock, but halves the peak rate.
- A B picture keeps 400 cycles a macroblock only while compensation takes most window writes at once.
  The margin was measured at 85 to 90% write acceptance on a unit bench, not in the top-level runs
  (design review table). The 1.1 workload adds a B picture and prints the acceptance of each picture
  type.
- The error store's column queue is one column deep. That holds full rate for the requantizer's head
  start of 14 cycles and no more.
- The 14-cycle bound assumes five header words between macroblocks. An empty picture left by a format
  error could delay the next levels.
- The window read registers use the capture enable of the SRAM wrapper, not a clock gate.
- A malformed picture header that arrives in place of an expected word is counted twice, by the RTL and
  the model alike, where the interface says once. No run sends one.
- The branches reached only with write responses held back 800 cycles (a waiting picture header and a
  refused macroblock record) rest on response timing. A later timing change could lose them, and only
  the coverage run would show it.
- The RTL's IEEE 1180 figures in the 256 and 300 sets are taken against a reference clipped to the
  8-bit error range, so full-range accuracy rests on the model's own test and the RTL's exact match
  (plan, section "Transform arithmetic").
- The weight matrices are registers shared by every program of a channel, so programs interleaved on
  one channel must use the same matrices. Release 1.1 takes each program's matrices as matrix words on
  the input link, into two matrix sets (interface, section "Weight matrices").

Flow
----

- The global-route estimate gives about 0.9 times sign-off's capacitance on the long nets around the
  window stack, because it leaves out part of the coupling (``runs/correlation.rst``, run 11). The 20%
  electrical margin at global routing covers it, but the ECO stage is still left a few slew,
  capacitance and hold repairs, and each of its rounds reroutes nets whose new extraction can miss
  again.
- The window write address and enables fan out from one set of registers to all six window macros.
  With the two-row stack of runs 17 to 21 those nets no longer detour round the stack, but they still
  carry up to 0.26 pF with slews of 1.2 to 1.5 ns at slow, which the cells allow (2.5 ns) and the SRAM
  inputs do not (0.595 ns). Run 18 (dcdd232) missed on 11 such pins (``runs/run18.rst``). Since a7e5373
  the ECO stage buffers every SRAM input over four fifths of its limit beside the pin
  (``runs/run19.rst``). That handles the symptom at the pin and leaves the long nets as they are, and
  the global route stage does not do it. Release 1.1 drives each column of two window macros from its
  own register copy (plan, section "Floorplan").
- The ECO stage estimates the nets that it builds from their placement, which gives a third of the
  extracted capacitance on nets that detour round the macros.
- Clock pin slew is checked and repaired at global routing against 160 ps at the slow corner. That
  bounds the 150 ps of sign-off's typical corner only through the ratio of the two corners, and the clock
  tree stage checks nothing, since it sees only placement parasitics (``runs/clock_pin_slew.rst``).
- The floorplan check's utilization rule judges a placed database. On a routed one it counts fill, tree
  and repair cells, so ``make signoff`` runs the check on the detailed placement
  (``runs/check_failures.rst``).
- The flow's port-path figures are about 0.1 ns off sign-off's at slow, because the flow reads the SDC
  before the parasitics (``runs/port_reference.rst``). Release 1.1 reads the parasitics first.

ECO revision
------------

- The ECO's ``eco_electrical.rpt`` is empty when there is no violator, since ``report_check_types
  -violators`` prints nothing then. Run 21's record reads it that way, and sign-off's electrical check
  is what judges it (``runs/run21.rst``).
- The ECO's scan shift check reads the base's chain report, since the ECO changes no chain. It passed on
  run 21's netlist with run 20's report (``runs/run21.rst``).
