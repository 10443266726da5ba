==================================
Partition sign-off and routed ECO
==================================

p12-final: sign-off of the routed partition
===========================================

The routed partition of p12-route (fill, final report and GDS by the stock flow, commit c31a58c) was run through
``signoff run signoff/cnm_port.toml`` in full (53 minutes on 4 jobs). It passed 24 checks, among them drc, lvs,
equiv, ir, power, gatesim, crossings, bench, coverage and mutants, and failed three; its record check was an error
for want of a row in ``runs/signoff.csv``::

    FAIL  electrical   0 of 13 items passed
            fail slew/func/SS: 56 pins over; worst _056676_/A2 0.4612 ns (at most 0.32)
            fail capacitance/func/SS: 5 pins over; worst _056675_/Y 26.9 fF (at most 23.04)
    FAIL  slack        32 of 36 items passed
            fail setup/func/SS: -0.17496 ns, u_window_engine.perform_is_write$_DFF_P_/QN to
                 u_window_engine.u_bank1.u_ram/addr_in[1]; 147 of 10799 endpoints miss, by 4.691 ns in all
            fail output_setup/func/SS: -0.001417 ns, request_low[29] to req_info[9]; 2 of 76 endpoints miss
            fail hold/func/FF: -0.001682 ns, u_lookup_pipe.issue_stage_marked to perform_code[16]/SI; 2 endpoints
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.061048 ns (at most 0.060975), u_gate.head[0]/CLK at 0.3421, mean 0.2811
            fail slew/func/TT: 141.97 ps (at most 60), u_window_engine.perform_code[21]$_DFF_P_/CLK; 28 of 5298 over
    ERROR record       runs/signoff.csv has no row for cnm_port

The setup misses group by start point: 62 from ``req_grant`` into the request register (the grant loop's 20% share),
and most of the rest from two decode flops of the window engine (``perform_is_write``, ``perform_is_entry_read``)
into the SRAM address pins, the cut tables and the window map's clock-gate enables. The worst path carries six hold
buffers of the tree stage on the flop's output, ahead of the fan-out, and an AOI21x1 that drives 26.9 fF of routed
wire to the SRAM with 435 ps of slew: routing made it 150 ps worse than the tree stage's placement estimate.

The clock-pin slew misses are the far sinks of 15 leaf nets, most of them the ``perform_code`` register at the left
edge: the leaf buffer drives its pin at 7 ps, and the routed leaf wire brings it to 140 ps at the far flops.

e1-reroute: ECO with new cells and incremental routing (stopped)
================================================================

The ECO stage (``flow/common/eco.tcl``, mode ``reroute``) read the routed database, extracted it with the kit's rules
(its figures at the start equalled sign-off's: setup -175.0 ps, hold -1.7 ps), put a buffer ahead of the far sinks of
each leaf net with a sink over 45 ps (15 nets), and repaired slew and load, setup and hold. With no wire estimate for the
changed nets (the estimator fell back to wire-load models, EST-0027), setup went to -31.9 ps (TNS -263 ps, all but a few in the grant loop) and hold to
+15.2 ps; 553 nets lost their wires. The router's first pass over the whole die then reported 922,938 violations from
30% on, with repeated marker warnings on one M3 net, and used 22 GB; it was stopped after 16 minutes of that pass.
The new cells' supply pins had not been connected before routing. A second try (e1b-reroute, commit 23b5740, with
``global_connect`` ahead of routing) had 1,602 violations at 30% of the first pass and 3,760 at 90%, without the
marker warnings, and then stopped after 51 minutes of routing with DRT-1231: the pin
``u_window_engine.u_table0.g_slot[6].kill_match$_DFF_P_/SE`` had no access point. That flop was not changed by the
ECO; the next try destroys the wires of the nets on such pins too and routes again. The mode is not the flow's.

A third try (e1c-reroute) took the wires off the nets of every cell within 0.5 um of a new or changed cell as well
(3,925 nets beyond the 553), and routes again after DRT-1231 with that pin's net unrouted, up to three times. Its
repair read as the first try's (setup -31.9 ps, TNS -263.3 ps, hold +15.2 ps, on estimated wires). Its first
pass ended without DRT-1231, with 16,391 violations after 51 minutes on 4 threads (against 3,760 at 90% of the
second try's); it was stopped early in the second pass to give its threads to the top (run t7), so whether it
converges is not known::

    [INFO FLW-0978] Nets of cells beside changed cells routed again: 3925.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 16391 violations.
    [INFO DRT-0195] Start 1st optimization iteration.

At about an hour a pass, the rerouting ECO costs as much as the partition's own detailed routing, and its setup
repair leaves the grant loop about 32 ps short on estimated wires, so the loop's fix belongs before routing.

e2-in-place: threshold-voltage swaps only
=========================================

The flow's ECO mode (``in_place``) changes only cell flavours whose outline and pin shapes are equal, so no wire
moves: every cell on a failing setup path one flavour faster (RVT to LVT, LVT to SLVT) in rounds, then the cells of
failing hold paths one flavour slower where setup gets no worse. Its first trial read::

    Routed database:   setup SS WNS -175.0 ps TNS -4418.6 ps; hold FF -1.7 ps
    Setup swap round 1 (537 cells faster): setup SS WNS -37.0 ps TNS -531.2 ps
    Setup swap round 2 (33 cells faster):  setup SS WNS -37.0 ps TNS -460.1 ps
    Setup swap round 3 (0 cells faster)

The remaining paths all start at ``req_grant``::

    Startpoint: req_grant (input port clocked by clk)
    Endpoint: u_detector.u_request_register/request_low[3]$_DFF_P_
                          975.6 1270.7 ^ input external delay (80% of the period, after the reference flop's 295 ps)
         3   12.0   17.2   17.9 1294.0 ^ input114/Y (BUFx12f_ASAP7_75t_SL)
         2    8.5   14.4   30.5 1324.5 ^ u_detector.u_request_register/place7056/Y (BUFx12f_ASAP7_75t_SL)
         8   23.1   11.7    8.0 1332.5 v u_detector.u_request_register/_381_/Y (INVx13_ASAP7_75t_SL)
         3    8.0   16.8   57.8 1390.3 v u_detector.u_request_register/place6840/Y (BUFx12f_ASAP7_75t_SL)
         4    9.6   13.9   20.1 1410.4 v u_detector.u_request_register/split/Y (BUFx12f_ASAP7_75t_SL)
         1    6.9   79.8   38.8 1449.2 ^ u_detector.u_request_register/_495_/Y (AOI21x1_ASAP7_75t_SL)
                                   1489.5   capture clock at the flop (25 ps before the reference flop)
                            -37.0   slack (VIOLATED)

The first in-place run wrote a database whose DEF had lost most of its routing (194,573 routed segments against
1,423,237, 201 patches against 108,074): it had extracted the design inside the session, which rewrote the nets'
wires. The ECO now reads the final report's SPEF (the same file, byte for byte, as its own extraction), and checks
before writing that the routed nets, wire entries and wire length equal the input's (60,450 nets, 3,224,294 entries
on both; ``make eco-wire-check-fails`` shows the check failing when one wire is taken away). The rerun's DEF has the
input's 1,423,237 segments and 108,074 patches.

Sign-off of e2-in-place (``signoff run signoff/cnm_port.toml --record``, commit 3db67a2)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.043285 ns, req_grant to u_detector.u_request_register/request_low[3]$_DFF_P_/D;
                 58 of 10799 endpoints miss, by 0.7439 ns in all
    FAIL  electrical   0 of 13 items passed
            fail slew/func/SS: 54 pins over; worst _100402_/B 0.4424 ns (at most 0.32)
            fail capacitance/func/SS: 5 pins over; worst _056675_/Y 26.93 fF (at most 23.04)
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.06106 ns (at most 0.060975)
            fail slew/func/TT: 141.97 ps (at most 60); 28 of 5298 pins over

Hold passes at every corner and mode, and the output paths of the grant loop pass. Sign-off reads setup 6.3 ps worse
than the ECO's own timing; the two take different reference flops for the input delay (sign-off's effective SDC names
``u_window_engine.u_queue.last_cut[12]``, the ECO's session ``u_occupancy_tracker.g_vc[1].congested``). The SLVT share is 1.04% of cells
(``make phys-vt-share``, 633 of 60,598). What is left needs cells that change outline or new cells, so rerouting:
buffers ahead of the far clock sinks and on the long nets of small drivers, and a stronger path from ``req_grant``.
Those stand in ``signoff/pending``.

e2-in-place: whole run with the pending list
============================================

The partition's last whole run had been made before its pending list, so its verdict read FAIL, and the top's levels
check takes that verdict. The same database was run whole again (``signoff run signoff/cnm_port.toml -j8``, commit
fc857b4, 28 minutes)::

    OPEN  electrical   0 of 13 items passed
    OPEN  slack        35 of 36 items passed
    OPEN  clocks       7 of 10 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN cnm_port (not signed off): 25 passed; open: slack, clocks, electrical

With it, ``signoff run signoff/cnm.toml --only levels`` reads ``cnm_port: ... says OPEN [open: listed at the block's
level]``.

