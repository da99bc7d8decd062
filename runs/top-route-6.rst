top-route-6: top on the partition's ECO views, to GDS
=====================================================

Run top-route-5 laid out again on the views of run carrier-eco-1 (the partition after its routed ECO), at 8 threads,
from ``make layout``. Its routed ECO is run top-eco-1.

::

    stage 3_place (ideal clocks)
    cells 38707
    cell_area_um2 670766
    setup_wns_slow -0.098
    hold_wns_fast -0.242   (before hold repair)

    stage 4_cts (placement parasitics)
    cells 43494
    cell_area_um2 797841
    hold_buffers 2445
    hold_area_share 0.0445
    setup_wns_slow -0.071
    hold_wns_fast 0.067
    mean_register_arrival_clk_demod 4.002
    sram_clock u_fifo.u_ram_even.u_macro/A_CLK 3.569   (u_ram_odd 3.659)
    partition_clock u_car0/clk_demod 1.951   (u_car1 1.963, u_car2 1.992, u_car3 2.013)

    global route        overflow 0 (Metal2 49.6%, Metal3 41.6%, Metal4 28.5%, Metal5 9.0%), 3,247,538 um;
                        repair there ended at -0.110 ns setup (2 endpoints) with 271 more hold buffers
    detailed route      10,844 violations after the first pass, then 2,108, 1,699, 29, 1, 1 and 0 (41 min);
                        15 antenna violations took a second round (368 to 0 in four passes), then none

    stage 6_final (flow's extraction, nominal)
    cells 45520
    cell_area_um2 812717
    hold_buffers 2734
    hold_area_share 0.0488
    setup_wns_slow 0.213
    hold_wns_fast 0.021
    hold_wns_slow 0.097
    mean_register_arrival_clk_demod 3.710
    partition_clock u_car0/clk_demod 1.527   (u_car1 1.552, u_car2 1.540, u_car3 1.666)

The run took 1 h 40 min from the floorplan to GDS, beside other runs. The partitions' clock pins arrive 1.53 to 1.67
ns after the top's clock port; with the partition's own 1.86 ns of insertion their registers are clocked 0.18 to
0.32 ns before the top's mean of 3.71 ns.
