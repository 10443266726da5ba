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

The design is not signed off. This is the trial netlist: full-size RTL, testbench, constraints and both levels through
placement. Routing, the clock trees, GDS and the full sign-off run are the next pass.

## Targets and results

Each figure names its run: the CI run of commit fbfe4e8 (`make ci` on a clean clone), or a run of the table in
`runs/README.rst`, which gives that run's commit. The RTL of fbfe4e8 is the RTL of the placement runs p4-place and
t4-place.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueue to notification (`bench_notify_latency_cycles`) | at most 12 cycles | 12 | CI run at fbfe4e8, both levels |
| Head to admit or hold (`bench_lookup_latency_cycles`) | at most 7 cycles | 6 | CI run at fbfe4e8 |
| Lookup rate (`bench_lookup_rate_pct`) | at least 100 | 100 | CI run at fbfe4e8 |
| Notification rate (`bench_notify_rate_pct`) | at least 100 | 100 | CI run at fbfe4e8 |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | CI run at fbfe4e8 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | CI run at fbfe4e8 |
| Partition cells | about 24,000 (estimate) | 54,229 after synthesis, 51,403 placed | p2-ci-gc48, p4-place |
| Top's own cells | about 16,000 (estimate) | 16,740 placed | t4-place |
| Die | 2:1 | 511.5 x 256.0 um | t4-place |
| Partition setup at SS after placement | WNS no worse than -61 ps | +0.4 ps | p4-place |
| Top setup at SS after placement | WNS no worse than -61 ps | -0.3 ps (grant loop -0.3 ps) | t4-place |
| SLVT share, partition and top | at most 28% | 0.09% and 1.5% | p4-place, t4-place |
| Partition utilization | 56% | 55.6% | p3-place |
| Core clock, A0 and B0 | 820 and 850 MHz, signed off | not yet run | |

## What is closed and what is open

Closed in this pass:
- The specification, interface, integration notes and review table in `doc/`, and a reference model in `model/` with
  its tests.
- The RTL of both levels at full size, with the six cases of the plan's second review built in, and a self-checking
  testbench whose ten runs pass at both levels.
- Constraints for both levels and both modes, the partition flow through detailed placement, the top flow through
  placement on the partition's placed views, scan swap and stitching, and CI.

Open:
- The grant loop closes at placement with no margin (-0.3 ps at the top). The top's part takes 69% of the period
  against its planned 55%, and at 850 MHz the loop would miss by about 40 ps (see `runs/grant-loop.rst`).
- The top's units are placed where timing-driven placement put them; the register block is not yet held at the
  spine's west end as the plan asks.
- The partition is more than twice its cell estimate, so the die is about 512 x 256 um instead of 343 x 172 um.
- Clock trees, routing, GDS, the full sign-off at both levels, coverage, the scan shift simulation and the other own
  checks of the next pass. The RTL is not frozen.

## Building and testing

The test command, which CI runs, is `make ci`: the model tests, `signoff run --only lock,design,bench,mutants` at both
levels, the partition through global placement with its checks, the floorplan check and its failure on a broken copy,
the top's synthesis, and `signoff run --early` at both levels. The CI run of fbfe4e8 took 27 minutes, with the function checks on 6 threads beside the flow on 4.

Other targets: `make partition-place`, `make partition-views top-place`, `make partition-picture` (see `make help`).

Tools: the machine's `signoff` command is the project's sign-off and only its SIGNOFF PASS signs the design off. The
flow needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys, OpenROAD, Verilator 5, KLayout and
Python 3 with pytest (CI installs pytest).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; `cnm_defines.vh` holds the sizing shared by both |
| `tb/` | the top-level testbench |
| `model/` | the reference model and its tests; `gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC of both levels |
| `flow/` | ORFS configurations and hooks of both levels, and the CI targets |
| `scripts/` | the floorplan and scan check, and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | runs table and records |
