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

p17: port buffers on the scan outputs
=====================================

Run p17 is p16's flow with the port buffers that the partition now puts on its six ``scan_out`` ports once the chains
are stitched (de17152). It started from p16's synthesis and floorplan, copied into a variant of its own, and ran
placement, the tree and global routing on 10 threads, then detailed routing on 10 threads from 16:20 after the
session that had started it ended mid-route (``make NUM_CORES=10 FLOW_VARIANT=p17 partition-final`` resumes from the
saved ``5_1_grt.odb``). Its ECO ran at the flow's 20 ps margin.

.. list-table:: p17 by stage, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - +4.8
     - -
     - ``FLW-0930`` after the placement repair
   * - Clock tree
     - +2.0
     - +9.1
     -
   * - Global route
     - -92.6 (TNS -2,008.7)
     - -7.6
     - no overflow; one corner loaded, global-route parasitics (p16 read -104.5 and TNS -3,039.7 the same way);
       the window engine's ``perform_valid`` to the cut table's ``compute_slot`` again
   * - Detailed route
     - -121.3 (TNS -2,778.0)
     - -9.9
     - 0 violations in 3 h 14 min on 10 threads; the ECO's reading of the final report's extraction
   * - In-place ECO
     - +20.7
     - +0.4
     - 815 cells changed flavour (swap rounds of 787, 53 and 1 cells to faster flavours, then 19 to slower ones
       for hold), none added, moved or removed

Detailed routing passes read 26,385, 6,673, 5,841, 497, 48, 21, 12 and 12 violations, then 0, so the scan-output
buffers changed nothing in its course against p16.

Sign-off of the ECO'd database first ran under a trial name pointing at p17's files (``-j 8``, 34 minutes, beside a
top run): 28 checks passed and only ``record`` failed, because the trial name has no row in ``runs/signoff.csv``.
Electrical (13 of 13) now passes with the port buffers in, so its pending row is removed; setup reads +19.3 ps and
hold +0.4 ps. The cache's variants were then renamed so that ``base`` and ``eco`` hold p17 (p16 kept as ``base-p16``
and ``eco-p16``), and the whole run was repeated with ``signoff/cnm_port.toml --record``::

    PASS  slack        36 of 36 items passed, 180 s
    PASS  electrical   13 of 13 items passed, 174 s
    PASS  clocks       10 of 10 items passed, 842 s
    PASS  drc          3 of 3 items passed, 1575 s
    PASS  ir           2 of 2 items passed, 1975 s
    PASS  mutants      2 of 2 items passed, 2076 s
    SIGNOFF PASS cnm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the B0 rounds wrote the same rows of ``runs/b0-eco.rst`` again, whose whole run of ``cnm_port_b0`` (``-j 6``,
31 min) says::

    SIGNOFF PASS cnm_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 35 minutes on ``-j 8``, partly beside a top run. drc ran on 36 of the die's 143 windows, IR drop read
0.34% (2.4 mV), and the mutants 29 of 30 caught (17 of 20 in control). Its figures (setup +19.3 ps, hold +0.4 ps, power 12.6 mW on the
bench workload, 7,539.5 um² of cells) are in ``runs/signoff.csv``, and ``signoff/pending`` holds no partition row.

Hold in the partition is thin (+0.4 ps at FF). Flat timing can read hold inside a block a few picoseconds worse than
the block's own run does, so the top's flat timing may show misses in the partition that its own run does not.

p17 built again
===============

The build area was empty, so the partition was built again from the committed flow on 10 threads (``make
NUM_CORES=10 FLOW_VARIANT=base partition-final``, then ``make partition-eco partition-views``). Synthesis to GDS took
2 h 41 min, of which detailed routing took 2 h 08 min, with the top's layout running beside it on 5 threads. The run
repeats p17 exactly: detailed routing read 26,385, 6,673, 5,841, 497, 48, 21, 12 and 12 violations, then 0, and the
ECO swapped 787, 53 and 1 cells to faster flavours and 19 to slower ones, for +20.7 ps and +0.4 ps in its own
timing. The B0 rounds on it wrote the same rows of ``runs/b0-eco.rst`` as before (438 cells, +10.4 ps).

The whole sign-off runs were repeated on the current sources (``-j 5``, ``--record``), which the partition's bench
reaches through the top's RTL and whose bench now holds the ecc run's COMPUTE-slot case:

    SIGNOFF PASS cnm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cnm_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their figures in ``runs/signoff.csv`` are those of the earlier runs.

The machine was replaced once more, and the partition was built a third time from the committed flow (p17s, ``make
NUM_CORES=10 FLOW_VARIANT=base partition-final``, then ``make NUM_CORES=10 partition-eco``). With the top's layout
on 5 threads beside it for most of the time, synthesis to GDS took 1 h 44 min, of which detailed routing took
1 h 21 min; its passes, the ECO's swaps (787, 53, 1 and 19) and its own timing (+20.7 ps, +0.4 ps) repeat p17's. The
B0 rounds (``make b0-partition``) took 12 min. The whole sign-off run of ``cnm_port`` (``-j 6``, ``--record``, 21
min) at 95d3b9b, whose bench reaches the partition through the top's RTL with the new answer stage, says::

    SIGNOFF PASS cnm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO script now reads the extraction ahead of the SDC for the top, as sign-off does (``runs/top-closure.rst``,
t19). A trial of that order on the partition (variant ``eco-spef``) gave 16 cells other flavours and its own hold
-0.4 ps at FF, so the partition's ECO keeps the order with which it was signed off (``CNM_ECO_PARASITICS_FIRST=0``).

Not checked
===========

The B0 room and the B0 rounds have not been measured on p16 or p17. Flat timing with all eight placements waits for a
routed top on p17's views.
