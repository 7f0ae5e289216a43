# Helvetios-RQ

Helvetios-RQ is the drift-compensated requantizer of an MPEG-2 statistical-multiplex transrater. It
takes macroblocks of quantized levels from the stream parser, rebuilds the coefficients, adds the
forward DCT of the motion-compensated drift, divides by the rate controller's new scale, and sends the
new levels on. The requantization error goes through an IEEE 1180 inverse DCT and is written as an
8-bit error frame to DRAM over a 128-bit AXI4 master, from which two on-chip windows read it back for
motion compensation. It is built flat in IHP SG13G2 as `helvetios_rq` at 117.5 MHz, with eight SRAM
macros, and is configured over the chip's register ring.

![Routed layout](doc/images/routed.png)

The RTL is frozen (commit 693d55a, see `doc/plan.rst`). The design has been taken through the whole flow
once at full size: synthesis, floorplan, scan, grid, placement, scan stitching, clock tree, global and
detailed routing, a timing ECO, fill and GDS (run 11 in `runs/`), and `make signoff` ran the full
`signoff run` and the project's checks on it, from commit 71681c2. It is not signed off. Setup at the
slow corner misses by 5.3 ns, and slew, capacitance and clock slew limits are broken on the long
nets that cause it. Those misses stand in `signoff/pending`. The next step is setup repair on
global-route parasitics before detailed routing. In a trial the resizer ended that repair at +0.052 ns
by its own estimate; the trial's stage report was not finished (see `runs/fanout_and_naming.rst`).

| Closed | Open |
|---|---|
| specification, interface and review tables (`doc/`) | setup at the slow corner: -5.318 ns, 844 endpoints |
| RTL of every unit, frozen at 693d55a, 87,644 logic cells | slew (560 pins) and capacitance (114 pins) at the slow corner |
| bench, gate-level runs on both netlists, RTL comparison, equivalence, structure, crossings | clock pin slew on one leaf net (2 pins, 1,433 ps at the typical corner) |
| coverage 100% of lines and branches less 19 written exclusions; mutants 29 of 30 and 18 of 20 | three mutant survivors that no port sequence tells apart |
| hold at every corner and mode after the ECO, worst +0.023 ns at the fast corner | the late I/O change (ECO) |
| DRC (the kit's main rules) and LVS of the final GDS; routing, antennas, placement, grid, macros, power, IR drop 0.10% | field pictures beyond 4 field lines, matrices per program |
| port registers within 0.27 ns of the register mean; SDC, exceptions and constraints checks | the sign-off record (`runs/signoff.csv`), not yet written |
| read-to-port bound of 14 cycles, IEEE 1180 on the model and on the RTL, reciprocal proof, four-state reset check, scan shift on the final netlist, floorplan check | |

## Sign-off

`make signoff THREADS=8` at commit 71681c2 rebuilt the stages from the final database on (fill and
GDS) and ran `signoff run signoff/helvetios_rq.toml` (logs in `build/signoff/helvetios_rq`) and the
project's checks. It ended SIGNOFF FAIL: 26 checks passed, and slack, electrical, clocks and record
failed, all four listed in `signoff/pending`. Its results by group:

| Group | Check | Result |
|---|---|---|
| function | lock, design, bench, coverage, mutants, gatesim | pass (gatesim 24 of 24 runs on the synthesized and the final netlist) |
| project | goals, record | goals pass (`bench_mb_cycles` 388); record fails, because the run was made without `--record` |
| logic | size, equiv, structure, crossings | pass |
| logic | rtl | pass, 6 of 6 (final netlist against the RTL) |
| timing | slack | fail: setup func slow -5.318 ns; hold (worst +0.023 ns) and every other mode and corner pass |
| timing | electrical | fail: slew and capacitance in both modes at all three corners |
| timing | clocks | fail: clock pin slew at the typical corner (2 pins); latency and port skew pass |
| timing | corners, parasitics, sdc, constrained, exceptions | pass |
| layout | placement, macros, grid, routing, antenna, power | pass |
| layout | ir | pass: 0.10% static drop on VDD, fed over its 112 TopMetal1 pin shapes |
| decks | lvs | pass, 12 of 12 (Magic extraction of the GDS against the database) |
| decks | drc (main rules) | pass, 3 of 3 |

The project's own checks all passed in the same run: read-to-port count 14 (limit 14), IEEE 1180 on
the model and on the RTL, the four-state reset simulation of the synthesized netlist, the scan shift
through all eight chains of the final netlist, and the floorplan check (54.1% less the keep-out).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, slow corner | 8.51 ns, setup slack 0 or more | -5.318 ns (misses) | `signoff`, 71681c2 |
| hold, 50 ps uncertainty | 0 or more | +0.023 ns worst, fast corner | `signoff`, 71681c2 |
| port registers from the register mean | 500 ps | within 0.27 ns | run 11, ECO stage |
| throughput | 400 cycles a macroblock | 388 (`bench_mb_cycles`) | `signoff`, 71681c2 |
| coefficient-buffer read to output port | 14 cycles | 14 | `make latency`, 71681c2 |
| outline | 3:2 at 52% less the keep-out | core 2,890 x 1,930 um, die 2,930 x 1,970 um (5.77 mm2), 54.1% at detailed placement | `scripts/check_floorplan.py`, run 11 |
| keep-out | 150 x 150 um at the south-east, empty | empty | `scripts/check_floorplan.py`, run 11 |
| cells | estimate 31,000; locked bar 93,000 | 87,644 logic cells at 4 multipliers | synthesis, d2d49bc |
| scan | full scan, eight chains | 17,162 flops, 7 x ~2,433 and 1 x 129; shift passes on the final netlist | `make scan_shift_final`, 71681c2 |
| IDCT accuracy | IEEE 1180 | model passes (peak MSE 0.0115); RTL equals the model on all 3,840,064 samples | `make ieee1180`, `make ieee1180_rtl` |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `signoff`, 71681c2 |
| coverage | 90% of lines and branches | 100% and 100%, with 19 points excluded for a written reason | `signoff`, 71681c2 |
| static IR drop | 3% a rail | 0.10% on VDD | `signoff`, 71681c2 |
| power | | 120.46 mW (`power_mw`, workload run) | `signoff`, 71681c2 |

The transform parameter is 4. Three multipliers give 85,912 cells, nearest the estimate, but about 530
cycles a macroblock, which misses the throughput target. The derivation is in `doc/plan.rst`.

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
- Placement parasitics miss the long nets around the window macros: a placement at +0.027 ns after the
  tree extracted at -3.948 ns once routed. The first ECO, which repaired on extracted parasitics, sized
  its new buffers for wires of no load and left setup at -4.017 ns.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the reciprocal proof, the IEEE 1180 test and the case generator |
| `tests/` | bench cases generated by the model (`cases/`), the IEEE 1180 and reset benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, scan, grid, placement, clock tree, routing, ECO, fill and stream-out stages |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan, read-to-port latency, reset, scan shift, IEEE 1180 on the RTL) |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |

## Tools

The build needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3.11 with NumPy,
KLayout's Python module, GNU make and the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the machine's
`signoff` command, which the project needs and does not contain. Only its SIGNOFF PASS counts as signed
off.

`make signoff THREADS=8` rebuilds every stage whose inputs changed, up to `final.gds`, runs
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
fanout), `signoff run --early` on the placed database, and the floorplan check.
