==========================
B0 timing ECO at 850 MHz
==========================

The B0 stepping raises the core clock from 820 to 850 MHz (1,176.5 ps) by a timing ECO on the routed A0
databases. Logic, outline, pins, SRAMs, power grid and clock tree stay as A0 left them. A round may swap a cell's
threshold voltage, give it a larger drive, add buffers or move cells, and then routes only the nets that it changed.
The partition is changed once and serves all eight placements, and the top is changed on the B0 partition's views.

How a round works
=================

``make b0-partition`` and ``make b0-top`` run the rounds listed in ``B0_PORT_ROUNDS`` and ``B0_TOP_ROUNDS``. Round N
is the flow variant ``b0-N``. It reads the previous round's final database, or a copy of the A0 one (``B0_PORT_A0``,
``B0_TOP_A0``), with its extraction, and times it at SS and FF against the A0 SDC with the period patched to
1,176.5 ps (``eco/sdc_850mhz.patch``, applied to copies in ``build/b0/constraints``). The round script
``eco/b0_round.tcl`` then works in this order:

1. Every cell on a failing setup path at SS one flavour faster, LVT in the first pass and SLVT in later ones, while
   the level's SLVT share stays under ``B0_SLVT_CAP_PCT``. Flavours of one cell have the same outline and pins, so
   these swaps keep every wire.
2. On the worst failing paths, each driver one drive larger, kept only where its path gains and the total negative
   slack does not lose.
3. With ``B0_BUFFER_SLEW_PS`` set, a buffer beside each weak driver with a single load that sees a slower edge than
   that on a failing path, where no larger drive exists.
4. Cells of failing hold paths at FF one flavour slower, where setup keeps its margin.
5. Cells whose outline or place changed are legalized with every other cell locked, and their nets lose their wires.

Every change counts against the budget of ``B0_CHANGE_LIMIT_PCT`` of the A0 database's cells, carried from round to
round in ``b0_changes.txt``. The changed nets are then routed by ``eco/route_changed.tcl``, which holds every other
routed net as fixed special wiring with its own wire detached, so that the router reads and changes nothing else,
and checks afterwards that each held net has its wire back unchanged. A violation that the router cannot mend
against a held wire sends the route round again with the held nets that the violation names. The stock final
report and GDS follow, and ``make b0-record`` times the result on its own extraction and writes the round's row
below. ``B0_FROM=route`` or ``B0_FROM=report`` runs a round again from that step.

``make b0-checks`` counts the changed cells of each level against its A0 database (``eco/change_share.py``; at most
4%), the SLVT share (at most 28%, by the physical checks' script) and runs flat timing of the top with all eight
partitions at 850 MHz, at SS and FF in both modes, by the physical checks' sessions. ``make b0-share-fails`` shows
the share check failing on a copy of the partition with 5% of its cells moved. Sign-off of each level is
``signoff/cnm_port_b0.toml`` and ``signoff/cnm_b0.toml``, with a ``[frozen]`` table on the A0 database.

Rounds
======

.. csv-table:: ECO rounds at 850 MHz, each timed on its own extraction
   :header: "Level", "Round", "Setup WNS at SS (ps)", "Setup TNS at SS (ps)", "Failing endpoints", "Hold WNS at FF (ps)", "Changed in the round", "Changed since A0", "SLVT share"

   "cnm_port", "1", "-45.6", "-851.8", "54", "8.4", "204", "204 (0.34%)", "1.10%"
