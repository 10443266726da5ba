==========================
B0 timing ECO at 850 MHz
==========================

The B0 stepping raises the core clock from 820 to 850 MHz (1,176.5 ps) by a timing ECO on the routed A0
databases. Logic, outline, pins, SRAMs, power grid and clock tree stay as A0 left them. A round may swap a cell's
threshold voltage, give it a larger drive, add buffers or move cells, and then routes only the nets that it changed.
The partition is changed once and serves all eight placements, and the top is changed on the B0 partition's views.

How a round works
=================

``make b0-partition`` and ``make b0-top`` run the rounds listed in ``B0_PORT_ROUNDS`` and ``B0_TOP_ROUNDS``. Round N
is the flow variant ``b0-N``. It reads the previous round's final database, or a copy of the A0 one (``B0_PORT_A0``,
``B0_TOP_A0``), with its extraction, and times it at SS and FF against the A0 SDC with the period patched to
1,176.5 ps (``eco/sdc_850mhz.patch``, applied to copies in ``build/b0/constraints``). The round script
``eco/b0_round.tcl`` then works in this order:

1. Every cell on a failing setup path at SS one flavour faster, LVT in the first pass and SLVT in later ones, while
   the level's SLVT share stays under ``B0_SLVT_CAP_PCT``. Flavours of one cell have the same outline and pins, so
   these swaps keep every wire.
2. On the worst failing paths, each driver one drive larger, kept only where its path gains and the total negative
   slack does not lose.
3. In the rounds listed in ``B0_PORT_BUFFER_ROUNDS`` and ``B0_TOP_BUFFER_ROUNDS``, a BUFx4f beside each weak driver
   with a single load that sees a slower edge than ``B0_BUFFER_SLEW_PS`` (50 ps) on a failing path, where no larger
   drive exists.
4. Cells of failing hold paths at FF one flavour slower, where setup keeps its margin.
5. Cells whose outline or place changed are legalized with every other cell locked, and their nets lose their wires.

Every change counts against the budget of ``B0_CHANGE_LIMIT_PCT`` of the A0 database's cells, carried from round to
round in ``b0_changes.txt``. The changed nets are then routed by ``eco/route_changed.tcl``, which holds every other
routed net as fixed special wiring with its own wire detached, so that the router reads and changes nothing else,
and checks afterwards that each held net has its wire back unchanged. A violation that the router cannot mend
against a held wire sends the route round again with the held nets that the violation names. The stock final
report and GDS follow, and ``make b0-record`` times the result on its own extraction and writes the round's row
below. ``B0_FROM=route`` or ``B0_FROM=report`` runs a round again from that step.

``make b0-checks`` counts the changed cells of each level against its A0 database (``eco/change_share.py``; at most
4%), the SLVT share (at most 28%, by the physical checks' script) and runs flat timing of the top with all eight
partitions at 850 MHz, at SS and FF in both modes, by the physical checks' sessions. ``make b0-share-fails`` shows
the share check failing on a copy of the partition with 5% of its cells moved. Sign-off of each level is
``signoff/cnm_port_b0.toml`` and ``signoff/cnm_b0.toml``, with a ``[frozen]`` table on the A0 database.

Rounds
======

.. csv-table:: ECO rounds at 850 MHz, each timed on its own extraction
   :header: "Level", "Round", "Setup WNS at SS (ps)", "Setup TNS at SS (ps)", "Failing endpoints", "Hold WNS at FF (ps)", "Changed in the round", "Changed since A0", "SLVT share"

   "cnm_port", "1", "10.8", "0.0", "0", "8.2", "1464", "1464 (2.38%)", "2.31%"
   "cnm_port", "2", "10.8", "0.0", "0", "8.2", "0", "1464 (2.38%)", "2.31%"
   "cnm", "1", "-1.0", "-1.0", "1", "8.7", "88", "88 (0.41%)", "5.63%"

The partition rows are the rounds on p21-eco, the RTL of 9407fb3, written over those on p17 that the next section
describes (record "The cut path's two mends", section "Partition p21 and top t23"). The top row is round 1 on
t23-eco, with the flow's setup exception on the scan inputs, written over that on t21-patch6.

Partition rounds on p17
-----------------------

The partition's A0 database is p17, signed off at 820 MHz ("Partition A0 on the reworked RTL", section "p17: port
buffers on the scan outputs"). Timed by the round script at 850 MHz it read setup -19.9 ps at SS (TNS -241.8 ps) and
hold +0.4 ps at FF.

A first run of the rounds at a 0 ps setup margin swapped 161 cells one flavour faster (126, then 35) and 10 cells
one flavour slower for hold, and read setup +0.1 ps; no cell changed outline or place, so no net was routed again.
Its sign-off run (``signoff/cnm_port_b0.toml``, 4 jobs, stopped after the power and IR groups) failed three
groups:

- slack: setup -1.1 ps at SS on one endpoint, ``req_grant`` to ``u_detector.u_request_register/request_low[3]``;
- sdc: the grant loop's port budgets, which that file still gave as 85% and 80% of the period, where the SDC takes
  those shares of the period less the 35 ps uncertainty;
- power and IR: the workload ran at 820 MHz.

The rounds now repair setup to a 10 ps margin (``B0_SETUP_MARGIN``), and the sign-off file takes the loop's budgets
less the uncertainty (82.4% and 77.5% of 1,176.5 ps) and runs the workload at 1.1765 ns. With the margin, round 1
swapped 430 cells faster and 9 slower (438 cells, 0.72% of 60,458) and read setup +10.4 ps and hold +0.4 ps; round 2
found nothing left to change. The rows above are that run.

The whole sign-off run of round 2 (``signoff run signoff/cnm_port_b0.toml -j 4 --record``, 79 minutes beside a
detailed routing run of the top) says SIGNOFF PASS for ``cnm_port_b0``: 29 checks pass, the frozen check on logic,
pins, outline and clock tree against p17 among them, with setup +10.4 ps and hold +0.4 ps, IR drop 0.36% (2.5 mV)
and 12.9 mW on the bench workload at 1.1765 ns. Its figures are in ``runs/signoff.csv``. Hold keeps A0's +0.4 ps,
which the rounds did not touch: the partition's hold is as thin at B0 as at A0.

Top round 1 on t15h
-------------------

The top's A0 database is t15h after its in-place ECO ("Top closure on the early partition views", section "Partition
inputs, far leaves and port budgets"), on p17's views; the round runs on the views of partition round 2 (``make
b0-views``). At 850 MHz it read setup -47.4 ps at SS (TNS -584.2 ps) and hold -15.6 ps at FF. Four passes swapped
212, 45, 9 and 1 cells one flavour faster and 14 slower for hold; TNS fell to -129.0 ps on 13 endpoints, and the
worst did not move: ``notify_rx_valid``, which arrives at 55% of the period, into the received counter's clock-gate
enable, every cell of it already SLVT. No cell changed outline or place, so no net was routed again. 257 cells
changed against A0 (1.20% of 21,375), and the SLVT share is 4.62%.

Top round 1 on t17
------------------

The top's current A0 database is t17 after its in-place ECO ("Top closure on the early partition views", section
"t17"), and the row above is its round 1, written over t15h's. At 850 MHz it read setup -29.5 ps at SS (TNS -242.2 ps)
and hold +9.0 ps at FF. Four passes swapped 217, 43, 1 and 1 cells one flavour faster; TNS fell to -38.1 ps on 2
endpoints, and the worst did not move: ``notify_tx_ready`` into ``u_top_registers.sent_delayed``, the register of the
sent event, which unit placement left at the west end of the spine. No cell changed outline or place, so no net was
routed again. 262 cells changed against A0 (1.29% of 20,250), and the SLVT share is 4.74%.

The sign-off run of ``cnm_b0`` on it (t17's B0 round 1, 4 jobs, in the groups finished by this record) reads setup
-32.6 ps at SS on 2 endpoints, the same 6 slew misses at SS as A0, and passes the frozen check against t17-eco, the
partition's LEF, equivalence, lvs and the rest of the groups finished. Round 1 on t15h read -47.4 ps (TNS -129.0 ps,
13 endpoints, 257 cells).

Top round 1 on t21-patch6
-------------------------

The top's A0 database is now t21-patch6, the ECO variant ``eco`` ("Top closure on the early partition views",
section "The patch at a smaller margin"), and the row above is its round 1, written over t17's (t17's row is the last of the
table of earlier rounds below). At 850 MHz it read setup -18.2 ps at SS (TNS -64.2 ps) and hold -3.0 ps at FF in the
round's own session. Four passes swapped 76, 8, 2 and 2 cells one flavour faster and left -2.9 ps on 2 endpoints,
the sent counter's carry into ``u_top_registers.u_sent_counter.value[31]``; sign-off of that result
(``--only slack,frozen``) read the same -2.9 ps, and the frozen check passed. A fifth pass swapped one more cell and
took the worst slack to +5.3 ps, and the top's rounds now take up to 8 passes (``B0_TOP_VT_PASSES``). No cell changed
outline or place, so no net was routed again. 88 cells changed against A0 (0.42% of 21,137), and the SLVT share is
4.99%. Since no wire moved, the A0 database's 4 routing misses stand in B0 as well.

The whole sign-off run of ``signoff/cnm_b0.toml`` on it (``-j 5``, ``--record``; drc, the last group, had not
finished after 80 minutes when this record was written, so the run has no verdict line or csv row) passed slack
(30 of 30: setup +14.3 ps at SS at 1,176.5 ps, hold +6.3 ps at FF), frozen (4 of 4, against t21-patch6),
equivalence, lvs, clocks, electrical, corners, power, IR drop, gate-level simulation, the bench (15 of 15), coverage
and mutants, and failed routing at the A0 database's 4 corner-spacing spots.

Rounds on the earlier A0 databases
==================================

These rounds ran on the partition and top of the frozen RTL, before the grant-loop rework, except the last row,
the top's round 1 on t17 of the reworked RTL; their databases are superseded.

.. csv-table:: Earlier ECO rounds at 850 MHz, on superseded A0 databases
   :header: "Level", "Round", "Setup WNS at SS (ps)", "Setup TNS at SS (ps)", "Failing endpoints", "Hold WNS at FF (ps)", "Changed in the round", "Changed since A0", "SLVT share"

   "cnm_port", "1", "-45.6", "-851.8", "54", "8.4", "204", "204 (0.34%)", "1.10%"
   "cnm_port", "2", "-38.8", "-833.9", "54", "8.4", "3", "207 (0.34%)", "1.10%"
   "cnm", "1", "-104.6", "-884.4", "35", "-35.7", "213", "213 (0.91%)", "4.92%"
   "cnm (t17)", "1", "-29.5", "-38.1", "2", "9.0", "262", "262 (1.29%)", "4.74%"

The partition's A0 database (``make partition-eco`` of the main build, 60,600 cells with the two SRAMs) timed with
the same script at 850 MHz read setup -45.6 ps at SS (TNS -1,429.3 ps, 90 endpoints) and hold +8.4 ps at FF. Of
the failing endpoints, 50 start at ``req_grant``, 14 at the request register's own registered grant
(``grant_event``) and 14 in the window engine's update pipeline, which ends at ``decode_word``.

Partition round 1: flavours and drives
--------------------------------------

The round aimed at every failing path at once, since most of them had RVT cells left: the grant event's path into
``request_low`` went through ten RVT gates, the worst of them a NAND2x1 driving 17 loads with 186 ps of slew. Four
passes of flavour swaps changed 195 cells (141, 38, 11 and 5), 179 of them in the first two passes, and two passes of
larger drives kept 11 of the sizes tried. Only those 11 changed outline, so 28 nets lost their wires. The first
route ended with one short on M2 against a held net (``_011907_``) after ten passes, and the second, with that net
routed again too, ended clean::

    [INFO FLW-0942] Round 1: 195 threshold-voltage swaps, 11 larger drives, 0 buffers, 0 hold swaps; 204 cells changed in the round, 204 of 60600 (0.34%) since A0.
    [INFO FLW-0961] Changed nets routed, 0 violations left.
    [INFO FLW-0966] 60421 held nets kept their wires; 29 nets routed again.

TNS fell from -1,429.3 to -851.8 ps and the failing endpoints from 90 to 54, but the worst path did not move, because
every cell on it was SLVT already. All that is left starts at ``req_grant`` and ends in the request register
(``request_low`` and ``notified``). The grant comes in at the loop corner (121.2, 0.0), climbs to buffers at about
(108, 19), runs west to (80, 19) and comes down to the AOI21x1 gates at (79, 2) that load the request flops, which
stand back at (114, 1) beside the corner. Each AOI21x1 then drives 35 um of wire back east with 82 ps of slew, and
the flop's setup time grows to 34.7 ps at that slew::

    1    6.9   79.8   38.8 1414.8 ^ u_detector.u_request_register/_495_/Y (AOI21x1_ASAP7_75t_SL)
                82.0    7.6 1422.4 ^ u_detector.u_request_register/request_low[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      -34.7 1376.8   library setup time
                             -45.6   slack (VIOLATED)

The AOI21 has no larger drive in the library, so this is where round 2 puts a buffer.

Partition round 2: buffers behind the weak gates
------------------------------------------------

With ``B0_BUFFER_SLEW_PS=50`` the round found no flavour or drive left to change on the failing paths, and put a
BUFx4f beside each of the three AOI21x1 gates that load ``request_low[0]``, ``[3]`` and ``[5]``
(``_501_``, ``_495_``, ``_499_``, 82 to 88 ps of slew at the flop). Six nets were routed again, clean in one try
(247 s). On the worst path the AOI21 now takes 17.5 ps instead of 38.8, the buffer 23.0 ps, and the flop's setup
time falls from 34.7 to 27.2 ps with 31 ps of slew at its input, so the worst slack moved from -45.6 to -38.8 ps.
The arrival at the flop is the same as before: the time goes in the grant's distribution, 134 ps from the pin to
the AOI21, of which 57.8 ps is the INVx13's 28 um run west to ``place6840``. What is left needs the grant's buffer
tree moved down to the row of the request logic, or the request register reworked as the grant-loop rework
does; a round of buffers and sizes cannot reach it.

Sign-off of the partition
-------------------------

``signoff run signoff/cnm_port_b0.toml --only timing,frozen,goals -j 4`` on round 1 (15 minutes)::

    PASS  frozen       4 of 4 items passed
    FAIL  electrical   0 of 13 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.052734 ns (at least 0), req_grant to u_detector.u_request_register/request_low[3]$_DFF_P_/D; 85 of 10799 endpoints miss, by 1.388 ns in all
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.061027 ns (at most 0.058825), u_window_engine.u_gate.head[0]$_DFF_P_/CLK at 0.3421, mean 0.2811; 3 of 383 port registers over
    ERROR goals        1 of 2 items passed
            error die_area_um2: this run measured no figure die_area_um2

The frozen check passes on logic, pins, outline and clock tree against the A0 database. Hold passes at every corner
and mode, and the period goal of 1.1765 ns is met by the SDC. Sign-off reads setup 7.1 ps worse than the round's
own timing and counts 85 endpoints against 54, as at A0, because the two take different reference flops for the
port budgets. The electrical misses are A0's slew and load on long routed nets. The port skew bar is 5% of the
period, so it falls from 61.0 to 58.8 ps at 850 MHz, and the A0 tree misses it by 2.2 ps at the same three
registers; the frozen tree leaves that to A0. The area goal needs the placement check, which ``--only`` left out.

The same run on round 2 (``-j 3``, 15 minutes) reads setup -46.0 ps on the same path, 85 endpoints by 1.37 ns in
all, with the other items as on round 1; frozen passes with the three buffers added. Its clocks group also lists
the A0 clock-pin slew at TT (142 ps at ``perform_code[21]``, 28 pins over 60 ps).

Top round 1: flavours only
--------------------------

The top ran on the views written from partition round 2 (``make b0-views``, one corner a session, 3.5 minutes for
the three). Its A0 database timed at 850 MHz read setup -109.5 ps at SS (TNS -1,850.1 ps) and hold -35.7 ps at FF.
The worst endpoints are the grant into ``u_port3/req_grant`` (-109.5 ps), scan inputs of the partitions after
150 to 200 um of spine wire (-62.1 ps at ``u_port2/scan_in[0]``), the ``cfg_addr`` broadcast (-53.9 ps) and the
enables of clock gates in the register block and the suppression table (-51.2 ps). Round 1 changed flavours only,
so no wire moved and the database went to the final report as it was: 220 swaps in four passes on 213 cells
(0.91% of 23,402) took TNS to -884.4 ps with 35 endpoints left, and the worst slack to -104.6 ps on the same grant
path. The hold miss is a scan input straight into a flop, with no cell to slow down.

``signoff run signoff/cnm_b0.toml --only timing,frozen,goals -j 1`` on top round 1 (18 minutes)::

    PASS  frozen       4 of 4 items passed
    FAIL  electrical   6 of 13 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[48], scan_out[51], scan_out[52]
    FAIL  slack        22 of 30 items passed
            fail setup/func/SS: -0.10459 ns (at least 0), u_suppression_table.suppressed_bits[63]$_SDFF_PN0_/QN to u_port3/req_grant; 38 of 7283 endpoints miss, by 0.9251 ns in all
            fail output_setup/func/SS: -0.019396 ns (at least 0), u_reset_pipeline.u_top_stage/stage_n$_DFF_P_/QN to notify_rx_ready; 1 of 176 endpoints miss, by 0.0194 ns in all
            fail hold/func/FF: -0.02847 ns (at least 0), scan_in[50] to u_top_registers.u_read_data.data[23]$_SDFF_PN0_/SI; 4 of 7236 endpoints miss, by 0.0492 ns in all

Sign-off agrees with the round on setup (-104.6 ps). The hold misses, the unbuffered scan outputs and the clock-pin
slew at TT (161 ps, 16 of 3,105 pins over 60 ps) are A0's, and ``notify_rx_ready``, 0.05 ps short at 820 MHz, is
19.4 ps short at 850. The bench goals need the function group, which ``--only`` left out.

Top round 2: drives and buffers, stopped in its first routing pass
------------------------------------------------------------------

A first run of the top that did everything in one round (``B0_TOP_SIZE_ROUNDS=1 B0_TOP_BUFFER_ROUNDS=1``) shows what
round 2 holds::

    [INFO FLW-0940] Round 1, threshold-voltage pass 4 (27 cells faster): setup SS WNS -104.6 ps TNS -884.4 ps; hold FF -35.7 ps.
    [INFO FLW-0940] Round 1, drive strength pass 2 (8 cells larger): setup SS WNS -98.5 ps TNS -502.6 ps; hold FF -35.7 ps.
    [INFO FLW-0940] Round 1, buffers (7 inserted, their nets without wires): setup SS WNS -72.4 ps TNS -473.1 ps; hold FF -35.7 ps.
    [INFO FLW-0942] Round 1: 220 threshold-voltage swaps, 55 larger drives, 7 buffers, 0 hold swaps; 270 cells changed in the round, 270 of 23402 (1.15%) since A0.
    [INFO FLW-0946] Nets to route again: 177.

The figure after the buffers leaves out the wires of the seven buffered nets, so it is better than the layout will
be. The 177 nets come to 6,208 um, most of it long spine wire, and the first detailed pass ended after 16.5 minutes
and 9.1 GB with 1,641 violations (539 shorts and 297 end-of-line keep-outs on M2), against 73 to 160 on the
partition. At that rate the route could not finish in the time left, so that run was stopped there and has no
database or row. The long spine nets need room that the held wires of a full top do not leave: the next try should
free the held nets that run alongside the changed ones in the same channel, or route the spine nets in a pass of
their own before the short ones.

Checks
------

``make b0-checks`` on partition round 2 and top round 1:

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Changed cells against A0 (at most 4%)
     - 207 of 60,600 (0.34%): 204 swapped or resized, 3 added
     - 213 of 23,402 (0.91%): 213 swapped
   * - SLVT share (at most 28%)
     - 1.10%
     - 4.92%

Flat timing of the top with all eight partitions at 850 MHz (``make b0-flat-timing``, the physical checks'
sessions on the B0 netlists, extractions and top SDC) fails, as it does at A0:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Time
   * - SS, functional
     - -374.8
     - -94.0
     - 944 s
   * - SS, shift
     - +3,874.4
     - -19.8
     - 544 s
   * - FF, functional
     - -57.5
     - -56.2
     - 836 s
   * - FF, shift
     - +4,064.8
     - -14.3
     - 527 s

The worst setup path at SS is the ``cfg_addr`` broadcast from the register port to all eight partitions, a 118 fF
net that the partition views give no slew limit and that no B0 round touched::

      max    -374.8  u_register_port.u_core_side.u_access.data[35]$_DFF_P_/QN -> u_port3/u_registers.address_r[3]$_DFF_P_/D

The hold misses are those of A0's flat run at SS and FF (-94.4 and -56.2 ps at 820 MHz), on the scan inputs.

``make b0-share-fails`` moved 3,030 cells of a copy of the partition by one site, and the share check failed on it
with 3,220 of 60,600 cells changed (5.31%).

Time of each step
-----------------

On 4 threads, beside other runs:

.. list-table::
   :header-rows: 1

   * - Step
     - Partition round 1
     - Partition round 2
     - Top round 1
     - Top round 2
   * - Edit and legalization
     - 225 s
     - 236 s
     - 88 s
     - 322 s
   * - Routing of the changed nets
     - 1,196 s (28 nets, two tries)
     - 247 s (6 nets, one try)
     - none
     - stopped after 993 s (177 nets, first pass)
   * - Final report and GDS
     - 345 s
     - 371 s
     - 361 s
     -
   * - Record (timing, shares)
     - about 150 s
     - about 150 s
     - about 150 s
     -

The partition's views took 3.5 minutes for three corners, and the sign-off trial 15 minutes on 4 jobs.

What failed on the way
----------------------

- A full detailed route of the partition after a change takes 17 to 19 GB (the A0 rerouting tries), more than a
  session may use here, so only the changed nets are routed, with every other net held.
- The router deleted the wires of nets marked special, so each held net's wire is detached while the router runs
  and attached again after; the route session checks that every held net has its wire back with the same entries
  and length.
- On the routed database the router crashed writing pin access points back (``dbITerm::setAccessPoint``) once cells
  had new masters. A session from the DEF avoided the crash, but a database read from DEF has no module hierarchy,
  and the final report's SPEF then did not annotate the nets of ``u_detector.u_request_register`` (STA-1650): the
  first round 1 read +2.1 ps for that reason. The route now runs on the round's own database with the stored access
  points cleared first.
- A second global route in the same session stopped the router with DRT-0218, so a retry is a new session.
- A buffer judged in the round on estimated wires read the SPEF of those nets through a second ``read_spef``, which
  replaced the whole extraction and made every path look faster. Buffers are therefore placed by rule and judged on
  the next extraction only.
