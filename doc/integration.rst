Acerola-DEMOD integration notes
===============================

These notes are for you if you place ``demod_top`` in the modem and connect it. The ports and registers are in the
Acerola-DEMOD interface, the structure in the Acerola-DEMOD specification.

Clocks and resets
-----------------

Drive ``clk_demod`` at 117.96 MHz and ``clk_fab`` at 75 MHz from unrelated sources; the block has its own crossings
between them. ``rst_demod_n`` may assert and release at any time, because the block synchronizes its release.
``rst_fab_n`` is the AHB-Lite HRESETn: assert it at any time but release it synchronously to ``clk_fab``, as the bus
standard requires, since it resets the fabric-side registers directly and its release is timed with an input delay of
6.7 ns. Either domain can be reset alone. In test mode the demod reset synchronizer is bypassed and the tester drives
both resets.

Port timing
-----------

========================= ========================================================================
Ports                     Budget outside the block, from the mean clock arrival at its registers
========================= ========================================================================
``smp*``                  3.4 ns input on ``clk_demod``
``slot_strobe*``          4.6 ns input on ``clk_demod``
``dec_*``                 3.8 ns input and output on ``clk_demod``
``ahb_*``                 6.7 ns input and output on ``clk_fab``
``rst_fab_n``             6.7 ns input on ``clk_fab`` (release only)
``scan_*``                12.5 ns input and output on the 50 ns shift clock
========================= ========================================================================

Minimum input and output delays are 0 ns. Every output comes from a register, so no path runs from an input to an
output inside the block.

Placement and pins
------------------

The block is a 1.3:1 rectangle with a keep-out for the trim fuse bank at its north-east corner (15% of the width by
20% of the height), which holds no cells and no shapes below TopMetal2; you can route over it on TopMetal2 and above.
Sample ports are on the west edge beside their partitions, AHB-Lite on the north edge west of the keep-out, the
decoder stream and slot strobes on the east edge below the keep-out, and clocks, resets and scan on the south edge of
the top column. Signals use Metal1 to Metal5. The supply grid is on TopMetal1 and TopMetal2, with the supply pins on
TopMetal2.

Views
-----

``make views`` writes the approved-cell Liberty (three corners), LEF and Verilog into ``build/views`` from the
installed kit; synthesis and every later stage read only those. ``make carrier_demod-abstract`` writes the partition's
abstract LEF and one Liberty view per corner, each in a session of its own. The hand-off views of each level are
those of its routed ECO variant (``results/ihp-sg13g2/LEVEL/eco``): ``6_final.gds``, ``6_final.odb``, ``6_final.v``,
``6_final.spef`` and ``6_final.sdc``, and for the partition also ``carrier_demod.lef`` and
``carrier_demod_{slow,typ,fast}.lib``. ``make layout`` builds all of them.
