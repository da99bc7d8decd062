top-route-5: top with spaced pins, to GDS
=========================================

Run top-route-4 with the top's pins placed at least four tracks apart, on the partition views of run
carrier-route-3, at 8 threads. The layout was copied aside before the top was laid out again on the partition's ECO
views (run top-route-6), and its partial sign-off and ECO trial read that copy.

::

    stage 3_place (ideal clocks)
    cells 38728
    cell_area_um2 670936
    setup_wns_slow -0.088
    hold_wns_fast -0.267   (before hold repair)
    floorplan check     17 of 17 passed

    stage 4_cts (placement parasitics)
    cells 43673
    cell_area_um2 799593
    hold_buffers 2637
    hold_area_share 0.0479
    setup_wns_slow -0.026
    hold_wns_fast 0.079
    mean_register_arrival_clk_demod 4.041
    partition_clock u_car0/clk_demod 1.963   (u_car1 1.978, u_car2 1.998, u_car3 2.020)

    global route        overflow 0 (Metal2 49.8%, Metal3 41.6%, Metal4 28.4%, Metal5 8.9%); repair there
                        ended at -0.016 ns setup with 205 more hold buffers
    detailed route      11,393 violations after the first pass, then 2,108, 1,614, 70, 1 and 0 after the sixth
                        (31 min 29 s); 12 antenna violations took 15 diodes and a second round, one more a third;
                        0 violations and 0 antenna violations at the end

    stage 6_final (flow's extraction, nominal)
    cells 45517
    cell_area_um2 812546
    hold_buffers 2842
    hold_area_share 0.0508
    setup_wns_slow 0.109
    hold_wns_fast -0.093
    hold_wns_slow -0.103
    mean_register_arrival_clk_demod 3.750
    partition_clock u_car0/clk_demod 1.550   (u_car1 1.573, u_car2 1.576, u_car3 1.706)

The pin spacing removed the Metal2 spacing violations that stayed through all passes of run top-route-4: detailed
routing ended clean in its sixth pass.

``signoff run --only`` on this layout, with the carrier-route-3 views, every check but the function group, drc and
lvs::

    slack        setup met in both modes at every corner (slow +0.10 ns); hold missed at 13 endpoints at the fast
                 corner (worst -0.058 ns, u_fifo.hold_data[24] to u_fifo.odd_wdata[23]/SCD) and 1 at the slow
                 corner (-0.024 ns)
    electrical   6 pins over the slew limit (worst _44374_/B1 2.665 ns, at most 2.507), 4 drivers over 300 fF
                 (worst u_symbol_writer.fifo_wdata[28] 322 fF), scan_in[9], scan_out[8] and scan_out[9] unbuffered
    structure    ahb_haddr[0], ahb_haddr[1] and ahb_htrans[0] unread
    exceptions   four exceptions of the shift constraints match no path
    passed       placement, antenna, grid, crossings, equiv, macros, parasitics, corners, constrained, clocks, sdc,
                 routing, rtl, power

The hold misses come from the routed clock: the capture branch of u_fifo.odd_wdata[23] ends in a leaf buffer with
0.30 ns of wire delay, which the estimate at global route did not show. They, the electrical misses and the port
buffers go to a routed ECO of the top (flow/scripts/top_eco.tcl). The unread inputs are listed as allowed, since a
word-only AHB-Lite slave has no use for them. The four exceptions bounded the reset-state paths of test mode that the
RTL no longer has (test mode resets each synchronizer from its own domain's reset); they are removed.
