===============================
Grant loop inside the partition
===============================

The routed partition missed setup only on ``req_grant``, which arrives at 80% of the period and fans out to the
104 flops of ``u_detector.u_request_register`` (the request flops and the notified bits). Runs g1 to g3 start from
the partition's current synthesis and floorplan, whose placement g0 is the reference, and stop at the tree stage or
at global routing. Figures are setup at SS and hold at FF with sign-off derates and placement parasitics; tree
stages use the M5 clock wire estimate of the flow.

Cause
=====

Global placement spread the register over 60 by 50 um, between the maximum tree that feeds its select gates and the
corner where its pins are, and the repair then built the ``req_grant`` tree as chains of mixed buffers. In g0 the
flops lay between x = 58 and 114 um, with their select gates up to 35 um away from them, and the inverted side of the
grant ran through four stages that went 28 um west and then 35 um back east::

     3    9.3   13.4   19.9 1001.0 v input114/Y (BUFx12f_ASAP7_75t_SL)
     2    4.5   20.1   23.9 1029.5 ^ u_detector.u_request_register/place7056/Y (BUFx3_ASAP7_75t_SL)
     7   17.2   31.4   17.0 1046.6 v u_detector.u_request_register/_381_/Y (INVx6_ASAP7_75t_L)
    11   14.8   28.3   29.5 1084.9 v u_detector.u_request_register/place6840/Y (BUFx6f_ASAP7_75t_SL)
     1    7.4   85.1   40.5 1131.4 ^ u_detector.u_request_register/_501_/Y (AOI21x1_ASAP7_75t_SL)
                86.2    5.5 1136.9 ^ u_detector.u_request_register/request_low[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                      -46.4 1138.1   library setup time

The select gate drives 7.4 fF of wire with 85 ps of slew, which also raises the flop's setup time to 46 ps. The
placement repair stopped at +0.2 ps, and the tree stage then took 22 ps more, so p12 read -21.6 ps and the routed
database -43.3 ps.

Trial
=====

The trial's scripts are not kept: they stood on a working branch that is not in this repository, and none of them is in
the flow. What they did is described here so that the figures can be read.
A region step ran after global placement. It scaled the register into a 14 um wide region at the south-east corner,
under the loop pins, put each select gate on its flop and legalized the register there, and the region was then taken
away. The placement repair moved the loop's port buffers to their pins and replaced the repair's ``req_grant`` tree by
one level of buffers, one for every 14 loads at their centre, on each polarity. It then ran with the loop's port delays
raised by 40 ps, and the report used the SDC's own.

Two faults of the tools shaped this. Global placement with the region as a group diverged, because it counted the
two SRAM halo blockages against the region's free area::

    [INFO GPL-0017] Fixed instances area:          425.328 um^2
    [INFO GPL-0019] Utilization:                   -22.411 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

and the detailed placement improver moved two cells out of the region and failed its own check (DPL-0033). The
register is therefore moved after global placement and only legalized inside the region.

Runs
====

g1 placed the register at the corner and nothing else. The repair still stopped at zero, now on the maximum tree
into the register, and the grant tree was the same chain, driven from a port buffer that had stayed 15 um from its
pin. g2 added the port buffers, the rebuilt tree and the loop margin. Its placed path::

     2    5.7   27.7   12.0  987.6 v req_grant (in)
     4   12.8   16.0   24.2 1011.8 v clone7086/Y (BUFx12f_ASAP7_75t_SL)
    10    7.0   11.3   19.8 1031.6 v u_detector.u_request_register/grant_tree7068/Y (BUFx12f_ASAP7_75t_SL)
     1    0.7   11.9   31.2 1062.8 v u_detector.u_request_register/_660_/Y (AND2x2_ASAP7_75t_R)
     1    0.6   15.1   34.1 1096.9 v u_detector.u_request_register/_661_/Y (AO21x1_ASAP7_75t_R)
     1    1.1   15.7   24.8 1121.7 v u_detector.u_request_register/_662_/Y (AND2x2_ASAP7_75t_L)
                              39.2   slack (MET)

At the tree stage the loop lost its margin to the port reference and to hold. The input delay counts from the
reference flop's late arrival and the capture from the flop's early one, which costs 24 ps at SS. The register's
seven leaves hang on one upper buffer, 30 to 55 um away, that drives 13 leaves, so the register is clocked 18 ps after the
mean at SS and 20 ps at FF, which the leaf alignment cannot mend. The inverted side of the grant ends in one gate and
the true side in two, so at FF the inverted side is the shortest path, and the hold repair could not delay it without
taking setup from the true side::

     0.0  154.3 v input external delay
    12.3  172.0 v input114/Y (BUFx12f_ASAP7_75t_SL)
     6.7  178.7 ^ u_detector.u_request_register/_381_/Y (INVx8_ASAP7_75t_SL)
    14.7  193.4 ^ u_detector.u_request_register/grant_tree7077/Y (BUFx6f_ASAP7_75t_SL)
     6.2  199.6 v u_detector.u_request_register/_497_/Y (AOI21x1_ASAP7_75t_SL)
    52.5  201.4 ^ clkbuf_leaf_33_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     0.8  202.2 ^ u_detector.u_request_register/request_low[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     5.2  215.4   library hold time
         -15.7   slack (VIOLATED)

A step that moved flops with spare slack behind one more clock buffer after the leaf alignment moved none, because no
data pin kept 35 ps of hold. g3 added a delay buffer on the inverted side, but the repair removed it (its name had
been given a hierarchy prefix, so the dont-touch missed it), and g3 read as g2.

.. list-table::
   :header-rows: 1

   * - Figure
     - g0 placed
     - p12 tree
     - g1 placed
     - g2 placed
     - g2 tree
     - g3 tree
   * - setup WNS (TNS)
     - +0.2 (0)
     - -21.6
     - -0.0 (0)
     - +0.2 (0)
     - -0.4 (-0.4)
     - -2.8 (-3.5)
   * - req_grant to the register
     - +0.2
     - about -21
     - -0.0
     - +39.2
     - +4.0
     - +4.1
   * - clock to req_info
     - +2.9
     - -
     - +0.4
     - +31.8
     - +4.5
     - +3.8
   * - maximum tree into the register
     - +41.1
     - -
     - +1.9
     - +0.2
     - -0.4
     - -2.8
   * - hold at FF (from req_grant)
     - -7.3 (+41.7)
     - +16.4
     - -7.3 (+37.2)
     - -7.5 (+27.3)
     - -15.5 (-15.5)
     - -15.7 (-15.7)
   * - SLVT cells
     - 22 (0.04%)
     - -
     - 99 (0.19%)
     - 106 (0.21%)
     - 241 (0.40%)
     - 236 (0.39%)
   * - cells
     - 51,705
     - -
     - 51,705
     - 51,700
     - 60,427
     - 60,441

Placed hold is with ideal clocks and before any hold repair. The p12 figures are those of its record. All runs
keep SLVT far under the 28% limit.

Global routing of g3 (``make partition-do-5_1_grt``) did not converge. Where p12 routed without overflow, g3 left
671 overflows after two rounds of 30 extra iterations, nearly all in the gcells around the register, on the
maximum tree's outputs (``keep_choice``, ``grant_choice``), the ``notified_granted`` inputs and the request bits::

    Total          1363822        638632           46.83%            12 / 11 / 671
    [ERROR GRT-0116] Global routing finished with congestion.

A second try with ``-allow_congestion`` got through the first routing, but the flow's incremental routing after
power recovery stopped on the same congestion, so the timing at global routing was not measured. About 430 cells at half utilization in a 14 by 10 um corner draw
over 300 nets from the detector into one spot, and the region needs to be larger (or its utilization lower) before
the fix can be routed.

What is left
============

The loop's two limits now meet. With the input's minimum delay at 0 and its maximum at 80% of the period, both
counted from the reference flop, the register sees about 158 ps at SS for its longest path and needs about 62 ps at
FF for its shortest. The two sides of the select differ by one gate, and gate delay at SS is about twice that at FF,
so by our estimate the best balance leaves roughly 10 ps of setup and of hold at the tree stage, before routing. The setup margin of
25 ps that the loop needs after routing is not reachable inside the partition's 20% share with these budgets. The
register's clock at the mean, rather than 18 ps after it, and a delay on the inverted side that the repairs keep
would balance the two sides. A larger minimum input delay for ``req_grant`` (the arbiter's shortest path through the
spine is far longer than zero) would open the window, but that is a change of the plan's port budgets.

Not run: a placement with a larger region, timing at global routing (it failed on congestion), detailed routing,
extraction and sign-off of g2 or g3, the top with views of these databases, and flat timing of the loop. The early
sign-off check (``signoff run --early``) passed on the placed g2 database. The flop skew step of the tree stage and
the hold delay of g3 are not kept in the flow.
