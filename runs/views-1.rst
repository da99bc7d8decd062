views-1: the partition's timing views against flat timing
=========================================================

``make compare-views`` (``scripts/compare_views.sh``, 19 minutes at two sessions) compared the partition's views
``carrier_demod_slow.lib``, ``_typ.lib`` and ``_fast.lib`` of run carrier-eco-1, as written after the ports' driving
cells were taken out of the partition's constraints (commit 69e6c14), with flat timing of the netlists and parasitics
of the flat run on runs carrier-eco-1 and top-eco-1, in the functional mode. The flat run has no typical corner, so
both final databases were extracted again at nominal capacitance, and the netlists written with them were checked
identical to the flat run's.

Every pin of all four instances was measured. A partition pin is a hierarchical pin with no timing node of its own,
so flat, its arrival is the driver's arrival plus the wire delay to the pin's node in the merged parasitics: the Elmore
delay to the node, scaled by the delay calculator's ratio of wire delay to Elmore delay at a leaf load of the same
net. The script's Elmore delays agreed with the delay calculator's at every leaf load within 1.2 ps. Clock-to-output
is the pin's arrival less the clock pin's, late for max and early for min. Setup and hold at an input are what the
worst check through the pin asks of it: the data delay from the pin to the register and the library check, less the
capture clock from the clock pin. The view side is a session of the top with the view in place of the partition, so
its arcs are read at the top's own loads and slews, the clock-to-output arcs derated by the top's constraints and the
checks as written, as the top's sign-off reads them.

::

    corner    arcs beyond 0.02 ns    timed on one side only    flat session    view session
    slow      2,892 of 2,920         40                        489 s           25 s
    typical   2,624 of 2,920         40                        537 s           31 s
    fast      2,059 of 2,920         40                        574 s           24 s

The table gives, for each pin group of u_car0, the pin and edge with the largest difference, in ns (view less
flat). ``pins.txt`` of each corner has every arc of every instance.

============= ============== ====== ====== ====== ====== ====== ====== ====== ====== ======
..                           Slow                 Typical              Fast
---------------------------- -------------------- -------------------- --------------------
Pin group     Arc            View   Flat   Diff   View   Flat   Diff   View   Flat   Diff
============= ============== ====== ====== ====== ====== ====== ====== ====== ====== ======
cfg_ack       clk-to-out max 2.402  2.542  -0.140 1.545  1.601  -0.056 1.036  1.047  -0.011
cfg_ack       clk-to-out min 2.166  2.256  -0.090 1.342  1.362  -0.020 0.959  0.944  +0.015
cfg_addr      setup          -0.274 0.115  -0.390 -0.229 0.004  -0.233 -0.215 -0.067 -0.148
cfg_addr      hold           0.418  0.273  +0.145 0.319  0.240  +0.080 0.275  0.227  +0.048
cfg_rdata     clk-to-out max 2.111  2.249  -0.138 1.411  1.463  -0.053 0.867  0.881  -0.015
cfg_rdata     clk-to-out min 1.900  1.975  -0.075 1.156  1.167  -0.011 0.868  0.843  +0.025
cfg_req       setup          0.058  0.165  -0.107 -0.025 0.053  -0.079 -0.086 -0.027 -0.060
cfg_req       hold           0.089  0.238  -0.149 0.119  0.203  -0.084 0.151  0.199  -0.048
cfg_wdata     setup          -0.029 0.407  -0.436 -0.083 0.178  -0.261 -0.137 0.029  -0.166
cfg_wdata     hold           0.175  0.013  +0.162 0.175  0.086  +0.089 0.200  0.145  +0.055
cfg_we        setup          -0.096 0.029  -0.125 -0.124 -0.028 -0.096 -0.152 -0.075 -0.078
cfg_we        hold           0.292  0.407  -0.115 0.258  0.321  -0.063 0.236  0.270  -0.033
rst_n         setup          2.264  2.819  -0.555 1.405  1.648  -0.244 0.888  0.977  -0.089
rst_n         hold           0.240  0.180  +0.060 0.202  0.206  -0.004 0.181  0.210  -0.029
sb_rd_addr    setup          0.622  1.197  -0.575 0.398  0.630  -0.232 0.293  0.365  -0.072
sb_rd_addr    hold           0.935  0.764  +0.172 0.366  0.452  -0.086 0.321  0.410  -0.089
sb_rd_data    clk-to-out max 4.040  4.355  -0.314 2.642  2.716  -0.074 1.548  1.470  +0.078
sb_rd_data    clk-to-out min 3.728  2.506  +1.222 2.364  1.549  +0.816 1.601  1.026  +0.575
sb_rd_en      setup          0.842  1.193  -0.351 0.492  0.650  -0.158 0.279  0.347  -0.068
sb_rd_en      hold           0.718  0.643  +0.075 0.501  0.488  +0.013 0.371  0.386  -0.015
sb_release    setup          -0.072 0.073  -0.145 -0.109 -0.003 -0.106 -0.142 -0.061 -0.081
sb_release    hold           0.263  0.364  -0.101 0.241  0.298  -0.057 0.225  0.257  -0.032
sb_slot_ready clk-to-out max 2.346  2.450  -0.104 1.500  1.531  -0.031 1.077  1.065  +0.011
sb_slot_ready clk-to-out min 2.116  2.170  -0.054 1.411  1.404  +0.007 0.971  0.938  +0.034
scan_in       setup          -0.190 -0.067 -0.123 -0.163 -0.115 -0.047 -0.368 -0.347 -0.021
scan_in       hold           0.860  1.011  -0.152 0.610  0.707  -0.097 0.213  0.296  -0.083
scan_out      clk-to-out max 2.101  2.260  -0.159 1.425  1.487  -0.062 0.963  0.967  -0.003
scan_out      clk-to-out min 1.900  1.995  -0.095 1.288  1.307  -0.018 0.941  0.914  +0.028
slot_start    setup          -0.161 0.093  -0.254 -0.166 -0.033 -0.133 -0.173 -0.097 -0.075
slot_start    hold           0.305  0.284  +0.021 0.235  0.257  -0.021 0.219  0.250  -0.031
smp_data      setup          0.358  0.492  -0.134 0.092  0.173  -0.080 0.045  0.101  -0.057
smp_data      hold           -0.099 0.121  -0.220 -0.063 0.061  -0.124 0.083  0.155  -0.073
smp_valid     setup          -0.246 -0.141 -0.105 -0.222 -0.166 -0.056 -0.201 -0.170 -0.031
smp_valid     hold           0.395  0.536  -0.141 0.311  0.406  -0.095 0.254  0.318  -0.063
stat_event    clk-to-out max 2.832  2.989  -0.157 1.793  1.849  -0.056 1.205  1.211  -0.006
stat_event    clk-to-out min 2.555  2.661  -0.106 1.521  1.542  -0.022 1.043  1.025  +0.018
============= ============== ====== ====== ====== ====== ====== ====== ====== ====== ======

The mean register insertion from the clock pin, midway between early and late, against the file beside the views and
the views' clock tree arcs (the earliest SRAM clock pin and the latest register)::

    corner    file     flat u_car0  u_car1  u_car2  u_car3    view tree min/max    flat SRAM min, register max (u_car0)
    slow      1.349    1.461        1.473   1.501   1.425     0.810 / 1.494        0.932 / 1.580
    typical   0.904    0.954        0.964   0.984   0.933     0.557 / 1.002        0.613 / 1.028
    fast      0.646    0.661        0.671   0.684   0.648     0.414 / 0.725        0.434 / 0.718

The four instances do not agree: view less flat varies between them by up to 0.33 ns (scan_in[1] setup, slow) and by
more than 0.02 ns on all 730 compared arcs of an instance, because each sees its own clock slew, input slews and
loads. The flat clock slew at the partition's first clock buffers runs from 0.10 ns (u_car3) to 0.26 ns (u_car2) at
the fast corner, and the mean insertions follow it in the same order.

Causes
------

The causes were separated by writing the views again as the flow does (the typical view came out identical to the
flow's), first with the flat run's scaled partition parasitics and then also with ``set_input_transition`` at
clk_demod and every input set to the flat slews of u_car0, and comparing those against the same flat tables. With
both, setup and hold at every pin of u_car0 matched flat timing without its derating within 0.03 ns at the slow corner
and within 0.017 ns at the others.

- **Shortest clock-to-output.** Each clock-to-output arc of the views has one table, made from the longest path, and
  the top's min analysis reads that table derated. The shortest path to sb_rd_data, from the capture flops of
  u_slot_buffer through one mux and the output buffer, is 0.5 ns shorter at the fast corner: sb_rd_data[57] is 0.975
  ns flat against 1.484 ns in the view, where its max is 1.654 ns. This is the flat hold miss from
  ``u_car0/u_slot_buffer.capture1`` into ``g_reader[0]``, which the top's sign-off passes. It stands at +0.26 to
  +1.42 ns with every other cause removed. At the other outputs the same single table leaves the view's min 0.03 to
  0.10 ns above flat once the clock slew is in, since flat min analysis of one path is itself shorter than its max
  analysis without derating (by 0.04 ns on the single path to cfg_ack, typical), as it takes the kit's lower pin
  capacitances.
- **Input slews.** With the driving cells gone, the views are characterised with an ideal edge at every input. The
  top drives the configuration bus, the slot-read address and enable and the reset over long routes, with slews at the
  partition's first cells of up to 0.78 ns (cfg_wdata[15], fast) and 1.18 ns (typical). A slow edge delays the data,
  so the views' setup is too small and their hold too large at those pins, by up to 0.18 ns at the typical corner
  beyond the derating.
- **Derating inside the partition.** The views' setup and hold are scalars made without the constraints' 5% derating,
  and the top does not derate checks, while flat timing derates the partition's own data and capture clock paths. This
  is the rest of every setup and hold difference: setup 0.05 to 0.27 ns and hold 0.03 to 0.16 ns too small in the
  view, largest at the slow corner (column ``flat_nom`` of ``pins.txt`` gives flat without it).
- **Nominal parasitics at the slow and fast corners.** The views are timed on the flow's nominal extraction at every
  corner, while flat timing scales capacitance by 1.12 at the slow corner and 0.88 at the fast one. At the slow corner
  the views' clock-to-output max is 0.10 to 0.16 ns early (0.31 ns at sb_rd_data) and the file's mean insertion
  0.11 ns short. With the scaled parasitics the slow differences at cfg_ack and stat_event fell to 0.095 ns, and the
  clock slew took them to within 0.02 ns.
- **Clock slew at the pin.** The views also take an ideal edge at clk_demod, where flat timing has 0.14 to 0.24 ns
  (u_car0). At the typical corner, where the parasitics are the same, this is the whole 0.050 ns of mean insertion and
  the 0.03 to 0.06 ns by which clock-to-output max is early. With the flat slew set, the views' clock-to-output max was
  within +0.044 ns of flat at the typical corner except at sb_rd_data, and the clock tree arcs rose by 0.066 ns (min)
  and 0.060 ns (max).

cfg_addr[6] and cfg_addr[7] are tied low at the top, and scan_en is held at 0 by the constraints' case analysis, so
flat timing has no path through them while the views have their arcs (the 40 arcs on one side only).

Not checked
-----------

The shift mode, and the clock's falling edge. The views' pin capacitances and their slew and capacitance limits. The
arcs of cfg_addr[6], cfg_addr[7] and scan_en, and test_mode and the seven cfg_wdata bits, which have no arc on either
side. The wire delay to a pin's node was checked against the delay calculator's Elmore delays only, not against a
circuit simulation. The views written for the cause analysis were only compared, not used by the flow. The top's
final database was rewritten after this run, so the typical corner cannot be extracted again until the flat run is
repeated on the new layout.
