top-place-2: top placement with the column sized from synthesis
================================================================

The top column was moved to 0.78 of the die width (682 um) and the partitions reshaped (2,336 x 567 um each, run
carrier-place-f6). The die is 3,100.8 x 2,385.2 um, 1.300:1.

::

    [INFO FLW-0903] Die 3100.80 x 2385.18 um (1.3000), top column 682.2 um wide at 54.6% utilization

    cells 41454
    utilization 0.849
    setup_wns_slow -0.077
    setup_tns_slow -0.724
    hold_wns_fast -2.772

.. image:: img/demod_top_place_col078.png
   :width: 600

Setup at the slow corner is within 0.08 ns of the period, inside the 5% allowed at this stage (-0.42 ns on
``clk_demod``). The floorplan check passed 15 of 17 items. It failed the column's utilization, 0.574 against
0.54 +/- 0.015, because the flow's sizing counts the synthesized cells while the check counts them after scan
replacement, which makes every register larger. It also failed one pin side, ``scan_in[0]`` snapped 4 nm west of the
column's computed edge, which the check now allows for as a track-snapping tolerance of 10 nm.

Hold at the fast corner is not repaired before the clock tree. Its worst paths start at partition outputs whose
arrival the placed-stage abstract gives with ideal clocks, so they are no result yet.

The column moved to 0.77 W for the next run so that the utilization counted after scan replacement comes to 54%.
