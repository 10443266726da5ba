==========================================
Partition clock tree, slew and routing use
==========================================

The routed partition of the frozen RTL (p12, ECO e2-in-place) left three classes of miss at sign-off besides the
grant loop: clock-pin slew at TT up to 142 ps at the far sinks of 15 leaf nets, one port register 0.09 ps over the
port skew limit, and slew and load on 54 and 5 pins. Its detailed routing also took 3 h 29 min. These trials read
the causes from the base run's reports and judge the fixes at global routing, on global-route parasitics, each
corner in a session of its own. They ran on the frozen RTL with a copy of the SDC before the loop rework, from the
base run's placement. In the commit messages of the flow changes they are called p13 to p15; here they are c13 to
c15, since p13 names the reworked partition's own run.

Causes
======

The clock misses come from the SRAM pair. The small gated trees get no sink clustering, so their leaf buffers stand
on the tree's branch points, and the tree builder moves branch points that fall on the SRAMs to their east side,
while flops such as ``perform_code`` stand in the 9 um strip west of the pair. No horizontal layer crosses the SRAMs
(M4 is blocked and M6 is above the partition), so the leaf wire goes round the pair's south end, about 100 um for a
gap of 27 um. The estimate at the tree saw 30 ps there, the routed net 142 ps. The second SRAM's 25 fF clock pin on a
leaf of 16 flops took ``u_gate.head[0]``, a port register, to 70 ps of slew and to the skew limit.

The slew and load misses are nets between the logic east of the pair and the cells west of it (``decode_entry[0]``,
the AOI21x1 drivers of the SRAM address logic), routed about 120 um where the placement saw 56 um. No repair margin
or wire bound catches a detour that the estimate does not see.

The base run's first detailed pass left 28,454 violations, 11,436 of them end-of-line keep-outs and 2,558 shorts on
M2, with M2 at 64% and M5 at 14% of their tracks in global routing.

Fixes
=====

- Flops more than 30 um from their leaf buffer along the route get a buffer of their own, fed beside the leaf buffer
  and placed at the SRAM corner where the route turns, so that the estimates see the detour (109 sinks on 27 buffers).
  Without the corner placement (c13) the slew was cured but hold at FF fell to -51.6 ps. SRAM clock pins and flops on
  upper clock nets get buffers of their own too.
- ``repair_design`` runs again on the global routes, in two rounds with 15% slew and load margins and incremental
  routing (22 slew and 5 load misses found, 52 buffers in 23 nets, none left at SS, TT or FF).
- Layer adjustments of 0.40, 0.25, 0.15 and 0.10 on M2 to M5, set just before global routing so that the placer does
  not read them.

.. list-table:: Layer adjustments at global routing, no overflow in any
   :header-rows: 1

   * - Setting (M2, M3, M4, M5)
     - Run
     - M2 demand (tracks)
     - Wire (um)
     - Vias
     - Setup at SS, WNS / TNS (ps)
   * - 0.25 each (stock)
     - c14b
     - 194,598
     - 444,900
     - 537,000
     - -133.1 / -3,838
   * - 0.55, 0.40, 0.20, 0.10
     - c14
     - 123,485
     - 460,200
     - 594,000
     - -215.3 / -12,247
   * - 0.40, 0.25, 0.15, 0.10 (kept)
     - c14c
     - 162,013
     - 446,600
     - 555,000
     - -135.1 / -3,374

Results
=======

.. list-table:: Base run's global routes against c15 (all fixes), global-route parasitics
   :header-rows: 1

   * - Figure
     - Base
     - c15
   * - After the tree: setup at SS / hold at FF (ps)
     - -21.6 / +16.4
     - -17.7 / +19.5
   * - Global route: setup at SS, WNS / TNS (ps)
     - -183.3 / -4,324
     - -69.5 / -3,679
   * - Global route: hold at FF / SS (ps)
     - -13.2 / +22.1
     - -0.9 / +25.0
   * - Clock pins over 60 ps at TT (worst)
     - 36 (160.0 ps)
     - 0 (53.4 ps)
   * - Port registers from their mean at SS (own estimate, not sign-off's check)
     - 57.6 ps
     - 16.8 ps
   * - Slew / load misses at SS
     - 55 / 5
     - 0 / 0
   * - Overflow
     - 0
     - 0

The setup miss left at global routing is in the window engine, from ``perform_is_entry_read`` to the cut table's
``compute_valid`` (-69.5 ps). Hold repair at the tree still inserts about 2,560 buffers. Global routing now takes
24.5 minutes on 4 threads, against 9 on 8 for the base, of which about 7 are the first repair round's incremental
routing and 11 pin access.

Not checked
===========

None of c13 to c15 was routed in detail, extracted or signed off, so whether the layer setting shortens detailed
routing is not known, and the pending rows of the partition stay until a routed run. The reworked partition's run
p13 took the clock-tree fix of far sinks and the repair on the global routes, but not the SRAM clock-pin buffers or
the layer setting, which came after it had started routing.
