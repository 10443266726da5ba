===========================
Grant loop at the top level
===========================

The grant loop runs from a partition's request flop across the spine to the arbiter, through the suppressed-bit select
of the request's group and the round robin, and back to the request flop and notified bits of every partition, in one
cycle. The top is timed on the partitions' placed views, so the partition's own parts of the loop appear as the view's
clock-to-output arc at ``req_info`` and its setup arc at ``req_grant``.

Run t1-place placed the top before any timing repair at placement, on views of an earlier partition. The loop missed
by 439 ps::

    setup slow wns_ps -439.3 tns_ps -41500
    suppression flops unsized: 25 fF load, 314 ps slew into the 128-to-1 select
    u_port3/req_grant arrives at 1,241 ps against about 670 ps for the top's 55% share

Two causes were found in the reports. The suppression flops and the select trees were left at their synthesized sizes,
because the flow repairs timing only after the clock tree. And the partition's Liberty view carried the clock pin's tree
delay groups, which made the clock-to-output arc at ``req_info`` read about -1,800 ps, so the loop looked met to the
repair and was never touched::

    before  u_port3/req_info[4] (cnm_port)   -1796.1   ...   1813.9 slack (MET)   <- path hidden from repair
    after   u_port3/req_info[4] (cnm_port)     197.1

The fixes were a setup repair of our own at the end of placement at both levels (repair_design, repair_timing with the
sign-off derates, legalization), the larger LVT scan flops opened to that repair, views written without the tree delay
groups, and a request register that stores its value inverted so that the scan flop's QN drives the pins with no
inverter.

Run t2-place (the top with the repair hook, on views of the repaired partition) read -65.0 ps, with the loop at
+11.1 ps. Its worst paths were then the 32-bit event counters behind ``notify_rx_valid`` and ``notify_tx_ready``,
whose one-bit step sat on the carry chain. Two RTL edits followed: event counters whose step only opens their clock
gate, and a request register whose value is stored inverted and selected by ``req_grant`` alone. Run t3-place then
read -70.7 ps, now on ``scan_out[46]``, a port net of 86 fF and 516 ps that the repair left unbuffered across the die.
Moving every port buffer to its pin before the repair (commit 19c1309) closed the level.

Run t4-place (commit 32a9b93 with the port-buffer move of 19c1309)::

    setup slow wns_ps -0.3 tns_ps -0.3

    u_port4/req_info[1] (cnm_port)     158.5   partition view, clock to output
    ... suppressed-bit select, round robin, grant fan-out ...
    u_port3/req_grant (cnm_port)       996.5   arrival
    library setup time (view)         -188.3
    slack                               -0.3

.. list-table::
   :header-rows: 1

   * - Figure
     - t1-place
     - t2-place
     - t3-place
     - t4-place
   * - setup WNS at SS
     - -439.3 ps
     - -65.0 ps
     - -70.7 ps
     - -0.3 ps
   * - setup TNS at SS
     - -41.5 ns
     - -468.7 ps
     - -151.1 ps
     - -0.3 ps
   * - grant loop through the top
     - -439 ps
     - +11.1 ps
     - -0.3 ps
     - -0.3 ps

The loop closes with no margin. Its pieces are 158.5 ps in the partition to ``req_info`` (13.0% of the period), 838 ps
of top cells and wires (68.7%) and 188.3 ps of setup at ``req_grant`` inside the partition (15.4%). The top takes more
than its planned 55% share, which the partition pieces and the derates carried inside each piece pay for. At 850 MHz
the same placement would miss by about 40 ps, so the B0 ECO starts with this loop. The repair at the top buffered 215
nets and resized 382 cells; 252 of the top's 16,740 cells are SLVT (1.5%).

The arbiter sits near the die's centre line (x about 266 um of 511 um) and the suppression table between it and the
builder, where timing-driven placement put them; no placement constraint holds them there yet. The register block
was placed near the centre rather than at the west end. The die is 511.5 x 256.0 um, with partitions of
121.8 x 106.9 um, 5.2 um channels and a spine 33.5 um tall whose own cells sit at 12.6%. Hold at FF reads -5.7 ps
with ideal clocks, before the tree and hold repair. Not yet run: flat timing of the loop with both levels' netlists and
parasitics, the check that counts once the views are final. The top's views count each partition's own 5% derate and
the top applies 5% again to them, which may be pessimistic.
