top-place-4: local operand select in the banks
===============================================

Run top-place-3's top with the banks' operand select taken from their own ``stage1_valid`` register, the same
floorplan (die 3,120.5 x 2,400.3 um, top column at 0.77 W) and the partition of run carrier-place-f6.

::

    demod_top after synthesis: 37699 cells, 8011 of them buffers, 29688 without

    cells 40582
    utilization 0.837
    setup_wns_slow -0.735
    setup_tns_slow -15.963
    hold_wns_fast -2.769

.. image:: img/demod_top_place.png
   :width: 600

The floorplan check passed all 17 items. The bank paths left the list of failing endpoints, and TNS fell from
-52.1 to -16.0 ns. Setup is still 0.74 ns short, 8.7% of the period, against the 5% allowed at this stage. The
worst endpoints are of two kinds::

    Endpoint                               Required  Actual   Slack
    u_car3/rst_n (carrier_demod)               0.99    1.72   -0.73
    u_car2/rst_n (carrier_demod)               0.99    1.65   -0.66
    u_cover.energy[27]$_DFF_P_/D               7.85    8.46   -0.60
    u_car1/rst_n (carrier_demod)               0.99    1.56   -0.57
    u_cover.energy[25]$_DFF_P_/D               7.87    8.40   -0.53

Diagnosis
---------

The partition reset paths are timed against the abstract of the placed partition, which gives the ``rst_n`` pin a
setup arc of 4.19 ns against a clock insertion of 3.05 ns, so the top must deliver the reset 0.99 ns after its clock
edge. The partition alone meets its own budget for ``rst_n`` (3.0 ns from the top, slack +0.52 ns in run
carrier-place-f6), so the two figures do not agree, and the top's figure rests on a placed-stage view with ideal
clocks. It is an estimate until the partition's views are written from its clock-tree stage.

The energy paths are real. The energy stage squares two 15-bit values and adds them in one cycle (cycle 7 of the
latency table), and the mapped squarer ends in a ripple of about 25 cells (3 ns). No repair has run yet: the flow
repairs setup after the clock tree.

Open
----

Both kinds stay in the pending list. The next steps are views of the partition from its clock-tree stage, repair
after the top's clock tree, and a faster squarer structure in the energy stage that keeps its single cycle.
