Runs
====

Slow corner (1.08 V, 125 C, 5% OCV) for setup, fast corner for hold. Placed stages have ideal clocks and placement
parasitics; clock-tree stages have the built tree and placement parasitics; routed stages have the flow's extraction.
Overflow is the global router's; DRC is the detailed router's count at the end. Area is the standard-cell area of the
stage. Each run has a record beside this table. Runs signoff-1 to signoff-6 are whole sign-off runs. Runs carrier-eco-1 and top-eco-1 to top-eco-3 are routed ECOs; top-eco-2 gives the ECO's own view of its
repaired slack, since its layout was replaced before a stage report. Run flat-1 is an analysis of flat timing and
run views-1 compares the partition's views with flat timing. Run make-signoff-1 is ``make release`` from a clean clone:
both levels rebuilt from their sources to GDS, their sign-off runs and every project check; its rows give the
sign-off figures, and its layouts equal those of runs carrier-eco-1 and top-eco-3. Run make-signoff-2 is the closing
run and release 1.0: ``make release`` from a clean clone of commit ``f671f18``, with every step passed. Run models-1
builds the hand-off's model pairs on the layouts of release 1.0 and compares them with flat timing and the netlist.
Run make-signoff-4 is release 1.1: ``make release`` from a clean clone of commit ``2eeb12d``. Run carrier-eco-2 is
the partition's ECO by query on the netlist with the corrected Q short-PN feedback, and run make-signoff-5 is
``make signoff`` from a clean clone of commit ``92695f5``, which rebuilt both levels with it and recorded their
sign-off figures. Run make-signoff-6 is ``make signoff`` in the working build on the same layouts, with the top's
routed ECO run again at a setup margin of 0.15 ns. Run make-signoff-7 is ``make release`` from a clean clone of
commit ``beb88f9`` (the tap assertion in the overrun case), which laid both levels out anew and failed the release
bars and the top's electrical check. Run make-signoff-8 was ``make signoff`` in the same build at commit ``4f8d3f5``,
stopped at its top sign-off when its ECO was seen to buffer the same drivers again and again; it has no record. Run
make-signoff-9 is ``make signoff`` in the same build at commit ``3884f47``, which failed flat timing, the top's clock
slew, the stricter antenna deck and compare-views. Run make-signoff-10 is ``make signoff`` from a clean clone of
commit ``f2406a9``, whose sign-off figures stand now; the cells of make-signoff-7 were not counted. Run make-signoff-11
is release 1.2: ``make release`` from a clean clone of commit ``d2f8b4d``, with the layouts of run make-signoff-10.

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
carrier-route-1  carrier_demod routed    +0.201   0.000    +0.024    0        0       395,205    18,914
carrier-route-2  carrier_demod routed    +0.455   0.000    -0.025    0        0       385,199    18,224
carrier-route-3  carrier_demod routed    +0.507   0.000    -0.003    0        0       387,677    18,380
top-route-1      demod_top     tree      -0.840   -38.656  +0.007    772      not run 778,597    41,797
top-route-2      demod_top     tree      -3.766   -788.435 -0.280    not run  not run 783,149    41,874
top-route-3      demod_top     tree      -0.014   -0.036   +0.069    see rec. not run 803,514    43,678
top-route-4a     demod_top     placed    -0.144   -0.881   -0.276    833      not run 669,838    38,754
top-route-4      demod_top     placed    -0.474   -16.219  -0.274    0        not run 671,629    38,866
top-route-4      demod_top     tree      -0.295   -1.693   +0.069    0        not run 813,452    44,636
top-route-5      demod_top     routed    +0.109   0.000    -0.093    0        0       812,546    45,517
carrier-eco-1    carrier_demod routed    +0.508   0.000    +0.038    0        0       387,741    18,385
top-route-6      demod_top     routed    +0.213   0.000    +0.021    0        0       812,717    45,520
top-eco-1        demod_top     routed    +0.212   0.000    +0.048    0        0       813,713    45,589
top-route-10     demod_top     placed    -0.555   -11.864  -0.237    not run  not run 672,564    38,983
top-route-10     demod_top     routed    +0.021   0.000    -0.121    0        0       798,574    44,922
top-eco-2        demod_top     routed    +0.003   see rec. +0.040    0        0       802,723    45,200
top-eco-3        demod_top     routed    +0.283   0.000    +0.044    0        0       802,725    45,200
make-signoff-1   carrier_demod sign-off  +0.481   0.000    +0.051    0        0       387,741    18,385
make-signoff-1   demod_top     sign-off  +0.217   0.000    +0.069    0        0       802,725    45,200
make-signoff-2   carrier_demod sign-off  +0.481   0.000    +0.051    0        0       387,741    18,385
make-signoff-2   demod_top     sign-off  +0.217   0.000    +0.069    0        0       802,725    45,200
make-signoff-4   carrier_demod sign-off  +0.481   0.000    +0.051    0        0       387,741    18,385
make-signoff-4   demod_top     sign-off  +0.217   0.000    +0.069    0        0       802,725    45,200
carrier-eco-2    carrier_demod routed    +0.26    0.000    -0.01     0        0       386,767    18,272
make-signoff-5   carrier_demod sign-off  +0.324   0.000    +0.023    0        0       386,767    18,272
make-signoff-5   demod_top     sign-off  +0.166   0.000    +0.073    0        0       831,282    47,086
make-signoff-6   carrier_demod sign-off  +0.324   0.000    +0.023    0        0       386,767    18,272
make-signoff-6   demod_top     sign-off  +0.368   0.000    +0.072    0        0       831,246    47,075
make-signoff-7   carrier_demod sign-off  +0.560   0.000    +0.053    0        0       387,904    not counted
make-signoff-7   demod_top     sign-off  +0.327   0.000    +0.076    0        0       800,420    not counted
make-signoff-9   carrier_demod sign-off  +0.560   0.000    +0.054    0        0       388,920    not counted
make-signoff-10  carrier_demod sign-off  +0.560   0.000    +0.053    0        0       387,904    18,412
make-signoff-10  demod_top     sign-off  +0.443   0.000    +0.076    0        0       800,501    44,451
make-signoff-11  carrier_demod sign-off  +0.560   0.000    +0.053    0        0       387,904    18,412
make-signoff-11  demod_top     sign-off  +0.443   0.000    +0.076    0        0       800,501    44,451
================ ============= ========= ======== ======== ========= ======== ======= ========== ==========
