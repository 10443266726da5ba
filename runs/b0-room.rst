============================
Room for B0 in the A0 levels
============================

B0 may only resize, swap threshold voltage, buffer and move cells of the routed A0 databases, and may change at most 4%
of each level's instances. ``make b0-room`` times each routed level on its own extraction at SS with the B0 period of
1,176.5 ps (a copy of the level's SDC with the period changed, so the port budgets follow it), and counts the failing
endpoints and the distinct cells on their worst paths against the level's logic cells (taps, fill, decaps and macros
aside). The count of cells on failing paths is an upper bound on what B0 must touch, not an estimate of it.

Run room-a0 is on today's routed A0 databases, which carry the frozen RTL's loop: the partition after its in-place ECO
(e2-in-place) and the top after its own (t7-eco) on the views of that partition.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Cells on their paths
     - Logic cells
     - Share
   * - cnm_port
     - -51.9
     - -1,835.8
     - 110
     - 520
     - 60,598
     - 0.86%
   * - cnm
     - -103.9
     - -1,927.0
     - 89
     - 489
     - 23,394
     - 2.09%

The partition fails in the grant loop's ``req_grant`` side (request and notified flops) and on one cut-table slot and a
window-map clock gate. The top fails on the loop into ``u_port3/req_grant``, on scan inputs and the ``cfg_addr`` bus
into the partitions, and on the sent-counter and suppression-word clock gates::

    u_port3/req_grant (cnm_port)                                   -103.86
    u_port2/scan_in[0] (cnm_port)                                   -67.62
    u_top_registers.u_sent_counter.u_gate.u_icg/ENA                 -56.76
    u_port3/cfg_addr[3] (cnm_port)                                  -53.89
    u_suppression_table.gen_word[110].u_word_gate.u_icg/ENA         -48.91

Both shares are under 3%, so by this measure the A0 repair margin needs no raising yet. These databases are not the A0
that will be signed off: the loop has since been reworked in the RTL (``grant-loop-rework.rst``), and the top's
shares will be measured again on the final A0 databases.
