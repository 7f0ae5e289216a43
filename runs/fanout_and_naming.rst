Fanout, register names and the first routing
=============================================

These runs took the frozen RTL from synthesis through the clock tree and global routing with the stages
of commit c13ca7b and later, at 8 threads with both corners loaded from the clock tree on.

Tie cells, port buffers and scan enable
---------------------------------------

Synthesis maps every constant to one tie cell of each kind, and every flop without a reset ties its
reset pin high. The placed netlist of run 6 therefore had two tie nets of 10,440 and 1,104 loads, and
``scan_en`` reached 17,613 scan enable pins unbuffered, because the functional SDC holds it at 0 and the
resizer leaves constant nets alone. All three break the kit's fanout limit of 8.

The placement stage now gives each tied pin its own tie cell beside it (``repair_tie_fanout``), buffers
every switching port, and leaves ``scan_en`` free in the flow with the scan ports' budget, so that the
resizer builds its tree and hold repair sees the scan data paths that sign-off times in shift mode. The
functional SDC itself is unchanged. After scan stitching no net but the clock nets had more than 8 loads
(run 9)::

    [INFO RSZ-0042] Inserted 1104 tie sg13g2_tielo instances.
    [INFO RSZ-0042] Inserted 10440 tie sg13g2_tiehi instances.
    nets over 8: 307
    non-clock nets over 8: 0

The extra cells moved the placed utilization from 52.1% to 54.1% less the keep-out, within the
floorplan check's 3 points, and detailed placement moved from +0.004 to -0.122 ns with ideal clocks.

Clock nets with escaped names
-----------------------------

The clock tree stage splits tree nets with more than 8 loads. In run 9 it silently skipped one, because
it looked the loads up again by a pattern, and instance names with escaped brackets matched nothing::

    CTS splitting clknet_0_error_transform.input_store.queue_slot\[0\].gate.gated_clk, 16 loads
    [WARNING STA-0363] pin 'clkbuf_4_0__f_error_transform.input_store.queue_slot\\[0\\].gate.gated_clk/A' not found.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

The split now takes STA's own pins of the net and stops the stage if any tree net keeps more than 8
loads. Run 9 was stopped there, and run 10 rebuilt the tree.

Register names in the RTL comparison
------------------------------------

The RTL comparison of sign-off, run on an older layout, failed on 314 registers of the transforms and
found 66 registers on each side without a partner::

    fail registers: 380 of 17816 registers' next states differ from the RTL: drift_transform.coefficient_column[0], ...
    66 only in the final netlist: error_transform.column_pass.operands[0] ...
    66 unmatched registers error_transform.column_pass.multiplier[1].unit.once ...

Both sides widen the transforms' register arrays into words, but to different widths. Synthesis read
the RTL flat and made ``operands[0]`` to ``operands[3]`` of 24 bits. Sign-off reads it with its hierarchy
and flattens it, which gave ``operands[0]`` and ``operands[1]`` of 48 bits, so bits with equal names
were different registers. Synthesis now reads and flattens the RTL the same way (commit d2d49bc). The
netlist has 87,644 logic cells against 87,757, and the comparison of the new netlist with the RTL
passed, 6 of 6 items in 838 s, as did equivalence with the synthesized netlist, structure and
crossings on the scan-stitched placement.

The new netlist placed 0.5 ns worse (-0.611 ns with ideal clocks). The worst path ran from the window
write select through a chain of five ``sg13g2_buf_1`` that fanout repair had built, and setup repair
after the tree took it to +0.027 ns at the slow corner.

Global routing and antennas
---------------------------

Run 10 (the netlist before d2d49bc) routed with one GCell over by one track. Antenna repair found 149
violations, and 60 jumpers and four rounds of diodes (191) cleared them. The stage then stopped where
it estimated parasitics from the global routes, after its checks::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The cause was not found. Timing is now estimated right after antenna repair, before the checks. Run 11, on the new netlist, left 20 GCells over by one
horizontal track at the east mouth of the luma band (x 1,540 to 1,627 um, y 1,590 to 1,750 um). Antenna
repair inserted 61 jumpers and 186 diodes and then did not finish rerouting after 18 minutes on one
core, where run 10 had taken seconds. It was stopped, and Metal3 keeps 60% of its tracks in place of
50% for the next run.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Placed WNS (ns)
     - After the tree, slow setup / fast hold (ns)
     - Port registers from the mean, slow (ns)
     - Global route overflow
   * - 9
     - 87,757 cells, flat reading
     - -0.122
     - stopped in the tree stage
     - not reached
     - not reached
   * - 10
     - 87,757 cells, flat reading
     - -0.122
     - +0.008 / +0.080
     - -0.104 to +0.207
     - 1 GCell, one track
   * - 11
     - 87,644 cells, hierarchical reading
     - -0.611
     - +0.027 / +0.077
     - -0.158 to +0.139
     - 20 GCells, one track each

Detailed routing
----------------

Run 11 then took global routing with Metal3 at 60% (no GCell over, antenna repair from 150 violations to
none with 105 jumpers and 129 diodes in four rounds) into detailed routing at 8 threads. The router
converged in five iterations and 83 minutes, extraction included::

    Completing 100% with 19406 violations.   (iteration 0)
    Completing 100% with 6732 violations.    (iteration 1)
    Completing 100% with 5689 violations.    (iteration 2)
    Completing 100% with 110 violations.     (iteration 3)
    Completing 100% with 0 violations.       (iteration 4)

check_antennas then found 22 nets over the ratio. One round of 33 diodes and an incremental route left
none and no router violation. The wires are 5,878 mm long with 807,155 vias.

Extracted, the routed block missed setup by 3.948 ns at the slow corner (total -1,249 ns) and hold by
0.624 ns at the fast corner (total -16 ns). The worst path shows why: small gates drive nets of over
0.4 pF that placement had estimated at a fraction of that, so their slews reached several
nanoseconds::

    2    0.442    5.946    4.482    8.315 v _234473_/Y (sg13g2_nand3_1)
    7    0.432    1.125    0.793   11.252 v place29326/X (sg13g2_buf_2)

The global-route estimate had shown such nets (0.42 pF on a capture register's output) and a setup
miss of 1.019 ns, against the placement estimate's +0.027 ns, and extraction found them worse still.
The global route stage had repaired only hold and electrical faults, on placement parasitics, so none
of this was repaired before detailed routing. These are repaired in the timing ECO stage on the
extracted database.

Timing ECO on the extracted parasitics
--------------------------------------

The ECO stage (``flow/eco.tcl`` of commit b7c15da) read the extracted parasitics of both corners and
repaired inside incremental routing. The resizer had no estimate for the nets that it built::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [WARNING RSZ-0075] makeBufferedNet failed for driver _234473_/Y

It fixed 205 slew and 55 capacitance faults with 63 buffers, resized 226 cells for setup (from -3.948
to -1.691 ns by its own estimate), and fixed hold at 136 endpoints with 155 buffers. 1,881 nets lost
their wires and were routed again in five iterations (5,656 violations to none), and three antenna
faults took one more round. Extracted again, hold met at both corners, but setup was -4.017 ns at the
slow corner (total -1,085 ns). Buffers that it had sized for wires of no load drive long wires::

    7    0.333    2.090    1.503    4.924 ^ wire53590/X (sg13g2_buf_1)
    5    0.583    3.672    2.398    8.762 ^ load_slew53573/X (sg13g2_buf_1)
                   5.218    0.767    9.529 ^ compensation.direction[0].macro[2].window.macro/A_DIN[49]

The 512x64's setup time grows with the input slew, to 4.07 ns at 5.2 ns. The next round repairs on
global-route parasitics of every net, which showed the long loads, so that new nets are estimated
the same way.

A second round, run in a scratch folder from the routed database of run 11, first routed every net
globally again to give the resizer global-route parasitics. Global routing on the routed database left
pins without a route, and the resizer stopped::

    [WARNING EST-0026] Missing route to pin writeback.buffer.read_data\[28\]$_DFFE_PN0P_/SCD in net writeback.buffer.read_data\[24\].
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place28788/X' and net 'net28788' at grid (730800, 507600): found route to 3 pins, expected 4

The repair that the long nets need therefore belongs in the global route stage, before detailed
routing, where the estimate is whole. That was not run in this session.

A trial of that, run 12 in a scratch folder from the clock tree of run 11, repaired on global-route
parasitics inside incremental routing before antenna repair. Before the repair the estimate was -1.019
ns at the slow corner. repair_design added 229 buffers on 186 nets, and setup repair ended at +0.052 ns
by the resizer's own estimate (109 endpoints to none)::

    0* | ... |   -0.766 | ... |    109 | compensation.lane\[1\].filter.active_second\[46\]$_DFFE_PP_/D
    final | ... |    0.052 | ... |      0 | requantization.dividend_value\[14\]$_DFF_PN0_/D

The stage's own timing report and detailed routing of that trial were not reached in this session, so
whether extraction agrees is not known.
