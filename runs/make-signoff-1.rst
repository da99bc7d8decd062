make-signoff-1: make release from a clean clone of commit 67b17b6
==================================================================

The closing run of both levels: ``make release`` (``make signoff`` with ``signoff run --release`` at both levels) in
a fresh clone of commit ``67b17b6``, with ``build/`` an empty folder inside the clone. It started at 17:12 UTC and ended
at 20:24 UTC (191 minutes), with 8 flow threads (4 in the partition's ECO), sign-off at ``-j 4`` (partition) and
``-j 6`` (top), at most 15 threads at once.

Result: both levels give SIGNOFF PASS from the clean clone, and every project check passes, but the run as a whole
exits 1 with five steps marked FAIL: two are the driver's own misjudgement, two are the release bars run in the wrong
order, and one is a check's test whose bad input no longer is one. Each is fixed in a later commit (below); the
closing run on those fixes is run make-signoff-2.

Verdict lines
-------------

::

    SIGNOFF PASS carrier_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check is not applicable in this run because the clone lies outside the project's folder, where the tool finds
no lock to compare; both limits files were compared with the lock by ``diff`` before the run and are identical.

Result lines
------------

Every step's line as ``make release`` printed it (``build/make-signoff/summary.txt``; start lines left out):

::

    make signoff: synth-demod_top              PASS    1 min 
    make signoff: four-state                   PASS    3 min  four-state: PASS
    make signoff: layout-carrier_demod         PASS   38 min  PASS scan enable: 3413 of 3413 SCE pins on scan_en
    make signoff: release-carrier_demod        FAIL   23 min  SIGNOFF FAIL carrier_demod (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults (see build/make-signoff/release-carrier_demod.log)
    make signoff: signoff-carrier_demod        FAIL   36 min  SIGNOFF PASS carrier_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record (see build/make-signoff/signoff-carrier_demod.log)
    make signoff: scan-shift-carrier           PASS    0 min  scan-shift: PASS
    make signoff: hold-share-carrier           PASS    0 min  hold share: PASS
    make signoff: layout-checks-carrier        PASS    0 min  PASS scan enable: 3413 of 3413 SCE pins on scan_en
    make signoff: antenna-strict-carrier       PASS    7 min  antenna strict: PASS
    make signoff: layout-demod_top             PASS   97 min  flat timing: FAIL
    make signoff: flat-timing                  PASS    2 min  flat timing: PASS
    make signoff: hold-share-top               PASS    0 min  hold share: PASS
    make signoff: layout-checks-top            PASS    1 min  PASS partition chains: eight partition chains reach the top's ports
    make signoff: scan-shift-top               PASS    1 min  scan-shift: PASS
    make signoff: handoff                      PASS    3 min  handoff: PASS
    make signoff: integrator-check             PASS    0 min  integrator check: PASS
    make signoff: antenna-strict-top           PASS   24 min  antenna strict: PASS
    make signoff: release-demod_top            FAIL   39 min  SIGNOFF FAIL demod_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults (see build/make-signoff/release-demod_top.log)
    make signoff: signoff-demod_top            FAIL   50 min  SIGNOFF PASS demod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record (see build/make-signoff/signoff-demod_top.log)
    make signoff: ir-share                     PASS    0 min  ir share: PASS
    make signoff: banned-check-test            PASS    0 min  BANNED CELLS FAILED: 1 banned instances
    make signoff: scan-shift-test              PASS    0 min  scan-shift: FAIL: scan_out differs from scan_in delayed by the traced length
    make signoff: flat-timing-test             PASS    3 min  flat-timing-test: PASS
    make signoff: hold-share-test              PASS    0 min  hold-share-test: PASS
    make signoff: ir-share-test                PASS    0 min  ir-share-test: PASS
    make signoff: antenna-strict-test          PASS    0 min  antenna-strict-test: PASS
    make signoff: handoff-check-test           FAIL    0 min  FAIL: the abstract check passed a keep-out list that misses the stream's rails (see build/make-signoff/handoff-check-test.log)
    make signoff: integrator-check-test        PASS    0 min  integrator-check-test: PASS
    make signoff: 5 steps failed in 191 min (summary in build/make-signoff/summary.txt)

Misses and their causes
-----------------------

- ``signoff-carrier_demod`` and ``signoff-demod_top``, FAIL with the verdict SIGNOFF PASS: the driver compared the
  whole verdict line with the text ``SIGNOFF PASS``, and the tool prints the design's name and counts after it.
  Fixed in commit ``a0280e3`` (a line that begins with ``SIGNOFF PASS`` and a space passes; OPEN, PARTIAL, FAIL and
  ERROR fail), and seen on a stand-in ``signoff`` that prints each verdict.
- ``release-carrier_demod`` and ``release-demod_top``, FAIL on the record check alone
  (``power_mw: 18.651, recorded as 9.3039``; ``power_mw: 93.77, recorded as 56.382``): the release bars compare the
  figures with the committed record, and the committed power figures came from runs signoff-3 and signoff-6, made
  before the partition bench change described under Power. Every other check of both release runs passed. The bench
  is fixed in commit ``4900bce``. The driver ran the release bars beside the record runs, so that the two raced for
  ``runs/signoff.csv``; commit ``f375eac`` put them one after the other, and commit ``f671f18`` replaced that: the
  release bars now take the record runs' place in ``make release`` and compare with the committed record.
- ``handoff-check-test``, FAIL: its last case removed the Metal1 rails from the keep-out list and expected the
  abstract check to fail, but the top's row under the keep-out has been empty since run top-route-10, so the stream
  holds no Metal1 there and the list was still right. Fixed in commit ``d9c4f14``: the case removes the TopMetal2
  straps, which the stream does hold there; with that, ``make handoff-check-test`` passes on this run's views, in the
  same clone, and the abstract check fails the bad list with ``the layout database's shapes inside the keep-out differ
  from the stream's on TopMetal2``.
- The result line of ``layout-demod_top`` quotes ``flat timing: FAIL``: that is the flat timing of the routed top
  before its ECO, which the ECO reads only for the clock balance (the step passed). ``synth-demod_top`` prints no
  PASS or FAIL line, so its line has no detail.

Release bars repeated after the sign-off runs
---------------------------------------------

In the same clone, after the run had recorded the partition's figures,
``signoff run signoff/carrier_demod.toml --release`` gave:

::

    SIGNOFF PASS carrier_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The same at the top was stopped after a few minutes, unfinished, to free the cores for run make-signoff-2.

Power
-----

The partition's power is 18.65 mW at the typical corner in this run, 8.92 mW of it in the SRAMs, against 9.30 mW
(0.85 mW in the SRAMs) in run signoff-3. The cause is the partition bench, not the layout: since commit ``1d9e06c``
every case, the workload run included, reads the SRAM being written in each cycle without a slot read, and the
workload run gives the activity for power. The top counts each partition with its own run's power, so it reads
93.77 mW against 56.38 mW. Commit ``4900bce`` leaves those reads out of the workload run; ``signoff run
signoff/carrier_demod.toml --only power`` on the same partition layout then gives 9.304 mW. The power figures of this
run therefore stand for a workload that reads the idle SRAM in every cycle.

Figures
-------

The layouts are those of runs carrier-eco-1 and top-eco-3: the final netlists and SPEF of both levels are equal to
theirs, dates and source paths aside, and the top's picture is byte for byte ``runs/img/top_eco_3.png``.

========================================= ============================== ==============================
Figure                                    ``carrier_demod``              ``demod_top``
========================================= ============================== ==============================
Setup slack, slow corner                  +0.481 ns                      +0.217 ns
Hold slack, fast corner                   +0.051 ns                      +0.069 ns
Placed cells (after placement)            16,383                         38,983
Cells in the final layout                 18,385                         45,200
Synthesized cells (flow)                  14,271                         36,364
Starting utilization                      0.523                          0.531 (top column)
Die area                                  1,346,650 um2                  7,490,088 um2, aspect 1.300
Router violations, DRC, LVS               0, 0 markers, clean            0, 0 markers, clean
Static IR drop (worst rail)               0.072%                         0.1065%; 0.179% over both levels
Hold buffers, share of cell area          3.65%                          4.46%
Scan chains                               2, 0 mismatches                10, 0 mismatches
Stricter antenna deck, largest ratio      214.7 (12 markers)             214.7 (32 markers)
Coverage, lines and branches              99.4% and 98.9%                98.1% and 96.0%
Mutants caught, all and control           30 of 30, 18 of 20             28 of 30, 18 of 20
Power, typical corner (see Power)         18.65 mW                       93.77 mW
========================================= ============================== ==============================

Flat timing over both levels (``make flat-timing``): setup +0.005 ns at the slow corner and hold +0.024 ns at the fast
corner in the functional mode, both modes passing at both corners; the partitions' registers' mean clock arrival lies
-0.031 to +0.091 ns (slow) and -0.006 to +0.044 ns (fast) from the top's. The integrator check's largest difference of
a model arc from the netlist is 0.200 ns at slow (hold at ``dec_ready``) and 0.062 ns at fast (hold at
``slot_strobe[0]``). The tool notes that metal density was not checked at either level.
