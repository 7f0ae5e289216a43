Port budget reference on the ECO ready path
===========================================

In the ECO revision of release 1.0 (run 21, ``make eco_io`` at 8b45d74) the worst path is the AXI ready
path, ``axi_wready`` to the hold enable of ``axi_wdata[6]``. The flow and sign-off disagree on it by
0.103 ns.

Margin through the ECO
----------------------

==============================================  ================
Stage of run 21 (slow corner)                    Ready path
==============================================  ================
first repair, placement estimate                 +0.619 ns
first round routed and extracted                 +0.183 ns
second round and final extraction                +0.183 ns
sign-off (29c3be1)                               +0.080 ns
hand-off timing of the written SDC               +0.080 ns
==============================================  ================

The moved 1x input buffer of ``axi_wready`` drives 85 fF to the enable logic, 0.475 ns at slow, once
routed. The second round repairs only what lies under its 0.1 ns margin, so it left the path at
+0.183 ns.

Cause of the gap
----------------

The SDC's port budgets take as reference the register nearest the mean clock arrival at the moment the
SDC is read (``at_mean_arrival``). The flow's sessions read the SDC before any parasitics, so the ECO
chose ``divisor.non_intra_matrix[24]``, whose clock arrives 0.098 ns before the register mean at slow on
the final extraction. Sign-off reads its extraction first and chooses a register on the mean.
``scripts/port_reference.tcl`` on run 21's final database and extraction reproduces both figures, with
the data path the same to 0.1 ps. The table of that run is in ``runs/run21.rst``, section "Sign-off".

The flow's port-path figures are therefore about 0.1 ns optimistic on inputs and pessimistic on
outputs at slow, in the base's stages as in the ECO. The base's worst path is internal, and there the
flow and sign-off agree (+0.191 ns).

What was done
-------------

Release 1.0 keeps the flow as it was signed off. Reading the base's extraction ahead of the SDC in
``eco/eco.tcl`` would have removed the gap, but it would also have changed the signed-off revision.
Release 1.1 reads the parasitics before the SDC in every stage that times ports (plan, section "Timing
closure"). No 1.1 run has measured the effect yet.
