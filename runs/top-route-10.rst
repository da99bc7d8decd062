top-route-10: the top with its rows clear of the macros and the partitions' clocks balanced
===========================================================================================

``make layout`` from the top's floorplan at 8 threads, on the partition's final layout (run carrier-eco-1) with its
views written again without the ports' driving cells (run flat-1). Three changes against run top-route-6:

- ``ROW_HALO 6 10.5``: no row within 6 um of a macro's side (run signoff-4's 315 DRC markers lay where the rows met
  the FIFO SRAMs' west edges);
- a placement blockage one row high under the fuse keep-out, whose row below had put its Metal1 rails and wells
  0.22 um into the keep-out (found in the hand-off abstract of run top-eco-1);
- the clock-tree hook ``top_post_cts.tcl`` gives each partition's clock pin a buffer chain towards the top's mean
  register arrival at both corners, from the views' mean insertion (0.646 ns fast, 1.349 ns slow).

Runs top-route-7 to top-route-9 were stopped before routing and left nothing to compare: 7 ended with the session at
the clock tree, 8 stopped at FLW-0961 (the balance hook read no arrival before a timing update) and again, after that
fix, once the views were found to carry the driving cell, and 9 once the keep-out's rails were found.

::

    floorplan to placement   11:59 to 12:06     38,983 cells, setup -0.555 ns (ideal clocks), hold -0.237 ns
    clock tree               top registers' mean 3.328 ns slow, 1.640 ns fast (placement estimates)
                             u_car0 on the tree slow +0.112 fast -0.070, behind a buffer +0.013 and -0.066
                             u_car1 and u_car3 behind a buffer; u_car2 (slow +0.112, fast -0.117) left on the tree
    global route             0 overflow on Metal2 to Metal5, 1,400 antenna diodes at the partitions' edges
    detailed route           42 min, 11,306 violations after the first pass, 0 at the end; 8 and 1 antenna
                             violations took two more rounds, 0 at the end

    stage 6_final (flow's extraction, nominal)
    cells 44922
    cell_area_um2 798574
    hold_buffers 2223
    setup_wns_slow 0.021
    hold_wns_fast -0.121
    hold_wns_slow -0.109
    mean_register_arrival_clk_demod 3.251

Every row keeps the halo (``macro halo`` of the floorplan check: 1,264 rows at least 6 um beside and 10.5 um above or
below the six macros, against 1,384 rows inside it in top-eco-1). Flat timing of this layout, the first step of the
top's ECO, gave the partitions' registers within 0.093 ns of the top's mean at both corners except ``u_car2`` at the
slow corner (-0.230 ns), and setup -0.499 ns (``u_cfg.bus_rdata[10]``) and hold -0.130 ns (scan inputs of the FIFO's
registers) before any repair. Both are left to the ECO (runs top-eco-2 and top-eco-3).
