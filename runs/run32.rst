Run 32: the base laid out from the RTL with the luma split by line parity
=========================================================================

Run 32 is ``make -j2 final eco_io THREADS=14`` on a clean clone whose RTL, flow, constraints and ECO
scripts are those of e3bdf4c, from an empty build folder, started at 07:31 on 25 December. It uses the
same floorplan, scan, grid, placement, clock tree, routing and closure scripts as runs 29 and 30. The
base's GDS was written at 10:18. The late I/O change had begun on it when the run was stopped, and
``make -j3 signoff THREADS=14`` on a clean clone of 40e32ce took the build folder on at 10:22: every
stamp of the base matched, so it signed off the base at once and built the late I/O change beside it.
A first start with ``-j2`` was stopped after two minutes, because the base's own checks, a make of their
own beside the sign-off, held the second job and the ECO build waited. Three jobs let the ECO build run
while the base's sign-off and its own checks each hold one.

The base
--------

Synthesis counts 91,265 logic cells and 18,263 flops. The floorplan check on the detailed placement
passes, with utilization at 54.8% (1,961,060 um2 of cells and 1,073,515 um2 of macros on 5,537,148
um2 of core less the keep-out), and the scan stitching puts 18,263 flops on chains of 2,591 to 2,592 and
122. The flow's own timing at the slow corner, with hold at the fast corner:

==============================  =============  =============  ======================================
Stage                           Setup (ns)     Hold (ns)      Notes
==============================  =============  =============  ======================================
global placement                -0.895         not judged     ideal clocks, TNS -72.6 ns
detailed placement              -0.997         not judged     ideal clocks
clock tree                      +0.007         +0.071         clock pin slew within the flow's limit
global route                    -0.148         +0.069         TNS -5.7 ns, the drift transform's
                                                              column pass to ``coefficient_column``
routed and extracted            +0.138         +0.023         0 DRC markers
first closure round             +0.137         +0.017         29 cells added, 56 moved, 119 nets
second closure round            +0.137         +0.016         2 cells added, 23 moved, 44 nets
final                           +0.137         +0.016         no net over its antenna ratio
==============================  =============  =============  ======================================

The setup margin after routing is above runs 29 and 30 (+0.123 ns). The hold margin is below them
(+0.063 ns). Its worst path runs from the input link's matrix write register
(``input_link.matrix_write_weights[13]``) to a weight register of matrix set 0
(``matrices.set[0].matrix[0].pair[20].even[6]``): the matrix store's gated clock arrives 1.247 ns after
the edge against 0.947 ns at the launch, at the fast corner. The closure rounds repair only violated
paths, so they left it at +0.016 ns. Neither the matrix store nor its clock gates changed with the
window fill; the clock tree of the new placement put 0.30 ns of skew between them.

Sign-off
--------

``signoff run signoff/helvetios_rq.toml -j 8 --record`` on run 32's base, started at 10:22, failed one
item of the electrical check::

    FAIL  electrical   18 of 19 items passed, 636 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

``scan_in[0]`` drove the scan data pin of ``buffer_read_data[0]``, the first flop of chain 0, directly.
``buffer_ports`` buffers every port at global placement, but the scan stitching stage comes after it and
connected each scan input straight to its chain. Runs 29 and 30 passed because hold repair had put a
delay cell on every scan input net; here it put one on ``scan_in[1]`` and none on ``scan_in[0]``. The
stitching stage now places a buffer beside each scan input pin (f18eae5), so the base must be laid out
again from scan stitching on, and the late I/O change was stopped in its first round, since it would
have been built on a base that changes.

By 10:41 these checks had passed: lock, design, bench, size, structure, placement, antenna, crossings,
grid, equiv, coverage, parasitics, corners, slack (39 of 39) and macros. The sign-off was then stopped,
since its verdict could no longer pass, to leave the machine to run 33 and CI, so gatesim, rtl, mutants,
routing, power, IR drop, clocks, DRC, LVS and the rest were not run on this base. Of the base's own
checks beside it, the window parity check, the throughput sweep and the floorplan check (utilization
54.8%, 18,263 flops on eight chains, 177 spare groups) passed; the others were stopped unfinished.

Run 33 is ``make -j2 final eco_io THREADS=14`` on a clean clone of f18eae5, with run 32's stages up to
global placement copied into its build folder, so that it starts at scan stitching. It was started at
10:38 and had not finished when this record was written.
