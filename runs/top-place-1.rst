top-place-1: top placement with the planned top column
=======================================================

The top was placed with four abstracts of the placed partition (``FINGERS`` = 6) and the top column at the plan's
first cut, 0.83 of the die width (512 um).

::

    [INFO FLW-0903] Die 3010.56 x 2313.36 um (1.3014), top column 511.8 um wide at 78.7% utilization

    cells 40621
    utilization 0.902
    setup_wns_slow -3.122
    setup_tns_slow -425.658
    hold_wns_fast -2.428

.. image:: img/demod_top_place_col083.png
   :width: 600

Diagnosis
---------

The top column held its logic at 79% at the floorplan and 90% after placement, against the target of 54%. The worst
paths ran through bank ``u_wht1`` (long wires and the adder carry chains in a crowded column, -3.1 ns) and the AHB
read data to ``ahb_hrdata`` (-1.3 ns). The plan sized the column for a top of 15,000 cells, and the top has 29,420
without buffers.

Fix
---

The column was sized from the top's synthesis: its west edge moved from 0.83 W to 0.78 W, and the partitions became
narrower and taller to keep the die at 1.3:1 (run top-place-2).
