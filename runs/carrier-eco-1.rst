carrier-eco-1: routed ECO of the partition
==========================================

flow/scripts/carrier_eco.tcl on the routed partition of run carrier-route-3, as the variant ``eco``, at 4 threads
(``make carrier_demod-eco``, about 17 minutes).

::

    edits               place4359 (far driver of u_slot_buffer.u_ram0.u_macro/A_DIN[48]) sg13g2_buf_1 to sg13g2_buf_4
                        sg13g2_buf_4 beside A_DOUT[37] and A_DOUT[12]
                        sg13g2_buf_2 at scan_in[0], scan_in[1] and scan_out[1]
                        6 cells moved, at most 4.4 um; 12 nets rerouted
    detailed route      281 violations after the first pass, 0 after the fifth; no antenna violation

                        carrier-route-3     carrier-eco-1
    A_DIN[48] slew      0.664 ns            0.196 ns          (limit 0.595 ns, slow corner)
    A_DOUT[37] load     75.4 fF             5.2 fF            (limit 64 fF)
    A_DOUT[12] load     65.7 fF             4.9 fF
    unbuffered ports    3                   0
    setup (slow)        +0.469 ns           +0.481 ns
    hold (fast)         +0.020 ns           +0.051 ns

The slews and loads of the ECO column are from an OpenSTA session on sign-off's slow-corner parasitics; the rest is
from ``signoff run --only`` on the variant. DRC (862 rules) and LVS passed on it, as did the banned-cell and floorplan
checks (13 of 13). The timing views changed only at the scan ports (scan_in[0] pin load 141 to 3 fF, setup
+0.33 ns and hold -0.33 ns; scan_out[1] clock-to-output +0.43 ns at the lowest load) and by 50 ps or less elsewhere.
The LEF is unchanged. The next-worst SRAM input slew, A_DIN[56] at 0.546 ns, was already there and is untouched.

::

    stage 6_final (flow's extraction, nominal)
    cells 18385
    cell_area_um2 387741
    hold_buffers 975
    hold_area_share 0.0365
    setup_wns_slow 0.508
    hold_wns_fast 0.038
    mean_register_arrival_clk_demod 1.917
