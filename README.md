# Abomey-CNM: congestion notification manager

The congestion notification manager watches the shared buffer of one router tile in a 64-port HPC switch. It counts
flits per virtual channel and destination group, reports the hottest congested group of each port to the rest of the
switch as 64-bit notifications, and paces the packet heads that the tile injects toward groups that other tiles report
as congested, through a SEC-DED protected rate window per group and traffic class. The block is eight hardened port
partitions (`cnm_port`, each with two `fakeram7_256x32`) around a top spine (`cnm`), in ASAP7 with
OpenROAD-flow-scripts, for 820 MHz at the base revision (A0) and 850 MHz after a timing ECO (B0).

![Top of the reworked RTL after routing and the ECO (run t23-eco): eight partitions (grey) in two rows around the
spine; suppression table red, top registers purple, register port green, builder yellow, receive router
cyan](runs/cnm_final.png)

The top after placement is in `runs/cnm_placed.png`. The port partition after placement, with the window engine in red, the occupancy tracker in blue, the detector in
green, the registers in yellow and the two SRAMs in grey, is in `runs/cnm_port_placed.png`.

On the current RTL (9407fb3) the partition is signed off at A0 and at B0, and the top is laid out through its ECO
with its whole sign-off run open. Commits 9e24154 and 9407fb3 changed rules of the partition's RTL: a counter's
notified bit keeps the code of the group that set it, so that a shared counter's lasting congestion is reported again
after each interval; a cut whose entry is written by register or scrubbed after its acceptance, and which meets that
word stamped after its own tick, is applied to the word at its timestamp; and a second cut of an entry is parked in
the cut table behind the first, so that one read serves both and neither the receive link nor a lookup cycle is spent
on it (specification, sections Detector, Window arithmetic, Ageing, Cut table and bank use). The spine and the ports
are unchanged. The figures of runs before p18 and t22 are of the RTL of ea6fe64 and earlier, those of p18 and t22 of
9e24154, and those of p21 and t23 of 9407fb3 (`runs/rules-relayout.rst`, `runs/cut-path-relayout.rst`).

The partition p21 was laid out from an empty build area at d43fb88 and routed in 1 h 49 min on 8 threads to 0
violations. Its in-place ECO alone (1,563 flavour swaps, no patch, f49bced) passes its whole sign-off run: SIGNOFF PASS
for `cnm_port`, 28 checks, setup +19.7 ps at SS and hold +8.2 ps at FF. Its B0 rounds at 850 MHz swapped 1,464 cells
(2.38%, SLVT 2.31%), and the whole run of `cnm_port_b0` says SIGNOFF PASS, 29 checks, setup +10.8 ps at 1,176.5 ps,
frozen against p21-eco (`runs/signoff.csv`).

The top t23 was laid out on early views of p21's global route. p21's final LEF blocks nothing beyond the early one,
and after the in-place ECO (1,084 swaps), the patch (3 resized cells, 75 hold buffers) and a whole-top route in 1 h 11
min to 0 violations, its whole sign-off run of `cnm` at 5b5069d passes slack (setup +15.1 ps at SS, hold +6.7 ps
at FF), drc (the first drc group of the reworked top to finish, 271 of 1,352 windows), routing, lvs, equivalence,
rtl, clocks, electrical, IR drop, power, gate-level simulation, the bench, coverage, mutants and the level check. It
said SIGNOFF FAIL on three groups: crossings, on the 48 scan inputs into the partitions, which the constraints make
asynchronous in functional mode since 4973c2a, and routing and drc, whose only miss was that their pending rows
found nothing to hold. `signoff/cnm.toml` now lists the scan inputs as static in that mode, and the crossings check
passes with the entry on t23-eco; the two rows are removed. No whole run has yet read t23-eco with the entry, so the
top is not signed off. The top's B0 round on t23-eco reads -1.0 ps at SS on one endpoint in its own
timing at 850 MHz (88 swaps, 0.41%) and has had no sign-off run. Flat timing across the eight placements has not run
on the current RTL.

The RTL was frozen at commit c31a58c (see the specification's RTL freeze section), and
its grant loop was then reworked before A0 closure, as the specification's sections on the suppressed bit of the
request, the arbiter and the grant-loop budget describe: each partition now sends its request's suppressed bit from
its own copy of the suppression table, the top corrects it with four group compares instead of a 128-to-1 select,
and `req_grant` loads only the request flops (commits 93c380e and 34e48d5, with the qualified-bit assertion of
f9dae0f). Each partition's answer on the configuration bus then took a register stage in the spine (95d3b9b), since
a read from the east end did not reach the register port at the west end in one cycle; an access to a partition takes
one cycle more. The die outline given at freeze is unchanged and locked: die 511.488 x 255.960 um, partition 121.824 x
106.920 um, spine 502.85 x 33.48 um.

On the reworked RTL, flat timing of the grant loop across both levels at placement meets the B0 period of 1,176.5 ps
at SS with no SLVT cell on it (run lp-t8: +19.1 ps, against -196.6 ps and 36 SLVT cells on the frozen RTL;
`runs/grant-loop-rework.rst`).

On the RTL before 9e24154, the partition of the reworked RTL was signed off at A0: run p17 (flow of de17152, with port buffers on the scan
outputs; its ECO at the flow's 20 ps margin, 8e6f16a) is routed to GDS with no violation, and its whole sign-off run
says SIGNOFF PASS for `cnm_port` (`runs/partition-a0.rst`, `runs/signoff.csv`): setup +19.3 ps and hold +0.4 ps; 28
checks pass, drc, lvs, equivalence, IR drop, power, gate-level simulation, the bench and mutants among them. The
partition was built again from the committed flow on an empty build area twice (runs p17r, 2 h 41 min to GDS on 10
threads, and p17s, 1 h 44 min), each repeating p17's routing passes and ECO swaps exactly, and its whole runs on the
current sources say SIGNOFF PASS again (p17s at 95d3b9b, whose bench reaches the partition through the top's RTL
with the answer stage).

That partition was also signed off at B0: two ECO rounds at 850 MHz on p17's routed database swap 438 cells' flavours
(0.72% of 60,458; no cell moves, so no net is routed again), and the whole sign-off run of `signoff/cnm_port_b0.toml`
says SIGNOFF PASS for `cnm_port_b0` with its frozen check against p17 (`runs/b0-eco.rst`, `runs/signoff.csv`): setup
+10.4 ps and hold +0.4 ps at 1,176.5 ps, 29 checks.

The top was not signed off on that RTL. Its latest layout there, run t21, was laid out on early views of p17s written from the
partition's global route, with the partition views' checks tabled over the input slew and carrying the partition's
own derates, and with the answer stage in the spine (`runs/top-closure.rst`, `runs/partition-views.rst`). It routes
with no violation in 52 min on 8 threads. Taking the final LEF found one top net where the final LEF blocks beyond
the early one, which the flow routed again before the ECO. The in-place ECO went from -41.0 to -7.2 ps (t21-eco,
whose whole sign-off run failed only slack).

The ECO's second step, a patch in the reroute mode of the same script, now asks a 6 ps hold margin and routes only
the nets that it changes, with every other net held: it resized 2 buffers and added 35 hold buffers, and routed 77
nets with no violation in the router (t21-patch6, the ECO variant `eco`). Its whole sign-off run passes slack (setup
+20.2 ps at SS, hold +6.3 ps at FF), clocks, lvs, equivalence, electrical, IR drop, power, gate-level simulation, the
bench, coverage and mutants, and fails routing at 4 corner-spacing spots on M2 and M3 between patch nets and held
ones, which the router does not hold to that rule while the others are held (t21-patch at a 10 ps margin stood at 77
such spots); its drc group had not finished when the run was stopped. Routing the seven nets of those spots again
moved the misses to their next neighbours (9 spots). A detailed route of the whole top with every net ordinary
wiring stops on pins whose wire enters the router's box from its margin (DRT-1231); with the four nets of such pins
held it routed clean in the router, and sign-off's routing check then read 1 miss, beside a held net (t21-patch6c). Flat timing of t21-patch6 with
all eight partitions passes setup at SS (+9.9 ps) and reads hold -8.0 ps at SS on answer registers fed straight from
a partition output: a view's clock-to-output arc is the partition's late value, and its early one is 3.6 to 4.3%
shorter, which sign-off on the views does not see.

B0 of the top: one round at 850 MHz on t21-patch6 and the B0 partition's views swapped 88 cells' flavours (0.42% of
21,137, SLVT 4.99%) and took setup at SS from -18.2 to +5.3 ps with no cell moved (`runs/b0-eco.rst`, run
b0-top-t21). Its whole sign-off run of `cnm_b0` passes slack at 1,176.5 ps (setup +14.3 ps at SS, hold +6.3 ps
at FF), the frozen check against A0, equivalence, lvs, clocks, power, IR drop, gate-level simulation, the bench,
coverage and mutants; since no wire moved, it fails routing at the A0 database's 4 spots, and its drc group had not
finished at this commit.

![Partition of the reworked RTL after routing and the in-place ECO (run p21-eco): window engine red, occupancy tracker blue,
detector green, registers yellow, SRAMs grey](runs/cnm_port_final.png)

## Targets and results

Each figure names its run: a CI run on a clean clone (`make ci`) of commit eb180ed (20 minutes), d12ec67 (41 minutes,
beside two layout runs), c1b4fa6 (27 minutes, beside a layout run and a sign-off run), 9f38508 (25 minutes, beside a
layout run), 99750eb (24 minutes, beside the top's detailed routing) or 36e18d9 (37 minutes, beside the top's
detailed routing and a drc run), a3b5314 (14 minutes, beside the partition's placement), 1282e04 (20 minutes,
beside the top's sign-off run and the physical checks), d8e2f98 (30 minutes, beside the top's detailed routing
and a sign-off run), d78afd6 (27 minutes, beside the top's sign-off run and flat timing), 602da9f (27 minutes,
beside a whole-top detailed route and a sign-off run), a1d070d (35 minutes, beside the layout of p18 and t22), 28e4398 (35 minutes, beside sign-off and the top's ECO) or 02875e9 (30 minutes, beside the partition's detailed routing, with 7 of the 15 cores for the function runs), or a run of the table in `runs/README.rst`, which gives that
run's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueue to notification (`bench_notify_latency_cycles`) | at most 12 cycles | 12 | CI run at 02875e9, both levels |
| Head to admit or hold (`bench_lookup_latency_cycles`) | at most 7 cycles | 6 | CI run at 02875e9 |
| Lookup rate (`bench_lookup_rate_pct`) | at least 100 | 100 | CI run at 02875e9 |
| Notification rate (`bench_notify_rate_pct`) | at least 100 | 100 | CI run at 02875e9 |
| Receive link with one entry's second cut behind a lookup stream (bench run `cuts`) | nine notifications within 24 cycles, ready low at most 14 in a row | 8, 0, no forced read (18, 10 and one forced read before 9407fb3; 7,759 and 7,751 before 9e24154) | CI run at 02875e9 |
| Lookup rate of a port whose bank the lookups read in every cycle, with two cuts to one waiting entry (bench run `cuts`) | at least 100 | 100, no forced read (99, one forced read, before 9407fb3) | CI run at 02875e9 |
| Coverage, partition: lines, branches | 90%, 90% | 99.6% (892 of 896), 99.5% (382 of 384) | CI runs at 02875e9 and 08ee18c |
| Coverage, top: lines, branches | 90%, 90% | 99.7% (1,179 of 1,183), 99.6% (482 of 484) | CI runs at 02875e9 and 08ee18c |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | CI runs at 02875e9 and 08ee18c |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | CI runs at 02875e9 and 08ee18c |
| Four-state reset check (`make xcheck`) | no unknown control output after reset | passes; fails on a copy without one reset | CI run at eb180ed |
| Partition cells | about 24,000 (estimate) | 61,389 routed, with the two SRAMs | p21-eco |
| Die | 2:1 | 511.5 x 256.0 um | specification, RTL freeze |
| Partition routing | no violation | 0, in 1 h 49 min on 8 threads beside the top | p21 |
| Partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | p21-eco |
| Partition lvs and equivalence (sign-off) | pass | pass | p21-eco |
| Partition setup at SS, routed (sign-off) | not negative | +19.7 ps (-82.0 ps before the ECO, flow timing) | p21-eco |
| Partition hold, routed (sign-off) | not negative | +8.2 ps | p21-eco |
| Partition clock-pin slew at TT and port-register skew (sign-off) | 60 ps, 60.975 ps | pass | p21-eco |
| Partition slew and load at SS (sign-off) | 320 ps, 23.04 fF | pass | p21-eco |
| Partition port buffers (sign-off) | every port buffered | pass | p21-eco |
| Partition drc (sign-off) | pass | pass (36 of 143 windows that the command draws) | p21-eco |
| Partition IR drop (sign-off) | at most 1% | 0.36% (2.5 mV) | p21-eco |
| Partition power (sign-off, bench workload) | - | 13.0 mW | p21-eco |
| Partition B0 sign-off at 850 MHz, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, frozen against p21-eco | b0-port-p21 |
| Partition B0 setup at SS and hold at FF (sign-off) | not negative | +10.8 ps, +8.2 ps | b0-port-p21 |
| Partition B0 cells changed against A0, SLVT share | at most 4%, at most 28% | 1,464 of 61,389 (2.38%), 2.31% | b0-port-p21 |
| Partition B0 IR drop and power (sign-off, workload at 1.1765 ns) | at most 1% | 0.38%, 13.3 mW | b0-port-p21 |
| Top t23 on the current RTL, detailed routing and the ECO's whole-top route | no violation | 0 in 1 h 06 min on 7 threads, then 0 in 1 h 11 min | t23, t23-eco |
| Top t23, setup at SS and hold at FF (sign-off) | not negative | +15.1 ps, +6.7 ps | t23-eco |
| Top t23, routing, drc, lvs, equivalence, clocks, electrical, IR drop (sign-off) | pass | pass (drc on 271 of 1,352 windows that the command draws) | t23-eco |
| Top setup at SS after placement | WNS no worse than -61 ps | +1.2 ps (grant loop +1.2 ps) | t5-place |
| Top setup at SS and hold at FF after the clock tree | not negative | -31.5 ps (partition scan inputs, flow timing), +23.1 ps | t5-cts |
| Top setup at SS after placement, on the current grid | WNS no worse than -61 ps | +0.7 ps | t7-place |
| Top setup at SS and hold at FF after the clock tree, on the current grid | not negative | -18.7 ps (flow timing), +23.8 ps | t7-cts |
| Top global routing, on the current grid | no overflow | no overflow, 389,040 um | t7-route |
| Top detailed routing | no violation | 0 after five passes (23 in t6-route, 215 in t5-route) | t7-route |
| Top of the reworked RTL at global route, early partition views | no overflow, setup and hold not negative | no overflow, -47.3 ps (SS), +4.3 ps (FF) | t10-grt |
| Top of the reworked RTL at global route, p16-eco's views, table off the grant cycle | no overflow, setup and hold not negative | no overflow, -92.2 ps (SS), -41.5 ps (FF, shift) | t13-grt |
| Top t15h at global route, partition inputs buffered, far-leaf wires buffered, hold round | no overflow, setup and hold not negative | no overflow, -77.7 ps (SS), -6.5 ps (FF, func), -13.7 ps (FF, shift) | t15h-grt |
| Top t15h, detailed routing | no violation | 0, in 2 h 34 min on 9 threads | t15h-route |
| Top t15h, setup at SS (sign-off) | not negative | -61.3 ps, 7 endpoints (-45.9 ps routed, flow timing) | t15h-eco |
| Top t15h, hold (sign-off) | not negative | pass at every corner and mode | t15h-eco |
| Top t15h, slew at SS (sign-off) | 320 ps | 94 pins over, worst 693 ps | t15h-eco |
| Top t15h, clock-pin slew at TT and port-register skew (sign-off) | 60 ps, 60.975 ps | pass; 108 ps on 3 register-port flops | t15h-eco |
| Top t15h, lvs, equivalence, routing, IR drop (sign-off) | pass | pass | t15h-eco |
| Top t15h, flat timing at SS, functional (`make phys-flat-timing`) | not negative, every driver annotated | setup -60.5 ps, hold +18.4 ps; fails with 35 drivers unannotated | t15h-eco with p17-eco |
| Top t17 at global route (counters off the link handshakes, slew repair and late leaves) | no overflow, setup and hold not negative | no overflow, -29.1 ps (SS), +11.9 ps (FF, func), -3.4 ps (FF, shift); no pin over the slew limit | t17-grt |
| Top t17, detailed routing | no violation | 0, in 2 h 09 min on 10 threads | t17-route |
| Top t17, setup at SS (sign-off) | not negative | -13.3 ps, 1 endpoint (-78.7 ps routed, flow timing; next endpoint +19.8 ps) | t17-eco |
| Top t17, hold, port-register skew, partition LEF (sign-off) | not negative, 60.975 ps, as the final LEF | pass | t17-eco |
| Top t17, slew at SS (sign-off) | 320 ps | 6 pins over, worst 336 ps (none at TT and FF) | t17-eco |
| Top t17, lvs, equivalence, routing, IR drop, gate-level simulation (sign-off) | pass | pass | t17-eco |
| Top t17, flat timing (`make phys-flat-timing`) | not negative, every driver annotated | SS functional: setup -8.6 ps, hold +9.6 ps; FF: hold -4.5 ps (functional), -1.6 ps (shift); every driver with a load annotated | t17-eco with p17-eco |
| Top t17, clock insertion of port-path registers (`make phys-clock-tree`) | within 61 ps of the mean | -32.9 ps (SS), +39.7 ps (FF): pass | t17-eco with p17-eco |
| Top t17, SLVT share (`make phys-vt-share`) | at most 28% | 4.57% of cells | t17-eco |
| Top t17, scan shift (`make scan-shift-top`) | every chain shifts | 53 chains, 1,824 shifts, 0 wrong | t17-eco with p17-eco |
| Top t19 at global route, early views of p17r | no overflow, setup and hold not negative | no overflow, -49.5 ps (SS), +7.6 ps (FF, func), +11.2 ps (FF, shift), one corner a session | t19-grt |
| Top t19, detailed routing | no violation | 0, in 2 h 04 min on 5 threads | t19-route |
| Top t19, setup at SS and hold at FF after the ECO (one corner a session, extraction) | not negative | +14.9 ps, +8.4 ps (-61.1 ps routed) | t19-eco |
| Top t19, slack, electrical, clocks, macros, lvs, equivalence, IR drop, gate-level simulation (sign-off) | pass | pass | t19-eco |
| Top t19, routing and drc (sign-off) | no miss | 4 routing misses on 2 nets, 2 drc markers at the same spot; both nets routed again (eco-route2), whose routing check alone passes | t19-eco |
| Top t19, flat timing (`make phys-flat-timing`) | not negative, every driver annotated | SS func setup -17.1 ps, FF func hold -7.4 ps, shift passes; every driver with a load annotated | t19-eco with p17r |
| Top t19, clock insertion of port-path registers (`make phys-clock-tree`) | within 61 ps of the mean | -33.6 ps (SS), +34.9 ps (FF): pass | t19-eco with p17r |
| Top t19, SLVT share and scan shift | at most 28%, every chain shifts | 5.39% of cells; 53 chains, 1,824 shifts, 0 wrong | t19-eco |
| Top t20 at global routing, early views of p17s with derated checks at a 150 ps slew | no overflow, setup and hold not negative | no overflow, -160.0 ps (SS), -9.2 ps (FF); stopped | t20-grt |
| Top t21 at global routing, answer stage, tabled views | no overflow, setup and hold not negative | no overflow, -56.3 ps (SS), +9.7 ps (FF, func), +11.2 ps (FF, shift) | t21-grt |
| Top t21, detailed routing | no violation | 0, in 52 min on 8 threads | t21-route |
| Top t21, setup and hold after the in-place ECO (sign-off) | not negative | -11.1 ps (SS, 1 endpoint), -2.7 ps (FF, 1 endpoint) | t21-eco |
| Top t21, every other check of the whole sign-off run | pass | 28 pass: routing, drc, lvs, equivalence, electrical, clocks, macros, levels, IR drop, gate-level simulation, bench, mutants | t21-eco |
| Top t21, setup at SS and hold at FF after the ECO patch (one corner a session) | not negative | +4.7 ps, +9.7 ps | t21-patch |
| Top t21 after the patch, slack and clocks (sign-off) | pass | pass (30 of 30, 16 of 16) | t21-patch |
| Top t21 after the patch, routing (sign-off) | no miss | 77 spacing misses around the patch's nets | t21-patch |
| Top t21, flat timing at SS (`make phys-flat-timing`) | not negative | setup +23.1 ps (func), hold -3.5 ps (func and shift) | t21-patch with p17s |
| Top t21 after the patch at a 6 ps margin, changed nets only: slack (sign-off) | not negative | setup +20.2 ps (SS), hold +6.3 ps (FF), 30 of 30 | t21-patch6 |
| Top t21-patch6, clocks, lvs, equivalence, electrical, IR drop, power, gate-level simulation, bench, coverage, mutants (sign-off) | pass | pass | t21-patch6 |
| Top t21-patch6, routing (sign-off) | no miss | 4 corner-spacing misses on M2 and M3; 9 after routing their seven nets again | t21-patch6, t21-patch6r |
| Top t21-patch6, flat timing (`make phys-flat-timing`) | not negative | SS: setup +9.9 ps, hold -8.0 ps; FF: setup +228.3 ps, hold -4.1 ps; the holds on answer registers, both modes | t21-patch6 with p17s |
| Top B0 round 1 on t21-patch6 at 850 MHz, flavours only | not negative, at most 4% changed, SLVT at most 28% | +5.3 ps (SS), +6.3 ps (FF); 88 cells (0.42%), SLVT 4.99% | b0-top-t21 |
| Top B0 on t21-patch6, sign-off of `cnm_b0` (drc unfinished) | SIGNOFF PASS | slack (+14.3 ps SS, +6.3 ps FF), frozen, equivalence, lvs, clocks, power, IR drop, gate-level simulation, bench, coverage, mutants pass; routing fails at A0's 4 spots | b0-top-t21 |
| Top B0 round 1 on t17 at 850 MHz, flavours only | not negative | -29.5 ps, TNS -38.1 ps; 262 cells (1.29%), SLVT 4.74% | b0-top-t17 |
| Top B0 on t17, setup at SS (sign-off of `cnm_b0`) | not negative | -32.6 ps on 2 endpoints; frozen, equivalence and lvs pass | b0-top-t17 |
| Top of the frozen RTL, setup at SS, routed (sign-off) | not negative | -60.9 ps, 10 endpoints (-108.6 ps before the ECO) | t7-eco, t7-signoff |
| Top of the frozen RTL, hold, routed (sign-off) | not negative | -28.5 ps at FF, 4 endpoints; -17.7 ps at SS | t7-eco, t7-signoff |
| Top of the frozen RTL, drc and lvs (sign-off) | pass | pass (drc on 271 of 1,352 windows that the command draws) | t7-signoff |
| Top of the frozen RTL, IR drop (sign-off) | at most 2% | 0.45% (3.2 mV) | t7-signoff |
| Power, whole block, frozen RTL (sign-off, bench workload) | - | 103.5 mW, of which 100.2 mW in the eight partitions | t7-signoff |
| Flat timing, both levels, frozen RTL (`make phys-flat-timing`) | not negative | setup -331.8 ps (SS) and -14.5 ps (FF); hold -94.4 ps (SS) and -56.2 ps (FF) | t7-eco with e2-in-place |
| Top B0 round 1 on t15h at 850 MHz, flavours only | not negative | -47.4 ps, TNS -129.0 ps; 257 cells (1.20%), SLVT 4.62% | b0-top-t15h |
| Grant loop flat across both levels at placement, SS, 1,176.5 ps (`make loop-placed`) | not negative, no SLVT cell | +19.1 ps, 0 SLVT cells (-196.6 ps and 36 on the frozen RTL) | lp-t8 (lp-t7) |
| Cells on paths failing at 1,176.5 ps, routed A0 of the frozen RTL (`make b0-room`) | near 3% raises the A0 margin | 0.86% (partition), 2.09% (top) | room-a0 |
| CI time (`make ci` on a clean clone) | about 20 minutes | 20 minutes (41 minutes beside two layout runs at d12ec67) | CI run at eb180ed |
| Clock insertion, port-path registers (`make phys-clock-tree`) | within 61 ps of the mean | +100.6 ps (SS), +72.5 ps (FF) | t7-eco with e2-in-place |
| Scan shift, top (`make scan-shift-top`) | every chain shifts | 53 chains, 1,768 shifts, 0 wrong | t7-eco with e2-in-place |
| Partition utilization, routed (`make phys-floorplan-figures`) | at least 56% | 64.4% on the frozen RTL | e2-in-place |
| Channels and margins (`make phys-floorplan-figures`) | 5 um channels, 4 um margins, 2:1 | all within their bars (aspect 1.998) | t7-eco |
| SLVT share, partition and top (`make phys-vt-share`) | at most 28% | 1.04% and 4.51% of cells, routed | e2-in-place, t7-eco |
| Partition utilization at the floorplan | 56% | 55.9% | p12-cts floorplan |
| Core clock, A0 and B0 | 820 and 850 MHz, signed off | current RTL: partition at 820 MHz (A0) and 850 MHz (B0); top not yet | p21-eco, b0-port-p21 |

## What is closed and what is open

Closed:
- The specification, interface, integration notes and review table in `doc/`, and a reference model in `model/` with
  its tests.
- The RTL of both levels at full size, frozen at c31a58c and changed after freeze for the grant-loop rework and for
  a register stage on the partitions' answers in the spine (the specification's section Change after freeze). The
  top's bench and coverage pass on the second change (`signoff run --only bench,coverage`, 15 of 15 and 3 of 3). The rework's rule is in the specification and the reference
  model, the review's cases G1 to G3 are in `doc/design_review.rst` with the bench case or run that covers each, and
  the top's RTL asserts in every cycle that each pending request's corrected suppressed bit equals the table's bit
  (seen to fail on a copy whose arbiter lacks one of its compares).
- A self-checking bench of twelve runs that passes at both levels (the run `cuts` and two cases of `hysteresis`
  cover the rules of 9e24154 and 9407fb3 and fail on the RTL before each), with core resets at the new minimum of 30 ns, with 99.7% line coverage at the top and 99.6% in the partition
  (four lines of the cut table missed) and the mutant bars met at both. The run `+test=loop`, now run at both levels, covers G1 and G2 and sweeps every group through every port's own
  copy of the suppression state, set through both of its lookups and then cleared (it fails on copies of the RTL
  whose port 3 copy never sets or never clears group 88, or whose port 3 or port 0 copy never sets). The run `window`
  reads back exact cut words at step 32 and at step 255, where every partial product enters the restore and the
  four words need carries of each carry-save stage of its reduction; it fails on a copy of `cnm_restore` whose first
  stage takes the carry of the window with the product of step bit 7 from one bit above that product, which the
  bench without the step-255 words passes.
- Flat timing of the grant loop across both levels at placement meets the B0 period with no SLVT cell on it
  (`make loop-placed`, run lp-t8, +19.1 ps; seen to fail on the frozen RTL's placements, -196.6 ps and 36 SLVT cells).
- Constraints for both levels and both modes; on the RTL before 9e24154, the partition flow through clock tree, routing with no violation, fill,
  GDS and the in-place ECO, on the reworked RTL with port buffers on the scan outputs (run p17,
  `runs/partition-a0.rst`). Its whole sign-off run says SIGNOFF PASS for `cnm_port`, and no partition row is left in
  `signoff/pending`. The partition's loop budgets are shares of the period less the 35 ps uncertainty (review case
  G3).
- B0 of the partition on the RTL before 9e24154: two ECO rounds at 850 MHz on p17 (`make b0-partition`, flavour swaps to a 10 ps setup margin)
  and a whole sign-off run of `cnm_port_b0` with SIGNOFF PASS, its frozen check against p17 passing
  (`runs/b0-eco.rst`).
- Partition views with the slew limit of every pin and the load limit of every output, one corner a session, so that
  the top's repair and checks see the slew at partition pins. Their setup and hold checks are tables over the input
  slew (0 to 320 ps), carry the partition's own derates, and are found with the clock slew that the top's tree gives
  the partition at each corner. `write_timing_model` writes each check as one scalar at a sharp edge and ignores the
  derates, and on a small experiment such views read paths into the partition up to 76 ps kinder than flat timing;
  with the change the two agree within 1.4 ps from 28 to 389 ps at the pin (`runs/partition-views.rst`).
- An ECO stage on the routed database of either level (`make partition-eco`, `make top-eco`, `flow/common/eco.tcl`)
  that swaps cell flavours in place (`runs/partition-eco.rst`), now aiming 20 ps above zero, since sign-off read the
  partition's grant path 12 ps slower than the ECO did. At the top it reads the extraction before the SDC, as
  sign-off does, so that the port budgets hang on the extracted mean clock arrival, and a top laid out on early
  views first takes the partition's final LEF, behind a check of its wiring against what that LEF newly blocks.
- One-corner timing of any saved top stage as sign-off loads it (`make top-corner-timing`), and routing of named nets
  again on a routed top with every other wire held (`make top-reroute`).
- Hand-off views of both revisions at both levels (`make handoff`: routed database, GDS, LEF, Liberty at SS, FF and TT,
  netlist, SPEF, the SDC of each sign-off mode and the scan chain order, in `build/handoff/A0` and
  `build/handoff/B0`), tried on the frozen RTL's databases, and the integration notes in `doc/integration.rst`.
- Whole sign-off runs recorded in `runs/signoff.csv`: the partition of the reworked RTL says SIGNOFF PASS at A0
  (p17-eco, again on the current sources as p17r) and at B0 (b0-port-p17, again as p17r); the top's runs on the
  reworked RTL (t15h-eco, cut off in its drc group, t17-eco, t19-eco, t21-eco and t21-patch) are open, above, and
  t21-patch6's run of the trial configuration is recorded in `runs/top-closure.rst` only.
- The project's own checks, each seen to fail on a bad input: the four-state reset check (`make xcheck`, in CI), the
  scan shift simulation of every chain, the ECO's wire check, the top grid's clearance from the partition pins, flat
  timing of the top with eight partitions, SLVT share, floorplan figures, clock insertion and skew across levels and
  clock-pin slew (`make phys-checks`), and the equivalence proofs of three surviving mutants (`make equiv-mutants`,
  run outside CI). `make signoff` builds both levels to GDS through their ECOs and runs the sign-off command and all
  of these but the proofs.
- The room for B0 on the routed A0 levels of the frozen RTL (`make b0-room`, `runs/b0-room.rst`): 0.86% of the
  partition's cells and 2.09% of the top's lie on paths that fail at 1,176.5 ps, under the 3% at which the A0 repair
  margin would have to rise.

Open:
- The top on the current RTL (t23-eco): a whole sign-off run with the scan inputs' crossing entry; the B0 top's sign-off run of `cnm_b0`
  (its round reads -1.0 ps at SS in its own timing, so a second round with larger drives may be needed); B0 flat
  timing, a whole `make signoff` run and release 1.0.
- The flow now takes the scan inputs' setup exception of the functional mode too, since at the functional period the
  wire from the die edge to a far partition cannot meet it and the ECOs spent their passes there (t23: -19.8 ps after
  the patch on `u_port7/scan_in[2]`, a path that sign-off times only at the shift clock). t23's layout stages and A0
  ECO ran before this change; its B0 round ran after it.
- The partition's patch step (`PORT_PATCH = 1`) reads 20 ps kinder on `req_grant` than sign-off does and leaves
  corner-spacing misses beside its held-route nets (p18-patch, `runs/rules-relayout.rst`); p21's in-place ECO needed
  none. The top's patch nets are routed among held wiring and then the whole top is routed again
  (`TOP_ROUTE_CLEANUP = 1`), which took t22 and t23 to 0 violations and left t23-eco with no routing miss in
  sign-off.
- Flat timing of the reworked top with all eight partitions (`make phys-flat-timing`, `signoff/pending`,
  t21-patch6 with p17s): setup passes at SS (+9.9 ps, functional), and hold reads -8.0 ps at SS on answer registers
  fed straight from a partition output (`answer_data[190]` from `u_port5`). A view's clock-to-output arc is the
  partition's late value; its early value is 3.6 to 4.3% shorter (403.6 against 421.7 ps at SS), which sign-off on
  the views does not see. The patch step can derate the arcs early (`ECO_VIEW_EARLY_DERATE = 0.91`): at a 10 ps
  margin that routed 818 nets (t21-patch2) and was not carried to a clean route. The flat session now takes the port
  budgets from the top's own registers, as sign-off does, and the FF input miss on `notify_rx_data[44]` is gone; at
  FF hold reads -4.1 ps, on answer registers too.
- The grant loop at 850 MHz is met at placement only; the tree's skew between the partitions and the arbiter and the
  routed wire are not yet in the figure.
- Surviving mutants: in the CI run at a1d070d the partition's draw kept bit 1 of the expiry code stuck at 1 in one
  counter's notified-code compare. The `hysteresis` run now renotifies every counter of ports 0 and 7 (acb9c09) and
  fails on copies with that mutant at counters 0, 23 and 47, and the partition's mutant check in the sign-off run of
  p18-eco (at 1cac8b3) catches it: 29 of 30, 19 of 20. In the CI run at 02875e9 the logic of 9407fb3 left four
  survivors: the re-initialization of a cut queue entry's newer-word flag when a cut is stored (stuck off), slot 3's
  flag leaking into another slot's read in bank 0, the wake of a parked cut in slot 6 of bank 0 (stuck off), and a
  parked slot taken as active by lookups in slot 7 of bank 1; coverage misses two branches (four lines) of the cut table, the kill of
  a cut waiting for its read by an entry write and the flag set by a scrub while a cut waits. No bench case of this
  commit is aimed at them. At the top, `~insert_here` stuck at 1 in the cut table's `compute_next` offers a compute one
  cycle earlier and moves only the cut write and its `lookup_ready` low cycle, whose timing the specification leaves
  free, so no bench case can catch it; in the partition, the early cut-write done (`perform_kind == KIND_CUT` stuck
  at 1) is of the same kind. Three survivors are proved equivalent by `make equiv-mutants` (SymbiYosys), each seen
  to fail on a copy of the RTL where its mutant shows: the lost reset of the cut queue's `ready_seen` and
  `entry_write` stuck at 1 by miters from the all-zero state, and `write_vc_low` stuck at 1 in the logic of
  `vc_threshold_update`, which only opens the clock gate of the tracker's VC bank where the RTL keeps it closed. Its
  proof shows on the RTL, after two edges of reset, that every VC counter and flag then loads its present value
  (k-induction on z3, about 20 s). Sign-off's mutant check cannot prove it from the zero state and still counts it as
  a survivor. The ecc run now reaches the kill of a COMPUTE slot in its issue cycle (cut table, line 215) in port 0,
  where the written word must stand and bank 0 must still hold eight waiting cuts; it fails on a copy of the RTL that
  ignores that kill. The bench's lookup race still depends on a start delay set to the register path's present
  latency and has no check that it met the write.
- B0 of the top: round 1 on t21-patch6 at 850 MHz (`make b0-top`, on the B0 partition's views) swapped 88 cells
  (0.42%, SLVT 4.99%) and took setup at SS from -18.2 to +5.3 ps with no wire moved (`runs/b0-eco.rst`). Its
  `cnm_b0` run passes every finished group but routing, whose misses are A0's, so `cnm_b0` cannot pass before A0
  routes clean; its drc group had not finished. B0 flat timing at 850 MHz, the hand-off views on the final databases and
  release 1.0 are open.
- The bench check's note gives 49 to 65 s for the twelve runs together on this machine (in runs at 6616fe6 and
  852f1ba beside other work, and 62 s and 65 s in the CI run at 08ee18c), over the 40 s it asks for to keep gate-level simulation and mutants short; the step-255
  words add 0.8 s to the run `window` alone.
- The partition is more than twice its cell estimate, so the die is about 512 x 256 um instead of 343 x 172 um.
- Detailed routing is the longest stage: 1 h 21 min for the partition on 10 threads with little else running (p17s;
  2 h 08 min in p17r and 3 h 14 min in p17 beside other runs), and 52 min for the top on 8 threads (t21; 2 h 04 min
  on 5 threads in t19). The partition's first pass still finds most of its end-of-line keep-outs on M2 (9,624 of
  11,759 in p16).

## Building and testing

The test command, which CI runs, is `make ci`: the model tests and the four-state reset check with its failure on a
broken copy; `signoff run --only lock,design,bench,coverage,mutants` at both levels side by side, at a lower priority
than the layout side; and the partition through global placement, then its checks, the floorplan check and its
failure on a broken copy, `signoff run --early` at both levels and the top's synthesis on the placed partition's views,
side by side.

`make signoff` builds everything from a clean checkout: A0 of the partition to GDS, its ECO and its views one corner a
session, the top to GDS, its ECO steps and its feed points, then the B0 rounds of the partition on its A0 ECO
database, the B0 partition's views and the top's B0 round on them. It runs `signoff run --record` on `cnm_port`,
`cnm`, `cnm_port_b0` and `cnm_b0` in that order, then the own checks with `b0-checks` among them, and fails at the end
if any verdict or check failed. It has not yet run whole on the current sources. Stages can be run one at a time: `make partition-place partition-cts partition-route partition-final
partition-eco partition-views`, the same with `top-`, and `partition-do-STAGE` or `top-do-STAGE` to run one ORFS stage
again from its saved database. The ECO writes the flow variant `eco`, which sign-off and the own checks read.
`make loop-placed` times the grant loop flat across both placed levels at the B0 period, and `make b0-room` times
each routed A0 level at the B0 period and counts the cells on its failing paths. `make handoff` writes the hand-off
views of both revisions from the databases that `make signoff` builds (integration notes, section Hand-off views).
`TOP_LAYOUT_VIEWS` names partition views for the top's layout stages, so that the top can be laid out before the
partition is final; its ECO and sign-off always read the final views. Such a top first takes the final LEF, the top
nets with wiring where the final LEF blocks beyond the early one are routed again with every other net held
(variant `final-lef`), and the early LEF check must pass before the ECO. Early views come from the partition's global
route with `make partition-views PORT_VIEW_SOURCE=.../5_1_grt.odb PORT_VIEW_SPEF= PORT_VIEW_ROUTES=1
PORT_VIEWS=...`. `make top-global-route` stops the top at its saved global route, `make top-corner-timing` times a
saved stage one corner and mode a session as sign-off does (`CORNER_STAGE=5_1_grt` or `6_final`), and `make
top-route` runs the hold round once more in a fresh session before detailed routing.

Tools: the machine's `signoff` command is the project's sign-off and only its SIGNOFF PASS signs the design off. The
flow needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog, KLayout and Python 3 with pytest (CI installs pytest).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; `cnm_defines.vh` holds the sizing shared by both |
| `tb/` | the top-level testbench, the four-state reset bench and the clock-gate model of the scan simulation |
| `model/` | the reference model and its tests; `gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC of both levels |
| `flow/` | ORFS configurations and hooks of both levels, and the CI targets |
| `scripts/` | the floorplan and scan check, the scan shift simulation, the four-state check, the physical checks, the top's feed points and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | runs table and records |
