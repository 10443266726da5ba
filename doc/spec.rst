====================================================
Congestion notification manager: specification
====================================================

The congestion notification manager (CNM) watches the shared buffer of one router tile, tells the other tiles of the
switch which destination groups are congested here, and paces the packet heads that this tile injects toward groups
that other tiles report as congested. A tile has eight ports, so the block is eight identical port partitions
(``cnm_port``, instances ``u_port0`` to ``u_port7``) placed in two rows on either side of a horizontal spine of shared
logic (the top, ``cnm``). The switch carries eight tiles, so the die carries eight of these blocks.

Data flows in two loops. Each port counts the flits that enter and leave the shared buffer, and when a destination
group crosses its threshold the port raises a request. The top grants one request per cycle, suppresses repeats of a
group for a programmable interval, and sends a 64-bit notification to the tile crossbar. In the other direction,
notifications that arrive from other tiles are routed to the port they name, which cuts the rate window of that group
and traffic class. Each packet head that the port wants to inject is looked up in the window table and is admitted with
a probability proportional to the window. Windows grow back by a programmable step per tick.

The block's requirements set its function, timing and floorplan, and the memory error detection and correction follows
the EDAC of *High-Reliability 8051 Design and Implementation and Reliability Evaluation*. Ports, register maps, formats
and the outcome of every conflict are given in the interface specification. This document gives the operation, the
pipelines and the physical plan.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells at first synthesis
   * - partition
     - ``cnm_port``
     - ``u_port0`` to ``u_port7`` in ``cnm``
     - 54,229 and two ``fakeram7_256x32``
   * - top
     - ``cnm``
     - one
     - about 12,050 of its own

The partition is hardened once and placed eight times. It is instantiated with no parameter override, and its sizing
constant ``CNM_GROUP_COUNTERS`` lives in the shared define file, so that both levels read the same value.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - A0 period
     - B0 period
     - Domain
   * - core
     - ``clk``
     - 1.2195 ns (820 MHz)
     - 1.1765 ns (850 MHz)
     - everything but the register-port interface
   * - register port
     - ``reg_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

There are two modes. In ``func`` both clocks run at their own periods. In ``shift`` the input ``scan_en`` is 1 and both
clocks run at 10 ns. Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. Setup is signed off at SS
(0.63 V, 100 C) and hold at FF (0.77 V, 0 C) and at SS, with 5% early and late derates on cells and nets and 10% on the
SRAM instances, whose Liberty view is typical only. Every figure that rests on that view is an estimate.

Every flop is clocked on the rising edge. Resets are synchronous and active low, because no ASAP7 scan flop has an
asynchronous reset, and datapath registers whose contents are qualified by a valid bit have no reset.

Partition
=========

All partition logic runs on ``clk``. Every input is registered at the partition boundary except ``req_grant``, which
is part of the one-cycle grant loop, ``rst_n``, which is registered as the partition's own reset stage, and the
suppression broadcasts, which the copy of the suppressed bits decodes straight into its flops. Every output leaves
from a flop. In the pipeline tables below, edge 1 is the first rising edge at which the input is sampled.

Occupancy tracker
-----------------

Enqueue and dequeue events are valid-only and cannot be refused. An event carries a VC, a destination group and a flit
count of 0 to 15. Occupancy is kept as eight 16-bit VC counters and ``CNM_GROUP_COUNTERS`` 12-bit group counters
(48, chosen after the first synthesis as given under Measured sizes). Group g uses counter g mod ``CNM_GROUP_COUNTERS``, computed in the input stage, so
groups beyond the count share counters. An enqueue and a dequeue that hit one counter in the same cycle are applied
together as a net change. A counter saturates at 0 and at full scale (65,535 for a VC, 4,095 for a group). Each
saturation sets the sticky bit of its kind in the partition's STATUS register and counts once in COUNTER_ERRORS, so
up to four counters can count in one cycle. Both follow the clamp by three cycles.

Each group counter also stores the group and the VC of its latest enqueue. They name the group, the VC and the traffic
class of a notification. The class of a VC is its upper two bits (VC 0 and 1 are class 0, VC 6 and 7 are class 3).
Counter i only ever holds groups i, i + 48 and i + 96, so the group is stored as a two-bit code, 1 + group div 48, with
0 for a counter that has taken no enqueue since reset. Such a counter names group 0 and VC 0.

.. list-table:: Tracker pipeline
   :header-rows: 1

   * - Edge
     - Register written
   * - 1
     - event input registers, with the counter index
   * - 2
     - VC and group counters, congested flags, latest group and VC

Detector
--------

Every counter is compared against a pair of programmable thresholds, one pair for the VC counters and one for the group
counters. A counter becomes congested when it reaches the high threshold and stays congested until it falls below the
low threshold:

.. code-block:: text

   congested_next = (count_next >= high) ? 1 : (count_next < low) ? 0 : congested

The flag is computed from the counter's next value, so it is registered in the same edge as the count. A write of a
threshold makes every counter compare again at the edge after the write, with or without an event.

Each group counter has a notified bit, and beside it the code of the group that set it. When the presented request
is granted (``req_grant`` high, whether the top sends or drops it), the bit of the counter that the request names is
set one edge after the grant edge, from a registered copy of the grant, because ``req_grant`` loads only the request
flops (see Grant-loop budget), and the code of the request's group is stored with it. The bit is cleared at the edge
after the counter leaves congestion, and at the end of the cycle after ``expire_valid`` names the group that set it,
whatever the counter's latest group is by then. An expiry of another group of the same counter leaves the bit alone,
so a lasting congestion on a shared counter is reported again after every suppression interval, with the counter's
latest group. A counter i that has taken no enqueue since reset requests group 0 but stores the code of group i, so
the expiry of group i clears its bit.

The hottest counter is the congested, not yet notified group counter with the largest count, ties going to the lowest
counter index. It is found by a two-stage maximum tree. The first stage keeps the best three counters of each slice of
eight (six slices at 48 counters). The second stage writes the request flop ``req_pending`` and ``req_info``. While
a request waits for its grant, ``req_info`` follows the current hottest counter, and the grant takes the one presented
in its cycle.

A grant must not leave a bubble. At the grant edge itself the request flop loads the best remaining candidate with the
granted counter excluded, so a port that holds several congested groups presents a new one in the cycle after each
grant, sent or dropped. Until the notified bit has reached the first stage, the second stage must skip the counter
granted in the previous cycle, and at the grant edge also the one presented now. It therefore runs twice, once
without the counter granted last cycle and once without that counter and the presented one, and ``req_grant`` selects
between the two results. Three candidates per slice leave one after both exclusions. In the cycle after the grant,
while the notified bit is not yet set, the first stage takes the counter of the registered grant as notified, so the
stage that it loads at the next edge no longer holds it.

An expiry of the granted request's group cancels the delayed set when the partition applies it at the grant edge or at
the edge after it, so that a grant and an expiry together leave the bit clear. With the grant in cycle c, these are the
expiries whose ``expire_valid`` is high in cycle c - 1 or in cycle c itself. An expiry whose ``expire_valid`` is high
in cycle c + 1 clears the bit at the edge after the set, and one in cycle c - 2 or earlier comes before the grant and
leaves the bit set.

.. list-table:: Grant of a counter in cycle c and expiry of the granted group
   :header-rows: 1

   * - ``expire_valid`` names the group in cycle
     - Expiry applied at the end of cycle
     - Notified bit after the end of cycle c + 2
   * - c - 2 or earlier
     - c - 1 or earlier
     - set
   * - c - 1
     - c (the grant edge)
     - clear, the set is cancelled
   * - c
     - c + 1 (the edge of the set)
     - clear, the set is cancelled
   * - c + 1
     - c + 2
     - clear, cleared after the set

``req_info`` carries the stored group, the class and VC of the latest enqueue on the chosen counter, the counter value,
a severity and the level of that VC. Severity bit 0 is set when the count is at or above the group high threshold (it
is clear in the hysteresis band), and bit 1 when the VC of the latest enqueue is congested. The VC level is bits
[15:10] of that VC's counter. The group, class, VC, count and severity bit 0 are the values that the first maximum
stage registered, one edge before the request flop, and bit 0 compares the count with GROUP_HIGH as it stood at the
counter edge. The VC level and severity bit 1 are read from the VC counter and its flag in the cycle that ends with
the request edge.

.. list-table:: Detector pipeline, continuing the tracker's
   :header-rows: 1

   * - Edge
     - Register written
   * - 3
     - first maximum stage (best three of each slice)
   * - 4
     - ``req_pending``, ``req_info`` and ``req_suppressed``
   * - grant edge
     - the request flops reloaded without the granted counter, and the registered grant
   * - grant edge + 1
     - notified bit of the granted counter, unless an expiry cancels it

Suppressed bit of the request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps a copy of the 128 suppressed bits of the top's suppression table, and sends the bit of its
request's group beside ``req_info``. The top broadcasts the group of each sent notification on ``sent_valid`` and
``sent_group`` in the cycle after its grant, as it broadcasts expiries on ``expire_valid`` and ``expire_group``. At
every edge the copy sets the bit that ``sent_group`` names while ``sent_valid`` is high and clears the bit that
``expire_group`` names while ``expire_valid`` is high, straight from the pins, the set winning when both name one
group:

.. code-block:: text

   copy <= (copy & ~onehot(expire_valid, expire_group)) | onehot(sent_valid, sent_group)

Both broadcasts carry the events of the cycle before, so the copy during cycle k equals the table's bits during cycle
k - 1.

The flop ``req_suppressed`` is loaded at every edge that loads the request flop, with the copy's bit of the group that
the loaded choice carries. The two choices of the second stage, one for a grant and one for none, each look up their
own bit ahead of ``req_grant``, which selects between them as it does for the request. During cycle c,
``req_suppressed`` is therefore the table's bit of the presented group as it stood after the edge that ended cycle
c - 3. The top makes up the two cycles (see Arbiter and suppression table). The bit has no meaning while
``req_pending`` is low.

Window engine
-------------

The window engine keeps a rate window and a timestamp for each of 128 groups and four traffic classes (512 entries) in
two ``fakeram7_256x32`` banks. Entry e = {group, class} lies in bank class[0] at address {group, class[1]}. A stored
word holds 26 data bits (window in [25:14], 12 bits, and timestamp in [13:0]) and 6 check bits in [31:26].

Each partition keeps its own 14-bit tick counter, which advances once every prescale + 1 cycles (RESTORE_CONFIG). The
prescaler counts from the edge at which the core leaves reset, not from the end of initialization, so the tick first
reaches 1 at edge max(prescale, 1) + 5 of the reset table (edge 260 at the reset prescale). The age of a word is
(now - timestamp) mod 2^14 ticks.

A 512-bit map marks the entries whose window is below 4,095. An unmarked entry reads as window 4,095 whatever its
stored word, so restoring an entry to full needs neither a read nor a write. Every cut is written, also one whose
result is 4,095, and counts in UPDATE_WRITES.

Window arithmetic
~~~~~~~~~~~~~~~~~

With step = max(RESTORE_CONFIG.step, 1), shift = max(CUT_CONFIG.shift, 1) and floor = CUT_CONFIG.floor:

.. code-block:: text

   restored(w, age) = min(4095, w + step * age)
   cut(w)           = w                                  if w < floor
                      max(floor, w - (w >> shift))       otherwise

The restore is a catch-up. It adds one step for every whole tick that has passed since the word's timestamp, so a
restore done late gives the same window as one done on time, and no write is needed for it. A cut is applied at its
arrival tick t, the tick current in the cycle after its acceptance on ``cut_*``, when it is written into the cut queue.
The queue and the cut table carry that tick with the cut, so the result does not depend on how long the cut waits in
the table for its read and write. For a stored word (w, ts) the new word is (cut(restored(w, t - ts)), t), the age
t - ts being taken modulo 2^14 and an age of 4,096 ticks or more restoring to 4,095.

Only a word written after the cut can be stamped later than t. The engine therefore marks a cut whose entry is written
by register, or scrubbed, in a cycle after the cut's acceptance, while the cut waits in the cut queue or in the table
for its read. When such a cut meets the written word live (the entry is marked, or the cut takes the word by forwarding
in the write's bank cycle) and the word's timestamp is later than t by 1 to 8,192 ticks modulo 2^14, the new word is
(cut(w), ts), with no restore, and a lookup that folds in the cut answers from cut(w) restored from ts. Every other cut
takes the general rule, whatever the timestamps. A word that an earlier cut wrote carries that cut's arrival tick, up
to 16,383 ticks before a later cut's (see Ageing), and the later cut restores it to 4,095 before cutting. A cut
therefore never raises the window that the entry shows and never stores a timestamp older than the word's. The entry becomes marked when the new window is below 4,095, and so does any entry written with such a
window. A cut to an unmarked entry uses w = 4,095 and needs no read. Register values are read when a computation is
made, so a change of step or shift applies to every later computation, including ages that began before the change.
Shift, floor and step are registered once inside the engine, so a change reaches the arithmetic one cycle after the
register write.

Worked example (design review case S4): step 100 and shift 1. An entry reads 2,000 at tick 100, when a
cut arrives, and the bank stays busy until tick 110. The cut gives 1,000 at tick 100, which is restored to 2,000 at tick
110. Restoring first and cutting at the late read would give (2,000 + 1,000) / 2 = 1,500, so the result would depend on
bank idle time.

Ageing
~~~~~~

A second 512-bit map, ``old``, bounds the age of every marked entry, so the 14-bit age never wraps. At each quarter
boundary of the tick (the tick advances to a value whose bits [11:0] are 0), every entry that is marked and old is
unmarked, and then ``old`` takes the value of the map. AGED_EVENTS counts the boundaries at which at least one entry
was unmarked this way. A write of an entry (cut or register) clears its old bit, and so does the entry of a cut into
the cut table. A write, or a cut's entry into the table, in the cycle of a boundary does not keep an old marked entry
from being aged at that boundary (it counts in AGED_EVENTS). A write then sets the mark from its own window, and the
old bit is left clear.

An entry is therefore unmarked by ageing between 4,096 and 8,192 ticks after its last write. A cut's write stamps the
word with the cut's arrival tick, and a cut whose read is forced by age (see Cut table and bank use) is written a few
cycles after the second boundary after its arrival. Its entry is then unmarked at the fourth boundary after the
arrival, so a marked entry's word is at most 16,383 ticks old and its 14-bit age never wraps. Since step is at least 1, every word that ageing unmarks has restored
to 4,095, so ageing changes no window.

Worked example (design review case S1): step 1. Entry (group 5, class 0) is cut from 4,095 to 2,048 at tick 0, and
lookups of group 6, class 0 then keep bank 0 busy in every cycle. The window is 2,048 + 2,047 = 4,095 from tick 2,047.
The entry becomes old at tick 4,096 and is unmarked at tick 8,192, so a lookup at tick 16,389 reads 4,095. Without
ageing the 14-bit age at that tick would be 5 and the window 2,053.

Cut table and bank use
~~~~~~~~~~~~~~~~~~~~~~

Cuts arrive on ``cut_valid`` and ``cut_ready`` into a four-entry cut queue, which holds the entry and the arrival tick
of each cut. The queue is in order. Its head enters the cut table of its bank, which has eight entries, each with the entry
address, the arrival tick and, once known, the post-cut word. A cut accepted in cycle k reaches the head and enters the
table at the end of cycle k + 2 at the earliest. The head waits while its bank's table is full, for the two cycles in
which a write of its entry is decided and planned, and for one cycle when a register entry read is about to take the
bank, and the cuts behind it wait with it.

A cut whose entry already has a slot in the table is parked behind the entry's youngest slot. It takes the word that
the slot ahead of it writes, by forwarding in that write's bank cycle, and is then computed and written in turn, so
cuts to one entry are applied in order of arrival and one read serves them all. A cut that reaches the head in the
bank cycle of its entry's last write takes that word by forwarding as it enters. A write that carries an ECC_INJECT
error is not forwarded, and the cut behind it then reads the stored word, as a lookup would. Lookups do not see a
parked cut until the slot ahead of it has been written.

Because the tick is taken on arrival, a cut that waits behind another on the same entry, or behind a full table, gives
the same window as one applied at once (in the example of case S4, 2,000 at tick 110).

Each update takes exactly one bank cycle, its write. Its read uses a cycle in which the bank is idle, or the word that
a lookup of the same entry has just read. Two events force a read cycle while a slot of the bank still needs its read:
a full table in the bank while the cut at the head of the queue waits for that bank, and a slot that has waited across
two quarter boundaries (bits [13:12] of the tick less those of its arrival tick at 2 or more). Forced reads go to the
waiting slots in slot order, one bank cycle at a time. A forced read holds ``lookup_ready`` low for one cycle and
counts in FORCED_READS. A second cut to an entry whose first still waits for its read forces nothing, so a port whose
bank the lookups read in every cycle keeps its lookup rate. Every update write (cut, scrub, entry write by register) holds ``lookup_ready`` low for its
cycle, one signal for both banks, and counts in UPDATE_WRITES. At most one bank cycle of these kinds is taken per cycle
over both banks, in the order register entry access, scrub write, cut write, forced read. Bank cycles are decided two
cycles ahead, so that ``lookup_ready`` stays a flop.

With the bank otherwise idle, a notification accepted on ``notify_rx`` in cycle r with the receive buffer
and the cut queue empty holds ``lookup_ready`` low for its cut's write in cycle r + 6 when the entry is unmarked. When
it needs a read, the read takes the first idle cycle of its bank from cycle r + 5 on, and ``lookup_ready`` is low for
the write seven cycles after that read (r + 12 with the bank idle).

An entry write by register drops every cut to that entry still waiting in the table, parked or not, and its timestamp
is taken as given. A cut to that entry still in the queue then starts from the written word.

Writes to one entry are serialized. A lookup checks the cut table. A lookup of an entry with a cut waiting answers with
the cut applied at its arrival tick and restored to now, and a lookup that meets a cut's write in flight takes the
written value. A lookup therefore answers with every cut that has entered the table and is not parked, and with every restore that
is due.

Sweep
~~~~~

A pointer walks the entries, taking at most one every other cycle and skipping an entry whose bank is busy. While the
banks are idle the pointer moves every other cycle, so every entry is visited within 1,024 cycles. It reads
only marked entries with no cut waiting, computes the restored window, and unmarks the entry when it is 4,095 (RESTORES
counts these and nothing else). The sweep writes nothing, and it keeps the number of marked entries low, so that more
cuts find their entry unmarked and need no read. A bank that lookups read in every cycle is never swept, and ageing
then does that job.

SEC-DED code
~~~~~~~~~~~~

The stored 32-bit word is an extended Hamming (32,26) code, as in the EDAC of the reference above. Bits [25:0] hold the
data bits d0 to d25 and bits [31:26] the check bits c0 to c5.

Data bit dk takes the k-th Hamming position that is not a power of two, so d0 to d25 sit at positions 3, 5, 6, 7, 9,
10, 11, 12, 13, 14, 15, 17, 18, ..., 31 in order. Check bit ci (i = 0 to 4) sits at position 2^i and is the XOR of
every data bit whose position has bit i set. Check bit c5 is the overall parity, the XOR of d0 to d25 and c0 to c4, so
the whole 32-bit word has even parity. Each row of the H matrix is then a 32-bit mask over the stored word:

.. list-table::
   :header-rows: 1

   * - Check bit
     - Stored bit
     - Hamming position
     - Data mask over [25:0]
     - Syndrome mask over [31:0]
   * - c0
     - 26
     - 1
     - 0x2AAAD5B
     - 0x06AAAD5B
   * - c1
     - 27
     - 2
     - 0x333366D
     - 0x0B33366D
   * - c2
     - 28
     - 4
     - 0x3C3C78E
     - 0x13C3C78E
   * - c3
     - 29
     - 8
     - 0x3FC07F0
     - 0x23FC07F0
   * - c4
     - 30
     - 16
     - 0x3FFF800
     - 0x43FFF800
   * - c5
     - 31
     - overall
     - 0x1A65CB7
     - 0xFFFFFFFF

Encoding sets ci to the parity of data AND its data mask. Decoding forms the syndrome s = {s4..s0}, si being the parity
of the word AND the syndrome mask of ci, and the overall parity p of all 32 bits:

.. list-table::
   :header-rows: 1

   * - p
     - s
     - Meaning
     - Action
   * - 0
     - 0
     - no error
     - data used as read
   * - 1
     - 0
     - c5 flipped
     - data used as read, counted as corrected
   * - 1
     - power of two 2^i
     - ci flipped
     - data used as read, counted as corrected
   * - 1
     - other value
     - the data bit at Hamming position s flipped
     - that bit inverted, counted as corrected
   * - 0
     - not 0
     - two bits flipped
     - uncorrectable

For example, data 0x0000001 (d0 alone, at position 3) is stored as 0x8C000001, with c0, c1 and c5 set. The
initialization word, data 0x3FFC000 (window 4,095, timestamp 0), happens to have all six check bits 0 and is stored as
0x03FFC000.

Reads are corrected before use. ECC_CORRECTED and ECC_UNCORRECTABLE count every corrected and every uncorrectable read,
whatever the reader (lookup, update, sweep or register), so a word read twice counts twice. An uncorrectable word is
treated as window 4,095, so its heads are admitted. The entry is unmarked and rewritten with its reset word (4,095, now)
by a scrub write, and the sticky uncorrectable bit in STATUS is set. One scrub waits at a time, and an uncorrectable
word found meanwhile is scrubbed at a later read of it. A corrected word is not rewritten.

ECC_INJECT holds a 32-bit mask. The next write to either bank, other than the initialization writes, stores its
codeword XOR the mask, and the register then clears itself. After applying a mask the engine ignores the register
until it has seen it at 0, so that the mask is applied once although the clear comes a cycle later. A new mask
written while the old one is consumed is therefore not applied. The testbench uses the register to reach the decoder
through the ports.

Initialization
~~~~~~~~~~~~~~

After reset the engine writes the word (4,095, tick 0) at all 256 addresses of both banks in the first 256 cycles
with its reset high, with ``lookup_ready`` and ``cut_ready`` low, and clears the map and the old map. STATUS.init_done
rises at the edge of the last write, and both readies one cycle later. Register access to entries also waits for
init_done. ``lookup_ready`` and ``cut_ready`` fall at the first edge at which the engine sees its reset. Events are counted from the first cycle after reset, because the tracker
and the detector do not use the SRAMs.

Lookup pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register written
   * - 1
     - lookup input register (head accepted when ``lookup_valid`` and ``lookup_ready`` are high)
   * - 2
     - bank read (the SRAM registers the word), with the tick, map bit and cut-table match of this cycle
   * - 3
     - corrected word
   * - 4
     - age of the word, and restore from a pending cut's tick to now
   * - 5
     - restored window, and the sample less the restore after a pending cut
   * - 6
     - admit compare, ``lookup_resp_valid`` and ``lookup_admit``

The answer appears six cycles after acceptance, in order of acceptance, within the limit of 7. The plan gave 5 cycles,
and the design has separate stages for correction, age and restore. A pending cut is folded into the compare: the
sample less the restore that follows the cut is compared with the cut window, so no second restore is needed. A lookup
uses the state of the cycle in which it reads its bank, the cycle before edge 2, so a cut is in its answer only if it
entered the table before that cycle.

Injection gate
--------------

The gate takes a 12-bit sample of a 16-bit LFSR for each accepted lookup and admits the head when the sample is at most
the window, so window 4,095 always admits and a cut window admits a proportional share. The LFSR has the polynomial
x^16 + x^14 + x^13 + x^11 + 1 in Fibonacci form, shifting right, and is set to 0xACE1 by reset:

.. code-block:: text

   sample   = lfsr[11:0]
   feedback = lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5]
   lfsr     = {feedback, lfsr[15:1]}

The sample is taken before the LFSR advances, and the LFSR advances once for each accepted lookup. The first lookup
after reset therefore uses sample 0xCE1 and the second 0x670.

Partition registers
-------------------

A register block on the configuration bus holds the thresholds, the cut and restore settings, the error-injection mask,
the entry access registers, status, and the event counters (lookups, admits, update writes, forced reads, cuts,
restores, ageing events, ECC corrections and failures, counter errors, grants). The map and the access rules are in the
interface specification. An entry access by register takes one bank cycle with ``lookup_ready`` low, and an entry write
counts as an update write.

Top
===

Arbiter and suppression table
-----------------------------

The suppression table keeps, for each of the 128 groups, a suppressed bit, an expired bit and a 16-bit expiry time. In
every cycle each port's ``req_pending`` is qualified by the table's suppressed bit of the group on its ``req_info``, as
the bit stands in that cycle. A round-robin arbiter picks one unsuppressed request when CONTROL[0] is set and the
output buffer's registered occupancy is below 4, and returns ``req_grant`` in the same cycle. The pointer then moves
past the winner. It moves only when a notification is sent, and port 0 comes first after reset. A request whose group
is suppressed also gets ``req_grant`` in that cycle, which clears it without an output slot and counts in
NOTIFY_DROPPED one cycle later.

The arbiter does not select the bit out of the table, which would be a 128-to-1 select on the loop. It takes the
port's ``req_suppressed``, which is the table's bit of the same group two cycles late (see Suppressed bit of the
request), and corrects it with the sets and clears of those two cycles. The group sent in each cycle is registered at
its end and drives ``sent_valid`` and ``sent_group`` of all eight partitions. That register and the expiry broadcast
register hold the events of cycle c - 1 during cycle c, and one more register stage of each holds those of cycle
c - 2. Each port's group is compared with the four registered groups, and the first match in the order below decides:

.. list-table:: Qualification of a request for group g in cycle c
   :header-rows: 1

   * - Order
     - Condition
     - Request suppressed
   * - 1
     - g was sent in cycle c - 1 (``sent_valid`` and ``sent_group``)
     - yes
   * - 2
     - g was broadcast as expired in cycle c - 1 (``expire_valid`` and ``expire_group``)
     - no
   * - 3
     - g was sent in cycle c - 2
     - yes
   * - 4
     - g was broadcast as expired in cycle c - 2
     - no
   * - 5
     - none of these
     - the port's ``req_suppressed``

The order follows the table's own rule: the later edge decides, and at one edge a set wins over a clear. The result
equals the table's bit of g during cycle c in every cycle, and the top testbench checks that equality for every pending
port. The loop at the top is then four 7-bit equality compares against registers and a few gates per port ahead of the
arbitration. A bit looked up at the top in the cycle before the grant cycle would belong to the group presented a cycle
earlier, because ``req_info`` may change at every edge while the request waits, so no lookup is moved ahead of the
grant cycle.

The winner's group becomes suppressed at the end of the grant cycle, with expiry = time + max(interval, 1) modulo 2^16.
A second port holding the same group is therefore seen as suppressed from the next cycle, and the group is sent once
per interval. When time equals a suppressed group's expiry, the group becomes expired but stays suppressed. One expired
group per cycle is chosen, the lowest-numbered expired group after the last one broadcast (starting at group 0 itself
after reset), and broadcast on ``expire_valid`` and ``expire_group`` (registered). Its suppressed and expired bits
clear at the edge that raises ``expire_valid``. A group granted at time T is thus broadcast at time T + interval + 2
when no other expired group waits, and is suppressed for interval + 1 cycles after its grant cycle. The expiry is
stamped one cycle ahead, so a new interval applies to grants from the second cycle after the register write.

The table takes each set one cycle late, from the registered ``sent_valid`` and ``sent_group``, so that neither the
decode to 128 groups nor the expiry words' clock-gate enables follow the arbitration in the grant cycle. It makes that
cycle up, so that every bit reads as above: the suppressed bit of a group is its register ORed with the late set, and in
the cycle before a group's expiry word is written, the group is compared with time through the registered stamp that
the word is about to take. Each port clears the notified bits that a group set when the group's expiry is broadcast
(see Detector), so a lasting congestion is reported again after every interval.

Worked example (design review case S3): interval 1,000, group 3 granted at time 0. Software writes 500, and group 9 is
granted at time 500. Both expire at time 1,000. Group 3 is broadcast first and group 9 one cycle later, and each stays
suppressed until its own broadcast.

The grant loop (request flops, the compares with the registered groups, arbitration, grant back to the request flops)
is the block's critical path by architecture. Its budget is given under the floorplan below.

Builder
-------

The grant writes the formatted notification straight into a four-entry output buffer, whose head drives
``notify_tx_valid`` and ``notify_tx_data``. Because the arbiter grants only while the registered occupancy leaves room
for the grant in flight, no notification is lost when ``notify_tx_ready`` falls. The notification leaves on
``notify_tx`` in the cycle after its grant when the buffer is empty. The sequence number is assigned at the grant,
advances by one for each notification sent, and starts at 0 after reset. The timestamp field is the top's free-running
16-bit cycle counter in the grant cycle. NOTIFY_SENT counts transfers on ``notify_tx``, one cycle after the transfer:
the transfer's event comes from ``notify_tx_ready``, late in the cycle, and is registered before the counter's clock
gate. A clearing write in the cycle of a transfer therefore leaves that transfer counted, and one in the next cycle
clears it with the rest.

Receive router
--------------

Notifications from ``notify_rx_valid`` and ``notify_rx_data`` enter a two-entry buffer with a registered
``notify_rx_ready``. The head is routed by its target-port field to that partition's cut interface and popped when that
``cut_ready`` is high. A busy port stalls the link only when its cut queue is full. Since a second cut to an entry is
parked in the cut table rather than held at the head of the queue (see Cut table and bank use), that takes a full
table. For example, with a lookup on the bank in every cycle and a tick every cycle, two cuts to one marked entry and
six to other entries of the port, then one to another port, offered one a cycle, hold ``notify_rx_ready`` low for at
most 14 cycles in a row, and all nine are taken within 24 cycles of the first offer, with no forced read. The buffer keeps only the target
port and the cut fields of each notification. NOTIFY_RECEIVED counts accepted notifications one cycle after the
acceptance, for the same reason as NOTIFY_SENT (the event comes from ``notify_rx_valid``), and RX_LAST_LOW and
RX_LAST_HIGH keep the whole of the last one. ``notify_rx_ready`` is a flop ANDed with the top's reset, so it falls in
the first cycle of the core reset rather than one edge later.

Registers and register port
---------------------------

The register port is a four-phase request and acknowledge interface on ``reg_clk``. The register side registers the
inputs, and the request crosses to ``clk`` through a two-stage synchronizer, with address and data taken as qualified
data, stable while the request is high. The core side performs the access on a top register or on a partition's
configuration bus, then raises its acknowledge with the read data held. The acknowledge crosses back through a
synchronizer, and ``reg_rdata`` is captured from the held data when the synchronized acknowledge rises.

After a reset of the register domain, the register side forwards no request until it has seen, through a synchronizer,
that the core side is idle and has seen the request low. Without this rule, an access that the core took before the
reset would acknowledge the first access after it (design review case S5).

Words 0x000 to 0x0FF are top registers. Words 0x100 x (p + 1) to 0x100 x (p + 1) + 0xFF are port p's, and words 0x900
to 0x9FF write the same register in all eight ports. Reads of 0x900 to 0xFFF return 0 without an access on the
configuration bus. The top drives each partition's configuration bus and waits for every answer before the next
access. Each partition's answer (``cfg_rvalid`` and ``cfg_rdata``) passes one register stage in the spine before it
reaches the core side, so an access to a partition takes one cycle more than the partition's own answer. ``reg_ack`` is ANDed with the register domain's reset, and the core side's read-data register has no reset, so
read data that the register side is about to take stays stable through a core reset.

Resets and reset pipeline
-------------------------

``rst_n`` and ``reg_rst_n`` are asynchronous pins, each taken through a two-stage reset synchronizer in its own
domain. The core reset then passes through one register stage in the spine for each column of two partitions, and one
register stage inside each partition. The top's own core logic gets a spine stage and a top stage of its own, so that
every core register leaves reset at the same edge.

.. list-table:: Core reset, counted from the first edge that samples ``rst_n`` high
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - first synchronizer stage high
   * - 2
     - synchronizer output high
   * - 3
     - spine stages high
   * - 4
     - partition and top stages high: every core register leaves reset
   * - 5
     - first counted events registered (presented in the cycle after edge 4)
   * - 5 to 260
     - initialization writes, STATUS.init_done at edge 260
   * - 261
     - ``lookup_ready`` and ``cut_ready`` high

While a domain is in reset, no port backed by it accepts a transfer: ``lookup_ready``, ``cut_ready`` and
``notify_rx_ready`` are low in reset, ``lookup_ready`` and ``cut_ready`` also during initialization, and ``reg_ack`` is
low while the register domain is in reset. The minimum reset lengths and the effect of each reset alone are given in the interface specification.

Latency and throughput
======================

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - How it is met
   * - enqueue at the pin to ``notify_tx_valid``
     - 12 cycles
     - input register (edge 1), counter and flag (2), first maximum stage (3), request (4), grant in the first cycle
       that round robin allows, at most 7 cycles of wait with all eight ports requesting, and the output buffer
       written by the grant (5 + wait). That is 12 at full contention, for an enqueue that makes a group its port's
       hottest. A dropped grant adds no delay, because the request flop reloads at the grant edge.
   * - packet head accepted to admit or hold
     - 7 cycles
     - input register, bank read, correction, age, restore, compare into the output register: 6 cycles
   * - lookups
     - one per port per cycle outside update writes
     - update reads use idle bank cycles or a lookup's own read. Only update writes, and reads forced for the cut table,
       hold ``lookup_ready``.
   * - notifications
     - one per cycle for the tile
     - one grant per cycle, suppression checked in the grant cycle, a suppressed request cleared without a slot, and
       a new request presented in the cycle after each grant

The sustained workload run of the testbench prints four figures, which the top's limits hold as goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Definition
   * - ``notify_latency_cycles``
     - at most 12
     - largest delay from an enqueue to its notification over the run, including phases in which all eight ports
       request in the same cycle
   * - ``lookup_latency_cycles``
     - at most 7
     - largest delay from acceptance to answer
   * - ``lookup_rate_pct``
     - at least 100
     - accepted lookups x 100 over the cycles in which a lookup was offered less the update writes, with every port
       offering a lookup in every cycle. Update writes are read from UPDATE_WRITES and checked against the cuts,
       scrubs and entry writes of the testbench's own model. Forced reads are not subtracted. The run includes phases
       with a single traffic class per port.
   * - ``notify_rate_pct``
     - at least 100
     - notifications sent x 100 over the cycles of a phase in which every port holds requests for distinct groups and
       ``notify_tx_ready`` is high, with a suppression interval longer than the phase

Scan and clock gating
=====================

Every flop becomes a scan flop (``SDFHx1_ASAP7_75t_R``, which has only QN, so chains invert) in the project's own flow
scripts. Each partition has six chains of at most 1,000 flops, which pass straight through to top scan ports
(``scan_in[6p+5:6p]`` and ``scan_out[6p+5:6p]`` for port p). The plan had four chains, but the first synthesis gives
5,242 flops at 48 group counters, more than four chains of 1,000 hold, and six chains take about 875 flops each.
The top has four core-clock chains (bits 51 to 48) and one ``reg_clk`` chain (bit 52), 53 scan bits in all, and no
chain mixes clocks or ends on the first stage of a synchronizer.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``cnm_clock_gate``, with ``scan_en`` on the test enable, on
every register group with an enable: counter banks, detector stages, the partition's copy of the suppressed bits,
the window pipeline, register blocks and the suppression table. A gated group with a synchronous reset has its gate enabled during reset.

Floorplan
=========

The die is a 2:1 rectangle. Ports 0 to 3 sit in the north row from west to east, ports 4 to 7 in the south row, with
the spine between the rows. Port pins of the partitions face the die edge (ports 0 to 3 north, 4 to 7 south), the
notification links leave on the east edge, centred on the spine, and the register port and scan pins on the west edge.

.. list-table:: Partition orientation
   :header-rows: 1

   * - Instances
     - Orientation
   * - ``u_port0``, ``u_port1``
     - R0
   * - ``u_port2``, ``u_port3``
     - MY
   * - ``u_port4``, ``u_port5``
     - MX
   * - ``u_port6``, ``u_port7``
     - R180

The outer pins then face the die edge and the grant-loop corner of every copy faces the die's north-south centre line.
The spine holds the top's cells, with the arbiter at the centre, the register block at the west end, the builder and
receive router at the east end, and the suppression table between the arbiter and the builder.

Partition outline
-----------------

The outline is derived from the first synthesis with ``CNM_GROUP_COUNTERS`` at 48. The floorplan script repeated the
derivation on every netlist until RTL freeze, and now holds the core fixed (see RTL freeze). Utilization is the cell
area over the area left for cells, which is the outline less the SRAMs and their halos. The script counts the cells that placement starts
with: the ABC buffer trees, which the flow removes before placement, are left out, and every flop is counted at the
area of its scan twin ``SDFHx1``. OpenROAD's own report counts the SRAMs as cells and reads higher, as the last row
shows. The figures of the CI run follow.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - cell area
     - 48,986 cells with 5,242 flops, buffer trees removed, flops at scan-flop area
     - 6,497.5 um²
   * - SRAM area
     - 2 x 8.36 x 42.0 um
     - 702.2 um²
   * - SRAMs with their pin-side halos
     - 2 x (8.36 + 5) x 42.0 um
     - 1,122.2 um²
   * - area for cells at 56%
     - 6,497.5 / 0.56
     - 11,603 um²
   * - core area
     - 11,603 + 1,122
     - 12,725 um²
   * - core width
     - (12,725 x 8 / 7)^0.5 = 120.6 um at the 8:7 aspect of the plan, rounded up to the 0.432 um grid
     - 120.96 um
   * - core height
     - 12,725 / 120.6 = 105.5 um, rounded up to pairs of 0.27 um rows
     - 105.84 um
   * - partition outline
     - core with 0.432 um at each side and 0.54 um at top and bottom for the edge rails
     - 121.8 x 106.9 um (13,025 um²)
   * - utilization
     - 6,497.5 / (120.96 x 105.84 - 1,122.2)
     - 55.6%
   * - utilization with the SRAMs counted as cells
     - (6,497.5 + 702.2) / (120.96 x 105.84)
     - 56.2%

Inside the partition the data flows from the outer edge to the spine edge. The occupancy tracker and the detector fill
the east part (in R0) and end at the loop corner, the spine-side corner nearest the centre line. The window engine and
injection gate take the west part, about 35 um wide, next to their lookup pins. The two SRAMs stand back to back in that
part, flush with the outer edge, with their pin edges (M4, the left edge in R0) facing the logic on either side and a
5 um halo on each pin side for the hold buffers of the SRAM inputs. They take 2 x 8.36 + 2 x 5 = 26.7 um of the 35 um,
and 42 um of the 105.8 um height, which leaves 63.8 um between the SRAMs and the spine edge for the lookup pipeline.

Die and spine
-------------

Channels between partitions are 5 um (the limit is 10 um) and carry no cells, because rows that short get no taps.
A 4 um margin at the die edge holds the port buffers. The top flow rounds both up to the 0.432 um grid, to 5.184 um and
4.32 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - die width
     - 2 x 4.32 + 4 x 121.82 + 3 x 5.184
     - 511.5 um
   * - die height at 2:1
     - 511.5 / 2
     - 255.7 um
   * - die area
     - 511.5 x 255.7
     - 130,810 um²
   * - partition area
     - 8 x 121.82 x 106.92
     - 104,200 um²
   * - spine height
     - 255.7 - 2 x 4.32 - 2 x 106.92
     - 33.3 um
   * - spine area
     - (511.5 - 2 x 4.32) x 33.3
     - 16,730 um²
   * - top cell area
     - first top floorplan run
     - 2,121 um²
   * - spine utilization
     - 2,121 / 16,730
     - 13%

With a partition of width W and height H, the 2:1 die fixes the spine height at about 2 (W - H) + 3.5 um, so the
partition's aspect, not the top's cells, sets the spine. These figures come from the first synthesis, and the frozen
RTL gives the same outline (see RTL freeze), which is the one to lock as the die's goal.

Measured sizes
--------------

The first syntheses ran in the ORFS flow's synthesis with the ABC speed script. Their counts replace the estimates of
the size table.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Estimate
     - First synthesis
   * - ``CNM_GROUP_COUNTERS``
     - 64
     - 48
   * - partition cells
     - 24,000
     - 54,229 (62,073 at 64 counters)
   * - partition flops
     - 4,000
     - 5,242 (5,744 at 64 counters)
   * - partition cell area
     - 2,500 um²
     - 7,188 um² (about 8,200 um² at 64 counters)
   * - top cells of its own
     - 16,000
     - about 12,050, with 3,105 flops (3,018 on ``clk``, 87 on ``reg_clk``)
   * - suppression table cells
     - 7,000
     - about 6,560
   * - partition outline
     - 80.0 x 70.2 um
     - 121.8 x 106.9 um
   * - die
     - 343.0 x 171.5 um
     - 511.5 x 255.7 um

``CNM_GROUP_COUNTERS`` is 48. Every allowed value gives more than the estimated 24,000 partition cells, so 48, the
lowest, comes nearest. The partition has more than twice the estimated cells and nearly three times the estimated cell
area. Its 5,242 flops exceed the 4,000 that four chains of 1,000 hold, so the partition has six scan chains (Scan and
clock gating). An earlier top run, made before ``CNM_GROUP_COUNTERS`` was set, gave a die of 566.8 x 283.5 um.

Grant-loop budget
-----------------

The loop is one cycle: a port's request flops, across the spine to the arbiter, and back to the request flops,
crossing two partition boundaries. We share the period less the 35 ps setup uncertainty as follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Share of (period - 35 ps)
     - A0 (1,184.5 ps)
     - B0 (1,141.5 ps)
   * - partition, clock to ``req_pending``, ``req_info`` and ``req_suppressed`` at its pins
     - 15%
     - 177.7 ps
     - 171.2 ps
   * - top, wire to the arbiter, group compares, arbitration, wire back
     - 55%
     - 651.5 ps
     - 627.8 ps
   * - partition, ``req_grant`` to the request flops
     - 20%
     - 236.9 ps
     - 228.3 ps
   * - derates and skew
     - 10%
     - 118.5 ps
     - 114.2 ps

The partition's port budgets follow from the shares. ``req_pending``, ``req_info`` and ``req_suppressed`` have an
output delay of 85% of (period - 35 ps), 1,006.8 ps at A0 and 970.3 ps at B0, and ``req_grant`` an input delay of 80%
of it, 947.6 ps and 913.2 ps. The analysis subtracts the 35 ps uncertainty again, which leaves the partition exactly
its 15% and 20% shares. ``sent_valid`` and ``sent_group`` are registered at the top and used through the copy one edge
later, so they take 50% of the period like the other spine pins. The minimum input delay of ``req_grant`` stays 0
until flat timing at FF shows its shortest arrival.

Inside the partition ``req_grant`` selects only the next value of the request flops: ``req_pending``, the request
fields, ``req_suppressed`` and one registered grant, 42 flops in all. The notified bits are set from the registered
grant one edge later, and the suppressed bit of each choice is looked up ahead of the grant, so neither hangs on
``req_grant``. At the top the loop holds no table lookup. Each port's group goes through four 7-bit equality compares
against registers and a few gates of qualification into the round robin, whose priority masks come from the pointer
register ahead of the requests.

The request and grant flops are LVT. At SS an RVT ``SDFHx1`` driving about 11 fF has a clock-to-QN near 155 ps, which
with the 5% derate leaves less than 10 ps of the 171 ps share at B0 for the pin wire, against about 30 ps less for
LVT. The loop pins sit at the spine-side corner of the partition, and the orientations above turn that corner toward
the centre line in all eight placements. The longest one-way wire, from ``u_port0`` or ``u_port3`` to the arbiter, is
then about 130 um along the spine plus about 17 um across it with the outline of the first synthesis, against about
100 um with the outline of the estimate.

At placement, flat timing of the loop across both levels at SS (5% OCV, 35 ps uncertainty, scan flops and clock
gates) must meet the B0 period of 1,176.5 ps with no SLVT cell on it. The worst copy measured so far, ``u_port0`` at
the spine's west end in run lp-t8 (placement, ideal clocks), met it with 19.1 ps to spare. Its path takes these
shares of the 1,141.5 ps:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Measured, lp-t8
   * - partition, clock to ``req_info`` at its pin
     - 171.2 ps (15%)
     - 121.0 ps (10.6%)
   * - top, from the pin to the partition's ``req_grant`` input buffer
     - 627.8 ps (55%)
     - 825.7 ps (72.3%)
   * - partition, ``req_grant`` to the request flop, with its setup time
     - 228.3 ps (20%)
     - 175.7 ps (15.4%)
   * - left for derates, skew and margin
     - 114.2 ps (10%)
     - 19.1 ps (1.7%), the derates being inside the figures above

The top takes more than its share and the partition less, mostly as spine wire: the ``req_grant`` gate at the top
drives 25 fF of wire to ``u_port0`` and arrives at the partition's input buffer with 159 ps of slew.

Other critical paths, the threshold compares with the hottest-group select and the SRAM read through correction to the
window compare, are placed at 56% like the rest of the partition.

Power grid and IR drop
----------------------

The partition uses M1 to M5 and the top M1 to M7. The partition grid is M1 and M2 rails with M5 straps, which reach the
SRAMs' M4 supply pins, and its supply pins are the M5 straps. The top adds M6 straps over everything, joined to the
partitions' M5 pins, and M7 straps on which it is fed. The top is fed at points on its M7 straps where the die-level
grid above would land, not along whole straps.

Static IR drop is at most 3% per rail in all. Because the drops of the two levels add, we give 1.0% to the partition
and 2.0% to the top, each SRAM taken at 1.8 mW (3.6 mW a partition, 28.8 mW for the block).

Clock tree
----------

The top's clock enters at the north centre, runs down the centre channel to the spine, and branches east and west to
the eight partition clock pins (at the middle of each spine edge) and to the spine's flops, balanced against the
partitions' internal latency. Inside the partition the SRAM clock pins hang on the register tree, not on a separate
macro tree. SLVT cells are at most 28% of each level's cells.

RTL freeze
==========

The RTL is frozen at the commit that adds this section. The four-state reset check and the bench called for two last
changes before it, each in the partition. The register write strobes were built by a function that read signals
outside its arguments, which a four-state simulator never re-evaluates, so the thresholds loaded unknown data after
reset. A cut-table slot that an entry write killed in the same cycle as its read result arrived waited in the drop
state for a result that had already come, and the bank lost that slot until reset. Later RTL changes need a reason
from a report, a review or a failing test.

The frozen netlist gives the partition 49,112 cells with 5,298 flops before placement, and a cell area of 6,529 um²
with flops at scan-flop area. At the 56% utilization of the plan and its 8:7 aspect this is the same core as the first
synthesis, 120.96 x 105.84 um (utilization 55.9%), and the flow now holds that core fixed. The outline below is the
die outline to lock.

.. list-table:: Die outline at RTL freeze
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - partition
     - core with edge margins of 0.432 and 0.54 um
     - 121.824 x 106.920 um, 13,025 um²
   * - die
     - 2 x 4.32 + 4 x 121.824 + 3 x 5.184 wide, 2:1
     - 511.488 x 255.960 um, 130,920 um²
   * - eight partitions
     - 8 x 13,025
     - 104,203 um²
   * - spine
     - (511.488 - 2 x 4.32) x 33.48
     - 502.85 x 33.48 um, 16,835 um²

Change after freeze
-------------------

The grant loop was reworked after the freeze, because the reports showed it over its period at both levels (placed
top: 69% of the period in the top's share; routed partition: -43.3 ps on 58 endpoints of ``req_grant``; routed top:
-60.9 ps into ``u_port3/req_grant``), with A0 already spending SLVT cells on it and nothing left for B0. The rework is
described under Suppressed bit of the request, Arbiter and suppression table and Grant-loop budget, and review cases
G1 to G3 cover it. It adds the partition ports ``req_suppressed``, ``sent_valid`` and ``sent_group``. The partition's
synthesis statistics went from 54,428 to 53,819 cells and from 5,298 to 5,462 flops, and the fixed core holds it at 55.7% (run
p13), so the outline above stands.

The partitions' answers on the configuration bus were then given a register stage in the spine, because a read from
the east end did not reach the register port at the west end in one cycle: from ``u_port7``'s clock pin through its
clock-to-output of 435 ps and about 1,100 ps of spine wire and merge logic, the path missed by 49.5 ps at global
routing in t19 and by 160.0 ps in t20. The stage adds 264 flops to the top and one cycle to each partition access,
which the core side absorbs by waiting for every answer. No partition port changes.

Size estimate
=============

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - occupancy tracker (64 group and 8 VC counters)
     - 6,000
   * - detector (144 compares, 64-way maximum)
     - 9,000
   * - window engine and injection gate
     - 4,500
   * - partition registers and boundary flops
     - 4,500
   * - partition total
     - 24,000
   * - suppression table
     - 7,000
   * - registers, register port, configuration bus
     - 5,000
   * - arbiter, builder, receive router, reset and scan
     - 4,000
   * - top total
     - 16,000

The plan set ``CNM_GROUP_COUNTERS`` after the first synthesis, within 48 to 80, to come nearest 24,000 partition cells.
It is 48, as given under Measured sizes.
