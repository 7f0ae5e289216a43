Run 33: the base laid out again with every scan input buffered, stopped in its second closure round
===================================================================================================

Run 33 lays out the RTL of c48f1aa, which is run 32's, with the scan stitching of f18eae5, which places
a buffer beside each scan input pin. It began as ``make -j2 final eco_io THREADS=14`` on a clean clone
of f18eae5 at 10:38 on 25 December, with run 32's stages up to global placement in its build folder,
and was stopped in the clock tree. ``make -j3 signoff THREADS=14`` on a clean
clone of c48f1aa took the same build folder on at 11:47. Every stamp up to detailed placement matched,
so it started at the clock tree. The clone was brought to 833f7d8 at 13:05, before the first closure
round, so that both closure rounds repair hold to 0.08 ns. Between c48f1aa and 833f7d8 only the closure
scripts, the bench and the notes changed, and no stamp before the closure rounds holds any of them.

Placement and routing
---------------------

The scan stitching gives the chains of run 32 (18,263 flops on chains of 2,591 to 2,592 and 122) and
the eight new buffers. The flow's own timing at the slow corner, with hold at the fast corner:

==============================  =============  =============  ======================================
Stage                           Setup (ns)     Hold (ns)      Notes
==============================  =============  =============  ======================================
clock tree                      +0.007         +0.071         as in run 32
global route                    -0.146         +0.069         TNS -5.7 ns
routed and extracted            +0.231         +0.029         0 DRC markers
first closure round             -0.315         +0.063         TNS -5.4 ns, 91 cells added, 118 moved,
                                                              365 nets rerouted
second closure round            stopped                       ``RSZ-0074`` in the setup repair
==============================  =============  =============  ======================================

Hold
----

Run 32's closure rounds left a scan data path into the matrix store at +0.016 ns although they repair
hold to 0.05 ns. On run 32's routed database the resizer reported that endpoint repaired with no cell
added: its placement estimate of the launching register's output net gave 0.079 pF of wire where the
extraction gave 0.057 pF, so it saw +0.061 ns on a path that stays at +0.023 ns. With a margin of 0.08
ns, as at the clock tree and global route, the same repair on that database puts a delay cell on the
path, which then has +0.287 ns with the extraction read back. The closure rounds and the late I/O change
now repair hold to 0.08 ns (833f7d8). In run 33's first round this added 23 hold cells and raised hold
from +0.029 to +0.063 ns at fast.

Setup
-----

The first round's design repair split the fanout of a placement buffer (``place31398``) with a
``sg13g2_buf_1`` (``fanout57296``) whose net reaches four loads up to 330 um away. The resizer estimated
0.110 pF of wire on it and saw +0.111 ns on the worst path through it, above the round's 0.1 ns setup
margin, so the setup repair left it. Routed and extracted, the net took 838 um and 0.199 pF, and the path
from ``drift_transform.row_pass.schedule_count[3]`` to ``compensation.lane[1].filter.active_second[0]``
fell to -0.315 ns::

     4    0.199    1.253    0.969    8.146 ^ fanout57296/X (sg13g2_buf_1)
                                    -0.315   slack (VIOLATED)

The second round, on that extraction, stopped in its first setup move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout57296/X' and net 'net57295'
    at grid (1263600, 1364400): found route to 1 pins, expected 4

Rebuffering reads the incremental global routes, and the route that the round restored for that net,
which the first round had built and rerouted, reached one of its four loads. The same round, run outside make
in a scratch folder of the build, at four threads and with buffering and buffer removal left out of the
setup repair, ran without error: one resize cleared all 52 violating endpoints (worst +0.231 ns in the
resizer's view), and it added 2 cells, resized 1 and moved 5. The closure rounds now repair setup by
sizing, pin swaps and cloning only (3ee119c).

What was not run
----------------

Run 33 was not taken further: its RTL predates the window fill's mend for bursts out of order
(run record "Window luma split by line parity", section "Holding the next column"), and run 34 lays out the mended RTL with both closure changes. So there is
no final database, sign-off or late I/O change of run 33, and the floorplan check was not run on its
detailed placement. The scratch round was stopped in its detailed routing, to leave the machine to run
34 and CI, so its routed and extracted figures were not measured.
