top-eco-3: routed ECO of top-route-10 with a setup margin
==========================================================

``make layout`` after the ECO script changed, at 8 threads: the flow found every stage of run top-route-10 up to date
(their inputs were dated back, since their content had not changed) and ran only the ECO, 29 minutes from the flat
timing that it starts with to the GDS. It is run top-eco-2 with setup repaired to a margin of 0.05 ns in place of
none. The clock balance and the hold repair came out the same (u_car2 behind a buffer and one delay stage, 243 hold
buffers).

::

    setup repair        24 endpoints under 0.05 ns, from -0.537 ns (u_cfg.bus_rdata[10]) to +0.054 ns in the
                        ECO's view, by 8 cells resized and 7 pin swaps
    legalization        295 new or resized cells, 551 nets rerouted
    detailed route      2,129, 797, 752, 18 and 0 violations; one antenna violation took one more round (74, 4, 0)

    stage 6_final (flow's extraction, nominal)
    cells 45200
    cell_area_um2 802725
    hold_buffers 2466
    setup_wns_slow 0.283
    hold_wns_fast 0.044
    hold_wns_slow 0.151
    mean_register_arrival_clk_demod 3.252

Flat timing of this layout with the partition's final layout (``make flat-timing``, runs carrier-eco-1 and
top-eco-3)::

    mode   corner             setup_ns    hold_ns  crossing_setup   crossing_hold  balance_ns  result
    func   slow_1p08V_125C       0.005      0.158           1.326           0.634       0.091  PASS
    func   fast_1p32V_m40C       2.789      0.024           3.042           0.168       0.044  PASS
    shift  slow_1p08V_125C       5.955      0.158          34.549           0.634       0.091  PASS
    shift  fast_1p32V_m40C       7.364      0.024          36.265           0.168       0.044  PASS

    clock balance, slow     top 3.150 ns, u_car0 -0.031, u_car1 +0.091, u_car2 +0.026, u_car3 +0.015 ns
    clock balance, fast     top 1.342 ns, u_car0 -0.006, u_car1 +0.044, u_car2 +0.024, u_car3 +0.014 ns

============================ ============== ============== ==============
Flat timing                  top-eco-1      top-eco-2      top-eco-3
============================ ============== ============== ==============
setup, slow                  -0.008 ns      -0.015 ns      +0.005 ns
hold, fast                   -0.085 ns      +0.024 ns      +0.024 ns
partitions' clock offset     -0.612 ns      +0.091 ns      +0.091 ns
============================ ============== ============== ==============

``u_car1``'s registers stay 0.091 ns after the top's mean at the slow corner: the balance only adds delay, and the tree
put that partition's pin late. The flat setup margin of 0.005 ns is thin.

Checks of this layout: ``make demod_top-layout-checks`` 18 of 18 (no banned cell in 693,817 netlist and GDS
instances), ``make hold-share-top`` 2,466 hold buffers (4.46% of the cell area), ``make scan-shift-top`` all ten
chains with 0 mismatches, ``make flat-timing-test`` passes (each bad input fails). The stricter antenna deck
(``make antenna-strict-top``, 27 minutes) finds 32 markers at three places, at ratios 214.7 (the partition's own net,
as in the partition alone), 209.2 (a gate in the top column at x 2,912.9, y 437.7 um) and 202.6 (a gate inside
``u_car3``'s outline at x 2,268.1, y 1,940.4 um), all within the 220 that may stand. ``make
handoff`` and ``make integrator-check`` pass on this layout; the picture is below.

.. image:: img/top_eco_3.png
   :width: 600
