Runs
====

Slow corner (1.08 V, 125 C, 5% OCV) for setup, fast corner for hold, both before clock-tree synthesis, with ideal
clocks and placement parasitics. Overflow and DRC count need global and detailed routing, which no run has reached.
Area is the standard-cell area after placement. Each run has a record beside this table; run signoff-1 is the
first whole sign-off run at both levels on these placed databases (partition OPEN, top FAIL on gatesim).

================ ============= ========= ======== ======== ========= ======== ======= ========== ==========
Run              Level         Stage     WNS (ns) TNS (ns) Hold (ns) Overflow DRC     Area (um2) Cells
================ ============= ========= ======== ======== ========= ======== ======= ========== ==========
synth-1          both          synthesis                                                         see record
carrier-place-f8 carrier_demod placed    +0.528   0.000    -0.239    not run  not run 380,654    17,945
top-place-1      demod_top     placed    -3.122   -425.658 -2.428    not run  not run 692,502    40,621
carrier-place-f6 carrier_demod placed    +0.524   0.000    -0.227    not run  not run 332,111    16,354
top-place-2      demod_top     placed    -0.077   -0.724   -2.772    not run  not run 696,000    41,454
top-place-3      demod_top     placed    -0.773   -52.143  -2.769    not run  not run 692,653    41,049
top-place-4      demod_top     placed    -0.735   -15.963  -2.769    not run  not run 688,040    40,582
================ ============= ========= ======== ======== ========= ======== ======= ========== ==========
