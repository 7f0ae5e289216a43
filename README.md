# Helvetios-RQ

Helvetios-RQ is the drift-compensated requantizer of an MPEG-2 statistical-multiplex transrater. It
takes macroblocks of quantized levels from the stream parser, rebuilds the coefficients, adds the
forward DCT of the motion-compensated drift, divides by the rate controller's new scale, and sends the
new levels on. The requantization error goes through an IEEE 1180 inverse DCT and is written as an
8-bit error frame to DRAM over a 128-bit AXI4 master, from which two on-chip windows read it back for
motion compensation. It is built flat in IHP SG13G2 as `helvetios_rq` at 117.5 MHz, with eight SRAM
macros, and is configured over the chip's register ring.

![Placed layout](doc/images/placed.png)

The RTL is frozen (commit 693d55a, see `doc/plan.rst`). The design is placed, scan-stitched, clocked and
globally routed at full size, and detailed routing is running. It is not signed off: the full
`signoff run` has not been made on a routed database yet. Figures below name the commit or the run
that made them.

| Closed | Open |
|---|---|
| specification, interface and review tables (`doc/`) | detailed routing, ECO, fill and GDS of the frozen netlist |
| RTL of every unit, frozen at 693d55a, 87,644 logic cells | full `signoff run` in both modes at every corner |
| bench: 12 runs pass, coverage 100% of lines and branches less 19 written exclusions | hold, IR drop, DRC, LVS and power on the routed layout |
| no net but the clocks' over the fanout limit of 8 after placement | three mutant survivors that no port sequence tells apart |
| clock tree with early SRAM taps, setup +0.027 ns slow, hold +0.077 ns fast (run 11) | the late I/O change (ECO) |
| global routing with no overflow, antennas repaired (run 11) | field pictures beyond 4 field lines, matrices per program |
| RTL comparison, equivalence, structure, crossings and gate-level runs pass on the globally routed netlist | |
| read-to-port bound of 14 cycles, IEEE 1180 on the model and on the RTL, reciprocal proof, four-state reset check, scan shift | |

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, slow corner | 8.51 ns, setup slack 0 or more | +0.027 ns after the clock tree; routed figure not yet made | run 11, `runs/` |
| hold, fast corner, 50 ps | 0 or more | +0.077 ns after the clock tree | run 11 |
| register ring, 25 MHz | 40 ns | met at placement | run 6 |
| port registers from the register mean | 500 ps | -0.158 to +0.139 ns, slow corner | run 11, clock tree |
| throughput | 400 cycles a macroblock | 388 (`bench_mb_cycles`) | `signoff`, commit ff2b102 |
| coefficient-buffer read to output port | 14 cycles | 14 | `make latency`, commit ff2b102 |
| outline | 3:2 at 52% less the keep-out | core 2,890 x 1,930 um, die 2,930 x 1,970 um, 54.1% at detailed placement | `scripts/check_floorplan.py`, run 11 |
| keep-out | 150 x 150 um at the south-east, empty | empty | `scripts/check_floorplan.py`, run 11 |
| cells | estimate 31,000; locked bar 93,000 | 87,644 logic cells at 4 multipliers | synthesis, commit d2d49bc |
| scan | full scan, eight chains | 17,162 flops, 7 x ~2,433 and 1 x 129 | `scripts/check_floorplan.py`, run 11 |
| IDCT accuracy | IEEE 1180 | model passes (peak MSE 0.0115); RTL equals the model on all 3,840,064 samples | `make ieee1180`, `make ieee1180_rtl` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `signoff`, commit ff2b102 |
| coverage | 90% of lines and branches | 100% and 100%, with 19 points excluded for a written reason | `signoff`, commit ff2b102 |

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
- Global routing estimated clock latencies up to 5.2 ns (against 2.9 ns after the tree) and hold down
  to -1.9 ns for registers near the luma band, where placement parasitics show neither; the routed,
  extracted figures decide.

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
