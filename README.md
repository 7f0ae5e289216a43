# Helvetios-RQ

Helvetios-RQ is the drift-compensated requantizer of an MPEG-2 statistical-multiplex transrater. It is
built flat as `helvetios_rq` in IHP SG13G2 at 117.5 MHz, with eight SRAM macros, and the ECO revision
`helvetios_rq_eco` moves the AXI pins to the east edge with revised I/O budgets.

![Routed base of run 37](doc/images/routed.png)

The picture is the routed base of run 37 (20b0e55's synthesis, closed at 7134503), with
the six window macros in two rows at the north, the level and write-back buffers at the south-west, and
the keep-out at the south-east corner. `doc/images/` also holds the routed ECO revision of run 37
(`doc/images/routed_eco.png`), with the AXI pins on the east edge, and release 1.1's detailed placement
of run 24.

**Release 1.0 is commit 4d26d37, and both revisions are signed off in it.** Release 1.1 takes each
program's weight matrices as matrix words on the input link into two matrix sets, so that programs with
different matrices can be interleaved picture by picture. Its first layout (runs 24 and 25) ended
SIGNOFF OPEN on the RTL comparison. The RTL was then mended for B-picture throughput with field motion
and for a malformed early picture header counted twice, and `make signoff` now builds and signs off
both revisions. Run 29, `make -j2 signoff THREADS=10` on a clean clone of beed367, rebuilt the base
from an empty build folder and signed it off ([runs/run29.rst](runs/run29.rst)). Run 30, the same
command on a clean clone of 03cc4d2 whose build folder held run 29's stages, built the late I/O change
on that base and signed off both: **SIGNOFF PASS of `helvetios_rq` and of `helvetios_rq_eco` with
`--record`**, the RTL comparison included, the ECO revision frozen against the base, and every own check
of both passed ([runs/run30.rst](runs/run30.rst)). **Release 1.1 is commit 1f6a7ee**: `signoff run
--release` of both revisions passed on it, with lock and record ([runs/release.rst](runs/release.rst)).

Release 1.1 shared every luma line between the two luma macros of a window, against the requirements'
split by line parity. The RTL now keeps the even lines in one macro and the odd lines in the other, and
holds B pictures within 400 cycles a macroblock with a new order of the window fill, with bursts
returned in order and also out of order and interleaved
([runs/window_parity.rst](runs/window_parity.rst)). Run 32 laid out the split and failed sign-off on an
unbuffered scan input ([runs/run32.rst](runs/run32.rst)), and run 33, laid out again with every scan
input buffered, stopped in its second closure round on a resizer error, which led to the closure
rounds' present settings ([runs/run33.rst](runs/run33.rst)). Run 34 laid out the current RTL
([runs/run34.rst](runs/run34.rst)), and run 35 took it through closure rounds that also repair slew on
the extracted routes; both its sign-offs failed only the RTL comparison, which passes since synthesis
names the registers right after techmap and merges no flip-flop of motion compensation or the window
fill after that (20b0e55, [runs/run35.rst](runs/run35.rst)). Run 36 laid out that synthesis from an
empty build folder, and its base reached SIGNOFF PASS with setup +0.121 ns and hold +0.055 ns, a few ps
under release 1.1's ([runs/run36.rst](runs/run36.rst)). Run 37 put run 36's closure rounds through a new
margin stage (7134503), which resized one register and added two delay cells, and built the late I/O
change on that base. **Both revisions of the current RTL are signed off: SIGNOFF PASS of `helvetios_rq` and of
`helvetios_rq_eco` with `--record`**, the RTL comparison passing 6 of 6 in each, the ECO revision
`frozen` 7 of 7 against the base with 0.46% of instances changed, and every own check of both passed.
Setup is +0.161 ns in both and hold +0.072 ns in the base and +0.080 ns in the ECO revision, above runs
29 and 30 (+0.123 ns and +0.063 ns) ([runs/run37.rst](runs/run37.rst)). The table's columns for the current RTL give run 37's figures.

## Targets and results

The release 1.0 figures come from run 20 (a clean `make signoff` at e827e8b) and run 21 (`make eco_io`
at 8b45d74, signed off at 29c3be1), and the release runs at 4d26d37 measured the same
([runs/release.rst](runs/release.rst)). The release 1.1 figures come from run 24 (`make signoff` at
7623f27 on run 23's databases up to detailed routing, [runs/run24.rst](runs/run24.rst)) and run 25
(`make eco_io` at 7623f27 on run 24's final database, signed off in the working tree at 6df1ee1,
[runs/run25.rst](runs/run25.rst)). Both sign-offs ran again at 91fa1ec and at bc9ebe9, after bench
changes, and measured the same. After the build machine was replaced, run 26 rebuilt the base from an
empty build folder at 5bf10a6, and then the ECO revision on it; both gave every figure of runs 23 to 25
again, in the stages and in sign-off ([runs/run26.rst](runs/run26.rst)). Run 27 rebuilt both from an
empty build folder again at e354a1c, with only the clock pin count guard's floor raised, and gave every
figure of run 26 once more ([runs/run27.rst](runs/run27.rst)). Run 28 rebuilt both from global route
at cc522bf, with the flow's slew lists read after a full delay update; every database came out identical
to run 27's, with the same sign-off figures ([runs/run28.rst](runs/run28.rst)). Release 1.1 as
mended: the base column comes from the base's sign-offs in run 29 (beed367) and run 30 (03cc4d2), which
gave the same figures, and the ECO column from run 30's ([runs/run29.rst](runs/run29.rst),
[runs/run30.rst](runs/run30.rst)). `runs/signoff.csv` held both from 1f6a7ee. The columns of the
current RTL come from run 37 (`make -j3 signoff THREADS=14 SIGNOFF_JOBS=10` on a clean clone of 7134503
that held run 36's stages up to the closure rounds, [runs/run37.rst](runs/run37.rst)), and `runs/signoff.csv` holds the records that its `--record` wrote.

| Target | Limit | Base 1.0, run 20 | ECO 1.0, run 21 | Base 1.1 first layout, run 24 | ECO 1.1 first layout, run 25 | Base 1.1, runs 29 and 30 | ECO 1.1, run 30 | Base, run 37 (7134503) | ECO, run 37 | Measured by |
|---|---|---|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | OPEN: 28 passed, rtl open | OPEN: 29 passed, rtl open | PASS: 29 passed, in both runs | PASS: 30 passed | PASS: 29 passed | PASS: 30 passed; frozen 7 of 7 | `signoff` |
| core clock | 117.5 MHz (8.51 ns) | 8.51 ns | 8.51 ns | 8.51 ns | 8.51 ns | 8.51 ns | 8.51 ns | 8.51 ns | 8.51 ns | `signoff` slack |
| setup margin, slow corner | 0 or more, 250 ps uncertainty; release 1.1 at least +0.080 ns | +0.191 ns | +0.080 ns (AXI ready path) | +0.287 ns | +0.143 ns | +0.123 ns (drift store read select, [runs/run29.rst](runs/run29.rst)) | +0.123 ns (the same drift store path; AXI ports +0.202 ns) | +0.161 ns (drift transpose occupancy into a compensation lane filter) | +0.161 ns (the base's drift transpose path) | `signoff` slack |
| hold margin, fast corner | 0 or more, 50 ps uncertainty; release 1.1 at least +0.038 ns | +0.038 ns | +0.038 ns | +0.052 ns | +0.052 ns | +0.063 ns | +0.063 ns | +0.072 ns (`in_scale[7]` into its port register) | +0.080 ns (a scan data path of the error transform's transpose) | `signoff` slack |
| logic cells, buffers and ties aside | 93,000 (sign-off's size limit, 1.5 times the locked 62,000); estimate 31,000 | 87,644 | same netlist | 91,235 at synthesis, 91,227 by sign-off's count | same netlist | 91,484 at synthesis | same netlist | 91,324 at synthesis, 91,316 by sign-off's count | same netlist | synthesis, `signoff` size |
| die area | 5,772,100 um2 (2,930 x 1,970 um, 3:2) | 5,772,100 um2 | frozen | 5,772,100 um2 | frozen | 5,772,100 um2 | frozen | 5,772,100 um2 | frozen | `signoff` goals |
| utilization | 52% less the keep-out, within 3 points | 54.2% | frozen | 54.8% | frozen | 55.0% | frozen | 54.9% | frozen | `scripts/check_floorplan.py` |
| keep-out | 150 x 150 um at the south-east, empty | empty | frozen | empty | frozen | empty | frozen | empty | frozen | `scripts/check_floorplan.py` |
| throughput (`bench_mb_cycles`) | 400 cycles a macroblock | 388 (P picture) | 388 | 388 for each of I, P and B | 388 | 390 (inner rows of a 22 x 6 B picture at 30-cycle reads); I and P 388 | 390 | 388 (inner rows of the 22 x 6 B picture); 388.0 on each of 14 B pictures of `make throughput` and of `make throughput_reorder` | 388 | `signoff` goals |
| coefficient-buffer read to output port | 14 cycles | 14 | same RTL | 14 | same RTL | 14 | same RTL | 14 | same RTL | `make latency` |
| coverage | 90% of lines and branches | 100% and 100%, 19 points excluded | same RTL | 100% and 100% (2,564 lines, 1,060 branches), 29 of 1,365 points excluded | same RTL | pass, 28 of 1,373 points left out | same RTL | pass, 100% and 100% | same RTL | `signoff` coverage |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | same RTL | 29 of 30, 17 of 20 | same RTL | pass, 3 survivors | same RTL | pass, 4 survivors | same RTL | `signoff` mutants |
| bench on the netlists | every case | gate-level 24 of 24 | 24 of 24 | 24 of 24; 2 of 2 on the synthesized netlist | 24 of 24 | 24 of 24; 2 of 2 on the synthesized netlist | 24 of 24 | gate-level 24 of 24; 2 of 2 on the synthesized netlist | 24 of 24 | `signoff` gatesim, `make netlist_bench` |
| final netlist against the RTL | every register | pass | pass | open: 332 of 18,910 transform registers unpaired or differing (tool row) | open, the same 332 registers (tool row) | pass, 6 of 6 | pass, 6 of 6 | pass, 6 of 6 | pass, 6 of 6 | `signoff` rtl |
| equivalence with the synthesized netlist | every register | pass | pass | 6 of 6 | 6 of 6 | 6 of 6 | 6 of 6 | 6 of 6 | 6 of 6 | `signoff` equiv |
| DRC | the kit's main rules, no waiver | 0 markers | pass | 0 markers | 0 markers | pass | pass | 0 markers, 3 of 3 | pass | `signoff` drc |
| LVS | match | 12 of 12 | pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | `signoff` lvs |
| static IR drop | 3% a rail | 0.095% (VSS), 0.062% (VDD) | 0.095% | 0.056% (VSS), 0.052% (VDD) | 0.056% (VSS), 0.052% (VDD) | 0.088% (VSS), 0.077% (VDD) | 0.087% (VSS), 0.077% (VDD) | 0.0745% (VSS), 0.0735% (VDD) | 0.0745% (VSS), 0.0735% (VDD) | `signoff` ir |
| instances changed by the ECO | 6% | not applicable | 0.44% (0 added, 0 resized, 527 moved) | not applicable | 0.45% (0 added, 1 resized, 522 moved) | not applicable | 0.45% (1 resized, 527 moved; its count leaves out the 53 antenna diodes) | not applicable | 0.46% (5 added, 3 resized, 519 moved; its count leaves out the antenna diodes) | `signoff` frozen, goals |
| clock pin slew, typical corner | 150 ps | 89.5 ps | 89.5 ps | 99.7 ps | 99.7 ps | 96.5 ps | 96.5 ps | 99.4 ps | 99.4 ps | `signoff` clocks |
| SRAM input slew, slow corner | 0.5952 ns | 0.469 ns | 0.469 ns | 0.466 ns | 0.466 ns | 0.476 ns | 0.476 ns | 0.474 ns | 0.471 ns | `signoff` electrical |
| SRAM read data capacitance, slow corner | 64 fF | 55 fF | not recorded | 56.3 fF | 56.3 fF | 56.2 fF | 56.2 fF | 54.6 fF | 54.6 fF | `signoff` electrical |
| port registers from the register mean | 500 ps | within 0.264 ns | within 0.265 ns | within 0.278 ns | within 0.278 ns | within 0.346 ns | within 0.346 ns | within 0.372 ns | within 0.374 ns | `signoff` clocks |
| AXI output budget | base 3.8 ns, ECO 4.6 ns | +2.611 ns (`axi_bready`) | +1.807 ns (`axi_bready`) | +2.194 ns (`axi_bready`) | +1.557 ns (`axi_bready`) | +2.539 ns (`axi_bready`) | +1.693 ns (`axi_bready`) | +2.453 ns (`axi_bready`) | +1.759 ns (`axi_bready`) | `signoff` slack |
| scan | full scan, eight chains | 17,162 flops, shift passes | shift passes | 18,244 flops, shift passes on the final netlist | shift passes on run 25's netlist | 18,316 flops, shift passes on the final netlist | shift passes on its own netlist and chain report | 18,330 flops, shift passes on the final netlist | shift passes on its own netlist and chain report | `make scan_shift_final` |
| IDCT accuracy | IEEE 1180 | model passes, RTL equals the model on 3,840,064 samples | same RTL | the same | same RTL | the same | same RTL | same inverse DCT | same RTL | `make ieee1180`, `make ieee1180_rtl` |
| power | none | 120.13 mW (clock 38.27 mW), P pictures | 120.21 mW | 115.30 mW (clock 39.07 mW), I, P and B pictures | 115.37 mW (clock 39.10 mW) | 123.16 mW (clock 38.87 mW), with the 22 x 6 B picture | 123.23 mW (clock 38.89 mW) | 123.06 mW (clock 38.56 mW) | 123.16 mW (clock 38.58 mW) | `signoff` power |

The transform parameter is 4, since three multipliers miss the throughput target (`doc/plan.rst`,
section "Size and the transform parameter"). The flow's own port margins of release 1.0 are in
[runs/late_io_change.rst](runs/late_io_change.rst). With the parasitics read before the SDC, the flow's
final report of run 24 gives `axi_bready` +2.195 ns against sign-off's +2.194 ns, and in the ECO revision the flow and sign-off both give +0.143 ns on the ready path `axi_arready` and +1.557 ns on `axi_bready`, where release 1.0 differed by 0.103 ns.

## Status

Closed in release 1.0:

- `signoff run --release` of both revisions on clean clones of 4d26d37 ended SIGNOFF PASS with lock and
  record ([runs/release.rst](runs/release.rst)), after the base's SIGNOFF PASS from an empty build folder
  (run 20) and the late I/O change frozen against it (run 21,
  [runs/late_io_change.rst](runs/late_io_change.rst)).
- Hand-off views of both revisions, the chip integration notes, and every project check seen to fail
  on a bad input ([runs/check_failures.rst](runs/check_failures.rst),
  [runs/release_1.0_checks.rst](runs/release_1.0_checks.rst)).

Closed for release 1.1:

- `signoff run --release` of both revisions at 1f6a7ee ended SIGNOFF PASS with lock and record (the base
  also at 03cc4d2), on the databases of runs 29 and 30 ([runs/release.rst](runs/release.rst)).
- The specification of matrix words and two matrix sets, every case where requests meet
  ([doc/interface.rst](doc/interface.rst)), and a third design review with the test or run behind each
  finding ([doc/design_review.rst](doc/design_review.rst)).
- The RTL, model, bench and cases. `matrix_programs` failed on the release 1.0 RTL and passes on 1.1
  ([runs/matrix_sets.rst](runs/matrix_sets.rst)). `workload` has a 22 x 6 B picture of bidirectional
  macroblocks, mostly with field motion, at 30 cycles of read latency. A malformed early picture
  header is counted once. Coverage and mutants pass ([runs/run29.rst](runs/run29.rst)).
- `make signoff` builds the ECO revision on the base that it has just built and signs off both, with
  the ECO revision's own floorplan check and scan shift.
- The base rebuilt from the mended RTL with the same floorplan scripts and signed off in run 29, and
  again in run 30: SIGNOFF PASS with `--record`, the RTL comparison included, and every own check
  passed. Hold is +0.063 ns at fast, above release 1.1's first layout (+0.052 ns). Its setup margin,
  +0.123 ns at slow, is below that layout's +0.287 ns: the drift store's read select crosses five
  placement buffers, logic that did not change, so the margin was lost to placement, which moved with
  the new window fill ([runs/run29.rst](runs/run29.rst)).
- The late I/O change on that base, built and signed off by `make signoff` in run 30: SIGNOFF PASS with
  `--record`, `frozen` 7 of 7 against run 29's base, 0.45% of instances changed, and its own floorplan
  check and scan shift passed. Hold is +0.063 ns, above the first layout's ECO revision (+0.052 ns).
  Setup is +0.123 ns, below its +0.143 ns, on the base's drift store path above; the ECO's AXI port paths
  have +0.202 ns ([runs/run30.rst](runs/run30.rst)).
- Every ECO script in the tree runs in `make signoff` on the new layout: the base's two closure rounds
  (`flow/eco.tcl`) and the late I/O change (`eco/`) are written against the design's reports, not
  against named cells of one layout, so no ECO or metal-change script was left behind.
- Window write copies for each column of window macros: the worst SRAM input slew after detailed
  routing was 0.513 ns (run 23), under the limit, where run 18 had 11 pins over it.
- Spare cells (177 groups, 1,239 cells, 18,627 um2), shared tie cells (54.8% placed), parasitics read
  before the SDC in the base and the ECO, and buffers beside SRAM read data pins near their limit.
- Hand-off views of both revisions of runs 29 and 30 (`make handoff`), each read back by its check, and
  the integration notes for them ([doc/integration.rst](doc/integration.rst)).
- `make check_failures` on run 28's databases: 70 of 70 cases failed as they should
  ([runs/check_failures.rst](runs/check_failures.rst)). `clock_pin_slew`, a miss in runs 26 and 27,
  showed that a slew read pin by pin after a change in the same session could be stale, so the clock
  pin and SRAM input slew lists now find every delay again first. The clock pin count guard's floor
  is 18,300 since run 27, below release 1.1's 18,429 clock pins, so 400 deleted registers now stop it.
  The cases added since then, 9 for `make signoff`'s ECO checks and verdicts and one for a stage stamp
  with a missing input, were each seen to fail ([runs/check_failures.rst](runs/check_failures.rst)).

Closed since release 1.1:

- Each window's luma split by line parity again, with the fill's new order, a read ID for each part,
  a split part's two bursts back to back on its ID and the last field held back to compensation's last
  luma rows, after a fourth design review ([doc/design_review.rst](doc/design_review.rst)). `make
  window_parity` checks the split and failed on release 1.1's RTL. `make throughput` gives 388.0 cycles
  a macroblock on each of 14 B frame and field pictures and failed on a copy that fetches luma first
  ([runs/window_parity.rst](runs/window_parity.rst)). Bench, coverage and mutants pass on it through
  `signoff`.
- B pictures within 400 cycles a macroblock with a memory that returns bursts of different IDs out of
  order and interleaved, each first read beat within 30 cycles and each write response within 10.
  `make throughput_reorder` runs the 14 pictures with the memory model's bounded reordering. It gave
  396.5 to 401.8 cycles a macroblock, seven pictures over 400, before the window fill was mended, and
  gives 388.0 on each since the fill requests a column only when every earlier column has been answered
  and at most five columns past the head (5a13be9). Three more memory seeds a picture gave 388.0 in all
  42 runs. A fifth design review of the request rule found no fault that it could show. The check runs
  in CI and failed on a copy with the earlier lookahead, which passes in order
  ([runs/window_parity.rst](runs/window_parity.rst), [runs/check_failures.rst](runs/check_failures.rst)).
- The closure rounds repair hold to 0.08 ns, since at 0.05 ns the resizer's placement estimate of a
  driver net hid a scan hold path in run 32 (+0.016 ns), and repair setup by sizing only, since
  rebuffering stopped run 33's second round on a partial global route ([runs/run33.rst](runs/run33.rst)).
  Run 34's final database has setup +0.188 ns at slow and hold +0.072 ns at fast in the flow's own
  timing, above runs 29 and 30 (+0.123 ns and +0.063 ns) ([runs/run34.rst](runs/run34.rst)).
- Slew on extracted routes: the closure rounds buffer, beside its driver, every signal net whose worst
  pin at slow is over 85% of the cells' 2.5074 ns limit on its extraction (`flow/signal_slew.tcl`),
  since `repair_design` judged run 34's `_049915_` (2.534 ns) on a placement estimate and left it. In
  run 35 the rounds buffered it and eight other nets, and sign-off's electrical check passed 19 of 19,
  with setup +0.196 ns and hold +0.063 ns, no lower than runs 29 and 30 ([runs/run35.rst](runs/run35.rst)).
- The RTL comparison's failure traced: it came with the window split's RTL (54d75e9 fails, beed367
  passes, same flow and machine), and goes when synthesis names the registers right after techmap and
  merges no flip-flop of motion compensation or the window fill after that (20b0e55): `signoff run
  --only rtl` passed 6 of 6 on that synthesized netlist, for 542 more logic cells (91,324) and 67 more
  flops. Leaving every flip-flop unmerged also passes, but adds more cell area than the 55% utilization
  bound leaves ([runs/run35.rst](runs/run35.rst)).

- Both revisions of the current RTL laid out from 20b0e55's synthesis with the same floorplan scripts
  and signed off by `make signoff` from a clean checkout (run 37, 7134503, on run 36's stages up to the
  closure rounds): SIGNOFF PASS
  of both with `--record`, the RTL comparison 6 of 6 in each, `frozen` 7 of 7 with 0.46% of instances
  changed, and every own check of both passed. Setup and hold (base +0.161 ns and +0.072 ns, ECO
  revision +0.161 ns and +0.080 ns) are above runs 29 and 30 ([runs/run37.rst](runs/run37.rst)).
- A margin stage after the closure rounds (`flow/margin.tcl`): on the extraction it resizes or adds one
  cell at a time at the worst endpoint under 0.15 ns of setup or 0.07 ns of hold, and more than 20
  changes stop it; it stopped so on run 36's routed database before the closure rounds. Like the two
  closure rounds and the late I/O change, it works from the design's timing, not from named cells of
  one layout, so every ECO script in the tree runs in `make signoff` on the new layout and none was
  left behind ([runs/run37.rst](runs/run37.rst)).

Open since release 1.1:

- The release runs (`signoff run --release`) and the hand-off views (`make handoff`) of run 37's
  revisions; the integration notes ([doc/integration.rst](doc/integration.rst)) still describe those of
  runs 29 and 30.
- Picture starts cost about one read latency a window column more than before the fill's mend, since
  the first window is fetched one column after another. The sustained rate does not count them, and
  streams of pictures of one or two macroblock rows were above 400 cycles a macroblock before and after
  it ([doc/design_review.rst](doc/design_review.rst), fifth review).

Open since release 1.0:

- Mutant survivors that no port sequence tells apart: three of release 1.0, and on the current RTL a
  fourth, `fill.column[0].valid` stuck at 1, which only repeats the last luma write of the west window
  column at its own word.
- Field pictures beyond 4 field lines.
- CI time depends on the machine: 1,502 to 1,545 s on the build machine before 23 December, above the
  20 minutes aimed at, and 784 to 2,109 s since (2,109 s beside run 34's routing, with the reordering
  sweep added; 1,841 s at 20b0e55 beside run 35's late I/O change and a layout start; 4,062 s at 7134503,
  run at lower priority beside run 37's base sign-off and late I/O change). Global placement is its
  longest stage, at four threads and at eight alike.

`signoff/pending` is empty. Its one row, the RTL comparison's 'tool:' row of runs 24 to 28, was removed
when the comparison passed on the mended RTL, alone and in run 29's sign-off.

## Building and tools

The build needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3.11 with NumPy,
KLayout's Python module, GNU make, ImageMagick (for the layout pictures) and the IHP SG13G2 kit in
`$PDK_ROOT`. It also needs the installed
`signoff` command, which is the project's sign-off and is not part of the repository. Only its SIGNOFF
PASS counts as signed off.

`make signoff THREADS=10` rebuilds every stage of the base whose inputs changed, up to `final.gds`, and
then the ECO revision on that base as `make eco_io` does. It signs off each revision with `signoff run
--record` beside its own checks. Those of the base are `make own_checks`, which include the bench on the
synthesized netlist (`make netlist_bench`), the window parity check and both throughput sweeps. Those of the ECO revision, `make own_checks_eco`, are the
floorplan check under the ECO's pin rule on its final database and the scan shift on its final netlist,
with the chain report that `make eco_io` traces from that database. The target fails at the end unless
both verdicts are SIGNOFF PASS and every own check passed. Under `make -j2 signoff` the base's sign-off
and checks run while the ECO revision is built. A stage's stamp holds its thread count, so a later
`make` at another count rebuilds from the clock tree. `make eco_io` builds the ECO revision from the
base's final database (run 25 took `make eco_io THREADS=6 -o build/helvetios_rq/final.odb`, so that make
left the base's stages alone), and `make handoff` (with `REVISION=helvetios_rq_eco` for the ECO
revision) writes the views that chip integration takes ([doc/integration.rst](doc/integration.rst)).
`make handoff`, `make image`, `make image_routed` and `make image_eco` take their database as it stands
and rebuild nothing.

| Folder | Content |
|---|---|---|---|---|---|---|---|---|---|---|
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
the RTL inverse DCT, the window parity check (`make window_parity`), the sustained throughput of 14 B
pictures with bursts in order and out of order (`make throughput`, `make throughput_reorder`), synthesis and the flow through scan stitching (which fail on an unconstrained endpoint, an unmatched
constraint, an illegal macro, an unconnected supply or a tie cell over its fanout), `signoff run
--early` on the placed database, and the floorplan check. Its whole output goes to `build/ci.log`, and the run prints one line
a check and closes on the count, `N passed, N failed`. On the machine that replaced the earlier one on
23 December, clean clones ran it with 17 checks passed in 812 s (5bf10a6, beside run 26's routing),
877 s (a9d586f, alone), 784 s (37d9de5, alone), 1,060 s (e354a1c, beside run 27's routing),
1,029 s (ffc9e1f, alone), 931 s (cc522bf, beside run 28's routing), 1,189 s (2e9cd39, alone) and
1,346 s (beed367, beside run 29's placement), 1,187 s (03cc4d2) and 1,376 s (88c2a55, beside the ECO
revision's release run), and with 19 checks passed, the window parity check and the throughput sweep
among them, in 1,589 s (e3bdf4c, beside run 32's routing), and with 20 checks passed, the reordering
sweep added, in 2,109 s (3ee119c, beside run 34's routing), 1,841 s (20b0e55, beside run 35's late
I/O change and a layout start) and 4,062 s (7134503, at lower priority beside run 37's base sign-off
and late I/O change); on
the earlier machine a clean clone of bc9ebe9 had taken 1,545 s.

## Limits of the function

- Field pictures are compensated within 4 field lines up and down. Vectors that reach further read zero
  error and are counted in `OUT_OF_WINDOW`.
- Dual-prime prediction is not accepted.

## Known weaknesses

The weaknesses of release 1.0 are detailed in [runs/weaknesses_1.0.rst](runs/weaknesses_1.0.rst), and
those found in release 1.1 in [runs/matrix_sets.rst](runs/matrix_sets.rst) and the third design review.

- Three mutants survive the bench, release 1.0's registers whose effect no port sequence shows.
- The AXI sending channels move one item every two cycles, which covers a macroblock's writes but halves
  the peak rate.
- The error store's column queue is one column deep, enough for the requantizer's head start of 14
  cycles and no more.
- The 14-cycle bound assumes five header words between macroblocks, so an empty picture after a format
  error could delay the next levels.
- The window read registers use the capture enable of the SRAM wrapper, not a clock gate.
- Two branches are reached only with write responses held back 800 cycles, so a timing change could
  lose them unseen until the coverage run.
- The RTL's IEEE 1180 figures in the 256 and 300 sets use a reference clipped to 8 bits
  ([doc/plan.rst](doc/plan.rst)).
- A new intra DC level is limited to 2,047, not to the range of its DC precision, so an intra DC level
  out of range at the input leaves out of range.
- The `signoff` target's recipe calls `$(MAKE)`, so `make -n signoff` runs the sign-off rather than
  printing it.
- `make netlist_bench` runs two cases on the synthesized netlist in a two-state, zero-delay
  simulation, and the final netlist rests on sign-off's equivalence with it.
- The faults of the third review's row 3 (a set freed or selected one position early) pass the bench's
  data checks, because an output stall always holds an even position in the reciprocal. Only a
  simulation assertion in `helvetios_rq` catches them.
- Utilization is 54.9% (runs 36 and 37), inside the floorplan check's 3 points but near its edge, since
  the outline is fixed and release 1.1 added a matrix set and spare cells.
- The constraint check passes a clock pin tied low only on the spare flops, by name.
- The global-route estimate gives about 0.9 times sign-off's capacitance on long nets, so the ECO stage
  is left a few repairs (run 11, [runs/correlation.rst](runs/correlation.rst)).
- The ECO stage estimates the nets it builds from their placement, a third of the extracted capacitance
  on nets that detour round the macros.
- Only the clock pin and SRAM input slew lists find every delay again before reading pins one by one.
  The flow's other such reads, the clock arrivals of the corner report among them, have no such update
  and no case that changes a cell just before them.
- Clock pin slew is repaired at global routing against 160 ps at slow, which bounds sign-off's 150 ps at
  typical only through the ratio of the corners ([runs/clock_pin_slew.rst](runs/clock_pin_slew.rst)).
- The floorplan check's utilization rule judges a placed database, so `make signoff` runs it on the
  base's detailed placement, and the ECO revision's check on its routed database leaves that rule out
  ([runs/check_failures.rst](runs/check_failures.rst)).
- The ECO's `eco_electrical.rpt` is empty when there is no violator ([runs/run21.rst](runs/run21.rst)).
