flat-1: why flat timing and the top's own timing disagree
=========================================================

Flat timing of the final layouts of runs carrier-eco-1 and top-eco-1 missed hold where the top's own sign-off (run
signoff-4) passed the same paths. This record traces the difference to the partition's timing views and to the
clock balance between the levels, before any layout was changed.

Clock balance, measured flat
----------------------------

``scripts/flat_timing.tcl`` now gives, for each clock, the mean arrival at each partition's registers against the
mean at the top's own registers, midway between early and late as the port budgets count it, and fails beyond
0.1 ns. On top-eco-1 (``balance.rpt`` of each session)::

    clock      group      registers      mean_ns    offset_ns      root_ns      (fast_1p32V_m40C)
    clk_demod  top            5982        1.540        0.000            -
    clk_demod  u_car0         3416        1.280       -0.260        0.639
    clk_demod  u_car3         3416        1.323       -0.217        0.693
    clk_demod  top            5982        3.590        0.000            -      (slow_1p08V_125C)
    clk_demod  u_car0         3416        2.978       -0.612        1.541
    clk_demod  u_car3         3416        3.069       -0.521        1.666

The partitions' registers were clocked 0.19 to 0.26 ns (fast) and 0.52 to 0.61 ns (slow) before the top's. Flat, the
port reference is the mean over all 19,646 registers, so it moved early by the same share, which is the -0.085 ns
hold miss on the ``scan_in[8]`` port path. The early launch in the partitions is the -0.069 ns miss on the slot-buffer
read data from ``u_car0/u_slot_buffer.capture1`` into ``g_reader[0]``.

Cause
-----

The partition's views were written with ``set_drive 0`` on the clock port, meant to drop the driving cell that the
constraints put on every input. OpenSTA keeps a driving cell after ``set_drive`` and ``set_input_transition``: the
partition alone gave the same mean insertion (0.780 ns at fast, flat parasitics) with and without them. The views
therefore carried an ``sg13g2_buf_2`` driving the partition's 0.14 pF clock pin in every arc and in the mean
insertion beside them:

============== ============================ ============================
Corner         Mean insertion, with driver  Without driver
============== ============================ ============================
fast           0.807 ns                     0.646 ns
typical        1.175 ns                     0.904 ns
slow           1.797 ns                     1.349 ns
============== ============================ ============================

With the driver inside the view, the top's own timing puts the partitions' registers and their outputs later than
they are, so it sees margin on hold from the partitions' outputs that flat timing does not, and its tree builder,
which allows for the views' insertion, hung the partitions' pins early. The top's own session on top-eco-1 put the
partitions early by only 0.27 ns (slow) and 0.11 ns (fast), against 0.61 and 0.26 ns flat.

A stitched single parasitics file for the whole block (top and four partitions joined at their pins) gave the same
arrivals as ``read_spef -path`` for each partition (0.697 ns at ``u_car0/clkbuf_0_clk_demod/A``, fast), so the flat
session's reading of the parasitics is not the cause. The commit that added the ECO's balance (8e543ab) gives the
partition's pin wire 0.15 ns from an ideal driver; that figure was measured with the driving cell still in place, so
it is the driver and the wire together.

Fix
---

- The views are written from a copy of the constraints without ``set_driving_cell``
  (``flow/scripts/write_abstract.tcl``), each corner in its own session as before.
- The top's clock-tree hook gives each partition's clock pin a buffer chain towards the top's mean at both corners
  (``flow/scripts/top_clock_balance.tcl``), from the views' insertion and placement estimates.
- The top's ECO first times the routed top flat with the partition's final layout, and adds buffers to each
  partition's clock pin until the added delay matches the flat offset at both corners. On top-eco-1 that gave four or
  five stages a partition, with residuals within 0.041 ns in the ECO's own view.

Results
-------

The top was routed again with these changes (run top-route-10) and closed by its ECO (runs top-eco-2 and top-eco-3).
The balance left one partition to the ECO (``u_car2``, -0.230 ns at the slow corner on the routed tree), and flat
timing of the final layouts then passed in both modes at both corners:

============================ ============== ==============
Flat timing                  top-eco-1      top-eco-3
============================ ============== ==============
setup, slow                  -0.008 ns      +0.005 ns
hold, fast                   -0.085 ns      +0.024 ns
hold, slow                   -0.003 ns      +0.158 ns
partitions' clock offset     -0.612 ns      +0.091 ns
============================ ============== ==============

The views still differ from flat timing in other ways, which run views-1 measures pin by pin. The largest is that
each clock-to-output arc has one table, from the longest path, so the top's own timing reads the partitions' shortest
outputs up to 0.575 ns late at the fast corner and cannot judge hold from them. Flat timing is the check for those
paths.
