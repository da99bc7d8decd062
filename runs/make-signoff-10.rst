make-signoff-10: make signoff from a clean clone of f2406a9
============================================================

The run is ``make signoff`` (``scripts/make_signoff.sh``) in a clean clone of commit ``f2406a9``, with an empty
``build/``, started at 21:49 UTC on 15 threads, 78 minutes. The sign-off runs wrote their figures into
``runs/signoff.csv`` (``--record``), committed as ``d2f8b4d``. The clean clone has no specification lock beside it,
so ``lock`` is not applicable there.

::

    make signoff: synth-demod_top              PASS    0 min  make exited with status 0
    make signoff: four-state                   PASS    0 min  four-state: PASS
    make signoff: layout-carrier_demod         PASS   18 min  make exited with status 0
    make signoff: signoff-carrier_demod        PASS   11 min  SIGNOFF PASS carrier_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff: scan-shift-carrier           PASS    0 min  scan-shift: PASS
    make signoff: hold-share-carrier           PASS    0 min  hold share: PASS
    make signoff: layout-checks-carrier        PASS    0 min  PASS scan enable: 3413 of 3413 SCE pins on scan_en
    make signoff: antenna-strict-carrier       PASS    3 min  antenna strict: PASS
    make signoff: layout-demod_top             PASS   38 min  make exited with status 0
    make signoff: flat-timing                  PASS    0 min  flat timing: PASS
    make signoff: hold-share-top               PASS    0 min  hold share: PASS
    make signoff: layout-checks-top            PASS    0 min  PASS partition chains: eight partition chains reach the top's ports
    make signoff: scan-shift-top               PASS    0 min  scan-shift: PASS
    make signoff: handoff                      PASS    6 min  handoff: PASS
    make signoff: antenna-strict-top           PASS    8 min  antenna strict: PASS
    make signoff: integrator-check             PASS    0 min  integrator check: PASS
    make signoff: compare-views                FAIL    6 min  compare views: FAIL (see build/make-signoff/compare-views.log)
    make signoff: signoff-demod_top            PASS   16 min  SIGNOFF PASS demod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    make signoff: ir-share                     PASS    0 min  ir share: PASS
    make signoff: banned-check-test            PASS    0 min  BANNED CELLS FAILED: 1 banned instances
    make signoff: scan-shift-test              PASS    0 min  scan-shift: FAIL: scan_out differs from scan_in delayed by the traced length
    make signoff: flat-timing-test             PASS    1 min  flat-timing-test: PASS
    make signoff: hold-share-test              PASS    0 min  hold-share-test: PASS
    make signoff: ir-share-test                PASS    0 min  ir-share-test: PASS
    make signoff: antenna-strict-test          PASS    0 min  antenna-strict-test: PASS
    make signoff: handoff-check-test           PASS    0 min  handoff-check-test: PASS
    make signoff: integrator-check-test        PASS    0 min  integrator-check-test: PASS
    make signoff: compare-views-test           FAIL    1 min  compare-views-test: FAIL (1) (see build/make-signoff/compare-views-test.log)
    make signoff: model-pair-test              PASS    0 min  model-pair-test: PASS
    make signoff: 2 steps failed in 78 min (summary in build/make-signoff/summary.txt)

Compare-views-test fails only at its first step, which requires the pair as it is to pass against its own run's flat
tables.

Top ECO
-------

The first pass timed the routed top at -0.25 ns setup and +0.02 ns hold, strengthened 14 nets within a tenth of a
slew or load limit, repaired to +0.15 ns setup and +0.04 ns hold, changed 66 cells and rerouted 143 nets. Timed from
the extraction of its own routes, the top read +0.04 ns setup and +0.04 ns hold, and two drivers were within a tenth of
a limit, ``place14190`` and ``place14188`` (sg13g2_buf_1, upsized to sg13g2_buf_8). The second pass repaired to
+0.16 ns setup, changed 8 cells and rerouted 16 nets. Both detailed routes ended with 0 violations.

Figures
-------

========================================= ============================== ==============================
Figure                                    ``carrier_demod``              ``demod_top``
========================================= ============================== ==============================
Setup slack, slow corner                  +0.560 ns                      +0.443 ns
Hold slack, fast corner                   +0.053 ns                      +0.076 ns
Placed cells (after placement)            16,281                         37,865
Cells in the final layout                 18,412                         44,451
Cell area                                 387,904 um2                    800,501 um2
Router violations, DRC, LVS               0, 0, clean                    0, 0, clean
Static IR drop (worst rail)               0.084%                         0.160%; 0.243% over both levels
Hold buffers, share of cell area          4.20% (1,123 cells)            4.42% (2,440 cells)
Power, typical corner, workload run       9.329 mW                       57.10 mW (partitions included)
Mean clock arrival, slow                  1.801 ns                       3.200 ns (clk_demod), 1.239 ns (clk_fab)
Port skew, slow                           0.253 ns                       0.111 ns (clk_demod), 0.009 ns (clk_fab)
Coverage, lines and branches              99.4% and 98.9%                98.1% and 96.0%
Mutants caught, all and control           30 of 30, 18 of 20             28 of 30, 18 of 20
========================================= ============================== ==============================

Flat timing over both levels passed every session: setup +0.161 ns (func, slow), hold +0.031 ns (func, fast), paths
through the partitions' pins +0.734 ns setup and +0.144 ns hold, and the partitions' registers within +0.048 ns
(slow) and +0.028 ns (fast) of the top's mean clock arrival. The scan-shift simulation passed all ten chains of the
top.

The integrator check passed at every corner: 1,102 port arcs of the top's model pair compared, all within the
bounds, the most optimistic +0.000 ns (slow, fast) and +0.003 ns (typical). Compare-views failed:

======= ================= ================= ==================== ==================== ================ ===============
Corner  Setup             Hold              Clock-to-output max  Clock-to-output min  Arcs beyond      Endpoints beyond
======= ================= ================= ==================== ==================== ================ ===============
slow    -0.004 to +0.014  -0.011 to +0.005  -0.007 to +0.017     -0.015 to +0.005     20 of 2,920      9 of 2,091
typ     -0.006 to +0.010  -0.007 to +0.007  -0.005 to +0.013     -0.011 to +0.004     12 of 2,920      0 of 2,091
fast    -0.007 to +0.008  -0.006 to +0.008  -0.005 to +0.027     -0.023 to +0.005     9 of 2,920       21 of 2,090
======= ================= ================= ==================== ==================== ================ ===============

The worst arcs are ``u_car3`` ``cfg_rdata[5]`` rise (+0.017 ns, slow) and ``u_car3`` ``sb_rd_data[21]`` fall
(+0.027 ns, fast).

Beside the run, ``make cell-table`` and ``make cell-table-check`` ran in the same clone on its netlists and
databases: the hierarchical synthesis of the top is 9.0% below the flat one with buffers (33,130 against 36,394) and
10.5% above it without (31,597 against 28,599), so the check fails as before; the partition is within 4.0%.

Later readings of this run's build
----------------------------------

``flow/scripts/stage_report.tcl`` on the final partition (ECO variant, ``6_final``, the flow's extraction, slow
corner) gives the SRAM clock arrivals against the registers' mean of 1.856 ns:

::

    mean_register_arrival_clk_demod 1.856
    sram_clock u_sample_buffer.u_macro/A_CLK 1.208
    sram_clock u_slot_buffer.u_ram0.u_macro/A_CLK 1.414
    sram_clock u_slot_buffer.u_ram1.u_macro/A_CLK 1.537

so the SRAMs are clocked 0.65, 0.44 and 0.32 ns ahead. The top bench binary of the run passes ``+test=demod_reset_short``
with ``+reset_cycles=1``, ``2`` and ``3`` (seed 1, ``BENCH PASS`` each).

The final top is pictured below (``flow/scripts/stage_picture.tcl`` on the ECO variant's ``6_final``).

.. image:: img/make_signoff_10_top.png
