====
Runs
====

Each row is a run that decided something. Stage is the last stage reached. Timing is setup at SS with 5% derates
(10% on the SRAMs) and 35 ps uncertainty, with ideal clocks and placement parasitics unless the row says otherwise.
Hold is at FF. Area is standard-cell area without taps and fill. A dash means the figure was not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um²)
     - Record
   * - p1-synth-gc64
     - cnm_port
     - before f59f0c8
     - synthesis, placement
     - -68.7
     - -7,216
     - -
     - -
     - -
     - 62,073
     - 7,651
     - `first-synthesis.rst`_
   * - p2-ci-gc48
     - cnm_port
     - f59f0c8
     - global placement
     - -
     - -
     - -
     - -
     - -
     - 54,229
     - 6,498
     - `first-synthesis.rst`_
   * - p3-place
     - cnm_port
     - f59f0c8 with the placement repair of 32a9b93
     - detailed placement, setup repair
     - 0.0
     - 0.0
     - -8.8
     - -
     - -
     - 51,508
     - 6,721
     - `partition-placement.rst`_
   * - t1-place
     - cnm
     - before f59f0c8
     - detailed placement, no repair
     - -439.3
     - -41,500
     - -5.3
     - -
     - -
     - 17,726 in the spine
     - -
     - `grant-loop.rst`_
   * - t2-place
     - cnm
     - f59f0c8 with the flow changes of 32a9b93
     - detailed placement, setup repair
     - -65.0
     - -468.7
     - -6.2
     - -
     - -
     - -
     - 2,150 (spine)
     - `grant-loop.rst`_
   * - t3-place
     - cnm
     - 32a9b93
     - detailed placement, setup repair
     - -70.7
     - -151.1
     - -
     - -
     - -
     - -
     - -
     - `grant-loop.rst`_
   * - t4-place
     - cnm
     - 32a9b93 with the port-buffer move of 19c1309
     - detailed placement, setup repair
     - -0.3
     - -0.3
     - -5.7
     - -
     - -
     - 16,740 (spine)
     - -
     - `grant-loop.rst`_
   * - p4-place
     - cnm_port
     - 32a9b93
     - detailed placement, setup repair
     - +0.4
     - 0.0
     - -9.0
     - -
     - -
     - 51,403
     - -
     - `partition-placement.rst`_

   * - p5-cts
     - cnm_port
     - before b794151
     - clock tree, repair
     - -34.9
     - -
     - +4.6
     - -
     - -
     - -
     - -
     - `partition-clock-tree.rst`_
   * - p7-cts
     - cnm_port
     - before b794151
     - clock tree, leaf alignment, repair
     - -31.4
     - -
     - +6.5
     - -
     - -
     - -
     - -
     - `partition-clock-tree.rst`_
   * - p8-cts
     - cnm_port
     - b794151
     - synthesis to clock tree, repair
     - -33.7
     - -
     - -12.7
     - -
     - -
     - -
     - -
     - `partition-clock-tree.rst`_
   * - p10-cts
     - cnm_port
     - c31a58c RTL, fixed alignment target
     - clock tree, repair
     - -21.3
     - -
     - +4.3
     - -
     - -
     - -
     - -
     - `partition-clock-tree.rst`_
   * - p12-cts
     - cnm_port
     - c31a58c
     - synthesis to clock tree, repair
     - -21.6
     - -
     - +16.4
     - -
     - -
     - 49,112 before placement
     - -
     - `partition-clock-tree.rst`_
   * - p12-route
     - cnm_port
     - c31a58c
     - global and detailed route
     - -
     - -
     - -
     - 0
     - 0 after nine passes (3 h 21 min)
     - -
     - -
     - `partition-routing.rst`_
   * - p12-final
     - cnm_port
     - c31a58c
     - fill, GDS, full sign-off; extracted, propagated clocks
     - -175.0
     - -4,691
     - -1.7
     - 0
     - drc passes
     - 60,598
     - 7,538
     - `partition-eco.rst`_
   * - e1-reroute
     - cnm_port
     - 3db67a2 before its last edits
     - ECO with new cells; detailed route stopped
     - -31.9 (estimate)
     - -263 (estimate)
     - +15.2 (estimate)
     - -
     - 922,938 at 30% of the first pass
     - -
     - -
     - `partition-eco.rst`_
   * - e1c-reroute
     - cnm_port
     - 1b65dc5
     - ECO with new cells, neighbours' nets unrouted too; stopped in the second pass
     - -31.9 (estimate)
     - -263 (estimate)
     - +15.2 (estimate)
     - -
     - 16,391 after the first pass
     - -
     - -
     - `partition-eco.rst`_
   * - e2-in-place
     - cnm_port
     - 3db67a2
     - threshold-voltage ECO, GDS, full sign-off; extracted, propagated clocks
     - -43.3
     - -744
     - passes
     - 0
     - drc passes
     - 60,598
     - 7,538
     - `partition-eco.rst`_
   * - t5-place
     - cnm
     - 6451ffb (flow and RTL of c31a58c), views of p12-final
     - synthesis to detailed placement, repair
     - +1.2
     - 0.0
     - -5.7
     - -
     - -
     - -
     - -
     - `top-routing.rst`_
   * - t5-cts
     - cnm
     - 6451ffb with the scan_en bound of 3db67a2
     - clock tree, repair; placement parasitics, propagated clocks
     - -31.5
     - -
     - +23.1
     - -
     - -
     - -
     - -
     - `top-routing.rst`_
   * - t5-route
     - cnm
     - as t5-cts
     - global route; detailed route not converged
     - -
     - -
     - -
     - 0
     - 215 after eight passes, all against supply shapes; stopped
     - -
     - -
     - `top-routing.rst`_
   * - t6-cts
     - cnm
     - ae4b33b, views of e2-in-place
     - floorplan to clock tree, repair; placement parasitics, propagated clocks
     - -24.1
     - -
     - +16.5
     - -
     - -
     - -
     - -
     - `top-routing.rst`_
   * - t6-route
     - cnm
     - as t6-cts
     - global route; detailed route held at 23 from its sixth pass
     - -
     - -
     - -
     - 0
     - 23, all at the upper row's die-edge pins under an M6 VSS strap
     - -
     - -
     - `top-routing.rst`_
   * - t7-place
     - cnm
     - 831e104, views of e2-in-place
     - synthesis to detailed placement, repair
     - +0.7
     - 0.0
     - -
     - -
     - -
     - -
     - -
     - `top-routing.rst`_
   * - t7-cts
     - cnm
     - as t7-place
     - clock tree, repair; placement parasitics, propagated clocks
     - -18.7
     - -
     - +23.8
     - -
     - -
     - -
     - -
     - `top-routing.rst`_
   * - t7-route
     - cnm
     - as t7-place
     - global route, detailed route (five passes, rerun from the saved global route), fill, GDS; routed extraction
     - -113.0
     - -7,254
     - -29.9
     - 0
     - 0 (12,224, 3,741, 3,192, 142 and 0 after each pass)
     - 23,394
     - 3,373
     - `top-routing.rst`_
   * - t7-eco
     - cnm
     - be78421, on t7-route
     - in-place ECO (threshold-voltage swaps), final report, GDS; routed extraction
     - -60.9
     - -208.0
     - -35.7
     - -
     - -
     - 23,394
     - 3,373
     - `top-routing.rst`_
   * - t7-signoff
     - cnm
     - be78421, on t7-eco
     - sign-off run (``signoff run --record``); SS with 5% derates and routed extraction
     - -60.9
     - -
     - -28.5
     - -
     - 0 in 271 of 1,352 windows
     - 23,394
     - 3,373
     - `top-routing.rst`_
   * - g1-place
     - cnm_port
     - trial scripts not kept (region step only), synthesis of p12
     - register moved to the loop corner, detailed placement, repair
     - -0.0
     - -0.0
     - -7.3
     - -
     - -
     - 51,705
     - -
     - `partition-grant-loop.rst`_
   * - g2-place
     - cnm_port
     - trial scripts not kept, synthesis of p12
     - register at the corner, rebuilt req_grant tree, repair with loop margin
     - +0.2
     - 0.0
     - -7.5
     - -
     - -
     - 51,700
     - -
     - `partition-grant-loop.rst`_
   * - g2-cts
     - cnm_port
     - trial scripts not kept, with a flop skew step that moved none
     - clock tree, repair; placement parasitics, propagated clocks
     - -0.4
     - -0.4
     - -15.5
     - -
     - -
     - 60,427
     - -
     - `partition-grant-loop.rst`_
   * - g3-cts
     - cnm_port
     - trial scripts not kept
     - as g2-cts, with a hold delay on the inverted side that the repair removed
     - -2.8
     - -3.5
     - -15.7
     - -
     - -
     - 60,441
     - -
     - `partition-grant-loop.rst`_
   * - g3-route
     - cnm_port
     - trial scripts not kept
     - global route failed twice (GRT-0116), all congestion at the register corner
     - -
     - -
     - -
     - 671
     - -
     - -
     - -
     - `partition-grant-loop.rst`_
   * - lp-t7
     - both
     - 75a8f8c on p12-place and t7-place
     - loop flat at placement, 1,176.5 ps, ideal clocks
     - -196.6
     - -
     - -
     - -
     - -
     - -
     - -
     - `grant-loop-rework.rst`_
   * - p13-place
     - cnm_port
     - 4fede9f (reworked loop RTL, loop budgets of (period - 35 ps))
     - detailed placement, setup repair
     - +4.4
     - 0.0
     - -8.9
     - -
     - -
     - -
     - -
     - `grant-loop-rework.rst`_
   * - t8-place
     - cnm
     - a808ed7 on p13-place views
     - detailed placement, setup repair
     - +1.6
     - 0.0
     - -6.0
     - -
     - -
     - 18,339 in the spine
     - 2,638
     - `grant-loop-rework.rst`_
   * - lp-t8
     - both
     - a808ed7 on p13-place and t8-place
     - loop flat at placement, 1,176.5 ps, ideal clocks; no SLVT cell on the loop
     - +19.1
     - -
     - -
     - -
     - -
     - -
     - -
     - `grant-loop-rework.rst`_
   * - room-a0
     - both
     - 75a8f8c on e2-in-place and t7-eco
     - routed A0 levels timed at 1,176.5 ps on their own extraction
     - -51.9 (cnm_port), -103.9 (cnm)
     - -1,835.8, -1,927.0
     - -
     - -
     - -
     - 60,598, 23,394
     - -
     - `b0-room.rst`_
   * - c14b
     - cnm_port
     - 187b7b1 on the base placement, frozen RTL
     - global route with repair on the global routes, stock layer use
     - -133.1
     - -3,838
     - -
     - 0
     - -
     - -
     - -
     - `partition-closure.rst`_
   * - c14c
     - cnm_port
     - a673d66 on the base placement, frozen RTL
     - global route, layer adjustments 0.40 to 0.10
     - -135.1
     - -3,374
     - -
     - 0
     - -
     - -
     - -
     - `partition-closure.rst`_
   * - c15
     - cnm_port
     - 6082127 on the base placement, frozen RTL
     - clock tree and global route with every fix; no clock pin over 60 ps at TT
     - -69.5
     - -3,679
     - -0.9
     - 0
     - -
     - -
     - -
     - `partition-closure.rst`_
   * - p13-grt
     - cnm_port
     - d072c43 (reworked RTL, far-sink clock buffers, repair on the global routes)
     - global route; detailed routing running
     - -57.3 (flow)
     - -
     - -
     - 0
     - -
     - -
     - -
     - `partition-closure.rst`_
   * - t9-place
     - cnm
     - ddeb2cc on p13-place views
     - units held at their places, loop cells back to LVT; global route overflowed
     - +2.0
     - -
     - -
     - overflow
     - -
     - -
     - -
     - `grant-loop-rework.rst`_
   * - p16
     - cnm_port
     - cd0b89d
     - synthesis to GDS, the reworked RTL (flow timing on the final report's extraction)
     - -113.0
     - -2,873
     - -3.5
     - 0
     - 0
     - 60,249
     - -
     - `partition-a0.rst`_
   * - p16-eco
     - cnm_port
     - cd0b89d
     - in-place ECO at a 5 ps setup margin, whole sign-off run
     - -6.8 (sign-off)
     - -6.8
     - pass
     - -
     - -
     - 60,249
     - -
     - `partition-a0.rst`_
   * - p16-eco20
     - cnm_port
     - 8e6f16a
     - in-place ECO at a 20 ps setup margin, sign-off's slack group
     - +8.2 (sign-off)
     - 0
     - +5.3
     - -
     - -
     - 60,249
     - -
     - `partition-a0.rst`_
   * - t10-grt0
     - cnm
     - t9f placement on p13 tree views
     - global route, no repair, one corner a session
     - -82.2
     - -4,773.8
     - -39.6
     - 0
     - -
     - -
     - -
     - `top-closure.rst`_
   * - t10-grt
     - cnm
     - 61909f5 on p13 tree views
     - global route with the top's own repair
     - -47.3
     - -1,485.0
     - +4.3
     - 0
     - -
     - -
     - -
     - `top-closure.rst`_
   * - p17
     - cnm_port
     - de17152
     - synthesis to GDS with port buffers on the scan outputs (flow timing on the final report's extraction)
     - -121.3
     - -2,778
     - -9.9
     - 0
     - 0
     - -
     - -
     - `partition-a0.rst`_
   * - p17-eco
     - cnm_port
     - 8e6f16a
     - in-place ECO at a 20 ps setup margin, whole sign-off run
     - +19.3 (sign-off)
     - 0
     - +0.4
     - -
     - -
     - 60,458
     - -
     - `partition-a0.rst`_
   * - t12-grt
     - cnm
     - 2de3aae on p16-eco views
     - table set from the registered group; global route stopped after the first repair round
     - -
     - -
     - -
     - 2 gcells (GRT-0116)
     - -
     - -
     - -
     - `top-closure.rst`_
   * - t13-cts
     - cnm
     - c1b4fa6 on p16-eco views
     - chains by clock-gate group; clock tree, one corner, placement parasitics
     - -42.2
     - -73.7
     - -
     - -
     - -
     - -
     - -
     - `top-closure.rst`_
   * - t13-grt
     - cnm
     - 698b77c on p16-eco views
     - global route with the full reroute after an incremental one left congestion; one corner a session
     - -92.2
     - -2,353.1
     - -41.5 (shift)
     - 0
     - -
     - -
     - -
     - `top-closure.rst`_
   * - t14-grt
     - cnm
     - 9f38508 and partition input buffers, on p16-eco views
     - from t13's placement; global route stopped in its first repair round (no output for 30 minutes)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `top-closure.rst`_
   * - t16-cts
     - cnm
     - 5fc46c3 less the hold round, with the entries held by the arbiter and resistance-aware global routing (not in the flow)
     - from t13's IO placement; clock tree (flow timing); first global route stopped after 95 minutes of overflow iterations
     - -50.8
     - -
     - +23.1
     - not cleared
     - -
     - -
     - -
     - `top-closure.rst`_
   * - t15-grt
     - cnm
     - 5fc46c3 less the hold round, on p16-eco views
     - t14 and clock wires to the far leaves buffered; global route; one corner a session
     - -77.7
     - -667.6
     - -37.0 (shift), -29.8 (func)
     - 0
     - -
     - -
     - -
     - `top-closure.rst`_
   * - t15h-grt
     - cnm
     - 5fc46c3 on p16-eco views
     - t15 and the hold round on port budgets read again (``make top-hold-round``); one corner a session
     - -77.7
     - -667.6
     - -13.7 (shift), -6.5 (func)
     - 0
     - -
     - -
     - -
     - `top-closure.rst`_
   * - t15h-route
     - cnm
     - 5fc46c3 on p16-eco views
     - detailed routing on 9 threads (2 h 34 min), fill, final report (flow timing on its extraction, two corners)
     - -45.9
     - -1,293.8
     - -17.5
     - 0
     - 0
     - -
     - -
     - `top-closure.rst`_
   * - t15h-eco
     - cnm
     - 7164219
     - in-place ECO on p17's views (572 setup and 51 hold swaps); whole sign-off run
     - -61.3 (sign-off)
     - -
     - pass (sign-off)
     - -
     - -
     - -
     - -
     - `top-closure.rst`_
   * - b0-top-t15h
     - cnm
     - 7164219
     - B0 round 1 on t15h-eco at 850 MHz (flavour swaps only, no routing)
     - -47.4
     - -129.0
     - -15.6
     - -
     - -
     - 257 changed
     - -
     - `b0-eco.rst`_
   * - b0-port-p17
     - cnm_port
     - 7cd2eb2
     - B0 rounds 1 and 2 on p17 at 850 MHz, 10 ps setup margin (flavour swaps only, no routing)
     - +10.4
     - 0
     - +0.4
     - -
     - -
     - 438 changed
     - -
     - `b0-eco.rst`_
   * - t17-grt
     - cnm
     - 888e035 and d189a86 on p17 views
     - synthesis to global routing on 8 threads (46 min); one-corner sessions on the global routes
     - -29.1
     - -470.6
     - -3.4 (shift), +11.9 (functional)
     - 0
     - -
     - 26,876
     - -
     - `top-closure.rst`_

   * - t17-route
     - cnm
     - 888e035 and d189a86 on p17 views
     - detailed routing on 10 threads (2 h 09 min, passes 12,344, 2,741, 2,011, 154, 3, 1, 1, 0), fill, final report (flow timing on its extraction, two corners)
     - -78.7
     - -1,685.9
     - +8.0
     - 0
     - 0
     - -
     - -
     - `top-closure.rst`_
   * - t17-eco
     - cnm
     - 86a03b7
     - in-place ECO on p17's views (816 setup and 1 hold swaps); sign-off run (-j 10, groups finished by this record), scan shift, physical checks
     - -13.3 (sign-off)
     - -13.3
     - pass (sign-off)
     - -
     - -
     - -
     - -
     - `top-closure.rst`_
   * - b0-top-t17
     - cnm
     - 86a03b7
     - B0 round 1 on t17-eco at 850 MHz (flavour swaps only, no routing); sign-off run of ``cnm_b0`` (-j 4, groups finished by this record)
     - -29.5 (-32.6 sign-off)
     - -38.1
     - +9.0
     - -
     - -
     - 262 changed
     - -
     - `b0-eco.rst`_
   * - p17r
     - cnm_port
     - 686a47b (flow of 8e6f16a)
     - p17 built again on 10 threads (2 h 41 min to GDS, detailed routing 2 h 08 min, the same passes), its ECO, views one corner a session, whole sign-off runs of ``cnm_port`` and ``cnm_port_b0`` on the current sources
     - +19.3 (sign-off)
     - 0
     - +0.4
     - -
     - 0
     - 60,458
     - -
     - `partition-a0.rst`_
   * - t19-grt
     - cnm
     - a3b5314 and e59d49c on p17r's early views
     - synthesis to global routing on 5 threads, early views from the partition's global route; one-corner sessions after the fresh hold round (SDC read before the parasitics)
     - -49.5
     - -128.3
     - +7.6 (functional), +11.2 (shift)
     - 0
     - -
     - -
     - -
     - `top-closure.rst`_
   * - t19-route
     - cnm
     - e59d49c
     - detailed routing on 5 threads (2 h 04 min, passes 11,303, 3,007, 2,052, 87, 14, 10, 10, 0), fill, final report on p17r's final views
     - -42.1
     - -451.5
     - +5.2
     - 0
     - 0
     - -
     - -
     - `top-closure.rst`_
   * - t19-eco
     - cnm
     - f154575 (ECO), 7ae9516 (sign-off)
     - the final LEF taken in, in-place ECO with the extraction read first (1,046 setup and 4 hold swaps); one-corner sessions; whole sign-off run (``-j 8``)
     - +14.9
     - 0
     - +8.4
     - -
     - 4 (sign-off)
     - -
     - -
     - `top-closure.rst`_
   * - t19-reroute
     - cnm
     - 3db4b59
     - ``make top-reroute`` of ``_00122_`` and ``net9091`` on t19-eco (variant eco-route2, now ``eco``), every other net held; sign-off's routing check alone (trial name)
     - +14.9 (t19-eco)
     - 0
     - -
     - -
     - 0 (routing check)
     - -
     - -
     - `top-closure.rst`_
   * - p17s
     - cnm_port
     - 70bdba3 (flow of 8e6f16a)
     - p17 built again on 10 threads (1 h 44 min to GDS, detailed routing 1 h 21 min, the same passes), its ECO (the same swaps), final views with tabled and derated checks, B0 rounds, whole sign-off runs of ``cnm_port`` and ``cnm_port_b0``
     - +20.7 (ECO)
     - 0
     - +0.4 (ECO)
     - -
     - 0
     - 60,458
     - -
     - `partition-a0.rst`_
   * - t20-grt
     - cnm
     - eb000b6
     - synthesis to global routing on 5 threads, early views of p17s with derated checks at a 150 ps slew; fresh hold round; one corner a session; detailed routing stopped after five minutes
     - -160.0
     - -1,040.1
     - -9.2
     - 0
     - -
     - -
     - -
     - `top-closure.rst`_
   * - t21-grt
     - cnm
     - 95d3b9b
     - synthesis to global routing on 5 threads, the answer stage in the spine, early views of p17s with tabled and derated checks and the tree's clock slew; one corner a session
     - -56.3
     - -1,984.1
     - +9.7 (functional), +11.2 (shift)
     - 0
     - -
     - -
     - -
     - `top-closure.rst`_
   * - t21-route
     - cnm
     - d8e2f98
     - the fresh hold round (no miss, database left as it is), detailed routing on 8 threads (52 min, passes 11,869, 2,825, 2,180, 144, 11, 3, 3, 0), fill, final report; final LEF taken and ``net7786`` routed again (``final-lef``), early LEF check and sign-off's routing check pass
     - -
     - -
     - -
     - 0
     - 0
     - -
     - -
     - `top-closure.rst`_
   * - t21-eco
     - cnm
     - 5ef5512
     - in-place ECO on p17s's final views (1,042 swaps), one corner a session; whole sign-off run (``-j 12``): SIGNOFF FAIL, 28 checks pass, slack fails
     - -11.1 (sign-off)
     - -11.1
     - -2.7 (sign-off)
     - -
     - 0 (sign-off)
     - -
     - -
     - `top-closure.rst`_
   * - t21-patch
     - cnm
     - d78afd6
     - the ECO's patch step on t21-eco in one step (reroute mode, 5 ps setup and 10 ps hold margins, 2 resized, 65 hold buffers, 506 nets routed with the others held); one corner a session; whole sign-off run (``-j 14``); flat timing at SS
     - +4.7
     - 0
     - +9.7
     - -
     - 77 (sign-off routing)
     - -
     - -
     - `top-closure.rst`_
   * - t21-nearnets
     - cnm
     - 2b9d438, f0b4659
     - t21-patch's 506 nets routed again with the nets within 3 um of them as ordinary wiring (19,135) and the rest held (2,416), without and then with guides made from their wires; both stopped at 40% of the first pass on a pin without an access point (DRT-1231)
     - -
     - -
     - -
     - -
     - stopped
     - -
     - -
     - `top-closure.rst`_
   * - t21-clean
     - cnm
     - 2343f4b, 0543a7b
     - whole-top detailed route of t21-patch with every net ordinary wiring (``eco/route_cleanup.tcl``, 7 threads): 823 violations in the first pass; stopped on pins without an access point in the first pass, then in the third with that net routed afresh; stopped
     - -
     - -
     - -
     - -
     - 823 (router, first pass)
     - -
     - -
     - `top-closure.rst`_
   * - t21-patch2
     - cnm
     - 2343f4b, 0543a7b
     - patch step on t21-eco at a 10 ps hold margin with the partition arcs derated early at 0.91 (818 nets routed with the others held, 0 violations in the router), then the whole-top route, which stopped on pins without an access point in its first and third passes; stopped in its third try
     - +8.8 (ECO's own)
     - 0
     - +10.0 (ECO's own)
     - -
     - stopped
     - -
     - -
     - `top-closure.rst`_
   * - t21-patch6
     - cnm
     - 0543a7b (flow of 602da9f)
     - patch step on t21-eco at a 6 ps hold margin, changed nets only (2 resized, 35 hold buffers, 72 nets, 77 routed with 5 held nets that the router named, 0 violations); whole sign-off run of a copy of ``signoff/cnm.toml`` that names the variant (``-j 8``, stopped in drc after 48 min); the ECO variant ``eco`` of this commit
     - +20.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - -
     - 4 (sign-off routing)
     - -
     - -
     - `top-closure.rst`_
   * - t21-patch6r
     - cnm
     - 0543a7b
     - the 7 nets of t21-patch6's 4 routing misses routed again together with the others held (``make top-reroute``); sign-off ``--only routing,slack,clocks``
     - +14.8 (sign-off)
     - 0
     - +6.3 (sign-off)
     - -
     - 9 (sign-off routing)
     - -
     - -
     - `top-closure.rst`_
   * - t21-patch6c
     - cnm
     - 2330c73
     - whole-top detailed route of t21-patch6 with every net ordinary but four held where the router stopped (``make top-route-cleanup``, 8 threads, second try, 55 min): 703 violations in the first three passes, 0 at the end; sign-off ``--only routing,slack,clocks,drc,lvs``
     - +19.3 (sign-off)
     - 0
     - +6.1 (sign-off)
     - -
     - 1 (sign-off routing, beside a held net)
     - -
     - -
     - `top-closure.rst`_
   * - t21-patch6cr
     - cnm
     - 673eac5
     - ``net5870`` of t21-patch6c's routing miss routed again alone with every other net held (``make top-reroute``); sign-off ``--only routing``
     - -
     - -
     - -
     - -
     - 2 (sign-off routing, the same spot against the held ``net5635`` and one more)
     - -
     - -
     - `top-closure.rst`_
   * - b0-top-t21
     - cnm
     - 602da9f
     - B0 round 1 on t21-patch6 at 850 MHz on the B0 partition's views (flavour swaps only, 8 passes, no routing); 4 passes left -2.9 ps on the sent counter (sign-off ``--only slack,frozen`` agreed, -2.9 ps)
     - +5.3
     - 0
     - +6.3
     - -
     - -
     - 88 changed
     - -
     - `b0-eco.rst`_
   * - mut-top-6301802
     - cnm
     - 6301802
     - ``signoff run --only mutants`` with the bench's new ecc and wrap cases: 28 of 30, 19 of 20 in control
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mut-port-6301802
     - cnm_port
     - 6301802
     - ``signoff run --only mutants`` with the same bench: 29 of 30, 19 of 20 in control
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - p18
     - cnm_port
     - 9e24154
     - the RTL of the three rules from an empty build area on 8 threads, beside the top and CI: detailed routing 2 h 53 min, 0 violations in pass 32
     - -111.0 (routed, flow timing)
     - -4,322.1
     - -6.0
     - 0
     - 0
     - 60,993
     - -
     - `rules-relayout.rst`_
   * - p18-eco
     - cnm_port
     - 3dd8c0f and 1cac8b3
     - in-place ECO, 1,471 swaps, hold repair in three rounds down to 10 ps of setup; one corner a session: setup +9.2 ps (SS), hold -0.25 ps (FF) on ``req_grant`` into ``request_low[28]``
     - +9.2
     - 0
     - -0.25
     - -
     - -
     - 60,993
     - -
     - `rules-relayout.rst`_
   * - t22-grt
     - cnm
     - 9e24154
     - synthesis to global routing on 6 threads, early views of p18 from its global route, fresh hold round (no miss)
     - -94.8
     - -
     - +5.3
     - 0
     - -
     - -
     - -
     - `rules-relayout.rst`_
   * - t22-route
     - cnm
     - 9e24154
     - detailed routing on 7 threads beside p18's (1 h 20 min, passes 12,277, 2,836, 2,279, 82, 15, 7, 7, 0), fill, final report
     - -93.7 (flow timing)
     - -1,609.8
     - -13.8 (flow timing)
     - -
     - 0
     - 26,027 with taps
     - -
     - `rules-relayout.rst`_
   * - p18-patch
     - cnm_port
     - a0ef99b, e019b26; sign-off at 4973c2a
     - patch on p18-eco: slew limit 320 ps on every pin, 1 buffer for slew and 1 for hold, 14 nets routed held inside the core; sign-off: setup -13.3 ps (SS, ``req_grant``), 24 routing and 6 drc corner-spacing spots, slew and hold pass
     - -13.3 (sign-off)
     - -13.3
     - +8.9 (sign-off)
     - -
     - 6 (sign-off)
     - 60,995
     - -
     - `rules-relayout.rst`_
   * - t22-patch
     - cnm
     - 4973c2a
     - final LEF of p18-patch (early LEF check passes), in-place ECO (821 swaps), patch (13 resized, 81 hold buffers), held route in two tries, whole-top route in mode all 1 h 02 min on 8 threads to 0 violations; no sign-off run
     - -7.8 (own timing, ``scan_in[20]``)
     - -8.3
     - +6.1 (own timing)
     - -
     - 0 (router)
     - -
     - -
     - `rules-relayout.rst`_
   * - p20
     - cnm_port
     - 6481f53 (RTL of 9407fb3) with 02875e9's route stage
     - the RTL of the two cut-path mends from an empty build area on 8 threads; global routing failed on 4 overflows with the core keep-outs made before it, and routed with none once they were made after it; its detailed routing ended with its build area, unfinished
     - +2.6 (clock tree)
     - -
     - +14.1 (clock tree)
     - 0
     - -
     - -
     - -
     - `cut-path-relayout.rst`_
   * - p21-eco
     - cnm_port
     - d43fb88 (RTL of 9407fb3); ECO and sign-off at f49bced
     - p20 again from an empty build area on 8 threads (identical to global route), detailed routing 1 h 49 min to 0 violations, in-place ECO (1,563 swaps, no patch); whole sign-off run: SIGNOFF PASS, 28 checks
     - +19.7 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 61,389
     - 7,718.2
     - `cut-path-relayout.rst`_
   * - b0-port-p21
     - cnm_port
     - f49bced
     - B0 rounds on p21-eco at 850 MHz (1,464 swaps, 2.38%, SLVT 2.31%); whole sign-off run of ``cnm_port_b0``: SIGNOFF PASS, 29 checks, frozen against p21-eco
     - +10.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - -
     - 0 (sign-off)
     - 61,389
     - -
     - `cut-path-relayout.rst`_
   * - t23-eco
     - cnm
     - d43fb88, 391a65a (early views); ECO at f49bced; sign-off at 5b5069d
     - on p21's early views, detailed routing 1 h 06 min on 7 threads to 0; final LEF of p21-eco (nothing newly blocked), in-place ECO (1,084 swaps), patch (3 resized, 75 hold buffers), whole-top route 1 h 11 min to 0; sign-off: SIGNOFF FAIL, slack, drc, lvs, equivalence, clocks pass, crossings fails on 48 scan inputs (now listed), routing and drc on their stale pending rows
     - +15.1 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0 (sign-off)
     - -
     - -
     - `cut-path-relayout.rst`_
.. _first-synthesis.rst: first-synthesis.rst
.. _partition-placement.rst: partition-placement.rst
.. _grant-loop.rst: grant-loop.rst
.. _partition-clock-tree.rst: partition-clock-tree.rst
.. _partition-routing.rst: partition-routing.rst
.. _partition-eco.rst: partition-eco.rst
.. _top-routing.rst: top-routing.rst
.. _partition-grant-loop.rst: partition-grant-loop.rst
.. _grant-loop-rework.rst: grant-loop-rework.rst
.. _b0-room.rst: b0-room.rst
.. _b0-eco.rst: b0-eco.rst
.. _partition-closure.rst: partition-closure.rst
.. _partition-a0.rst: partition-a0.rst
.. _top-closure.rst: top-closure.rst
.. _rules-relayout.rst: rules-relayout.rst
.. _cut-path-relayout.rst: cut-path-relayout.rst
