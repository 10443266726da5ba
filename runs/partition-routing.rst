=================
Partition routing
=================

p12-route: global and detailed routing of p12-cts
=================================================

Global routing, with the stock adjustment of 0.25 on M2 to M5, had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              297456        186243           62.61%             0 /  0 /  0
    M3              413603        226395           54.74%             0 /  0 /  0
    M4              317629        108805           34.26%             0 /  0 /  0
    M5              304382         40490           13.30%             0 /  0 /  0

Pin access took 4.6 minutes on 8 threads. Detailed routing began with 28,454 violations after its first pass, most of
them end-of-line keep-outs on M2 (11,436), and took 37 minutes of that pass on 8 threads while CI shared the machine;
the second pass left 7,058::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    284      0    138      0
    EOL                  0   2113      0    387      0    161      0      6
    Metal Spacing       59    827      0   1630      0    367      0     58
    Recheck              7   2787      0   1893      0    487      0     53
    Short                0   2558     80    630     13    315     21     56
    eolKeepOut           0  11436      0   1293      0    759      0     36

The passes after that left 6,176, 386, 41, 21, 13 and 13 violations. The last passes took 15 minutes each, with the
same 13 left (six shorts, three end-of-line keep-outs and one end-of-line rule on M2, one spacing each on M2 and M3,
one short on M4)::

    Viol/Layer          M2     M3     M4
    EOL                  1      0      0
    Metal Spacing        1      1      0
    Short                6      0      1
    eolKeepOut           3      0      0

The ninth pass (the router's stubborn-tiles pass) cleared them: the routed database has no violations. Detailed
routing took 3 hours 21 minutes on 8 threads, with a peak of 19.5 GB; the passes took 37, 50, 47, 28, 8, 4, 3, 2 and
22 minutes. Fill, the final report and GDS followed (p12-final); its sign-off and the ECO on it are in
`partition-eco.rst`_.

g2-route: lower layers held back (stopped)
==========================================

Beside it, a copy of the same tree database was routed with adjustments of 0.55, 0.40, 0.20 and 0.15 on M2 to M5, to
move long wires off M2. Global routing then read M2 at 74% of a smaller capacity (124,317 against 186,243 tracks of
demand) and M5 at 28%, without overflow, and the first detailed pass had about 30% fewer violations at the same
point (4,452 against 6,044 at 30%, 8,383 against 12,109 at 60%). It was stopped at 60% of its first pass to give
p12-route the machine, so whether it ends sooner is not known, and the adjustments are not in the flow.

.. _partition-eco.rst: partition-eco.rst
