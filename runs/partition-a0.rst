=====================================
Partition A0 on the reworked RTL: p16
=====================================

Run p16 is the partition of the reworked grant loop, built by main's partition flow at cd0b89d (far clock sinks and
SRAM clock pins on buffers of their own at the SRAM corner, repair again on the global routes, and the layer
adjustments of c14c) as ``make NUM_CORES=8 FLOW_VARIANT=base partition-final``, followed by the in-place ECO, the
views one corner a session and a whole ``signoff run``. It took 3 h 47 min from synthesis to GDS on 8 threads.

Stages
======

.. list-table:: p16 by stage, SS setup and FF hold with the flow's own estimates
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Time
     - Notes
   * - Placement
     - +4.4
     - -
     - 9 min
     - ``FLW-0930`` after the placement repair
   * - Clock tree
     - +1.4
     - +8.2
     - 9 min
     - 43 hold buffers, against about 2,560 in the frozen RTL's run p12
   * - Global route
     - -57.9
     - -
     - 12 min
     - no overflow; 33 buffers on 17 nets from the repair on the global routes
   * - Detailed route
     - -113.0 (TNS -2,873.2)
     - -3.5
     - 3 h 05 min
     - 0 violations; figures read on the final report's extraction by the ECO

The setup miss left at global routing is the window engine's path from ``perform_is_entry_read`` to the cut table's
``compute_slot``, 20 cells deep, whose launch flop is clocked 51 ps after its capture flops. The same path led c15.
It was left to the ECO, which mended it by flavour swaps.

Detailed routing began with 25,731 violations (p13, without the layer adjustments: 29,362; p12: 28,454). The passes
then read 6,190, 5,542, 404, 45, 14, 5 and 4, and the stubborn-tile passes ended at 0. The first three passes took
2 h 10 min of the 3 h 05 min, against 3 h 21 min for the frozen RTL's p12. M2 still holds 9,624 of the first pass's
11,759 end-of-line keep-outs.

ECO and sign-off
================

The in-place ECO swapped 566 cells to faster flavours at a setup margin of 5 ps and 25 to slower ones for hold. Its own
timing read +5.3 ps setup and -3.4 ps hold. Sign-off then read the routed partition as follows (``signoff run
signoff/cnm_port.toml -j 8 --record``)::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], ...
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.006751 ns (at least 0), req_grant to u_detector.u_request_register/request_low[31]$_DFF_P_/D
    FAIL  clocks       10 of 12 items passed
            fail pending/slew/*: nothing fails under the pending row cnm_port:clocks:slew/*: remove the row
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row ...: remove the row

So the clock-pin slew and the port-register skew now pass, and their pending rows go. Hold passes at every corner.
The grant path reads 12 ps slower in sign-off than in the ECO's own timing, for a reason not yet read. With a setup margin of 20 ps (p16-eco20, 801 cells faster, 24 slower) the ECO reads +20.3 ps, and
``signoff run --only slack`` reads +8.2 ps setup and +5.3 ps hold. The flow's margin is now 20 ps.

The six ``scan_out`` ports are driven straight by the last flop of their chains, because the chains are stitched after
the flow buffers the ports. The partition flow now puts a buffer at each scan output after stitching, as the top
already did (a check at global placement found the six buffers at their pins). Its run p17 was started from p16's
floorplan and is not routed yet, so this item stays open.

The rest of the whole run on p16-eco passed: drc (on 36 of the 143 windows that the command draws), IR drop 0.34%
(2.4 mV), power 12.6 mW on the bench workload, gate-level simulation, crossings, the bench, coverage and mutants. Its
figures are in ``runs/signoff.csv``.

Not checked
===========

The whole sign-off run on p16-eco20 has not been run; only its slack group was. The B0 room and the B0 rounds have not
been measured on p16.
