========================================
Top closure on the early partition views
========================================

Run t10 takes the top of the reworked RTL from the clock tree to detailed routing on the early partition views
(``views-p13cts``: LEF and one Liberty view per corner, written from the partition's clock-tree database p13 with
estimated parasitics). It starts from the databases of trial t9f, which used the same flow files as commit cd0b89d,
copied up to ``4_cts.odb`` into a variant of its own, so placement and the tree are t9f's. Timing below is judged on
global-route parasitics with one corner loaded per session, in the sign-off modes, with 5% derates and the SDC's
uncertainty.

Global routing overflow in t9f
==============================

t9f's first global route had no overflow. The stock repair that follows it inserted 17 buffers for slew, 51 for
setup and 343 for hold, and its incremental reroute then stopped::

    [INFO RSZ-0032] Inserted 343 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report names three gcells with one track too many each, all in the bottom rows of the spine above
``u_port6`` (x 312 to 326 um, y 114 to 119 um), where the suppression table sits::

    violation type: Horizontal congestion
        comment: capacity:17 usage:18 overflow:1
        bbox = (312.3600, 117.9900) - (312.9300, 118.5600) on Layer -

The nets listed there are the table's own, word-gate clocks among them, and repair buffers. What had filled that
part of the spine was already in t9f's tree database. The hold repair after the tree, at 25 ps on placement
parasitics, had inserted 6,468 hold buffers (471.5 um²), and 4,549 of them lie in the stretch of the spine that holds
the table (x 295 to 395 um). Counted in 5 um bins, the table's rows were 0.83 to 1.00 full of cells, with hold
buffers as the largest group in most bins. A few hundred more cells from the repair at global routing were enough to
tip three gcells.

We timed t9f's global routes without any repair, one corner a session (run t10 without its hook, which reproduces
t9f's routes exactly, 493,070 um):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Endpoints failing
   * - SS, func
     - -82.2
     - -4,773.8
     - +16.6
     - 188 setup
   * - FF, func
     - +175.3
     - 0
     - -39.6
     - 112 hold
   * - FF, shift
     - -
     - -
     - -45.3
     - 89 hold
   * - SS, shift
     - -
     - -
     - -19.2
     - 6 hold

The hold misses at FF are real in the functional mode, and the two-corner session of the flow read the same worst
hold (-38.7 ps), so they are no artefact of that session. They are the counter behind ``u_dropped_counter``'s clock
gate (-39.6 ps: its leaf was delayed by four buffers on placement estimates and global routing reads it later), the
event, lookup and scan inputs of the partitions from the top's input ports (-18 ps, minimum input delay 0 against the
view's hold time of about 90 ps at FF), and a few scan hops into the table's words. The partition inputs rest on the
early views' hold times, which carry the partition's estimated tree, so they must be read again on the final views.
The tree's hold buffers as such are needed: with all of them taken out, hold at FF read -167.7 ps on 741 endpoints,
mostly scan hops between the table's gated words and the register tree, which the tree builder balanced through
separate chains of 18 to 20 delay buffers with no common path.

Most of them were surplus on global-route parasitics, though. Of the 6,468 buffers, 5,809 sat on paths that kept more
than 20 ps of hold at both corners.

Fix
===

The top now repairs at global routing with its own hook (``flow/cnm/global_route_done.tcl``) in place of the stock
repair:

1. Every hold buffer from the tree whose paths keep 15 ps (the flow's hold margin plus 5 ps) at every corner without
   it is removed, one at a time with timing updated in between, and the changed nets are rerouted. t10 lost 2,469 of
   them and kept 3,999.
2. The partitions' clock latency is aligned again on the routes. The tree had aligned it on placement estimates, and
   the routes read the long clock wire to ``u_port0`` and ``u_port1`` slower, which left their registers 35.2 and
   46.1 ps behind the spine's mean at SS. Each lost two of its delay buffers (now -13.5 and -2.6 ps). At this stage a
   partition is only brought earlier, which eases setup from its outputs and hold at its inputs.
3. Two rounds repair slew, setup, the grant loop's SLVT cells (back to LVT where their paths allow) and hold to
   10 ps, each followed by a reroute of the changed nets. With one round and no alignment, an earlier version of the
   hook left -50.4 ps at SS, because the new nets read worse once routed than their estimates.

The hook's first version stopped twice on the way: ``write_spef -corner`` does not exist in this OpenROAD
(STA-0562, the stage had never reached the hook before), and hold buffers taken out of the database directly left
the parasitics estimate inconsistent (EST-0104), so the resizer's ``remove_buffers`` now removes them, one named
buffer per call.

Results at global routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - t9f, stock repair
     - t10, routes without repair
     - t10, after the hook
   * - Overflow
     - 3 gcells (GRT-0116)
     - 0
     - 0
   * - Setup at SS, func: WNS, TNS (ps)
     - no database
     - -82.2, -4,773.8
     - -47.3, -1,485.0
   * - Hold at FF, func (ps)
     - no database
     - -39.6
     - +4.3
   * - Hold at SS, func (ps)
     - no database
     - +16.6
     - +16.7
   * - Hold at FF, shift (ps)
     - no database
     - -45.3
     - -1.9
   * - Configuration bus bound at SS (ps)
     - no database
     - +64.4
     - +64.1
   * - Hold buffers
     - 6,468 and 343
     - 6,468
     - 4,240 (309.1 um²)

The fullest 5 um bin of the table now holds 0.96 of its area in cells, and the bins at the old overflow 0.78 to 0.90.
The setup that is left lies on the paths from a partition's ``req_info`` through the arbiter's group compares into
the table's word-gate enables and the builder's entries, for example::

    u_port0/req_info[5] (cnm_port)                 1002.9
    _11407_/Y (XNOR2x2_ASAP7_75t_L)      102.9     1168.6   long wire from u_port0 to the compare
    u_suppression_table.gen_word[67].u_word_gate.u_icg/ENA   1789.5
    library setup time                   -66.3     1742.2
    slack (VIOLATED)                               -47.3

The configuration bus bound of the SDC stays, with its reason written there. It replaces the clocked setup check at
the partitions' ``cfg_*`` pins wherever the views are read, sign-off included, and is the tighter of the two: at
global routing the worst bus pin keeps +64.1 ps against the bound and +307.6 ps against the clock.

Detailed routing
================

Detailed routing of t10 started at 12:16 on 5 threads, on a machine shared with other runs, from the database
above (``make top-do-5_2_route NUM_CORES=5 FLOW_VARIANT=t10 TOP_LAYOUT_VIEWS=...``, then fill). Its passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 13,357
     - 44 min 55 s
   * - 1
     - 3,300
     - 61 min 44 s
   * - 2
     - 2,203
     - 40 min 24 s
   * - 3
     - 544 at 90% of the pass
     - 32 min 54 s when it stopped

The first pass left mostly end-of-line keep-outs on M2 and M4 (2,199 and 1,193), shorts on M2 (1,287) and spacing on
M3 (1,304), much as t5's first pass did. Peak memory was 11.9 GB. The run stopped in its fourth pass, at about
15:20, when the session that had started it ended, so there is no routed database, no final violation count and no
extracted timing. It was not restarted, since it could not finish in the time left.

Views for the top's layout
==========================

The top can now be laid out on early views and take the final views at its ECO. ``TOP_LAYOUT_VIEWS`` names the
views that the layout stages read (synthesis to finish). It defaults to ``PORT_VIEWS``, so ``make signoff`` from a
clean checkout builds the partition, its views and then the top as before. The ECO variant, which holds the ECO,
the final report and the GDS, always reads ``PORT_VIEWS``. A top laid out on the early views of p13 takes the final
views at its ECO like this::

    make top-final TOP_LAYOUT_VIEWS=build/cnm_port/views-p13cts
    make top-eco

ORFS reruns synthesis when a stage's Liberty files are newer than its results, so the final views reach no stage
before the ECO unless they are also the layout views.

What was not checked
====================

- Every figure rests on the early views, whose timing comes from the partition's tree database with estimated
  parasitics and lacks main's SRAM clock-pin buffers, and on global-route estimates, not extraction.
- The hook ran on t10's routes without repair, loaded in a run of its own, and not inside the stock global routing
  stage from the tree database: that stage with the final hook was not run end to end. The tree stage, whose
  partition alignment moved into a shared file, was not run again either.
- Hold in the shift mode at FF keeps -1.9 ps on 14 partition event inputs. The flow times the functional clocks with
  ``scan_en`` free, and the reference register of the port budgets differs in the shift mode.
- Flat timing of the grant loop was not measured again. The repair at global routing left 5 SLVT cells in the
  loop's logic, each on a path of its own that fails without it.
- The 5_1_grt SPEF comes out as one file per corner (``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``).
