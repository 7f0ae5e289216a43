Helvetios-RQ chip integration
=============================

Helvetios-RQ is one hard block, ``helvetios_rq``, of 2,930 x 1,970 um, and the chip places four copies
of it, one for each transrating channel. Each copy gets its own ring address on the ``ring_node``
strap (0 to 3) and its own AXI4 port on the memory fabric. We deliver two revisions with the same RTL,
outline, macros, clock tree, supply pins and keep-out. The base has its AXI pins on the north edge.
The ECO revision (``helvetios_rq_eco``) moves them to the east edge and tightens the AXI and level
output budgets. The chip takes one revision for all four copies, depending on the memory fabric's
floorplan.

Ports, formats and registers are in the interface note. Figures name the run that made them. This
note describes release 1.1's layout. Run 29 built the base from an empty build folder with the RTL
as mended for B-picture throughput (``runs/run29.rst``), and run 30, ``make -j2 signoff`` on a clean
clone of commit 03cc4d2, made the ECO revision on that base and signed off both with ``--record``
(``runs/run30.rst``). The views below were written from those databases. Release 1.0's figures are
those of runs 20 and 21 (commits e827e8b and 8b45d74). Pins other than ``axi_*``, tree and grid are the
same in both revisions.

Hand-off views
--------------

``make handoff`` writes the views of the base into ``build/helvetios_rq/handoff/``, and
``make handoff REVISION=helvetios_rq_eco`` those of the ECO revision into
``build/helvetios_rq_eco/handoff/``. Both take the revision's final database, GDS and SPEF as they
stand. The target fails if a view is missing or empty, or if the LEF and the Liberty files do not read
back with the same pins.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``helvetios_rq.gds``
     - the final GDS, with fill, as streamed by the flow
   * - ``helvetios_rq.lef``
     - abstract: pins, supply pins and one obstruction over the outline on each layer from Metal1 to
       TopMetal1, less the keep-out corner
   * - ``helvetios_rq_func_slow.lib``, ``_func_fast.lib``
     - timing models of the functional mode at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners
   * - ``helvetios_rq_shift_slow.lib``, ``_shift_fast.lib``
     - timing models of the scan shift mode
   * - ``helvetios_rq.v``, ``helvetios_rq.pg.v``
     - final netlist, and the same with supply connections for LVS at the chip
   * - ``helvetios_rq.slow.spef``, ``helvetios_rq.fast.spef``
     - the routed extraction, with capacitance scaled by 1.12 and 0.88 through the ``*C_UNIT`` header
   * - ``helvetios_rq_func.sdc``, ``helvetios_rq_shift.sdc``
     - the mode SDCs, read on the final database at both corners and written back by ``write_sdc``

Each timing model is written in an OpenROAD session that holds only its own corner's Liberty, because
with both corners loaded the fast model takes the slow clock-to-output and hides hold misses at the
chip. The models are written from the mode SDC without its ``set_driving_cell``, since
``write_timing_model`` would add the clock port's driving cell to every arc. Port delays, loads and
derates are not part of a model. The chip applies its own. The models list ``VDD`` and ``VSS`` as plain
inputs of no capacitance, as ``write_timing_model`` writes every port of the block, so the chip's timing
netlist leaves them open.

The SDCs are written back rather than copied. The port budgets count from the register nearest the mean
clock arrival of the block, which the committed SDC finds through a helper of the sign-off tool, and the
written SDC names that register's clock pin instead, so it reads without the helper. On run 11 the
written SDCs, read in OpenSTA with the hand-off netlist and SPEF alone, gave sign-off's worst setup and
hold slack in both modes at both corners to the picosecond.

Pins
----

Every signal pin is 0.2 x 0.72 um on Metal2 or Metal4 (north and south edges) or 0.72 x 0.2 um on
Metal3 (west and east edges), on the block's routing tracks. Positions below are measured from the
south-west corner of the die. Within each span the pin placer ordered the pins for short wires, not by
name, so the order of a revision is the one in its abstract LEF.

The budget is the SDC's input or output delay, the time the chip may take outside the block. It counts
from the mean clock arrival at the block's registers, so the chip's own port registers must be clocked
at that time (see Clocks). The minimum delay is 0 for every port.

.. list-table::
   :header-rows: 1
   :widths: 16 26 9 10 21 9 9

   * - Group
     - Ports
     - Edge
     - Layer
     - Span (um, the same in runs 18, 24 and 29)
     - Base budget
     - ECO budget
   * - levels in
     - ``in_valid``, ``in_ready``, ``in_data[31:0]``, ``in_scale[7:0]``
     - west
     - Metal3
     - y 1,142.40 to 1,176.84
     - 3.4 ns
     - 3.4 ns
   * - levels out
     - ``out_valid``, ``out_ready``, ``out_data[31:0]``
     - east
     - Metal3
     - y 628.32 to 656.04
     - 3.0 ns
     - 3.8 ns
   * - AXI4 master (base)
     - every ``axi_*`` port, 394 pins
     - north
     - Metal2, Metal4
     - x 2,473.92 to 2,717.76, and ``axi_rid[3]``, ``axi_bid[3:0]`` at x 2,905.92 to 2,909.76
     - 3.8 ns
     -
   * - AXI4 master (ECO)
     - every ``axi_*`` port, 394 pins
     - east
     - Metal3
     - from the pin file, see below
     -
     - 4.6 ns
   * - register ring
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``,
       ``ring_node[1:0]``
     - south
     - Metal2
     - x 1,453.44 to 1,472.64
     - 18 ns on ``ring_clk``
     - 18 ns on ``ring_clk``
   * - clocks
     - ``clk``, ``ring_clk``
     - south
     - Metal2
     - x 1,281.60 and 1,449.60
     -
     -
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - south
     - Metal2
     - x 1,451.52 and 1,452.48
     - see Resets
     - see Resets
   * - scan
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - Metal2
     - x 1,282.56 to 1,296.96
     - 1.7 ns (func), 8.0 ns (shift)
     - same
   * - test controls
     - ``scan_mode``, ``scan_en``
     - south
     - Metal2
     - x 1,450.56 and 1,470.72
     - constant in each mode
     - same

Scan chain 7 is clocked by ``ring_clk`` and has 8.0 ns in both modes. The sign-off assumes an
``sg13g2_buf_4`` driving every input and 10 fF on every output. The AXI pins of the base share each
0.96 um step between a Metal2 and a Metal4 pin.

AXI pins of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO moves every ``axi_*`` pin to the northern two thirds of the east edge, on Metal3 in the shape of
the level output pins, on every third Metal3 track (1.26 um apart) from the top of the core down. The
order is that of the committed pin file ``eco/axi_pins.txt``, from north to south by channel and in name
and bit order within each channel:

#. write data: ``axi_wdata[0]`` to ``axi_wdata[127]``, ``axi_wlast``, ``axi_wready``, ``axi_wstrb[0]`` to
   ``axi_wstrb[15]``, ``axi_wvalid``
#. read data: ``axi_rdata[0]`` to ``axi_rdata[127]``, ``axi_rid[0]`` to ``axi_rid[3]``, ``axi_rlast``,
   ``axi_rready``, ``axi_rresp[0]``, ``axi_rresp[1]``, ``axi_rvalid``
#. read address: ``axi_araddr``, ``axi_arburst``, ``axi_arid``, ``axi_arlen``, ``axi_arready``,
   ``axi_arsize``, ``axi_arvalid``
#. write response: ``axi_bid``, ``axi_bready``, ``axi_bresp``, ``axi_bvalid``
#. write address: ``axi_awaddr``, ``axi_awburst``, ``axi_awid``, ``axi_awlen``, ``axi_awready``,
   ``axi_awsize``, ``axi_awvalid``

With the 394 lines of the pin file this rule puts ``axi_wdata[0]`` at y = 1,946.70 um and
``axi_awvalid`` at y = 1,451.52 um. Pins two tracks apart would fill all ten derated Metal3 tracks of
an edge GCell in global routing, where three tracks leave at most seven AXI routes to each (run 13). The
exact rectangles are those of the ECO revision's abstract LEF, written from run 30's final database by
``make handoff REVISION=helvetios_rq_eco``. The north edge then carries no pins. The ECO moves each AXI
port's chain of port cells (its buffer and, on some inputs, hold delay cells) beside its new pin, the
farthest 58.6 um from the east core edge in run 30, so the chip sees the same port loads as in the base.

Outline and placement
---------------------

The abstract's outline is the die, 2,930 x 1,970 um. Each copy is placed unrotated, so that its
TopMetal1 supply stripes run north to south and the chip's TopMetal2 straps cross them. The pins lie
on tracks counted from the block's origin (0.48 um in x on Metal2 and Metal4, 0.42 um in y on Metal3), so
the origin of each copy goes on a point of the chip's grid that keeps them there. The width is not a
multiple of 0.48 um, so a copy mirrored east to west needs its own check of pin access.

The chip routes over the block on TopMetal2 only. The abstract obstructs every layer that the block
uses, Metal1 to TopMetal1, over the whole outline. Those layers are full of the block's routing and
grid, and an abstract of the exact shapes would offer gaps that no check of the block has seen.

The abstract has no antenna values, so a net that crosses the block's edge can break the antenna rule
in the chip's GDS while the router's own check passes. The chip puts an ``sg13g2_antennanp`` beside each
input of the block and beside each gate that the block drives, before global routing.

Keep-out for the process monitor
--------------------------------

The south-east corner of the core, 150 x 150 um, is left for the chip's process monitor, whose ring
oscillators belong among core logic. The hole runs from the core corner out to the die edge, so in die
coordinates it is x 2,759.76 to 2,930 um and y 0 to 172.68 um. It holds no cells, rows, wires or grid
(floorplan check, runs 18 and 19, which now also reads routed wires), and the block's own routing blockages there cover Metal1 to TopMetal1.

The abstract leaves this corner out of every obstruction, so the chip can place the monitor in it and
wire it out across the south or east edge of the block. A placer that takes the block's outline as
blocked will not put cells there by itself, so the monitor is placed by hand and fixed. The nearest
signal pins are the level outputs, from y 628.32 um on the east edge.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins. They are TopMetal1 stripes, 5 um wide, running the
full height of the die in VSS and VDD pairs at a 75.6 um pitch:

.. list-table::
   :header-rows: 1

   * - Net
     - Stripes
     - West edge of stripe ``k`` (um)
   * - ``VSS``
     - 39
     - 31.26 + 75.6 k, k = 0 to 38
   * - ``VDD``
     - 38
     - 41.26 + 75.6 k, k = 0 to 37

The four stripes over the keep-out columns (``VDD`` at 2,762.86 and 2,838.46 um, ``VSS`` at 2,828.46 and
2,904.06 um) start at y = 174.32 um, above the hole. The block has no TopMetal2. The chip's TopMetal2
straps run east to west and join the stripes with TopVia2 where they cross them (in OpenROAD, a macro
grid over each copy with only ``add_pdn_connect``). Every stripe of both nets should be crossed by a
strap of its net, because the rails are fed only through the TopMetal1 stripes.

Sign-off's static IR drop on run 30's base was 0.088% (1.05 mV) on ``VSS`` and 0.077% (0.92 mV) on ``VDD``,
with ideal supplies on every TopMetal1 pin shape. That holds only where the chip's straps are dense enough to act as such a supply.
The drop with the chip's real strap pitch and pads has not been analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Insertion delay to the register mean, slow / typical / fast (run 30)
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - 40 ns
     - 2.673 / 1.646 / 1.069 ns
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - 0.517 / 0.320 / 0.210 ns

``clk`` and ``ring_clk`` are asynchronous, and every crossing inside the block goes through its own
synchronizers. The SDCs give 0.25 ns of setup and 0.05 ns of hold uncertainty. The budgets of the pin
table count from the mean arrival above, so the chip's tree must clock the registers at the block's
ports at that arrival, within the 0.346 ns by which the block's own port registers stray from it in
run 30 (slow corner; sign-off's limit is 0.5 ns). The timing models give the clock tree delay at each corner (``min_clock_tree_path`` and
``max_clock_tree_path`` on the clock pins) for the chip's tree builder.

Weight matrices
---------------

Release 1.1 takes the quantiser matrices on the input link. The parser sends a set of 64 matrix words
(kind 011) after the picture header of every picture whose matrices differ from the picture before it
on the channel, and the block requantizes each picture with the set given ahead of its first
macroblock. Programs with different matrices can therefore be interleaved picture by picture without a
stop or a drain. The ring addresses ``0x040`` to ``0x0BF``, which held the matrices in release 1.0, are
acknowledged and ignored, so a ring controller written for release 1.0 must send its matrices through
the parser instead. The format, the reset values and every case where requests meet are in the
interface note, section "Weight matrices".

Spare cells
-----------

177 groups of spare cells lie over the standard-cell rows, placed before the clock tree and left out of
the scan chains. Each group is a 2-input NAND, a 2-input NOR, an inverter, a 2-to-1 multiplexer and a
flop with reset (``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1``,
``sg13g2_dfrbp_1``), with every input tied low by the group's two ``sg13g2_tielo`` cells. Group ``N``
has the instances ``spare_N_nand``, ``spare_N_nor``, ``spare_N_inverter``, ``spare_N_multiplexer``,
``spare_N_flop``, ``spare_N_tie_gates`` and ``spare_N_tie_flop``. Every point of the core has a group
within about 175 um, the farthest being beside the keep-out. The gates and tie cells are marked
``dont_touch``, which a metal-only change must clear before it connects one, and the flop is left free
because a ``dont_touch`` flop stops the clock tree builder. A spare flop that is used
needs its clock from a nearby leaf net of the clock tree, and it is not on a scan chain.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low and asserted
asynchronously, and each passes a two-stage ``reset_synchronizer`` in every domain that it clears, for
assertion and release alike. Each must stay low for at least three ``ring_clk`` cycles (120 ns). They
are timed by ``set_max_delay`` from the pin, 8.51 ns in the functional mode and 40 ns in the shift mode,
with no hold check.

A core reset clears the AXI master with the rest of the core, outstanding bursts included, so the
memory fabric's port of that copy must be reset with the copy's ``rst_n``. A ring reset alone leaves the
core running, and a core reset alone leaves the ring forwarding frames.

Test
----

Full scan uses eight chains: chains 0 to 6 (2,599 or 2,600 flops each) on ``clk`` and chain 7 (122
flops) on ``ring_clk``, so no chain crosses a domain. Sign-off times two modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.51 ns, ``ring_clk`` 40 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

In functional use the chip holds ``scan_mode``, ``scan_en`` and every ``scan_in`` low. ``scan_mode``
bypasses the reset synchronizers, so both resets must be held inactive while the chains shift.
``scan_en`` is also the test enable of every clock gate. The scan shift was simulated through all eight
chains of each revision's final netlist in run 30. Capture with ``scan_mode`` high and ``scan_en`` low is not a timed
mode, and no test patterns have been made.

Power
-----

Sign-off's power figure on run 30's base is 123.16 mW for one copy, at the typical corner (1.20 V,
25 C) over the bench's workload run (922 us of I, P and B pictures, among them a 22 x 6 macroblock B
picture of bidirectional, mostly field-motion macroblocks; ``clk`` at 8.51 ns). Of that, 38.87 mW is
in the clock network, 6.20 mW in the SRAM macros and 0.03 mW is leakage. The activity comes from a
simulation without cell delays, so glitch power is left out. Four copies draw about 493 mW, about
411 mA at 1.20 V. The ECO revision's figure is 123.23 mW. Release 1.0's figure, 120.13 mW, came from a
workload of P pictures only.

Timing
------

Worst slack in ns from sign-off's runs in run 30 (commit 03cc4d2) on run 29's base and on the ECO
revision built from it, which time each mode at each corner in a session of their own on their own
extraction. The base's sign-off in run 29 (commit beed367) gave the same figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Base setup
     - Base hold
     - ECO setup
     - ECO hold
   * - ``func``
     - slow
     - +0.123
     - +0.211
     - +0.123
     - +0.211
   * - ``func``
     - typical
     - +2.370
     - +0.116
     - +1.609
     - +0.116
   * - ``func``
     - fast
     - +3.139
     - +0.063
     - +2.355
     - +0.063
   * - ``shift``
     - slow
     - +19.026
     - +0.211
     - +19.026
     - +0.211
   * - ``shift``
     - typical
     - +20.110
     - +0.116
     - +20.110
     - +0.116
   * - ``shift``
     - fast
     - +20.709
     - +0.063
     - +20.709
     - +0.063

The worst setup path at slow is the same inside both revisions: the drift store's read select,
``buffer_read_slot_next`` to ``drift_read_data[9]``. Through the ports, the worst output setup in the
functional mode is +2.539 ns at slow in the base and +1.693 ns in the ECO revision against its tighter
budgets, both on ``axi_bready``. The ECO revision's worst AXI input is ``axi_awaddr[11]``, +0.202 ns at
slow in the flow's final report, and at typical and fast its worst path is the ready input
``axi_awready`` to ``axi_awaddr[10]``. Every check of sign-off passed on both revisions. The electrical
limits passed, SRAM inputs worst 0.476 ns against 0.595 ns at slow and read data worst 56.2 fF against
64 fF, in both. Release 1.0's figures are in ``runs/release_1.0_checks.rst``.

Estimates and what was not run
------------------------------

- The kit's extraction rules are nominal only. The slow and fast corners scale the capacitance by
  1.12 and 0.88, and the hand-off SPEFs carry that factor in their ``*C_UNIT`` header, with nominal
  resistance.
- The SRAM macros are timed from the kit's Liberty at each corner, the fast one at -55 C against the
  cells' -40 C. Two of them (512x64 and 256x64) have their read data capacitance limit set in the SDC,
  because their Liberty carries a unit slip. DRC and LVS treat the macros as black boxes. No view is
  typical only.
- DRC ran the kit's main rules. The extra rules and the density check were not run.
- IR drop is static, with ideal supplies at the block's pins. No dynamic drop was analysed.
- No flat timing of a chip with the block's netlist and SPEF has been run, nor a chip timed with the
  models, so the models have not been compared with flat timing.
- The views of both revisions were built from the databases of runs 29 and 30 and checked by the target
  (same pins in the LEF and in the four Liberty models). Both revisions' release
  runs passed on those databases at commit 1f6a7ee, release 1.1 (``runs/release.rst``). Release 1.0's views came from
  runs 20 and 21, which its release runs judged (``runs/release.rst``).
