==========================================================
The cut path's two mends, and the partition laid out again
==========================================================

Two of the rules of 9e24154 (``runs/rules-relayout.rst``) brought faults of their own, and 9407fb3 mends both
(specification, sections Window arithmetic, Ageing, Cut table and bank use and Receive router).

- A cut that met a live word whose age from the cut's arrival tick was 8,192 to 16,383 ticks took the word as written
  after it, cut it with no restore and kept the word's timestamp. Such ages arise without any register write: a cut
  whose read is forced by age writes its word, stamped with its arrival tick, some 8,192 ticks after that tick, and
  its entry stays marked until the second boundary after the write. A second cut 12,450 ticks after the first then
  stored (317, 338) instead of (2,048, 12,788), every lookup was admitted as if the window were full, and once the age
  wrapped most were held. The engine now marks a cut whose entry is written by register or scrubbed after its
  acceptance, and only such a cut takes the exception, when the written word is stamped 1 to 8,192 ticks after its
  tick. A marked entry's word can be 16,383 ticks old, not 8,192 as the Ageing section said.
- The read forced for the head of the cut queue waiting on its own entry's slot cost a lookup cycle whenever a second
  cut met the first still waiting for its read, and the lookup rate fell to 99 in a port whose bank the lookups read
  in every cycle. The second cut now enters the table parked behind the first, takes its written word by forwarding
  and is written after it, so one read serves both and nothing is forced for it. The receive link is not held either,
  since the head no longer waits on its entry.

The spine's RTL and every port are unchanged, so the top's netlist is the same and only the partition moves.

Bench and model
===============

The ``cuts`` run gains two cases, and three of its cases now expect no forced read. On the RTL before 9407fb3 they
fail with::

    second_cut_no_forced_read: port 1 accepts 122 of 125 lookups with 2 update writes and 1 forced read (99%)
    cut_on_old_word: every lookup admitted after the second cut; the entry reads window 334 at tick 448 for 2,048 at
    ticks 12,789 to 12,843, and 24 of 300 lookups are admitted 16,384 ticks after the first arrival
    FORCED_READS 1 in cut_meets_entry_write and receive_link_held

On 9407fb3 the run passes in 21,996 cycles: rate 100 (124 of 124, no forced read), 111 of 199 lookups held right after
the second cut, the entry at 2,048 at tick 12,818, and all 300 admitted 16,384 ticks after the first arrival. The
nine notifications of the receive link case are taken in 8 cycles with ``notify_rx_ready`` never low (18 and 10
before). The other eleven runs pass, and the workload still gives 12, 6, 100 and 100.

A first form of the mend applied the exception to every cut marked by a write, whatever the timestamps, so a cut
whose entry was written with an older timestamp than its arrival was cut with no restore. The ``ecc`` run's entry
write race caught it on ports 6 and 7 (window 2,250 at the written tick 1 for 2,250 at the cut's tick 58), and the
exception now also needs the later timestamp. The case ``cut_behind_head_meets_entry_write`` had relied on the head
waiting for eight forced reads behind a full table; with the second cut parked, the cut to the written entry entered
the table 6 cycles ahead of the write and was dropped, as the rule says, so the case now offers its cuts 9 cycles
after the write's request and takes 1 to 8 forced reads (5 here).

The reference model flags its waiting cuts in the same way and resolves the forced read of an aged cut before the
boundary's ageing, as the design writes it a few cycles after. Its three new tests fail on the model before and pass
after (70 of 70).

The bench is built at 48 group counters only (``rtl/cnm_defines.vh``). The window engine does not depend on that
number.

Partition p20
=============

p20 is ``make NUM_CORES=8 partition-final`` on 9407fb3's RTL from an empty build area. Global routing failed on 4
overflows, all from one net's pin in the first column of routing cells at the west edge (``_002094_`` at x 0 to 0.57 um,
capacity 0). The obstructions that keep the partition's wires inside the core, new in a0ef99b and made before global
routing, cover three quarters of that column, and global routing then counted no horizontal track in it. They are
now made after global routing (02875e9), and the stage routed with no overflow.

.. list-table:: p20 by stage (flow timing, SS setup and FF hold)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - Placement
     - +0.2
     - -8.5
   * - Clock tree
     - +2.6
     - +14.1
   * - Global route
     - no overflow
     - -

The worst placed path runs from the cut queue's read pointer through the head's compare with the table into a
slot's word, the logic that parking added.
