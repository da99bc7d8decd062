Acerola-DEMOD interface
=======================

This is what you see at the ports and registers of ``demod_top`` and of the carrier partition ``carrier_demod``. The
arithmetic behind the results is in the Acerola-DEMOD specification. Every top output is driven by a register. All
ports of a domain are inactive while that domain is in reset: no transfer is accepted and every output is at its reset
value.

Top ports
---------

============================== ===== ============ ===============================================================
Port                           Dir   Clock        Function
============================== ===== ============ ===============================================================
``clk_demod``                  in                 demod clock, 117.96 MHz
``clk_fab``                    in                 AHB-Lite clock, 75 MHz, asynchronous to ``clk_demod``
``rst_demod_n``                in                 demod reset, active low, asynchronous
``rst_fab_n``                  in                 HRESETn, active low, asserted asynchronously, released synchronously to ``clk_fab``
``smpC_valid``                 in    clk_demod    carrier C sample valid (C = 0 to 3)
``smpC_data[31:0]``            in    clk_demod    carrier C sample, two antennas
``slot_strobe[3:0]``           in    clk_demod    slot start of each carrier, two cycles wide at the PN period
``dec_valid``                  out   clk_demod    decoder stream word valid
``dec_last``                   out   clk_demod    last word of a packet (the status word)
``dec_data[31:0]``             out   clk_demod    decoder stream word
``dec_ready``                  in    clk_demod    decoder accepts a word
``ahb_hsel``                   in    clk_fab      AHB-Lite slave select
``ahb_haddr[11:0]``            in    clk_fab      byte address
``ahb_htrans[1:0]``            in    clk_fab      transfer type
``ahb_hwrite``                 in    clk_fab      write
``ahb_hsize[2:0]``             in    clk_fab      transfer size, only word (3'b010) is served
``ahb_hwdata[31:0]``           in    clk_fab      write data
``ahb_hready``                 in    clk_fab      previous transfer complete on the bus
``ahb_hrdata[31:0]``           out   clk_fab      read data
``ahb_hreadyout``              out   clk_fab      this slave's transfer complete
``ahb_hresp``                  out   clk_fab      1 for ERROR
``ahb_irq``                    out   clk_fab      interrupt, high while an enabled status bit is set
``scan_en``                    in                 scan shift enable
``test_mode``                  in                 test mode, bypasses the demod reset synchronizer
``scan_in[9:0]``               in                 scan chain inputs
``scan_out[9:0]``              out                scan chain outputs
============================== ===== ============ ===============================================================

Sample ports
------------

A sample is taken in every ``clk_demod`` cycle in which ``smpC_valid`` is high. The nominal interval is 48 cycles.
The partition serves intervals down to 32 cycles. At shorter intervals a sample can be lost and is counted in
``SMP_OVERRUNS``, and the finger engine falls behind; what is then not specified, and until when, is given in the
Acerola-DEMOD specification, section Combining position.

Slot strobes
------------

``slot_strobe[C]`` is high for one cycle at each slot start of carrier C, and for two cycles at the slot that begins
the 32,768-chip short-PN period. The strobe passes two registers on its way to the partition, so the partition
numbers chips from the first sample that arrives three or more cycles after the first cycle of the strobe.

=================================== ========================================================================== ===================
Case                                Outcome                                                                    Run
=================================== ========================================================================== ===================
before the first PN-period strobe   the partition does not combine and announces no slot                       ``+case=pn_period``
strobe on time (after chip 2047)    new slot, no count                                                         ``+case=basic``
strobe early (before chip 2047)     the unfinished slot is discarded, ``STROBE_EARLY`` counts one, new slot    ``+case=strobes``
strobe missing                      a new slot starts after chip 2047 anyway, ``STROBE_MISSING`` counts one    ``+case=strobes``
strobe late                         as missing, and when it comes, the slot started without it is discarded    none
                                    and ``STROBE_EARLY`` counts one
two strobes before the first is     the later one is used                                                      ``+case=strobes``
reached
=================================== ========================================================================== ===================

Decoder stream
--------------

A word moves at a rising edge of ``clk_demod`` at which ``dec_valid`` and ``dec_ready`` are both high. Once
``dec_valid`` is high, it stays high and ``dec_data`` and ``dec_last`` stay unchanged until the word moves.
``dec_ready`` may change in any cycle. A packet is one header word, its data words and one status word, which is the
only word with ``dec_last`` high. Packets never interleave.

Header word:

======== ==================================================
Bits     Field
======== ==================================================
[1:0]    carrier
[7:2]    hypothesis entry index
[13:8]   MAC index
[16:14]  preamble length code ``LEN``
[23:17]  0
[31:24]  slot sequence number of the carrier (modulo 256)
======== ==================================================

Data words: eight a vector, vectors ``L / 16`` to 127 in order (symbol packing in the specification, section Decover).

Status word:

======== ==================================================
Bits     Field
======== ==================================================
[15:0]   number of data words in the packet
[17:16]  carrier
[30:18]  0
[31]     aborted: the packet was dropped after its header
======== ==================================================

The FIFO holds 1,024 words. A header or data word is written only while two places are free, and a decover vector
is granted only while its eight words and the status word still fit. When the decoder holds ``dec_ready`` low, the
open packet therefore stops with 1,016 to 1,023 words in the FIFO, and a place is kept for its status word, so a
packet can always be closed. When a carrier's next slot is announced before the last vector of its packet has been
decovered, the packet is closed with an aborted status word, or not started at all, and ``DROP_COUNT`` of the carrier
counts one.

AHB-Lite register port
----------------------

The slave serves word transfers (``ahb_hsize`` 3'b010) with ``ahb_htrans`` NONSEQ or SEQ while ``ahb_hsel`` and
``ahb_hready`` are high. ``IRQ_STATUS`` and ``IRQ_ENABLE`` are served in ``clk_fab`` with no wait state. Every other
register access crosses into ``clk_demod`` by a four-phase request and acknowledge handshake, and ``ahb_hreadyout`` is
low in the data phase until it returns, typically for 6 or 7 ``clk_fab`` cycles at a top register and 8 or 9 at a
partition register. Address and write data are held in registers that reset does not clear and that load only at a
new request.

================================================ =========================================================== =====================
Case                                             Outcome                                                     Run
================================================ =========================================================== =====================
transfer with ``ahb_hsize`` other than word      two-cycle ERROR response, nothing written                   ``+test=ahb_map``
any transfer while the demod domain is in reset  two-cycle ERROR response at once, from the second           ``+test=ahb_reset``,
                                                 ``clk_fab`` edge after ``rst_demod_n`` asserts, also in     ``+test=stall``
                                                 the first ``clk_fab`` cycle after ``rst_demod_n`` rises
transfer taken at the first ``clk_fab`` edge     ``IRQ_STATUS`` and ``IRQ_ENABLE`` are served with OKAY      none
after ``rst_demod_n`` asserts                    (a W1C clears its bits). Any other register gets one
                                                 wait state and then the two-cycle ERROR response.
demod reset asserts while an access is pending   the request is dropped and the data phase ends with ERROR   ``+test=ahb_reset``,
                                                                                                             ``+test=stall``
demod reset asserts while the acknowledge of a   the data phase ends with OKAY at the second ``clk_fab``     none
pending access is crossing, and the fabric side  edge after the assertion, a read with the word read
sees it at the first ``clk_fab`` edge after the  before the reset
assertion
``rst_fab_n`` asserts while an access is pending the access either completes in the demod domain with its    ``+test=ahb_reset``,
                                                 own address and data, or is dropped; it never writes other  ``+test=workload``
                                                 data
first transfer in the cycle after ``rst_fab_n``  served normally, ``ahb_hreadyout`` is high in reset         ``+test=ahb_reset``,
                                                                                                             ``+test=workload``
unmapped address                                 OKAY, reads return 0, writes are ignored                    ``+test=ahb_map``
IDLE or BUSY transfer                            OKAY with no wait state                                     ``+test=ahb_map``
================================================ =========================================================== =====================

Each side of the handshake ignores the other side's level until it has seen it low once after its own reset, so a
request or acknowledge left over from before a reset never completes a new access.

Interrupts
----------

Events of the demod domain reach ``IRQ_STATUS`` through toggle synchronizers. An event toggles its synchronizer at
once unless one of its kind has toggled in the three ``clk_demod`` cycles before. It then waits, together with any
other of its kind, until four cycles after that toggle. Events of one kind are therefore flagged at least four
``clk_demod`` cycles apart, and events that waited together are flagged once. For three ``clk_fab`` cycles after
``rst_fab_n`` is released (the two synchronizer stages and the history register), and whenever the slave answers
ERROR because of the demod reset, a toggle is copied without setting a status bit. ``ahb_irq`` is high while
``IRQ_STATUS & IRQ_ENABLE`` is nonzero.

Top registers
-------------

Byte addresses. Registers are 32 bits wide, unnamed bits read 0. RO registers ignore writes. W1C bits clear where 1 is
written.

============== =================== ==== ===== ======================================================================
Address        Name                Type Reset Function
============== =================== ==== ===== ======================================================================
0x000          ``ID``              RO   -     ``32'h4445_4D01``
0x004          ``CTRL``            RW   0     [0] ``RUN``: test hypotheses on announced slots
0x008          ``IRQ_STATUS``      W1C  0     [3:0] ``SMP_OVERRUNS``, ``LATE_RELEASES``, ``STROBE_EARLY`` or ``STROBE_MISSING`` of carrier C counted, [7:4] detection, [11:8] drop
0x00C          ``IRQ_ENABLE``      RW   0     mask of ``IRQ_STATUS``
0x010          ``FIFO_LEVEL``      RO   0     [10:0] words written to the elastic FIFO and not yet taken, ``dec_data`` included
0x014          ``PERF_CYCLES``     RW   0     write N starts a window of N ``clk_demod`` cycles; reads the cycles left
0x018          ``PERF_COUNT``      RO   0     transforms of both banks since the window started (counted while it runs)
0x020 + 4C     ``DET_COUNT``       RO   0     [15:0] detections of carrier C
0x030 + 4C     ``DROP_COUNT``      RO   0     [15:0] dropped decovers of carrier C
0x040 + 4N     ``THRESH``          RW   0     [27:0] detection threshold for ``LEN`` = N (N = 0 to 4)
0x060 + 4C     ``ENERGY``          RO   0     [27:0] final energy of the last hypothesis of carrier C that completed
0x070 + 4C     ``HYP_COUNT``       RO   0     [15:0] hypotheses of carrier C that completed (compared)
0x200 + 4I     ``HYP``             RW   0     entry I (0 to 63): [5:0] MAC index, [10:8] ``LEN`` (0 to 4), [31] enable
0x800 + 0x100C ``CAR``             -    -     carrier C partition registers, word R at 0x800 + 0x100C + 4R
============== =================== ==== ===== ======================================================================

A ``HYP`` entry with ``LEN`` above 4 is never tested. ``RUN`` is read when a carrier takes a slot, and a slot taken
while it is clear is released without tests.

Partition ports
---------------

================================= === =================================================================
Port                              Dir Function
================================= === =================================================================
``clk_demod``                     in  clock
``rst_n``                         in  the top's synchronized demod reset
``smp_valid``, ``smp_data[31:0]`` in  sample stream
``slot_start``                    in  slot start from the top, width as ``slot_strobe``
``cfg_req``                       in  register access request, one cycle
``cfg_we``                        in  write
``cfg_addr[7:0]``                 in  register word address
``cfg_wdata[31:0]``               in  write data
``cfg_ack``                       out one-cycle acknowledge, exactly two cycles after ``cfg_req``
``cfg_rdata[31:0]``               out read data, valid with ``cfg_ack``
``sb_rd_en``                      in  slot-buffer read
``sb_rd_addr[9:0]``               in  [9] SRAM, [8:0] word
``sb_rd_data[63:0]``              out read word, in the second cycle after the read is presented
``sb_slot_ready``                 out one-cycle pulse: a slot is complete
``sb_release``                    in  one-cycle pulse: the top gives back the earliest announced SRAM
``stat_event``                    out one-cycle pulse whenever ``SMP_OVERRUNS``, ``LATE_RELEASES``, ``STROBE_EARLY`` or ``STROBE_MISSING`` counts
``scan_en``, ``test_mode``        in  test
``scan_in[1:0]``                  in  scan chain inputs
``scan_out[1:0]``                 out scan chain outputs
================================= === =================================================================

Every partition port is registered inside the partition except ``clk_demod``, ``rst_n``, ``scan_en``, ``test_mode``
and the read path: ``sb_rd_en`` and ``sb_rd_addr`` drive the SRAM directly and ``sb_rd_data`` comes from the flops that
capture the SRAM outputs. A read presented in cycle ``t`` (that is, sampled at edge ``t + 1``) returns its word after
edge ``t + 2``. ``sb_rd_data`` is 0 from reset until the first read returns and changes only when a read returns.

A ``cfg_req`` while a previous access is still in its two cycles is served as well, so the top may issue one access a
cycle. A write takes effect in the cycle of its ``cfg_ack``.

A release presented in cycle ``t`` frees the earliest announced SRAM among those owned in cycle ``t + 1``, which
include a slot whose ``sb_slot_ready`` pulse is in that cycle.

Partition registers
-------------------

Word addresses on ``cfg_addr``. At the top, byte address 0x800 + 0x100C + 4R.

=========== =================== ==== ======== =====================================================================
Word        Name                Type Reset    Function
=========== =================== ==== ======== =====================================================================
0x00        ``CTRL``            RW   0        [0] ``ENABLE``: write slots, [1] ``TRACK_EN``: early-late tracking
0x01        ``PN_INIT_I``       RW   0x0001   [14:0] I generator state loaded at a PN-period boundary
0x02        ``PN_INIT_Q``       RW   0x0001   [14:0] Q generator state loaded at a PN-period boundary
0x03        ``FILTER``          RW   0x0802   [2:0] ``CHAN_SHIFT``, [12:8] ``COMB_SHIFT``
0x04        ``EL_THRESH``       RW   0x01000  [19:0] tracking threshold
0x05        ``STATUS``          RO   0        [0] ``pn_locked``, [1] SRAM written next, [2] SRAM 0 owned by the top, [3] SRAM 1 owned
0x08        ``SMP_OVERRUNS``    RO   0        [15:0] lost samples
0x09        ``LATE_RELEASES``   RO   0        [15:0] releases later than the third word of a slot
0x0A        ``STROBE_EARLY``    RO   0        [15:0] early slot strobes
0x0B        ``STROBE_MISSING``  RO   0        [15:0] slots started without a strobe
0x0C        ``SLOTS_DONE``      RO   0        [15:0] slots announced
0x10 + K    ``FINGER``          RW   0x10000  finger K: [0] enable, [24:16] delay (1 to 506)
0x20 + 2K+A ``CHAN``            RO   0        finger K, antenna A: [15:0] ``h`` I, [31:16] ``h`` Q
=========== =================== ==== ======== =====================================================================

Counters wrap at 65,536. A ``FINGER`` write sets the enable and the delay and keeps the finger's ``h`` and loop. A
delay outside 1 to 506 is held to that range. A read returns the delay as the tracking loop has moved it. Registers of fingers at or above ``FINGERS`` read 0
and ignore writes. The reset of ``FINGER`` is delay 1, disabled.

Requests that meet
------------------

Where two requests meet on one register or resource in the same cycle, or one arrives while the other is in
progress, the outcome is as follows. The runs are described in the Acerola-DEMOD verification description, sections
Top bench runs and Partition bench runs. A case without a run is specified but not shown by any run yet.

============================================ ============================================================ ===========================
Top                                          Outcome                                                      Run
============================================ ============================================================ ===========================
W1C write to ``IRQ_STATUS`` in the cycle in  the bit is set, the event wins                               ``+test=irq_reset``
which an event of that bit is flagged
``PERF_CYCLES`` written while its window     the window restarts at the written value and ``PERF_COUNT``  ``+test=ahb_map``,
counts down                                  from 0                                                       ``+test=workload``
FIFO write and delivery in one cycle         both take place, ``FIFO_LEVEL`` stays the same, order is     ``+test=workload``,
                                             kept                                                         ``+test=stall``
write into an empty FIFO, or in the cycle    the word is counted in ``FIFO_LEVEL`` from the write until   ``+test=workload``,
in which its last word is taken              the decoder takes it, and follows in order                   ``+test=stall``
decoder stalled until the FIFO is nearly     decover credits stop as described in Decoder stream, and     ``+test=stall``
full                                         the open packet's status word still finds its place
FIFO full (1,024 words)                      no word is written until the decoder takes one, and the      none
                                             freed place is written no earlier than two cycles later
``RUN`` cleared while a slot is under test   the tests of that slot go on                                 ``+test=workload``
``HYP`` entry written while a slot is under  takes effect from the next entry that the scheduler chooses;  ``+test=workload`` (an
test                                         an entry already chosen keeps the values it was chosen       entry already compared)
                                             with, and an entry compared in the slot is not tested again
``THRESH`` written while a slot is under     applies from the next compare, to entries in flight as well  none
test
carrier's next slot announced before the     the packet is closed with an aborted status word, or not     ``+test=stall``
last vector of its packet is decovered       started; ``DROP_COUNT`` counts one
carrier's next slot announced in the cycle   the packet completes                                         none
in which its last vector is decovered
============================================ ============================================================ ===========================

============================================ ============================================================ ===========================
Partition                                    Outcome                                                      Run
============================================ ============================================================ ===========================
release taken in the cycle in which a slot   both take effect: the earliest announced SRAM is freed and   ``+case=basic``,
is announced (``sb_release`` two cycles      the new slot's SRAM is owned                                 ``+case=limits``,
before the ``sb_slot_ready`` pulse)                                                                       ``+case=pn_period``,
                                                                                                          ``+case=basic ...
                                                                                                          workload``
release with no SRAM owned                   ignored                                                      ``+test=reset``
release still missing when the third word    ``LATE_RELEASES`` counts one and writing goes on into the    ``+case=late``
of a slot is due into its SRAM               owned SRAM, held words first
read of the SRAM that is being written       the read returns an unspecified word and the write is not    every ``+case`` run
                                             disturbed                                                    but the workload run
``FINGER`` write in the cycle of a tracking  the written delay is kept                                    ``+test=reset``
step of that finger
``FINGER`` write earlier in the pass in      the step moves the written delay by one                      ``+test=reset``
which the finger steps
register written during a pass               takes effect from the next pass; ``ENABLE`` decides at       ``+case=enable``,
                                             chip 0 whether a slot is written                             ``+case=shifts``
read in the cycle after a write of the same  returns the written value                                    ``+test=reset``
register
sample arriving while the previous one       the waiting sample is lost and ``SMP_OVERRUNS`` counts one   ``+test=overrun``
still waits
error counters counting in one cycle         one ``stat_event`` pulse                                     none
counter counting in the cycle in which       the counter is cleared                                       ``+test=reset``
``rst_n`` asserts
============================================ ============================================================ ===========================

Resets
------

================================= =============================================================================== ============================
Event                             Outcome                                                                         Run
================================= =============================================================================== ============================
``rst_demod_n`` alone             demod domain and partitions reset, FIFO emptied, ``dec_valid`` low; the AHB     ``+test=stall``,
                                  slave answers ERROR until the demod reset has been released and seen in         ``+test=ahb_reset``,
                                  ``clk_fab``; interrupt status is kept and no event is flagged                   ``+test=irq_reset``,
                                                                                                                  ``+test=demod_reset_short``
``rst_fab_n`` alone               fabric domain reset (``IRQ_STATUS``, ``IRQ_ENABLE``, ``ahb_irq`` low,           ``+test=workload``,
                                  ``ahb_hreadyout`` high); demod processing goes on; events in the reset and      ``+test=ahb_reset``,
                                  in the three ``clk_fab`` cycles after the release are not flagged               ``+test=irq_reset``
both                              full reset                                                                      every top run
``rst_n`` of a partition          every partition register and output at its reset value                          ``+test=reset``
================================= =============================================================================== ============================
