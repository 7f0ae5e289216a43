# Helvetios-RQ

Helvetios-RQ is the drift-compensated requantizer of an MPEG-2 statistical-multiplex transrater. It
takes macroblocks of quantized levels from the stream parser, rebuilds the coefficients, adds the
forward DCT of the motion-compensated drift, divides by the rate controller's new scale, and sends the
new levels on. The requantization error goes through an IEEE 1180 inverse DCT and is written as an
8-bit error frame to DRAM over a 128-bit AXI4 master, from which two on-chip windows read it back for
motion compensation. It is built flat in IHP SG13G2 as `helvetios_rq` at 117.5 MHz, with eight SRAM
macros, and is configured over the chip's register ring.

![Routed layout of run 19](doc/images/routed.png)

The picture is run 19's final database (`make image_routed`); `doc/images/placed.png` is run 18's
detailed placement, which run 19 shares.

The RTL is frozen (commit 693d55a, see `doc/plan.rst`). **Run 19 is signed off: `make signoff
THREADS=12` at commit a7e5373 ended SIGNOFF PASS** (28 checks passed, the rest not applicable), and every
project check passed beside it. Run 19 took run 18's routed database: run 18, a clean `make signoff` at
commit dcdd232 from an empty build folder, went from synthesis through placement, the clock tree, global
routing with repair on sign-off-matched parasitics, detailed routing, two timing ECO rounds, fill and
GDS to sign-off in 3 hours, and failed only the electrical check, on 11 SRAM address and write enable
pins over their slew limit (worst 0.852 ns against 0.595 ns at the slow corner). Commit a7e5373 makes
the ECO stage buffer every SRAM input near its limit beside the pin. Run 19 reran the ECO rounds, fill,
GDS and the whole sign-off in a fresh clone whose build folder was a copy of run 18's; the stages up to
detailed routing kept their stamps (same inputs and thread count) and were not run again. A clean run
from an empty build folder at a7e5373 has not yet been made. Figures below are run 19's unless named.
The records are `runs/run18.rst`, `runs/run19.rst` and `runs/runs.rst`.

| Closed | Open |
|---|---|
| SIGNOFF PASS of run 19 (a7e5373), with the project's checks | a clean `make signoff` from an empty build folder at a7e5373 or later (run 19 reused run 18's stages up to detailed routing) |
| specification, interface and review tables (`doc/`) | |
| RTL of every unit, frozen at 693d55a, 87,644 logic cells | |
| bench, gate-level runs on both netlists, RTL comparison, equivalence, structure, crossings | three mutant survivors that no port sequence tells apart |
| coverage 100% of lines and branches less 19 written exclusions; mutants 29 of 30 and 18 of 20 | the late I/O change: routed and timed on run 18's database, not yet run on run 19's or signed off (see Late I/O change) |
| setup +0.191 ns and hold +0.038 ns at sign-off, both modes and all three corners (run 19) | hand-off views of the ECO revision |
| clock pin slew (89.5 ps at typical, limit 150) with the window stack in two rows of three and a clock pin slew step at global routing; SRAM input slew (worst 0.469 ns at slow, limit 0.595) with the ECO stage's SRAM input buffers | field pictures beyond 4 field lines, matrices per program |
| correlation of the flow's parasitics with sign-off's (`runs/correlation.rst`, `runs/closure.rst`) | release 1.0 (`--release` on both revisions) |
| DRC (the kit's main rules), LVS, antenna, routing, placement, grid, macros, power, IR drop, electrical (run 19) | |
| port registers within 0.264 ns of the register mean; SDC, exceptions and constraints checks | |
| read-to-port bound of 14 cycles, IEEE 1180 on the model and on the RTL, reciprocal proof, four-state reset check, scan shift on the final netlist, floorplan check (runs 18 and 19) | |
| the sign-off record `runs/signoff.csv`, written by `signoff run --record` (run 19) | |
| each project check seen to fail on a bad input (`make check_failures`, `runs/check_failures.rst`) | |
| hand-off views of the base built from run 19 (`make handoff`, all twelve, checked) and chip integration notes (`doc/integration.rst`) | |

## Sign-off

`make signoff THREADS=12` ran `signoff run signoff/helvetios_rq.toml -j 8 --record` (logs in
`build/signoff/helvetios_rq`) and the project's checks beside it, in run 18 at dcdd232 and in run 19 at
a7e5373:

| Group | Check | Run 19 (a7e5373): SIGNOFF PASS | Run 18 (dcdd232): SIGNOFF FAIL |
|---|---|---|---|
| function | design, bench, coverage, mutants, gatesim | pass (gatesim 24 of 24) | pass |
| project | goals | pass (`bench_mb_cycles` 388, die area 5,772,100 um2) | pass |
| project | lock | not applicable in the build's clone, which has no locked limits beside it; `signoff run --only lock` in the working tree passes | same |
| logic | size, equiv, rtl, structure, crossings | pass (rtl 6 of 6) | pass |
| timing | slack | pass, 39 of 39: setup +0.191 ns slow, +2.508 typical, +3.213 fast; hold +0.229 slow, +0.127 typical, +0.038 fast | pass: setup +0.267 ns, hold +0.038 ns |
| timing | electrical | pass, 19 of 19: SRAM inputs worst 0.469 ns at slow (limit 0.5952) | fail: 11 SRAM inputs over 0.5952 ns at slow (worst 0.852 ns), one over 0.476 ns at typical |
| timing | clocks | pass: clock pin slew 89.5 ps at typical; port registers within 0.264 ns of the mean; skew 0.512 ns | pass |
| timing | corners, parasitics, sdc, constrained, exceptions | pass | pass |
| layout | placement, macros, grid, routing, power, ir, antenna | pass (0 router violations, 0 antenna nets) | pass |
| decks | lvs | pass, 12 of 12 | pass |
| decks | drc (main rules) | pass, 3 of 3, no marker | pass |

The project's own checks all passed in both runs: read-to-port count 14, IEEE 1180 on the model and on
the RTL, the four-state reset simulation, the scan shift through all eight chains of the final netlist,
and the floorplan check. `signoff/pending` is empty.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, slow corner | 8.51 ns, setup slack 0 or more | +0.191 ns | `signoff`, run 19, a7e5373 |
| hold, 50 ps uncertainty | 0 or more | +0.038 ns (fast corner) | `signoff`, run 19, a7e5373 |
| clock pin slew, typical corner | 150 ps | 89.5 ps | `signoff`, run 19, a7e5373 |
| SRAM input slew, slow corner | 0.5952 ns (the macros' Liberty) | 0.469 ns (run 18: 0.852 ns, 11 pins over) | `signoff`, run 19, a7e5373 |
| port registers from the register mean | 500 ps | within 0.264 ns | `signoff`, run 19 |
| AXI and level port paths against the late I/O budgets | keep the 0.8 ns that the change takes | AXI inputs +0.506 ns, AXI outputs +1.811 ns, out_ready +1.609 ns, level outputs +3.382 ns beyond it (slow) | flow's extraction after the second ECO round, run 19 |
| throughput | 400 cycles a macroblock | 388 (`bench_mb_cycles`) | `signoff`, run 19 |
| coefficient-buffer read to output port | 14 cycles | 14 | `make latency`, run 19's sign-off |
| outline | 3:2 at 52% less the keep-out; die area at most 5,772,100 um2 | core 2,890 x 1,930 um, die 2,930 x 1,970 um (5,772,100 um2), 54.2% at detailed placement | `scripts/check_floorplan.py` and `signoff` goals, run 18 |
| keep-out | 150 x 150 um at the south-east, empty | empty | `scripts/check_floorplan.py`, run 18 |
| cells | estimate 31,000; locked bar 93,000 | 87,644 logic cells at 4 multipliers | synthesis, run 18 |
| scan | full scan, eight chains | 17,162 flops, 7 x ~2,433 and 1 x 129; shift passes on the final netlist | `make scan_shift_final`, run 19 |
| IDCT accuracy | IEEE 1180 | model passes (peak MSE 0.0115); RTL equals the model on all 3,840,064 samples | `make ieee1180`, `make ieee1180_rtl`, run 18 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `signoff`, run 19 |
| coverage | 90% of lines and branches | 100% and 100%, with 19 points excluded for a written reason | `signoff`, run 19 |
| static IR drop | 3% a rail | 0.095% (VSS), 0.062% (VDD) | `signoff`, run 19 |
| power | | 120.13 mW (`power_mw`, workload run; clock 38.27 mW) | `signoff`, run 19 |

The ECO revision (`helvetios_rq_eco`) has no signed-off figures yet; its trial on run 18's database is
under Late I/O change.

The transform parameter is 4. Three multipliers give 85,912 cells, nearest the estimate, but about 530
cycles a macroblock, which misses the throughput target. The derivation is in `doc/plan.rst`.

## Hand-off views

`make handoff THREADS=2` writes what chip integration takes into `build/helvetios_rq/handoff/`, from the
final database, GDS and SPEF as they stand: the GDS, an abstract LEF whose obstructions leave the process
monitor's keep-out open, Liberty timing models of the `func` and `shift` modes at the slow and fast
corners (each written in a session of its own corner, from the mode's SDC without its
`set_driving_cell`), the netlist with and without supply connections, SPEF at both corners and the SDC
of each mode as read on the final database. `REVISION=helvetios_rq_eco` takes the ECO revision from
`build/helvetios_rq_eco/` with its own SDCs. The target fails if a view is missing or empty, or if the
LEF and the Liberty files do not read back with the same pins. The views are not committed.
`doc/integration.rst` gives the pins, supply, keep-out, clocks, resets, test, power and timing that the
chip needs. All twelve views of the base were built from run 19's database in about 20 minutes on two
threads and passed the target's check (`runs/run19.rst`); those of the ECO revision have not been built.

## Late I/O change

The ECO revision moves every `axi_*` port to Metal3 on the northern two-thirds of the east edge, in the
order of `eco/axi_pins.txt`, with AXI budgets of 4.6 ns and level output budgets of 3.8 ns
(`constraints/func_eco.sdc`, `constraints/shift_eco.sdc`). `make eco_io` runs it on a copy of the base's
final database (`eco/move_pins.py`, then `eco/eco.tcl` for repair and routing) into
`build/helvetios_rq_eco/`, and `signoff/helvetios_rq_eco.toml` freezes the logic, the clock tree, the
outline and the other pins against the base. The pins stand three Metal3 tracks apart (1.26 um, from
1,946.70 down to 1,451.52 um); two tracks filled every derated Metal3 track of the edge's GCells, and
the ECO stops if a moved port's net has no global-route guide over its new pin. The base is closed
against the revised budgets, so its AXI and level paths keep the 0.8 ns that the change takes (run 18
above). A trial on run 13's database routed clean but missed setup on two AXI outputs, whose 1x buffers
had been sized for the north edge; `eco/eco.tcl` now extracts the routed result and repairs a second
time before it routes again. A trial on run 18's final database (the same logic, tree and
placement as run 19's base, without its SRAM input buffers) moved the 394 pins, rerouted 394 nets with
guides over every moved pin that a net reads, and routed to no violation. Its first-round extraction
missed setup at AXI outputs by 0.803 ns (`axi_awaddr[11]`), as on run 13; the second round repaired on
that extraction, rerouted 74 nets, and the final extraction met every port group against the revised
budgets (AXI inputs +0.445 ns, AXI outputs +0.520 ns, out_ready +1.710 ns at slow; setup +0.267 ns,
hold +0.038 ns), with 0 antenna nets and 156 cells added, 37 resized and 29 moved (0.16% of 119,009).
A sign-off of frozen, slack, electrical, clocks, antenna and goals on it passed frozen (7 of 7), slack
(39 of 39, AXI output setup +0.625 ns), clocks and antenna, and failed electrical: run 18's 12 SRAM input
slews and one AXI output buffer at 634 fF against 600 fF; the goals could not be judged in a run that
left out their checks. The ECO revision is not signed off: its base is run 18, whose SRAM input slews fail, and
its run on run 19's base, its full sign-off and its hand-off views are still to be made
(`runs/run19.rst`).

## Limits of the function

- Field pictures are compensated within 4 field lines up and down. Vectors that reach further read zero
  error and are counted in `OUT_OF_WINDOW`.
- Dual-prime prediction is not accepted.
- The weight matrices are registers shared by every program of a channel. Programs interleaved on one
  channel must use the same matrices.

## Known weaknesses

- Three mutants survive the bench: the count crossing's held data without reset, the requantizer's
  coefficient tag without reset, and the ring-side count copy loaded every cycle. The first two
  registers reload a cleared value on every clock edge during a reset, and the third only makes the
  copy follow the core one ring cycle sooner, which the interface allows.
- The AXI sending channels move one item every two cycles, because ready only reaches the hold enables
  of the port registers. That covers 24 write beats a macroblock, but halves the peak rate.
- A B picture keeps 400 cycles a macroblock only while compensation takes most window writes at once;
  the margin was measured at 85 to 90% acceptance on a unit bench, not in the top-level runs.
- The error store's column queue is one column deep, which holds full rate for the requantizer's
  head start of 14 cycles and no more.
- The 14-cycle bound assumes five header words between macroblocks. An empty picture left by a format
  error could delay the next levels.
- The window read registers use the capture enable of the SRAM wrapper, not a clock gate.
- A malformed picture header that arrives in place of an expected word is counted twice, by the RTL and
  the model alike, where the interface note says once. No run sends one.
- The branches reached only with write responses held back 800 cycles (a waiting picture header and a
  refused macroblock record) rest on response timing; a later timing change could lose them, and only
  the coverage run would show it.
- The RTL's IEEE 1180 figures in the 256 and 300 sets are taken against a reference clipped to the
  8-bit error range, so full-range accuracy rests on the model's own test and the RTL's exact match.
- The global-route estimate gives about 0.9 times sign-off's capacitance on the long nets around the
  window stack, because it leaves out part of the coupling. The 20% electrical margin at global routing
  covers it, but the ECO stage is still left a few slew, capacitance and hold repairs, and each of its
  rounds reroutes nets whose new extraction can miss again.
- The window write address and enables fan out from one set of registers to all six window macros.
  With the two-row stack (runs 17 to 19) those nets no longer detour round the stack, but they still
  carry up to 0.26 pF with slews of 1.2 to 1.5 ns at the slow corner, which the cells allow (2.5 ns)
  and the SRAM inputs do not (0.595 ns). Run 18 missed on 11 such pins; the ECO stage now buffers every
  SRAM input over four fifths of its limit beside the pin, which handles the symptom at the pin and
  leaves the long nets as they are. The global route stage does not do this, so the fix rests on the
  ECO stage.
- The ECO stage estimates the nets that it builds from their placement, which gives a third of the
  extracted capacitance on nets that detour round the macros.
- Clock pin slew is checked and repaired at global routing, against 160 ps at the slow corner, which
  bounds the 150 ps of sign-off's typical corner only through the ratio of the two corners; the clock
  tree stage itself checks nothing, since it sees only placement parasitics.
- The floorplan check's utilization rule judges a placed database; on a routed one it counts fill,
  tree and repair cells, so `make signoff` runs the check on the detailed placement.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the reciprocal proof, the IEEE 1180 test and the case generator |
| `tests/` | bench cases generated by the model (`cases/`), the IEEE 1180 and reset benches |
| `constraints/` | SDC for the `func` and `shift` modes, and for the same modes after the late I/O change (`*_eco.sdc`) |
| `flow/` | synthesis, floorplan, scan, grid, placement, clock tree, routing, ECO, fill, stream-out and hand-off stages |
| `eco/` | the late I/O change: pin order, pin move and the repair and routing script |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan, read-to-port latency, reset, scan shift, IEEE 1180 on the RTL), the layer RC fit and the net correlation |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |

## Tools

The build needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3.11 with NumPy,
KLayout's Python module, GNU make and the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the machine's
`signoff` command, which the project needs and does not contain. Only its SIGNOFF PASS counts as signed
off.

`make signoff THREADS=12` rebuilds every stage whose inputs changed, up to `final.gds`, runs
`signoff run signoff/helvetios_rq.toml` and then the project's own checks (`make own_checks`), and fails
at the end if any of them failed. Stages are redone when the content of their inputs changes, and the
thread count is one of those inputs from the clock tree on.

## Test command

```
bash .ci/run
```

This runs `make ci`: the bench, coverage and the mutant check through `signoff`, the IEEE 1180 test of
the RTL inverse DCT, synthesis and the flow through scan stitching (which fail on an unconstrained
endpoint, an unmatched constraint, an illegal macro, an unconnected supply or a tie cell over its
fanout), `signoff run --early` on the placed database, and the floorplan check. Its whole output goes
to `build/ci.log`; the run prints one line a check and closes on the count, `N passed, N failed`.
