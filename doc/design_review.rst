Acerola-DEMOD design review
===========================

The architecture plan was reviewed before design work by reading it against ordinary operation, limits and errors,
mode changes and its budgets. A second reading of the plan against the requirements added the cases R-1 to R-4. Each
row gives the failing case, its severity, the fix that the specification carries, and the test or run that shows it.
The result column holds what that test or run gave on the current design; "not run" means the test exists in the
plan of work but has no result yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
     - Result
   * - DR-1
     - The even and odd FIFO SRAMs still meet a write and a read on one SRAM at even occupancy and when a read frees a
       place at full. One access is lost.
     - high
     - The read is served and the write waits one cycle in a holding register.
     - top bench run ``stall`` (``dec_ready`` toggling at even occupancy and at full)
     - passes
   * - DR-2
     - Counted from the slot reader's issue, the first word of a vector needed 13 cycles to its energy.
     - high
     - The read path crosses the partition without extra registers and the bound counts from each word's issue to
       the first energy that includes it (10 cycles for the first word, 7 for the last).
     - RTL assertion on every read in every top run; placed timing of the read path
     - passes in every top run; the routed top meets setup at sign-off, +0.443 ns (run make-signoff-10)
   * - DR-3
     - Decover gives 8 to 16 words a cycle over four carriers against a FIFO that takes one.
     - medium
     - Decover vectors are issued against symbol-writer credits, spare bank cycles go to hypotheses, and a decover
       that cannot finish before its SRAM is needed again is dropped and counted.
     - top bench run ``stall``
     - passes; drops equal ``DROP_COUNT``
   * - DR-4
     - Choosing the next pair only after the compare leaves bank cycles empty, about 57% use with 64-chip covers.
     - medium
     - Reads are issued from a pending list without waiting, and a detection flushes that carrier's reads in flight.
     - ``FIGURE wht_per_kcycle`` of the top bench run ``workload`` (goal at least 1,000)
     - 1000 transforms per 1,000 cycles (goal met)
   * - DR-5
     - Trailing the newest sample by the full 512 entries reads overwritten and unwritten entries.
     - medium
     - Combining trails by 508 samples, delays are held to 1 to 506, and the engine waits for 512 samples and a
       PN-period boundary.
     - partition bench run ``limits``; RTL assertion on every tap read outside the overrun case; four-state
       simulation after reset
     - passes; four-state check passes at both levels
   * - DR-6
     - The write side swapped buffers on its own count, so reads in flight returned the other slot.
     - high
     - The top selects the buffer with ``sb_rd_addr[9]`` and releases it; the write side holds two words until then
       and counts a late release.
     - partition bench runs ``release`` and ``late``; top bench run ``stall`` (a slot announced while its carrier
       is still in decover)
     - passes at both levels
   * - DR-7
     - The AHB handshake did not survive a reset of one domain (stalled bus, replayed access, stale acknowledge).
     - high
     - Reset states are synchronized across, the slave answers ERROR while the demod domain is in reset, the
       handshake is four-phase on levels, and each side waits to see the other's level low after its own reset.
     - top bench run ``ahb_reset``
     - passes
   * - DR-8
     - Toggle synchronizers flag a false interrupt after a reset of one domain when the event count is odd.
     - medium
     - The fabric side copies toggles without flagging for two cycles after its reset and while the demod domain is
       in reset.
     - top bench run ``irq_reset``
     - passes
   * - DR-9
     - A top column as wide as the keep-out cannot hold the top at 54% beside the partitions, nor a 416.64 um SRAM
       with its halos.
     - high
     - The top column reaches 0.83 of the die width, with the AHB slave beside the keep-out, and is sized from the
       first synthesis.
     - floorplan check at placement and layout checks on the final layout of both levels
     - column sized from synthesis to 0.77 W; the layout checks pass on both final layouts, 14 of 14 in the
       partition and 18 of 18 at the top (run make-signoff-10)
   * - DR-10
     - Clock and reset pins on the west edge of the partition put 7.8 mm of clock path before the east-edge registers
       and fail hold at the boundary.
     - medium
     - Clock and reset pins are in the east pin zone, the partition's tree is budgeted at 3.0 ns and the top's tree
       gives each partition's clock pin a buffer chain towards the top's mean register arrival, which the top's ECO
       corrects to the offset that flat timing of the routed top finds.
     - flat timing after the first routed pass, with the partitions' mean clock arrival against the top's
     - passes: the partitions' registers lie within +0.048 ns (slow) and +0.028 ns (fast) of the top's mean, and
       flat timing of both final layouts passes in both modes (setup +0.161 ns, hold +0.031 ns; run
       make-signoff-10)
   * - DR-11
     - SRAM address and data hold is 0.85 to 0.96 ns at the slow corner, not the 0.35 ns of the fast corner.
     - medium
     - Each SRAM is clocked about 0.5 ns early and the remaining hold is fixed with buffers (about 650 a partition).
     - hold at both corners in the first routed pass; hold-buffer share
     - passes in the partition (run make-signoff-10): SRAMs clocked 0.32 to 0.65 ns ahead of the registers' mean at
       the slow corner, hold +0.053 ns at the fast corner, 1,123 hold buffers (4.20% of cell area); the top has
       2,440 hold buffers (4.42%)
   * - DR-12
     - Registering ``scan_en`` or ``test_mode`` at the partition boundary breaks the first shift cycle.
     - medium
     - Clock, reset, ``scan_en``, ``test_mode`` and the slot-read path are the only unregistered partition ports.
     - scan-shift simulation through every chain
     - passes on both final netlists (run make-signoff-10), all ten chains with 0 mismatches
   * - DR-13
     - A fabric reset named like the AHB ports would take the AHB port budget.
     - medium
     - The resets are ``rst_demod_n`` and ``rst_fab_n``.
     - ``signoff run --early`` at the top
     - passes: the early check at the top holds every port to its budget
   * - R-1
     - A partition saw only identical slot starts, so a PN generator restarted at every slot or run freely from the
       first one had the right phase in one slot of 16 at best, and a model written to the same rule would agree.
     - high
     - ``slot_strobe`` is two cycles wide at the slot that begins the 32,768-chip PN period; the width goes through
       ``slot_start`` and the PN generators load ``PN_INIT`` only there.
     - partition bench run ``pn_period`` (first PN-period strobe several slots after reset)
     - passes; a PN restarted at every strobe would give other slots in this case
   * - R-2
     - A decover dropped after its header left an unterminated packet, so the next packet's header was taken as data.
     - high
     - Every packet ends with a status word that carries ``dec_last``; the FIFO keeps its place; a drop writes it at
       once with the aborted bit.
     - top bench run ``stall``
     - passes
   * - R-3
     - With HRESETn through a synchronizer, a NONSEQ transfer in the first cycle after reset completed its address
       phase while the slave was still in reset and was lost.
     - high
     - ``rst_fab_n`` is released synchronously, as AHB-Lite requires, and resets the fabric domain directly;
       ``ahb_hreadyout`` is high in reset.
     - top bench run ``ahb_reset`` (transfer in the first cycle after reset, ``ahb_hready`` from the interconnect)
     - passes
   * - R-4
     - A fabric reset during a pending write cleared the held address and let HWDATA change while the request was
       still passing the synchronizer, so a wrong value could reach a wrong register.
     - high
     - Address, direction and write data are held in registers that reset does not clear and that load only at a new
       request; the demod side copies them when it first sees the request.
     - top bench run ``ahb_reset`` (write in flight at ``rst_fab_n``)
     - passes
