carrier-eco-2: the partition's routed ECO by query, on the netlist with the corrected Q feedback
================================================================================================

The Q short-PN generator's feedback changed from ``g[9]`` to ``g[6]`` (commit ``38c2c63``), which changes the
partition's netlist, so the partition was laid out again from synthesis (``make layout`` in the working build, 8
threads). Sign-off of that layout with the release ECO, which named its repairs for the layout of release 1.0,
failed only in electrical (``signoff run`` on the variant, run so-c1 in the working build)::

    FAIL  electrical   12 of 19 items passed
      fail slew/func/slow_1p08V_125C: 2 pins over; worst u_slot_buffer.u_ram0.u_macro/A_DIN[52] 0.6859 ns (at most
           0.5952), u_slot_buffer.u_ram1.u_macro/A_DIN[40] 0.6137 ns (at most 0.5952)
      fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_slot_buffer.u_ram0.u_macro/A_DOUT[24] 72.63 fF (at
           most 64), u_slot_buffer.u_ram0.u_macro/A_DOUT[27] 70.52 fF (at most 64)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The same kinds of miss as in run carrier-eco-1, on other pins. ``flow/scripts/carrier_eco.tcl`` now finds them by
query, as the top's ECO does: it times the routed partition from the flow's extraction scaled by 1.12 (slow) and
0.88 (fast), takes every pin within a tenth of its slew or load limit at the slow corner, and buffers an SRAM output
or input 10 um outside the macro edge (any other weak net gets a larger driver or a buffer beside it). It buffers
each port that meets logic directly, with a hold delay cell counted as a buffer (in its first form it took the delay
cells on the configuration inputs for logic and was stopped before it routed). The release ECO is kept as
``eco/release-1/carrier_eco.tcl``.

::

    weak pins      A_DIN[52], A_DIN[54] (u_ram0), A_DIN[40], A_DIN[43] (u_ram1), A_DOUT[22], [24], [26], [27], [28]
                   (u_ram0): 9 pins, each given an sg13g2_buf_4
    ports          scan_in[0], scan_out[0], scan_out[1]: sg13g2_buf_2
    placement      12 new cells, 27.6 um total displacement, 4.8 um at most
    detailed route 319 violations after the first pass, 0 after the fourth; one antenna violation, repaired, 0 after
                   the repair's routing

    ECO's own timing (scaled extraction)    before     after
    worst setup slack                       +0.27 ns   +0.26 ns
    slew and load violators                 6          0

Sign-off of the ECO variant (run so-c2, ``-j 4``, stopped during mutants) passed every check it reached: lock,
design, size, structure, equiv, crossings, placement, antenna, bench, grid, parasitics, corners, electrical (19 of
19), slack (36 of 36), routing, power, lvs, constrained, exceptions, clocks, sdc, coverage, macros, ir, gatesim, rtl
and drc. The whole sign-off of this layout is in run make-signoff-5.
