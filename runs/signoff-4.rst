signoff-4: whole sign-off of the top after its ECO
==================================================

``signoff run signoff/demod_top.toml -j 4 --record`` on the routed top of run top-eco-1, with the partition of run
carrier-eco-1 (signed off in run signoff-3) as a hardened macro. It took 78 minutes at 4 cores.

::

    SIGNOFF FAIL demod_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

    setup slack +0.137 ns (func, slow)        hold slack +0.063 ns (func, fast), +0.219 ns (func, slow)
    shift mode: setup +5.93 ns, hold +0.063 ns
    clock latency 3.59 ns                     clock skew 0.65 ns, port skew 0.25 ns, clock slew 139 ps
    cells 45,589 placed at the top            cell area 813,713 um2; 82,394 logic cells over all levels
    power 57.3 mW on the workload, of which 37.4 mW in the four partitions
    IR drop 0.142% (1.7 mV) against 1.0%
    router violations 0, antenna, electrical, LVS, equivalence, RTL match, gatesim, levels and goals pass
    coverage 98.0% lines, 95.8% branches      mutants 93.3%, control 90.0%
    drc 315 markers in 6 rules

Every marker lies on a vertical line at x 2699.4 to 2699.9 um, y 197 to 548 um: the west edges of the two FIFO SRAMs
(x 2699.52 um, u_ram_even at y 43.7 to 235.0, u_ram_odd at y 394.6 to 586.0). The top's rows are cut around the
macros with no horizontal halo (ROW_HALO = 0 10.5), so 222 standard cells and the fill end exactly at the SRAM's
edge, and their Metal1, NWell and nBuLay shapes meet the macro's. The partition cuts its rows 6 um from its SRAMs and
is clean. The top's configuration now keeps its rows 6 um from the macros' sides as well (ROW_HALO = 6 10.5). A placement
with it (39,150 cells, setup +0.029 ns with ideal clocks, 17 of 17 floorplan items) left no cell within 6 um of
either SRAM's side; that layout was not routed or signed off in this run, and the miss stands in the pending list.

From the same run: the top's registers see a mean clock arrival of 3.59 ns at the slow corner, and every port
register lies within the 500 ps that the clocks check allows with macros (port skew 0.25 ns).
