signoff-6: whole sign-off of the top of run top-eco-3, without the stale pending row
====================================================================================

``signoff run signoff/demod_top.toml -j 6 --record`` on the same layout as run signoff-5 (the routed top of run
top-eco-3, with the partition of run carrier-eco-1 as a hardened macro), after the pending row for the DRC markers of
run signoff-4 was removed. It took 60 minutes at 6 cores.

::

    SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    PASS  drc          3 of 3 items passed, 3521 s
            note: black boxes, not checked inside: carrier_demod (passed in .../signoff/carrier_demod/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Every figure equals run signoff-5's (setup +0.217 ns, hold +0.069 ns, 45,200 cells, 56.4 mW, IR drop 0.107%, DRC 0),
and ``runs/signoff.csv`` was written with the same values. The tool did not check metal density, as its note says;
the partition inside the top is judged by its own run (signoff-3, SIGNOFF PASS on the same partition layout).

This is the top's first SIGNOFF PASS. It is not yet the closing run: the layout was built step by step over several
runs (top-route-10, top-eco-3) rather than by one ``make signoff`` from a clean checkout, and the partition's own
sign-off was not repeated after its views were written again without driving cells (its layout is unchanged).
