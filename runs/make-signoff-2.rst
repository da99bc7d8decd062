make-signoff-2: make release from a clean clone of commit f671f18 (release 1.0)
===============================================================================

The closing run of both levels and release 1.0: ``make release`` in a fresh clone of commit ``f671f18`` with
``build/`` an empty folder inside the clone. It started at 20:32 UTC and took 154 minutes, with 8 flow threads (4 in
the partition's ECO), sign-off at ``-j 4`` (partition) and ``-j 6`` (top), at most 15 threads at once. ``make release``
is ``make signoff`` with ``signoff run --release`` in place of ``--record`` at both levels: every check of the
sign-off run, the release bars, and every figure compared with the committed ``runs/signoff.csv``.

Result: every step passed, and the run exited 0.

Verdict lines
-------------

::

    SIGNOFF PASS carrier_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS demod_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check passed at both levels (15 of 15 and 19 of 19 figures within their bounds of the committed record).
The lock check is not applicable in this run because the clone lies outside the project's folder, where the tool
finds no lock to compare; both limits files were compared with the lock by ``diff`` at the start of the session and
are identical. The tool notes that metal density was not checked at either level.

Result lines
------------

Every step's line as ``make release`` printed it (``build/make-signoff/summary.txt``; start lines left out). A test
step's line quotes the failure that its bad input must cause. The line of ``layout-demod_top`` quotes the flat timing
of the routed top before its ECO, which the ECO reads only for its clock balance; ``synth-demod_top`` prints no PASS
or FAIL line.

::

    make signoff: synth-demod_top              PASS    0 min
    make signoff: four-state                   PASS    2 min  four-state: PASS
    make signoff: layout-carrier_demod         PASS   34 min  PASS scan enable: 3413 of 3413 SCE pins on scan_en
    make signoff: release-carrier_demod        PASS   17 min  SIGNOFF PASS carrier_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff: scan-shift-carrier           PASS    0 min  scan-shift: PASS
    make signoff: hold-share-carrier           PASS    0 min  hold share: PASS
    make signoff: layout-checks-carrier        PASS    0 min  PASS scan enable: 3413 of 3413 SCE pins on scan_en
    make signoff: antenna-strict-carrier       PASS    8 min  antenna strict: PASS
    make signoff: layout-demod_top             PASS   88 min  flat timing: FAIL
    make signoff: flat-timing                  PASS    2 min  flat timing: PASS
    make signoff: hold-share-top               PASS    0 min  hold share: PASS
    make signoff: layout-checks-top            PASS    1 min  PASS partition chains: eight partition chains reach the top's ports
    make signoff: scan-shift-top               PASS    1 min  scan-shift: PASS
    make signoff: handoff                      PASS    3 min  handoff: PASS
    make signoff: integrator-check             PASS    0 min  integrator check: PASS
    make signoff: antenna-strict-top           PASS   24 min  antenna strict: PASS
    make signoff: release-demod_top            PASS   27 min  SIGNOFF PASS demod_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    make signoff: ir-share                     PASS    0 min  ir share: PASS
    make signoff: banned-check-test            PASS    0 min  BANNED CELLS FAILED: 1 banned instances
    make signoff: scan-shift-test              PASS    0 min  scan-shift: FAIL: scan_out differs from scan_in delayed by the traced length
    make signoff: flat-timing-test             PASS    2 min  flat-timing-test: PASS
    make signoff: hold-share-test              PASS    0 min  hold-share-test: PASS
    make signoff: ir-share-test                PASS    0 min  ir-share-test: PASS
    make signoff: antenna-strict-test          PASS    0 min  antenna-strict-test: PASS
    make signoff: handoff-check-test           PASS    0 min  handoff-check-test: PASS
    make signoff: integrator-check-test        PASS    0 min  integrator-check-test: PASS
    make signoff: every step passed in 154 min (summary in build/make-signoff/summary.txt)

Figures
-------

The layouts are again those of runs carrier-eco-1 and top-eco-3 (final netlists and SPEF equal to theirs and to run
make-signoff-1's, dates and source paths aside).

========================================= ============================== ==============================
Figure                                    ``carrier_demod``              ``demod_top``
========================================= ============================== ==============================
Setup slack, slow corner                  +0.481 ns                      +0.217 ns
Hold slack, fast corner                   +0.051 ns                      +0.069 ns
Placed cells (after placement)            16,383                         38,983
Cells in the final layout                 18,385                         45,200
Synthesized cells (flow)                  14,271                         36,364
Starting utilization                      0.523                          0.531 (top column)
Die area                                  1,346,653 um2                  7,490,088 um2, aspect 1.300
Router violations, DRC, LVS               0, 0 markers, clean            0, 0 markers, clean
Static IR drop (worst rail)               0.072%                         0.1065%; 0.179% over both levels
Hold buffers, share of cell area          3.65%                          4.46%
Scan chains                               2, 0 mismatches                10, 0 mismatches
Stricter antenna deck, largest ratio      214.7                          214.7
Coverage, lines and branches              99.4% and 98.9%                98.1% and 96.0%
Mutants caught, all and control           30 of 30, 18 of 20             28 of 30, 18 of 20
Power, typical corner, workload run       9.304 mW                       56.38 mW (partitions included)
========================================= ============================== ==============================

Flat timing over both levels (``make flat-timing``): setup +0.005 ns at the slow corner and hold +0.024 ns at the fast
corner in the functional mode, both modes passing at both corners; the partitions' registers' mean clock arrival lies
-0.031 to +0.091 ns (slow) and -0.006 to +0.044 ns (fast) from the top's. The integrator check's largest difference of
a model arc from the netlist is 0.200 ns at slow (hold at ``dec_ready``). The hand-off views were built from this
run's layouts in ``build/handoff`` of the clone and read by the integrator check; they are not committed.
