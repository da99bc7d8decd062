top-eco-1: routed ECO of the top
================================

flow/scripts/top_eco.tcl on the routed top of run top-route-6, as the variant ``eco``, at 8 threads
(``make demod_top-eco``, 63 minutes with the final report and GDS). It times the routed extraction with capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does, and a hold margin of 0.04 ns.

::

    before the edits    setup -0.16 ns, hold +0.005 ns in the ECO's view
    drivers             12 nets within 10% of a slew or load limit at the slow corner: sg13g2_buf_8 after 10
                        drivers (among them u_symbol_writer.fifo_wdata[24], [25], [28], [29], [30] into the FIFO
                        SRAMs), two output buffers upsized to sg13g2_buf_8
    ports               sg13g2_buf_2 at scan_in[1], scan_in[8], scan_in[9], scan_out[8], scan_out[9],
                        slot_strobe[0] to [3] and test_mode
    repair              36 hold buffers (hold +0.041 ns), then 6 cells resized and 3 pin swaps (setup +0.025 ns)
    legalization        64 new or resized cells moved, all others held; 131 nets rerouted
    detailed route      1,337, 602, 567, 4 and 0 violations in the first round (14 min); antenna violations 4, 1,
                        1 and 1 took four more rounds of diodes and routing, 0 at the end

    stage 6_final (flow's extraction, nominal)
    cells 45589
    cell_area_um2 813713
    hold_buffers 2770
    hold_area_share 0.0494
    setup_wns_slow 0.212
    hold_wns_fast 0.048
    hold_wns_slow 0.135
    mean_register_arrival_clk_demod 3.716

The ECO's setup view reads about 0.3 ns worse than sign-off read on the same kind of layout (run top-route-5: -0.20
ns here against +0.10 ns in sign-off), so its setup repair is conservative. The port rule is broader than sign-off's:
it buffers every input whose net reaches a cell other than a buffer or a diode, which includes ports into the
partitions that sign-off does not ask for.

Checks of this layout: ``make demod_top-layout-checks`` passed (no banned cell in 44,014 netlist and 657,413 GDS
instances; 17 of 17 floorplan, keep-out and scan items) and ``make hold-share-top`` gave 2,770 hold buffers, 4.94% of
the cell area. The keep-out check now walks each routed shape, since the wire's bounding box cannot be read through
the database's Python bindings on a routed layout; with the keep-out moved to 0.70 of the die width it failed on
18,792 shapes, as it should.

Flat timing of both final layouts (``make flat-timing``, runs carrier-eco-1 and top-eco-1: both netlists written
from the databases, each level extracted at each corner, 117,470 leaf instances, about two minutes a session)::

    mode   corner             setup_ns    hold_ns  crossing_setup   crossing_hold  result
    func   slow_1p08V_125C      -0.008     -0.003           0.384           0.142  FAIL
    func   fast_1p32V_m40C       2.760     -0.085           2.760          -0.069  FAIL
    shift  slow_1p08V_125C       5.918     -0.003          33.738           0.142  FAIL
    shift  fast_1p32V_m40C       7.346     -0.085          35.983          -0.069  FAIL

The worst setup path is inside the top (u_wht1.select_b to u_wht1.out_data[250], -0.008 ns at the slow corner). The
worst hold path runs from the scan_in[8] port into g_reader[0].u_reader.sb_rd_addr[1]/SCD (-0.085 ns at the fast
corner): the flat session takes its port reference from the mean over all registers, the partitions' included, and
those are clocked 0.18 to 0.32 ns before the top's own. Across the partition boundary, the slot-buffer read data from
u_car0/u_slot_buffer.capture1[57] into the top's g_reader[0] word registers misses hold by up to 0.069 ns at the fast
corner, which the partition's fast timing view does not show at the top. Both need another hold round at the top,
timed flat; none was run.

The first flat run read the flow's final netlists, which leave out the antenna diodes that the parasitics name, and
stopped on 8,597 annotation warnings; ``make flat-timing`` now writes both netlists from the databases.

.. image:: img/top_eco_1.png
   :width: 600

The kit's antenna deck with diodes counted only where they are joined, which shows antennas at the partitions' edges
that sign-off's own antenna check does not see, ran on this layout's GDS in 27 minutes. It reports one net, with
cumulative-metal ratios of 213.8 on Metal2 and 214.7 from Metal1 up (limit 200) at two gates near (195, 427) um;
the partition's own GDS gives the same net and ratios alone. No other net of the top or at a partition edge is
reported.
