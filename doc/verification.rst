Acerola-DEMOD verification
==========================

Each level has a self-checking SystemVerilog testbench, written from the specification and the interface
description, that runs under Verilator through ``signoff run --only bench``. The Python model (``model/``) reads the
same documents independently of the RTL and writes the cases in ``tests/cases``, which the benches load with
``$readmemh``. ``make cases-check`` regenerates them and compares them with the committed files.

Partition bench runs
--------------------

====================================== ====================================================================================
Run                                    What it shows
====================================== ====================================================================================
``+case=basic``                        two slots bit-exact against the model, six fingers on and beside the paths, tracking,
                                       the first slot's release taken in the cycle in which the second slot is announced
``+case=limits``                       fingers at delays 1 and 506 with tracking pushed against both limits (DR-5), writes
                                       to fingers at or above ``FINGERS`` ignored, the release timed as in ``basic``
``+case=strobes``                      early, missing and replaced strobes with their counters
``+case=release``                      a slot completing while the previous one is still read (DR-6)
``+case=late``                         a late release, counted
``+case=pn_period``                    the first PN-period strobe two slots after reset (R-1), the release timed as in
                                       ``basic``
``+case=enable``                       ``ENABLE`` and fingers switched in mid-slot and inside pilot bursts
``+case=chan``                         channel estimates saturated both ways, ``EL_THRESH`` 0
``+case=shifts``                       ``COMB_SHIFT`` 0 to 31 and a finger leaving inside a pilot burst
``+test=overrun,short_pn,long_burst``  back-to-back samples, ``SMP_OVERRUNS`` and recovery, then a noiseless pilot spread by
                                       the air interface's short PN (``short_pn``), after which finger 0 must read
                                       ``CHAN`` 0x0000_1680 on both antennas, then 1,850 samples one cycle apart that leave
                                       the finger engine more than 2,048 samples behind (``long_burst``)
``+test=reset``                        a ``FINGER`` write in the cycle of its finger's tracking step, and a write earlier in
                                       the pass of another; reset in mid-traffic, every output in reset, an access in each
                                       of the first four cycles from the one in which ``rst_n`` rises
``+case=basic ... workload``           ``basic`` at the nominal 48-cycle interval, ``FIGURE sample_overruns``, the release
                                       timed as in ``basic``
====================================== ====================================================================================

A case that releases each slot at once, on a stream whose strobes are one slot apart and with no mid-run write, has
its slots announced exactly one slot of samples apart. The bench then presents each release but the last two cycles
before the next slot's ``sb_slot_ready`` pulse, so that the partition takes it in the cycle in which it announces
that slot, and fails if the pulse comes in any other cycle. The ``STATUS`` reads that follow every change of
ownership show both the release and the new slot. In every ``+case`` run but the workload run, each cycle without a
slot read reads the SRAM being written at a random address. Between 512 and 1,855 of these reads meet a write in one
run, and every slot read later must still match the model. The workload run leaves these reads out, because its
activity gives the power figure and stands for the top's reader, which reads a slot only once it is announced. Its
activity gives the partition 9.329 mW at the typical corner (run make-signoff-10).

``short_pn`` forms the I and Q sequences in the bench from the recurrences of the air interface's polynomials,
``i(n) = i(n-15) ^ i(n-10) ^ i(n-8) ^ i(n-7) ^ i(n-6) ^ i(n-2)`` and ``q(n) = q(n-15) ^ q(n-12) ^ q(n-11) ^ q(n-10) ^
q(n-9) ^ q(n-5) ^ q(n-4) ^ q(n-3)``, with the first 15 values from ``PN_INIT`` (0x0001) and the fifteenth zero, so
it depends on neither the model nor the specification's register taps. With ``FILTER`` 0x0800 and finger 0 alone at
delay 20, chip ``c`` of a PN-period slot sits in samples 620 + 2c and 621 + 2c, with the pilot chips at +-30 times
the sequences. The 96 pilot chips give ``h`` = (5,760, 0). A Q generator on the reciprocal polynomial gives
0x02D0_0AC8 there, which the test rejects. Sign-off takes at most twelve bench runs a level, so the test follows
``overrun`` in one run.

``long_burst`` sets ``FILTER`` 0x0902, fingers 0 to 5 at delays 10 to 15 and ``CTRL`` 0, and sends samples 0 to 699
every 32 cycles with a PN-period boundary at sample 100, samples 700 to 749 one cycle apart, sample 750 67 cycles
later and samples 751 to 2,550 one cycle apart. The sample count advances 1,851 in 1,917 cycles while the engine
advances at most 100, so its lag passes 2,048. Every design assertion must hold, and ``SMP_OVERRUNS`` must count at
least one lost sample, at most three in four, once each on ``stat_event``. The bench has ``FINGERS`` = 6, so the
run leaves the engine behind with six fingers only (see Known weaknesses).

In ``+test=reset`` fingers 4 and 5 share a delay, so they track alike. The bench reads ``FINGER`` 4 in every cycle
around the first pilot update to find the cycle of its step, and half a slot later writes it in the cycle of the
next step (the written delay must stay) and writes finger 5 twenty cycles before its step (the step must move the
written delay). The reset asserts in a cycle in which ``stat_event`` is high, with samples streaming through a burst,
register and slot-buffer reads in flight and the first slot held. From the cycle in which ``rst_n`` rises the bench
reads ``CTRL``, releases with no SRAM owned, writes ``EL_THRESH`` and reads it back in the next cycle.

Top bench runs
--------------

=================================== ==================================================================================
Run                                 What it shows
=================================== ==================================================================================
``+test=workload``                  four carriers at 1.2288 Mcps, every packet and register against the model,
                                    ``FIGURE wht_per_kcycle`` and ``FIGURE sample_overruns``, ``rst_fab_n`` alone in
                                    mid-traffic, ``PERF_CYCLES`` written while transforms are counted, ``RUN`` and a
                                    compared ``HYP`` entry changed with every slot under test
``+test=stall +toggle_after_stall`` the decoder stalled across slot announcements with drops, then ``dec_ready``
                                    toggling at even occupancy and near full (DR-1, DR-3, DR-6, R-2), packet order,
                                    the FIFO's level in the stall, ``rst_demod_n`` alone in mid-delivery
``+test=demod_reset_short``         ``rst_demod_n`` low for one to three ``clk_demod`` cycles while every carrier
                                    tests hypotheses, then reset values and every carrier locked again
``+test=ahb_reset``                 each reset alone during a pending access and in AHB traffic, short pulses, the
                                    first access after each reset, a write in flight at ``rst_fab_n`` (DR-7, R-3, R-4)
``+test=irq_reset``                 ``IRQ_STATUS`` cleared in every cycle as events arrive, odd event counts and each
                                    domain reset alone (DR-8)
``+test=ahb_map``                   reset values, widths, read-only and unmapped registers, sizes, IDLE and BUSY,
                                    ``PERF_CYCLES`` written into a running window
=================================== ==================================================================================

The workload run resets the fabric domain alone halfway through its performance window, while every carrier tests
hypotheses and a partition read is pending, shows NONSEQ writes of random data to the thresholds during the reset,
and reads ``PERF_CYCLES`` in the first cycle after the release. The window, every packet and every end register must
still match the model. After the window it writes ``PERF_CYCLES`` again while transforms are counted (``PERF_COUNT``
must start from 0), then clears ``RUN`` and disables entry 0, which every carrier has compared. Both go back to the
case's values before the end checks, which must hold unchanged.

The stall run reads ``FIFO_LEVEL`` every 4,096 cycles of the stall, and the level must reach at least 1,016 (it
reaches 1,019) and never exceed 1,024. The decoder is then held after the next-to-last packet, so that the last one
waits whole in the FIFO, and ``FIFO_LEVEL`` must equal its length. With the streams resumed and a partition read
pending, ``rst_demod_n`` asserts alone once half of that packet has been delivered. ``dec_valid`` must drop, the
words received must begin the expected packet, and the first access, in the first ``clk_fab`` cycle after the
release, must end in ERROR at once. Once the slave serves again, ``CTRL``, ``THRESH``, ``HYP`` entry 0, the counters,
``ENERGY`` and the partitions' ``CTRL``, ``STATUS`` and ``SLOTS_DONE`` read their reset values, ``IRQ_STATUS`` and
``IRQ_ENABLE`` are unchanged and no decoder word arrives.

``irq_reset`` clears ``IRQ_STATUS[3]`` in each of 64 ``clk_fab`` cycles while carrier 3, with every finger on, loses
samples in a burst of 16 back to back. Every flag then meets a clear, and ``ahb_irq`` must be high in single cycles
only, at least once and at most once for each lost sample. ``ahb_reset`` and ``irq_reset`` reset each domain alone
with AHB traffic but with no sample stream or decoder traffic.

``demod_reset_short`` enables all 64 ``HYP`` entries with ``LEN`` 4 and the highest thresholds, streams random
samples on all four carriers and resets the demod domain once every carrier has compared some of its entries and
``PERF_COUNT`` still rises, so slot-buffer reads are in flight. The width comes from ``+reset_cycles=N``, or else
from the run's seed, and is printed. Sign-off's seed gives two cycles. The bench binary of run make-signoff-10 also
passes with ``+reset_cycles=1`` and ``+reset_cycles=3`` (seed 1), widths that sign-off's bench does not run. The
demod registers, the counters and the partitions' registers must then read
their reset values with ``IRQ_STATUS`` clear and ``dec_valid`` low, and after the setup is written again every
carrier must lock at the next PN-period strobe with its partition counters at 0. The run does not follow a whole
slot after the reset. The read-to-energy assertion follows only reads issued after the last demod reset, since a
reset clears the pipeline behind them.

The 12-cycle bound and the one-cycle compare and choice are assertions in the RTL (``demod_top`` and
``hyp_scheduler``), checked in every top run, as is ``a_early_select`` in each bank (the registered input select equals ``take_b`` in
every cycle). ``make four-state`` runs both levels in Icarus from unknown register values and fails if a control
output is unknown after reset.

Arithmetic and layout checks
----------------------------

============================== =========================================================================================
Check                          What it does
============================== =========================================================================================
``make energy-sum-test``       compares the energy stage's carry-save sum of squares with the plain expression over all
                               2\ :sup:`30` input pairs, in eight slices (CI, about 1.5 minutes)
``make scan-shift-carrier``    traces every chain of a level's final netlist from ``scan_in`` to ``scan_out`` and shifts
``make scan-shift-top``        a random pattern of twice the chain length through all chains at once in Verilator, each
                               chain on its own clock; ``scan-shift-test`` cuts a link and ties a scan enable low and
                               requires both to fail
``make flat-timing``           extracts both final layouts at the slow and fast corners, links the top with all four
                               partition instances and times both modes in sta, and holds each partition's mean register
                               clock arrival to within 0.1 ns of the top's; ``flat-timing-test`` removes and cuts a
                               partition's parasitics, demands an impossible margin and a balance limit of 0 ns, and
                               requires each to fail
``make hold-share-carrier``    gives the flow's hold buffers as a share of cell area against 10%; ``hold-share-test``
``make hold-share-top``        requires a failure at a limit of 0% and without a database
``make LEVEL-layout-checks``   banned cells in the final netlist and GDS, and the floorplan, keep-out, pin-side, channel,
                               macro-halo, layer and scan targets on the final database
``make ir-share``              adds the two levels' static IR drop from their sign-off reports against the 3% rail
                               budget; ``ir-share-test`` requires a failure at a tiny limit and on missing figures
``make antenna-strict-LEVEL``  runs the kit's antenna deck, made stricter about protection diodes, on a final GDS and
                               fails on any ratio above 220; ``antenna-strict-test`` feeds it bad marker files
``make integrator-check``      reads the hand-off views in fresh OpenROAD and OpenSTA sessions as the modem top would
                               and compares the slack of every port arc of the top's model pair with the top timed
                               from its netlists and parasitics, within -0.100 to +0.010 ns; ``integrator-check-test``
                               and ``handoff-check-test`` require failures on an arc moved 0.02 ns to the optimistic
                               side, a LEF without a pin, a missing port, a closed keep-out and a misplaced reference
                               pin
``make compare-views``         compares the slack of every arc of the partition's model pair at all four instances,
                               and of every top endpoint whose worst path crosses a partition pin, with flat timing at
                               three corners, within the same bounds; ``compare-views-test`` requires failures without
                               the early file's arcs, on one arc moved 0.02 ns and without a file
``make model-pair-test``       requires OpenSTA and OpenROAD, with ``read_liberty -min/-max`` and with ``define_scene``,
                               to take a pair's early clock-to-output arcs for minimum analysis, and each to fail when
                               the early file is a copy of the late one
============================== =========================================================================================

The exhaustive energy test was seen to fail with the sign's correction moved one weight up (81,920 mismatches in
131,072 pairs). A formal proof of the same equality in Yosys (``sat -prove``) and ABC (``dprove``) did not finish and
was stopped; the exhaustive run covers every input, since the block holds no state. The scan-shift simulation runs
in test mode, where the top's reset-state synchronizers take their reset from their own domain's reset port and not
from registers on the chains (Acerola-DEMOD specification, section Test). The simulation has no delays, so shift
timing and hold are left to sign-off.

Mutants
-------

On the default draw the partition's bench catches 30 of 30 mutants and 18 of 20 in control logic, and the top's
catches 28 of 30 and 18 of 20. The top draws only from its own logic, because the partition's mutants are drawn and
caught at its own level. These survivors were examined and no test at the ports can catch them:

================================================= ===========================================================
Survivor                                          Reason
================================================= ===========================================================
``slot_buffer`` ``late_release`` not reset        cleared by the first clock edge in reset, which every
                                                  synchronized reset spans
``finger_engine`` ``setup`` of ``pilot_pass``     the flag is first used five stages later, after the pass
``combiner`` lane-3 word enable                   the word is used only after its fourth chip
``slot_reader`` ``sb_rd_en`` not reset            cleared by the first clock edge in reset
``symbol_writer`` accept term                     redundant: an abort also advances the generation, which
                                                  discards any later vector
``bit_sync`` event output inverted                events are changes, and the history copies the value
``reset_sync`` first stage stuck at 1             releases the reset one edge earlier, which no port defines
================================================= ===========================================================

Known weaknesses
----------------

- The top's runs take 25 to 29 s on a quiet machine and up to 43 s on a loaded one, near the 40 s budget.
- The overrun and reset runs check counters, outputs and recovery, not slot contents, since the model has no
  cycle-level view of lost samples.
- Both benches are built with ``FINGERS`` = 6, the package's value, so no run covers a partition with more fingers,
  the overrun case of ``long_burst`` included.
- The stall run's last packet is compared with the model only up to the demod reset that cuts it (261 of 514 words).
- No run fills the FIFO to 1,024 words, writes ``THRESH`` while a slot is under test, writes a ``HYP`` entry between
  its choice and its compare, announces a slot in the cycle of a packet's last decover vector, takes a slot while
  ``RUN`` is clear, or makes two partition error counters count in one cycle.
- The model predicts drops in a stall from timing estimates that each case keeps at least 2,000 cycles away from a
  deciding event.
- The scan-shift simulation uses cell models read from the typical Liberty and hand-written clock-gate models, and by
  default simulates only the cells that reach a clock, reset, scan enable, scan input or scan output.
- Flat timing, the flow and the hand-off views read the approved-cell Liberty written from the kit's library
  (revision 0.1.4), while sign-off reads the flow platform's copy (revision 0.1.3), which gives each input one
  capacitance in place of a range. On the layouts of run make-signoff-5 the worst top path read 0.206 ns lower in
  flat timing than in the top's sign-off, and exactly the sign-off figure with the platform's files. The top ECO
  closes setup with a margin of 0.15 ns for this reason.
