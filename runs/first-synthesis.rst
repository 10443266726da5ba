=====================================
First synthesis of the port partition
=====================================

The partition was synthesized at full size with the flow's settings (ABC speed script, no adder map, LVT and RVT, SLVT
barred until repair) to count cells and flops before the outline was set.

.. list-table::
   :header-rows: 1

   * - Run
     - GROUP_COUNTERS
     - Cells
     - Flops
     - Clock gates
     - Cell area (um²)
   * - p1-synth-gc64
     - 64
     - 62,073
     - 5,744
     - 133
     - about 8,200
   * - p2-ci-gc48
     - 48
     - 54,229
     - 5,242
     - not counted
     - 7,188 (6,498 with the ABC buffers removed and flops at scan-flop size)

Every allowed value of GROUP_COUNTERS (48 to 80) gives more than the estimate of 24,000 cells, so we set it to 48, the
nearest. A hierarchical count of the same RTL at 64 counters (Yosys with plain ABC, so lower than the flow's figure)
shows where the cells are::

    window engine      about 21,500   (window map 8,600, two cut tables 7,500, two read pipelines 3,200)
    occupancy tracker      11,179
    detector               13,500     (eight first-stage groups of 1,184, second stage and request flops)
    partition registers     3,840

The window engine is about five times its estimate of 4,500. The catch-up restore, the cut tables with their arrival
ticks and the second 512-bit map for ageing (review case S1) are the main causes. The detector keeps the best three
candidates of each first-stage group, so that a grant leaves no bubble (review case S6).

The flop count also decided the scan plan. With 5,242 flops at 48 counters, four chains of at most 1,000 flops cannot
hold the partition, so the partition has six chains (873 or 874 flops each in run p2-ci-gc48), and the top has 53 scan
bits. The outline follows from the cell area at 56% utilization with the two SRAMs and their halos::

    outline 121.824 x 106.920 um, utilization 55.1% at global placement (run p2-ci-gc48)

Not yet done: an area reduction of the window engine and the detector, which would bring the partition and the die
back towards the plan's estimate.
