==============================
Port partition after placement
==============================

Run p3-place took the partition at commit f59f0c8 (GROUP_COUNTERS 48), with the placement repair hook that commit
32a9b93 adds, through detailed placement on 4 threads in
18.5 minutes. The placement step ends with a setup repair of our own (repair_design, then repair_timing with the
sign-off derates, then detailed placement), because the first placement without it missed by 68.7 ps on the grant
loop's input side, where req_grant fans out to the request register's 31 loads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the repair (p1)
     - After the repair (p3)
   * - setup WNS at SS
     - -68.7 ps
     - 0.0 ps
   * - setup TNS at SS
     - -7,216 ps
     - 0.0 ps
   * - req_grant to the request flops
     - -68.7 ps
     - 0.0 ps
   * - clock to req_pending and req_info
     - -53.5 ps
     - +0.2 ps
   * - SRAM read through ECC to the compare
     - +167.9 ps
     - +171.0 ps

The repair resized 132 instances (76 of them by a change of threshold voltage) and inserted one buffer. Placed cells
are 51,508 (6,721 um²), of which 60 are SLVT (0.1%) and 13,896 LVT. Hold at FF reads -8.8 ps with ideal clocks, before
the clock tree and hold repair, and is not judged here.

The output side of the loop, from the placed timing report::

         2    1.9   36.3   62.9   62.9 v u_detector.u_request_register/request[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    8.5   20.1   31.7   94.5 v u_detector.u_request_register/place6655/Y (BUFx6f_ASAP7_75t_L)
         1    0.9   21.0   25.6  120.2 ^ u_detector.u_request_register/_440_/Y (INVx1_ASAP7_75t_R)
         1    4.2   26.1   27.3  147.4 ^ output178/Y (BUFx2_ASAP7_75t_SL)
                    26.1    0.3  147.8 ^ req_info[31] (out)
                                 147.8   data arrival time
    
                     0.0 1219.5 1219.5   clock clk (rise edge)
                            0.0 1219.5   clock network delay (ideal)
                          -35.0 1184.5   clock uncertainty

The request flop is LVT, as the plan's review (R8) asks, and its clock-to-QN of 63 ps leaves the inverter and the port
buffer just inside the 15% share. Any wire that the top adds at the partition's pins comes out of the top's share.

Run p4-place repeated the placement at commit 32a9b93, whose request register stores its value inverted so that the
scan flop's QN drives the pins with no inverter, and whose one-bit event counters keep the event off the carry chain.
Setup at SS read +0.4 ps (TNS 0), clock to ``req_info`` 147.5 ps against 147.9 ps, and ``req_grant`` to the notified
bits +0.6 ps. The repair inserted 3 buffers, resized 84 cells and cloned one. Placed cells are 51,403 with 5,298 flops
(56 more than p3, for a reason not yet read), 44 of them SLVT (0.09%). Hold at FF reads -9.0 ps
before the clock tree.
