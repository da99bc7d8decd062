signoff-3: whole sign-off of the partition after its ECO
========================================================

``signoff run signoff/carrier_demod.toml -j 4 --record`` on the routed ECO variant of run carrier-eco-1.

::

    SIGNOFF PASS carrier_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    setup slack +0.481 ns (func, slow)        hold slack +0.051 ns (fast)
    clock latency 1.861 ns                    clock skew 0.279 ns, port skew 0.161 ns, clock slew 115 ps
    cells 18,385 (14,271 after synthesis)     cell area 387,741 um2, utilization 58.0%
    power 9.30 mW on the workload             IR drop 0.072% (0.87 mV)
    DRC 0, router violations 0, LVS, antenna, electrical, equivalence, RTL match and gatesim on the final netlist pass
    coverage 99.4% lines, 98.9% branches      mutants 30 of 30, control 18 of 20
    run time 49 minutes at 4 cores, beside other runs

Against run signoff-2 only the electrical check changed, from OPEN to PASS, and the figures moved by the six ECO
cells (cell area +64 um2, setup +12 ps, hold +31 ps).
