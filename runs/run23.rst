Run 23: release 1.1 base at fb32ed3
===================================

Run 23 is the first rebuild of the base with the release 1.1 RTL and flow: ``make signoff THREADS=10``
at commit fb32ed3, with the same floorplan scripts as release 1.0. Synthesis, floorplan, scan and grid
gave the same files as run 22 (the same checksum of ``synth.v``), so make took them on and ran from
global placement. The RTL was later given a simulation assertion (c1abb6f), which synthesis leaves
out: the netlist from c1abb6f has the same checksum.

=======================  ===================  ================================================
Stage                    Time                 Figures (slow corner unless named)
=======================  ===================  ================================================
global placement         20:43 to 20:56       1,822 tie cells kept of 11,544 (shared)
scan chains, spares      20:56 to 20:57       177 spare groups, 18,627 um2; 54.8% utilization
detailed placement       20:57 to 21:00       setup -0.314 ns (ideal clocks)
clock tree               21:00 to 21:10       setup -0.354 ns, hold +0.080 ns fast; register
                                              latency spread 0.771 ns slow, 0.552 ns fast
global route             21:10 to 21:24       setup +0.147 ns, hold +0.027 ns fast, no overflow;
                                              clock pins over 160 ps: 2 before, 0 after
detailed route           21:24 to 22:32       setup -0.033 ns (one endpoint), hold +0.040 ns
                                              fast; 0 DRC; 23 antenna nets, then 0
ECO rounds               22:36 to 23:28       round 1: 11 cells added, 1 resized, 41 moved,
                                              81 nets rerouted; setup +0.287 ns, hold +0.052 ns
                                              fast; round 2 changed nothing
final, GDS               23:28 to 23:31       the same slack as the ECO
=======================  ===================  ================================================

Window write copies
-------------------

Release 1.1 drives the window writes from one register copy for each column of window macros. After
detailed routing the worst SRAM input slew at slow was 0.513 ns (``A_ADDR[5]`` of the backward chroma
macro), under the limit of 0.5952 ns. Run 18, with one register set for all six macros, had 11 pins
over the limit, worst 0.852 ns. The ECO stage still put a buffer on the two inputs over four fifths of
the limit, and the final database's worst SRAM input slew is 0.460 ns.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/helvetios_rq.toml --record`` beside ``make own_checks``,
from 23:31 to 00:18 (47 minutes). It ended::

    SIGNOFF FAIL helvetios_rq (not signed off): 27 passed; failed: rtl, electrical; not applicable:
    frozen, rebuilt, levels, faults, record

=====================  ============================================================================
Check                  Run 23
=====================  ============================================================================
slack                  39 of 39: setup +0.287 ns slow (``capture_macro[1]`` of lane 0's filter to
                       ``prepared_first[60]``), +2.582 typical, hold +0.212 slow, +0.116 typical,
                       +0.052 fast; AXI output setup +2.194 ns (``axi_bready``)
electrical             17 of 19, failed: capacitance at slow in both modes, ``A_DOUT[46]`` of the
                       forward chroma macro at 64.06 fF (at most 64); SRAM inputs worst 0.460 ns at
                       slow (limit 0.5952)
rtl                    5 of 6, failed: 332 of 18,910 registers' next states differ from the RTL, all
                       in the two transforms, with 54 registers of the final netlist without a
                       partner (``drift_transform.column_pass.operands[0][18]`` and on) and 54 RTL
                       registers unmatched (``multiplier[1].unit.once[10]`` and on)
equiv                  6 of 6: 18,244 registers, 291 outputs and 2,142 macro inputs proved equal to
                       the synthesized netlist
clocks                 16 of 16: clock pin slew 99.7 ps at typical (limit 150), port registers within
                       0.278 ns of the mean at slow
power, ir              115.3 mW on the workload run (clock 39.07 mW); drop 0.056% (VSS), 0.052% (VDD)
drc, lvs, routing      0 markers on the kit's main rules; 326,260 instances, 115,434 nets and 514
                       ports compared; 0 opens, shorts or rule violations on 113,619 signal nets
size, goals            91,227 logic cells (at most 93,000); ``bench_mb_cycles`` 388, die 5,772,100 um2
everything else        pass (lock, design, bench, coverage, mutants, gatesim, structure, crossings,
                       placement, macros, grid, antenna, parasitics, corners, sdc, constrained,
                       exceptions)
=====================  ============================================================================

The project's checks all passed beside it: the bench, the 14-cycle latency, IEEE 1180 on the model and
on the RTL (0 of 3,840,064 samples differ), the four-state reset check, the scan shift on the final
netlist (8 chains, 0 of 256 bits wrong in each, chain 7 now 122 flops since the ring lost the matrix
registers) and the floorplan check on the detailed placement (54.8%).

Read data capacitance
~~~~~~~~~~~~~~~~~~~~~

The read data pin of the forward chroma macro drives an antenna diode and a buffer (``wire37956``) that
the global route stage's repair placed 225 um away, by the capture registers. The flow's own extraction
gives the same 63.81 to 64.06 fF, and its timer reports the pin as violated, but ``repair_design`` in the
ECO stage does not repair a net whose only driver is a macro, which it can neither size nor move.
Release 1.0's worst read data net was 55 fF, so the gap did not show.

The ECO stage now buffers each SRAM read data net over nine tenths of the limit beside the pin
(620aa28). Tried on run 23's ECO database in a separate session, it buffered 8 read data nets of three
window macros, from 58.0 to 64.06 fF each to a 4.45 fF stub estimated from the placement, and the path
through ``A_DOUT[46]`` kept +1.64 ns of setup slack. No run of the base has been made with it yet.

Register pairing in the transforms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL comparison pairs the final netlist's registers with the RTL's by name. In the transforms it
finds ``column_pass.operands[0][18]`` to ``[23]`` and their like only in the netlist, and the
multipliers' ``unit.once`` bits only in the RTL reading, and every register fed by them then differs.
Equivalence with the synthesized netlist passed, so the netlist keeps the RTL's function, and the
synthesized netlist holds registers of both names. This is the symptom that release 1.0 met on an older
layout, when synthesis widened the transforms' register arrays into other words than sign-off's reading
(``runs/fanout_and_naming.rst``), but the flat and hierarchical readings are unchanged since then, and
the transform RTL did not change in release 1.1. Sign-off's reading script for the comparison, run
again by hand with registers named after their output wires, gives
``drift_transform.column_pass.operands[0]`` as one word of 68 bits and no ``unit.once`` register of the
second multiplier, which it merges as equal registers, while the synthesized netlist keeps 17 such
``once`` registers apart from ``operands[0]``. So the two sides again merge and widen these registers
differently. The release 1.0 RTL, synthesized again on this machine with the release 1.0 script (4d26d37),
gives the same 17 ``once`` registers and the same 68 bits of ``operands[0]`` as the release 1.1
netlist, so synthesis treats these registers as it did when release 1.0 passed the comparison. Whether
the comparison itself now pairs them differently has not been settled. The check on a release 1.0
layout with this version of sign-off is the next step, and if it fails there too, the item becomes a
pending row whose reason starts with 'tool:'.

Release 1.1's base is therefore not signed off.
