=========================================
Grant loop after the rework, at placement
=========================================

The loop was reworked in the RTL before A0 closure (specification, sections Suppressed bit of the request and Arbiter
and suppression table). Each partition now sends the suppressed bit of its request's group from a flop beside
``req_info``, out of its own copy of the table, and the top corrects that bit with four 7-bit compares against the
groups sent and expired in the last two cycles, in place of the 128-to-1 select of the table's bits. ``req_grant``
loads only the request flops (42 instead of 104), and the notified bits are set one edge later from a registered grant.
The partition's loop budgets became shares of the period less the 35 ps uncertainty.

The target is flat timing of the loop across both levels at placement, at SS with 5% OCV and 35 ps uncertainty, at
the B0 period of 1,176.5 ps, with no SLVT cell on it. ``make loop-placed`` measures it: both placed databases get
estimated parasitics and netlists, the top's SDC is copied with the B0 period, and the worst path through each
partition's ``req_grant`` is reported with the SLVT cells on it. Clocks are ideal at this stage.

Before and after
================

Run lp-t7 is the check on the frozen RTL's placements (p12-place with t7-place), run lp-t8 on the reworked RTL (p13-place
with t8-place, the top's flow unchanged).

.. list-table::
   :header-rows: 1

   * - Run
     - Worst loop slack (ps)
     - Worst partition copy
     - SLVT cells on the eight worst paths
     - Verdict
   * - lp-t7
     - -196.6
     - u_port4 (request from u_port0)
     - 36
     - FAIL
   * - lp-t8
     - +19.1
     - u_port0 (request from u_port4)
     - 0
     - PASS

The slack of each copy's worst loop path in lp-t8 (ps)::

    loop      19.1  u_port4/.../request_low[21] -> u_port0/.../pending_low
    loop     173.5  u_port7/.../request_low[23] -> u_port1/.../pending_low
    loop     146.1  u_port7/.../request_low[23] -> u_port2/.../pending_low
    loop     173.6  u_port7/.../request_low[23] -> u_port3/.../pending_low
    loop      56.0  u_port7/.../request_low[23] -> u_port4/.../pending_low
    loop     137.7  u_port7/.../request_low[23] -> u_port5/.../pending_low
    loop     150.0  u_port7/.../request_low[23] -> u_port6/.../pending_low
    loop      82.3  u_port4/.../request_low[21] -> u_port7/.../pending_low

Breakdown
=========

The worst path of each run, broken into the loop's pieces (ps, cumulative arrival in brackets):

.. list-table::
   :header-rows: 1

   * - Piece
     - lp-t7, into u_port3
     - lp-t8, into u_port0
   * - Partition clock to pin (flop and port buffer)
     - 156.9
     - 121.0
   * - Spine wire out, to the first gate at the top
     - 90.8 (247.7)
     - 115.0 (236.0)
   * - Suppressed bit (128-to-1 select before, four compares and the priority after)
     - 463.3 (711.0)
     - 267.8 (503.8)
   * - Eligibility and round robin
     - 141.7 (852.7)
     - 131.3 (635.1)
   * - Grant fan-out in the top
     - 196.1 (1,048.8)
     - 108.5 (743.6)
   * - ``req_grant`` gate, spine wire back and the partition's input buffer
     - 95.7 (1,144.5)
     - 203.1 (946.7)
   * - Partition, ``req_grant`` to the request flop
     - 154.9 (1,299.4)
     - 143.6 (1,090.3)
   * - Setup time of the flop
     - 30.8
     - 32.1
   * - Slack against 1,176.5 ps less 35 ps
     - -188.7
     - +19.1

The select of the table's bits is gone from the loop, and the grant's load in the partition halved. What is left in
lp-t8 is wire. The worst copy is now u_port0, at the spine's west end: the ``req_grant`` gate (OR2x2) drives 25 fF of
spine wire and reaches the partition's input buffer with 159 ps of slew, which costs 203 ps from the gate to the
buffer's output. The arbiter in lp-t8 is where the top's placer put it, and the plan places it at the spine's centre
between the loop corners.

A later trial of the top's placement with the arbiter and the loop logic held in a box at the partitions' loop
corners (t9-place, commit ddeb2cc, on the same partition) read +126.4 ps on the loop at 1,176.5 ps, with three SLVT
cells that the placement repair had chosen for paths from the requests into the suppression table. The flow now
returns each SLVT cell of the loop to its LVT twin where every path through it keeps its slack; on that database all
three went back with the setup WNS unchanged at +2.0 ps. That trial's global routing then overflowed where the
suppression table had been packed, and the table's placement was changed after it, so t9 is not a run to build on.

Not checked here
================

Clocks are ideal, so the tree's skew between the partitions and the arbiter is not in these figures. Hold is not judged
by this check. The FF corner and the shift mode are not run.
