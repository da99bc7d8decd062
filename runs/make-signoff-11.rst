make-signoff-11: make release from a clean clone of d2f8b4d (release 1.2)
===========================================================================

The run is ``make release`` (``SIGNOFF_RELEASE=1 scripts/make_signoff.sh``) in a clean clone of commit ``d2f8b4d``,
with an empty ``build/``, started at 23:17 UTC on 15 threads, 92 minutes. The sign-off runs took the release bars
(``--release``), which compare every figure with ``runs/signoff.csv``, the record of run make-signoff-10. The final
DEF of each level is byte for byte that of run make-signoff-10, so the figures, pictures and tables of that run's
record hold for this release. The CI run of ``.ci/run`` on the same commit, in another clean clone with an empty HOME,
passed in 8.6 minutes during this run.

::

    make signoff: synth-demod_top              PASS    0 min  make exited with status 0
    make signoff: four-state                   PASS    0 min  four-state: PASS
    make signoff: layout-carrier_demod         PASS   19 min  make exited with status 0
    make signoff: release-carrier_demod        PASS    8 min  SIGNOFF PASS carrier_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff: scan-shift-carrier           PASS    0 min  scan-shift: PASS
    make signoff: hold-share-carrier           PASS    0 min  hold share: PASS
    make signoff: layout-checks-carrier        PASS    0 min  PASS scan enable: 3413 of 3413 SCE pins on scan_en
    make signoff: antenna-strict-carrier       PASS    3 min  antenna strict: PASS
    make signoff: layout-demod_top             PASS   45 min  make exited with status 0
    make signoff: flat-timing                  PASS    1 min  flat timing: PASS
    make signoff: hold-share-top               PASS    0 min  hold share: PASS
    make signoff: layout-checks-top            PASS    0 min  PASS partition chains: eight partition chains reach the top's ports
    make signoff: scan-shift-top               PASS    0 min  scan-shift: PASS
    make signoff: handoff                      PASS   10 min  handoff: PASS
    make signoff: integrator-check             PASS    0 min  integrator check: PASS
    make signoff: antenna-strict-top           PASS   13 min  antenna strict: PASS
    make signoff: release-demod_top            PASS   13 min  SIGNOFF PASS demod_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    make signoff: ir-share                     PASS    0 min  ir share: PASS
    make signoff: compare-views                FAIL    9 min  compare views: FAIL (see build/make-signoff/compare-views.log)
    make signoff: banned-check-test            PASS    0 min  BANNED CELLS FAILED: 1 banned instances
    make signoff: scan-shift-test              PASS    0 min  scan-shift: FAIL: scan_out differs from scan_in delayed by the traced length
    make signoff: flat-timing-test             PASS    1 min  flat-timing-test: PASS
    make signoff: hold-share-test              PASS    0 min  hold-share-test: PASS
    make signoff: ir-share-test                PASS    0 min  ir-share-test: PASS
    make signoff: antenna-strict-test          PASS    0 min  antenna-strict-test: PASS
    make signoff: handoff-check-test           PASS    0 min  handoff-check-test: PASS
    make signoff: integrator-check-test        PASS    0 min  integrator-check-test: PASS
    make signoff: compare-views-test           FAIL    2 min  compare-views-test: FAIL (1) (see build/make-signoff/compare-views-test.log)
    make signoff: model-pair-test              PASS    0 min  model-pair-test: PASS
    make signoff: 2 steps failed in 92 min (summary in build/make-signoff/summary.txt)

Compare-views failed with the arcs and endpoints of run make-signoff-10 (20, 12 and 9 of 2,920 arcs optimistic at
slow, typical and fast; 9, 0 and 21 endpoints), and its test fails only at its first step, which requires the pair
as it is to pass.
