top-place-3: top column at 0.77 W
==================================

The top column moved to 0.77 of the die width (718 um) so that the utilization counted after scan replacement comes
to 54%. The die is 3,120.5 x 2,400.3 um, 1.3000:1, and the floorplan check passed all 17 items (utilization 0.538).

::

    cells 41049
    utilization 0.838
    setup_wns_slow -0.773
    setup_tns_slow -52.143
    hold_wns_fast -2.769

.. image:: img/demod_top_place_col077.png
   :width: 600

Diagnosis
---------

The worst path had nothing to do with the column's size. It ran from the scheduler's frame counter through the take
logic into a chain of ten ``sg13g2_buf_1`` that placement built on the net which selects the operands of a bank's
shared 4-point kernels (320 loads), then through the kernels into ``u_wht1.out_data``::

    0.36  0.36 v u_scheduler.frame[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.46  1.22 ^ place18435/X (sg13g2_buf_1)
    ...
    0.35  5.26 ^ place18418/X (sg13g2_buf_1)
    0.19  8.63 v _32731_/Y (sg13g2_xnor2_1)
    -0.77   slack (VIOLATED)

Run top-place-2 had the same structure with a better buffer chain and came to -0.077 ns, so the figure depended on
how placement happened to buffer this net.

Fix
---

The kernels' operand select now comes from the bank's own ``stage1_valid`` register, which is high exactly in the
cycle after a vector is taken, so the select no longer waits for the scheduler's take logic (run top-place-4).
