Tile ECO rehearsal with branch routes that sign off
====================================================

The tile's rehearsal (``STEAL_ENABLE``, records 17 and 19) ran once more on release 1.1's tile
with the stage of commit cf9f40f: ``make eco-rehearsal-tile ECO_BASE=FOLDER ECO_THREADS=6``, where
FOLDER is the final stage of release 1.1's tile (the same DEF, netlist and stream as the
clean-checkout run of 670a371, dates aside). The change, the patch, the bench and the mapping are
those of record 19: ``spare_sdfh_9`` takes the register, 17 spare gates the logic, 37 nets are
routed, and 13 of them, which only gain pins, keep their wires and are routed as branches.

Record 19's run with branch routes (2f77291) failed sign-off on nine cut shorts and one M3
corner spacing inside anchor cells. Read against that run's ECO DEF, every cut short was a via
that the branch repeated on exactly the point of a via of the net's kept wires (for example
``M1 ( 41733 81585 ) VIA12`` and ``M2 ( 41733 81585 ) VIA23`` twice each in ``u_config/_018_``),
and the corner spacing was ``u_config/_013_``'s branch reaching its anchor pin 36 nm from the
kept wires' own access. The stage now (``doc/plan.rst``, Metal-only ECOs):

- leaves out a statement of the branch that the net's kept wires already have (9a06c45);
- counts a new marker on one net that the stage routed, which it used to leave to sign-off
  (9a06c45);
- routes whole, from the next round on, a branch net with such a marker, or one that a marker
  names within 1 um of its anchor cell, taking up only that net (f079d64, cf9f40f).

It ran from 05:20 to 05:35 (route 13 minutes), and sign-off from 05:51 to 06:00, at six threads.

.. image:: 20-eco-rehearsal-branches.png

The tile after the ECO (``flow/eco/picture.py``): the spares taken into use in magenta (drawn
larger), the changed nets in blue, the held nets routed again in orange, and the free spares in
lilac.

Route and checks
----------------

.. code-block:: text

   [INFO ECO-4] 13 nets keep their wires and are routed as branches from their nearest pin
   net u_config/_018_: 3 statements of the branch repeat the base's wires and are left out
   [INFO ECO-4] round 1: 37 nets routed, 1 router markers
   [INFO ECO-4] round 2: 38 nets routed, 0 router markers
   [INFO ECO-4] round 2: 191 markers on 18 squares around the routed nets, 19 new ones on routed nets or between nets
     Corner Spacing: u_config/_013_ at (46.8180, 81.6350) - (46.8360, 81.6430) on Layer M3; routed whole from now on: u_config/_013_
     Short: u_config/_002_, u_config/_008_ at (45.5890, 81.3420) - (46.0310, 81.3600) on Layer M2; routed whole from now on: u_config/_002_, u_config/_008_
   [INFO ECO-4] round 3: 19 nets routed, 0 router markers
   [INFO ECO-4] round 3: 155 markers on 16 squares around the routed nets, 6 new ones on routed nets or between nets
     Short: u_config/_017_, u_config/_018_ at (41.7190, 81.8460) - (41.9270, 81.8640) on Layer M2; routed whole from now on: u_config/_017_, u_config/_018_
   [INFO ECO-4] round 4: 5 nets routed, 0 router markers
   [INFO ECO-4] round 4: 90 markers on 13 squares around the routed nets, 1 new ones on routed nets or between nets
   [INFO ECO-4] round 5: 1 nets routed, 0 router markers
   [INFO ECO-4] round 5: 24 markers on 3 squares around the routed nets, 0 new ones on routed nets or between nets
   [INFO ECO-4] 4 unchanged nets taken up and routed again: clknet_leaf_59_clk_regs, net813, net961, u_steal_engine/_1245_

The first write-back (round 2) left out ten statements of six branch nets that repeated their
kept wires, vias at the anchor pins and with them one M2 segment and one patch. The corner
spacing of record 19 was now counted, and ``u_config/_013_`` was routed whole. Two pairs of
branch nets shorted each other on M2 beside their anchor cells: the statements that each net's
hold leaves out in its anchor cell are held for no other net either, so the other branch was
routed over them. Those four nets were routed whole as well, and eight of the thirteen stayed
branches. The route converged in five rounds, as record 19's did, with the same four held nets
routed again.

The wire check found every other net's wires as in the base (``OTHER WIRES KEPT``: 29,979 nets,
0 differ), and the base-layer check every base layer, every cell placement and all 148 cell
layouts equal (``BASE LAYERS EQUAL``). On the planted copy (``spare_ao22_10`` moved by a site, the
clock net's wire taken up) both checks failed, as they must (``BASE LAYERS DIFFER``, ``OTHER
WIRES CHANGED``). The stage's own timing on its own extraction read +9.5 ps setup and +15.6 ps
hold, the patch's longest path ``spare_ao22_14/Y`` with 27.4 ps to spare.

The same rehearsal had run once before at 6ba9841, which differs from cf9f40f only in taking up,
with a branch net routed whole, the other nets of its marker too. Every net named with such a
branch net here is a routed net, so the rounds are the same: each round's routed DEF and the ECO
DEF are the same byte for byte in both runs.

Sign-off
--------

``signoff run signoff/wsf_tile_steal_enable.toml -j 6 --record --out build/signoff/eco_tile``
(the rehearsal's ``eco-signoff`` step). Its first run read routing and drc clean and failed only
on the two rows of ``signoff/pending`` that record 19 had left, with "nothing fails under the
pending row ...: remove the row". The rows were removed and the step ran again:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  lvs          7 of 7 items passed, 82 s
   PASS  routing      6 of 6 items passed, 259 s
   PASS  gatesim      24 of 24 items passed, 462 s
   PASS  drc          3 of 3 items passed, 469 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wsf_tile_steal_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: the rehearsal's sign-off figures (``runs/signoff.csv``)
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - record 19 (e633c4f, whole nets)
     - this run (cf9f40f, branch routes)
   * - setup at SS
     - +9.5 ps
     - +9.5 ps
   * - hold at FF
     - +15.6 ps
     - +15.6 ps
   * - wire
     - 181,378 um
     - 181,384 um
   * - power on the workload (TT)
     - 9.506 mW
     - 9.506 mW

``equiv`` proved the ECO's netlist equivalent to the changed RTL's synthesis, ``frozen`` found no
cell added, removed, moved or resized, and the bench on the patched RTL passed all twelve runs
(the rehearsal's ``eco-bench`` step). The drc item ran the deck on 36 of the die's 81 windows, as
every tile sign-off does.

With the present stage: anchors (0d8ae00)
-----------------------------------------

The fabric's rehearsal (fabric record 24) then changed how a branch net reacts to a marker at its
anchor: each branch net may take one of its three base pins nearest the middle of its new pins,
the first anchor avoids a cell that meets another branch net's anchor cell, and a marker at the
anchor sends the net to its next anchor, once a round, and only after the third to a whole route
(2b7feef, 0d8ae00). The rehearsal ran again with the stage of 0d8ae00, ``make
eco-rehearsal-tile ECO_BASE=FOLDER ECO_THREADS=6``, from 07:37 to 07:51 (route 12.5 minutes),
and sign-off from 07:51 to 08:00.

.. image:: 20-eco-rehearsal-anchors.png

.. code-block:: text

   [INFO ECO-4] u_config/_013_ is anchored on its pin number 2 by distance, since its nearer pins' cells anchor other branch nets
   [INFO ECO-4] u_config/_014_ is anchored on its pin number 2 by distance, since its nearer pins' cells anchor other branch nets
   [INFO ECO-4] u_config/_018_ is anchored on its pin number 3 by distance, since its nearer pins' cells anchor other branch nets
   [INFO ECO-4] u_config/_061_ is anchored on its pin number 3 by distance, since its nearer pins' cells anchor other branch nets
   [INFO ECO-4] round 1: 37 nets routed, 1 router markers
   [INFO ECO-4] round 2: 38 nets routed, 0 router markers
   [INFO ECO-4] round 2: 187 markers on 18 squares around the routed nets, 11 new ones on routed nets or between nets
     Short: u_config/_002_, u_config/_008_ at (45.5890, 81.3420) - (46.0310, 81.3600) on Layer M2; u_config/_002_ takes the anchor u_config/_141_|B
     Short: u_config/_002_, u_config/_008_ at (45.5890, 81.3420) - (46.0310, 81.3600) on Layer M2; u_config/_008_ takes the anchor u_config/_150_|A
   [INFO ECO-4] round 3: 10 nets routed, 0 router markers
   [INFO ECO-4] round 3: 97 markers on 13 squares around the routed nets, 4 new ones on routed nets or between nets
   [INFO ECO-4] round 4: 3 nets routed, 0 router markers
   [INFO ECO-4] round 4: 62 markers on 9 squares around the routed nets, 0 new ones on routed nets or between nets
   [INFO ECO-4] 2 unchanged nets taken up and routed again: clknet_leaf_59_clk_regs, u_steal_engine/_1245_

Four rounds, all thirteen nets kept as branches, and two held nets routed again (four above). The
``u_config/_002_`` and ``_008_`` pair still shorted at first, since the M2 wire that ``_008_``'s
hold left out runs from its anchor cell across ``_002_``'s; each moved to its next anchor. The
wire check, the base-layer check, the planted copy's failures and the stage's timing (+9.5 ps,
+15.6 ps; ``spare_ao22_14/Y`` with 27.2 ps to spare) came out as above, and sign-off passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 81 s
   PASS  routing      6 of 6 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  drc          3 of 3 items passed, 493 s
   SIGNOFF PASS wsf_tile_steal_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS +9.5 ps (9.47), hold at FF +15.6 ps, wire 181,384 um, power 9.506 mW;
``runs/signoff.csv`` holds this run's figures. The stage of 2b7feef, which differs only in
letting a net change its anchor more than once a round, gave the same ECO DEF byte for byte (run
at 06:20, sign-off passed at 06:42). A run with the scratch session's global route given the
levels' layer adjustment, tried for the fabric and not kept there, also signed off here (+9.5
ps, +15.6 ps, 181,386 um).

What these runs do not show
---------------------------

- The wires that a branch's hold leaves out in its anchor cell can reach well outside it (an M2
  run of 1 um here), and another branch net can still be routed over them; the stage mends it by
  moving an anchor, at the cost of a round.
- Single-net markers on nets that the stage did not route are still left to sign-off; none came
  up here.
