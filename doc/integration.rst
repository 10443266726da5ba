=====================================================
Congestion notification manager: integration notes
=====================================================

The congestion notification manager serves one router tile, so the die carries eight copies of ``cnm``. Each copy
counts the shared buffer's enqueues and dequeues for the tile's eight ports, sends notifications for congested
destination groups to the tile crossbar, takes the notifications of other tiles from it, and admits or holds the
packet heads of its eight ports. These notes give what the chip team needs to place and connect it. The ports, formats
and registers are in the interface specification. The floorplan figures below come from the first synthesis and are
frozen at RTL freeze.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - A0
     - B0
     - Notes
   * - core
     - ``clk``, north edge at the centre line
     - 1.2195 ns (820 MHz)
     - 1.1765 ns (850 MHz)
     - every port except the register port
   * - register port
     - ``reg_clk``, west edge on the spine
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``; all crossings are inside the block

In scan shift (``scan_en`` at 1) both clocks run at 10 ns. The two clocks need no phase relation, and the block's
crossings (the register-port request, acknowledge and idle indication) each pass a two-stage synchronizer, with the
multi-bit address, write data and read data held stable while they are qualified.

Resets
======

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous, active low, and may be asserted and released at
any time. Each is sampled by a two-stage synchronizer in its own domain. The core reset then passes one spine stage and
one partition (or top) stage, so that every core register leaves reset at the same edge.

.. list-table:: After ``rst_n`` rises, counting rising edges of ``clk`` from the first that samples it high
   :header-rows: 1

   * - Edge
     - What the chip sees
   * - 1, 2
     - synchronizer stages
   * - 3
     - spine stage
   * - 4
     - every core register out of reset; ``notify_rx_ready`` may rise from here
   * - 5
     - first events counted: those presented in the cycle between edges 4 and 5
   * - 260
     - last SRAM initialization write
   * - 261
     - ``lookup_ready`` and ``cut_ready`` high

Counted from the rising edge of ``rst_n``, events are therefore counted from the cycle that ends at the fifth rising
edge of ``clk`` after it, or at the sixth if ``rst_n`` rises so close to an edge that the synchronizer only sees it at
the next one. Events presented earlier are ignored, so the shared buffer must not send enqueues in those cycles. Lookups
and cuts wait for the SRAM initialization, with ``lookup_ready`` and ``cut_ready`` low until edge 261.

The minimum low times are 8 ``clk`` cycles for ``rst_n`` and 4 ``reg_clk`` cycles for ``reg_rst_n``. Either reset may be
applied alone. A core reset alone loses every window and every transfer in flight, and leaves a register access
pending until the core is back. A register-port reset alone leaves the core state intact. The interface specification
gives both cases in full.

Port timing
===========

Budgets are the delays allowed outside the block, as a share of the period. Minimum delays are 0. The block is timed
with each input driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Share
     - A0
     - B0
   * - ``enq{p}_*``, ``deq{p}_*``
     - ports 0 to 3 north, 4 to 7 south
     - 40%
     - 488 ps
     - 471 ps
   * - ``lookup{p}_*``
     - as above
     - 45%
     - 549 ps
     - 529 ps
   * - ``notify_tx_*``, ``notify_rx_*``
     - east, centred on the spine
     - 55%
     - 671 ps
     - 647 ps
   * - ``reg_*``
     - west, centred on the spine
     - 4 ns of 10 ns
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - west
     - 40% of 10 ns in shift
     - 4 ns
     - 4 ns

The notification links have the largest share because the crossbar sits across the tile. Every input is registered
inside the block and every output leaves from a flop, so no path runs from an input to an output.

Scan and test
=============

The block has 53 scan chains, all with their ports on the west edge. Chains 0 to 47 are the partitions' own, six for
each partition (``scan_in[6p+5:6p]`` for port p), and pass straight through the top. Chains 48 to 51 hold the top's
core-clock flops and chain 52 its ``reg_clk`` flops. No chain mixes clocks. Every flop is an ``SDFHx1``, which has only
an inverted output, so a bit shifted through a chain of n flops comes out inverted n times. Chains hold at most 1,000
flops.

``scan_en`` selects the scan path of every flop and is the test enable of every clock gate, so all clocks reach all
flops in shift. Shift runs at 100 MHz. There are two timing modes, ``func`` and ``shift``.

Power and floorplan
===================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (first synthesis, frozen at RTL freeze)
     - 511.5 x 255.7 um, 2:1
   * - partitions
     - eight of 121.8 x 106.9 um, two rows of four around a 33.3 um spine
   * - channels and edge margin
     - 5 um between partitions, 4 um at the die edge for the port buffers, each rounded up to the 0.432 um grid
   * - SRAMs
     - 16 ``fakeram7_256x32``, two in each partition
   * - routing layers
     - M1 to M7 in the top, M1 to M5 inside the partitions
   * - supply
     - M7 straps, to be fed at points where the die-level grid lands; M6 straps join the partitions' M5 straps
   * - static IR drop
     - at most 3% per rail inside the block: 1.0% in the partitions and 2.0% in the top
   * - SRAM power taken for IR drop
     - 1.8 mW each, 28.8 mW for the block

The die-level grid's own drop comes on top of the block's 3%. Pin edges follow the data flow: each port's event and
lookup pins face the die edge beside its partition, the notification links leave east and the register port west. The
block's power will be taken from the sustained workload's activity on the routed database.

Hand-off views
==============

The block is delivered as routed databases and GDS for both steppings, with LEF, Liberty (slow and fast), netlist,
SPEF and SDC for each. A0 runs at 820 MHz. B0 is the same netlist, outline, pins, macros, power grid and clock tree,
timed at 850 MHz after a timing ECO that touches at most 4% of each level's instances.
