=====================================================
Congestion notification manager: interface
=====================================================

This document gives what is seen at the ports and registers of the congestion notification manager, the top ``cnm``
and its port partition ``cnm_port``, fully enough to verify the block from them. The operation behind the ports is in
the specification. A cycle is one period of ``clk`` unless ``reg_clk`` is named, and every signal is sampled on the
rising edge of its clock.

Transfers
=========

The lookup, cut and notification interfaces are valid and ready interfaces. A transfer takes place in every cycle in
which valid and ready are both high. The block holds ``notify_tx_valid`` and ``notify_tx_data`` stable until the
transfer. It does not require its own sources to hold valid, so a lookup or a received notification may be withdrawn
before it is accepted. The shared-buffer events are valid only and are never refused.

The register port is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` is high. The block raises ``reg_ack`` with
``reg_rdata`` valid and stable for a read. The master then drops ``reg_req``, and the block drops ``reg_ack``. The
master raises the next request only after ``reg_ack`` is low. ``reg_rdata`` after a write is not defined. Every access
is acknowledged, including those to unmapped words.

Ports of ``cnm``
================

In the names below p runs from 0 to 7. Budgets are input or output delays outside the block, as a share of the
clock's period. Minimum input and output delays are 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
is loaded with 4 fF. No path runs combinationally from an input to an output.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - ``clk``
     -
     - north, centre
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - north, centre
     - core reset, active low
   * - ``enq{p}_valid``
     - in
     - 1
     - ``clk``
     - 40%
     - port p's edge
     - enqueue event valid
   * - ``enq{p}_event``
     - in
     - 14
     - ``clk``
     - 40%
     - port p's edge
     - enqueue event (format below)
   * - ``deq{p}_valid``
     - in
     - 1
     - ``clk``
     - 40%
     - port p's edge
     - dequeue event valid
   * - ``deq{p}_event``
     - in
     - 14
     - ``clk``
     - 40%
     - port p's edge
     - dequeue event
   * - ``lookup{p}_valid``
     - in
     - 1
     - ``clk``
     - 45%
     - port p's edge
     - packet-head lookup valid
   * - ``lookup{p}_head``
     - in
     - 9
     - ``clk``
     - 45%
     - port p's edge
     - packet head (format below)
   * - ``lookup{p}_ready``
     - out
     - 1
     - ``clk``
     - 45%
     - port p's edge
     - lookup accepted when high with valid
   * - ``lookup{p}_resp_valid``
     - out
     - 1
     - ``clk``
     - 45%
     - port p's edge
     - answer valid, 6 cycles after acceptance
   * - ``lookup{p}_admit``
     - out
     - 1
     - ``clk``
     - 45%
     - port p's edge
     - 1 admit, 0 hold, valid with ``lookup{p}_resp_valid``
   * - ``notify_tx_valid``
     - out
     - 1
     - ``clk``
     - 55%
     - east, spine
     - outgoing notification valid
   * - ``notify_tx_data``
     - out
     - 64
     - ``clk``
     - 55%
     - east, spine
     - outgoing notification
   * - ``notify_tx_ready``
     - in
     - 1
     - ``clk``
     - 55%
     - east, spine
     - crossbar ready
   * - ``notify_rx_valid``
     - in
     - 1
     - ``clk``
     - 55%
     - east, spine
     - received notification valid
   * - ``notify_rx_data``
     - in
     - 64
     - ``clk``
     - 55%
     - east, spine
     - received notification
   * - ``notify_rx_ready``
     - out
     - 1
     - ``clk``
     - 55%
     - east, spine
     - receive buffer ready
   * - ``reg_clk``
     - in
     - 1
     - ``reg_clk``
     -
     - west, spine
     - register-port clock, 10 ns
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     -
     - west, spine
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 4 ns
     - west, spine
     - request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 4 ns
     - west, spine
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - 4 ns
     - west, spine
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 4 ns
     - west, spine
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 4 ns
     - west, spine
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 4 ns
     - west, spine
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - 40% of 10 ns in ``shift``
     - west
     - scan enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 53
     - both
     - 40% of 10 ns in ``shift``
     - west
     - chain inputs: [6p+5:6p] port p, [51:48] top core chains, [52] top ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 53
     - both
     - 40% of 10 ns in ``shift``
     - west
     - chain outputs, same order; 0 in the RTL before scan insertion

Ports of ``cnm_port``
=====================

The partition has the same lookup and event signals without the port number on its outer edge, and the spine
interface on its inner edge. Its budgets are the partition's own, shares of the ``clk`` period, except the grant
loop's, which are shares of the period less the 35 ps setup uncertainty (see the specification's Grant-loop budget).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - 50%
     - synchronous reset from the spine's reset stage, registered once inside
   * - ``enq_valid``, ``deq_valid``
     - in
     - 1 each
     - 45%
     - event valid
   * - ``enq_event``, ``deq_event``
     - in
     - 14 each
     - 45%
     - event
   * - ``lookup_valid``
     - in
     - 1
     - 50%
     - lookup valid
   * - ``lookup_head``
     - in
     - 9
     - 50%
     - packet head
   * - ``lookup_ready``
     - out
     - 1
     - 50%
     - from a flop
   * - ``lookup_resp_valid``, ``lookup_admit``
     - out
     - 1 each
     - 50%
     - from flops
   * - ``req_pending``
     - out
     - 1
     - 85% of (period - 35 ps): 1,006.8 ps at A0, 970.3 ps at B0
     - request flop
   * - ``req_info``
     - out
     - 32
     - 85% of (period - 35 ps)
     - request (format below), from flops
   * - ``req_suppressed``
     - out
     - 1
     - 85% of (period - 35 ps)
     - suppressed bit of the group on ``req_info`` as the partition's copy held it, from a flop loaded with the request
       (see Suppression broadcasts)
   * - ``req_grant``
     - in
     - 1
     - 80% of (period - 35 ps): 947.6 ps at A0, 913.2 ps at B0
     - same-cycle grant, used unregistered
   * - ``sent_valid``
     - in
     - 1
     - 50%
     - high in each cycle after one in which the top sent a notification
   * - ``sent_group``
     - in
     - 7
     - 50%
     - the group of that notification, valid with ``sent_valid``
   * - ``expire_valid``
     - in
     - 1
     - 50%
     - one-cycle pulse: a group's suppression has ended
   * - ``expire_group``
     - in
     - 7
     - 50%
     - the group, valid with ``expire_valid``
   * - ``cut_valid``
     - in
     - 1
     - 50%
     - cut valid
   * - ``cut_ready``
     - out
     - 1
     - 50%
     - from a flop
   * - ``cut_info``
     - in
     - 16
     - 50%
     - cut (format below)
   * - ``cfg_sel``, ``cfg_valid``, ``cfg_write``
     - in
     - 1 each
     - 50%
     - configuration bus access
   * - ``cfg_addr``
     - in
     - 8
     - 50%
     - local word address
   * - ``cfg_wdata``
     - in
     - 32
     - 50%
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - 50%
     - one-cycle pulse answering every access, read or write
   * - ``cfg_rdata``
     - out
     - 32
     - 50%
     - read data with ``cfg_rvalid``, 0 for a write
   * - ``scan_en``
     - in
     - 1
     - 40% of 10 ns in ``shift``
     - scan enable
   * - ``scan_in``
     - in
     - 6
     - 40% of 10 ns in ``shift``
     - chain inputs
   * - ``scan_out``
     - out
     - 6
     - 40% of 10 ns in ``shift``
     - chain outputs, 0 in the RTL before scan insertion

Formats
=======

Events and heads
----------------

.. list-table::
   :header-rows: 1

   * - Field
     - Event (``enq_event``, ``deq_event``)
     - Head (``lookup_head``)
   * - flit count, 0 to 15
     - [3:0]
     -
   * - destination group
     - [10:4]
     - [8:2]
   * - VC
     - [13:11]
     -
   * - traffic class
     -
     - [1:0]

The class of VC v is v[2:1], so VCs 0 and 1 are class 0, 2 and 3 class 1, 4 and 5 class 2, and 6 and 7 class 3. An
event with a flit count of 0 changes no counter but still names the latest enqueue.

Request
-------

.. list-table:: ``req_info``
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0]
     - group of the latest enqueue on the chosen counter
   * - [8:7]
     - class of the VC of that enqueue
   * - [10:9]
     - severity: bit 0 set when the count is at or above GROUP_HIGH, bit 1 set when the VC of that enqueue is congested
   * - [13:11]
     - VC of that enqueue
   * - [25:14]
     - counter value
   * - [31:26]
     - VC level, bits [15:10] of that VC's counter

``req_info`` is valid while ``req_pending`` is high. It may change from cycle to cycle while the request waits, and
the grant takes the value of its own cycle.

A group counter that has taken no enqueue since reset names group 0 and VC 0. It can only be congested with
GROUP_HIGH at 0, and the notified bit of such a counter i is cleared by the expiry of group i.

Notification
------------

The same format is used on ``notify_tx_data`` and ``notify_rx_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:61]
     - target port. The sender writes its own source port, and the crossbar may rewrite it. On receive it selects the
       partition that takes the cut.
   * - [60:58]
     - source tile, from TILE_ID
   * - [57:55]
     - source port, the granted partition's index
   * - [54:48]
     - group
   * - [47:46]
     - class
   * - [45:44]
     - severity
   * - [43:41]
     - VC
   * - [40:29]
     - counter value
   * - [28:23]
     - VC level
   * - [22:16]
     - sequence number, per tile, 0 for the first notification after reset and one more for each one sent
   * - [15:0]
     - timestamp, the top's free-running cycle counter in the grant cycle

Fields [54:23] are ``req_info`` [31:0] of the granted request in a different order.

Cut
---

.. list-table:: ``cut_info``, taken from a received notification
   :header-rows: 1

   * - Bits
     - Field
     - Source
   * - [6:0]
     - group
     - rx [54:48]
   * - [8:7]
     - class
     - rx [47:46]
   * - [10:9]
     - severity
     - rx [45:44]
   * - [15:11]
     - top five bits of the counter value
     - rx [40:36]

The partition cuts entry (group, class) and keeps the last accepted ``cut_info`` in LAST_CUT. Severity and count are
recorded only.

Configuration bus
-----------------

An access is one cycle with ``cfg_valid`` and ``cfg_sel`` high. The partition answers every access with exactly one
``cfg_rvalid`` pulse. For every register except ENTRY_COMMAND the pulse comes two cycles after the access, and a write
takes effect at the edge that raises it. A write of ENTRY_COMMAND is answered in the cycle after its bank cycle, which
waits for the end of SRAM initialization and for the bank cycles ahead of it, and a read command loads ENTRY_DATA at
the edge that raises ``cfg_rvalid``. The top issues the next access to a partition only after the answer, and for a
broadcast write it selects all eight partitions at once and waits for all eight answers.

Lookups
=======

A lookup accepted in cycle c (``lookup_valid`` and ``lookup_ready`` both high) is answered in cycle c + 6 with
``lookup_resp_valid`` high for one cycle, in order of acceptance. ``lookup_admit`` is 1 when the 12-bit sample of the
injection gate's LFSR is at most the window of entry (group, class). The LFSR, its seed and its sample are defined in
the specification. It advances once for each accepted lookup of that port, and the first lookup after reset uses sample
0xCE1, so a testbench that keeps its own copy can predict every answer.

The window is the one defined in the specification, as it stands in cycle c + 1, in which the lookup reads its bank.
The lookup takes the tick, the maps, the cut table and the stored word of that cycle. It restores the word to that
tick, applies every cut then in the cut table at the cut's arrival tick, and takes the written value of a cut's write
to the entry that is in flight. Of the lookups of an entry that is written by register, those accepted before the
write's ``lookup_ready`` low cycle answer with the old word and later ones with the written word.

A cut accepted on ``cut_*`` in cycle k enters its bank's cut table at the end of cycle k + 2 at the earliest. Lookups
accepted from cycle k + 2 on see it, and lookups accepted earlier do not, except for a cut parked behind another of
its entry (see Where requests meet). At the top, a notification accepted on ``notify_rx`` in cycle r, with the receive
buffer empty, is offered on ``cut_*`` in cycle r + 1. A cut enters the table later when cuts ahead of it wait in the
cut queue, when its bank's table is full, for two cycles while a write of its entry is decided and planned, or for one
cycle when a register entry read is about to take the bank. The queue is in order, so a cut that waits at its head
holds back every cut behind it. The arrival tick of a cut is the tick of the cycle after its acceptance on ``cut_*``,
however long it then waits.

``lookup_ready`` is low in reset and during SRAM initialization. After that it is low for exactly one cycle for each
bank cycle taken by an update write, a forced read or a register entry access, and high in every other cycle. At most
one such bank cycle is taken per cycle over both banks.

Notifications
=============

In each cycle the top sends at most one pending request whose group is not suppressed. It picks round robin, starting
from the port after the last one sent (port 0 after reset), while CONTROL[0] is 1 and fewer than four notifications
wait in the output buffer. The pointer moves only when a notification is sent. Every pending request whose group is
suppressed gets a dropped grant in the same cycle. Both kinds of grant are ``req_grant`` high in the grant cycle.
A sent notification appears on ``notify_tx_valid`` in the cycle after its grant when the output buffer is empty, and
notifications leave in the order of their grants. The sequence number is assigned at the grant, and the timestamp is
the top's time (STATUS) in the grant cycle.

A group sent in the cycle whose time is T is suppressed from the next cycle on. With interval I (SUPPRESS_INTERVAL, 0
read as 1) it expires at time T + I. When no other expired group waits, it is broadcast on ``expire_valid`` and
``expire_group`` in the cycle whose time is T + I + 2, and from that cycle it is no longer suppressed. The group is
therefore suppressed for I + 1 cycles after its grant cycle. Time and expiry are 16-bit values that wrap.

A grant of a port's request in cycle c, sent or dropped, sets the notified bit of the counter that the request names
at the end of cycle c + 1, unless ``expire_valid`` names the request's group in cycle c - 1 or c, in which case the
bit stays clear. The bit is set only if the counter is congested in cycle c + 1, and a counter that has left
congestion by then is presented again when it re-enters. The counter is not presented again from cycle c + 1 on while
the bit is set. GROUP_COUNT shows the bit from cycle c + 2.

A port clears the notified bit at the end of the cycle after ``expire_valid`` names the group that set it, even when
the counter's latest group has changed since, and the counter is then presented again with its latest group. An
expiry of another group of the same counter leaves the bit set. The bit is also cleared at the edge after the counter
leaves congestion, so for one cycle GROUP_COUNT can show a count below GROUP_LOW, congested 0 and notified 1.

Suppression broadcasts
----------------------

The top drives ``sent_valid``, ``sent_group``, ``expire_valid`` and ``expire_group`` of all eight partitions from one
register each. ``sent_valid`` is high in cycle t + 1 when a notification was sent in cycle t, with its group on
``sent_group``, and ``expire_valid`` is high in cycle t + 1 when the group on ``expire_group`` stopped being suppressed
at the end of cycle t. Each partition keeps a 128-bit copy of the suppressed bits, which is 0 after reset. At the end
of every cycle k the bit that ``expire_group`` names is cleared when ``expire_valid`` is high, and then the bit that
``sent_group`` names is set when ``sent_valid`` is high, so a set wins over a clear of the same group.

``req_suppressed`` in cycle c is the copy's bit, as it stands after the end of cycle c - 2, of the group on
``req_info`` in cycle c. It therefore reflects the broadcasts up to cycle c - 2, and it is defined only while
``req_pending`` is high. At the top, the arbiter completes it with the groups broadcast in cycles c - 1 and c, so the
request is qualified by the suppressed bit of its group exactly as SUPPRESSED reads in cycle c.

The receive buffer holds two notifications, and its head is offered to the partition named by bits [63:61]. A port
stalls the link only while its cut queue is full, and then only briefly, because reads are forced for the cut at the
head of its queue (see Where requests meet).

Top registers
=============

Register-port word addresses. Unmapped words, and bits outside the listed fields, read 0 and ignore writes. Reads of
0x900 to 0xFFF return 0 without an access to the partitions. RC marks a 32-bit event counter that wraps, whose read
returns its value and whose write of any value clears it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - TILE_ID
     - RW
     - 0
     - [2:0] source tile written into notifications
   * - 0x001
     - SUPPRESS_INTERVAL
     - RW
     - 1000
     - [15:0] suppression interval in cycles, 0 acting as 1 (see Notifications)
   * - 0x002
     - CONTROL
     - RW
     - 1
     - [0] notification enable. When 0 nothing is sent, and suppressed requests are still dropped.
   * - 0x003
     - STATUS
     - RO
     - 0
     - [15:0] the top's free-running cycle counter
   * - 0x010
     - NOTIFY_SENT
     - RC
     - 0
     - transfers on ``notify_tx``, added one cycle after the transfer
   * - 0x011
     - NOTIFY_DROPPED
     - RC
     - 0
     - dropped grants, added one cycle after the grant
   * - 0x012
     - NOTIFY_RECEIVED
     - RC
     - 0
     - notifications accepted on ``notify_rx``, added one cycle after the acceptance
   * - 0x013
     - EXPIRE_BROADCASTS
     - RC
     - 0
     - expiry broadcasts, counted at the end of the cycle in which ``expire_valid`` is high
   * - 0x020 to 0x023
     - SUPPRESSED[k]
     - RO
     - 0
     - bit j is the suppressed bit of group 32k + j
   * - 0x030
     - RX_LAST_LOW
     - RO
     - 0
     - [31:0] of the last accepted notification
   * - 0x031
     - RX_LAST_HIGH
     - RO
     - 0
     - [63:32] of the last accepted notification
   * - 0x100 (p + 1) + a
     - port p, register a
     -
     -
     - forwarded to partition p's register a (a = 0x00 to 0xFF)
   * - 0x900 + a
     - all ports, register a
     - WO
     -
     - written to register a in all eight partitions; reads return 0

Partition registers
===================

Local addresses on the configuration bus (``cfg_addr``). Unmapped words, and bits outside the listed fields, read 0
and ignore writes, and every access is answered.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - VC_HIGH
     - RW
     - 0x0800
     - [15:0] VC counter high threshold
   * - 0x01
     - VC_LOW
     - RW
     - 0x0600
     - [15:0] VC counter low threshold
   * - 0x02
     - GROUP_HIGH
     - RW
     - 0x200
     - [11:0] group counter high threshold
   * - 0x03
     - GROUP_LOW
     - RW
     - 0x180
     - [11:0] group counter low threshold
   * - 0x04
     - CUT_CONFIG
     - RW
     - 0x01000002
     - [3:0] shift, 0 acting as 1; [27:16] floor
   * - 0x05
     - RESTORE_CONFIG
     - RW
     - 0x00FF0010
     - [7:0] step per tick, 0 acting as 1; [31:16] prescale, one tick every prescale + 1 cycles. A write does not
       restart the count. The tick advances once the running count reaches the new prescale, at once when it is
       already there or past it.
   * - 0x06
     - ECC_INJECT
     - RW
     - 0
     - [31:0] codeword bits flipped on the next bank write that is not an initialization write; clears itself after
       that write
   * - 0x07
     - STATUS
     - RO, W1C
     - 0
     - [0] init_done (RO); [1] a VC counter saturated, [2] a group counter saturated, [3] an uncorrectable word was
       read (sticky, write 1 to clear)
   * - 0x08
     - ENTRY_ADDR
     - RW
     - 0
     - [8:0] entry {group, class}
   * - 0x09
     - ENTRY_DATA
     - RW
     - 0
     - written: [25:0] word for an entry write (window [25:14], timestamp [13:0]). After an entry read: [25:0]
       corrected stored word, or the stored data bits uncorrected when [27] is set, [26] entry marked below full,
       [27] word uncorrectable. A write of ENTRY_DATA stores [25:0], and [27:26] then read 0 until the next entry
       read.
   * - 0x0A
     - ENTRY_COMMAND
     - WO
     -
     - [0] = 1 writes ENTRY_DATA[25:0] to the entry, [0] = 0 reads the entry into ENTRY_DATA; answered after the bank
       cycle. Reads 0.
   * - 0x0B
     - TIMESTAMP
     - RO
     - 0
     - [13:0] current tick
   * - 0x0C
     - LAST_CUT
     - RO
     - 0
     - [15:0] last ``cut_info`` accepted
   * - 0x10
     - LOOKUPS
     - RC
     - 0
     - lookups accepted
   * - 0x11
     - ADMITS
     - RC
     - 0
     - lookups answered admit
   * - 0x12
     - UPDATE_WRITES
     - RC
     - 0
     - update write cycles: cut writes, scrub writes, entry writes by register
   * - 0x13
     - FORCED_READS
     - RC
     - 0
     - read cycles forced for the cut table (see Where requests meet)
   * - 0x14
     - CUTS
     - RC
     - 0
     - cuts accepted on ``cut_*``
   * - 0x15
     - RESTORES
     - RC
     - 0
     - entries unmarked by the sweep
   * - 0x16
     - ECC_CORRECTED
     - RC
     - 0
     - single-bit errors corrected, counted at every read of the word, lookup reads included
   * - 0x17
     - ECC_UNCORRECTABLE
     - RC
     - 0
     - double-bit errors detected, counted at every read of the word, lookup reads included
   * - 0x18
     - COUNTER_ERRORS
     - RC
     - 0
     - counters that clamped, up to four in one cycle
   * - 0x19
     - GRANTS
     - RC
     - 0
     - cycles with ``req_grant`` and ``req_pending`` both high, sent or dropped
   * - 0x1A
     - AGED_EVENTS
     - RC
     - 0
     - quarter boundaries at which ageing unmarked at least one entry
   * - 0x20 to 0x27
     - VC_COUNT[v]
     - RO
     - 0
     - [15:0] occupancy of VC v; [16] congested
   * - 0x40 to 0x8F
     - GROUP_COUNT[i]
     - RO
     - 0
     - for i below ``CNM_GROUP_COUNTERS`` (48, so up to 0x6F): [11:0] count, [18:12] group of the latest enqueue,
       [21:19] its VC, [24] congested, [25] notified; 0 otherwise

An entry write marks the entry when the written window is below 4,095 and unmarks it otherwise, and clears its old
bit. The written timestamp is taken as given. An entry read reports the word as stored, corrected, without the restore
to the current tick and without a cut still waiting in the cut table.

Event counters count one cycle after their event. STATUS bits 1 and 2 and COUNTER_ERRORS follow a clamp by three
cycles. A write of a threshold is compared against every counter at the next edge, whether or not an event arrives,
so a flag can change on the write alone. The shift and floor of CUT_CONFIG and the step of RESTORE_CONFIG reach the
window arithmetic one cycle after the write.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or resource, or says that the order is free.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - lookup and cut on one entry
     - The lookup sees every cut that is in the cut table in cycle c + 1 and not parked, applied at its arrival tick
       and restored to the lookup's tick, and takes the value of a cut's write to the entry in flight. A cut accepted on ``cut_*`` in
       cycle k is seen at the earliest by lookups accepted from cycle k + 2 (see Lookups).
   * - lookup and sweep or ageing on one entry
     - No effect on the answer. The sweep and ageing unmark only entries whose restored window is already 4,095.
   * - two cuts on one entry
     - Applied in order of acceptance, the second to the written result of the first. The second enters the cut table
       and is parked behind the first, which it leaves no room to overtake, and lookups see it once the first has
       been written. One read of the entry serves both, and the cuts behind them are not held back. Its arrival tick
       is still the tick after its acceptance, so the wait does not change the result.
   * - cut waiting in the cut table
     - Lookups of the entry see it. It is written after a read in an idle cycle of its bank, after a lookup of the
       same entry, or after a forced read. A read is forced when the bank's table is full while the cut at the head
       of the queue waits for that bank, or when a cut has waited across two quarter boundaries, that is when bits
       [13:12] of the tick less those of its arrival tick reach 2. Forced reads take the waiting cuts in slot order.
   * - bank cycles of several kinds in one cycle
     - One bank cycle is taken per cycle over both banks, in the order register entry access, scrub write, cut write,
       forced read. Each holds ``lookup_ready`` low for one cycle.
   * - cut on an entry whose word is uncorrectable
     - The word counts as window 4,095, so the cut result is cut(4,095) at the arrival tick.
   * - cut behind a write that carries an ECC_INJECT error
     - The cut does not take the written word. It reads the stored word, which is corrected, or counts as 4,095 when
       two bits were flipped.
   * - second uncorrectable word while a scrub waits
     - One scrub waits at a time. The second word is scrubbed when it is read again after the first scrub.
   * - two ports requesting one group in one cycle
     - Round robin grants one, which is sent. The other sees the group suppressed from the next cycle and gets a
       dropped grant, so the group is sent once per interval.
   * - request for a group whose expiry broadcast is pending
     - The group stays suppressed until its broadcast, so the request is dropped up to the cycle before
       ``expire_valid`` names the group and can be sent from that cycle on.
   * - two groups expiring in one cycle
     - Both stay suppressed. They are broadcast one per cycle, each time the lowest-numbered expired group after the
       last group broadcast, wrapping, starting at group 0 itself after reset.
   * - grant and expiry on one counter
     - When ``req_grant`` for a counter comes in the cycle in which ``expire_valid`` names the granted request's
       group, or in the cycle after it, the expiry wins and the notified bit is clear afterwards. When
       ``expire_valid`` names that group in the cycle after the grant, the bit is set at the end of that cycle and
       cleared at the end of the next. An expiry of another group of the counter does neither.
   * - grant while ``notify_tx_ready`` is low
     - No notification is sent while the output buffer's registered occupancy is 4. Suppressed requests are still
       dropped.
   * - register write and event increment on an RC counter in one cycle
     - The write wins, and the counter reads 0 afterwards. NOTIFY_DROPPED adds a drop one cycle after its grant, so a
       write in that next cycle loses the drop.
   * - W1C write and hardware set of a STATUS bit in one cycle
     - The set wins, and the bit stays 1.
   * - ECC_INJECT write while the previous mask is consumed
     - The new mask is not applied. Depending on the cycle it is cleared with the old one, or it stays in the register
       unused, because the window engine takes a new mask only after it has seen the register at 0. Software writes a
       new mask after ECC_INJECT reads 0.
   * - threshold write and counter update
     - The new thresholds apply from the next compare, made for every counter at the edge after the write. The
       congested flag keeps its state inside the new band.
   * - CUT_CONFIG or RESTORE_CONFIG write and waiting cuts
     - The values current when a window is computed are used, for ages that began before the write too.
   * - SUPPRESS_INTERVAL or TILE_ID write and grants
     - A new interval applies to grants from the second cycle after the write, and a new TILE_ID to grants after the
       write. Expiry times already set are kept.
   * - entry write by register and a cut on that entry
     - Every cut to the entry still waiting in the cut table, parked or not, is dropped, and the written word
       replaces its result. A cut that enters the table after the write, including one waiting in the cut queue, is applied to the written word.
       A cut of the entry at the head of the queue waits while the write's bank cycle is decided and planned, two
       cycles, and enters the table in the write's bank cycle with the written word when its bank's table has a free
       slot. A cut accepted before the write's bank cycle that then takes the written word live (by forwarding, or as
       the stored word of a marked entry) stamped 1 to 8,192 ticks (modulo 16,384) after its arrival tick is applied
       to that word's window with no restore, and the result keeps the word's timestamp. Any other cut restores the
       word it takes to its arrival tick, so software writes a timestamp no later than the current tick.
   * - entry read by register and a cut waiting on that entry
     - The read returns the stored word, which holds the cut only if the cut was written first. The order is free.
   * - broadcast write (0x900 + a) and per-port state
     - All eight partitions are written before the acknowledge.

Resets
======

No port accepts a transfer while the logic behind it is in reset. Counting edges of ``clk`` from the first that
samples ``rst_n`` low, the core logic is in reset from edge 4. ``notify_rx_ready`` falls right after edge 4, and
``lookup_ready`` and ``cut_ready`` fall at edge 5, the first edge at which the partition's logic sees its reset.
``notify_tx_valid``, ``lookup_resp_valid``, ``req_pending``, ``expire_valid``, ``sent_valid`` and ``cfg_rvalid``
are low from edge 5 until the reset ends. A transfer accepted up to edge 5 is lost with the rest of the core state.
``lookup_ready`` and ``cut_ready`` also stay low during SRAM initialization. ``reg_ack`` falls right after the second
``reg_clk`` edge that samples ``reg_rst_n`` low and stays low while the register domain is in reset.

Core reset alone
----------------

``rst_n`` low resets every core register, restarts SRAM initialization and loses every window. Transfers already
accepted and not yet answered are lost: lookups get no answer, cuts and received notifications are dropped, and the
notifications in the output buffer are lost, ``notify_tx_valid`` falling without a transfer. Counters, thresholds,
suppression and all other registers return to their reset values, including those written by an access that was
already acknowledged.

The register side is not reset. A register access that the core had not finished waits without an acknowledge until the
core is out of reset. The core then starts idle, and a request still high is performed anew, so the master receives
exactly one acknowledge for it. A read then returns the value of whichever access gave the acknowledge, the one before
the reset or the one after it. The core's read-data register has no reset, so a core reset never changes read data
that the register side is about to take.

Counting edges of ``clk`` from the first that samples ``rst_n`` high, the core leaves reset at edge 4, and events
presented in the cycle after edge 4 are the first counted. SRAM initialization writes at edges 5 to 260, and
STATUS.init_done rises at edge 260. ``lookup_ready`` and ``cut_ready`` are high from edge 261, so the first lookup or
cut is accepted in the cycle after that edge. Entry accesses wait for init_done.

Register reset alone
--------------------

``reg_rst_n`` low drops ``reg_ack`` and clears the register side's handshake. The core finishes any access it has
already taken, which may or may not have taken effect as seen by the master, and then waits for the request to fall.
After the reset the register side forwards no new request until it has seen that the core is idle and has seen the
request low. The first access after the reset is acknowledged normally, only later by the time the core needs to finish
the old access. No core state is reset.

Both resets together
--------------------

Both sides start idle. The register side forwards its first request once the synchronized idle indication of the core
has been seen, which is after the core's reset has ended. Entry accesses are answered after SRAM initialization.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 8 ``clk`` cycles and 3 ``reg_clk`` cycles (30 ns), whichever is longer
     - The pin may be missed at the first edge (1 cycle). The reset then passes four registers without a reset of
       their own, two synchronizer stages, the spine stage and the partition or top stage, which hold any value at
       power-up. Eight cycles fill that path with reset (4) and hold every core register in reset for at least one
       edge with the whole path asserted (1), including the clock-gated groups, whose gates open in reset. The other
       two cycles are margin. The register side may be finishing an access whose acknowledge the reset cleared. From
       the edge at which its synchronizer catches the acknowledge to the fall of its request takes up to two
       ``reg_clk`` cycles, and the core must not leave reset while that request can still be seen high, or it would
       perform the access again and could reload its read-data register as ``reg_rdata`` loads. The third cycle
       covers the missed ``clk`` edge and margin.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The pin may be missed at the first edge (1 cycle), the two-stage synchronizer must fill with reset (2), and
       every register-side register, including the synchronizers of the acknowledge and of the core's idle
       indication, must see one edge in reset (1). The 40 ns also exceed by far the three ``clk`` cycles the core
       needs to see the request fall.
