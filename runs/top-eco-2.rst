top-eco-2: routed ECO of top-route-10, with the partitions' clocks balanced flat
================================================================================

``make demod_top-eco`` on run top-route-10, at 8 threads. New in this ECO: flat timing of the routed top with the
partition's final layout runs first, and the ECO adds buffers to each partition's clock pin until the added delay
matches the flat offset at both corners. The rest is as in top-eco-1: drivers within 10% of a limit, bare ports,
hold at both corners with 0.04 ns of margin, then setup with none.

::

    before the edits    setup -0.49 ns, hold -0.13 ns in the ECO's view (flat: -0.499 and -0.130 ns)
    clock balance       u_car2 slow +0.230 fast +0.060, behind a buffer and one delay stage: -0.010 and -0.022;
                        u_car0 (+0.030, +0.005), u_car1 (-0.093, -0.046) and u_car3 (-0.049, -0.019) left alone
    drivers             17 nets near a slew or load limit, 42 drivers upsized or buffered with the ports
    repair              243 hold buffers (hold +0.040 ns), then 7 cells resized and 4 pin swaps: setup from -0.537
                        to +0.003 ns (u_cfg.bus_rdata[10] first, u_wht1 last)
    legalization        294 new or resized cells, 547 nets rerouted
    detailed route      749, 18 and 0 violations; one antenna violation took one more round (74, 4, 0)

Checks of the final layout: ``make demod_top-layout-checks`` 18 of 18 (the macro halo among them), ``make
hold-share-top`` 2,466 hold buffers, 4.46% of the cell area. Flat timing (``make flat-timing``)::

    mode   corner             setup_ns    hold_ns  crossing_setup   crossing_hold  balance_ns  result
    func   slow_1p08V_125C      -0.015      0.158           1.327           0.634       0.091  FAIL
    func   fast_1p32V_m40C       2.789      0.024           3.042           0.168       0.044  PASS
    shift  slow_1p08V_125C       5.955      0.158          34.550           0.634       0.091  PASS
    shift  fast_1p32V_m40C       7.364      0.024          36.265           0.168       0.044  PASS

Against top-eco-1, flat hold went from -0.085 to +0.024 ns and the partitions' clock offsets from -0.61 ns (slow) and
-0.26 ns (fast) to within 0.091 ns. Setup missed by 0.015 ns at four endpoints in ``u_wht1`` that the ECO had closed
at 0.00 to 0.003 ns in its own view, so the next ECO (run top-eco-3) repairs setup to a margin of 0.05 ns. No
sign-off was run on this layout.
