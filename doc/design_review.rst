=====================================================
Congestion notification manager: design review
=====================================================

The plan was reviewed twice before design work, each time by readers who had no part in it and worked concrete cases
through it. Findings R1 to R8 come from the first review and were fixed in the plan. Findings S1 to S6 come from the
second and are fixed in the design as the specification now states it. Finding A1 comes from the review of the one
architecture change made after the first synthesis, and findings G1 to G3 from the review of the grant-loop rework,
made before the rework was built. No requirement was eased. The last column names the testbench run (``+test=...``),
model test or flow run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All eight ports raise requests for eight groups in one cycle. With nine pipeline cycles and seven cycles of
       round-robin wait, the last notification leaves 16 cycles after its enqueue, and the latency was to be measured
       without contention.
     - high
     - The path outside the wait is five cycles: input register, counter with its flag from the next value, two
       maximum stages ending in the request, and the grant writing the output buffer. Suppression is checked in the
       grant cycle. The latency figure is the largest over a run with all-port phases.
     - ``+test=workload`` and ``+test=arbiter`` (all eight ports crossing in one cycle, the pointer at each position);
       ``notify_latency_cycles`` in ``+test=workload``
   * - R2
     - A port's hottest group is notified and then suppressed. The maximum tree keeps choosing it, the top keeps
       dropping it, and the port's second congested group waits for the whole interval. With all eight hottest
       groups suppressed the tile sends nothing.
     - high
     - A notified bit per group counter, set by any grant of its request and cleared when the counter leaves
       congestion or the group's expiry is broadcast. The tree chooses among congested counters not yet notified.
     - ``+test=arbiter`` (a second congested group at one port under a long interval, and a suppressed hottest group
       followed by the next); ``notify_rate_pct`` in ``+test=workload``
   * - R3
     - Ports 2 and 5 raise group 17 in one cycle. Both are looked up as not suppressed, so the second either sends 17
       again within the interval or wastes an output slot when dropped after its grant.
     - high
     - The suppressed bit of each request's group is selected in the grant cycle itself, and the winner's group is
       suppressed at the end of that cycle. A suppressed request is cleared by a grant that takes no slot.
     - ``+test=incast`` (eight ports on one group, then two and two), one notification per group per interval and
       NOTIFY_DROPPED checked
   * - R4
     - With one traffic class, bank 0 is read by a lookup in every cycle. The sweep must read to learn an entry's age,
       so it either takes a slot every 17 cycles (5.9% of lookups) or never restores a cut window, and a cut in that
       bank costs two lookup cycles. The lookup-rate figure read 100 in every case.
     - high
     - Each update takes one bank cycle, its write. Reads use idle cycles or a lookup's own read of the entry, cuts
       wait in an eight-entry table that lookups check, restores catch up on every elapsed tick, and a map of entries
       below full limits the sweep. Only a full or aged table forces a read, counted apart. ``lookup_rate_pct``
       subtracts update writes only.
     - ``+test=workload`` (phases with one class per port and with class 0 everywhere, UPDATE_WRITES and FORCED_READS
       read at the end, ``lookup_rate_pct``); ``+test=window`` (cuts served by lookups' reads with no forced read, full
       tables forcing reads)
   * - R5
     - ``notify_tx_ready`` falls with one entry in the output buffer. Two granted notifications already in the capture
       and suppression stages reach a full two-entry buffer and are lost, with their groups suppressed.
     - high
     - The grant writes a four-entry output buffer directly, and the arbiter grants only while the registered
       occupancy leaves room for the grant in flight.
     - ``+test=stalls`` (random stalls of 1 to 20 cycles, a burst of 128 groups whose counts fall with the counter
       index), every notification counted
   * - R6
     - ``rst_n`` rises for the core and the shared buffer together. The partitions drop events for the 256 cycles of
       SRAM initialization, so an early enqueue is never counted and its dequeue drives the counter to zero with the
       error bit set.
     - medium
     - Every core register leaves reset at the same edge, and events are counted from the first cycle after it,
       because the tracker and detector do not use the SRAMs. Only lookups, cuts and entry access wait.
     - ``+test=resets`` (enqueues in the first counted cycle and during initialization, then dequeued without a
       counter error)
   * - R7
     - The two SRAMs with 5 um halos need 26.7 um, more than the west third (26.7 um) of an 80 um partition.
     - low
     - The window engine takes a west part about 35 um wide.
     - floorplan check in CI
   * - R8
     - At SS an RVT scan flop's clock-to-QN and the output buffer take about 155 ps, which leaves almost nothing of the
       partition's 15% of the grant loop at 850 MHz.
     - low
     - The loop's request and grant flops are LVT.
     - placed timing of the loop at both periods
   * - S1
     - Step 1 per tick. Entry (5, class 0) is cut to 2,048 at tick 0, and lookups of group 6, class 0 keep bank 0 busy
       in every cycle, so the sweep never reads the entry. At tick 16,389 a lookup of group 5 computes a 14-bit age
       of 5 and uses window 2,053 instead of 4,095, holding about half the heads.
     - high
     - Fixed in the design. A second map marks entries as old at each quarter of the tick range, and a marked entry
       that is still old at the next quarter is unmarked without a read. Since the step is at least 1 it is full by
       then, and no marked entry's word is older than 16,383 ticks.
     - ``+test=wrap`` (one tick per cycle past the tick wrap, bank 0 kept busy so that ageing alone unmarks it); model
       test of the case
   * - S2
     - Group 5 holds 1,200 flits, all on VC 0 (class 0), and VC 6 (class 3) holds 2,000 flits of ten other groups.
       The request names class 3, the fullest VC's, so the receiving port cuts entry (5, 3), which has no traffic,
       and entry (5, 0) keeps admitting every head after every interval.
     - high
     - Fixed in the design. Each group counter stores the VC of its latest enqueue beside its group, and the request
       carries that VC and its class, class = VC[2:1].
     - ``+test=hysteresis`` (latest enqueue on VC 6 after others, VC and class checked in the notification); model test
       of the case
   * - S3
     - Interval 1,000 and group 3 notified at cycle 0. Software writes 500 and group 9 is notified at cycle 500. Both
       expire at cycle 1,000, only group 3 is broadcast, and group 9's notified bits stay set, so its lasting
       congestion is reported once.
     - medium
     - Fixed in the design. An expired group stays suppressed until its own broadcast, and expired groups are
       broadcast one per cycle in round-robin order.
     - ``+test=incast`` (two groups with different intervals expiring in one cycle, each broadcast); model test of the
       case
   * - S4
     - Step 100 per tick, shift 1. An entry reads 2,000 at tick 100, when a cut arrives, and the bank is busy until
       tick 110. Applied on arrival the window at tick 110 is 2,000; restored first and cut at the late read it is
       1,500. Several cuts to one entry would also need dependent computations inside one lookup.
     - medium
     - Fixed in the design. Each cut takes its arrival tick into the cut queue and carries it into the cut table,
       and is applied at that tick. A second cut of an entry is parked in the table behind the first, takes the
       first one's written word and is applied at its own arrival tick.
     - ``+test=window`` (successive cuts of one entry and two cuts waiting behind each other, against the bench's
       model); model test of the case
   * - S5
     - An entry read waits for SRAM initialization when ``reg_rst_n`` is pulsed for 40 ns. After the reset the master
       starts a write, and the core, which missed the fall of the request, finishes the read and acknowledges it. The
       write is taken as done and is lost.
     - medium
     - Fixed in the design. After a register-port reset the register side forwards no request until a synchronized
       indication shows the core idle with the request seen low. The minimum reset lengths are stated.
     - ``+test=resets`` (``reg_rst_n`` at its minimum length in each cycle of a transfer, a TILE_ID write cut by it
       and read back, an access in the first cycle after it)
   * - S6
     - All eight ports request. Port P presents a group that another port sent one cycle earlier, and a new hottest
       group reaches P's tree at the same time. The dropped grant clears P's request and the next one is raised two
       cycles later, after P's round-robin turn, so the notification leaves 13 cycles after its enqueue.
     - high
     - Fixed in the design. At the grant edge the request flop loads the best remaining candidate with the granted
       counter excluded, so no bubble follows a sent or dropped grant.
     - ``+test=arbiter`` (full contention with one port's hottest group suppressed: 32 notifications in consecutive
       cycles, one dropped grant); ``notify_latency_cycles`` in ``+test=workload``
   * - A1
     - The first synthesis gives 5,242 flops in the partition at 48 group counters (5,744 at 64). Four scan chains of
       at most 1,000 flops hold 4,000, so at least 1,242 flops would be left off scan or chains would exceed 1,000.
     - high
     - Six scan chains per partition, ``scan_in[5:0]`` and ``scan_out[5:0]``, passed straight through to top scan
       ports. The top has 53 scan bits: [6p+5:6p] for port p, [51:48] for its core-clock chains and [52] for its
       ``reg_clk`` chain.
     - floorplan check in CI, which traces six chains of at most 1,000 flops in the placed partition
   * - G1
     - A suppressed bit looked up at the top before the grant cycle belongs to the group presented a cycle earlier.
       Port 5 loses group 17 to port 2 and is dropped on 17, then presents group 40 and is dropped again on 17's bit,
       so 40 is marked notified and never reported while it stays congested. The other way round, a port whose
       hottest group changes to 20 carries the bit of its old group and sends 20 inside its interval. Holding a
       changed request for its own bit costs a cycle and makes the latency 13.
     - high
     - The partition works out the bit from the group that the request carries, out of its own copy of the
       suppression state, and sends it beside ``req_info`` from a flop. The top compares each request's group only
       with the groups sent in the last two cycles, which the copy has not seen yet.
     - ``+test=loop`` (ports 2 and 5 on one group, with port 5's second group presented at port 2's grant edge and
       after its own dropped grant, each sent in the cycle it is first presented and again after its interval; a
       group sent by port 3 and presented by port 6 one to four cycles later, loaded at port 6's own grant edge or as
       its new hottest group, dropped; two groups sent in consecutive cycles by ports 0 and 1, and again by ports 6
       and 7, and presented by every other port three to six cycles later, the first as its new hottest group and the
       second loaded at the edge of that dropped grant, both dropped by the port's own copy; a sweep in which each
       of the 128 groups is sent by one port and then presented by all eight ports at least ten cycles later, once as
       a new request and once loaded at the edge of a dropped grant, so that every port's own copy must drop every
       group through both of its lookups, with NOTIFY_DROPPED counting all 2,048 drops);
       ``notify_latency_cycles`` in ``+test=workload``; the assertion in the top's RTL that each pending request's
       qualified bit equals the table's bit, in every bench run
   * - G2
     - The copy also lags when a bit clears. Group 20 expires at edge 1,002, and port 5's next candidate 20 still
       reads suppressed and is dropped in cycle 1,003. Since the notified bit is set one edge after the expiry has
       cleared it, it stays set with no later expiry to clear it.
     - high
     - The top's compare also covers the groups expired in the last two cycles, a match counting as not suppressed
       unless the group was sent since. An expiry of the group at the grant edge or the edge after it cancels the
       delayed notified set, so that a grant and an expiry together leave the bit clear.
     - ``+test=loop`` (port 6 first presenting a group, as a new request or loaded at its own grant edge, from three
       cycles before the group's expiry broadcast to two cycles after it: from the broadcast on it is sent in that
       cycle, before it the request is dropped and the group is sent within 12 cycles of the broadcast, and
       NOTIFY_DROPPED counts exactly the drops that the rule for a grant and an expiry on one counter gives; a sweep
       in which every port sends each of the 128 groups once, in eight rounds, at least eight cycles after the group's
       previous expiry broadcast, so that every port's own copy must have cleared every group, with no drop counted)
   * - G3
     - The loop's partition budgets were shares of the period less uncertainty, but the partition's SDC took 85% and
       80% of the whole period, and the analysis then subtracted the 35 ps again. At B0 that leaves 141.5 ps for
       clock to ``req_info`` instead of 171 ps, about 10 ps for the pin wire and insertion after an LVT scan flop.
     - medium
     - ``req_pending``, ``req_info`` and ``req_suppressed`` leave the partition at 85% and ``req_grant`` arrives at
       80% of (period - 35 ps), which the partition's SDC states as an output delay of 0.85 and an input delay of
       0.80 of (period - 35 ps).
     - flat timing of the loop across both levels at placement at 850 MHz (``make loop-placed``, run lp-t8, +19.1 ps);
       the partition's placed timing at 820 MHz (run p13-place); the partition's routed timing and its timing at
       850 MHz alone have not run on the reworked loop yet
