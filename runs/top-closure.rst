========================================
Top closure on the early partition views
========================================

Run t10 takes the top of the reworked RTL from the clock tree to detailed routing on the early partition views
(``views-p13cts``: LEF and one Liberty view per corner, written from the partition's clock-tree database p13 with
estimated parasitics). It starts from the databases of trial t9f, which used the same flow files as commit cd0b89d,
copied up to ``4_cts.odb`` into a variant of its own, so placement and the tree are t9f's. Timing below is judged on
global-route parasitics with one corner loaded per session, in the sign-off modes, with 5% derates and the SDC's
uncertainty.

Global routing overflow in t9f
==============================

t9f's first global route had no overflow. The stock repair that follows it inserted 17 buffers for slew, 51 for
setup and 343 for hold, and its incremental reroute then stopped::

    [INFO RSZ-0032] Inserted 343 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report names three gcells with one track too many each, all in the bottom rows of the spine above
``u_port6`` (x 312 to 326 um, y 114 to 119 um), where the suppression table sits::

    violation type: Horizontal congestion
        comment: capacity:17 usage:18 overflow:1
        bbox = (312.3600, 117.9900) - (312.9300, 118.5600) on Layer -

The nets listed there are the table's own, word-gate clocks among them, and repair buffers. What had filled that
part of the spine was already in t9f's tree database. The hold repair after the tree, at 25 ps on placement
parasitics, had inserted 6,468 hold buffers (471.5 um²), and 4,549 of them lie in the stretch of the spine that holds
the table (x 295 to 395 um). Counted in 5 um bins, the table's rows were 0.83 to 1.00 full of cells, with hold
buffers as the largest group in most bins. A few hundred more cells from the repair at global routing were enough to
tip three gcells.

We timed t9f's global routes without any repair, one corner a session (run t10 without its hook, which reproduces
t9f's routes exactly, 493,070 um):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Endpoints failing
   * - SS, func
     - -82.2
     - -4,773.8
     - +16.6
     - 188 setup
   * - FF, func
     - +175.3
     - 0
     - -39.6
     - 112 hold
   * - FF, shift
     - -
     - -
     - -45.3
     - 89 hold
   * - SS, shift
     - -
     - -
     - -19.2
     - 6 hold

The hold misses at FF are real in the functional mode, and the two-corner session of the flow read the same worst
hold (-38.7 ps), so they are no artefact of that session. They are the counter behind ``u_dropped_counter``'s clock
gate (-39.6 ps: its leaf was delayed by four buffers on placement estimates and global routing reads it later), the
event, lookup and scan inputs of the partitions from the top's input ports (-18 ps, minimum input delay 0 against the
view's hold time of about 90 ps at FF), and a few scan hops into the table's words. The partition inputs rest on the
early views' hold times, which carry the partition's estimated tree, so they must be read again on the final views.
The tree's hold buffers as such are needed: with all of them taken out, hold at FF read -167.7 ps on 741 endpoints,
mostly scan hops between the table's gated words and the register tree, which the tree builder balanced through
separate chains of 18 to 20 delay buffers with no common path.

Most of them were surplus on global-route parasitics, though. Of the 6,468 buffers, 5,809 sat on paths that kept more
than 20 ps of hold at both corners.

Fix
===

The top now repairs at global routing with its own hook (``flow/cnm/global_route_done.tcl``) in place of the stock
repair:

1. Every hold buffer from the tree whose paths keep 15 ps (the flow's hold margin plus 5 ps) at every corner without
   it is removed, one at a time with timing updated in between, and the changed nets are rerouted. t10 lost 2,469 of
   them and kept 3,999.
2. The partitions' clock latency is aligned again on the routes. The tree had aligned it on placement estimates, and
   the routes read the long clock wire to ``u_port0`` and ``u_port1`` slower, which left their registers 35.2 and
   46.1 ps behind the spine's mean at SS. Each lost two of its delay buffers (now -13.5 and -2.6 ps). At this stage a
   partition is only brought earlier, which eases setup from its outputs and hold at its inputs.
3. Two rounds repair slew, setup, the grant loop's SLVT cells (back to LVT where their paths allow) and hold to
   10 ps, each followed by a reroute of the changed nets. With one round and no alignment, an earlier version of the
   hook left -50.4 ps at SS, because the new nets read worse once routed than their estimates.

The hook's first version stopped twice on the way: ``write_spef -corner`` does not exist in this OpenROAD
(STA-0562, the stage had never reached the hook before), and hold buffers taken out of the database directly left
the parasitics estimate inconsistent (EST-0104), so the resizer's ``remove_buffers`` now removes them, one named
buffer per call.

Results at global routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - t9f, stock repair
     - t10, routes without repair
     - t10, after the hook
   * - Overflow
     - 3 gcells (GRT-0116)
     - 0
     - 0
   * - Setup at SS, func: WNS, TNS (ps)
     - no database
     - -82.2, -4,773.8
     - -47.3, -1,485.0
   * - Hold at FF, func (ps)
     - no database
     - -39.6
     - +4.3
   * - Hold at SS, func (ps)
     - no database
     - +16.6
     - +16.7
   * - Hold at FF, shift (ps)
     - no database
     - -45.3
     - -1.9
   * - Configuration bus bound at SS (ps)
     - no database
     - +64.4
     - +64.1
   * - Hold buffers
     - 6,468 and 343
     - 6,468
     - 4,240 (309.1 um²)

The fullest 5 um bin of the table now holds 0.96 of its area in cells, and the bins at the old overflow 0.78 to 0.90.
The setup that is left lies on the paths from a partition's ``req_info`` through the arbiter's group compares into
the table's word-gate enables and the builder's entries, for example::

    u_port0/req_info[5] (cnm_port)                 1002.9
    _11407_/Y (XNOR2x2_ASAP7_75t_L)      102.9     1168.6   long wire from u_port0 to the compare
    u_suppression_table.gen_word[67].u_word_gate.u_icg/ENA   1789.5
    library setup time                   -66.3     1742.2
    slack (VIOLATED)                               -47.3

The configuration bus bound of the SDC stays, with its reason written there. It replaces the clocked setup check at
the partitions' ``cfg_*`` pins wherever the views are read, sign-off included, and is the tighter of the two: at
global routing the worst bus pin keeps +64.1 ps against the bound and +307.6 ps against the clock.

Detailed routing
================

Detailed routing of t10 started at 12:16 on 5 threads, on a machine shared with other runs, from the database
above (``make top-do-5_2_route NUM_CORES=5 FLOW_VARIANT=t10 TOP_LAYOUT_VIEWS=...``, then fill). Its passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 13,357
     - 44 min 55 s
   * - 1
     - 3,300
     - 61 min 44 s
   * - 2
     - 2,203
     - 40 min 24 s
   * - 3
     - 544 at 90% of the pass
     - 32 min 54 s when it stopped

The first pass left mostly end-of-line keep-outs on M2 and M4 (2,199 and 1,193), shorts on M2 (1,287) and spacing on
M3 (1,304), much as t5's first pass did. Peak memory was 11.9 GB. The run stopped in its fourth pass, at about
15:20, when the session that had started it ended, so there is no routed database, no final violation count and no
extracted timing. It was not restarted, since it could not finish in the time left.

The table off the grant cycle, and chains by clock gate: t12 and t13
=====================================================================

t10's worst endpoints at global routing were the table's 128 word clock-gate enables: the winner's group was decoded to
128 sets in the grant cycle, after the arbitration, and the set drove each word gate's enable (-47.3 ps). Commit 2de3aae
moves the decode off that cycle: the table decodes the arbiter's registered ``sent_valid`` and ``sent_group`` one cycle
later and makes the cycle up, so that its outputs are unchanged in every cycle (specification, section Arbiter and
suppression table). The top bench and the four-state reset check pass on it, and the wrap run's case with interval 1
(7a91545) reaches the new compare. Outside the repository, a co-simulation of the old table against the new one under
random grants, random resets and intervals of 0 to 63 (with an occasional 16-bit one) passed 200,000 cycles (20,686
sets, 16,391 expiry broadcasts) and failed at once on a copy whose stamp compare was removed; a SymbiYosys proof of the
same pair did not finish in 50 minutes and decided nothing.

Run t12 took the new RTL from synthesis on the routed views of p16-eco (LEF and Liberty one corner a session; p17
differs from them by six scan-output buffers), on 4 threads. The tree stage read -19.5 ps at SS on placement
parasitics (one corner loaded): three endpoints, the received counter's clock gate (-19.5 ps, from the link input
``notify_rx_valid``), the builder's ``full`` flag and one bus pin; the table's gates were gone from the list. The
first global route needed 19 of its 30 congestion iterations (t10: under 15). The hook removed 2,884 surplus hold
buffers and kept 3,911, and after its first repair round the incremental reroute stopped::

    [ERROR GRT-0116] Global routing finished with congestion.
    comment: capacity:19 usage:20 overflow:1    bbox = (374.4900, 116.2800) - (375.0600, 116.8500)
    comment: capacity:20 usage:21 overflow:1    bbox = (336.8700, 114.0000) - (337.4400, 114.5700)

Both gcells lie in the table's stretch of the spine. Counted in 5 um bins at the tree, that stretch was 0.85 to 0.98
full of cells, and hold buffers were the largest group in most bins (up to 77 of a bin's cells), while the spine as a
whole is 11% full. Timed at FF with every hold buffer taken out, most of the table's scan inputs missed hold by 60 to
68 ps, since the chains, stitched by location, hopped from one word gate's flops to another's at almost every link,
and two gated branches differ by up to 60 ps at the tree.

Commit c1b4fa6 stitches the top's chains by clock-gate group: each chain takes whole groups and runs over them east
and back west, each group's flops in a row. Run t13 repeats t12 from global placement with it:

.. list-table:: t12 and t13 at the tree and global routing
   :header-rows: 1

   * - Figure
     - t12
     - t13
   * - Chain lengths (core chains)
     - 764 and 765
     - 756 to 771
   * - Tree hold repair, first round: endpoints, buffers
     - 1,661, 2,554
     - 648, 787
   * - Tree hold repair at the 25 ps margin: buffers
     - 2,664
     - 2,407
   * - Setup at SS after the tree, one corner, placement parasitics
     - -19.5 ps, 3 endpoints
     - -42.2 ps, 6 endpoints
   * - First global route: congestion iterations, time on 4 or 5 threads
     - 19, 1,129 s
     - 15, 486 to 501 s
   * - Surplus hold buffers removed, kept
     - 2,884, 3,911
     - 2,050, 2,491
   * - Reroute after the first repair round
     - 2 gcells over (GRT-0116)
     - 3 gcells over by 1 or 2 tracks (GRT-0116)

The second round's buffers at the tree's 25 ps margin are mostly on the words' D pins, where the stamp register,
on the free clock, feeds 2,048 flops behind the word gates, which the tree clocks later. Chain order cannot help
there. t13's setup after the tree is led by the same received-counter gate (-42.2 ps), whose enable comes from the
link input at the east edge.

An incremental reroute does not spend the iterations of a full route, which had cleared the same stretch of the
spine in each run. The hook now routes every net again with the full route's 30 iterations when an incremental
reroute leaves congestion (FLW-0938), and a congestion that the full route leaves still stops the stage. t13's
global routing was run again from its tree database with that change:

The first round took the fallback, the full route cleared the overflow, and the second round's incremental reroute
ended clear (the hook took 46 minutes on 5 threads). Timed one corner a session on global-route parasitics
(t13-grt):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS, TNS (ps)
     - Hold WNS (ps)
     - Endpoints failing
   * - SS, func
     - -92.2, -2,353.1
     - +16.0
     - 106 setup
   * - FF, func
     - +68.3
     - -15.7 (``lookup2_ready``)
     - 1 hold
   * - FF, shift
     - -
     - -41.5
     - 184 hold

That is no overflow, but not timing nearly met, so t13 was not taken into detailed routing. What the paths show:

- Setup (56 of the 106 endpoints): the builder's entries, from the table's broadcast register through the arbiter's
  compare with ``expire_group``, the arbitration and the entry select. The broadcast register's output first passes
  four hold buffers that the repair put at the driver (157 ps, the last one a BUFx2 driving 22 fF at 186 ps of slew),
  since the same net carries ``expire_group`` to the eight partitions, whose inputs need hold. The select then drives
  the entries through a 43 fF wire that arrives with 359 ps of slew (229 ps of the path). Hold buffers at the
  partitions' pins instead of the driver, and a repeater or the select moved by the entries, are the fixes the paths
  ask for.
- Setup elsewhere: ``req_grant`` to four partitions (-35.1 ps), 37 ``notify_tx_data`` outputs (-22.4 ps), the sent and
  received counters' gate enables (-40.6 and -29.3 ps), which come from the link handshakes at the east edge, and one
  read data bit of the register port (-57.1 ps).
- Hold in the shift mode at FF: the builder's and receive router's control flops (-41.5 ps) are clocked 209 ps after
  the reference register of the link inputs' budget, through a far-sink leaf buffer (``far_leaf_8``, 204 ps), and the
  partitions' event inputs miss by up to 26.6 ps. The functional mode at FF misses on one output only.

.. figure:: cnm_t13_grt.png

   t13 at global routing (``scripts/layout_picture.py``): the suppression table (red) fills the spine's whole height
   over about 95 um of its 503 um, and the rest of the spine is nearly empty.

The table sits where timing-driven global placement leaves it. Its cells and the hold buffers of its 2,048 word
flops fill that stretch, where every overflow of t9f, t12 and t13 lay. Boxes for it overflowed in t9 and t9d for
another reason, the count of nets across the spine (1,241 and 1,596 across one x). How to give the table room
without those crossings is open; a trial at placement should count both the fill of the table's bins and the nets
across x, and go with hold repair at the partitions' pins instead of the broadcast drivers.


Partition inputs, far leaves and port budgets: t14 to t16
=========================================================

Each trial started from t13's placement or IO placement (main's flow at 698b77c) on p16-eco's views, in a worktree
of its own with 4 threads, and was timed one corner a session on global-route parasitics.

- t14 put each partition input pin that shares a net with top logic behind a BUFx2 of its own at the pin (180 pins on
  116 nets, ``partition_inputs.tcl``) before the tree's repair, so that hold buffers for the partitions' input budget
  go on the branch to the pin and not on a driver whose other loads are setup-critical. Its tree stage gave the same
  counts and worst setup as t13's. Its global routing was stopped in the first repair round after one step of the
  setup repair had run 30 minutes without a line of output; it has no database.
- t15 is t14 with the clock wires to the far leaves buffered (``repair_clock_nets`` over 60 um after the far-leaf
  split: 32 buffers on 17 nets). After the tree: setup -56.4 ps and hold +22.4 ps on placement parasitics. Global
  routing ended with no overflow; its hook took 67 minutes, and both repair rounds took the full reroute fallback.
- t16 started from t13's IO placement with t15's tree changes, the builder's four entries held in the arbiter's box
  instead of by the link pins (placement moved 729 cells there, against 481), and resistance-aware layer assignment
  in global routing (``ENABLE_RESISTANCE_AWARE``). After the tree: setup -50.8 ps and hold +23.1 ps on placement
  parasitics. Its first global route ran 30 extra iterations against overflow, about 3 minutes each, then dropped a
  clock net's non-default rule and started 30 more; it was stopped after 95 minutes, with no database. The entries'
  place was not judged; the flow keeps neither change.
- t15h is t15 with the new hold round (``hold_round.tcl``, ``make top-hold-round``) run on its saved global route:
  the SDC is read again and hold repaired once more. 409 hold buffers, 27 s of repair, and the incremental reroute
  ended clear.

Why the hold round: the SDC gives each port its budget against the register nearest the mean clock arrival, and the
SDC that the tree stage writes keeps that register as a fixed reference pin. The tree's leaf alignment and the
partitions' latency alignment at global routing move the mean, so the repair at global routing read hold at the
partition inputs fed straight from top inputs (the event and lookup buses) at -8.3 ps, where a session that measures
the mean again read -29.8 ps in functional mode and -37.0 ps in shift mode at FF.

.. list-table:: t15 and t15h at global routing, one corner a session
   :header-rows: 1

   * - Corner and mode
     - t15 setup WNS, TNS (ps)
     - t15 hold WNS (ps)
     - t15h setup WNS, TNS (ps)
     - t15h hold WNS (ps)
   * - SS, func
     - -77.7, -667.6
     - -12.9
     - -77.7, -667.6
     - +13.0
   * - FF, func
     - +173.8
     - -29.8 (171 endpoints)
     - +173.8
     - -6.5 (1 endpoint)
   * - FF, shift
     - -
     - -37.0 (196 endpoints)
     - -
     - -13.7 (61 endpoints)

Against t13 (-92.2 ps, TNS -2,353.1 ps): the builder's entries went from -92.2 to -7.6 ps, since the broadcast
register no longer carries hold buffers, and the link-side flops left the shift-mode hold misses, since their far
leaf is now 26 um from its driver instead of 164 um. What fails setup at SS in t15h (47 endpoints):

- 7 read data bits of the register block (-77.7 ps): the register port's access register through the block's read
  select by the suppression table and back, 1,170 ps of logic and wire, and the launch clock 121 ps after the
  capture clock;
- 3 bits of the table's expiry stamp (-40.1 ps), 6 partition configuration pins (-22.1 ps), the received counter's
  gate enable from the link handshake (-21.2 ps), 25 ``notify_tx_data`` outputs (-14.7 ps), the receive router's head
  flag (-9.5 ps) and two entry bits (-7.6 ps).

Hold left in the shift mode is at the same partition inputs: the shift mode's reference register sits 7 ps earlier
than the functional one's, and the flow repairs hold with ``scan_en`` free, which times neither mode's reference.

t15h was taken into detailed routing: no overflow, hold nearly met in the functional mode, and a setup miss whose
worst paths have RVT cells left for the in-place ECO.

Detailed routing of t15h (``make top-do-5_2_route`` on 9 threads, beside the partition's B0 sign-off run and a CI
run) took 2 h 34 min and ended with no violation; its passes read 14,384, 3,274, 2,556, 114, 2, 2 and 0. The routed
wire is 456,327 um with 288,285 vias. The final report (fill and extraction, on p16-eco's views) read setup -45.9 ps
and hold -16.0 ps in the flow's two-corner session.

A second trial of the round on t15's global route (t15s) repaired hold in the shift mode and then in the functional
mode, each on its own SDC, before reading the flow's SDC again. It did worse than t15h (shift -16.3 ps on 195
endpoints, functional -9.1 ps on 138, SS hold -4.7 ps), because each mode's round read far smaller misses in the
flow's session than the one-corner sessions do (shift -11.0 ps against -37.0 ps), and so put in 160 buffers against
409. The port budgets' reference register is the one nearest the mean at every corner loaded, so a session with both
corners takes a register that suits neither corner exactly, while sign-off and the one-corner sessions take the one
nearest that corner's mean. The round stays in the flow's mode.


t15h routed: ECO on p17's views and the first sign-off run of the reworked top
================================================================================

t15h's finished database became the main build's ``base`` variant of the top (the frozen RTL's ``base`` and ``eco``
are kept beside it as ``base-t7`` and ``eco-t7``), and ``make top-eco`` ran the in-place ECO on it with p17's final
views and GDS. The ECO's own timing (two corners loaded, on the final report's extraction)::

    [INFO FLW-0980] Routed database: setup SS WNS -45.9 ps TNS -1293.8 ps, FF WNS 128.6 ps; hold FF -17.5 ps, SS 4.7 ps.
    [INFO FLW-0980] Setup swap round 1 (560 cells faster): setup SS WNS -28.0 ps TNS -28.0 ps, FF WNS 145.9 ps; hold FF -23.5 ps, SS 4.7 ps.
    [INFO FLW-0988] Setup repair by threshold voltage: 572 swaps.
    [INFO FLW-0980] After hold repair by threshold voltage (51 cells slower): setup SS WNS -28.0 ps TNS -28.0 ps, FF WNS 145.8 ps; hold FF -15.6 ps, SS 16.6 ps.

The whole sign-off run of ``signoff/cnm.toml`` on it (8 jobs, ``--record``, beside the B0 top's run and the
physical checks) reads, in the groups finished at the time of this record:

- slack: hold passes at every corner and mode, and so does every output. Setup misses at SS by -61.3 ps on 7
  endpoints: ``notify_rx_valid`` into the received counter's clock-gate enable, where the gate is clocked 232 ps before
  the register nearest the mean and every cell of the path is SLVT, then partition inputs of ``u_port7`` and
  ``u_port4`` (-6.2 to -3.9 ps) and ``u_builder.full`` (-0.7 ps). The ECO's own session read -28.0 ps on the same
  endpoint: with two corners loaded, the port budget's reference register is another one.
- electrical: 94 pins over the 320 ps slew limit at SS, worst 693 ps at ``u_port7/scan_in[2]`` and 517 ps at a read
  data flop of the register block. The port buffers on the scan ports now pass.
- clocks: the clock-pin slew at TT passes; the port-register skew fails on three register-port flops (108 ps from
  the mean at SS against 61 ps).
- macros: the partition's LEF in the layout is p16-eco's, whose obstructions start 0.15 um east of p17's on every
  layer, so the check finds 11 differences from the final LEF.
- placement, size, design, grid, structure, equivalence, parasitics, crossings, corners, exceptions, constraints,
  power, sdc, lvs, rtl, the bench, coverage, routing, IR drop, gate-level simulation and mutants pass. drc was still
  running when the session that started the run ended, and the run was cut off there, so it recorded no row. The
  drc group alone (``signoff run --only drc``, 4 jobs, 2 h 1 min) then passed on 271 of the die's 1,352 windows.

``signoff/pending`` now lists these top rows in place of the frozen RTL's; the rows for output setup, hold and
clock-pin slew are gone, since nothing fails under them.

Flat timing with all eight partitions (``make phys-checks``, the physical checks' sessions on the final netlists and
extractions) read setup -60.5 ps at SS in the functional mode (``scan_in[42]`` into a partition's flop, then
``enq4_event[1]`` into the occupancy tracker) and hold +18.4 ps; at FF in the functional mode, setup +138.5 ps and
hold +1.1 ps. The shift mode at SS holds +22.4 ps. The check fails on its own rule: 35 drivers have no
parasitics in the extractions, 32 of them the partitions' clock buffers ``clkbuf_3_5__f_*`` (four in each copy) and
three of the top (two leaf buffers of the register clock tree and ``wire10500``). Each drives a net with no load
left, which the extraction leaves out. A driver of a net without a load has nothing to time, so the check now counts
such drivers apart (d189a86), and read 0 unannotated and 35 on load-less nets on the same inputs; it still fails on
the inputs with one partition's parasitics left out (60,104 unannotated drivers) and on a tightened clock. At the
top the flow now removes buffers left without a load at the tree stage; the partition's four were left in p17.

The remaining physical checks on t15h-eco: the scan shift simulation of every chain passes (``make
scan-shift-top``: 53 chains, 1,824 shifts, none wrong), SLVT share 4.41% of the top's cells and 0.93% of the
partition's, and the floorplan figures pass (partition utilization 64.4%, aspect 1.998). The clock-tree check fails:
31 port-path registers lie beyond 61 ps of the mean, up to +255.8 ps at SS (the arbiter's ``expire_before_group``
and ``sent_before_group``, then the register port's core side at +87 ps).

t15h's picture is replaced by t17's in ``cnm_final.png`` (below); t15h's suppression table packed the spine's height
from about x = 300 to 390 um, as t17's does.


t17: counters off the link handshakes, slew at global routing and late leaves
==============================================================================

t15h's sign-off named three causes that a new layout had to remove. t17 is the top of commit 888e035 (with the
leaf fixes of d189a86), synthesised again and laid out on p17's final views from the start.

The counters' clock gates
-------------------------

The received and sent counters opened their clock gates straight from the link handshakes. ``notify_rx_valid`` and
``notify_tx_ready`` arrive at 55% of the period after the mean clock, and the gate's clock pin sits 232 ps ahead of
the mean because its own subtree follows it. Both events are now registered before their counters, as the dropped
grants already were, so the counts move one cycle later (the specification's Transmit builder and Receive router
sections and the register map say so). The top's bench, coverage and design groups pass on the change
(``signoff run --only lock,design,bench,coverage``, 4 of 4, notification latency 12 cycles and both rates 100).

Slew at global routing
----------------------

The slew misses were already in t15h's global route (38 pins over at SS in a one-corner session on its routes, up to
821 ps at ``u_port7/scan_in[2]``). Its setup repair had taken out 61 buffers in its first round, among them the
repeaters of long spine nets, and nothing repaired slew after the hold repair. At global routing the setup repair now
keeps every buffer, the design repair bounds the wire length at 100 um as at placement with a 20% slew and load
margin, and it runs again after each hold repair (``grt_design_repair.tcl``). In t17 the first round found 7 slew
violations and 33 long wires and put in 43 buffers; a one-corner session on the finished global route reads no pin
over the slew limit at SS.

Late leaves of the register tree
--------------------------------

The tree builder splits the spine at its centre and drives each half's leaves from the half's branch point, so a leaf
near the centre or at the west end reaches back through a chain of wire buffers. In t15h the arbiter's
``expire_before_group`` and ``sent_before_group`` registers were clocked 256 ps after the mean at SS, and the
register port's core side 87 to 108 ps after it::

    clkbuf_1_0_3_clk_regs/Y  682.7   wire10513 ... wire10526 (7 buffers)   clkbuf_leaf_1_clk_regs/Y  959.6
    max_length10501 ... wire10523 (4 buffers)   far_leaf_3/Y  1119.4   u_arbiter.expire_before_group[6]/CLK

The leaf alignment can delay an early leaf but cannot bring a late one forward. After the far-leaf split, a leaf
that is more than 30 ps late and not behind a clock gate now moves to a tree net within 30 um that is early enough,
behind BUFx4 delays of about 25 ps, each delay counting as 3 um of wire in the choice (``late_leaves.tcl``). Tried on
t15h's tree database:

.. list-table::
   :header-rows: 1

   * - Variant
     - Leaves moved, delays
     - Top registers at SS (ps)
     - Beyond 61 ps of the mean
   * - t15h as built
     - -
     - 757.5 to 1,018.2
     - 37
   * - nearest net within 60 um
     - 71, 465
     - 773.9 to 840.4
     - 0
   * - 10 um a delay within 60 um
     - 71, 14
     - 785.0 to 928.2
     - 302
   * - 3 um a delay within 30 um, gated leaves kept
     - 4, 15
     - 781.1 to 844.8
     - 0

The first three variants also moved leaves behind clock gates onto ungated nets, which bypasses the gate; the
flow's version keeps every leaf behind a gate where it is, and removes only buffers left without a load, not the
tree's dummy loads. In t17 one leaf moved. The suppression table's word gates are the latest leaves there (about
70 ps after the mean at the tree stage); they are behind their gates and stay.

Global routing
--------------

t17's synthesis, placement and tree took 25 minutes on 8 threads and its global routing 21 minutes, with no
overflow (472,457 um). Placement read setup -0.2 ps at SS, and the tree stage -26.8 ps and hold +22.9 ps. One-corner
sessions on the finished global route (``estimate_parasitics -global_routing``, p17's views):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - t15h
     - t17
   * - SS, functional, setup
     - -77.7 ps
     - -29.1 ps on 80 endpoints (builder entries' data)
   * - FF, functional, hold
     - -6.5 ps
     - +11.9 ps
   * - FF, shift, hold
     - -13.7 ps
     - -3.4 ps on 37 partition event and lookup inputs
   * - SS, pins over the slew limit
     - 38
     - 0

Detailed routing, ECO and sign-off of t17
------------------------------------------

Detailed routing on 10 threads ended with no violation after eight passes (12,344, 2,741, 2,011, 154, 3, 1, 1 and
0) in 2 h 09 min, against 2 h 34 min on 9 threads for t15h; the wire is 432,552 um with 269,364 vias. t17 then
became the main build's ``base`` variant of the top (t15h's ``base`` and ``eco`` are kept as ``base-t15h`` and
``eco-t15h``), and ``make top-eco`` ran the in-place ECO on p17's final views::

    [INFO FLW-0980] Routed database: setup SS WNS -78.7 ps TNS -1685.9 ps, FF WNS 148.2 ps; hold FF 8.0 ps, SS 22.3 ps.
    [INFO FLW-0980] Setup swap round 1 (799 cells faster): setup SS WNS -14.9 ps TNS -14.9 ps, FF WNS 150.8 ps; hold FF 8.0 ps, SS 22.3 ps.
    [INFO FLW-0980] Setup swap round 2 (17 cells faster): setup SS WNS -10.1 ps TNS -10.1 ps, FF WNS 152.4 ps; hold FF 8.0 ps, SS 22.3 ps.
    [INFO FLW-0980] After hold repair by threshold voltage (1 cells slower): setup SS WNS -10.1 ps TNS -10.1 ps, FF WNS 152.4 ps; hold FF 9.0 ps, SS 29.8 ps.

The routed setup read 49.6 ps worse than the global route's -29.1 ps, so the correlation between global and
detailed routing is still open. The whole sign-off run of ``signoff/cnm.toml`` on it (10 jobs,
``--record``) reads, in the groups finished at the time of this record:

- slack: hold passes at every corner and mode. Setup misses at SS by -13.3 ps on one endpoint, ``notify_tx_ready``
  into ``u_top_registers.sent_delayed``; the next endpoint has +19.8 ps. The new event register is named outside the
  link counters' patterns in ``unit_places.tcl``, so it was held with the register block at the west end, 350 ps of
  spine wire over seven buffers from the port, on a leaf clocked 124 ps before the reference register. The patterns
  now take both event registers (86a03b7); the in-place ECO cannot move a cell::

      1.5001 v notify_tx_ready (in)          1.5198 v input391/Y (BUFx12f)     1.5667 v _19086_/Y (AND3x4)
      1.6140 ... 1.8438 v wire13971 ... wire13921 (7 buffers)                 1.8719 v sent_delayed/D   slack -0.0133

- electrical: 6 pins over the slew limit at SS, by at most 16 ps (336 ps at ``_11350_/A1``), none at TT or FF,
  against 94 up to 693 ps in t15h. The global route read none over 320 ps with the repair's 20% margin, so the
  margin is now 30% (69c54ce).
- clocks: the port-register skew and the clock-pin slew pass.
- macros: the partition's LEF in the layout is p17's final one, and the check passes.
- placement, size, design, grid, structure, equivalence, parasitics, crossings, corners, constraints, exceptions, sdc,
  power, coverage, rtl, the bench, routing, IR drop, lvs, gate-level simulation, mutants and drc (271 of 1,352
  windows) pass; the whole run took 1 h 37 min on 10 jobs.
- levels: the partition's sign-off report (p17-eco) is stale, since the partition's bench runs through the top's RTL,
  which changed at 888e035. The partition's whole run is being repeated on the current sources.

The run says SIGNOFF FAIL and wrote its figures to ``runs/signoff.csv``. It read ``signoff/pending`` as it stood when
it started, so the macros and clocks groups fail only on the two rows that nothing fails under any more.

``signoff/pending`` keeps the setup and slew rows with these figures and drops those of the port-register skew and
the partition's LEF.

The scan shift simulation of every chain passes on t17-eco (53 chains, 1,824 shifts, none wrong). Flat timing with
all eight partitions reads setup -8.6 ps at SS in the functional mode (``u_receive_router.read_pointer`` at the east
end into ``u_port0``'s cut queue at the west end) and hold +9.6 ps; the shift mode at SS holds +11.0 ps. At FF,
hold misses by -4.5 ps in the functional mode and -1.6 ps in the shift mode, on top inputs into ``u_port4``
(``deq4_event[11]`` into the occupancy tracker's VC select, ``lookup4_valid``, ``enq4_event[1]``), which sign-off on
the partition's views passes. Every driver with a load is annotated (32 drivers of load-less nets, the partitions'
own). The clock-tree check passes: the 3,918 port-path registers lie within -32.9 ps (SS) and +39.7 ps (FF) of their
mean, against +255.8 ps in t15h, and the top's registers span 733.6 to 843.9 ps at SS. SLVT is 4.57% of the top's
cells. The sign-off run's mutants group passed too, with the bench of 6301802 (28 of 30, 19 of 20 in control).

t18 lays the top out again with both fixes of this record (69c54ce: the event registers held with the link counters,
and the 30% slew margin at global routing). Its placement puts ``sent_delayed`` and ``received_delayed`` at x = 478
to 481 um, by the link pins. One-corner sessions on its global route read setup -21.8 ps at SS on 23 endpoints
(t17: -29.1 ps on 80), but hold -14.2 ps at FF in the functional mode on 166 endpoints (t17: +11.9 ps), at the
receive router's entries and the partitions' event inputs, where the flow's two-corner session read +10.3 ps. Its
detailed routing started on 10 threads without a change, and its hold is to be judged after the ECO.

.. figure:: cnm_final.png

   t17 after its ECO (``make top-picture``): the suppression table (red) packs the spine's height from about x = 290
   to 380 um; the register port (green) is at the west edge and the link counters of the top registers (purple) at
   the east edge.


t19: early views from the partition's global route, budgets at every corner
===========================================================================

The build area was empty, so the partition was built again from its committed flow (``make NUM_CORES=10
partition-final``, the flow of p17), and the top was laid out beside it on early views of that partition, written
from its global-route database (``PORT_VIEW_SOURCE`` at ``5_1_grt.odb``, ``PORT_VIEW_SPEF`` empty,
``PORT_VIEW_ROUTES=1``). The view script then takes the built tree as propagated, routes the partition globally
again with its own layer adjustments and times it on those routes. The early LEF blocks M1 to M5 over the whole
partition. The partition's detailed routing so far repeats p17's passes exactly (26,385 and 6,673 violations after
the first two).

t19 is t18's flow (both event registers by the link pins, 30% slew margin at global routing) with three changes:

- Budgets at every corner (a3b5314). With both corners loaded, ``at_mean_arrival`` names one reference register for
  both, and a budget hangs on that register's arrival, which can sit off one corner's mean. In the flow mode the
  SDC now moves each budget by the reference's offsets, so that no budget is looser than sign-off's at either
  corner. The offsets were small in t19: -1.5 to +1.6 ps at the tree, -0.2 to +0.2 ps at global routing.
- 6 ps more hold at the partitions' clock pins in the flow mode (a3b5314), for the flat hold misses of t17 on
  partition inputs that the views passed.
- A hold round in a fresh session before detailed routing (e59d49c). The global routing stage's own session read
  hold at +11.7 ps at its end. One-corner sessions of the saved database (``make top-corner-timing``) read -7.1 ps at
  FF in the functional mode on 20 endpoints, and a two-corner session started afresh on the same parasitics read
  -4.8 ps. The misses are the link inputs into the receive router's entries, whose gated leaves are clocked about 73
  ps after the reference register. The hold round on the saved database (``make top-hold-round``) read -4.0 ps on
  199 endpoints and added 179 hold buffers. ``make top-route`` now runs that round once on each global route. These
  fresh sessions, though, read the SDC before any parasitics, so their reference register was chosen on wireless
  timing (see below); the comparison therefore does not show the stage's own reading wrong, and the round's buffers
  may be partly surplus.

.. list-table:: t19 at global routing, one corner a session
   :header-rows: 1

   * - Database
     - SS func setup (ps)
     - FF func hold (ps)
     - FF shift hold (ps)
     - SS shift hold (ps)
   * - end of the global routing stage
     - -49.5 (3 endpoints, TNS -90.6)
     - -7.1 (20 endpoints)
     - +11.2
     - +28.5
   * - after the fresh hold round
     - -49.5 (5 endpoints, TNS -128.3)
     - +7.6
     - +11.2
     - +29.5

The setup miss is a configuration read from ``u_port7`` (east) into the register port's read data at the west
end. Its cells zigzag along the spine: from the partition pin at x = 479 um west to an AND2 at 159 um, east to an
AO32 at 493 um, west again to the OR5 and OA21 at 153 um and to the register at 72 um, about 1,000 ps of buffered
wire, all SLVT. The AO32 merges the partition's read data with the top registers' own, whose link counters sit at
the east end. The path came out at global routing only, and detailed routing started on 5 threads beside the
partition's on 10.


Detailed routing, ECO and sign-off of t19
-----------------------------------------

Detailed routing on 5 threads, beside the partition's on 10, ended with no violation after eight passes (11,303,
3,007, 2,052, 87, 14, 10, 10 and 0) in 2 h 04 min; the wire is 430,141 um with 265,831 vias. The in-place ECO on
the partition's final views then read the routed database at -42.1 ps (t17: -78.7 ps) and ended at +14.9 ps, but
one-corner sessions of its result read -8.8 ps at SS, and sign-off (a whole run, stopped once its slack group had
reported) -29.4 ps on 6 endpoints, ``scan_in[18]`` into ``u_port3/scan_in[0]``. Three causes were found:

- The 6 ps of extra hold at the partitions' clock pins (a3b5314) was set as a pin uncertainty, which replaces the
  clock's, so in the flow mode the partitions' inputs had no setup uncertainty at all (a required time of 1,775.1
  against 1,740.1 ps on that path). The flow mode now sets both (f154575).
- The SDC measures the mean clock arrival when it is read. The ECO read it before the extraction, so the reference
  register was chosen on timing without wires, and the budgets hung on a register whose arrival at SS is 20.6 ps
  from the extracted mean (input arrival 1,332.0 against 1,352.6 ps). Sign-off reads the extraction first. The ECO
  of the top, the hold round and the one-corner sessions now do too (f154575, 686a47b).
- The partition's final LEF blocks M1 to M5 from x = 0.241 um, the early one from 0.432 um, since a blockage is the
  bounding box of the partition's shapes on its layer and detailed routing put wires nearer its west edge. Sign-off's
  macros check compares the layout's abstract with the final LEF and failed on those 11 boxes. The ECO now takes the
  final LEF into the database first (``scripts/take_final_lef.py``: size and pins must match, every copy takes the
  final master) behind a check that the top's wiring stays out of what the final LEF newly blocks
  (``scripts/early_lef_check.py``, seen to fail on a copy with one top wire there).

The second ECO, with these fixes and the final LEF taken in, read the routed database at -61.1 ps and ended at
+14.9 ps after 1,046 swaps to faster flavours and 4 to slower ones; one-corner sessions read it as sign-off does:

.. list-table:: t19 after the ECO with the extraction read first, one corner a session
   :header-rows: 1

   * - Corner and mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS func
     - +14.9
     - +23.7
   * - FF func
     - +248.5
     - +8.4
   * - FF shift
     - -
     - +11.8
   * - SS shift
     - -
     - +23.7

The whole sign-off run of that database (``-j 8``, ``--record``, 52 min) says SIGNOFF FAIL: 27 checks pass, slack
(30 of 30), electrical (no pin over a slew or load limit), clocks, macros, exceptions, lvs, equivalence, IR drop,
power, gate-level simulation, the bench, coverage, mutants and levels among them, the last now on the partition's
fresh report. Two groups miss at one spot:

- routing (open on a pending row): an M4 spacing and end-of-line keep-out miss between VDD and ``_00122_`` at
  (338.584, 125.031) um, which detailed routing did not report, and shorts on M2 and M3 between ``u_port0`` and
  ``net9091`` at (4.63, 144.76) um. The second is a top via inside the final LEF's new blockage at that partition's
  corner, one of the six top shapes there; they are 0.1 um or more from any shape of the partition, but sign-off
  takes any shape inside a blockage for a short, so the early LEF check now fails on them.
- drc: M4.S.1, two markers at (338.58, 125.04) um, the same spot as the first routing miss (271 of 1,352 windows).

``make top-reroute`` routes named nets again with every other net held as fixed wiring. ``_00122_`` alone cleared
its miss in two router passes, but left the short; ``_00122_`` and ``net9091`` together (variant ``eco-route2``)
routed with no violation, and sign-off's routing check alone on that database passes under a trial name. That
database is now the ECO variant. Its whole sign-off run (``-j 12``) had passed every group that it had reported
(slack, electrical, exceptions, lvs, power, routing, gate-level simulation and IR drop among them), with drc,
mutants, levels and goals still running, when the machine was shut down; the run and the build area were lost
with it, so that database has no whole sign-off verdict.

The own checks ran on the database before the reroute, which differs only in those two nets' wires:

.. list-table:: Own checks on t19-eco with p17r's partitions
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``make scan-shift-top``)
     - pass: 53 chains, 1,824 shifts, none wrong
   * - Clock tree (``make phys-clock-tree``)
     - pass: port-path registers -33.6 ps (SS) and +34.9 ps (FF) from their mean, bar 61 ps
   * - SLVT share
     - 5.39% of the top's cells, 0.93% of the partition's
   * - Floorplan figures
     - pass
   * - Flat timing, SS func
     - fail: setup -17.1 ps (TNS -299.9 ps), the suppression table's ``broadcast_group`` into ``u_port4``'s
       ``suppressed_copy`` registers; hold +14.3 ps
   * - Flat timing, FF func
     - fail: hold -7.4 ps (TNS -73.4 ps), ``notify_rx_data[40]`` into the receive router's ``u_entry0``
   * - Flat timing, shift
     - pass: hold +17.0 ps (SS) and +4.5 ps (FF)

Sign-off on the partition views passes both flat misses. The setup miss is a register-to-register path into a
partition, where the view's setup time at the pin and the flat netlist disagree by about 30 ps (t17: -8.6 ps on a
path of the same kind). The hold miss is a top-only path from a top input; the flat session measures its budget
against the mean arrival of all 46,772 registers, the partitions' included, where sign-off at the top measures it
against the top's own, so the two budgets differ. Neither cause has been worked out further.


t20: views with the partition's derates, and the answer stage
=============================================================

The machine was replaced again, and the build area was empty. The partition was built again from its committed flow
(``make NUM_CORES=10 partition-final``), and its detailed routing repeated p17's passes (26,385, 6,673 and 5,841
violations after the first three). The top t20 is t19's flow on early views from that partition's global route,
written after the first change to the view writer (eb000b6: derated checks, setup found at a 150 ps input slew, see
``partition-views.rst``), with the pin uncertainty and SDC order fixed after t19 (f154575, 686a47b).

t20 at global routing did not converge, and its detailed routing was stopped five minutes in:

.. list-table:: t20 at global routing
   :header-rows: 1

   * - Session
     - SS func setup (ps)
     - FF func hold (ps)
   * - global routing stage, repair rounds 1 and 2
     - -87.0, then -95.3
     - -20.7, then -20.9 (both corners loaded)
   * - after the stage's hold round
     - -120.0
     - -14.7 (both corners loaded)
   * - fresh hold round (11 endpoints left, RSZ-0064)
     - -161.8
     - -14.7 (both corners loaded)
   * - one corner a session, after the fresh round
     - -160.0 (31 endpoints, TNS -1,040.1)
     - -9.2 (2 endpoints)

The worst setup path is t19's: a read from ``u_port7`` into the register port's read data at the west end, now
1,120 ps from the partition pin to the register (435.4 ps of clock-to-output before it), through the AND2, AO32, OR5
and OA21 that merge the answers with the top registers' read data, all SLVT. Each hold round made the worst setup
worse (-95.3, -120.0, -161.8 ps); which of the rounds' buffers sit on the path was not traced. The two hold misses are top inputs that feed a partition pin through one input buffer
(``deq5_event[0]`` into ``u_port5``: 16 ps of data path against a hold check of 120.2 ps at a partition clock 102 ps
ahead of the reference register), which the rounds could not buffer. Setup through those pins was read at a 150 ps
slew whatever the pin's own slew, so their setup side had no room for the buffer.

Three changes followed, for t21:

- The views' checks are tables over the input slew, with the clock port at the top tree's slew (b4fa8f8, 70bdba3),
  so that a sharp pin is no longer timed at 150 ps.
- Each partition's answer on the configuration bus takes a register stage in the spine (95d3b9b). The access takes
  one cycle more; the top's bench (15 runs) and coverage pass on it.
- The 6 ps of extra hold at the partitions' clock pins in the flow mode goes (95d3b9b), since the views now carry the
  partition's own variation and clock slew, which that margin stood for.


Views for the top's layout
==========================

The top can now be laid out on early views and take the final views at its ECO. ``TOP_LAYOUT_VIEWS`` names the
views that the layout stages read (synthesis to finish). It defaults to ``PORT_VIEWS``, so ``make signoff`` from a
clean checkout builds the partition, its views and then the top as before. The ECO variant, which holds the ECO,
the final report and the GDS, always reads ``PORT_VIEWS``. A top laid out on the early views of p13 takes the final
views at its ECO like this::

    make top-final TOP_LAYOUT_VIEWS=build/cnm_port/views-p13cts
    make top-eco

ORFS reruns synthesis when a stage's Liberty files are newer than its results, so the final views reach no stage
before the ECO unless they are also the layout views.

What was not checked
====================

- t12 and t13 were laid out on p16-eco's views, not on the final partition p17's; they differ by the six scan-output
  buffers and the ECOs' flavour swaps. Neither was routed, so neither has taken p17's views at an ECO.
- The tree stage of t12 and t13 was timed with one corner loaded on placement parasitics, and global routing of t13
  on global-route parasitics; nothing of them is extracted.

- Every figure rests on the early views, whose timing comes from the partition's tree database with estimated
  parasitics and lacks main's SRAM clock-pin buffers, and on global-route estimates, not extraction.
- The hook ran on t10's routes without repair, loaded in a run of its own, and not inside the stock global routing
  stage from the tree database: that stage with the final hook was not run end to end. The tree stage, whose
  partition alignment moved into a shared file, was not run again either.
- Hold in the shift mode at FF keeps -1.9 ps on 14 partition event inputs. The flow times the functional clocks with
  ``scan_en`` free, and the reference register of the port budgets differs in the shift mode.
- Flat timing of the grant loop was not measured again. The repair at global routing left 5 SLVT cells in the
  loop's logic, each on a path of its own that fails without it.
- The 5_1_grt SPEF comes out as one file per corner (``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``).
