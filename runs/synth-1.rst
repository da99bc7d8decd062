synth-1: first synthesis and the choice of FINGERS
==================================================

Both levels were synthesized with the flow's Yosys script (``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``) against the
approved-cell slow Liberty. The top was synthesized with ``carrier_demod`` as a black box. Counts are cells of the
netlist, with the mapper's buffers shown apart.

=============================== ============ =================== ========================================
Level                           Cells        Without buffers     Note
=============================== ============ =================== ========================================
``carrier_demod``, FINGERS = 8  15,630       14,726              placed 17,945 (run carrier-place-f8)
``carrier_demod``, FINGERS = 6  14,274       13,455              placed 16,354 (run carrier-place-f6)
``demod_top``, first RTL        44,989       34,622
``demod_top``, shared kernels   37,699       29,688              placed 40,582 (run top-place-4)
=============================== ============ =================== ========================================

One finger costs about 636 cells of a partition without buffers, 65% of them registers (the pilot, early and late
sums that the specification requires). The top came out at twice its 15,000-cell estimate. Its largest parts were
the two Walsh-Hadamard banks (5,600 cells each), the cover and energy stage (4,800), the scheduler (4,200) and the
register bus (4,100). Two changes without a change of function or latency took the top from 34,622 to 29,420
cells (29,688 after the operand-select change of run top-place-4): each bank now uses one set of 4-point kernels for both butterfly stages, since it takes a vector only every
other cycle, and the hypothesis table and other register banks moved behind clock gates.

Choice
------

``FINGERS`` is set to 6, the lowest accepted value, because every value of the range leaves the design above the
target of about 79,000 placed cells: 4 x 16,354 + 40,582 = 105,998 at 6 fingers (run top-place-4), about 112,000
at 8. The excess is the top's, which is about 26,000 cells above its estimate. No function was cut or added for size.
