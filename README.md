# Abomey-CNM: congestion notification manager

The congestion notification manager watches the shared buffer of one router tile in a 64-port HPC switch. It counts
flits per virtual channel and destination group, reports the hottest congested group of each port to the rest of the
switch as 64-bit notifications, and paces the packet heads that the tile injects toward groups that other tiles report
as congested, through a SEC-DED protected rate window per group and traffic class. The block is eight hardened port
partitions (`cnm_port`, each with two `fakeram7_256x32`) around a top spine (`cnm`), in ASAP7 with
OpenROAD-flow-scripts, for 820 MHz at the base revision (A0) and 850 MHz after a timing ECO (B0).

![Top after placement: eight partitions (grey) in two rows around the spine; suppression table red, top registers blue,
register port green, builder yellow, receive router cyan](runs/cnm_placed.png)

The port partition after placement, with the window engine in red, the occupancy tracker in blue, the detector in
green, the registers in yellow and the two SRAMs in grey, is in `runs/cnm_port_placed.png`.

The design is not signed off. The RTL is frozen (commit c31a58c, see the specification's RTL freeze section), and
the die outline that it gives is stated there for locking: die 511.488 x 255.960 um, partition 121.824 x 106.920 um,
spine 502.85 x 33.48 um. The partition has its clock tree; its routing, GDS and sign-off, and the whole top from the
partition's final views, are the open part of this pass.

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
| Partition cells | about 24,000 (estimate) | 49,112 before placement (5,298 flops) | p12-cts |
| Die | 2:1 | 511.5 x 256.0 um | specification, RTL freeze |
| Partition setup at SS after the clock tree | WNS no worse than -61 ps | -21.6 ps (grant loop) | p12-cts |
| Partition hold at FF after the clock tree | not negative | +16.4 ps | p12-cts |
| Top setup at SS after placement | WNS no worse than -61 ps | -0.3 ps (grant loop -0.3 ps) | t4-place (before freeze) |
| SLVT share, partition and top | at most 28% | 0.09% and 1.5% | p4-place, t4-place (before freeze) |
| Partition utilization | 56% | 55.9% | p12-cts floorplan |
| Core clock, A0 and B0 | 820 and 850 MHz, signed off | not yet run | |

## What is closed and what is open

Closed:
- The specification, interface, integration notes and review table in `doc/`, and a reference model in `model/` with
  its tests.
- The RTL of both levels at full size, frozen. The four-state reset check found the register write decode of the
  partition never updating in a four-state simulator (a function that read signals outside its arguments), and the
  bench found a cut-table slot lost for good when an entry write killed it in the cycle of its read result. Both are
  fixed, and the checks that found them stay in CI.
- A self-checking bench of ten runs that passes at both levels, with 100% line coverage and the mutant bars met at both.
- Constraints for both levels and both modes; the partition flow through its clock tree, with the SRAM clock pins on
  the register tree, leaf latency aligned to the tree's mean, and setup and hold repaired against port budgets that
  follow the tree (`runs/partition-clock-tree.rst`); the top's clock tree stage written the same way.
- The project's own checks, each seen to fail on a bad input: the four-state reset check (`make xcheck`, in CI), the
  scan shift simulation of every chain (`make scan-shift-port scan-shift-top`, run on the placed netlists of both
  levels), and flat timing of the top with eight partitions, SLVT share, floorplan figures, clock insertion and skew
  across levels and clock-pin slew (`make phys-checks`, run on placement and clock-tree data only). `make signoff`
  builds both levels to GDS and runs the sign-off command and all of these.

Open:
- Partition: setup misses by 21.6 ps after the clock tree, all in the grant loop, where `req_grant` fans out to about
  100 flops. Detailed routing of the clock-tree database was down to 13 violations after eight passes and had not ended
  when this was written (`runs/partition-routing.rst`); no partition GDS, views from a routed partition or partition
  sign-off run exist yet.
- Top: its floorplan, placement and tree stages ran only on older partition views; routing, GDS and sign-off are not
  run. The top's grant loop has no margin at 820 MHz and would miss by about 40 ps at 850 MHz (`runs/grant-loop.rst`).
- No full `signoff run` of either level, so no `signoff/pending` list and no `runs/signoff.csv` yet.
- Hold at global routing reads about 39 ps worse than after the tree; the flow repairs hold only after the tree and
  does not repair at global routing, and an ECO stage on the routed database is not written yet.
- The partition is more than twice its cell estimate, so the die is about 512 x 256 um instead of 343 x 172 um.
- The top's units are not held at their planned places along the spine.
- CI takes 29 minutes against the 20-minute aim.

## Building and testing

The test command, which CI runs, is `make ci`: the model tests, the four-state reset check and its failure on a broken
copy, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement
with its checks, the floorplan check and its failure on a broken copy, the top's synthesis, and `signoff run --early`
at both levels.

`make signoff` builds everything from a clean checkout (partition to GDS, its views one corner a session, the top to
GDS, the top's feed points), runs `signoff run` at both levels with `--record`, and then the own checks. Stages can be
run one at a time: `make partition-place partition-cts partition-route partition-final partition-views`, the same
with `top-`, and `partition-do-STAGE` or `top-do-STAGE` to run one ORFS stage again from its saved database.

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
