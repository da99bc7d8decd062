signoff-5: whole sign-off of the top of run top-eco-3
=====================================================

``signoff run signoff/demod_top.toml -j 6 --record`` on the routed top of run top-eco-3, with the partition of run
carrier-eco-1 (signed off in run signoff-3) as a hardened macro, now timed through its views written without the
ports' driving cells. It took 57 minutes at 6 cores, 54 of them in the drc group.

::

    SIGNOFF FAIL demod_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

    FAIL  drc          3 of 4 items passed, 3215 s
            fail pending/*: nothing fails under the pending row demod_top:drc: remove the row
            note: density was not checked

    setup slack +0.217 ns (func, slow)        hold slack +0.069 ns (func, fast), +0.211 ns (func, slow)
    shift mode: setup +5.97 ns, hold +0.069 ns
    clock latency 3.15 ns                     clock skew 0.72 ns, port skew 0.27 ns, clock slew 85 ps
    cells 45,200 placed at the top            cell area 802,725 um2; 82,394 logic cells over all levels
    power 56.4 mW on the workload, of which 37.4 mW in the four partitions
    IR drop 0.107% (1.3 mV) against 1.0%
    DRC 0 markers                             router violations 0; LVS, antenna, electrical, equivalence pass
    coverage 98.1% lines, 96.0% branches      mutants 93.3%, control 90.0%

The 315 DRC markers of run signoff-4 along the FIFO SRAMs' west edges are gone with the 6 um row halo (run
top-route-10), and no marker appeared anywhere else in the top's own shapes, the SRAMs' north and south sides, the
partitions' edges and the keep-out's edges among them. The partitions and SRAMs are black boxes to this check: the
partition is checked in its own run (signoff-3) and the SRAMs are the kit's. The drc group failed only because the pending list still held the row for those markers, which the tool
requires to be removed once nothing fails under it. The row was removed and the whole run repeated (run signoff-6).

============================ ================ ================
Figure                       signoff-4        signoff-5
============================ ================ ================
layout                       top-eco-1        top-eco-3
setup slack (slow)           +0.137 ns        +0.217 ns
hold slack (fast)            +0.063 ns        +0.069 ns
DRC markers                  315              0
cells at the top             45,589           45,200
power                        57.3 mW          56.4 mW
IR drop                      0.142%           0.107%
============================ ================ ================
