Acerola-DEMOD integration notes
===============================

``demod_top`` is a hard block of 3,119.52 x 2,396.52 um (1.3:1) that you place in the modem top as one macro. The
four carrier partitions ``u_car0`` to ``u_car3`` fill its west side, carrier 0 in the south. The top's own logic and
its two FIFO SRAMs fill a column on the east side, and the north-east corner is kept free for the trim fuse bank. The
block connects through 284 signal pins on its four edges and through VDD and VSS straps on TopMetal2. Its ports and
registers are described in the Acerola-DEMOD interface and its structure in the Acerola-DEMOD specification.

The figures below are read from the delivered layouts and from the sign-off and checks of run make-signoff-10, unless
they name another run. Run make-signoff-10 built both layouts from the sources in a clean clone. A figure that rests
on an abstract view or on typical models only is marked as an estimate.

Clocks
------

=============== =========== ========== ================= ================= ================================
Clock           Frequency   Period     Setup uncertainty Hold uncertainty  Mean arrival, slow / typ / fast
=============== =========== ========== ================= ================= ================================
``clk_demod``   117.96 MHz  8.477 ns   0.25 ns           0.05 ns           3.20 / 2.02 / 1.36 ns
``clk_fab``     75 MHz      13.333 ns  0.40 ns           0.05 ns           1.24 / 0.81 / 0.56 ns
=============== =========== ========== ================= ================= ================================

Drive the two clocks from unrelated sources. Every crossing between them has its own synchronizer inside the block,
so they need no phase relation, but ``clk_fab`` must lie between 59 and about 98 MHz. The block toggles two interrupt
events of one kind at least four ``clk_demod`` cycles (33.9 ns) apart and expects ``clk_fab`` to sample each level
twice. Below 59 MHz both toggles can fall between two ``clk_fab`` edges, and neither sets its ``IRQ_STATUS`` bit.
Above about 98 MHz (a period of 1.2 ``clk_demod`` periods), a one-cycle ``rst_fab_n`` during a register access,
followed at once by a new transfer, can leave ``ahb_hreadyout`` low for good. The demod side takes a new request only
after it has seen the request low while no access is busy, and the old access stays busy for up to five ``clk_demod``
cycles, which is longer than the low window at such a ``clk_fab``. The required 75 MHz lies inside the range. The
block uses rising edges only and is timed with a 50% duty cycle.
Your clock jitter must fit inside the uncertainty above, which the block was closed with. Every input, the clocks
included, is timed as driven by an ``sg13g2_buf_2``, and every output as loaded with 10 fF.

The mean arrival is the delay from the clock pin to the clock pins of the top level's registers, averaged over those
registers at each corner as sign-off measures it, with the partitions counted as macros. Every port
budget counts from this arrival, not from the clock pin. Balance the modem top's tree so that your registers on the
block's ports are clocked at the block's mean arrival. A register clocked at the pin instead would lose 3.20 ns of
every ``clk_demod`` output budget at the slow corner, and the inputs that it launches could change before the
block's registers have taken the previous value. The registers on the block's port paths lie within 0.11 ns of the
mean on ``clk_demod`` (83 registers) and within 0.009 ns on ``clk_fab`` (151 registers) at the slow corner,
and the clock slew at the registers is at most 108 ps at the typical corner.

Resets
------

=============== ====================== ============================== ==============================================
Reset           Assertion              Release                        Timing at the pin
=============== ====================== ============================== ==============================================
``rst_demod_n`` any time, asynchronous any time, synchronized in      none, since the path to the synchronizer is
                                       ``clk_demod``                  bounded at 8.0 ns inside the block
``rst_fab_n``   any time, asynchronous synchronous to ``clk_fab``     6.7 ns input budget on ``clk_fab``, 0 ns
                                       (AHB-Lite HRESETn)             minimum, release only
=============== ====================== ============================== ==============================================

``rst_demod_n`` resets the demod domain and the four partitions. Its release reaches them after two rising edges of
``clk_demod``, so the clock must run for the domain to leave reset. ``rst_fab_n`` clears the fabric registers
directly, and its release must therefore meet the same budget as the AHB inputs. Either domain can be reset alone,
and the two releases need no order. What each domain does while the other is in reset, including the ERROR answers
of the AHB slave after a demod reset, is given in the Acerola-DEMOD interface, section Resets. In test mode the
demod reset synchronizer is bypassed and the tester drives both resets (see Test mode and clock gates).

Port timing
-----------

An input budget is the latest time, after the clock edge reaches the block's registers (the mean arrival above), at
which the input may settle at the pin. An output budget is how long before the next such edge the modem top needs
the output at the pin. Minimum input and output delays are 0 ns from the same reference. The block therefore needs
an input held until the edge has reached its registers, and it holds an output until then. Every output is driven by
a register, so no path runs from an input to an output inside the block.

============================================== ============= ============= ==============
Ports                                          Clock         Input budget  Output budget
============================================== ============= ============= ==============
``smpC_valid``, ``smpC_data``                  ``clk_demod`` 3.4 ns
``slot_strobe[3:0]``                           ``clk_demod`` 4.6 ns
``dec_ready``                                  ``clk_demod`` 3.8 ns
``dec_valid``, ``dec_last``, ``dec_data``      ``clk_demod``               3.8 ns
AHB-Lite inputs (``ahb_*``)                    ``clk_fab``   6.7 ns
AHB-Lite outputs (``ahb_*``)                   ``clk_fab``                 6.7 ns
``rst_fab_n`` (release)                        ``clk_fab``   6.7 ns
``scan_in[8:0]``, ``scan_out[8:0]`` in shift   ``clk_demod`` 12.5 ns       12.5 ns
``scan_in[9]``, ``scan_out[9]`` in shift       ``clk_fab``   12.5 ns       12.5 ns
``rst_demod_n``, ``scan_en``, ``test_mode``    none
============================================== ============= ============= ==============

The scan budgets hold in shift mode, where both clocks run at 50 ns. In functional mode the scan ports carry no data
and are held to half a period outside the block (4.2 ns on ``clk_demod``, 6.7 ns on ``clk_fab``) only to keep them
constrained. ``scan_en`` and ``test_mode`` are constant in each mode, so no mode times them against a clock.

Placement and keep-out
----------------------

The partitions sit between x 34.08 and 2,362.08 um, R0, 19.74 um apart, with the 30 um west strip between
them and the west core edge. The top column starts at 0.77 of the width (x 2,402.03 um), beyond
a 40 um channel east of the partitions. The two FIFO SRAMs are at its south-east between x 2,698.56 and 3,115.20 um,
``u_fifo.u_ram_even`` at y 43.68 to 235.02 um (mirrored about the x axis) and ``u_fifo.u_ram_odd`` at y 394.62 to
585.96 um.

The keep-out is the north-east corner above 0.85 of the width and 0.80 of the height, from (2,651.59, 1,917.22) um
to the die corner, 467.93 x 479.30 um. It holds no cell, no routed signal shape and no via. The layout
carries a placement blockage there and routing obstructions on Metal1 to TopMetal1. Only TopMetal2 crosses it, and
the block itself uses that layer there for twelve of its supply straps, which run over the keep-out to the east
edge:

=========== ========================================================
Net         Strap centre lines over the keep-out, y (um)
=========== ========================================================
VDD         1,945.18, 2,020.78, 2,096.38, 2,171.98, 2,247.58, 2,323.18
VSS         1,982.98, 2,058.58, 2,134.18, 2,209.78, 2,285.38, 2,360.98
=========== ========================================================

The row under the keep-out is left empty as well, since cells' supply rails and wells reach 0.22 um past their row's
edge. The fuse bank can
therefore use every layer up to TopMetal1 inside the keep-out. Any TopMetal2 shape that the fuse
bank or the modem top puts over it must keep its spacing to these straps.

Pins
----

Signal pins are 0.20 x 0.72 um on Metal2 at the north and south edges and 0.72 x 0.20 um on Metal3 at the west and
east edges, at least four tracks apart. Inside the block, signals route on Metal2 to Metal5, and TopMetal1 and
TopMetal2 carry only the supply grid. The placement rules and the spans that they gave are:

======= ============================== ==================================== ===============================
Edge    Ports                          Rule                                 Span (um)             
======= ============================== ==================================== ===============================
west    ``smp0_*`` (33 pins)           beside ``u_car0``, y 3.78 to 582.12  y 342.62 to 463.78
west    ``smp1_*`` (33 pins)           beside ``u_car1``, y 601.86 to       y 940.70 to 1,061.86
                                       1,180.20
west    ``smp2_*`` (33 pins)           beside ``u_car2``, y 1,199.94 to     y 1,538.78 to 1,659.94
                                       1,778.28
west    ``smp3_*`` (33 pins)           beside ``u_car3``, y 1,798.02 to     y 2,136.86 to 2,258.02
                                       2,376.36
north   ``ahb_*`` (87 pins)            top column west of the keep-out,     x 2,403.74 to 2,649.70
                                       x 2,402.03 to 2,650.59
east    ``dec_*`` (35 pins),           40 um above the upper FIFO SRAM up   ``dec_*`` y 626.54 to 687.22,
        ``slot_strobe[3:0]``           to the keep-out, y 625.96 to         strobe centres y 655.20,
                                       1,916.22                             633.36, 1,224.72, 1,822.80
south   clocks, resets, ``scan_*``,    top column, x 2,402.03 to 3,119.52   x 2,403.74 to 2,451.94
        ``test_mode`` (26 pins)
======= ============================== ==================================== ===============================

The decoder and strobe pins are kept between the FIFO SRAMs and the keep-out so that no wire to them crosses an
SRAM. On the south edge the single pins have these centres, and the 20 scan chain pins lie among them
between x 2,403.84 and 2,449.92 um:

================= ============
Pin               x (um)
================= ============
``rst_demod_n``   2,438.40
``test_mode``     2,440.32
``clk_fab``       2,442.24
``rst_fab_n``     2,444.16
``scan_en``       2,448.00
``clk_demod``     2,451.84
================= ============

Supply
------

The block has one supply pair, VDD and VSS, for its cells, its SRAMs and the partitions. Its supply pins are the
TopMetal2 straps of its grid, which are horizontal and 2.2 um wide. Straps of one net are 75.6 um apart, and each VDD
strap lies 37.8 um above a VSS strap:

======= ============================= ============================================ =========================
Net     Straps                        Centre lines, y (um)                         Extent, x (um)
======= ============================= ============================================ =========================
VSS     32                            17.38 + 75.6 k, k = 0 to 31 (to 2,360.98)    0 to 3,119.52
VDD     31                            55.18 + 75.6 k, k = 0 to 30 (to 2,323.18)    0 to 3,119.52
VSS     1                             2,382.00                                     4.32 to 2,438.22
VDD     1                             2,390.00                                     4.32 to 2,438.22
======= ============================= ============================================ =========================

Every full strap ends in a 2.0 x 2.2 um pin box at the west edge and another at the east edge, which makes 94 VDD and
97 VSS pin shapes with the straps themselves. The two short straps north of ``u_car3`` reach no edge. They are fed
through the grid inside the block and need no connection. Because TopMetal2 is the kit's top metal, no layer of the
modem top can reach the straps over the block. Connect your TopMetal2 supply to the strap ends at the west and east
edges, on the same centre lines and at least 2.2 um wide.

Inside the block, Metal1 rails (0.44 um) follow the rows, and vertical TopMetal1 straps (2.2 um at a 75.6 um
pitch) cover the west strip, the channel and the top column and stop below the keep-out. Metal5 straps (2.2 um at a
20 um pitch) cross the FIFO SRAMs' Metal4 supply pins, and the TopMetal2 straps join the partitions' TopMetal1
supply pins from above.

The block is timed with its cells at 1.08 V (slow corner) to 1.32 V (fast corner). Keep the supply at the pins inside
that range, less the block's own drop. The following figures are estimates, because the currents come from a
workload power run at the typical corner only, with the kit's typical SRAM models and each partition counted by its
own run:

=================================== ========================================================= ==========
Figure                              Value                                                     Run
=================================== ========================================================= ==========
Power, workload, typical corner     57.1 mW (about 48 mA at 1.2 V), 9.33 mW of it in          make-signoff-10
                                    each partition
Static drop inside the top          VSS 0.153% (1.83 mV), VDD 0.160% (1.92 mV)                make-signoff-10
Static drop inside a partition      VSS 0.070% (0.84 mV), VDD 0.084% (1.01 mV)                make-signoff-10
Drop along one full strap           about 4 mV (0.3%) at its middle, fed at both ends,        derived
                                    or about 16 mV (1.3%) at its far end, fed at one end
=================================== ========================================================= ==========

Sign-off takes the whole length of every TopMetal2 pin as an ideal supply, so its drop leaves out the straps. A full
strap is 1,418 squares of TopMetal2, about 20.6 ohm end to end at the kit's 0.0145 ohm per square. The last row
shares 48 mA evenly over the 31 VDD straps. The drop along the straps comes on top of sign-off's figure, so feed
every strap at both edges.

Test
----

Scan chains
~~~~~~~~~~~

Scan is full and mux-D. Every register of the block is an ``sg13g2_sdfrbpq`` scan flop on one of ten chains, and
every chain stays inside one clock domain. The top's database shows each of chains 0 to 7 passing
through exactly one partition with no top register on it. Their lengths are counted in the partition's database
(make-signoff-10), which all four instances share.

=============== ================================= ============= ====================== ==============
Chain           Ports                             Clock         Registers              Counted in
=============== ================================= ============= ====================== ==============
2c (c = 0 to 3) ``scan_in[2c]``, ``scan_out[2c]`` ``clk_demod`` 1,706 in ``u_carc``    make-signoff-10
2c + 1          ``scan_in[2c+1]``,                ``clk_demod`` 1,707 in ``u_carc``    make-signoff-10
                ``scan_out[2c+1]``
8               ``scan_in[8]``, ``scan_out[8]``   ``clk_demod`` 5,980 at the top       make-signoff-10
9               ``scan_in[9]``, ``scan_out[9]``   ``clk_fab``   154 at the top         make-signoff-10
=============== ================================= ============= ====================== ==============

That is 6,134 registers at the top and 3,413 in each partition, every one of them on a chain. Chain 8 sets the
length of a load at 5,980 shift cycles (299 us at 50 ns), and the shorter chains are padded to it.

Shift mode
~~~~~~~~~~

The block shifts with ``test_mode`` and ``scan_en`` high and both resets high, at 20 MHz (50 ns) on both clocks.
``clk_demod`` shifts chains 0 to 8 and ``clk_fab`` shifts chain 9. The two shift clocks need no relation to each
other. Drive ``scan_in`` and strobe ``scan_out`` within their budgets (Port timing). To enter shift mode:

1. Stop both clocks and set ``test_mode`` high.
2. Pulse ``rst_demod_n`` and ``rst_fab_n`` low if the registers need a known state, then hold both high.
3. Set ``scan_en`` high and shift.
4. For a capture, stop the clocks, set ``scan_en`` low, apply the capture pulses, stop the clocks again and set
   ``scan_en`` high.

Change ``test_mode``, ``scan_en`` and the resets only while the clocks are stopped, because no mode times them
against a clock edge. The crossings between the domains have no hold check, since their synchronizers take any
arrival. A capture that pulses both clocks can therefore load either value into the first synchronizer stages
(registers named ``*meta*``) and into the registers that copy the held AHB address, write data and read data. Mask
those registers in such a capture, or pulse one clock at a time.

Test mode and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` acts only on the top's reset logic. It bypasses the demod reset synchronizer, so that ``rst_demod_n``
resets the demod domain and the partitions directly. It also makes each of the two reset-state synchronizers take
the reset of its own domain instead of the other domain's ready register, which is on a chain and holds scan data
while the chains shift. In test mode the demod state seen in ``clk_fab`` is reset by ``rst_fab_n``, and the fabric
state seen in ``clk_demod`` by ``rst_demod_n``. The partitions have a ``test_mode`` pin but do not use it. No clock is
multiplexed, and the tester clocks the block through ``clk_demod`` and ``clk_fab``.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper, 135 at the top and 55 in
each partition. The SCE input of every one of them traces back to ``scan_en`` in both layouts. A high
``scan_en`` therefore opens every gate, and every register behind a gate shifts. ``test_mode`` does not touch the
gates, and in a capture each gate follows its functional enable.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from their final layouts, and ``make
integrator-check`` reads them back as the modem top would. Run ``make views`` first. In the names below, LEVEL is
``demod_top`` or ``carrier_demod`` and CORNER is ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast``
(1.32 V, -40 C, where the SRAMs' view is at -55 C).

======================================= ========================================================================
File                                    Contents
======================================= ========================================================================
``LEVEL.gds``                           final layout; ``demod_top`` holds the four partitions and both SRAMs
``LEVEL.lef``                           abstract, to read after the kit's technology LEF and the approved-cell LEF
``LEVEL_CORNER_early.lib``              early timing model of the functional mode (read as the minimum library)
``LEVEL_CORNER_late.lib``               late timing model of the functional mode (read as the maximum library)
``LEVEL.v``, ``LEVEL.pg.v``             netlist without and with supply pins, fill left out, antenna diodes kept
``LEVEL_CORNER.spef``                   extraction with the kit's rules, capacitance x1.12 at slow and x0.88 at fast
``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` constraints of each mode, which source nothing
``reference_pins.txt``                  the reference pin of each level, mode and clock, with its arrivals
``restricted_views/``                   the restricted-library script and the banned-cell list
======================================= ========================================================================

To time ``demod_top`` from its netlist, read the corner's approved-cell and SRAM Liberty, ``demod_top.v`` and
``carrier_demod.v``, then ``demod_top_CORNER.spef`` and ``carrier_demod_CORNER.spef`` once for each partition
instance (``read_spef -path u_car0`` to ``u_car3``), and one of the SDC files. This flat timing is what the block's
hold across the partition boundary is signed off with.

The abstract leaves the fuse bank's keep-out open. Its placement outline (an OVERLAP obstruction) and its
obstructions on Metal1 to TopMetal1 cover the block less the keep-out, and on TopMetal2 it obstructs only the block's
twelve supply straps there. ``make integrator-check`` places a buffer at the keep-out's centre and routes two wires
to it on Metal2 to Metal5 from die pins east and north of the block, with no violation.

Constraints in the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each budget counts from the clock arrival at one named register clock pin, written as ``-clock CLOCK
-reference_pin [get_pins {PIN}]``, which any SDC reader takes directly. The pin is the register whose rising arrival
lies nearest the mean over all of that clock's registers at the three corners at once, found on the final layout with
its extracted parasitics, midway between early and late arrival. Each SDC names it in a comment, and
``reference_pins.txt`` gives its arrival at each corner. The timing models count their arcs from the block's clock
pin instead: to apply a budget to a model, add the reference pin's arrival to the input delay and subtract it from
the output delay.

Timing models
~~~~~~~~~~~~~

Each level has a pair of models at each corner, ``LEVEL_CORNER_early.lib`` and ``LEVEL_CORNER_late.lib``, with the
cell ``LEVEL`` in libraries of the same names. Both files hold the same pins and arcs. Read them as one corner's
minimum and maximum library, so that min analysis (hold) takes the early file and max analysis (setup) the late one:

=========== ===========================================================================================
Reader      Commands for one corner
=========== ===========================================================================================
OpenSTA     ``read_liberty -min demod_top_slow_early.lib`` and ``read_liberty -max demod_top_slow_late.lib``
            with the corner's cell libraries; or read both files, link, and then
            ``define_scene slow -mode [sta::cmd_mode_name] -liberty_min demod_top_slow_early.lib
            -liberty_max demod_top_slow_late.lib`` before ``read_sdc``
OpenROAD    either form, after ``read_lef`` of the kit's technology LEF and ``demod_top.lef``
=========== ===========================================================================================

With ``define_scene``, read the constraints after the scene is defined: in OpenSTA 3.1, loads that were set before
it were lost.

``make model-pair-test`` reads a pair in each of these ways and checks that min analysis takes the early
clock-to-output arcs, and it fails when the early file is replaced by the late one.

The pair is characterized in the functional mode from the final netlists and the corner's parasitics, the
partitions' included (``scripts/handoff/characterize.tcl``, tables written by ``scripts/handoff/write_model.py``):

- Clock-to-output arcs come from the shortest path in the early file and the longest in the late one, in tables of
  clock-pin slew (0.02 to 0.7 ns) and output load (0.001 to 0.6 pF).
- Setup and hold arcs are tables of clock-pin slew and data slew (0.01 to 2.0 ns). The largest data slew that the
  top presents to a partition input in flat timing is 0.78 ns at the fast corner and 1.18 ns at the typical corner
  (run views-1).
- The capacitance of an input is the total of its net inside the block, the least in the early file and the
  largest in the late one.
- Every arc counts from pins driven by reference drivers with a 0.05 ns input edge: ``sg13g2_buf_2`` on the top's
  pins and on the partition's data pins, the top's ``sg13g2_buf_8`` clock buffer on the partition's clock pin. The
  driver's delay into the pin's capacitance is taken off, since your session adds it. A driver's resistance charges
  the whole net inside the block, which an ideal edge at the pin leaves out, and this delays the first clock
  buffers by about 0.01 ns at a partition and 0.02 to 0.04 ns at the top.

Drive each clock pin so that its slew stays within the tables' 0.02 to 0.7 ns. The accuracy below was measured with
an ``sg13g2_buf_2`` on each of the block's clock pins, which gives 0.57 to 0.59 ns there at the slow corner, and with
the top's own ``sg13g2_buf_8`` clock buffers on the partitions' clock pins.

The derating is counted once, as follows. Your constraints must derate cell delays by 0.95 early and 1.05 late
(``set_timing_derate -early -cell_delay 0.95``, ``-late -cell_delay 1.05``) and must not derate timing checks
(``-cell_check``). The clock-to-output arcs are nominal and take that derate in your session. The setup and hold
arcs hold the block's own 5% derating, which is late data and early capture clock for setup and the reverse for
hold, and so must not be derated again. ``make compare-views`` and ``make integrator-check`` read the models by
exactly this rule.

``scan_en`` and ``test_mode`` (held at 0), ``rst_demod_n`` (asynchronous, bounded inside the block) and the AHB inputs
that nothing reads have no arcs. The shift mode and the clock's falling edge are not modeled.

The pair's accuracy is measured against flat timing, as slack of the model less slack of the netlists with their
parasitics, at every arc and every corner. ``make compare-views`` does it for the partition's pair inside
``demod_top`` and ``make integrator-check`` for the top's pair in a wrapper that drives every input with a
``sg13g2_buf_2``. Both accept differences from -0.100 ns to +0.010 ns. An optimistic arc can hide a miss in the
modem top, so the model may be at most 10 ps optimistic. A pessimistic arc costs only margin, so it may be 100 ps
pessimistic, about 1% of the ``clk_demod`` period. On the layouts of run make-signoff-10, the top's pair agrees
with its netlist within 0.003 ns at every corner on all 1,102 compared port arcs, and the partition's pair agrees
with flat timing as follows (model slack less flat slack):

======= ================= ================= ==================== ==================== ==================
Corner  Setup             Hold              Clock-to-output max  Clock-to-output min  Arcs beyond bound
======= ================= ================= ==================== ==================== ==================
slow    -0.004 to +0.014  -0.011 to +0.005  -0.007 to +0.017     -0.015 to +0.005     20 of 2,920
typ     -0.006 to +0.010  -0.007 to +0.007  -0.005 to +0.013     -0.011 to +0.004     12 of 2,920
fast    -0.007 to +0.008  -0.006 to +0.008  -0.005 to +0.027     -0.023 to +0.005     9 of 2,920
======= ================= ================= ==================== ==================== ==================

Every arc beyond the bound is at one of the partition pins below, and none is at ``u_car0``. For each pin the table
gives the largest difference at each corner at which one of its arcs is beyond the bound (a dash where all its arcs
are within it); the figures are rounded to 1 ps, and each of them lies above 0.010 ns before rounding. The last column
counts the top endpoints, registers of the top's slot readers and hypothesis scheduler, whose worst path crosses that
pin and which flat timing finds more than 0.010 ns worse than the models do. ``sb_rd_data[36]`` of ``u_car3`` is
listed for such an endpoint at the fast corner, where its own arcs are within the bound.

========== ================== ======================= ======== ======== ======== ==========================
Instance   Pin                Arc                     slow     typ      fast     Top endpoints beyond bound
========== ================== ======================= ======== ======== ======== ==========================
``u_car1`` ``scan_in[0]``     setup                   +0.011   \-       \-
``u_car2`` ``scan_in[0]``     setup                   +0.011   \-       \-
``u_car3`` ``scan_in[0]``     setup                   +0.014   \-       \-
``u_car2`` ``sb_rd_data[21]`` clock-to-output, late   \-       +0.011   +0.015   4 (fast)
``u_car3`` ``cfg_rdata[1]``   clock-to-output, late   +0.014   +0.012   \-
``u_car3`` ``cfg_rdata[2]``   clock-to-output, late   \-       +0.011   \-
``u_car3`` ``cfg_rdata[4]``   clock-to-output, late   +0.016   +0.012   \-
``u_car3`` ``cfg_rdata[5]``   clock-to-output, late   +0.017   +0.013   +0.011
``u_car3`` ``cfg_rdata[8]``   clock-to-output, late   +0.011   +0.010   \-
``u_car3`` ``cfg_rdata[9]``   clock-to-output, late   +0.010   \-       \-
``u_car3`` ``cfg_rdata[31]``  clock-to-output, late   +0.014   +0.012   \-
``u_car3`` ``sb_rd_data[7]``  clock-to-output, late   +0.011   \-       +0.010   4 (slow), 4 (fast)
``u_car3`` ``sb_rd_data[20]`` clock-to-output, late   \-       \-       +0.021   4 (fast)
``u_car3`` ``sb_rd_data[21]`` clock-to-output, late   \-       \-       +0.027   4 (fast)
``u_car3`` ``sb_rd_data[25]`` clock-to-output, late   +0.010   \-       \-
``u_car3`` ``sb_rd_data[36]`` clock-to-output, late   \-       +0.010   \-       1 (fast)
``u_car3`` ``sb_rd_data[40]`` clock-to-output, late   +0.011   \-       +0.010   4 (fast)
``u_car3`` ``sb_rd_data[55]`` clock-to-output, late   +0.011   \-       \-       4 (slow)
``u_car3`` ``sb_slot_ready``  clock-to-output, late   +0.012   \-       \-       1 (slow)
========== ================== ======================= ======== ======== ======== ==========================

The setup arcs are at the scan inputs, which carry data only in the shift mode; the models time them in the
functional mode, where they are constrained but carry no data. The error at an output grows with the top's net on
it: at ``sb_rd_data[21]`` it is +0.006 ns for ``u_car0`` and +0.027 ns for ``u_car3`` at the fast corner. Most
outputs are driven by the flow's port buffers (``sg13g2_buf_1``), which placement moved up to 705 um from their
pins, and a table of lumped loads at the pin cannot hold the edge that this wire and the top's net give together at
the far load. On the layouts of run make-signoff-7, whose partition is the delivered one, the register behind
``sb_rd_data[21]`` of ``u_car3`` saw a 0.387 ns edge through the model against 0.485 ns flat at the fast corner, so
its setup time was 0.019 ns shorter.

Where you time ``demod_top`` with the partition's pair, time flat, at every corner, every path through a pin of this
table at its instance: the paths from the partition's registers through each listed output into the top, and the
paths from the top through each listed ``scan_in[0]`` into the partition. Flat timing reads the netlists and
parasitics of both levels as in Hand-off views.

Fill and density
~~~~~~~~~~~~~~~~

Neither level carries metal fill, and the kit's density rules were not run on either layout. The sign-off tool
does not check density. Fill the block with the modem top, and keep any fill below TopMetal2 out of the fuse
bank's keep-out.

Restricted cell library
-----------------------

The fab's approved cell list is applied by removing the banned cells from the kit's own views. ``make views`` runs
``scripts/restricted_views.py``, which reads the kit's standard-cell Liberty at three corners (``slow_1p08V_125C``,
``typ_1p20V_25C``, ``fast_1p32V_m40C``), its LEF and its Verilog models. It removes the cells listed in
``scripts/banned_cells.txt``, one cell or glob a line, and writes the rest to ``build/views`` together with the kit's
``sg13g2_udp.v`` primitives. With the installed kit it removes 21 of 84 cells and keeps 63 in every view.

===================================== ============================================================================
Rule                                  Banned cells
===================================== ============================================================================
drive 1 with four or more inputs      ``sg13g2_and4_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_or4_1``,
                                      ``sg13g2_a22oi_1``, ``sg13g2_a221oi_1``
4:1 mux                               ``sg13g2_mux4_1``
tri-state drivers and the bus keeper  ``sg13g2_ebufn_*``, ``sg13g2_einvn_*`` (drives 2, 4 and 8),
                                      ``sg13g2_sighold``
latches other than the clock gate     ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``, ``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``,
                                      ``sg13g2_dllrq_1``
delay cells other than the shortest   ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1`` (the shortest,
                                      ``sg13g2_dlygate4sd1_1``, stays)
===================================== ============================================================================

The script fails and writes nothing in three cases: a list entry matches no cell of a view, a banned cell survives
the filter, or a cell of the slow Liberty falls under one of the rules without being listed. A new kit release
therefore cannot bring in an unlisted cell unnoticed. The flow reads the standard-cell Liberty and LEF only from
``build/views``. Its GDS merge takes the kit's complete standard-cell GDS, so the banned-cell check of the layout
checks reads the final netlist and the GDS of each level. It found no banned cell in either. You can build the same views for the modem top with ``make views``.
