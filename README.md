# Helvetios-RQ

Helvetios-RQ is the drift-compensated requantizer of an MPEG-2 statistical-multiplex transrater. It
takes macroblocks of quantized levels from the stream parser, rebuilds the coefficients, adds the
forward DCT of the motion-compensated drift, divides by the rate controller's new scale, and sends the
new levels on. The requantization error goes through an IEEE 1180 inverse DCT and is written as an
8-bit error frame to DRAM over a 128-bit AXI4 master, from which two on-chip windows read it back for
motion compensation. It is built flat in IHP SG13G2 as `helvetios_rq` at 117.5 MHz, with eight SRAM
macros, and is configured over the chip's register ring.

![Routed layout of run 20](doc/images/routed.png)

The picture is the final database of run 19 (`make image_routed`), which run 20 rebuilt byte for byte
from an empty build folder; `doc/images/placed.png` is the detailed placement that runs 18 to 20 share.
`doc/images/routed_eco.png` is the ECO revision of run 21, with the AXI pins on the east edge.

The RTL is frozen (commit 693d55a, see `doc/plan.rst`). **The base, `helvetios_rq`, is signed off: run
20, a clean `make signoff THREADS=12` at commit e827e8b from an empty build folder, ended SIGNOFF PASS**
(28 checks passed, the rest not applicable) with every project check passing beside it. Its databases
equal those of runs 18 and 19 byte for byte at every stage, so the figures below are run 20's and run
19's alike. **The ECO revision, `helvetios_rq_eco`**, is run 21, the late I/O change on that database at
commit 8b45d74: `signoff run signoff/helvetios_rq_eco.toml --record` on it, in the working tree at 29c3be1, ended **SIGNOFF PASS** (30 checks passed, the rest not applicable), with run 20 as the frozen start and 0.44% of the instances changed. **Release 1.0 is commit 4d26d37**: on a clean clone of it, `signoff run --release` (nothing left open, figures compared with the record) ended SIGNOFF PASS with lock and record for both revisions, the base with 30 checks passed and the ECO revision with 31. Both revisions are released as signed off. The commits after 4d26d37 change only this README and the notes in `runs/`. The records are `runs/run20.rst`,
`runs/run21.rst`, `runs/release.rst` and the table `runs/runs.rst`.

| Closed | Open |
|---|---|
| release 1.0 at 4d26d37: `signoff run --release` of both revisions on a clean clone, SIGNOFF PASS with lock and record (`runs/release.rst`) | three mutant survivors that no port sequence tells apart |
| SIGNOFF PASS of the base from an empty build folder (run 20, e827e8b), with the project's checks | field pictures beyond 4 field lines, matrices per program |
| specification, interface and review tables (`doc/`) | the flow's port-path figures: +0.080 ns at sign-off on the ECO ready path, 0.103 ns below the flow's, since the flow chooses the budgets' reference register before it reads parasitics (Known weaknesses) |
| RTL of every unit, frozen at 693d55a, 87,644 logic cells | CI takes about 26 minutes, above the 20 aimed at |
| bench, gate-level runs on both netlists, RTL comparison, equivalence, structure, crossings | |
| coverage 100% of lines and branches less 19 written exclusions; mutants 29 of 30 and 18 of 20 | |
| setup +0.191 ns and hold +0.038 ns at sign-off, both modes and all three corners (run 20) | |
| clock pin slew (89.5 ps at typical, limit 150); SRAM input slew (worst 0.469 ns at slow, limit 0.595) with the ECO stage's SRAM input buffers | |
| correlation of the flow's parasitics with sign-off's (`runs/correlation.rst`, `runs/closure.rst`) | |
| DRC (the kit's main rules), LVS, antenna, routing, placement, grid, macros, power, IR drop, electrical (run 20) | |
| port registers within 0.264 ns of the register mean; SDC, exceptions and constraints checks | |
| read-to-port bound of 14 cycles, IEEE 1180 on the model and on the RTL, reciprocal proof, four-state reset check, scan shift on the final netlist, floorplan check (run 20) | |
| the sign-off record `runs/signoff.csv`, written by `signoff run --record` (run 20 for the base, run 21 for the ECO revision) | |
| each project check seen to fail on a bad input (`make check_failures`, `runs/check_failures.rst`) | |
| the late I/O change: SIGNOFF PASS of `helvetios_rq_eco` (run 21), frozen against run 20, 0 added, 0 resized and 527 moved in sign-off's count (0.44%); release runs of both revisions (`runs/release.rst`) | |
| hand-off views of both revisions (`make handoff`, all twelve each, checked) and chip integration notes (`doc/integration.rst`) | |

## Sign-off

`make signoff THREADS=12` ran `signoff run signoff/helvetios_rq.toml -j 8 --record` (logs in
`build/signoff/helvetios_rq`) and the project's checks beside it in run 20. The ECO revision was judged
by `signoff run signoff/helvetios_rq_eco.toml --record` on run 21's database, with run 20's as the
frozen start.

| Group | Check | Base, run 20 (e827e8b): SIGNOFF PASS | ECO revision, run 21: SIGNOFF PASS |
|---|---|---|---|
| function | design, bench, coverage, mutants, gatesim | pass (gatesim 24 of 24) | pass (gatesim 24 of 24 on run 21's netlist) |
| project | goals | pass (`bench_mb_cycles` 388, die area 5,772,100 um2) | pass, and `eco_changed_cells_pct` 0.44 (at most 6) |
| project | lock | not applicable in the build's clone, which has no locked limits beside it; pass, 2 of 2, in the release runs | pass, and in the release runs |
| logic | size, equiv, rtl, structure, crossings | pass (rtl 6 of 6) | pass (rtl and equiv against the frozen RTL) |
| logic | frozen | not applicable | pass, 7 of 7: 0 added, 0 resized, 527 moved, 1,099 nets rerouted |
| timing | slack | pass, 39 of 39: setup +0.191 ns slow, +2.508 typical, +3.213 fast; hold +0.229 slow, +0.127 typical, +0.038 fast | pass, 39 of 39: setup +0.080 ns slow, +1.463 typical, +2.273 fast; hold +0.229, +0.127, +0.038 |
| timing | electrical | pass, 19 of 19: SRAM inputs worst 0.469 ns at slow (limit 0.5952) | pass, 19 of 19: same |
| timing | clocks | pass: clock pin slew 89.5 ps at typical; port registers within 0.264 ns of the mean | pass: 89.5 ps; within 0.265 ns |
| timing | corners, parasitics, sdc, constrained, exceptions | pass | pass |
| layout | placement, macros, grid, routing, power, ir, antenna | pass (0 router violations, 0 antenna nets) | pass |
| decks | lvs | pass, 12 of 12 | pass |
| decks | drc (main rules) | pass, 3 of 3, no marker | pass |

The project's own checks all passed in run 20: read-to-port count 14, IEEE 1180 on the model and on the
RTL, the four-state reset simulation, the scan shift through all eight chains of the final netlist, and
the floorplan check. `signoff/pending` is empty.

## Targets and results

Base figures are run 20's (commit e827e8b), ECO figures run 21's (commit 8b45d74 for the ECO, its
sign-off at 29c3be1); each comes from `signoff` unless the source says otherwise.

| Target | Limit | Base, run 20 | ECO revision, run 21 | Source |
|---|---|---|---|---|
| core clock, slow corner | 8.51 ns, setup slack 0 or more | +0.191 ns | +0.080 ns (`axi_wready` to the hold enable of `axi_wdata[6]`) | `signoff` slack |
| hold, 50 ps uncertainty | 0 or more | +0.038 ns (fast corner) | +0.038 ns (fast corner) | `signoff` slack |
| clock pin slew, typical corner | 150 ps | 89.5 ps | 89.5 ps | `signoff` clocks |
| SRAM input slew, slow corner | 0.5952 ns (the macros' Liberty) | 0.469 ns | 0.469 ns | `signoff` electrical |
| port registers from the register mean | 500 ps | within 0.264 ns | within 0.265 ns | `signoff` clocks |
| AXI port budgets | base 3.8 ns, ECO 4.6 ns in and out | AXI output setup +2.611 ns (`axi_bready`); against the ECO budgets the base keeps AXI inputs +0.506, AXI outputs +1.811 beyond the 0.8 ns (flow's extraction, run 19's ECO stage) | AXI inputs +0.080 ns (the ready path), AXI output setup +1.807 ns (`axi_bready`); flow's final extraction: AXI inputs +0.183, AXI outputs +1.704 | `signoff` slack; ECO: also `eco_port_margin.rpt` |
| level output budgets | base 3.0 ns, ECO 3.8 ns | level outputs +3.382 ns, out_ready +1.609 ns beyond the 0.8 ns (flow's extraction) | level outputs +3.281 ns, out_ready +1.710 ns at slow (flow's final extraction) | `eco_port_margin.rpt` |
| instances added, resized or moved by the ECO | 6% | | 0.44% (`eco_changed_cells_pct`: 0 added, 0 resized, 527 moved, 1,099 nets rerouted); the ECO's own count 0.50% with its 68 antenna diodes | `signoff` frozen; `eco_changes.rpt` |
| throughput | 400 cycles a macroblock | 388 (`bench_mb_cycles`) | same RTL | `signoff` goals |
| coefficient-buffer read to output port | 14 cycles | 14 | same RTL | `make latency` |
| outline | 3:2 at 52% less the keep-out; die area at most 5,772,100 um2 | core 2,890 x 1,930 um, die 2,930 x 1,970 um (5,772,100 um2), 54.2% at detailed placement | frozen | `scripts/check_floorplan.py` and `signoff` goals |
| keep-out | 150 x 150 um at the south-east, empty | empty | frozen | `scripts/check_floorplan.py` |
| cells | estimate 31,000; locked bar 93,000 | 87,644 logic cells at 4 multipliers | same netlist | synthesis |
| scan | full scan, eight chains | 17,162 flops, 7 x ~2,433 and 1 x 129; shift passes on the final netlist | shift passes on run 21's netlist (8 chains, run 20's chain report) | `make scan_shift_final` |
| IDCT accuracy | IEEE 1180 | model passes (peak MSE 0.0115); RTL equals the model on all 3,840,064 samples | same RTL | `make ieee1180`, `make ieee1180_rtl` |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | same RTL | `signoff` mutants |
| coverage | 90% of lines and branches | 100% and 100%, with 19 points excluded for a written reason | same RTL | `signoff` coverage |
| static IR drop | 3% a rail | 0.095% (VSS), 0.062% (VDD) | 0.095% | `signoff` ir |
| power | | 120.13 mW (`power_mw`, workload run; clock 38.27 mW) | 120.21 mW (clock 38.30 mW) | `signoff` power |

The transform parameter is 4. Three multipliers give 85,912 cells, nearest the estimate, but about 530
cycles a macroblock, which misses the throughput target. The derivation is in `doc/plan.rst`.

## Hand-off views

`make handoff THREADS=2` writes what chip integration takes into `build/helvetios_rq/handoff/`, from the
final database, GDS and SPEF as they stand: the GDS, an abstract LEF whose obstructions leave the process
monitor's keep-out open, Liberty timing models of the `func` and `shift` modes at the slow and fast
corners (each written in a session of its own corner, from the mode's SDC without its
`set_driving_cell`), the netlist with and without supply connections, SPEF at both corners and the SDC
of each mode as read on the final database. `make handoff REVISION=helvetios_rq_eco THREADS=2` takes the
ECO revision from `build/helvetios_rq_eco/` with its own SDCs. The target fails if a view is missing or
empty, or if the LEF and the Liberty files do not read back with the same pins. The views are not
committed. `doc/integration.rst` gives the pins, supply, keep-out, clocks, resets, test, power and timing
that the chip needs. All twelve views of each revision were built from runs 20 and 21 in about 20
minutes each on two threads and passed the target's check (512 signal pins in the abstract, the same 514
pins in each of the four models).

## Late I/O change

The ECO revision moves every `axi_*` port to Metal3 on the northern two-thirds of the east edge, in the
order of `eco/axi_pins.txt`, with AXI budgets of 4.6 ns and level output budgets of 3.8 ns
(`constraints/func_eco.sdc`, `constraints/shift_eco.sdc`). `make eco_io` runs it on a copy of the base's
final database (`eco/move_pins.py`, then `eco/eco.tcl` for repair and routing) into
`build/helvetios_rq_eco/`, and `signoff/helvetios_rq_eco.toml` freezes the logic, the clock tree, the
outline and the other pins against the base. The pins stand three Metal3 tracks apart (1.26 um, from
1,946.70 down to 1,451.52 um), and the ECO stops if a moved port's net has no global-route guide over
its new pin.

`eco/eco.tcl` moves each AXI port's chain of port buffer, hold delay and tie cells beside its new pin
and legalizes it with every other cell held, then repairs on the placement estimate, routes, extracts,
repairs again on the extraction and routes what changed. The trial on run 18's database had left those
cells at the old pins on the north edge: every AXI port net then crossed the crowded corner between the
window macros and the east edge, global routing took them round the macros at twice their
half-perimeter (263 mm of wire on the 389 AXI port nets), and one output buffer saw 634 fF against
600 fF at sign-off (`runs/run19.rst`, `runs/run21.rst`).

Run 21 (`make eco_io`, 4 threads, 2 hours 51 minutes) moved 527 port cells, rerouted 874 nets in the
first round and none in the second, added 68 antenna diodes and resized nothing: 0.50% of 119,036 cells
added, resized or moved. The AXI port nets now carry 18 mm of wire. At the flow's final extraction, at
slow, the AXI inputs keep +0.183 ns (the ready path `axi_wready` to the hold enable of `axi_wdata[6]`),
the AXI outputs +1.704 ns, level output ready +1.710 ns and the level outputs +3.281 ns against the
revised budgets; setup +0.183 ns, hold +0.038 ns at fast, 0 antenna nets, no slew, capacitance or fanout
violator. `signoff run signoff/helvetios_rq_eco.toml --record` on run 21, with run 20's final database as the frozen start, ended SIGNOFF PASS: 30 checks passed, among them frozen (7 of 7: ports, logic, clock tree, outline and the other pins unchanged), rtl and equiv against the frozen RTL, slack (setup +0.080 ns at slow on the ready path, AXI output setup +1.807 ns, hold +0.038 ns at fast), electrical, clocks, DRC, LVS and antenna, and the goal of at most 6% of instances changed (0.44%). The ECO revision is signed off, and its release runs in clean clones of 20e7653 and of 4d26d37 (release 1.0) ended SIGNOFF PASS, 31 checks with lock and record (`runs/run21.rst`, `runs/release.rst`).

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
- In the ECO revision the AXI ready path (`axi_wready` to the hold enable of `axi_wdata[6]`) keeps
  +0.183 ns at slow on the flow's extraction, down from +0.619 ns on the placement estimate of the first
  repair: the moved 1x input buffer of `axi_wready` drives 85 fF to the enable logic (0.475 ns at slow),
  and the second round repairs only what is under its 0.1 ns margin. Sign-off measures +0.080 ns on that path, 0.103 ns less than the
  flow's extraction, and the hand-off's timing of the written SDC agrees with sign-off. The cause is the
  register that the SDC's port budgets take as reference (`at_mean_arrival`, the register nearest the
  mean clock arrival when the SDC is read): the flow's sessions read the SDC before any parasitics, so
  the ECO chose `divisor.non_intra_matrix[24]`, whose clock on the final extraction arrives 0.098 ns
  before the register mean at slow; sign-off reads the extraction first and chooses a register on the
  mean. `scripts/port_reference.tcl` on run 21's final database and extraction gives +0.1825 ns with the
  SDC read first and +0.0795 ns with the extraction read first (both corners loaded), and +0.0796 ns
  with the slow corner alone. The data path is the same to 0.1 ps. The flow's figures on port paths
  are therefore about 0.1 ns optimistic on inputs and pessimistic on outputs at slow, in the base's
  stages as in the ECO; reading the base's extraction before the SDC in `eco/eco.tcl` would remove the
  gap, and was not done, because it would change the signed-off revision. The base's worst path is
  internal, and there the flow and sign-off agree (+0.191 ns).
- The ECO's `eco_electrical.rpt` is empty when there is no violator, since `report_check_types
  -violators` prints nothing then; the record of run 21 reads it that way, and sign-off's electrical
  check is what judges it.
- The ECO's scan shift check reads the base's chain report, since the ECO changes no chain; it passed
  on run 21's netlist with run 20's report.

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
to `build/ci.log`; the run prints one line a check and closes on the count, `N passed, N failed`. The
landing before release 1.0 took 1,534 s in CI, above the 20 minutes aimed at: synthesis and placement
of 87,644 cells up to the scan-stitched database take most of it.
