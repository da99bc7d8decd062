carrier-place-f8: first partition placement at 8.477 ns
========================================================

The partition with ``FINGERS`` = 8 was floorplanned at 52% starting utilization (core 2,491 x 567 um), its three SRAMs
R0 along the north edge with the sample buffer at the west end, then scan-replaced, stitched into two chains and
placed with both corners loaded.

::

    cells 17945
    cell_area_um2 380654
    macro_area_um2 379925
    utilization 0.538
    setup_wns_slow 0.528
    setup_tns_slow 0.000
    hold_wns_fast -0.239

Setup met with 0.53 ns of slack at the slow corner. The worst path is an SRAM read into its capture flop. Hold is not
repaired before the clock tree, so the fast-corner figure is no result yet. The run showed the size that one finger
costs, which decided ``FINGERS`` (run synth-1).
