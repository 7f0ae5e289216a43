Checks seen to fail
===================

Besides the machine's sign-off, the block is judged by checks of its own: the floorplan, latency,
four-state reset, scan shift and IEEE 1180 scripts, the reciprocal proof, the checks inside the flow
stages, the pin step, guide check and chain report of the late I/O change, the hand-off check, the
verdict step of ``make signoff`` and the count that closes CI. Each of them must have been seen to fail
on a bad input. ``scripts/check_failures.py`` makes one bad input for each check, runs the check on it
and requires the failure. This note records one full run of it on release 1.0 and, at the end, the full
runs on release 1.1.

How the cases are made
----------------------

- Every bad input is made in the scratch folder (``build/check_failures``), either from a committed file
  or from a copy of one of the files of the run in ``build/helvetios_rq`` (databases, synthesized
  netlist, SPEF, DEF and chain report; run 13's for the table below), or in ``build/helvetios_rq_eco``
  for the ECO revision's cases. The originals are only read.
- A database is broken by a few lines of OpenROAD Python that read the copy and write a bad one.
  Netlists, SPEF, SDC, LEF, Liberty and RTL are broken as text.
- Each check runs as the Makefile or the flow runs it, with the same script and arguments and the bad
  input in place of the good one. Where a script has its own way in for a fault, that is used
  (``--coarse``, ``--inject-block``, ``--numerator-bits``, ``--rtl``, ``ECO_PINS``, ``ECO_PIN_TRACKS``,
  ``DESIGN``, ``PDK_ROOT``).
- A check inside a stage script is run from the committed script's own text. The section under its
  heading is cut out at run time and run command by command, after the stage's input has been loaded
  the way the stage loads it. Commands that would mend the bad input or write the stage's result are
  left out (``repair_tie_fanout``, the clock net split, ``write_db``). Where the section holds more than
  the check, only the check's own command runs (the clock pin slew test at the end of the global route
  stage, ``pin_span`` of the grid stage). ``flow/checks.tcl`` is sourced whole, as every stage sources
  it.
- A case passes only if the check exits nonzero, or OpenROAD stops with the stage's error, and its
  output holds the message that names the fault (a regular expression per case). A check that passes,
  stops for another reason, or cannot be started because a file or tool is missing, is a FAIL.
- OpenROAD runs with 2 threads, one run at a time.

Three cases need more than a broken copy:

- Run 13's clock tree predates the clock pin slew repair, and on placement estimates some of its pins
  are over 160 ps. The slew case therefore runs the flow's ``repair_clock_pin_slew`` first, which put
  two pins behind buffers, and requires the check to pass on the result (0 pins over, worst 147.0 ps)
  before it moves one register 1 mm away from its leaf buffer. The register's pin then came to
  193.2 ps and took seven neighbours on its net over the limit with it.
- The hand-off views are made from run 13's final database by ``flow/handoff.tcl`` and, for the
  functional slow corner, ``flow/handoff_model.tcl``. The other three timing models are copies of that
  one under their own library names, and the two mode SDC views are the committed constraints, because
  ``flow/handoff_check.tcl`` reads only the pins of the models and the Makefile only tests that the
  other views are there.
- ``.ci/run`` is copied into the scratch folder and run there, with a stand-in ``make`` first on the
  search path that prints what the checks would print and then stops. The sign-off is not run.

Results
-------

The messages are given as the checks printed them, without OpenROAD's ``Error: <file>, <line>`` prefix
and with the scratch folder left out of paths.

.. list-table::
   :header-rows: 1

   * - Check
     - File
     - Bad input
     - Message
     - Result
     - Time (s)
   * - ``floorplan_utilization``
     - ``scripts/check_floorplan.py``
     - a ninth SRAM macro added
     - ``56.8% against 52 +- 3%``
     - failed as it should
     - 17
   * - ``floorplan_keepout``
     - ``scripts/check_floorplan.py``
     - cell ``_162947_`` moved into the keep-out
     - ``cell _162947_``
     - failed as it should
     - 16
   * - ``floorplan_obstruction``
     - ``scripts/check_floorplan.py``
     - the keep-out's Metal3 obstruction removed
     - ``no routing obstruction on Metal3``
     - failed as it should
     - 17
   * - ``floorplan_pins``
     - ``scripts/check_floorplan.py``
     - pin ``in_valid`` moved from the west to the east edge
     - ``in_valid at 2929.6 997.9, not west``
     - failed as it should
     - 16
   * - ``floorplan_macros``
     - ``scripts/check_floorplan.py``
     - macro ``writeback.buffer.macro`` moved 1 nm off the manufacturing grid
     - ``writeback.buffer.macro is off the manufacturing grid``
     - failed as it should
     - 17
   * - ``floorplan_layers``
     - ``scripts/check_floorplan.py``
     - a VDD stripe added on Metal2
     - ``grid shape of VDD on Metal2``
     - failed as it should
     - 20
   * - ``floorplan_signal_layer``
     - ``scripts/check_floorplan.py``
     - a 100 um wire of net ``out_valid`` added on TopMetal1
     - ``AttributeError: 'SwigPyObject' object has no attribute 'xMin'``
     - **miss**, stopped with a Python error before the layer rule; after the fix below, ``out_valid on TopMetal1``, failed as it should
     - 9
   * - ``floorplan_keepout_wire``
     - ``scripts/check_floorplan.py``
     - a 20 um wire of net ``out_valid`` added on Metal2 inside the keep-out (added with the fix below)
     - ``wire of out_valid``
     - failed as it should
     - 9
   * - ``floorplan_settings``
     - ``scripts/check_floorplan.py``
     - KEEPOUT 100, ``MACRO_HALO`` 10 and signals up to TopMetal1 in copies of the flow settings
     - ``flow setting KEEPOUT 100 under 150.0 um``, ``flow setting MACRO_HALO 10 under 20.0 um``, ``flow routes signals up to TopMetal1``
     - failed as it should
     - 13
   * - ``floorplan_scan_flops``
     - ``scripts/check_floorplan.py``
     - scan enable of ``axi_araddr[10]$_DFFE_PN0P_`` moved to ``scan_mode``
     - ``axi_araddr\[10\]$_DFFE_PN0P_ takes its scan enable from elsewhere``
     - failed as it should
     - 17
   * - ``floorplan_scan_chains``
     - ``scripts/check_floorplan.py``
     - scan data input of ``axi_araddr[10]$_DFFE_PN0P_`` left open
     - ``chain 3 reaches no driver after 1125 flops, not scan_in[3]``
     - failed as it should
     - 17
   * - ``latency``
     - ``scripts/check_latency.py``
     - level words delayed one cycle before the output queue in a copy of the RTL
     - ``check_latency: FAIL: read-to-port count 15 is above 14``
     - failed as it should
     - 69
   * - ``latency_unmatched``
     - ``scripts/check_latency.py``
     - read strobe hidden from the monitor in a copy of the RTL
     - ``check_latency: FAIL: a level word left without a matching read``
     - failed as it should
     - 64
   * - ``reset_x``
     - ``scripts/check_reset_x.py``
     - reset pin of ``output_link.pass_read[0]`` tied high in a copy of run 13's netlist
     - ``RESET_X FAIL 3 unknown control outputs after reset``
     - failed as it should
     - 61
   * - ``netlist_bench``
     - ``scripts/check_netlist_bench.py``
     - D inputs of ``drift_transform.column_pass.operands[0][20]`` and ``[0][21]`` swapped in a copy of
       run 24's synthesized netlist (``--mutate drift``, added after the full run below, and run alone
       with ``--only netlist_bench``)
     - ``NETLIST BENCH FAIL`` on both cases, an output word of ``workload`` off by one bit
     - failed as it should
     - 396
   * - ``scan_shift``
     - ``scripts/check_scan_shift.py``
     - scan data input of ``axi_araddr[10]$_DFFE_PN0P_`` left open
     - ``SCAN chain 3 length 2434 FAIL (128 of 256 bits wrong)``
     - failed as it should
     - 235
   * - ``scan_shift_report``
     - ``scripts/check_scan_shift.py``
     - chain 7 left out of a copy of the chain report
     - ``SCAN SHIFT FAIL: scan_shift_report/reports/scan_chains.rpt lists chains [0, 1, 2, 3, 4, 5, 6]``
     - failed as it should
     - 0
   * - ``scan_shift_count``
     - ``scripts/check_scan_shift.py``
     - chain 0 one flop short in a copy of the chain report
     - ``SCAN SHIFT FAIL: the netlist holds 17162 scan flops and the chains 17161``
     - failed as it should
     - 4
   * - ``ieee1180``
     - ``model/ieee1180.py``
     - inverse DCT with 2 fraction bits between passes (--coarse)
     - ``IEEE 1180: FAIL, 6 figures out of limit``
     - failed as it should
     - 34
   * - ``ieee1180_rtl``
     - ``scripts/check_ieee1180_rtl.py``
     - first sample of the all-zero block inverted by the bench (--inject-block 0)
     - ``mismatch zero block position 0 (row 0, column 0): model 0, RTL 1``
     - failed as it should
     - 150
   * - ``reciprocal``
     - ``model/prove_reciprocal.py``
     - reciprocal floor(2^16 / D) against a shift of 17 (--numerator-bits 16)
     - ``failures 15970779``
     - failed as it should
     - 2
   * - ``floorplan_roles``
     - ``flow/floorplan.py``
     - a second macro named for the role ``forward_luma_even``
     - ``floorplan: 2 macros match the role forward_luma_even``
     - failed as it should
     - 6
   * - ``floorplan_macro_count``
     - ``flow/floorplan.py``
     - a ninth macro that fits no role
     - ``floorplan: 9 macros in the netlist, 8 placed by role``
     - failed as it should
     - 7
   * - ``floorplan_port_edge``
     - ``flow/floorplan.py``
     - a port ``test_mode`` that no edge takes
     - ``floorplan: port test_mode belongs to 0 edges``
     - failed as it should
     - 6
   * - ``scan_twin``
     - ``flow/scan.tcl``
     - a plain ``sg13g2_dfrbpq_1`` added after scan replacement
     - ``1 flops have no scan twin``
     - failed as it should
     - 4
   * - ``scan_stitched``
     - ``flow/scan_chains.py``
     - scan data input of ``axi_araddr[10]$_DFFE_PN0P_`` tied to its own output before stitching
     - ``SCAN axi_araddr\[10\]$_DFFE_PN0P_ is stitched already``
     - failed as it should
     - 8
   * - ``scan_clock_root``
     - ``flow/scan_chains.py``
     - clock pin of ``axi_araddr[10]$_DFFE_PN0P_`` moved to ``scan_en``
     - ``SCAN axi_araddr\[10\]$_DFFE_PN0P_ is clocked from scan_en, not from clk or ring_clk``
     - failed as it should
     - 8
   * - ``scan_synchronizer``
     - ``flow/scan_chains.py``
     - data input of ``axi_araddr[10]$_DFFE_PN0P_`` moved to the synchronizer stage ``core_reset_synchronizer.first_stage$_DFF_P_``
     - ``SCAN core_reset_synchronizer.first_stage$_DFF_P_ feeds no single second stage``
     - failed as it should
     - 9
   * - ``macro_views``
     - ``flow/kit.tcl``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib`` left out of a linked copy of the kit's SRAM views
     - ``no lib view of RM_IHPSG13_1P_256x64_c2_bm_bist``
     - failed as it should
     - 0
   * - ``grid_orientation``
     - ``flow/grid.tcl``
     - ``writeback.buffer.macro`` turned to R90
     - ``writeback.buffer.macro: no grid for orientation R90``
     - failed as it should
     - 2
   * - ``checks_setup``
     - ``flow/checks.tcl``
     - clock pin of ``output_link.out_ready_port$_DFF_PN0_`` taken off its net
     - ``check_setup: 5 unconstrained endpoints or clock faults, first {output_link.out_ready_port$_DFF_PN0_/CLK} {out_data[16]$_DFFE_PN0P_/SCD} {output_link.out_ready_port$_DFF_PN0_/D} {output_link.out_ready_port$_DFF_PN0_/SCD} {output_link.out_ready_port$_DFF_PN0_/SCE}``
     - failed as it should
     - 25
   * - ``checks_macros``
     - ``flow/checks.tcl``
     - ``writeback.buffer.macro`` moved over ``input_link.buffer.macro``, both FIRM
     - ``illegal macros: input_link.buffer.macro overlaps writeback.buffer.macro, writeback.buffer.macro overlaps input_link.buffer.macro``
     - failed as it should
     - 22
   * - ``checks_supply``
     - ``flow/checks.tcl``
     - VDD pin of ``output_link.out_ready_port$_DFF_PN0_`` taken off its net, global connection rules cleared
     - ``1 supply pins on no net, first {output_link.out_ready_port$_DFF_PN0_/VDD}``
     - failed as it should
     - 27
   * - ``checks_power_grid``
     - ``flow/checks.tcl``
     - ``output_link.out_ready_port$_DFF_PN0_`` moved half a row off its rails
     - ``[WARNING PSM-0039] Unconnected instance output_link.out_ready_port$_DFF_PN0_/VSS at location (2898.663um, 659.912um).``
     - failed as it should
     - 203
   * - ``read_constraints``
     - ``flow/common.tcl``
     - port ``in_ready`` misspelt ``in_ready_port`` in a copy of ``constraints/func.sdc``
     - ``read_constraints/func.sdc: 1 warnings while reading the constraints``
     - failed as it should
     - 2
   * - ``tie_fanout``
     - ``flow/global_place.tcl``
     - 9 more loads moved onto tie cell ``writeback.sample_pack[9]$_DFFE_PP__52562``
     - ``writeback.sample_pack[9]$_DFFE_PP__52562 still drives 10 loads``
     - failed as it should
     - 5
   * - ``cts_sram_clock_net``
     - ``flow/cts.tcl``
     - ``writeback.buffer.macro/A_CLK`` moved to ``ring_clk``
     - ``writeback.buffer.macro/A_CLK is not on clk``
     - failed as it should
     - 2
   * - ``cts_clock_fanout``
     - ``flow/cts.tcl``
     - 4 more registers moved onto clock net ``clknet_leaf_982_clk_regs``
     - ``clknet_leaf_982_clk_regs still drives 12 clock loads``
     - failed as it should
     - 3
   * - ``cts_sram_window``
     - ``flow/cts.tcl``
     - ``writeback.buffer.macro/A_CLK`` moved to the register leaf net ``clknet_leaf_982_clk_regs``
     - ``SRAM clock pins outside their window: writeback.buffer.macro/A_CLK -0.992 -0.891``
     - failed as it should
     - 162
   * - ``clock_arrival``
     - ``flow/corners.tcl``
     - clk arrival asked of ``ring_core_reset_synchronizer.first_stage``, a ``ring_clk`` register
     - ``ring_core_reset_synchronizer.first_stage$_DFF_P_/CLK has no clk arrival at slow``
     - failed as it should
     - 119
   * - ``port_margin``
     - ``flow/parasitics.tcl``
     - the 1 load of port ``out_ready`` taken off its net
     - ``report_port_margin: no level output ready path at slow``
     - failed as it should
     - 133
   * - ``corner_spef``
     - ``flow/parasitics.tcl``
     - header of run 13's SPEF without its ``*C_UNIT`` line
     - ``write_corner_spefs: corner_spef/final.slow.spef has no capacitance unit of 1.12 PF``
     - failed as it should
     - 1
   * - ``clock_pin_count``
     - ``flow/clock_slew.tcl``
     - 400 registers deleted
     - ``clock_pin_slews: only 16770 clock pins found``
     - failed as it should
     - 111
   * - ``clock_pin_slew``
     - ``flow/clock_slew.tcl, flow/global_route.tcl``
     - ``output_link.out_ready_port$_DFF_PN0_`` moved 1 mm away from its clock buffer
     - ``clock pins over 160.0 ps at the slow corner after repair``
     - failed as it should
     - 148
   * - ``move_pins_order``
     - ``eco/move_pins.py``
     - ``axi_rready`` left out of a copy of ``eco/axi_pins.txt``
     - ``move_pins: the pin order has 393 lines for 394 AXI ports, missing ['axi_rready'], unknown []``
     - failed as it should
     - 5
   * - ``move_pins_east``
     - ``eco/move_pins.py``
     - pin ``out_data[0]`` moved 10 um in from the east edge
     - ``move_pins: the level output pins are not on the east edge``
     - failed as it should
     - 14
   * - ``move_pins_shapes``
     - ``eco/move_pins.py``
     - pin ``out_data[0]`` moved to Metal5
     - ``move_pins: the level output pins use layers ['Metal3', 'Metal5'] and shapes [(720, 200)]``
     - failed as it should
     - 15
   * - ``move_pins_slots``
     - ``eco/move_pins.py``
     - AXI pins ten tracks apart (``ECO_PIN_TRACKS=10``)
     - ``move_pins: 394 pins reach down to 296.10 um, below 656.67 um``
     - failed as it should
     - 5
   * - ``move_pins_occupied``
     - ``eco/move_pins.py``
     - pin ``out_data[0]`` moved up the east edge into the AXI slots
     - ``move_pins: out_data[0] lies in the AXI slots of the east edge``
     - failed as it should
     - 16
   * - ``move_pins_spef``
     - ``eco/move_pins.py``
     - net ``axi_awready`` left out of a copy of run 13's SPEF
     - ``move_pins: 394 of the 394 moved port nets named and 388 of 389 removed in the base's SPEF``
     - failed as it should
     - 19
   * - ``eco_guides``
     - ``eco/eco.tcl``
     - 394 AXI pins moved to the east edge, guides left to the north edge
     - ``eco: 389 AXI port nets have no guide over their pin, {axi_araddr[0]} {axi_araddr[10]} {axi_araddr[11]} {axi_araddr[12]} {axi_araddr[13]}``
     - failed as it should
     - 20
   * - ``handoff_inputs``
     - ``Makefile``
     - ``final.spef`` missing from the run folder
     - ``handoff: handoff_inputs/final.spef is missing``
     - failed as it should
     - 1
   * - ``handoff_keepout``
     - ``flow/handoff.tcl``
     - a second obstruction of 10 x 10 um on Metal2
     - ``expected the keep-out as the only obstruction, found 2 boxes``
     - failed as it should
     - 34
   * - ``handoff_keepout_corner``
     - ``flow/handoff.tcl``
     - keep-out obstructions moved 10 um west of the die's south-east corner
     - ``the keep-out does not reach the south-east corner of the die``
     - failed as it should
     - 31
   * - ``handoff_model_driver``
     - ``flow/handoff_model.tcl``
     - ``set_driving_cell`` taken out of a copy of ``constraints/func.sdc``
     - ``handoff_model_driver/func.sdc has no set_driving_cell to leave out``
     - failed as it should
     - 25
   * - ``handoff_model_warnings``
     - ``flow/handoff_model.tcl``
     - port ``in_ready`` misspelt ``in_ready_port`` in a copy of ``constraints/func.sdc``
     - ``handoff_model_warnings/func.sdc: warnings while reading the constraints``
     - failed as it should
     - 69
   * - ``handoff_sdc_warnings``
     - ``flow/handoff_sdc.tcl``
     - port ``in_ready`` misspelt ``in_ready_port`` in a copy of ``constraints/func.sdc``
     - ``handoff_sdc_warnings/func.sdc: warnings while reading the constraints``
     - failed as it should
     - 113
   * - ``handoff_views``
     - ``Makefile``
     - ``helvetios_rq_shift.sdc`` removed from a copy of the views
     - ``handoff: handoff_views/handoff/helvetios_rq_shift.sdc is missing or empty``
     - failed as it should
     - 109
   * - ``handoff_abstract_name``
     - ``flow/handoff_check.tcl``
     - macro renamed ``helvetios_rq_block`` in a copy of ``helvetios_rq.lef``
     - ``helvetios_rq.lef defines no macro helvetios_rq``
     - failed as it should
     - 0
   * - ``handoff_abstract``
     - ``flow/handoff_check.tcl``
     - pin VSS taken out of a copy of ``helvetios_rq.lef``
     - ``helvetios_rq.lef has no VSS pin``
     - failed as it should
     - 0
   * - ``handoff_model_library``
     - ``flow/handoff_check.tcl``
     - library of ``helvetios_rq_func_fast.lib`` renamed ``helvetios_rq_func_slow_copy``
     - ``helvetios_rq_func_fast.lib holds no library helvetios_rq_func_fast``
     - failed as it should
     - 0
   * - ``handoff_model_cell``
     - ``flow/handoff_check.tcl``
     - cell of ``helvetios_rq_shift_slow.lib`` renamed ``helvetios_rq_block``
     - ``helvetios_rq_shift_slow.lib has no cell helvetios_rq``
     - failed as it should
     - 0
   * - ``handoff_model_pins``
     - ``flow/handoff_check.tcl``
     - pin ``ring_out_valid`` taken out of a copy of ``helvetios_rq_shift_fast.lib``
     - ``helvetios_rq_shift_fast.lib: 513 pins, which differ from the 514 pins of helvetios_rq.lef``
     - failed as it should
     - 0
   * - ``stream_layout``
     - ``flow/stream.py``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` left out of a copy of ``design.json``
     - ``stream: RM_IHPSG13_1P_256x64_c2_bm_bist has no layout``
     - failed as it should
     - 14
   * - ``ci_count_fail``
     - ``.ci/run``
     - one check prints FAIL and make stops
     - ``ci: 1 passed, 1 failed`` (``1 passed, 1 failed`` since the change below)
     - failed as it should
     - 0
   * - ``ci_count_crash``
     - ``.ci/run``
     - make stops with no FAIL line
     - ``ci: 1 passed, 1 failed`` (``1 passed, 1 failed`` since the change below)
     - failed as it should
     - 0
   * - ``ci_tools``
     - ``.ci/run``
     - yosys, openroad and signoff off the search path
     - ``CI: yosys is not installed``
     - failed as it should
     - 0

Of the 65 cases, 64 failed as they should and one did not. That miss is fixed below, and the case
list now holds 66 cases.

Running it
----------

::

    make check_failures

runs ``python3 scripts/check_failures.py --build build/check_failures``. ``--list`` names the cases and
``--only NAME[,NAME]`` runs some of them. Each case leaves its bad input, scripts and logs in a folder
of its own, and ``summary.tsv`` holds the results with each message and time.

Every database, the netlist, the SPEF, the DEF and the chain report used here are run 13's. The run
took 38 minutes of wall-clock time (2,279 s in the script), copying of run 13's files included. The
longest cases were the scan shift simulation (235 s), the power grid check (203 s), the SRAM clock
window (162 s), the RTL IEEE 1180 run (150 s) and the clock pin slew (148 s). The hand-off views are
made once, inside ``handoff_views`` (109 s).

The miss
--------

``scripts/check_floorplan.py`` did not fail as it should on a copy of ``5_1_scan_chains.odb`` that was
given a 100 um wire of ``out_valid`` on TopMetal1. The check stopped in its keep-out section instead::

    if wire and overlaps(wire.getBBox(), *hole):
    AttributeError: 'SwigPyObject' object has no attribute 'xMin'

In this OpenROAD ``dbWire.getBBox()`` returns an optional box that the Python binding leaves unwrapped,
and the same happens on run 13's routed ``final.odb``. Past that point, the layer rule looks for wire
shapes through ``odb.getWireShapes``, which this OpenROAD does not have, so it would find no shape at
all. Neither the keep-out rule nor the layer rule of the check can therefore judge a signal wire in
this OpenROAD. The check is run only on placed databases (``5_1_scan_chains.odb`` in CI and
``6_detail_place.odb`` in ``make signoff``), which hold no signal wires, so its verdicts there stand.

The fix
-------

Both rules now read a wire through ``odb.dbWireDecoder``: every path, junction and via sets the layer,
and every point closes a segment from the one before, whose box and layer the rules judge (a point or a
via counts as a box of no size). The keep-out rule flags a wire with any segment or via inside the
corner, and the layer rule a wire with any segment or via above Metal5. A case for the keep-out rule's
wire branch was added (``floorplan_keepout_wire``).

The eleven floorplan cases were then run again, on the databases of run 18 (``runs/run18.rst``),
since run 13's had gone with the machine that held them::

    python3 scripts/check_failures.py --only floorplan_utilization,floorplan_keepout,...,floorplan_scan_chains

All eleven failed as they should (93 s), ``floorplan_signal_layer`` with ``out_valid on TopMetal1`` and
``floorplan_keepout_wire`` with ``wire of out_valid``. The other 54 cases were not run again after the
fix, and the full table above is still run 13's.

The check was then run on run 18's routed ``final.odb`` (44 s). The keep-out, pin, macro and layer
rules passed, now reading every routed wire. Two rules of the placed design misjudged the routed one:
the flop rule took the hold repair's ``sg13g2_dlygate4sd3_1`` delay cells for latches (its pattern
``sg13g2_dl`` meant ``dlh`` and ``dll``), and the chain trace stopped at the delay cells that hold repair
puts on shift paths. The pattern now names the latches, and both traces pass through delay cells as
through buffers. After that only the utilization rule fails on the routed database (95.7%, since it
counts fill, tree and repair cells against the 52% target of the floorplan), so ``make ci`` and
``make signoff`` still run the check on placed databases only. ``floorplan_scan_flops`` and
``floorplan_scan_chains`` failed as they should again after the change (29 s).

The closing count of CI
-----------------------

The landings before this change were read as running no test, although their CI runs closed on
``ci: 16 passed, 0 failed`` and ``ci: 18 passed, 0 failed``. Which line of the output was taken for a test
runner's closing line is not known here: the output also held the sign-off tool's own summaries (``SIGNOFF
PARTIAL ...: 4 passed; not applicable: ...``). ``.ci/run`` now writes the whole output of ``make ci`` to
``build/ci.log``, prints one line a check (``check bench: PASS``) and closes on the plain count
``N passed, N failed``; the log is printed whole only when make fails, and a run whose make prints no check
line fails. The three CI cases were given the new closing line, and a fourth, ``ci_count_none`` (make ends
well but prints no check line, and the run must close on ``0 passed, 1 failed``), was added. The four CI
cases were run again with ``--only ci_count_fail,ci_count_crash,ci_count_none,ci_tools``, and all four
failed as they should (0 s). The case list now holds 67 cases; the other 63 were not run again for this
change.

Full run on run 26
------------------

``make check_failures`` ran again, whole, on run 26's databases (release 1.1, ``runs/run26.rst``) with the
scripts of a9d586f, from 18:43 to 19:04 on 23 December (1,266 s in the script), with OpenROAD 26Q2. 66 of the 68
cases failed as they should. The longest were the bench on the synthesized netlist (228 s), the scan
shift simulation (102 s) and the power grid check (86 s). Two did not, and both stay in the list as
misses:

- ``clock_pin_count`` deletes 400 registers and wants the guard in ``clock_pin_slews`` to stop on too
  few clock pins. Its floor of 17,000 was set below release 1.0's 17,162 registers. Release 1.1 has
  18,429 clock pins (18,244 chained registers, 177 spare flops, 8 macros), so 18,029 are left and the
  guard passes. The guard would let release 1.1 lose up to 1,429 clock pins unseen.
- ``clock_pin_slew`` moves a register 1 mm from its leaf buffer after the repair and the placement
  estimate, in the same session. In this run the check then still read the register's old clock pin
  slew (46.8 ps) and passed with a worst of 151.4 ps. By hand, the same pin read 189.9 ps after the move
  when its net had been reported (``report_net``) before the move, so the estimate after an odb move
  depends on what the session did before it. The flow's own check runs after a fresh global-route
  estimate in the global route stage, and no stage moves a cell between an estimate and the check.

Two cases were added, so that both checks are seen to fail on release 1.1's databases:

- ``clock_pin_count_1_1`` deletes 1,500 registers: ``clock_pin_slews: only 16929 clock pins found``
  (51 s).
- ``clock_pin_slew_saved`` repairs and checks the tree (0 pins over), moves the same register, writes
  the database and runs the global route stage's check on it in a fresh session: ``clock pins over
  160.0 ps at the slow corner after repair``, with 8 pins over and the moved register first at
  189.9 ps (101 s).

Both failed as they should (``--only clock_pin_count_1_1,clock_pin_slew_saved``, 153 s). The old and
the new cases then took their common steps from shared helpers in the script, and the four were run again
(``--only clock_pin_count,clock_pin_slew,clock_pin_count_1_1,clock_pin_slew_saved``, 245 s): the two
old ones missed as before and the two new ones failed as they should. The case list now holds 70
cases. The other 66 were not run again after the two were added.

Full runs on run 27
-------------------

Run 27 (``runs/run27.rst``) rebuilt both revisions with the floor of the clock pin count guard in
``flow/clock_slew.tcl`` raised from 17,000 to 18,300, below release 1.1's 18,429 clock pins.
``make check_failures`` ran whole on its databases with OpenROAD 26Q2, twice:

- With the scripts of e354a1c, from 22:47 to 23:20 on 23 December (1,956 s), beside the ECO revision's
  build: 68 of 70 cases failed as they should. ``clock_pin_count`` now made the guard stop, with
  ``clock_pin_slews: only 18029 clock pins found``, but the case wanted a count below 17,000 in that
  message (its pattern was written for the old floor) and reported ``failed without the expected
  message``. ``clock_pin_slew`` missed as in run 26.
- The pattern of both count cases was widened to any count, and ``--only
  clock_pin_count,clock_pin_count_1_1`` failed both as they should (121 s). The whole list then ran
  again from 23:33 to 00:07 (2,047 s), beside the ECO revision's sign-off: 69 of 70 cases failed as they
  should. ``clock_pin_slew`` is the one listed miss left; ``clock_pin_slew_saved`` shows the same check
  failing on a database written after the move.

``scripts/clock_slew_typical.tcl``, the typical-corner reading of clock pin slew that no stage runs, had
the same floor of 17,000 and now has 18,300 too. On run 27's global route database it counted 18,429
clock pins (worst 100.8 ps, none over 150 ps), and on a copy of it with 400 registers deleted it stopped
with ``only 18029 clock pins found``, by hand and not as a case of ``make check_failures``.

Full run on run 28
------------------

Three sessions by hand on run 27's clock tree database took the steps of ``clock_pin_slew`` up to the
move and read the moved register's clock pin at the slow corner. Read on its own after the estimate it
gave 189.9 ps. Read through ``clock_pin_slews``, which reads every clock pin, it gave 46.8 ps, its slew
from before the move, and 46.8 ps again on its own after that. With ``sta::delays_invalid`` and
``sta::find_delays`` before the list, it gave 189.9 ps and 8 pins over 160 ps. So the miss was in the
check, which could read a stale slew after a change in its own session, and not in the case.
``clock_pin_slews`` in ``flow/clock_slew.tcl``, and ``sram_input_slews`` in ``flow/sram_slew.tcl`` by
the same reasoning, now find every delay again before reading (cc522bf). ``--only
clock_pin_slew,clock_pin_slew_saved,clock_pin_count`` then failed all three as they should (307 s).

Run 28 (``runs/run28.rst``) rebuilt the base from global route with that change, and every database came
out identical to run 27's. ``make check_failures`` ran whole on its databases with the scripts of
cc522bf, from 03:15 to 03:47 on 24 December (1,883 s, beside the ECO revision's build and the base's
hand-off views): 70 of 70 cases failed as they should. ``clock_pin_slew`` stopped the global route
stage's check with ``clock pins over 160.0 ps at the slow corner after repair`` (95 s). No case is a
listed miss any more.

Cases for the ECO revision in make signoff
------------------------------------------

``make signoff`` now builds the ECO revision on the base that it has just built and signs off both,
each with its own checks. The ECO revision's checks are the floorplan check under the ECO's pin rule
(``--revision helvetios_rq_eco``), which wants the AXI pins on the northern two thirds of the east edge
from north to south in the order of ``eco/axi_pins.txt``, and the scan shift on its final netlist, with
a chain report that ``eco/chain_report.py`` traces from its final database. A revision counts as signed
off only when the last line of its sign-off log is SIGNOFF PASS under its own name, since the command
exits 0 on SIGNOFF OPEN as well. Nine cases were added for these checks:

- ``floorplan_eco_north``, ``floorplan_eco_south`` and ``floorplan_eco_order`` break a copy of the ECO
  revision's final database and run the check under the ECO's rule. ``floorplan_eco_base_rule`` runs it
  under the base's rule on the unbroken copy, so that the base's rule is seen to hold the AXI pins to the
  north edge still.
- ``scan_shift_eco`` runs the scan shift on the ECO revision's final database with a copy of its own
  chain report, in which two chains of different lengths trade them. The counts still agree, so only
  the simulation can catch it.
- ``eco_chain_report`` runs the tracing step on a copy of the ECO revision's final database with one
  chain cut.
- ``signoff_verdict_open``, ``signoff_verdict_missing`` and ``signoff_verdict_name`` run the Makefile's
  verdict step (``make signoff_verdict``) on sign-off logs written by the case. The verdict lines are
  those of runs 28 and 20.

No routed ECO database was at hand, so the ECO cases ran on a stand-in made from the working tree of
this change. The base was built to detailed placement with ``THREADS=4``, and ``eco/move_pins.py``
moved its AXI pins on a copy, given a placement-estimate SPEF with a name map. The pin step put
``axi_wdata[0]`` at 1,946.70 um and ``axi_awvalid`` at 1,451.52 um, as on the routed base. That
database stood for the ECO revision's ``final.odb``. Unbroken, it passed the floorplan check under the
ECO's rule, with utilization left out, and the scan shift on its traced chain report (eight chains, 0
of 256 bits wrong in each). The traced report was identical to the stitching stage's.

::

    python3 scripts/check_failures.py --only floorplan_eco_north,floorplan_eco_south,floorplan_eco_order,
        floorplan_eco_base_rule,eco_chain_report,scan_shift_eco,signoff_verdict_open,
        signoff_verdict_missing,signoff_verdict_name,floorplan_pins,scan_shift_report

All eleven failed as they should (262 s). ``floorplan_pins`` and ``scan_shift_report`` ran again because
the script's copying of built files changed.

.. list-table::
   :header-rows: 1

   * - Check
     - File
     - Bad input
     - Message
     - Result
     - Time (s)
   * - ``floorplan_eco_north``
     - ``scripts/check_floorplan.py``
     - pin ``axi_awvalid`` moved back to the north edge
     - ``axi_awvalid at 2197.9 1969.9, not east``
     - failed as it should
     - 10
   * - ``floorplan_eco_south``
     - ``scripts/check_floorplan.py``
     - pin ``axi_awvalid`` moved down the east edge into its southern third
     - ``axi_awvalid at 2929.6 492.6, not east``
     - failed as it should
     - 14
   * - ``floorplan_eco_order``
     - ``scripts/check_floorplan.py``
     - pins ``axi_wdata[0]`` and ``axi_wdata[1]`` swapped
     - ``AXI pin 1 from the north is axi_wdata[1], where eco/axi_pins.txt has axi_wdata[0], and 2 pins are out of order``
     - failed as it should
     - 14
   * - ``floorplan_eco_base_rule``
     - ``scripts/check_floorplan.py``
     - the ECO revision's database checked under the base's pin rule
     - ``axi_araddr[27] at 2929.6 1554.8, not north``
     - failed as it should
     - 14
   * - ``scan_shift_eco``
     - ``scripts/check_scan_shift.py``
     - lengths of chains 0 and 1 swapped in a copy of the ECO revision's chain report
     - ``SCAN chain 0 length 2589 FAIL (114 of 256 bits wrong)``
     - failed as it should
     - 190
   * - ``eco_chain_report``
     - ``eco/chain_report.py``
     - scan data input of ``axi_araddr[10]$_DFFE_PN0P_`` left open
     - ``CHAINS chain 6 reaches no driver after 1786 flops, not scan_in[6]``
     - failed as it should
     - 6
   * - ``signoff_verdict_open``
     - ``Makefile``
     - a sign-off log that ends SIGNOFF OPEN, on which the command exits 0
     - ``signoff: helvetios_rq not signed off, signoff_verdict_open/signoff.log ends with 'SIGNOFF OPEN helvetios_rq (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record'``
     - failed as it should
     - 0
   * - ``signoff_verdict_missing``
     - ``Makefile``
     - a sign-off log cut off before its verdict
     - ``signoff: helvetios_rq not signed off, signoff_verdict_missing/signoff.log ends with 'PASS  lvs          12 of 12 items passed'``
     - failed as it should
     - 0
   * - ``signoff_verdict_name``
     - ``Makefile``
     - the base's SIGNOFF PASS in the log judged for the ECO revision
     - ``signoff: helvetios_rq_eco not signed off, signoff_verdict_name/signoff.log ends with 'SIGNOFF PASS helvetios_rq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record'``
     - failed as it should
     - 0

The case list then held 79 cases. The other 68 were not run again for that change, and the ECO cases
ran on a routed ECO database only later (below).

A stage stamp with a missing input
----------------------------------

A stage's stamp (``flow/flow.mk``) lists the checksum of each input. Until this change ``md5sum``'s
failure on a missing input was not seen: the stamp was written without that input, and make went on. In
run 30 (``runs/run30.rst``) make printed ``md5sum: build/helvetios_rq_eco/final.spef: No such file or
directory`` for the late I/O change's pin stamp, which named the ECO revision's own extraction where the
base's was meant, because ``ECO_BASE`` follows ``RUN_DIR`` and that rule takes the ECO folder as
``RUN_DIR``. The stamp now names the base's extraction from its prerequisite, and a missing input stops
make. The case ``stamp_missing_input`` makes that stamp for a base folder with a final database and no
extraction, with make told to take the database as made (``-o``), so that no stage runs:

.. list-table::
   :header-rows: 1

   * - Check
     - File
     - Bad input
     - Message
     - Result
     - Exit
   * - ``stamp_missing_input``
     - ``flow/flow.mk``
     - a base folder without ``final.spef``
     - ``stamp: .../eco/1_pins.stamp not written, an input is missing``
     - failed as it should
     - 2

On the Makefile and ``flow/flow.mk`` of commit 1f6a7ee the same case did not fail: make wrote the stamp
and exited 0, after ``md5sum: .../eco/final.spef: No such file or directory``, the ECO's own
extraction again. The case list now holds 80 cases.

The ECO revision's cases had so far run only on a stand-in (above). At commit 88c2a55, in a clean clone
whose build folder held runs 29 and 30, they ran on run 30's routed ECO revision with the new case::

    python3 scripts/check_failures.py --build build/check_failures_eco --only floorplan_eco_north,
        floorplan_eco_south,floorplan_eco_order,floorplan_eco_base_rule,eco_chain_report,scan_shift_eco,
        stamp_missing_input

All seven failed as they should (540 s, beside the ECO revision's release run and a CI run), with the
bad inputs ``pin axi_awvalid moved back to the north edge``, ``pin axi_awvalid moved down the east edge
into its southern third``, ``pins axi_wdata[0] and axi_wdata[1] swapped``, ``the ECO revision's database
checked under the base's pin rule``, ``lengths of chains 0 and 6 swapped in a copy of the ECO revision's
chain report``, ``scan data input of axi_araddr[10] left open`` and ``a base folder without
final.spef``. The other 73 cases were not run again for this change.

The window parity and throughput checks
---------------------------------------

Two checks came with the window luma split by line parity (``runs/window_parity.rst``), and
``scripts/bench_build.py`` took over the Verilator build that they share with the netlist bench. The
case list now holds 82 cases. The table gives the runs on the RTL as built (with the bench's memory
model that holds two bursts on an ID); the netlist case ran on the working tree of commit 16e56b1, with
the synthesized netlist of the layout then in progress:

.. list-table::
   :header-rows: 1

   * - Check
     - File
     - Bad input
     - Message
     - Result
   * - ``window_parity``
     - ``scripts/check_window_parity.py``
     - the two halves of a beat written at swapped words in a copy of the RTL
     - ``FAIL window_parity: 4 of 4 runs ...`` with ``takes a low half at an odd address``
     - failed as it should
   * - ``throughput``
     - ``scripts/check_throughput.py``
     - the fill's parts in the order luma even, luma odd, chroma in a copy of the RTL
     - ``FAIL throughput: 2 of 2 pictures``, 425.2 cycles a macroblock in both
     - failed as it should
   * - ``netlist_bench``
     - ``scripts/check_netlist_bench.py``
     - D inputs of two operand flops of the drift transform's column pass swapped
     - as in the release 1.1 runs
     - failed as it should

The netlist case took 617 s with the first two, which took 95 s alone on the RTL as built. ``scripts/check_window_parity.py`` also failed on the RTL of cdf1ac6, whose luma macros share
every line, in all four of its runs, and on a missing netlist, a missing RTL folder and an unset
``PDK_ROOT``. The other 79 cases were not run again for this change.

The throughput check with bursts out of order
---------------------------------------------

``make throughput_reorder`` runs ``scripts/check_throughput.py --reorder``, a check of its own, so it has
its own case, which brings the list to 83. The bad input is the fill order of the ``throughput`` case
(luma even, luma odd, chroma) in a copy of the RTL, run on the two pictures that the RTL as built keeps
within the budget with the reordering memory (399.7 and 396.5 cycles a macroblock). We ran the case alone
on 771a31f::

    python3 scripts/check_failures.py --build build/check_failures --only throughput_reorder

It failed as it should in 69 s, with ``FAIL throughput_reorder: 2 of 2 pictures``, at 403.0 and 405.9
cycles a macroblock. The check also fails on the RTL as built, on seven of its 14 pictures (run record
"Window luma split by line parity", section "Bursts out of order"). The other 82 cases were not run again
for this change.

That bad input is also caught in order, so it does not show what the reordering sweep adds. A second
case, ``throughput_reorder_lookahead``, brings the list to 84. Its bad input is the fill's lookahead
before the mend for bursts out of order (ten columns past the window's first column and past the last
answered one) in a copy of the RTL, which keeps every picture at 388.0 cycles a macroblock in order. We
ran it alone on the RTL of 5a13be9::

    python3 scripts/check_failures.py --build build/check_failures --only throughput_reorder_lookahead

It failed as it should in 76 s, with ``FAIL throughput_reorder: 2 of 2 pictures`` on
``frame_8_field_odd`` and ``frame_8_field_dct_bottom_top``, each at 402 cycles a macroblock. The other 83
cases were not run again for it.

Not shown
---------

Each key of ``scripts/check_floorplan.py`` and each part of ``flow/checks.tcl`` was shown to fail on one
fault. The other rules under the same key (rows, pins and grid shapes in the keep-out, pin layers,
macro status, orientation, halo and pin side) were not each tried, and neither were the scripts'
cannot-run paths (a missing input, ``PDK_ROOT`` unset, a failed build), each of which ends in the
script's own FAIL exit. The following were not shown:

- ``scripts/check_latency.py``, "no level words were measured". Every bench case carries level words,
  and a design that sends none was not tried.
- ``scripts/check_reset_x.py``, the four-state precondition ("no control output was unknown before
  reset") and the simulator guards (Icarus Verilog older than 13, undriven timing-check nets, a
  simulation that does not finish). The precondition needs a netlist whose nine control outputs are all
  known before any reset, which was not tried. The simulator guards depend on the installed tool and
  not on an input.
- ``scripts/check_scan_shift.py``, "not every chain was simulated". The committed bench prints a line
  for every chain, so no input reaches it.
- ``model/ieee1180.py``, the zero-input check. The script's only way in is the coarse transform, which
  gives zero for zero input.
- ``scripts/check_ieee1180_rtl.py``, the accuracy figures and the guards on the simulation output. The
  injected fault moves one sample by one, inside the limits. The same figures and limits were shown to
  fail through ``model/ieee1180.py --coarse``. A broken simulation output was not tried.
- ``model/prove_reciprocal.py``, the guard on an empty proof. Its operand ranges are constants of the
  script.
- ``flow/cts.tcl``, "STA and the database disagree on its loads" and "no tree net can reach ... inside
  its window". The first guards the two views of one net inside the tool, which no database makes
  differ. The second needs the tree before its SRAM clock chains, which exists only inside the clock
  tree stage, and run 13's ``7_cts.odb`` already carries the chains.
- ``flow/scan_chains.py``, "chain ends on a synchronizer's first stage". The step before it puts every
  second stage right behind its first stage, so no netlist reaches it.
- ``flow/handoff.tcl``, "has no obstructions" and "obstruction is not the outline". Both read the LEF
  that ``write_abstract_lef`` writes in the same run, so a bad LEF cannot be given without editing
  the script.
- ``flow/stream.py``, "is not placed under" the top cell. The layout is copied from the top cell down,
  so every cell in it is placed.
- The Makefile's ``signoff``, ``signoff_base`` and ``signoff_eco`` targets, which run the machine's
  sign-off and the own checks of each revision and collect their results, since the sign-off is not run
  here. Only their verdict step is a case. The recipe that each revision runs was tried by hand with a
  stand-in ``signoff`` command and a stand-in check: it failed on SIGNOFF OPEN with exit 0 and on a
  failed check under SIGNOFF PASS, and passed only when both passed.
- ``eco/chain_report.py``, a flop met twice, a chain with no flop and a missing scan output. No
  database of the flow reaches them.
- The floorplan check under the ECO's rule on a routed database. Its keys other than utilization and
  spare cells passed on run 18's routed base, which had no spare cells, and the stand-in above is only
  placed.
- The testbench's own checks in ``tb/``, which the sign-off's bench, coverage and mutant steps run.
- The argument guards of the reference model and of the case generator in ``model/``, which reject bad
  arguments to the model rather than judge the design.
