make-signoff-5: make signoff from a clean clone of commit 92695f5
=================================================================

The Q short-PN feedback of the air interface (commit ``38c2c63``) changes the partition's netlist, so both levels
were laid out again from their sources. The read-to-energy assertion's count (commit ``923cd00``) is removed in
synthesis, but the top's mapped netlist moved with it all the same: the top synthesized at commit ``92695f5`` to
36,400 cells (7,795 of them buffers), and to 36,370 with the assertion as it was before, the rest unchanged; release
1.1 had 36,364. In a fresh clone of commit ``92695f5`` with ``build/`` an empty folder inside the clone, ``make
signoff`` started at 07:38 UTC, with a clean-clone CI run and, until 08:40, a layout of the top in the
working build beside it; the top's layout took 133 minutes. Its last test steps (integrator-check-test,
compare-views-test and model-pair-test) had not ended when this record was written, and are not reported here. It runs ``signoff run --record`` at both levels, which wrote the figures of this
run into ``runs/signoff.csv``, and every project check and its test. The partition's layout equals run
carrier-eco-2's (final netlist, DEF, abstract and slow view the same, dates aside).

::

    make signoff: synth-demod_top              PASS    0 min  make exited with status 0
    make signoff: four-state                   PASS    2 min  four-state: PASS
    make signoff: layout-carrier_demod         PASS   50 min  make exited with status 0
    make signoff: signoff-carrier_demod        PASS   43 min  SIGNOFF PASS carrier_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff: scan-shift-carrier           PASS    0 min  scan-shift: PASS
    make signoff: hold-share-carrier           PASS    0 min  hold share: PASS
    make signoff: layout-checks-carrier        PASS    0 min  PASS scan enable: 3413 of 3413 SCE pins on scan_en
    make signoff: antenna-strict-carrier       PASS    7 min  antenna strict: PASS
    make signoff: layout-demod_top             PASS  133 min  make exited with status 0
    make signoff: flat-timing                  FAIL    2 min  flat timing: FAIL (see build/make-signoff/flat-timing.log)
    make signoff: hold-share-top               PASS    0 min  hold share: PASS
    make signoff: layout-checks-top            PASS    1 min  PASS partition chains: eight partition chains reach the top's ports
    make signoff: scan-shift-top               PASS    1 min  scan-shift: PASS
    make signoff: antenna-strict-top           PASS   24 min  antenna strict: PASS
    make signoff: handoff                      PASS   20 min  handoff: PASS
    make signoff: integrator-check             FAIL    1 min  integrator check: FAIL (see build/make-signoff/integrator-check.log)
    make signoff: compare-views                FAIL   15 min  compare views: FAIL (see build/make-signoff/compare-views.log)
    make signoff: signoff-demod_top            PASS   52 min  SIGNOFF PASS demod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    make signoff: ir-share                     PASS    0 min  ir share: PASS
    make signoff: banned-check-test            PASS    0 min  BANNED CELLS FAILED: 1 banned instances
    make signoff: scan-shift-test              PASS    0 min  scan-shift: FAIL: scan_out differs from scan_in delayed by the traced length
    make signoff: flat-timing-test             PASS    4 min  flat-timing-test: PASS
    make signoff: hold-share-test              PASS    0 min  hold-share-test: PASS
    make signoff: ir-share-test                PASS    0 min  ir-share-test: PASS
    make signoff: antenna-strict-test          PASS    0 min  antenna-strict-test: PASS
    make signoff: handoff-check-test           PASS    0 min  handoff-check-test: PASS
    make signoff: integrator-check-test        FAIL    1 min  integrator-check-test: FAIL: every bad input failed as it must, but the hand-off views fail the check (see build/make-signoff/integrator-check-test.log)

Figures
-------

========================================= ============================== ==============================
Figure                                    ``carrier_demod``              ``demod_top``
========================================= ============================== ==============================
Setup slack, slow corner                  +0.324 ns                      +0.166 ns
Hold slack, fast corner                   +0.023 ns                      +0.073 ns
Placed cells (after placement)            16,362                         39,079
Cells in the final layout                 18,272                         47,086
Synthesized cells (flow)                  14,246                         36,400
Starting utilization                      0.523                          0.532 (top column)
Die area                                  1,346,376 um2                  7,475,992 um2, aspect 1.302
Router violations, DRC, LVS               0, 0 markers, clean            0, 0 markers, clean
Static IR drop (worst rail)               0.069%                         0.123%; 0.193% over both levels
Hold buffers, share of cell area          3.11%                          7.05%
Scan chains                               2, 0 mismatches                10, 0 mismatches
Coverage, lines and branches              99.4% and 98.9%                98.1% and 96.0%
Mutants caught, all and control           30 of 30, 18 of 20             28 of 30, 18 of 20
Power, typical corner, workload run       9.301 mW                       57.33 mW (partitions included)
Mean clock arrival, slow                  1.833 ns                       3.127 ns (clk_demod), 1.266 ns (clk_fab)
========================================= ============================== ==============================

Flat timing over both levels (``make flat-timing``) failed one of its four sessions: setup -0.040 ns in the functional
mode at the slow corner, on the top path from ``u_wht0.select_b`` to ``u_wht0.out_data[130]`` in the ``clk_demod``
group. The same path has +0.166 ns in the top's sign-off. The demod reset's recovery into ``u_car1`` has +0.537 ns
there, the worst of the asynchronous group; an earlier version of this record named it as the failing path, which
was a misreading of the report. Hold is +0.017 ns at the fast corner and the partitions' registers lie within
+0.029 ns (slow) and +0.025 ns (fast) of the top's mean clock arrival. Flat timing reads the approved-cell Liberty
that ``make views`` writes from the kit's own library (revision 0.1.4, which gives each input a capacitance range),
as the flow does, whereas sign-off reads the flow platform's copy of the library (revision 0.1.3, one capacitance a
pin). The same flat session, pointed at the platform's Liberty files outside ``make``, gave setup +0.166 ns on this
layout, equal to the top's sign-off. The top ECO had closed setup to +0.05 ns in its own timing, so the kit's
revision left too little margin. Run make-signoff-6 mends this with a larger ECO margin.

The integrator check again finds the top's model pair optimistic, up to +0.033 ns (hold at ``scan_in[6]`` and
``scan_in[7]``, slow corner), and compare-views failed as in run make-signoff-4; their figures on this layout are in
the run's logs and were not tabulated. The top ECO repaired 11 nets near their slew or load limits, balanced the
partitions' clock pins (residuals within 0.028 ns slow) and took setup from -0.41 ns to +0.05 ns in its own timing.
