make-signoff-7: make release from a clean clone of beb88f9
============================================================

Commit ``beb88f9`` leaves the overrun lags out of the finger engine's tap assertion (assertion logic only). The run is
``make release`` (``SIGNOFF_RELEASE=1 scripts/make_signoff.sh``) in a clean clone of that commit, with an empty
``build/``, started at 19:10 UTC on 15 threads. It took 55 minutes.

Synthesis removes assertions after its coarse optimization (``chformal -remove`` in the flow's synthesis script), so
the partition's synthesized netlist still moved: 14,241 cells in the flow's count against 14,246 for commit
``e428665``, both synthesized on this machine. Both levels were therefore laid out anew, and the release bars, which
compare the figures with the record of run make-signoff-6, failed on the new layouts. The run showed two faults of the
flow besides.

::

    make signoff: layout-carrier_demod         PASS   13 min  make exited with status 0
    make signoff: release-carrier_demod        FAIL    5 min  SIGNOFF FAIL carrier_demod (not signed off): 28 passed; failed: record; ...
    make signoff: layout-demod_top             PASS   26 min  make exited with status 0
    make signoff: flat-timing                  PASS    0 min  flat timing: PASS
    make signoff: handoff                      PASS    6 min  handoff: PASS
    make signoff: integrator-check             PASS    0 min  integrator check: PASS
    make signoff: release-demod_top            FAIL    9 min  SIGNOFF FAIL demod_top (not signed off): 27 passed; failed: electrical, levels, record; ...
    make signoff: compare-views                FAIL    5 min  compare views: FAIL (see build/make-signoff/compare-views.log)
    make signoff: compare-views-test           FAIL    1 min  compare-views-test: FAIL (1) (see build/make-signoff/compare-views-test.log)
    make signoff: 4 steps failed in 55 min (summary in build/make-signoff/summary.txt)

Every other step and check test passed (four-state, scan shift, hold share, layout checks, strict antenna deck, IR
share, banned cells and the tests of the checks). ``levels`` failed at the top because the partition's own run had
failed.

Release bars
------------

::

    carrier_demod  fail setup_slack_ns: 0.55981, recorded as 0.32421 (within 0.17)
    demod_top      fail cell_area_um2: 8.0042e+05, recorded as 8.3125e+05 (within 1.66e+04)
    demod_top      fail wire_length_um: 2.3823e+06, recorded as 2.4496e+06 (within 4.9e+04)

Top electrical check
--------------------

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place14190/X 301.9 fF (at most 300)

``place14190`` (sg13g2_buf_1) drives ``net14190`` to the ``cfg_wdata[7]`` pins of the four partitions. The top's
routed ECO times from the flow's extraction before its changes, where the pin was 0.03 pF from its limit, a tenth of
it, and so just outside the nets that the ECO strengthens. The route of ``net14190`` is the same before and after the
ECO, but the flow's extraction after the ECO gives it 0.279 pF of wire against 0.221 pF before. Of 8,518 nets above
0.01 pF, 182 extracted more than 5% higher after the ECO and 169 more than 5% lower. The ECO now strengthens the
drivers within a fifth of a limit (65 pins on this layout against 18 at a tenth) in commit ``3884f47``; with that
the flat timing of run make-signoff-9 missed setup by 0.095 ns. The ECO now strengthens at a tenth, routes, extracts
its own result and runs a second pass from that extraction.

Partition model pair against flat timing
----------------------------------------

::

    slow  12 of 2,920 arcs optimistic, out_max difference -0.005 to +0.013 ns
    fast   9 of 2,920 arcs optimistic, worst u_car3 sb_rd_data[21] fall out_max +0.027 (flat 6.929, model 6.956)
          20 top endpoints optimistic, up to +0.018 ns

The error grows with the top's net: at ``sb_rd_data[21]`` it is +0.006 ns for ``u_car0``, +0.015 ns for ``u_car2``
and +0.027 ns for ``u_car3``. Timed alone at the fast corner, the path into
``g_reader[3].u_reader.g_word[0].word[21]`` has its edge at the capture flop with a slew of 0.485 ns flat and
0.387 ns on the model, and a setup time of 0.224 ns against 0.205 ns; the arrivals differ by 0.008 ns. The partition's
output is driven by ``place2846``, a sg13g2_buf_2 557 um from the pin. Of the 101 outputs, 97 are driven by the flow's
port buffers (sg13g2_buf_1), up to 705 um from their pins (median 31 um, 49 beyond 50 um), since placement moves them
towards their logic. A table of lumped loads at the pin does not hold the wire between the buffer and the pin. A
partition ECO that put a sg13g2_buf_4 at the pin of each output whose buffer was more than 50 um away (commit
``3884f47``) made the comparison worse in run make-signoff-9 (118 of 2,920 arcs optimistic at fast, up to
+0.018 ns, against 9), and was taken out again; the cause was not found.

Partition bench test long_burst
-------------------------------

Before commit ``beb88f9`` the partition bench's ``long_burst`` test, in its run ``+test=overrun,short_pn,long_burst``,
stopped on the finger engine's tap assertion (tap age 2,049). With the commit it passes, with ``SMP_OVERRUNS`` at 757
of the 1,851 burst samples. The same case at ``FINGERS`` = 12 (samples 700 to 718 one cycle apart, sample 719 82
cycles later, then 1,800 one cycle apart) ran once in a copy of the tree with ``FINGERS`` = 12 in the package: it
stopped on the assertion before the commit and passed with it. The other runs of the bench expect six fingers, so
that copy is not part of the bench.

The layouts of this run were replaced by the next run in the same build, so no picture was kept.
