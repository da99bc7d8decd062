carrier-place-f6: partition placement at FINGERS = 6
=====================================================

The partition was placed with ``FINGERS`` = 6 (run synth-1) in the shape that the top column of run top-place-3
gives it (the same partition serves runs top-place-3 and top-place-4).

::

    cells 16354
    cell_area_um2 332111
    macro_area_um2 379925
    core_um 2319.84 570.78
    utilization 0.538
    setup_wns_slow 0.524
    setup_tns_slow 0.000
    hold_wns_fast -0.227

.. image:: img/carrier_demod_place.png
   :width: 600

The floorplan check passed 13 of 13 items: utilization 0.523 at the floorplan, pins on their sides, SRAMs R0 with
their pins towards the logic, one channel (between the slot buffers) under 40 um, signals on Metal2 to Metal5, the
grid on Metal5 and TopMetal1, and 3,413 scan flops on two chains of 1,706 and 1,707. The worst setup path is an SRAM
read into its capture flop; the capture flops sit a few repeaters from the pin row rather than beside it.
