======================================================
Three rules of the RTL, and both levels laid out again
======================================================

Commit 9e24154 changes three rules of the partition's RTL (the specification's sections Detector, Window arithmetic
and Cut table and bank use):

- Each group counter keeps, with its notified bit, the code of the group that set it, and an expiry clears the bit
  when it names that group. Before, an expiry matched the counter's latest group, so an enqueue of another group of a
  shared counter during the suppression interval left a lasting congestion unreported until the counter left it.
- A cut that meets a live word stamped after its own arrival tick is applied to the word as it stands and keeps the
  word's timestamp. Before, the age came out negative and wrapped, so the written word counted as full and a cut
  raised the window (1000 to 2048).
- A read is forced when the head of the cut queue waits for a slot of its own entry that waits for its read. Before,
  with lookups on the bank in every cycle, the receive link stood still until the slot's read was forced at the second
  quarter boundary (7,759 cycles at a tick a cycle).

The spine's RTL and every port are unchanged, so the top's netlist is the same and only the partition moves.

Bench and CI
============

The run ``cuts`` (both levels) and two cases of ``hysteresis`` cover the three rules. On the RTL before 9e24154 they
fail with::

    BENCH FAIL port 3 counter 20 notified for group 20, then naming group 68: no notification in the 168 cycles after
    the grant of group 20 in cycle 1132, so its expiry left the counter notified
    BENCH FAIL the ninth notification was taken 7759 cycles after the first offer (bound 24), notify_rx_ready low for
    7751 cycles in a row (bound 14)

and the cut behind the entry write read 2048 at tick 454 for a write of 1000 at tick 464. On the new RTL the nine
notifications are taken in 18 cycles, with ``notify_rx_ready`` low for at most 10 in a row (seeds 1 to 8 and both
periods alike), and the cut gives 500 at the written tick.

CI on a clean clone of a1d070d passed in 35 minutes beside the two layout runs below. Both levels' benches pass (15 of
15 and 16 of 16), coverage is 100% of lines and branches (856 and 361 in the partition, 1,143 and 461 at the top), and
the mutant bars are met with 28 of 30 and 19 of 20 at each level. One partition survivor was new, bit 1 of the expiry
code stuck at 1 in one counter's notified-code compare, since only one counter had been seen renotified. The
``hysteresis`` run now holds all 48 counters of ports 0 and 7 congested over three intervals (acb9c09), and it fails on
copies with that mutant at counters 0, 23 and 47, and the partition's mutant check in the sign-off run of p18-eco
below catches it.

Partition p18
=============

p18 is ``make NUM_CORES=8 partition-final`` at 9e24154 from an empty build area, beside the top's layout and a CI run.

.. list-table:: p18 by stage (flow timing, SS setup and FF hold)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Time
   * - Placement
     - +0.9
     - -9.2
     - 10 min from synthesis
   * - Clock tree
     - -
     - -
     - 7 min
   * - Global route
     - -77.0
     - -
     - 8 min
   * - Detailed route
     - -111.0 (TNS -4,322.1)
     - -6.0
     - 2 h 53 min on 8 threads

Detailed routing read 25,902, 6,324, 6,137, 496, 104, 79, 28 and 26 violations in its first passes and reached 0 in
pass 32, after 16 passes on one short against VDD on M3 (net5416). p17s had reached 0 after 1 h 21 min on 10 threads
with little else running. The routed partition has 60,993 cells besides taps and fill (p17: 60,458).

The in-place ECO took setup from -111.0 to +19.1 ps in two rounds (1,482 cells faster) and left hold at -7.3 ps at FF
in its own session, on one endpoint: ``req_grant`` into ``request_low[28]`` of the request register, through the
input buffer, one inverter and the AOI ahead of the flop. The paths from ``req_grant`` to the other request flops sat
0.7 ps above the worst setup, so the hold repair, which kept setup above the 20 ps margin, could not slow the input
buffer. In one-corner sessions as sign-off loads them:

.. list-table:: Hold repair of p18's in-place ECO, one corner a session
   :header-rows: 1

   * - Hold repair
     - Hold at FF (ps)
     - Setup at SS (ps)
   * - One round, setup kept at the 20 ps margin
     - -5.3
     - +19.8
   * - Three rounds, setup kept at the margin
     - -2.6
     - +19.8
   * - Three rounds, setup down to 10 ps (the flow now)
     - -0.25
     - +9.2
   * - Four rounds, setup down to 5 ps
     - -0.55
     - +5.9

Every cell on that hold path is then in its slowest flavour but the input buffer, and the next step of that buffer
takes setup on the ``req_grant`` paths to -10.6 ps. Flavours of the capture flop do not help (-1.5 and -0.5 ps). The
last 0.25 ps needs a hold buffer on the branch of ``req_grant`` into that flop, which the in-place ECO does not add.

Sign-off of p18-eco (``signoff run signoff/cnm_port.toml -j 4 --record`` at 1cac8b3, beside the top's ECO) read::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 46 pins over; worst _055366_/B 0.3417 ns (at most 0.32), _055367_/A2 0.3415 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000252 ns (at least 0), req_grant to u_detector.u_request_register/request_low[28]$_DFF_P_/D; 1 of 11356 endpoints miss

The other 26 checks pass, drc (36 of 143 windows), routing, lvs, equivalence, IR drop, gate-level simulation, the
bench (15 of 15), coverage and mutants (29 of 30, 19 of 20, the notified-code mutant now caught) among them; the
verdict is SIGNOFF FAIL and its figures are in ``runs/signoff.csv`` (setup +9.2 ps, 12.8 mW). p17's ECO had left no pin over the slew
limit. The in-place ECO repairs neither slew nor a hold path whose cells are all in their slowest flavours, so p18
needs a patch step with new cells (a hold buffer on the ``req_grant`` branch into ``request_low[28]``, and repair of
the slow nets), whose routing the partition's flow does not have yet.

B0 of p18
---------

``make b0-partition`` on p18-eco: round 1 changed 1,098 cells and round 2 none, 1,105 of 60,995 since A0 (1.81%),
SLVT 1.67%; setup +11.1 ps at SS at 1,176.5 ps and hold -4.8 ps at FF in the rounds' own timing. The B0 views
followed, and a sign-off run of ``cnm_port_b0`` was started.

Top t22
=======

t22 is ``make NUM_CORES=6 top-global-route`` and ``NUM_CORES=7 top-final`` at 9e24154 on views of p18 written from
its global route (``TOP_LAYOUT_VIEWS``). At global routing it read -94.8 ps at SS on the register port's read data
into ``u_top_registers.u_read_data`` (t21: -56.3 ps), with no overflow and no hold miss in the fresh session. Detailed
routing took 1 h 20 min on 7 threads beside p18's, with 12,277, 2,836, 2,279, 82, 15, 7, 7 and 0 violations. The flow
read -93.7 ps setup after routing.

Taking p18's final LEF found no top net with wiring where the final LEF blocks beyond the early one, but the early LEF
check failed::

    early_lef_check: M5 shapes of the top in the newly blocked area of a copy at 507.192,144.72: 47, within (506.952,144.72;507.072,251.64), clear of 0.1 um of the partition's shapes
    early_lef_check: M5 shapes of the top in the newly blocked area of a copy at 507.192,111.24: 47, within (506.952,4.32;507.072,111.24), clear of 0.1 um of the partition's shapes
    early_lef_check: FAIL 94 shapes of the top lie where the final LEF blocks and the early one did not

These are special wiring of the top along the east edge of the two eastern partitions, where the final LEF blocks a
strip of M5 that the early one left open. The ECO was run past the check with ``EARLY_LEF_CHECK=true`` on the command
line, so that its steps could be judged; sign-off's drc and routing checks have not yet read those shapes.

The in-place ECO on p18's final views (820 swaps) left setup at -7.8 ps at SS on ``scan_in[20]`` into ``u_port3`` and
hold at -5.7 ps at FF. The patch (reroute mode, partition arcs derated early at 0.91) mended hold (+6.1 ps at FF) but
not that setup path, and wrote 266 nets for routing with the others held. That route took two tries (the first named
held nets, which the second routed too) and ended with 295 nets routed again and 0 violations in the router. The
whole-top route in mode ``all`` then made guides from the wires of 22,019 nets, took every wire away and routed the
top again in 1 h 02 min on 8 threads to 0 violations, the first whole-top route after a patch to end clean. No
sign-off run read that database (run t22-patch on p18-patch's views, below), since the RTL changed again
(``runs/cut-path-relayout.rst``).

Partition patch p18-patch
=========================

The partition's ECO then took the top's two steps (f9cdaa5, a0ef99b, e019b26): the in-place swaps of p18-eco, then a
patch in the reroute mode with a slew limit of 320 ps on every pin (the Liberty views limit only outputs, and the 46
misses were input pins), a 5% slew margin, a 6 ps hold margin and a 5 ps setup margin. It repaired one net's slew
with one buffer and added one hold buffer, and its own timing read +7.2 ps setup at SS and +7.8 ps hold at FF. Its
4 nets, and 10 nets whose wires ran in the strip west of the core, were routed with every other net held and every
wire kept inside the core, in two tries, to 0 violations. The final LEF then blocked from the core's edge again, and
the top's early LEF check passed on it.

Sign-off of p18-patch (``signoff run signoff/cnm_port.toml -j 4 --record`` at 4973c2a, 57 min) read::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.013301 ns (at least 0), req_grant to u_detector.u_request_register/pending_low$_SDFF_PN1_/D; 1 of 11356 endpoints miss
    FAIL  routing      5 of 9 items passed
            fail rules/Corner_Spacing/M3: 16 in .../routing/violations.txt: _000656_ and _008585_ at 5.679 58.260 um, ...
    FAIL  drc          3 of 5 items passed
            fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (44.31, 77.56) in cnm_port, ...

Slew and hold pass, and so do the other 25 checks (lvs, equivalence, electrical, IR drop, gate-level simulation, the
bench, coverage and mutants among them). Sign-off read the grant path 20 ps slower than the patch's own timing, as
it had read p16's 12 ps slower, so a 5 ps setup margin is not enough there. The held route left 24 corner-spacing
and end-of-line spots on M2 and M3 beside patch nets (net15357 in most), the misses that the top's held routes
showed before. Its figures are not in ``runs/signoff.csv``: the worktree that recorded them was lost with its
session.

The top t22-patch on p18-patch's views took the final LEF with no newly blocked box and passed the early LEF check.
Its in-place ECO (821 swaps) left -7.8 ps on ``scan_in[20]`` into ``u_port3`` and -5.7 ps of hold at FF, and its
patch resized 13 cells and added 81 hold buffers (hold +6.1 ps at FF, setup still -7.8 ps on that path, which the
top's constraints no longer time in the functional mode since 4973c2a). The held route needed two tries (36
violations, whose 29 held nets joined the second), and the whole-top route then ended at 0 violations as above.
