# Abomey-CNM: congestion notification manager

The congestion notification manager watches the shared buffer of one router tile in a 64-port HPC switch. It counts
flits per virtual channel and destination group, reports the hottest congested group of each port to the rest of the
switch as 64-bit notifications, and paces the packet heads that the tile injects toward groups that other tiles report
as congested, through a SEC-DED protected rate window per group and traffic class. The block is eight hardened port
partitions (`cnm_port`, each with two `fakeram7_256x32`) around a top spine (`cnm`), in ASAP7 with
OpenROAD-flow-scripts, for 820 MHz at the base revision (A0) and 850 MHz after a timing ECO (B0).

![Top after routing and the ECO: eight partitions (grey) in two rows around the spine; suppression table red, top
registers purple, register port green, builder yellow, receive router cyan](runs/cnm_final.png)

The top after placement is in `runs/cnm_placed.png`. The port partition after placement, with the window engine in red, the occupancy tracker in blue, the detector in
green, the registers in yellow and the two SRAMs in grey, is in `runs/cnm_port_placed.png`.

The design is not signed off. The RTL was frozen at commit c31a58c (see the specification's RTL freeze section), and
its grant loop was then reworked before A0 closure, as the specification's sections on the suppressed bit of the
request, the arbiter and the grant-loop budget describe: each partition now sends its request's suppressed bit from
its own copy of the suppression table, the top corrects it with four group compares instead of a 128-to-1 select,
and `req_grant` loads only the request flops (commits 93c380e and 34e48d5, with the qualified-bit assertion of
f9dae0f). The die outline given at freeze is unchanged and locked: die 511.488 x 255.960 um, partition 121.824 x
106.920 um, spine 502.85 x 33.48 um.

On the reworked RTL both levels are placed so far, and flat timing of the grant loop across both levels at placement
meets the B0 period of 1,176.5 ps at SS with no SLVT cell on it (run lp-t8: +19.1 ps, against -196.6 ps and 36 SLVT
cells on the frozen RTL; `runs/grant-loop-rework.rst`).

The routed databases and both sign-off runs are of the RTL before the rework. The partition (p12, ECO e2-in-place)
is routed to GDS with no routing violation; its sign-off run passes drc, lvs, equivalence, IR drop, power, gate-level
simulation, crossings, the bench, coverage and mutants, and fails setup in the grant loop, slew and load on a few long
nets, and clock-pin slew at the far sinks of 15 leaf nets (`signoff/pending`, `runs/partition-eco.rst`). The top (run
t7, commit be78421 for the GDS stream) routed with no violation in five detailed passes, and an in-place ECO took its
setup from -108.6 to -60.9 ps. Its sign-off run passes 25 checks and fails setup, hold, slew and clock slew on long
spine nets and scan paths (`signoff/pending`, `runs/top-routing.rst`). Flat timing across both levels fails on the
same long nets, and the clock insertion check of our own on port-path registers up to 100.6 ps from their mean.

![Partition after routing and the ECO: window engine red, occupancy tracker blue, detector green, registers yellow,
SRAMs grey](runs/cnm_port_final.png)

## Targets and results

Each figure names its run: the CI run of commit 169e103 (`make ci` on a clean clone, 29 minutes), or a run of the
table in `runs/README.rst`, which gives that run's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueue to notification (`bench_notify_latency_cycles`) | at most 12 cycles | 12 | CI run at 169e103, both levels |
| Head to admit or hold (`bench_lookup_latency_cycles`) | at most 7 cycles | 6 | CI run at 169e103 |
| Lookup rate (`bench_lookup_rate_pct`) | at least 100 | 100 | CI run at 169e103 |
| Notification rate (`bench_notify_rate_pct`) | at least 100 | 100 | CI run at 169e103 |
| Coverage, partition: lines, branches | 90%, 90% | 100% (818 of 818), 99.7% (346 of 347) | CI run at 169e103 |
| Coverage, top: lines, branches | 90%, 90% | 100% (1,074 of 1,074), 99.8% (439 of 440) | CI run at 169e103 |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | CI run at 169e103 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | CI run at 169e103 |
| Four-state reset check (`make xcheck`) | no unknown control output after reset | passes; fails on a copy without one reset | CI run at 169e103 |
| Partition cells | about 24,000 (estimate) | 49,112 before placement, 60,598 routed (5,298 flops) | p12-cts, e2-in-place |
| Die | 2:1 | 511.5 x 256.0 um | specification, RTL freeze |
| Partition routing | no violation | 0 after nine passes | p12-route |
| Partition drc and lvs (sign-off) | pass | pass | e2-in-place |
| Partition setup at SS, routed (sign-off) | not negative | -43.3 ps, 58 endpoints, all from `req_grant` (-175.0 ps before the ECO) | e2-in-place, p12-final |
| Partition hold, routed (sign-off) | not negative | +8.4 ps (-1.7 ps before the ECO) | e2-in-place, p12-final |
| Partition clock-pin slew at TT (sign-off) | at most 60 ps | 142 ps, 28 of 5,298 pins over | e2-in-place |
| Partition slew and load at SS (sign-off) | 320 ps, 23.04 fF | 54 pins and 5 pins over | e2-in-place |
| Partition IR drop (sign-off) | at most 1% | 0.37% (VDD) | e2-in-place |
| Partition power (sign-off, bench workload) | - | 12.5 mW | e2-in-place |
| Top setup at SS after placement | WNS no worse than -61 ps | +1.2 ps (grant loop +1.2 ps) | t5-place |
| Top setup at SS and hold at FF after the clock tree | not negative | -31.5 ps (partition scan inputs, flow timing), +23.1 ps | t5-cts |
| Top setup at SS after placement, on the current grid | WNS no worse than -61 ps | +0.7 ps | t7-place |
| Top setup at SS and hold at FF after the clock tree, on the current grid | not negative | -18.7 ps (flow timing), +23.8 ps | t7-cts |
| Top global routing, on the current grid | no overflow | no overflow, 389,040 um | t7-route |
| Top detailed routing | no violation | 0 after five passes (23 in t6-route, 215 in t5-route) | t7-route |
| Top setup at SS, routed (sign-off) | not negative | -60.9 ps, 10 endpoints (-108.6 ps before the ECO) | t7-eco, t7-signoff |
| Top hold, routed (sign-off) | not negative | -28.5 ps at FF, 4 endpoints; -17.7 ps at SS | t7-eco, t7-signoff |
| Top slew at SS (sign-off) | 320 ps | 154 pins over, worst 486 ps | t7-signoff |
| Top clock-pin slew at TT (sign-off) | at most 60 ps | 161 ps, 16 of 3,105 pins over | t7-signoff |
| Top drc and lvs (sign-off) | pass | pass (drc on 271 of 1,352 windows that the command draws) | t7-signoff |
| Top IR drop (sign-off) | at most 2% | 0.45% (3.2 mV) | t7-signoff |
| Power, whole block (sign-off, bench workload) | - | 103.5 mW, of which 100.2 mW in the eight partitions | t7-signoff |
| Flat timing, both levels (`make phys-flat-timing`) | not negative | setup -331.8 ps (SS) and -14.5 ps (FF); hold -94.4 ps (SS) and -56.2 ps (FF) | t7-eco with e2-in-place |
| Clock insertion, port-path registers (`make phys-clock-tree`) | within 61 ps of the mean | +100.6 ps (SS), +72.5 ps (FF) | t7-eco with e2-in-place |
| Scan shift, top (`make scan-shift-top`) | every chain shifts | 53 chains, 1,768 shifts, 0 wrong | t7-eco with e2-in-place |
| Partition utilization, routed (`make phys-floorplan-figures`) | at least 56% | 64.4% | e2-in-place |
| Channels and margins (`make phys-floorplan-figures`) | 5 um channels, 4 um margins, 2:1 | all within their bars (aspect 1.998) | t7-eco |
| SLVT share, partition and top (`make phys-vt-share`) | at most 28% | 1.04% and 4.51% of cells, routed | e2-in-place, t7-eco |
| Partition utilization at the floorplan | 56% | 55.9% | p12-cts floorplan |
| Core clock, A0 and B0 | 820 and 850 MHz, signed off | not signed off at either | |

## What is closed and what is open

Closed:
- The specification, interface, integration notes and review table in `doc/`, and a reference model in `model/` with
  its tests.
- The RTL of both levels at full size, frozen. The four-state reset check found the register write decode of the
  partition never updating in a four-state simulator (a function that read signals outside its arguments), and the
  bench found a cut-table slot lost for good when an entry write killed it in the cycle of its read result. Both are
  fixed, and the checks that found them stay in CI.
- A self-checking bench of ten runs that passes at both levels, with 100% line coverage and the mutant bars met at both.
- Constraints for both levels and both modes; the partition flow through clock tree (SRAM clock pins on the register
  tree, leaf latency aligned to the tree's mean, repair against port budgets that follow the tree), routing with no
  violation, fill and GDS (`runs/partition-clock-tree.rst`, `runs/partition-routing.rst`).
- An ECO stage on the routed database of either level (`make partition-eco`, `make top-eco`, `flow/common/eco.tcl`):
  it times the database on the final report's extraction at SS and FF, swaps cell flavours between twins of equal
  outline and pins (faster on failing setup paths, slower on failing hold paths where setup gets no worse), and
  checks that no cell moved and no wire changed before the stock final report and GDS. On the partition it took setup
  from -175.0 to -43.3 ps and hold from -1.7 to +8.4 ps at sign-off (`runs/partition-eco.rst`).
- A full sign-off run of the partition after the ECO, recorded in `runs/signoff.csv`: 24 checks pass, drc, lvs,
  equivalence, IR drop, power and gate-level simulation among them; the three that fail are listed in
  `signoff/pending` with their causes.A whole run again with the pending list in place
  (28 minutes on 8 cores, e2-in-place) says SIGNOFF OPEN: 25 checks pass, slack, clocks and electrical are open, and
  its record check passes against `runs/signoff.csv`.
- The top routed to GDS with no routing violation (t7-route), the partition's GDS streamed into it, the in-place ECO
  on it (t7-eco) and its feed points from the routed grid (`make power-sources`). A full sign-off run of the top
  (t7-signoff), recorded in `runs/signoff.csv`: 25 checks pass, among them drc (on the 271 windows of 1,352 that the
  command draws), lvs, equivalence, rtl, crossings (the register port's handshake, two resets and two qualified
  buses, now listed in `signoff/cnm.toml`), IR drop, power, gate-level simulation, the bench, coverage and mutants.
- The project's own checks, each seen to fail on a bad input, run on both final databases: the four-state reset check
  (`make xcheck`, in CI), the scan shift simulation of every chain (`make scan-shift-port scan-shift-top`; 6 chains in
  the partition, 53 at the top, all pass), the ECO's wire check (`make eco-wire-check-fails`), the top grid's
  clearance from the partition pins (run after the grid is built; `make pin-clearance-fails`), and flat timing of the
  top with eight partitions, SLVT share, floorplan figures, clock insertion and skew across levels and clock-pin slew
  (`make phys-checks`). SLVT share and floorplan figures pass; clock-pin slew does not apply, since neither SDC limits
  clock-path slew; flat timing and clock insertion fail (below). `make signoff` builds both levels to GDS through
  their ECOs and runs the sign-off command and all of these.

Open:
- Partition (`signoff/pending`): setup in the grant loop, -43.3 ps on 58 endpoints from `req_grant`, which fans out to
  about 100 request flops within the 20% of the period that the partition's budget gives it; slew (54 pins) and load
  (5 pins) on long routed nets of small drivers; clock-pin slew at TT up to 142 ps at the far sinks of 15 leaf nets,
  and one port register 0.09 ps over the port skew limit on one of them. All need new or larger cells. The rerouting
  ECO's third try passed its first detailed pass without DRT-1231 (16,391 violations) and was stopped for the top's
  run; at about an hour a pass it costs as much as routing the partition, and its repair leaves the grant loop about
  32 ps short on estimated wires (`runs/partition-eco.rst`).
- The grant loop inside the partition: a trial that placed the request register at the loop's corner and rebuilt the
  `req_grant` tree had +39 ps after placement but lost it at the clock tree, where the inverted side failed hold at FF
  by 15.5 ps, and its global routing failed on congestion at that corner (`runs/partition-grant-loop.rst`; the trial's
  steps are not in the flow). With a minimum input delay of 0 and a maximum of 80% of the period, the register's
  window leaves about 10 ps of setup and of hold by our estimate, short of the margin that routing takes.
- Top (`signoff/pending`): setup -60.9 ps on 10 endpoints (the grant loop into `u_port3/req_grant`, scan inputs over
  150 to 200 um of spine wire, `notify_tx_ready` to a clock gate), hold -28.5 ps at FF (a scan input straight into a
  flop, and the register port's read data), slew on 154 pins at SS, three `scan_out` ports without a port buffer
  (the chains are stitched after the port buffers go in), clock-pin slew at TT up to 161 ps, and 0.05 ps at
  `notify_rx_ready`. All need buffers, so new cells before routing or a rerouting ECO. The run's levels check failed
  as well, because the partition's last whole run before it said FAIL; on the partition's run since, which says
  OPEN, `signoff run --only levels` at the top reads OPEN. The top has had no whole run since its pending rows.
- The partition views carry no slew limit at their pins, so neither the top's repair nor the sign-off slew check sees
  the slew there: the `cfg_addr` broadcast from the register port at the spine's west end to all eight partitions is a
  118 fF net of about 16 kOhm whose slew reaches 2.2 ns at `u_port3/cfg_addr[3]` (740.7 ps of wire delay). Flat
  timing fails on it (setup -331.8 ps at SS; `phys-flat-timing` in `signoff/pending`).
- The clock insertion check of our own puts port-path registers up to 100.6 ps after their mean at SS (the register
  port's read data flops, 377 registers beyond the 61 ps bar) and 72.5 ps at FF (the gate head flops of `u_port5` and
  `u_port0`), `phys-clock-tree` in `signoff/pending`.
- The grant loop has no margin for 850 MHz at either level.
- Hold at global routing reads about 39 ps worse than after the tree; the flow repairs hold only after the tree and in
  the ECO, not at global routing.
- The partition is more than twice its cell estimate, so the die is about 512 x 256 um instead of 343 x 172 um.
- The top's units are not held at their planned places along the spine; the register port sits at the west end.
- Detailed routing is the longest stage: 3 h 21 min for the partition and 2 h 32 min for the top on 8 threads.
- CI takes 29 minutes against the 20-minute aim.

## Building and testing

The test command, which CI runs, is `make ci`: the model tests, the four-state reset check and its failure on a broken
copy, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement
with its checks, the floorplan check and its failure on a broken copy, the top's synthesis, and `signoff run --early`
at both levels.

`make signoff` builds everything from a clean checkout (partition to GDS, its ECO, its views one corner a session,
the top to GDS, its ECO, the top's feed points), runs `signoff run` at both levels with `--record`, and then the own
checks. Stages can be run one at a time: `make partition-place partition-cts partition-route partition-final
partition-eco partition-views`, the same with `top-`, and `partition-do-STAGE` or `top-do-STAGE` to run one ORFS stage
again from its saved database. The ECO writes the flow variant `eco`, which sign-off and the own checks read.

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
