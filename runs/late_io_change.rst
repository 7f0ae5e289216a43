Late I/O change in release 1.0
==============================

The ECO revision ``helvetios_rq_eco`` moves every ``axi_*`` port of the signed-off base to Metal3 on the
northern two thirds of the east edge, and tightens the AXI budgets to 4.6 ns and the level output
budgets to 3.8 ns (``constraints/func_eco.sdc``, ``constraints/shift_eco.sdc``). ``make eco_io`` runs
``eco/move_pins.py`` and then ``eco/eco.tcl`` on a copy of the base's final database into
``build/helvetios_rq_eco/``. ``signoff/helvetios_rq_eco.toml`` freezes the logic, the clock tree, the
outline and the other pins against the base. The pin order and spacing are given in the chip
integration notes, section "AXI pins of the ECO revision". The ECO stops if a moved port's net has no
global-route guide over its new pin.

``eco/eco.tcl`` moves each AXI port's chain of port buffer, hold delay and tie cells beside its new pin
and legalizes it with every other cell held. It then repairs on the placement estimate, routes,
extracts, repairs again on the extraction and routes what changed.

How we got there
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Run and commit
     - Outcome
     - Record
   * - trial on run 18's base, port cells left at the old pins
     - ``make eco_io`` with the ECO script of cfce266, on run 18 (dcdd232)
     - 0.16% of cells changed; partial sign-off ended SIGNOFF FAIL on electrical (the base's 12 SRAM
       input slews, and ``output40324/X`` at 634 fF against 600 fF)
     - ``runs/run19.rst``, section "Late I/O change, tried on run 18's base"
   * - port cells moved beside their pins
     - global-route probes on the trial's pin database, script of 8b45d74
     - guides of the AXI port nets from 430 mm to 34 mm, no congestion
     - ``runs/run21.rst``, section "Why the port cells move"
   * - run 21 on run 20's base
     - ``make eco_io`` at 8b45d74, sign-off in the working tree at 29c3be1
     - SIGNOFF PASS, 30 checks; 0.44% of instances changed in sign-off's count
     - ``runs/run21.rst``
   * - release runs
     - clean clones of 20e7653 and of 4d26d37 (release 1.0)
     - SIGNOFF PASS, 31 checks with lock and record
     - ``runs/release.rst``

In the trial every AXI port net ran from its buffer on the north edge through the crowded corner
between the window macros and the east edge. Global routing took the nets round the macros at twice
their half-perimeter, 263 mm of wire on the 389 AXI port nets. With the chains moved, run 21's AXI port
nets carry 18 mm.

Port budgets
------------

Margins at the slow corner against each revision's own budgets (base 3.8 ns for AXI and 3.0 ns for
level outputs, ECO 4.6 ns and 3.8 ns), unless the row says otherwise. "Flow" marks the flow's own
extraction and timing, which reads the SDC before the parasitics and is therefore about 0.1 ns off
sign-off on port paths (``runs/port_reference.rst``).

.. list-table::
   :header-rows: 1

   * - Port group
     - Base, run 20 (e827e8b)
     - ECO revision, run 21 (8b45d74, sign-off at 29c3be1)
   * - AXI inputs
     - +0.506 ns against the ECO budgets (flow, final stage of run 19 at a7e5373, whose database run 20
       rebuilt byte for byte)
     - +0.080 ns at sign-off on the ready path (``axi_wready`` to the hold enable of ``axi_wdata[6]``),
       +0.183 ns in the flow
   * - AXI outputs
     - +2.611 ns at sign-off (``axi_bready``); +1.811 ns against the ECO budgets (flow, run 19)
     - +1.807 ns at sign-off (``axi_bready``), +1.704 ns in the flow
   * - level output ready
     - +1.609 ns against the ECO budgets (flow, run 19)
     - +1.710 ns (flow, ``eco_port_margin.rpt``)
   * - level outputs
     - +3.382 ns against the ECO budgets (flow, run 19)
     - +3.281 ns (flow, ``eco_port_margin.rpt``)

Sign-off times the AXI outputs of both revisions and the ready path of the ECO revision. The level
output figures come only from the flow.

Release 1.1
-----------

Release 1.1 rebuilds the base with new RTL, so the ECO is run again on the new base. Every stage that
times ports, the ECO included, now reads its parasitics before the SDC (plan, section "Timing
closure"). Neither revision has been rebuilt or signed off for 1.1 yet.
