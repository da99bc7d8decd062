signoff-1: first whole sign-off runs on the placed levels
=========================================================

``signoff run`` was run whole at both levels on the state of runs carrier-place-f6 and top-place-4, with no routed
database yet, to see every class of check and to hold the pending list to them.

::

    SIGNOFF OPEN carrier_demod (not signed off): 7 passed; open: gatesim, equiv, rtl, structure, crossings,
      placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
      electrical, sdc, constrained, exceptions, record; not applicable: frozen, rebuilt, levels, faults

    SIGNOFF FAIL demod_top (not signed off): 6 passed; failed: gatesim; open: equiv, rtl, structure, ...

At the partition, lock, design, bench, coverage, mutants, size (13,450 of the 32,000 cells planned) and goals pass,
and gatesim passes on the synthesized netlist from three random starts and from all ones. Every other check waits for
the routed database and stands in the pending list.

At the top, lock, design, bench (wht_per_kcycle 1000, sample_overruns 0), coverage, mutants and size pass. Gatesim on
the synthesized netlist failed in every run and start::

    %Error: finger_engine.sv:785: Assertion failed in demod_top_tb.dut.u_u_car0.u_finger_engine

The partition is simulated there as RTL, with its tap assertion, from random register values. The top bench first
runs the clocks with reset released, so that registers behind clock gates see a falling reset edge under Verilator,
and in those cycles the assertion sees random state, since it has no reset qualifier.

Fix
---

The partition's two assertions now carry ``disable iff (!rst_n)``, and the top bench asserts both resets before the
first clock edge with ``test_mode`` high for a moment, so that the reset synchronizers' bypass hands every register a
falling reset edge whatever its start value. Gatesim on the top's synthesized netlist then passed all five runs from
every start; only the final netlist, which does not exist yet, stays open.
