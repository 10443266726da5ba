========================
Partition clock tree
========================

Runs p5-cts to p10-cts build the partition's clock tree from its placed database and repair setup and hold against
port budgets that follow the tree (``SKIP_CTS_REPAIR_TIMING`` with the constraints read again in the post-tree hook).
Figures are the hook's own lines at the end of the stage: setup at SS and hold at FF, placement parasitics, signed-off
derates and uncertainty.

p5-cts: stock tree with SRAMs moved after it
============================================

The first tree used LVT buffers, clusters of 16 sinks within 30 um and the platform's clock wire estimate replaced by
M5's. Setup after repair was -34.9 ps and hold +4.6 ps, with 2,829 hold buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 119 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 763 sinks.
    [INFO FLW-0973] u_window_engine.u_bank0.u_ram clocked from clknet_3_2__leaf_u_window_engine.u_map.g_word\[5\].u_gate.gated_clk, 70.6 um away.
    worst slack max -34.9

Two faults showed. The tree builder put the 119 clock gates on the macro tree and the 763 ungated flops on a tree of
their own, and balanced the gates' clock pins against the flops, so the flops behind gates (three quarters of all)
came out 60 to 90 ps after the ungated ones. The request register, whose input ``req_grant`` and outputs
``req_pending`` and ``req_info`` carry the grant loop, is ungated and sat at 250 ps against a mean of 314 ps, which
cost the loop that much. Second, the SRAM clock pins were hung on a leaf found by name, and the name pattern also
matched a gated leaf, which would have clocked the SRAMs only when map word 5 was written.

Fixes: the SRAM pins now go to the nearest leaf that reaches the root through buffers alone, and a leaf alignment
step follows the tree. It delays each leaf whose flops arrive more than a tolerance before the mean by one buffer
ahead of its driver, a round at a time, and gives a late leaf a stronger driver.

p7-cts: alignment that missed kept modules
==========================================

The alignment found the leaves from the timer's nets. A flop inside a kept module (the request register is one) sees
only its module's port net there, which has no buffer driver, so those leaves were skipped and the loop stayed at
-31.4 ps. The step now takes each clock pin's flat net from the database.

p8-cts: alignment on every leaf, upper-level slew
=================================================

With the RTL fix of the register write decode resynthesized (placed setup +0.2 ps, hold -9.1 ps), every leaf was
seen, yet setup was -33.7 ps and hold -12.7 ps after repair. The worst setup paths were ``req_grant`` into the request
register (-46.9 ps) and the request register out to ``req_info`` (-36.0 ps), the latter launched by a leaf that was
60 ps late for a reason the alignment could not mend::

                   48.7   11.1  207.0 ^ clkbuf_2_0_0_clk_regs/A (BUFx12f_ASAP7_75t_L)
       19   40.3   46.7   28.3  235.3 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                  167.3   55.0  290.3 ^ clkbuf_leaf_45_clk_regs/A (BUFx8_ASAP7_75t_L)

One upper-level buffer drove 19 leaves, and the farthest saw 167 ps of slew on its input. The tree now gets a buffer
every 25 um of wire (``-distance_between_buffers 25``), and the alignment tolerance went from 20 to 10 ps.

p9-cts: a moving target
=======================

With the tolerance at 10 ps, each round measured the mean again, and every delayed leaf raised it: the target went
from 293.9 to 315.1 ps over six rounds, with more leaves early each round (160, 96, 43, 51, 132, 115). The run was
stopped. The target is now the mean before the first round.

p10-cts: fixed target
=====================

On the netlist with both RTL fixes, the alignment converged in four rounds (160, 37, 1 and 0 early leaves; 203, 31,
14 and 0 late leaves upsized) and left the mean at 302 ps against its 294 ps target. Setup after repair was -21.3 ps
and hold +4.3 ps. The setup misses are all in the grant loop: ``req_grant`` reaches about 100 request and notified
flops through a buffer tree of about 90 ps before 40 ps of logic, and the partition's budget leaves it 20% of the
period. The request register's own launch to ``req_info`` now has +13 ps.

Global routing of p10 (stopped) read hold at -34.6 ps where the tree's placement estimate had read +4.3 ps, and its
own hold repair legalized and rerouted after every buffer: ten buffers took four minutes, with 178 endpoints to go.

p11-cts: hold margin of 45 ps (stopped)
=======================================

A second hold repair to 45 ps after the tree, on placement parasitics, was to leave room for the difference. It had
grown the cell area by 11.9% (766 buffers and still adding, hold stuck at +17.4 ps) when it was stopped.

p12-cts: hold margin of 25 ps, no repair at global routing
==========================================================

The second hold repair now aims at 25 ps, and global routing repairs nothing (``SKIP_INCREMENTAL_REPAIR``). The repair
at 10 ps inserted 2,758 hold buffers; the one at 25 ps found 4,715 endpoints under it and inserted 4 before it stopped
(RSZ-0064), since the rest would cost setup. The stage ended at -21.6 ps setup and +16.4 ps hold::

    [INFO RSZ-0032] Inserted 2758 hold buffers.
    [INFO RSZ-0046] Found 4715 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    worst slack max -21.6
    worst slack min 16.4

This is the database that global and detailed routing start from (p12-route).
