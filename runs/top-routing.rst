=====================================
Top on the routed partition's views
=====================================

Run t5 builds the top from synthesis on the views of the routed partition p12-final (LEF and one Liberty view per
corner, each written in a session of its own from the partition's database and SPEF, without input drivers). It
started at commit 6451ffb, whose flow and RTL equal c31a58c; the top SDC's bound on ``scan_en`` (commit 3db67a2)
came in at the clock tree stage.

t5-place
========

Setup at SS after placement, ideal clocks, placement parasitics::

    setup slow wns_ps 1.2 tns_ps 0.0
    setup fast wns_ps 178.8
    hold fast wns_ps -5.7

The worst path is the grant loop, from ``u_port7/req_info[1]`` through the arbiter to ``u_port4/req_grant``, at
+1.2 ps. The views carry the partition's tree: clock to ``req_info`` reads 388 ps at SS in the view, and the clock
pin's tree delay groups (229 ps early, 325 ps late) stand with it.

t5-cts
======

The first tree stage held its setup repair on one path for 20 minutes at -171 ps: ``scan_en`` into the clock gates
of the register port, which is clocked by ``reg_clk``. The flow times ``scan_en`` free (for hold repair on shift
paths), with eight core periods for its setup into the core; into the register port's gates the one-period bound on
the core-to-register crossing took precedence over that multicycle path. Sign-off never times this path (it holds
``scan_en`` by case analysis in both modes). The stage was stopped, the flow's SDC now gives ``scan_en`` the same eight
core periods into ``reg_clk`` by a bound of its own, and the stage ran again from the placed database.

The tree builder put the 151 partition and gate clock pins on its macro tree and 367 flops on the register tree,
and balanced them with 187 delay buffers. Leaf alignment then aimed every leaf at 702.9 ps (the partitions' internal
tree included) and reached a mean of 708.2 ps in three rounds. Repair against budgets that follow the tree::

    setup repair: removed 27 buffers, inserted 113, resized 737 (475 to another flavour)
    hold repair: 2,328 hold buffers at a margin of 10 ps, then 3,403 more at 25 ps
    worst slack max -31.5
    worst slack min 23.1

The setup left is on the partitions' ``scan_in`` pins, timed in the flow against the core clock with ``scan_en``
free.

t5-route
========

Global routing had no overflow after its extra iterations (3 minutes 24 seconds)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              745428        185840           24.93%             0 /  0 /  0
    M3              867413        106532           12.28%             0 /  0 /  0
    M4              683486        166340           24.34%             0 /  0 /  0
    M5              607820         36919            6.07%             0 /  0 /  0
    M6             1145444        100607            8.78%             0 /  0 /  0
    M7             2144128          4359            0.20%             0 /  0 /  0

Detailed routing on 8 threads, beside the partition's ECO and sign-off runs, left 14,104 violations after its first
pass (35 minutes), 4,079 after the second (46 minutes), mostly end-of-line keep-outs on M2 and M4 and spacing on M3,
3,056 after the third (about 30 minutes), then 382, 234, 221, 219 and 215 in passes of two to three minutes. The
router's report after the fifth pass (``5_route_drc.rpt-5.rpt``) shows what is left: every one of the 221
violations touches a supply net, in two places::

    left edge, M3/V3/M4, VDD against ports   121   x = 0.44 to 0.54 um: port pins (reg_rdata, reg_addr, scan_in,
                                                   scan_out) beside the vias of the first M5 strap (offset 0.3 um)
    y = 144.61 um, M5/M6, VSS against nets   100   the wires of ports and spine nets where they pass the ends of
                                                   the spine's M5 straps (y = 144.62 um), which end on an M6 VSS
                                                   stripe (144.46 to 144.75 um) just below the upper row of
                                                   partitions (which starts at 144.72 um)

Both are supply shapes that the router does not move, so the passes no longer reduce them. The run was stopped after
its eighth pass. No GDS, ECO or sign-off run of t5 exists.

t6: the top again with the grid moved
======================================

Run t6 (commit ae4b33b) rebuilds the top from its floorplan with the first M5 pair 1.38 um from the left edge and
the M6 pairs moved so that the spine's M5 straps end 0.6 um or more from the nearest one. In the new floorplan the
first M5 straps stand at 1.32 um (VSS) and 1.51 um (VDD), and the last M6 pair below the upper row of partitions
ends at 144.03 um, against 144.75 um before. Placement read setup +1.3 ps at SS and hold -12.0 ps at FF (ideal
clocks). The tree stage aimed the leaves at 715.1 ps and left setup at -24.1 ps and hold at +16.5 ps, with 2,566
and then 3,321 hold buffers. Global routing had no overflow (382,249 um of wire). Detailed routing (run again from the
global route after the first attempt died with its session, 8 threads) took the violations from 14,767 after the
first pass (30 minutes) to 4,241 (51 minutes), 3,205 (38 minutes), 195 (25 minutes) and 27 (8 minutes), and then
held at 23 through the router's guide and stubborn-tile passes. The left edge and the spine's strap ends, the two
places of t5, are clean. All 23 sit in one band at the top of the die (``5_route_drc.rpt-10.rpt``)::

    Short        net:VDD net:net175   (459.431, 251.740) - (459.433, 251.795) on M5
    Short        net:net19 net:VSS    ( 85.749, 251.356) - ( 85.859, 251.360) on M6
    ...          14 shorts and 4 spacing on M5 with VDD at y = 251.74 um, 5 shorts on M6 with VSS at y = 251.36 um

The nets join the upper row's die-edge pins (for example ``u_port3/enq_event[1]``, an M5 shape from y = 251.256 to
251.640 um on the partition's edge) to their input buffers in the top's last row. At the new M6 offset an M6 VSS
strap lies over that whole band of pins (251.356 to 251.644 um), and the M6 VDD strap just above it starts the top's
M5 VDD straps 0.1 um above the pins. The pins can then be reached only along M5 between those straps; where a strap
stands beside the pin (``enq_event[1]`` at x = 459.408 to 459.432 um, the VDD strap from 459.432 um) there is no way
in. On the spine side the M5 strap ends stand as close to the pins (0.1 um), but with no M6 strap over the pins they
routed clean.

No offset at the 4.32 um pitch keeps the M6 pairs 0.3 um off all four bands of partition pins (y = 4.32, 110.86,
144.72, 251.26 um) and 0.5 um off the two strap ends. A pitch of 4.672 um at an offset of 1.104 um keeps each 1.2 um or
more away. The top's grid now uses it, and a check after the grid is built (``flow/cnm/pin_clearance.tcl``) fails
the floorplan stage when an M6 supply shape comes within 0.3 um of any partition pin: on t6's grid it names the 172
die-edge pins of the upper row, on the new one none of 1,552. ``make pin-clearance-fails`` shows it failing on a
grid with one strap laid over ``u_port0/enq_valid``.


t7: the top on the grid clear of the partition pins
===================================================

Run t7 (commit 831e104, views of e2-in-place, 8 threads) builds the top from synthesis on the new grid. Its floorplan
stage passed the clearance check::

    [INFO FLW-0972] Pin clearance: 1552 partition pins, none within 0.3 um of an M6 supply shape.

Placement read setup +0.7 ps at SS (ideal clocks). The tree stage aimed the leaves at 718.3 ps (mean 724.3 ps after
four rounds) and left setup at -18.7 ps and hold at +23.8 ps, with 2,472 and then 3,230 hold buffers. Global routing
had no overflow (389,040 um of wire). Detailed routing left 15,038 violations after its first pass (35 minutes on 8
threads, beside other runs; t6 had 14,767) and 3,974 after its second (48 minutes; t6 had 4,241). That run ended
with the machine's session in its third pass.

t7-route: detailed routing from the saved global route
======================================================

Detailed routing ran again from t7's global routing database (``make top-final NUM_CORES=8``, same commit content)
and converged in five passes, 2 h 32 min on 8 threads with a peak of 14.2 GB::

    Completing 100% with 12224 violations.     (pass 0)
    Completing 100% with 3741 violations.      (pass 1)
    Completing 100% with 3192 violations.      (pass 2)
    Completing 100% with 142 violations.       (pass 3)
    Completing 100% with 0 violations.         (pass 4)
    Total wire length = 344312 um.

With the M6 straps clear of the partition pins, nothing was left at the upper row's die-edge pins, where t6 had
held at 23. The first GDS merge then failed, since the top streamed no GDS for the partition cell::

    [ERROR] LEF Cell 'cnm_port' has no matching GDS/OAS cell. Cell will be empty.

The top now streams the partition's ECO GDS (``ADDITIONAL_GDS``), and the final stage wrote the GDS. Its own timing
at SS on the routed extraction read setup -113.0 ps (TNS -7,254 ps) and hold -29.9 ps at FF. The worst setup path was
a scan input carried to ``u_port2/scan_in[0]`` over about 200 um of spine wire (155.8 ps of wire delay and 471 ps of
slew ahead of one buffer); the flow's check found 230 slew violators.

t7-eco: threshold-voltage swaps on the routed top
=================================================

``make top-eco`` ran the in-place ECO of the partition on the routed top (``flow/common/eco.tcl``)::

    [INFO FLW-0980] Routed database: setup SS WNS -108.6 ps TNS -7220.7 ps, FF WNS 124.7 ps; hold FF -35.7 ps, SS -25.9 ps.
    [INFO FLW-0980] Setup swap round 6 (25 cells faster): setup SS WNS -60.9 ps TNS -208.0 ps, FF WNS 130.4 ps; hold FF -35.7 ps, SS -25.9 ps.
    [INFO FLW-0991] In-place ECO: 778 cells changed flavour, no cell added, moved or removed.
    [INFO FLW-0993] Wires unchanged: 24285 routed nets, 1426630 entries.

The hold misses are scan inputs going straight into a flop, with nothing on the path to slow down. What is left
needs buffers, so new cells.

.. image:: cnm_final.png

The final top (``make top-picture``, fill and taps left white): the suppression table (red) and the top registers
(purple) in the spine's centre, the register port (green) at the west end and the builder (yellow) to the east.

t7-signoff: the top's first sign-off run
========================================

``signoff run signoff/cnm.toml -j8 --record`` on the ECO's database (commit be78421, 1 h 26 min on 8 cores; the drc
check, on 271 windows, ended 82 minutes into it). A first run was stopped after its crossings check failed on 82 crossings without an
entry; the register port's handshake synchronizers, the two reset synchronizers and its two qualified buses are now
listed in ``signoff/cnm.toml``, and the crossings check passes with them. The second run::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 154 pins over; worst wire1849/A 0.4857 ns (at most 0.32), _18498_/A1 0.4705 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[48], scan_out[51], scan_out[52]
    FAIL  slack        22 of 30 items passed
            fail setup/func/SS: -0.06086 ns (at least 0), u_suppression_table.suppressed_bits[80]$_SDFF_PN0_/QN to u_port3/req_grant; 10 of 7283 endpoints miss
            fail output_setup/func/SS: -4.6e-05 ns (at least 0), u_reset_pipeline.u_top_stage/stage_n$_DFF_P_/QN to notify_rx_ready
            fail hold/func/FF: -0.02847 ns (at least 0), scan_in[50] to u_top_registers.u_read_data.data[23]$_SDFF_PN0_/SI; 4 of 7236 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 161.38 ps (at most 60), u_reset_pipeline.u_column0_stage/stage_n$_DFF_P_/CLK; 16 of 3105 pins over
    PASS  drc          3 of 3 items passed
            note: the deck ran on 271 of the die's 1352 windows; --seed draws others
    FAIL  levels       0 of 1 items passed
            fail cnm_port: .../port-3/report.json says FAIL
    SIGNOFF FAIL cnm (not signed off): 25 passed; failed: slack, clocks, electrical, levels

The other passes include lvs, equivalence, rtl, crossings, IR drop (0.45%, 3.2 mV), power (103.5 mW on the bench
workload, 100.2 mW of it in the partitions) and gate-level simulation. The misses of slack, clocks and electrical went
into ``signoff/pending`` after the run had started, so it printed them as failures. The levels check reads the
partition's last whole run, which had been made before the partition's pending list and said FAIL.

The long nets come from one gap. The partition views give their input pins no slew limit, so the top's repair saw
only the driver's side of a net that ends at partition pins. In a session of its own on the top's netlist and
extraction (SS, no derates), the ``cfg_addr[3]`` broadcast from the register port at the spine's west end to all eight
partitions reads::

     118.4   23.5   14.6  843.4 v _14022_/Y (CKINVDCx8_ASAP7_75t_SL)
           2224.0  740.7 1584.1 v u_port3/cfg_addr[3] (cnm_port)
                          -10.9   slack (VIOLATED)

The net is 118 fF and about 16 kOhm, and sign-off does not count the 2.2 ns of slew at the pin. Flat timing
(``make phys-flat-timing``, both levels' netlists and extractions, 5% derates) reads it at -331.8 ps at SS, through the
partition's hold buffers on that input. The same session found the scan input hold miss at -94.4 ps (SS) and -56.2 ps
(FF). The clock insertion check puts the register port's read data flops 100.6 ps after the mean of the port-path
registers at SS, against a bar of 61 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (t7-route)
     - After the ECO (t7-eco, sign-off)
   * - setup WNS at SS
     - -108.6 ps (ECO's timing)
     - -60.9 ps, 10 endpoints
   * - setup TNS at SS
     - -7,220.7 ps
     - -208.0 ps (ECO's timing)
   * - hold at FF
     - -35.7 ps (ECO's timing)
     - -28.5 ps, 4 endpoints
   * - slew at SS
     - 230 violators (flow's check)
     - 154 pins over 320 ps
   * - flat setup and hold at SS
     - -
     - -331.8 ps, -94.4 ps

Not run: a sign-off run of the top after the pending rows and the partition's new whole run, and any repair of the
long nets. The drc check ran on 271 windows of 1,352 that the command drew.

