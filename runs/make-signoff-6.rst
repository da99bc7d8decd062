make-signoff-6: make signoff in the working build, with the top ECO at a setup margin of 0.15 ns
===============================================================================================

Flat timing of run make-signoff-5 missed setup by 0.040 ns on the top path from ``u_wht0.select_b`` to
``u_wht0.out_data[130]``. The top's routed ECO had closed that layout to +0.05 ns in its own timing, from the flow's
extraction of the layout before the ECO's reroute, and flat timing reads a fresh extraction with the approved-cell
Liberty written from the kit's library (revision 0.1.4, with input capacitance ranges), as the flow does. Sign-off
reads the flow platform's copy (revision 0.1.3) and timed the same path at +0.166 ns. The ECO's setup margin was
raised from 0.05 to 0.15 ns (commit ``d36d45c``), and the margins now enter the ECO's input digest.

The run is ``make signoff`` (``scripts/make_signoff.sh``) in the working build, started at 14:38 UTC. The partition's
layout and the top's layout up to its ECO were those of run make-signoff-5, which both builds had made from the same
sources (the databases are identical), so those steps found them up to date. The top ECO ran from 12:47 in the same
build on 8 threads, 32 minutes to its GDS, before the run. The hand-off steps began after commit ``2712cd3``, which
characterizes the model pairs from pins driven by reference drivers, and used those scripts. The sign-off runs wrote
their figures into ``runs/signoff.csv`` (``--record``). A release needs the same run from an empty ``build/``, which
this is not.

::

    make signoff: synth-demod_top              PASS    0 min  make exited with status 0
    make signoff: layout-carrier_demod         PASS    0 min  make exited with status 0
    make signoff: four-state                   PASS    2 min  four-state: PASS
    make signoff: layout-demod_top             PASS    1 min  make exited with status 0
    make signoff: signoff-carrier_demod        PASS   36 min  SIGNOFF PASS carrier_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: scan-shift-carrier           PASS    0 min  scan-shift: PASS
    make signoff: hold-share-carrier           PASS    0 min  hold share: PASS
    make signoff: layout-checks-carrier        PASS    0 min  PASS scan enable: 3413 of 3413 SCE pins on scan_en
    make signoff: antenna-strict-carrier       PASS    7 min  antenna strict: PASS
    make signoff: flat-timing                  PASS    2 min  flat timing: PASS
    make signoff: hold-share-top               PASS    0 min  hold share: PASS
    make signoff: layout-checks-top            PASS    1 min  PASS partition chains: eight partition chains reach the top's ports
    make signoff: scan-shift-top               PASS    1 min  scan-shift: PASS
    make signoff: antenna-strict-top           PASS   24 min  antenna strict: PASS
    make signoff: handoff                      PASS   21 min  handoff: PASS
    make signoff: integrator-check             PASS    1 min  integrator check: PASS
    make signoff: compare-views                FAIL   18 min  compare views: FAIL (see build/make-signoff/compare-views.log)
    make signoff: signoff-demod_top            PASS   57 min  SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff: ir-share                     PASS    0 min  ir share: PASS
    make signoff: banned-check-test            PASS    0 min  BANNED CELLS FAILED: 1 banned instances
    make signoff: scan-shift-test              PASS    0 min  scan-shift: FAIL: scan_out differs from scan_in delayed by the traced length
    make signoff: flat-timing-test             PASS    3 min  flat-timing-test: PASS
    make signoff: hold-share-test              PASS    0 min  hold-share-test: PASS
    make signoff: ir-share-test                PASS    0 min  ir-share-test: PASS
    make signoff: antenna-strict-test          PASS    0 min  antenna-strict-test: PASS
    make signoff: handoff-check-test           PASS    0 min  handoff-check-test: PASS
    make signoff: integrator-check-test        PASS    1 min  integrator-check-test: PASS
    make signoff: compare-views-test           FAIL    4 min  compare-views-test: FAIL (1) (see build/make-signoff/compare-views-test.log)
    make signoff: model-pair-test              PASS    0 min  model-pair-test: PASS
    make signoff: 2 steps failed in 116 min (summary in build/make-signoff/summary.txt)

Compare-views-test fails only at its first step, which requires the pair as it is to pass against its own run's flat
tables; its three bad inputs (early file replaced by the late one, one arc moved 0.02 ns, early file missing) failed
as they must.

In the working checkout the sign-off runs find the specification's lock beside the project, so ``lock`` passes here
and counts among the passed checks (29 and 30, against 28 and 29 in the clean clone of run make-signoff-5).

Top ECO
-------

The ECO started from the same routed top as run make-signoff-5 (setup -0.41 ns, hold -0.08 ns in its own timing),
repaired the same 11 nets near their slew or load limits, balanced the partitions' clock pins to the same offsets,
and repaired hold with a margin of 0.04 ns and setup with a margin of 0.15 ns. Its timing then read +0.15 ns setup and
+0.04 ns hold. It resized or added 77 cells (69 at a margin of 0.05 ns) and rerouted 161 nets with 0 router violations
and 0 antenna violations.

Figures
-------

========================================= ============================== ==============================
Figure                                    ``carrier_demod``              ``demod_top``
========================================= ============================== ==============================
Setup slack, slow corner                  +0.324 ns                      +0.368 ns
Hold slack, fast corner                   +0.023 ns                      +0.072 ns
Placed cells (after placement)            16,362                         39,079
Cells in the final layout                 18,272                         47,075
Cell area                                 386,767 um2                    831,246 um2
Router violations, DRC, LVS               0, 0, clean                    0, 0, clean
Static IR drop (worst rail)               0.069%                         0.123%; 0.193% over both levels
Hold buffers, share of cell area          3.11%                          7.05% (4,037 cells)
Power, typical corner, workload run       9.301 mW                       57.33 mW (partitions included)
Mean clock arrival, slow                  1.833 ns                       3.128 ns (clk_demod), 1.266 ns (clk_fab)
Port skew, slow                           0.185 ns                       0.170 ns (clk_demod), 0.010 ns (clk_fab)
Coverage, lines and branches              99.4% and 98.9%                98.1% and 96.0%
Mutants caught, all and control           30 of 30, 18 of 20             28 of 30, 18 of 20
========================================= ============================== ==============================

Flat timing over both levels passed every session: setup +0.104 ns (func, slow), hold +0.017 ns (func, fast), paths
through the partitions' pins +0.537 ns setup and +0.150 ns hold, and the partitions' registers within +0.029 ns
(slow) and +0.025 ns (fast) of the top's mean clock arrival. The scan-shift simulation passed all ten chains of the
top with 0 mismatches.

The integrator check passed at every corner: 1,102 port arcs of the top's model pair compared, all within the
bounds, the most optimistic +0.000 ns (slow) and +0.001 ns (typical, fast). Compare-views failed on late
clock-to-output arcs only:

======= ================= ================= ==================== ==================== ================ ===============
Corner  Setup             Hold              Clock-to-output max  Clock-to-output min  Arcs beyond      Endpoints beyond
======= ================= ================= ==================== ==================== ================ ===============
slow    -0.003 to +0.008  -0.007 to +0.003  -0.008 to +0.016     -0.013 to +0.007     6 of 2,920       0 of 2,089
typ     -0.004 to +0.006  -0.005 to +0.004  -0.007 to +0.010     -0.013 to +0.005     1 of 2,920       0 of 2,087
fast    -0.004 to +0.002  -0.002 to +0.004  -0.007 to +0.021     -0.019 to +0.005     14 of 2,920      24 of 2,087
======= ================= ================= ==================== ==================== ================ ===============

The worst arcs are ``u_car3`` ``cfg_rdata[5]`` rise (+0.016 ns, slow) and ``u_car3`` ``sb_rd_data[22]`` fall
(+0.021 ns, fast).

Beside the run, ``make cell-table`` and ``make cell-table-check`` ran in the same build on its netlists and
databases: the hierarchical synthesis of the top is 9.0% below the flat one with buffers (33,130 against 36,394) and
10.5% above it without (31,597 against 28,599), so the check fails as before; the partition is within 3.3%.

The final top is pictured below (``flow/scripts/stage_picture.tcl`` on the ECO variant's ``6_final``).

.. image:: img/make_signoff_6_top.png
