=====================================================
Congestion notification manager: integration notes
=====================================================

The congestion notification manager (``cnm``) serves one router tile, so the switch die carries eight copies of it.
Each copy counts the shared buffer's enqueues and dequeues for the tile's eight ports, sends notifications about
congested destination groups to the tile crossbar, takes the notifications of other tiles from it, and admits or holds
the packet heads that its ports inject. Inside, eight hardened port partitions (``cnm_port``, two
``fakeram7_256x32`` each) sit around a spine of shared logic. For the chip, ``cnm`` is one hard macro with two
supply nets, two clocks, two resets and a scan port.

We deliver two revisions. A0 runs the core clock at 820 MHz. B0 is A0 after a timing ECO for 850 MHz, with the same
pins, outline, grid and logic. These notes give what the chip team needs to place, connect, time and test the block,
and how to build the views. What is seen at the ports and in the registers, cycle by cycle, is in the interface
specification (*Congestion notification manager: interface*).

The block is not signed off yet. The grant loop was reworked after RTL freeze, and the final A0 databases are being
rebuilt on that RTL, with B0 following from them. Every layout figure below that comes from a run names it, and all
of those runs are of the RTL before the rework. They show the order of magnitude and are not final. The outline, the
pin plan, the grid and the budgets are fixed and hold for both revisions.

Die and pins
============

The outline was fixed at RTL freeze and is locked as a goal of the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 511.488 x 255.960 um, 2:1
   * - port partitions
     - eight of 121.824 x 106.920 um, two rows of four
   * - spine
     - 502.85 x 33.48 um between the rows
   * - channels and edge margin
     - 5.184 um between partitions, 4.32 um at the die edge
   * - SRAMs
     - 16 ``fakeram7_256x32``, two in each partition
   * - routing layers used
     - M1 to M7 (M1 to M5 inside the partitions)

Ports 0 to 3 sit in the north row from west to east and ports 4 to 7 in the south row, with ``u_port2`` and
``u_port3`` mirrored about the y axis, ``u_port4`` and ``u_port5`` about the x axis, and ``u_port6`` and ``u_port7``
turned by 180 degrees. The layers above M7 are free for the chip over the whole block.

The pins follow the data flow, and the chip's wiring should reach each group from the edge it sits on.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer and placement
   * - ``enq{p}_*``, ``deq{p}_*``, ``lookup{p}_*``
     - north for ports 0 to 3, south for ports 4 to 7
     - M5, each straight over the partition pin that it feeds
   * - ``clk``, ``rst_n``
     - north, at the centre line
     - M5, ``rst_n`` 0.96 um east of ``clk``
   * - ``notify_tx_*``, ``notify_rx_*``
     - east
     - M4, spread evenly over the spine's height
   * - ``reg_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4, spread evenly over the spine's height

The exact pin shapes are in the LEF of each revision, and A0 and B0 have the same pins.

Supply
======

The block has one supply domain, ``VDD`` and ``VSS``, and no retention or power switching. Its top grid ends in M7
straps that run north to south over the whole die, in ``VSS`` and ``VDD`` pairs every 10.8 um (``VSS`` centred at
x = 2.0 + 10.8k um, ``VDD`` 0.864 um east of it), 0.544 um wide. These are the supply pins in the LEF. The chip
connects its M8 straps to them through V7 vias.

The sign-off drop analysis of the block takes M8 straps every 21.6 um, landing at y = 10.8 + 21.6k um, which gives 576
feed points on each net (``make power-sources`` writes them from the routed top into the top's sign-off
configuration). The block's share of static IR drop is 3% per rail, 2.0% in the top and 1.0% in the partitions, with
each SRAM taken at 1.8 mW. The chip grid's own drop comes on top of that. If the chip's M8 straps land elsewhere, the
block's drop must be analysed again on the chip's own feed points.

.. list-table:: Frozen-RTL figures, not final
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static IR drop, top
     - 0.45% (3.2 mV)
     - t7-signoff
   * - static IR drop, partition
     - 0.37% on ``VDD``
     - e2-in-place
   * - power of the whole block, testbench workload at 820 MHz
     - 103.5 mW, 100.2 mW of it in the partitions
     - t7-signoff

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - A0
     - B0
     - Domain
   * - core
     - ``clk``
     - 1.2195 ns (820 MHz)
     - 1.1765 ns (850 MHz)
     - every port except the register port
   * - register port
     - ``reg_clk``
     - 10 ns
     - 10 ns
     - ``reg_*``, asynchronous to ``clk``

The two clocks need no phase or frequency relation. Every crossing between them is inside the block, through
two-stage synchronizers with the multi-bit values held stable while they are sampled, and the chip has no path between
them to constrain. In scan shift both clocks run at 10 ns.

The block has its own clock trees, balanced from each clock pin to the registers of the spine and of the eight
partitions. Port budgets count from the mean clock arrival at the spine's own registers, and the chip's flops that
talk to the block must be balanced against that arrival rather than against the clock pin. The Liberty views carry the
shortest and longest tree delay of each clock pin, and the hand-off SDC names the register that stands for the mean
arrival in each mode. On the frozen-RTL top (t7-eco with e2-in-place) the registers on port paths had a mean insertion
of 634.1 ps at SS, and the partitions' registers sat 85.3 ps earlier than the spine's.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active low, asynchronous at the pin, and may
be asserted and released at any time, alone or together. Each is taken through a two-stage synchronizer in its own
domain. Every register resets synchronously, which means each clock must run while its reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - A0
     - B0
   * - ``rst_n``
     - 8 ``clk`` cycles and 30 ns, whichever is longer
     - 30 ns
     - 30 ns
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - 40 ns
     - 40 ns

The reasons for these lengths are in the interface specification, section Minimum lengths. After ``rst_n`` rises,
every core register leaves reset at the fourth ``clk`` edge that samples it high, and the shared buffer's events are
counted from the cycle after that edge. Events sent earlier are ignored, and the shared buffer must hold its
enqueues until then. ``lookup_ready`` rises 257 cycles later, at edge 261, once the SRAMs are initialized. The interface
specification, section Resets, gives each reset alone and both together, including what happens to a register access
in flight.

Port timing
===========

A budget is the input or output delay allowed outside the block, as a share of its clock's period, counted from the
mean clock arrival at the spine's registers. Minimum delays are 0, which means an input must hold until the clock edge
has reached the spine's registers at their mean arrival. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it
and every output with 4 fF of load. These limits are locked for sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - A0
     - B0
   * - ``enq{p}_*``, ``deq{p}_*``
     - 40%
     - 487.8 ps
     - 470.6 ps
   * - ``lookup{p}_*``
     - 45%
     - 548.8 ps
     - 529.4 ps
   * - ``notify_tx_*``, ``notify_rx_*``
     - 55%
     - 670.7 ps
     - 647.1 ps
   * - ``reg_*``
     - 4 ns against ``reg_clk``
     - 4 ns
     - 4 ns
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift
     - 40% of 10 ns
     - 4 ns
     - 4 ns

The notification links get the largest share because the crossbar sits across the tile. Every input is registered
inside the block and every output leaves from a flop, and no path runs from an input to an output. The chip may drive
``rst_n`` and ``reg_rst_n`` at any time, and inside the block each is bounded to one period of its own clock from the
pin to its synchronizer.

In the functional mode ``scan_en`` is held low, so no flop takes scan data, and the scan inputs have a setup exception
there (false path for setup only, their hold check kept). Their setup is timed in shift mode at 40% of 10 ns. The
testbench drives the scan inputs at random in every run with ``scan_en`` low.

Registers
=========

Software reaches the block through the register port, a four-phase request and acknowledge handshake on ``reg_clk``
with a 12-bit word address and 32-bit data. Words 0x000 to 0x0FF are the top's registers, the 256 words from
0x100 (p + 1) are port p's, and a write to 0x900 + a writes word a of all eight ports. The handshake is in the interface
specification, section Transfers, and the registers in its sections Top registers and Partition registers, with what
happens when two requests meet one register in section Where requests meet.

Scan and test
=============

Every flop is a scan flop (``SDFHx1``), and every clock gate takes ``scan_en`` on its test enable. With ``scan_en``
at 1, every flop shifts and every clock reaches its flops. The block has 53 chains, with their pins on the
west edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - ``scan_in[6p+5:6p]`` to ``scan_out[6p+5:6p]``, six for each port partition p
     - ``clk``
     - at most 1,000 each
   * - ``scan_in[51:48]`` to ``scan_out[51:48]``, the top's core logic
     - ``clk``
     - at most 1,000 each
   * - ``scan_in[52]`` to ``scan_out[52]``, the register port
     - ``reg_clk``
     - at most 1,000

To shift, we hold ``scan_en`` at 1 and run both clocks at 10 ns, for as many cycles as the longest chain has flops.
Chain 52 shifts on ``reg_clk`` and the others on ``clk``, and no chain mixes clocks. ``SDFHx1`` has only an inverted
output, so a bit that passes a chain of n flops comes out inverted when n is odd. The resets have no effect while
shifting, since every reset is synchronous. Each hand-off folder holds the chain order that the flow stitched, with
the length of every chain in its header line. The frozen-RTL databases had 883 flops in every partition chain,
754 or 755 in the top's core chains and 87 in chain 52, and ``make scan-shift-top`` shifted a pattern through all 53
chains of the routed netlist with no wrong bit (t7-eco with e2-in-place). We deliver no test patterns beyond that
flush.

Hand-off views
==============

``make handoff`` builds the views of both revisions, and ``make handoff-a0`` or ``make handoff-b0`` those of one.
Each writes one folder per level, ``build/handoff/REVISION/cnm_port`` and ``build/handoff/REVISION/cnm``, the
partition first, because the top's views are timed on the partition's. ``make handoff-a0-partition`` and the like
build one level. The targets take the routed databases that ``make signoff`` builds and reads, so they follow the
final databases on a clean checkout. They build no database themselves. A target that misses an input lists the
missing files and stops before it writes into ``build/handoff``, and a session that fails later removes the level's
unfinished folder.

.. list-table:: Inputs, as make variables
   :header-rows: 1

   * - Variable
     - Default
   * - ``HANDOFF_A0_PORT``, ``HANDOFF_A0_TOP``
     - the A0 ECO's results of each level (flow variant ``eco``)
   * - ``HANDOFF_B0_PORT``, ``HANDOFF_B0_TOP``
     - the results of the last B0 round of each level
   * - ``HANDOFF_A0_PORT_SDC`` and the like
     - the SDC from which the views are written, as for the top's partition views
   * - ``HANDOFF_A0_PORT_TOML`` and the like
     - the sign-off configuration whose ``[[mode]]`` tables give each mode's SDC
   * - ``HANDOFF_PORT_CHAINS``, ``HANDOFF_TOP_CHAINS``
     - the chain order that the flow stitched into each level
   * - ``HANDOFF_HOME``
     - ``build/handoff``

.. list-table:: Files of one folder, DESIGN being ``cnm_port`` or ``cnm``
   :header-rows: 1

   * - File
     - Contents
   * - ``DESIGN.odb``
     - the routed OpenROAD database
   * - ``DESIGN.gds``
     - the final layout; the top's holds the partition's
   * - ``DESIGN.lef``
     - abstract with pins, supply straps and obstructions
   * - ``DESIGN_slow.lib``, ``DESIGN_fast.lib``, ``DESIGN_typical.lib``
     - timing model at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C)
   * - ``DESIGN.v``
     - netlist without the physical-only cells; the top's instantiates ``cnm_port`` eight times
   * - ``DESIGN.spef``
     - parasitics of the flow's final extraction
   * - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - constraints of each mode
   * - ``DESIGN_scan_chains.txt``
     - scan chains, flop by flop
   * - ``sources.txt``, ``SHA256SUMS``
     - the checkout and database the folder came from, and checksums of the views

Each Liberty view is written from the routed database with its extraction and the built clock tree, in an OpenROAD
session of its own, since a session with several corners loaded gives the fast view the slow clock-to-output and
hides hold at the chip. The views are written without input drivers, because ``write_timing_model`` would count the
clock pin's driver into every arc, and every pin carries its slew limit and every output its load limit. The
partition's views are the ones that the top is built on. One SPEF serves every corner, because the kit has one set of
extraction rules. The SDC of each mode is read as sign-off reads it, on the routed database with the mode set, and
written out with every budget resolved against its reference register, which leaves the file free of project
scripts. Times are in ps and loads in fF. For flat timing of the whole block, the chip reads both netlists and gives each partition copy the
partition's SPEF under its instance name.

We tried the targets on the frozen-RTL databases, A0 from e2-in-place and t7-eco and B0 from partition round 2 and
top round 1 of the run record *B0 timing ECO at 850 MHz*, with the constraints of that RTL. Each level's LEF came out
the same at A0 and B0, and one revision took about ten minutes on one core (6.5 minutes for the partition, 3.7 for the
top). None of those views is for release.

Differences between A0 and B0
=============================

B0 is a timing ECO on the routed A0 databases. The partition is changed once and serves all eight placements, and the
ECO touches at most 4% of the instances of each level.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - core clock
     - 1.2195 ns
     - 1.1765 ns, the same SDC with the period changed
   * - budgets
     - shares of 1.2195 ns
     - the same shares of 1.1765 ns
   * - logic, registers, scan chains
     - frozen netlist
     - the same, which B0 sign-off checks by equivalence
   * - outline, pins, grid, SRAMs, clock trees
     - as built
     - unchanged
   * - cells
     - as routed
     - some cells swapped to a faster threshold voltage or a larger drive, buffers added, changed nets routed again
   * - views
     - from the A0 databases
     - all rebuilt: LEF equal to A0's, GDS, Liberty, netlist and SPEF changed
   * - sign-off
     - the A0 configurations of both levels
     - configurations of their own with the same limits and a frozen table on the A0 database

Software and test see no difference between the revisions, and the minimum reset lengths are the same in ns. The
rounds of the ECO and their figures are in the run record *B0 timing ECO at 850 MHz*.
