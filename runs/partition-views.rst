===================================
Partition views against flat timing
===================================

Flat timing of t19 read a top path into a partition about 30 ps worse than sign-off did through the partition's
view (``broadcast_group`` into ``u_port4``'s ``suppressed_copy`` registers, -17.1 ps flat at SS). We reproduced the
gap on a small experiment and changed the view writer (``flow/cnm/partition_views.tcl``) until the two agreed. The
experiment's scripts are not kept in the repository.

The experiment
==============

A small partition (an input buffer chain into eight flops, a two-level tree, 25 flops) was laid out to a routed
database with extraction on asap7, with the project's derates (0.95 and 1.05) and 35 ps of setup uncertainty. A
top of two copies drives the partition input from a top flop through an inverter and a spine wire of 10 to 200 um,
written as an RC ladder with M4's resistance and capacitance per micron; the top was not laid out. Each path was
timed at SS twice, through the partition's slow view (top netlist and its parasitics) and flat (both netlists,
``read_spef -path`` for each copy). The gap is the view's slack less the flat slack, so a positive gap means the view
is kinder.

Arrival, slew and load at the partition pin, the CRPR credit and the wire inside the partition agreed to within
0.3 ps. The whole gap lay in the view's setup value at the pin: ``write_timing_model`` writes each check as one scalar,
found with the slew that its session sets at the input (none, as the view is written without input drivers), and it
ignores ``set_timing_derate``. The top derates the view's delay arcs but never its checks, so the partition's own 5%
went unseen. The view was also written with a sharp edge at the clock port, where the top gives 30.6 ps, so the
partition's tree latency inside each check and its clock-to-output arcs came out about 10 ps early.

.. list-table:: Setup gap at SS (ps), by spine length and the slew at the partition pin
   :header-rows: 1

   * - Spine (um)
     - Pin slew (ps)
     - Old view
     - Derated checks at 0, 150, 320 ps
     - Clock at 30.6 ps, six slews
   * - 10
     - 28.5 to 35.6
     - +14.2
     - -7.7
     - +0.4
   * - 50
     - 70.3 to 91.7
     - +28.2
     - -5.3
     - +0.8
   * - 100
     - 176.5
     - +47.1
     - -9.4
     - +1.2
   * - 150
     - 274.4
     - +61.0
     - -9.8
     - +0.8
   * - 200
     - 389.3
     - +76.4
     - -10.3
     - +0.8

Hold at SS read +9 to +13 ps kinder through the views with tables but a sharp clock edge, and +1.0 to +1.4 ps with
the clock slew set. At 200 um the pin's slew lies beyond the table's 320 ps, which is the slew limit that sign-off
holds the pin to, so that value is extrapolated.

The view writer now
===================

Each corner is still written in a session of its own. The clock port takes the slew that the top's tree gives it at
that corner, 45, 30 and 20 ps at SS, TT and FF (t20 after its tree: 44.7 to 45.2, 26.1 to 30.2 and 20.2 to 20.5 ps).
The view is written once for each input slew of 0, 40, 80, 150, 230 and 320 ps. At each slew, every setup and hold
value moves by the derates' share of its input's worst margin into a check (the margin with the derates less the
margin without), and the checks then become tables over the constrained pin's transition.

On p17r's global route, the derates alone move setup by 24 ps and hold by 21.5 ps on average at SS, and the largest
move is 52.6 ps (``scan_en``). ``req_grant``'s rising setup reads -66.7, -49.9 and -43.6 ps at 0, 150 and 320 ps with
a sharp clock edge, and -78.5 ps at 0 ps with the clock at 45 ps, whose latency moves the partition's tree delay in
the view from 253.4 to 265.0 ps.

t20 was laid out on early views written before the last two steps (eb000b6: setup at a 150 ps slew and derated
checks, with a sharp clock edge). Its ECO and sign-off read the final views of 70bdba3.

What was not checked
====================

- The experiment's top is a netlist with a ladder, not a layout, and its partition uses RVT cells only and the
  DFFHQx4 flops that the project bars. Only SS was compared, in the functional mode.
- The top's own hand-off views are written by the same script with the derates and slew tables, but with a sharp
  edge at the top's clock port, since the clock slew that chip integration gives is not known.
