make-signoff-9: make signoff at 3884f47 in the build of make-signoff-7
======================================================================

Commit ``3884f47`` had the top's routed ECO strengthen the drivers within a fifth of a slew or load limit, and the
partition's routed ECO put a sg13g2_buf_4 at the pin of each output whose buffer was more than 50 um from it. The run
is ``make signoff`` in the build of run make-signoff-7 (the top ECO of the stopped run make-signoff-8 in between),
started at 20:50 UTC. The partition's ECO and everything after it ran again.

::

    make signoff: layout-carrier_demod         PASS    6 min  make exited with status 0
    make signoff: signoff-carrier_demod        PASS   11 min  SIGNOFF PASS carrier_demod: 28 passed; ...
    make signoff: layout-demod_top             PASS   31 min  make exited with status 0
    make signoff: flat-timing                  FAIL    1 min  flat timing: FAIL (see build/make-signoff/flat-timing.log)
    make signoff: antenna-strict-top           FAIL   14 min  antenna strict: FAIL (see build/make-signoff/antenna-strict-top.log)
    make signoff: compare-views                FAIL    5 min  compare views: FAIL (see build/make-signoff/compare-views.log)
    make signoff: signoff-demod_top            FAIL   20 min  SIGNOFF FAIL demod_top (not signed off): 28 passed; failed: clocks; ...

The run was stopped after these steps; the tests of the checks did not run.

* The top ECO strengthened 40 nets and rerouted 349 nets (14 and 143 at a tenth of the limit). Flat timing missed
  setup by 0.095 ns on ``u_wht0.out_tag[13]`` to ``u_cover.cover_q[18]`` at the slow corner, where the ECO's own
  timing, from the extraction before its changes, read +0.15 ns.
* Sign-off's clock check: ``u_fifo.even_wdata[16]$_DFF_P_/CLK`` at 261.74 ps of slew at the typical corner (150 ps
  at most), 1 of 6,134 pins.
* The stricter antenna deck on the top's GDS: 28 markers, 10 above the ratio of 220 that the check allows (largest
  240.6).
* Compare-views: 118 of 2,920 partition arcs optimistic at the fast corner (up to +0.018 ns, ``u_car0``
  ``cfg_rdata[5]``), against 9 in run make-signoff-7, and 53 at the typical corner.

The partition signed off (setup +0.560 ns, hold +0.054 ns). Commit ``f2406a9`` took both changes out: the top ECO
strengthens at a tenth again and runs a second pass from its own extraction, and the partition's outputs keep the
flow's port buffers. Why the buffers at the pins made the comparison worse was not found. No picture was kept, since
the next run replaced the layouts.
