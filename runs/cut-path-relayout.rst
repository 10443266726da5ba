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

Partition p21 and top t23
=========================

The build area of p20 and of every earlier run was gone, so both levels were laid out again from an empty build area
on the RTL of 9407fb3. p21 is ``make NUM_CORES=8 partition-final`` at d43fb88. It repeats p20 exactly up to global
routing (placement +0.2 ps, 61,378 cells, no overflow, 448,951 um), which is expected at a fixed thread count.
Detailed routing on 8 threads, beside the top, took 1 h 49 min with 27,466, 7,230, 6,232, 691, 155, 35, 14, 14 and 0
violations.

The top's early views are written from p21's global route. That database now carries the core keep-outs, which the
views' own global route met as an overflow in the west column (GRT-0116), so the views take them off first
(391a65a). t23 is ``make NUM_CORES=7 top-route`` on those views. It reads setup -90.3 ps at SS in the flow's timing
at global route, on ``scan_in`` inputs into the partitions, and hold +5.7 ps. Detailed routing took 1 h 06 min on 7
threads with 12,783, 2,878, 2,393, 121, 8, 7, 1 and 0 violations.

.. list-table:: p21 and t23 after routing and their ECOs (own timing, SS setup and FF hold)
   :header-rows: 1

   * - Step
     - p21 setup (ps)
     - p21 hold (ps)
     - t23 setup (ps)
     - t23 hold (ps)
   * - Routed
     - -82.0
     - +3.6
     - -58.2
     - -10.5
   * - In-place ECO
     - +19.4 (1,563 swaps)
     - +8.2
     - -23.1 (1,084 swaps)
     - -10.5
   * - Patch (top only)
     - -
     - -
     - -19.8 (3 resized)
     - +6.0 (75 hold buffers)

The flow times the ``scan_in`` inputs against the functional clock, so that the shift paths get hold repair, and
the top's worst setup after its patch is ``scan_in[44]`` into ``u_port7/scan_in[2]`` through 345 ps of repeated
wire from the die edge. Sign-off times those inputs only at the 10 ns shift clock (a false setup path in functional
mode), so this miss is the flow's own.

Sign-off's slack, electrical and routing groups pass on p21's in-place ECO alone (setup +19.7 ps, hold +8.2 ps), so
the partition's patch step, whose held routes left corner-spacing misses in p18, now runs only when asked
(``PORT_PATCH = 1``, f49bced), and the ECO variant is a copy of the in-place result. Its whole sign-off run
(``signoff run signoff/cnm_port.toml -j 4 --record`` at f49bced, 58 min beside the top's routing) says::

    PASS  slack        36 of 36 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 3028 s
    PASS  mutants      2 of 2 items passed, 3480 s
    SIGNOFF PASS cnm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +19.7 ps at SS, hold +8.2 ps at FF, IR drop 0.36% (2.5 mV), 13.0 mW on the bench workload, 27 of 30 and
19 of 20 mutants caught, and 99.6% of lines and 99.5% of branches covered. The three survivors are those of the CI run at
02875e9: the newer-word flag of a cut queue entry not restarted when a cut is stored, slot 3's flag in a read of
bank 0, and ``write_vc_low`` stuck at 1, which ``make equiv-mutants`` proves equivalent.

The partition's B0 rounds on p21-eco (``make b0-partition``) swapped 1,464 cells in round 1 (2.38% of 61,389, SLVT
2.31%) and nothing in round 2, for setup +10.8 ps at SS and hold +8.2 ps at FF at 1,176.5 ps in their own timing.
Their whole sign-off run (``signoff run signoff/cnm_port_b0.toml -j 4 --record``, 65 min beside the top's routing
and the A0 run) says SIGNOFF PASS for ``cnm_port_b0`` with 29 checks, the frozen check against p21-eco among them
(no change of logic, pins, outline or clock tree), setup +10.8 ps at SS and hold +8.2 ps at FF at 1,176.5 ps, IR drop
0.38% (2.6 mV) and 13.3 mW on the bench workload at 1.1765 ns.

The top t23 took p21's final LEF (``make top-eco``): it blocks nothing beyond the early one, so no net was routed
again, and the early LEF check passes. After the in-place ECO and the patch, whose 319 nets routed among held wiring
to 0 violations, the whole-top route (``top-route-cleanup``, mode all) took 1 h 11 min on 7 threads with 9,637,
2,153, 1,723, 115, 9, 8, 8 and 0 violations. Its whole sign-off run (``signoff run signoff/cnm.toml -j 8 --record``,
started at 5b5069d) read::

    PASS  slack        30 of 30 items passed, 66 s
    FAIL  crossings    6 of 7 items passed, 75 s
            fail unlisted/func: 48 crossings with no [[crossing]] entry: scan_in[47] (asynchronous) to u_port7.scan_in[5] (clk).
    FAIL  routing      6 of 7 items passed, 735 s
            fail pending/*: nothing fails under the pending row cnm:routing: remove the row

with setup +15.1 ps at SS and hold +6.7 ps at FF, and drc (271 of 1,352 windows, 46 min), lvs, equivalence, rtl,
clocks, electrical, IR drop, power, gate-level simulation, the bench, coverage, mutants and the level check passing.
drc failed only as routing did, on its pending row, and the verdict was SIGNOFF FAIL on three groups. The run's
figures are in ``runs/signoff.csv``. The scan inputs' setup exception of the
functional mode, added at 4973c2a after the last sign-off run of a top, makes them asynchronous to the crossing
check, and at the top they reach the partition views' scan pins directly. ``signoff/cnm.toml`` and
``signoff/cnm_b0.toml`` now list them as static in functional mode, and ``--only crossings`` on t23-eco then passes
(8 of 8). The routing and drc rows of ``signoff/pending`` are gone, since neither has a miss. No whole run has read
t23-eco with the entry yet.

The flow timed the same scan inputs against the functional clock, and the patch could not take ``scan_in[44]`` into
``u_port7/scan_in[2]`` above -19.8 ps. The B0 round on t23-eco at 850 MHz then read -46.7 ps on that path, spent its
six flavour passes on the scan inputs, and left ``u_top_registers.u_sent_counter.value[31]`` at -0.95 ps. The flow
mode now takes the exception too. Round 1 again then swapped 88 cells (0.41%) and reads -1.0 ps at SS on one endpoint
and hold +8.7 ps at FF in its own timing. It has had no sign-off run.
