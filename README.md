# Helvetios-RQ

Helvetios-RQ is the drift-compensated requantizer of an MPEG-2 statistical-multiplex transrater. It is
built flat as `helvetios_rq` in IHP SG13G2 at 117.5 MHz, with eight SRAM macros, and the ECO revision
`helvetios_rq_eco` moves the AXI pins to the east edge with revised I/O budgets.

![Detailed placement of the release 1.1 base](doc/images/placed.png)

The picture is the detailed placement of the release 1.1 base (run 23, fb32ed3), with the six window
macros in two rows at the north, the level and write-back buffers at the south-west, and the keep-out at
the south-east corner. The routed pictures in `doc/images/` are those of release 1.0 (runs 20 and 21,
[runs/release_1.0_checks.rst](runs/release_1.0_checks.rst)).

**Release 1.0 is commit 4d26d37, and both revisions are signed off in it.** Release 1.1 is in
progress. Its RTL takes each program's weight matrices as matrix words on the input link into two
matrix sets, so that programs with different matrices can be interleaved picture by picture, drives the
window writes from one register copy for each column of window macros, and its flow adds spare cells,
shares tie cells and reads the parasitics before the SDC. The 1.1 RTL, bench and flow have landed and
pass CI. The first rebuild of the base (run 23) met timing with more margin than release 1.0 but ended
SIGNOFF FAIL on two checks, so neither revision is signed off for 1.1.

## Targets and results

The release 1.0 figures of the base are those of run 20 (a clean `make signoff` at e827e8b), and those
of the ECO revision come from run 21 (`make eco_io` at 8b45d74, signed off at 29c3be1). The release runs
of both revisions at 4d26d37 measured the same figures ([runs/release.rst](runs/release.rst)). The
release 1.1 figures so far come from synthesis at 76a9062, from run 23 at fb32ed3 and its failed
sign-off ([runs/run23.rst](runs/run23.rst)), and from `signoff run --only
lock,design,bench,coverage,mutants` on the RTL and bench of c1abb6f.

| Target | Limit | Base 1.0, run 20 (e827e8b) | ECO 1.0, run 21 (8b45d74) | Base 1.1 | ECO 1.1 | Measured by |
|---|---|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) | 8.51 ns | 8.51 ns | 8.51 ns, not signed off (run 23) | not yet run | `signoff` slack |
| setup margin, slow corner | 0 or more, 250 ps uncertainty | +0.191 ns | +0.080 ns (AXI ready path) | +0.287 ns (run 23, not signed off) | not yet run | `signoff` slack |
| hold margin, fast corner | 0 or more, 50 ps uncertainty | +0.038 ns | +0.038 ns | +0.052 ns (run 23, not signed off) | not yet run | `signoff` slack |
| logic cells, buffers and ties aside | 93,000 (sign-off's size limit, 1.5 times the locked 62,000); estimate 31,000 | 87,644 | same netlist | 91,235 at synthesis (76a9062), 91,227 by sign-off's count (run 23) | not yet run | synthesis, `signoff` size |
| die area | 5,772,100 um2 (2,930 x 1,970 um, 3:2) | 5,772,100 um2 | frozen | 5,772,100 um2 (run 23) | not yet run | `signoff` goals |
| utilization | 52% less the keep-out, within 3 points | 54.2% at detailed placement | frozen | 54.8% at the spare cell stage (run 23) | not yet run | `scripts/check_floorplan.py` |
| keep-out | 150 x 150 um at the south-east, empty | empty | frozen | empty at placement (run 23) | not yet run | `scripts/check_floorplan.py` |
| throughput (`bench_mb_cycles`) | 400 cycles a macroblock | 388 | 388 | 388 (I, P and B pictures each 388) | not yet run | `signoff` goals |
| coefficient-buffer read to output port | 14 cycles | 14 | same RTL | 14 (run 23) | not yet run | `make latency` |
| coverage | 90% of lines and branches | 100% and 100%, 19 points excluded for a written reason | same RTL | 100% and 100% (2,564 lines, 1,060 branches), 29 of 1,365 points excluded for a written reason | not yet run | `signoff` coverage |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | same RTL | 29 of 30, 17 of 20 | not yet run | `signoff` mutants |
| bench on the netlists | every case | gate-level 24 of 24 | 24 of 24 | 24 of 24 (run 23) | not yet run | `signoff` gatesim |
| DRC | the kit's main rules, no waiver | 0 markers | pass | 0 markers (run 23) | not yet run | `signoff` drc |
| LVS | match | 12 of 12 | pass | pass (run 23) | not yet run | `signoff` lvs |
| static IR drop | 3% a rail | 0.095% (VSS), 0.062% (VDD) | 0.095% | 0.056% (VSS), 0.052% (VDD) (run 23) | not yet run | `signoff` ir |
| instances changed by the ECO | 6% | not applicable | 0.44% (0 added, 0 resized, 527 moved) | not applicable | not yet run | `signoff` frozen, goals |
| clock pin slew, typical corner | 150 ps | 89.5 ps | 89.5 ps | 99.7 ps (run 23) | not yet run | `signoff` clocks |
| SRAM input slew, slow corner | 0.5952 ns | 0.469 ns | 0.469 ns | 0.460 ns (run 23) | not yet run | `signoff` electrical |
| SRAM read data capacitance, slow corner | 64 fF | 55 fF | not recorded | 64.06 fF, over by 0.06 fF (run 23) | not yet run | `signoff` electrical |
| final netlist against the RTL | every register | pass | pass | 332 of 18,910 registers unpaired or differing (run 23) | not yet run | `signoff` rtl |
| port registers from the register mean | 500 ps | within 0.264 ns | within 0.265 ns | within 0.278 ns (run 23) | not yet run | `signoff` clocks |
| AXI output budget | base 3.8 ns, ECO 4.6 ns | +2.611 ns (`axi_bready`) | +1.807 ns (`axi_bready`) | +2.194 ns (`axi_bready`, run 23) | not yet run | `signoff` slack |
| scan | full scan, eight chains | 17,162 flops, shift passes on the final netlist | shift passes on run 21's netlist | 18,244 flops, shift passes on the final netlist (run 23) | not yet run | `make scan_shift_final` |
| IDCT accuracy | IEEE 1180 | model passes (peak MSE 0.0115), RTL equals the model on 3,840,064 samples | same RTL | RTL equals the model on 3,840,064 samples (run 23) | not yet run | `make ieee1180`, `make ieee1180_rtl` |
| power | none | 120.13 mW (clock 38.27 mW) | 120.21 mW (clock 38.30 mW) | 115.3 mW (clock 39.07 mW, run 23) | not yet run | `signoff` power |

The flow's own port margins of both revisions, level outputs included, are in
[runs/late_io_change.rst](runs/late_io_change.rst). The transform parameter is 4, since three
multipliers miss the throughput target (`doc/plan.rst`, section "Size and the transform parameter").
Release 1.1's workload adds a B picture, so its `bench_mb_cycles` is the largest of an I, a P and a B
picture.

## Status

Closed in release 1.0:

- `signoff run --release` of both revisions on clean clones of 4d26d37 ended SIGNOFF PASS with lock and
  record ([runs/release.rst](runs/release.rst)).
- The base's SIGNOFF PASS from an empty build folder, with every project check (run 20,
  [runs/run20.rst](runs/run20.rst)).
- The late I/O change, SIGNOFF PASS of `helvetios_rq_eco` frozen against run 20 (run 21,
  [runs/run21.rst](runs/run21.rst), [runs/late_io_change.rst](runs/late_io_change.rst)).
- Hand-off views of both revisions, built and checked, and the chip integration notes
  ([doc/integration.rst](doc/integration.rst)).
- Every project check seen to fail on a bad input ([runs/check_failures.rst](runs/check_failures.rst)).
- The check-by-check record of both revisions is [runs/release_1.0_checks.rst](runs/release_1.0_checks.rst).

Landed for release 1.1:

- The specification of matrix words and two matrix sets, every case where requests meet
  ([doc/interface.rst](doc/interface.rst)), and a third design review with the test or run behind each
  finding ([doc/design_review.rst](doc/design_review.rst)).
- The RTL, model, bench and cases. `matrix_programs` failed on the release 1.0 RTL and passes on 1.1,
  the I, P and B pictures of `workload` each take 388 cycles a macroblock, and coverage and mutants
  pass ([runs/matrix_sets.rst](runs/matrix_sets.rst)).
- Spare cells (177 groups, 1,239 cells, 18,627 um2), shared tie cells, which bring the placement back to
  54.8%, and parasitics read before the SDC in the flow.
- The window write copies: after detailed routing of run 23 the worst SRAM input slew was 0.513 ns
  at slow, under the limit of 0.5952 ns, where run 18 had 11 pins over it.

Open for release 1.1:

- The base's SIGNOFF PASS. Run 23 (fb32ed3) ended SIGNOFF FAIL on two checks and passed the other 27
  ([runs/run23.rst](runs/run23.rst)). One SRAM read data net is 0.06 fF over its limit, which the ECO
  stage now buffers (620aa28, tried on run 23's database, not yet rerun). The RTL comparison leaves
  332 registers of the transforms unpaired or differing, although equivalence with the synthesized
  netlist passed. Its cause is not yet found.
- The ECO on the new base, its SIGNOFF PASS, and hand-off views of both revisions.
- The timing tables of the integration notes from the new runs.
- A comparison of the flow's port-path figures with sign-off's now that the flow reads the parasitics
  first.
- The release run, `signoff run --release` of both revisions on one clean commit.

Open since release 1.0:

- Mutant survivors that no port sequence tells apart (three of release 1.0, and one of 1.1 that only
  rewrites the data a macro holds).
- Field pictures beyond 4 field lines.
- CI takes about 22 to 26 minutes, above the 20 aimed at.

`signoff/pending` is empty.

## Building and tools

The build needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3.11 with NumPy,
KLayout's Python module, GNU make, ImageMagick (for the layout pictures) and the IHP SG13G2 kit in
`$PDK_ROOT`. It also needs the installed
`signoff` command, which is the project's sign-off and is not part of the repository. Only its SIGNOFF
PASS counts as signed off.

`make signoff THREADS=10` rebuilds every stage whose inputs changed, up to `final.gds`, runs
`signoff run signoff/helvetios_rq.toml` and the project's own checks (`make own_checks`), and fails at
the end if any of them failed. `make eco_io` builds the ECO revision from the base's final database, and
`make handoff` (with `REVISION=helvetios_rq_eco` for the ECO revision) writes the views that chip
integration takes ([doc/integration.rst](doc/integration.rst)).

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
| `scripts/` | the project's own checks, the layer RC fit and the net correlation |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs ([runs/runs.rst](runs/runs.rst)) and their records |

## Test command

```
bash .ci/run
```

This runs `make ci`: the bench, coverage and the mutant check through `signoff`, the IEEE 1180 test of
the RTL inverse DCT, synthesis and the flow through scan stitching (which fail on an unconstrained endpoint, an unmatched
constraint, an illegal macro, an unconnected supply or a tie cell over its fanout), `signoff run
--early` on the placed database, and the floorplan check. Its whole output goes to `build/ci.log`, and the run prints one line
a check and closes on the count, `N passed, N failed`. A clean clone of 47067c1 ran it in 1,342 s, with 17 checks passed, beside a flow run on the same machine.

## Limits of the function

- Field pictures are compensated within 4 field lines up and down. Vectors that reach further read zero
  error and are counted in `OUT_OF_WINDOW`.
- Dual-prime prediction is not accepted.

## Known weaknesses

The weaknesses of release 1.0 are detailed in [runs/weaknesses_1.0.rst](runs/weaknesses_1.0.rst), and
those found in release 1.1 in [runs/matrix_sets.rst](runs/matrix_sets.rst) and the third design review.

- Four mutants survive the bench. Three are release 1.0's registers whose effect no port sequence shows.
  The fourth, the column 0 window write valid stuck at 1, only rewrites the data that its macro already
  holds, because every column copy loads on every half-beat.
- The AXI sending channels move one item every two cycles, which covers a macroblock's writes but halves
  the peak rate.
- The error store's column queue is one column deep, enough for the requantizer's head start of 14
  cycles and no more.
- The 14-cycle bound assumes five header words between macroblocks, so an empty picture after a format
  error could delay the next levels.
- The window read registers use the capture enable of the SRAM wrapper, not a clock gate.
- A malformed picture header in place of an expected word is counted twice, by the RTL and the model
  alike. No run sends one.
- Two branches are reached only with write responses held back 800 cycles, so a timing change could
  lose them unseen until the coverage run.
- The RTL's IEEE 1180 figures in the 256 and 300 sets use a reference clipped to 8 bits
  ([doc/plan.rst](doc/plan.rst)).
- A new intra DC level is limited to 2,047, not to the range of its DC precision, so an intra DC level
  out of range at the input leaves out of range.
- The faults of the third review's row 3 (a set freed or selected one position early) pass the bench's
  data checks, because an output stall always holds an even position in the reciprocal. Only a
  simulation assertion in `helvetios_rq` catches them.
- `core_reset`'s first reset is meant to fall inside read and write bursts, but lands between them.
- The bench does not check that every output stall of `matrix_programs` was used.
- Utilization is 54.8%, inside the floorplan check's 3 points but near its edge, since the outline is
  fixed and release 1.1 added a matrix set and spare cells.
- The constraint check passes a clock pin tied low only on the spare flops, by name.
- The global-route estimate gives about 0.9 times sign-off's capacitance on long nets, so the ECO stage
  is left a few repairs (run 11, [runs/correlation.rst](runs/correlation.rst)).
- The ECO stage estimates the nets it builds from their placement, a third of the extracted capacitance
  on nets that detour round the macros.
- Clock pin slew is repaired at global routing against 160 ps at slow, which bounds sign-off's 150 ps at
  typical only through the ratio of the corners ([runs/clock_pin_slew.rst](runs/clock_pin_slew.rst)).
- The floorplan check's utilization rule judges a placed database, so `make signoff` runs it on the
  detailed placement ([runs/check_failures.rst](runs/check_failures.rst)).
- The ECO's `eco_electrical.rpt` is empty when there is no violator, and its scan shift check reads the
  base's chain report ([runs/run21.rst](runs/run21.rst)).
