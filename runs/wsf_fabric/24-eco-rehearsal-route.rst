Fabric ECO rehearsal: margin blockages, repeated statements, anchors
====================================================================

Record 23 left the fabric's rehearsal (``IDLE_HOLD``) with a route that did not converge on
release 1.1's fabric. This record changes the stage where record 23's markers and the tile's
failing sign-off (tile record 19) pointed, and runs the rehearsal again four times on the same
base: the final stage of release 1.1's fabric and its tile, ``make eco-rehearsal-fabric
ECO_BASE=FOLDER ECO_TILE=TILE ECO_THREADS=N``. The change, its patch, bench, synthesis and mapping
are record 23's: 43 changed nets, 17 of which only gain pins and are routed as branches, with the
spares in the vertical channels at x = 5 to 8 um and x = 100 to 103 um (the wiring charge).

.. image:: 24-eco-rehearsal-route.png
   :width: 100%

The spliced database of round 5 of the first run below: the changed nets in blue and the held
nets routed again in orange, over the tiles in grey and the spare clusters in lilac. The patch
joins the configuration decoder in the west vertical channel to the idle detector and a spare
flop in the east one, through the distributor in the central channel's west segment.

Changes to the stage
--------------------

- Margin blockages (9a06c45, 6ba9841): rounds 3 and 4 of record 23's last run ended on M4 and M6
  spacing between a changed net and ``u_tile7``'s obstruction, at the tile's edge (x = 95.78 um),
  each round's blockage only moving the wire along the edge. The tile's abstract leaves 0.1 um
  inside its outline free of obstruction on M3 to M6, where its pins are, and the router used
  that margin. The scratch session now blocks it, less each pin and 30 nm on either side:
  7,016 strips around the eight tiles.
- Repeated statements (9a06c45): record 23's rounds left 13 cut shorts on one net each, all at
  branch nets' anchor pins, the fault that failed the tile's sign-off. The write-back now leaves
  out a branch's statements that the net's kept wires already have, and the round check counts
  a new marker on one net that the stage routed.
- Branch nets at markers (f079d64, cf9f40f, 2b7feef, 0d8ae00): a branch net named by a marker at
  its anchor cell was first routed whole; from 2b7feef it takes the next of its three nearest
  base pins instead, and the first anchor avoids a cell that anchors another branch net
  (``u_distributor/_1760_`` and ``_1761_`` were anchored on pins A and B of one cell and shorted
  each other there); 0d8ae00 lets a net change its anchor once a round.

Runs
----

.. list-table:: router markers (R) and new markers of the check (C) after each round
   :header-rows: 1
   :widths: 22 10 68

   * - run
     - threads
     - rounds
   * - 1: cf9f40f, 05:16 to 06:18
     - 8
     - 0 R, 26 C; 1 R; 2 R; 2 R; 0 R, 10 C; 5 R; 4 R; stopped in round 8
   * - 2: 2b7feef, 06:02 to 07:05
     - 6
     - 3 R; 3 R; 6 R; 0 R, 41 C; stopped in round 5
   * - 3: 0d8ae00 with the global route's layer adjustment, 07:05 to 07:23
     - 8
     - 6 R; stopped in round 2
   * - 4: 0d8ae00, 07:23 to 08:31
     - 8
     - 3 R; 3 R; 6 R; 0 R, 41 C; 5 R; stopped in round 6

Report lines of run 1 (the stage's log) and of run 4's last round (the
router's marker report, ``route/round5/route_drc.rpt``):

.. code-block:: text

   [INFO ECO-4] 7016 routing blockages over the free margin inside block macros' outlines
   [INFO ECO-4] round 1: 43 nets routed, 0 router markers (and 0 between a branch and its own held wires)
   [INFO ECO-4] round 1: 106 markers on 33 squares around the routed nets, 26 new ones on routed nets or between nets
   [INFO ECO-4] round 2: 17 nets routed, 1 router markers (and 0 between a branch and its own held wires)
   [INFO ECO-4] round 2: blockage on M3 at 81.777 96.643 81.792 96.677 for VSS, u_distributor/_1761_
   [INFO ECO-4] round 5: 18 nets routed, 0 router markers (and 0 between a branch and its own held wires)
   [INFO ECO-4] round 5: 103 markers on 31 squares around the routed nets, 10 new ones on routed nets or between nets
   [INFO ECO-4] round 6: 6 nets routed, 5 router markers (and 0 between a branch and its own held wires)
   [INFO ECO-4] round 7: 9 nets routed, 4 router markers (and 0 between a branch and its own held wires)

   violation type: Metal Spacing  srcs: obstruction: ... net:dist_data\[36\]  bbox = (40.1040, 88.7360) - (40.1340, 88.8360) on Layer M5
   violation type: Metal Spacing  srcs: obstruction: ... net:dist_data\[36\]  bbox = (67.8420, 100.8360) - (67.8720, 100.9360) on Layer M5
   violation type: Short  srcs: net:u_distributor/_2245_ net:u_distributor/_2368_  bbox = (100.1430, 90.8280) - (100.2150, 90.8460) on Layer M2

The margin blockages and the repeated statements did what they were for: no round had record
23's markers between a changed net and a tile's obstruction, and no cut short on one net came
back (run 4's last round met the margin blockages themselves, below). Run 1's first round ended
without a router marker, as no run of record 23 had; its check found 26 new markers, 21 of them
corner spacing between a new route and held wiring, which the router does not keep against
special wiring, and one M2 short between ``_1760_`` and ``_1761_`` at their shared anchor cell.
Rounds 2 to 4 each ended on one or two router markers at one place, x = 81.68 to 81.97 um, y =
94.75 to 97.21 um, and round 5 again without any, with ten corner spacings of the check. Rounds 6
and 7 ended on five and four shorts on M2, M4 and M6 at x = 68.6 to 71.8 um against held nets and
supply wiring, all but one on the two distributor nets, which were routed whole from round 2 on.

Run 2 kept ``_1760_`` and ``_1761_`` as branches on separate anchors, but its first three rounds
ended on three, three and six router markers at x = 71.0 to 87.1 um, nine of the twelve M2
shorts against held distributor nets or a flop, most of them on ``table_index[2]`` and
``table_index[4]``; its fourth round's check found 41 markers. It also showed that a net
named by three markers in one round went through all its anchors at once, which 0d8ae00 mends.
Run 3 gave the scratch session's global route the levels' layer adjustment (0.25 on M2 to M7,
as the platform's and the tile's global routes have), to keep the changed nets' long runs off M2;
its first round ended with six router markers at the same places instead of three, and the
change was not kept. Run 4, the present stage, repeated run 2's first four rounds marker for
marker (their stages differ only after a round's check) and its fifth ended on five router
markers: one M2 short at x = 100.1 um, and four spacings on M5 between ``dist_data[36]``, a held
net taken up in round 4, and the margin blockages at the edges of ``u_tile0`` and ``u_tile7``,
where the net reaches its tile pins. The 30 nm left open beside a pin is enough on M4 but not for
this net's M5 wires there. Run 4 was stopped in its sixth round so that this record could land.

Cause
-----

Four branch nets (``table_index[2]``, ``table_index[4]``, ``u_distributor/_1760_`` and
``_1761_``), whose base pins all lie among the distributor's cells at x = 36.8 to 60.1 um, feed the two
NOR2 spares that the mapper took at x = 101.6 and 101.9 um, y = 148.5 um, and
``eco_wsf_fabric_idle_hold_1`` runs from the west vertical channel to the spare flop at x =
102.4 um. Each has to cross the central channel eastward between x = 60 and 96 um, on M2, M4 or
M6, the east-west layers among the fabric's signal layers (M2 to M7). The base's signal and clock
wires there (``flow/eco/wiring.py``'s count over x = 60 to 95 um, y = 90 to 100 um) take 42% of
M2's tracks, 84% of M4's and 67% of M6's. At x = 81.73 and 81.92 um the supply straps come down
to the rails with via stacks in every row (VIA23, VIA34 and VIA45 with M3 and M4 pads), which
take tracks of M2 to M4 at that x in every row: every router marker of runs 1 and 2 at x = 81.68
to 81.97 um is a spacing or a short against those pads, or against a held net's wire or a flop
between them. With every other net held, the router finds no clean way through, and each
blockage or new anchor moves the crossing to another spot of the same segment.

What was not run
----------------

- No round ended without markers, so no ECO database, stream, wire or base-layer check, timing,
  equivalence proof or ``signoff run signoff/wsf_fabric_idle_hold.toml`` exists for the fabric.
  ``signoff/pending`` keeps its row.
- The margin blockages' clearance beside a tile pin is the same 30 nm on every layer; on M5 it
  was too little for a net that reaches a tile pin (run 4, round 5).
- Not tried: a mapper cost for the wiring along a connection's path (the present charge counts
  only the wiring around the spare, so it moved the NOR2 gates east, away from their inputs, and
  put four nets through the crossing); taking up the held distributor nets of the crossing as a
  group from the first round; and the router's own incremental mode.
