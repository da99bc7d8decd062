make-signoff-4: make release from a clean clone of commit 2eeb12d (release 1.1)
===============================================================================

Release 1.1 adds the hand-off's early and late timing models and their checks to release 1.0. In a fresh clone of
commit ``2eeb12d`` with ``build/`` an empty folder inside the clone, ``make release`` ran from 14:11 to 15:33 UTC
(82 minutes on this machine; ``make release`` of release 1.0, run make-signoff-2, took 154 minutes on an
earlier one). It builds both
levels from their sources, runs ``signoff run --release`` at both levels, which compares every figure with the
committed record of release 1.0 (run make-signoff-2), and every project check and its test. It used 8 flow threads,
sign-off at ``-j 4`` (partition) and ``-j 6`` (top), six hand-off sessions and three comparison sessions, at most 15
threads at once. No separate ``make signoff`` ran: no figure moved beyond the record's 2% (the workload power moved
in its fifth digit, 9.30405 against 9.30386 mW at the partition and 56.383 against 56.3822 mW at the top), so the
record of release 1.0 stays.

Layouts
-------

To compare with release 1.0 on this machine, ``make layout FLOW_THREADS=8`` ran in a second clean clone at commit
``f671f18`` (release 1.0), beside the release run. The final netlists (``6_final.v``), DEF and SPEF of both levels,
before and after their ECOs, are the same in both clones once the header lines with dates and tool versions are
left out, and the partition's flow views (``carrier_demod_CORNER.lib`` and ``.clock``) and abstract
(``carrier_demod.lef``) are byte for byte the same. No ECO changed: the layouts of release 1.1 equal release 1.0's.

make release
------------

::

    make signoff: synth-demod_top              PASS    0 min  make exited with status 0
    make signoff: four-state                   PASS    1 min  four-state: PASS
    make signoff: layout-carrier_demod         PASS   17 min  make exited with status 0
    make signoff: release-carrier_demod        PASS    8 min  SIGNOFF PASS carrier_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff: scan-shift-carrier           PASS    0 min  scan-shift: PASS
    make signoff: hold-share-carrier           PASS    0 min  hold share: PASS
    make signoff: layout-checks-carrier        PASS    0 min  PASS scan enable: 3413 of 3413 SCE pins on scan_en
    make signoff: antenna-strict-carrier       PASS    3 min  antenna strict: PASS
    make signoff: layout-demod_top             PASS   37 min  make exited with status 0
    make signoff: flat-timing                  PASS    1 min  flat timing: PASS
    make signoff: hold-share-top               PASS    0 min  hold share: PASS
    make signoff: layout-checks-top            PASS    0 min  PASS partition chains: eight partition chains reach the top's ports
    make signoff: scan-shift-top               PASS    0 min  scan-shift: PASS
    make signoff: antenna-strict-top           PASS   11 min  antenna strict: PASS
    make signoff: handoff                      PASS    9 min  handoff: PASS
    make signoff: integrator-check             FAIL    0 min  integrator check: FAIL
    make signoff: release-demod_top            PASS   15 min  SIGNOFF PASS demod_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    make signoff: ir-share                     PASS    0 min  ir share: PASS
    make signoff: compare-views                FAIL    9 min  compare views: FAIL
    make signoff: banned-check-test            PASS    0 min  BANNED CELLS FAILED: 1 banned instances
    make signoff: scan-shift-test              PASS    0 min  scan-shift: FAIL: scan_out differs from scan_in delayed by the traced length
    make signoff: flat-timing-test             PASS    2 min  flat-timing-test: PASS
    make signoff: hold-share-test              PASS    0 min  hold-share-test: PASS
    make signoff: ir-share-test                PASS    0 min  ir-share-test: PASS
    make signoff: antenna-strict-test          PASS    0 min  antenna-strict-test: PASS
    make signoff: handoff-check-test           PASS    0 min  handoff-check-test: PASS
    make signoff: integrator-check-test        FAIL    0 min  integrator-check-test: FAIL: every bad input failed as it must, but the hand-off views fail the check
    make signoff: compare-views-test           FAIL    2 min  compare-views-test: FAIL (1)
    make signoff: model-pair-test              PASS    0 min  model-pair-test: PASS
    make signoff: 4 steps failed in 82 min (summary in build/make-signoff/summary.txt)

Both release bars gave SIGNOFF PASS with every figure within the record: setup +0.48082 ns and hold +0.050949 ns at
the partition, setup +0.21707 ns and hold +0.068903 ns at the top, 18,385 and 45,200 placed cells, no routing or
DRC violation, the figures of release 1.0. The lock check is not applicable because the clone lies outside the
project's folder.

The four failed steps are the two open misses, with the same models and figures as run models-1. ``make
compare-views`` compared 2,920 arcs of the four instances and the 2,094 top endpoints whose worst path crosses a
partition pin at each corner; none was timed on one side only, 184 are untimed at each corner::

    corner  arcs beyond  setup             hold              clock-to-output max  clock-to-output min  endpoints beyond
    slow    1,333        -0.014 to -0.003  +0.007 to +0.027  -0.011 to +0.035     -0.035 to +0.005     1,031 of 2,094
    typ     1,273        -0.015 to -0.007  +0.008 to +0.019  +0.001 to +0.029     -0.029 to -0.007       974 of 2,094
    fast    1,349        -0.013 to -0.006  +0.009 to +0.017  -0.002 to +0.043     -0.043 to -0.002       896 of 2,094

All arcs beyond the bounds are optimistic (largest ``u_car2 scan_out[0]`` +0.035 ns slow, ``u_car3
sb_rd_data[21]`` +0.043 ns fast, both late clock-to-output); none is more than 0.100 ns pessimistic. ``make
integrator-check`` compared 1,102 of the top's 1,136 port arcs at each corner and found 548 beyond the bound at each,
all optimistic: hold up to +0.029 ns (``scan_in[6]``, slow), +0.024 (typical) and +0.022 (``scan_in[7]``, fast);
setup read up to 0.038 ns pessimistic (``ahb_hwdata[5]``). Both follow from the models' clock offset that run
models-1 describes.

The tests of the two checks failed on their first case only, the pair as the hand-off wrote it. Their bad inputs
failed as they must: at ``compare-views-test``, the early file replaced by the late one turned 808 early
clock-to-output arcs and 10 others optimistic, ``u_car0 cfg_wdata[13]`` fall hold moved from +0.010 to +0.030 ns
joined the arcs beyond the bound (1,350 against 1,349), and a missing early file failed; at
``integrator-check-test``, ``slot_strobe[0]`` setup at the fast corner moved from +0.006 to +0.026 ns failed the
check, and the four abstract and constraint cases failed for their own reasons. ``model-pair-test`` passed.

Not checked
-----------

The hand-off views were built in the clone and read by its checks; they are not committed. Metal density was not
checked at either level (the tool's note).
