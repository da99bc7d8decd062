models-1: the hand-off model pairs against flat timing and the netlist
=======================================================================

The hand-off now carries an early and a late model of each level at each corner, characterized by
``scripts/handoff/characterize.tcl`` and written by ``scripts/handoff/write_model.py`` (``make handoff``). This run
built them three times on the layouts of release 1.0 (runs carrier-eco-1 and top-eco-3), each time with one cause
of error removed, and read the last set with the new ``make compare-views`` and ``make integrator-check``, which
hold every arc to a slack difference of -0.100 to +0.010 ns (model less flat). The last ``make handoff`` took
23 minutes at six sessions, of which the top's characterization took 14 (two sessions a corner, 63 timing passes
each over the whole block).

First pair: loads by set_load
-----------------------------

The first pair took each output load from ``set_load`` on the output port. OpenSTA ignores a port load that is
smaller than the net's own extracted capacitance, and above it drops the net's parasitics, so the partition's
clock-to-output tables did not change between 0.001 and 0.05 pF. At the typical corner, with flat timing on the top's
path through ``u_car3/sb_rd_data[23]``, the model's data arrived at ``place16595/A`` at 3.499 ns against 3.769 ns
flat, 0.27 ns optimistic for setup. The output buffer is an ``sg13g2_buf_1`` with 0.088 pF of wire inside the
partition. The loads are now capacitors added at the port nodes in copies of the parasitics
(``scripts/handoff/load_spef.py``).

Second pair: port coupling in the reference
-------------------------------------------

The partition's early clock-to-output at ``u_car0/sb_rd_data[47]`` then read 0.143 ns later than flat (typical
corner, path reports: 2.831 ns at the top's register against 2.688 ns flat). The port net's extraction in the
partition holds 0.032 pF of coupling at the port node. Read alone, OpenSTA grounds it. Read into an instance with
``read_spef -path``, as flat timing reads it, OpenSTA drops every coupling capacitor at the partition's port nodes
(524 capacitors, 0.110 to 0.140 pF a partition), so the flat net carried 0.0145 pF of wire against 0.046 pF. The
flat side of the comparisons, the top's characterization and ``make flat-timing`` now read a copy of the partition's
parasitics with those capacitors grounded at the port node (``scripts/ground_port_coupling.py``). Flat timing gave the
same figures with it, in both modes at both corners::

    mode   corner             setup_ns    hold_ns  crossing_setup   crossing_hold  balance_ns  result
    func   slow_1p08V_125C       0.005      0.158           1.326           0.634       0.091  PASS
    func   fast_1p32V_m40C       2.789      0.024           3.042           0.168       0.044  PASS

The top's ECO still runs flat timing without the grounding, as release 1.0 did, so its clock balance input and its
layout stay the same.

Third pair: effective pin capacitance
-------------------------------------

With the total capacitance of a net on its pin, the reader's driver sees the whole load at once, while the wire in the
block shields part of it. At the partition's clock pin (0.144 pF, 0.107 pF of it wire) the top's
``partition_clkbuf_2`` took 0.123 ns in the model session against 0.100 ns flat, so the model's clock came late and
every input's setup read about 0.02 ns optimistic. Each timed input's capacitance is now the effective load that its
net presents to a reference driver, as OpenSTA's delay calculator reports it for a probe netlist of the net's own
wire and load cells (``scripts/handoff/pin_probe.py``): ``sg13g2_buf_8`` on a partition's clock pin (the top's
partition clock buffers), ``sg13g2_buf_2`` elsewhere. The partition's clock pin came to 0.088 and 0.080 pF (rise and
fall, typical). The data pins, whose wire inside is short, stayed within 0.0021 pF of their totals (``sb_rd_en``).

Results
-------

``make compare-views`` on the third pair (18.6 minutes at three sessions) compared 2,920 arcs of the four instances
and the 2,094 top endpoints whose worst path crosses a partition pin at each corner, and failed. No arc was timed on
one side only. The 184 untimed arcs at each corner are those of ``cfg_addr[6]``, ``cfg_addr[7]``, ``scan_en``,
``test_mode`` and the ``cfg_wdata`` bits that reach nothing::

    corner  arcs beyond  setup             hold              clock-to-output max  clock-to-output min  endpoints beyond
    slow    1,333        -0.014 to -0.003  +0.007 to +0.027  -0.011 to +0.035     -0.035 to +0.005     1,031 of 2,094
    typ     1,273        -0.015 to -0.007  +0.008 to +0.019  +0.001 to +0.029     -0.029 to -0.007       974 of 2,094
    fast    1,349        -0.013 to -0.006  +0.009 to +0.017  -0.002 to +0.043     -0.043 to -0.002       896 of 2,094

Every arc beyond the bounds is optimistic, none is more than 0.100 ns pessimistic. The largest are ``u_car2``
``scan_out[0]`` (+0.035 ns, slow) and ``u_car3`` ``sb_rd_data[21]`` (+0.043 ns, fast), both late clock-to-output.
``make integrator-check`` compared 1,102 of the top's 1,136 port arcs at each corner with the top timed from its
netlists, in the same wrapper and constraints (81 s), and failed on 548 at each corner, again all optimistic:
hold up to +0.029 ns (``scan_in[6]``, slow) and late clock-to-output, while setup and early clock-to-output read
up to 0.038 ns pessimistic (``ahb_hwdata[5]``). The 34 other arcs belong to the clock pins (8), the constant
``scan_en`` and ``test_mode`` (8), the three AHB inputs that reach nothing (12) and untimed pins (6).

The models stay outside the bounds by a clock offset. At the partition the model's clock now comes about 0.012 ns
early, and at the top's pins, driven by the constraints' ``sg13g2_buf_2``, about 0.03 ns early: hold and late
clock-to-output read optimistic, setup and early clock-to-output pessimistic, all by about the same amount. The
characterization drives the clock pin with an ideal edge of the tabulated slew and lets it travel through the
block's clock net, while a real driver's edge at the pin is slower and the net slows it further (at the top, 0.57
to 0.59 ns at the model's pin against 0.66 to 0.67 ns at the netlist's first clock buffer, slow corner).

Driven clock pin, not kept
--------------------------

One more pair drove the partition's clock pin in the characterization with the reference ``sg13g2_buf_8``, swept
its input slew from 0.02 to 1.5 ns, counted the clock arcs from the clock's arrival at the pin (read from each
pass's setup and hold paths) and indexed them by the slew there (0.079 to 0.134 ns). At the typical corner, against
the flat tables above, the model's clock came about 0.055 ns early::

    kind                  ideal edge (kept)    driven pin
    setup                 -0.015 to -0.007     -0.058 to -0.043
    hold                  +0.008 to +0.019     +0.052 to +0.061
    clock-to-output max   +0.001 to +0.029     +0.046 to +0.075
    clock-to-output min   -0.029 to -0.007     -0.064 to -0.042

The pin's total capacitance (the first pair) put the model's clock about 0.02 ns late, and its effective capacitance
with an ideal edge puts it 0.012 ns early, so the pairs of this run keep the ideal edge. How a driving cell's delay
at a port is split from the wire beyond it in OpenSTA was not worked out. The clock offset stays open, in
``signoff/pending``.

The top's own sign-off read the new late models in place of the flow's partition views in one timing-only run
(``--only timing``): setup +0.21707 ns and hold +0.068903 ns, the figures of release 1.0, so the new model shows no
miss at the top's worst paths.

Not checked
-----------

The shift mode and the clock's falling edge are not modeled. Model-to-flat differences at a clock-pin slew or load
outside the tables' ranges were not measured.
