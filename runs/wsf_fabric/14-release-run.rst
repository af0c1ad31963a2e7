Fabric ECO round and the clean-checkout run
===========================================

Record 13's fabric stopped in its ECO round. This record covers the changes to that round, worked
out on record 13's routed fabric (the flow of b1bb6df on the tile of 08b102d), and the fabric of
the clean-checkout run on the tile of ``runs/wsf_tile/13-input-buffers.rst``.

Vt swaps that keep the footprint
--------------------------------

``repair_timing -sequence vt_swap`` also sizes cells, and a sized cell must be legalized and
routed again. Each round's sized cells now go back to their own size at the Vt that the round
chose and are held, and the round runs again until it sizes nothing. No cell moves, and without
hold buffers the ECO needs no route at all.

On record 13's fabric that alone left setup at SS at -26.3 ps. The worst path runs from
``u_stop7/ring_holder[0]`` over the link to stop 0, through stop 0's decision and into tile 7's
``ring_out_taken``. Its cells are LVT already, and the earlier sizes (BUFx6f to BUFx12f) were what
had taken it to +3.9 ps. The loss came from the clock. The ECO's balance had moved the tile pins
to the top's mean arrival by making every branch buffer LVT, 30 ps earlier, while the stop 7 flop
that launches the path sits on one of the top tree's later leaves.

Clock by Vt
-----------

Two steps replace that balance, both by Vt swaps only.

- The top tree's late subtrees. Going down the tree a level at a time, a buffer whose flops all
  lie later than the tiles' registers by more than an LVT swap gains takes LVT. On record 13's
  fabric 32 buffers changed (one at level 4, two at level 5, 29 leaves), and the top flops'
  spread at SS fell from 102 to 68 ps (532 to 634 ps, then 532 to 601 ps). The branches at the
  west end (distributor, configuration, stop 0, status registers) were the late ones.
- The tile branch and the top's delay and root buffers. Each swap is chosen to raise the smaller
  of the worst setup slack at SS and the worst hold slack at FF, while the eight tile pins stay
  within 8 ps of each other (the clock-spread check allows 10). Without the spread term the
  choice made no swap and left the routed pins 14.3 ps apart. With it the round swapped
  ``clk_arm_west`` and ``clk_top`` to LVT.

.. list-table:: Record 13's fabric, extracted, before hold buffers
   :header-rows: 1

   * - ECO
     - setup, SS
     - hold, FF
     - tile pins apart, SS
   * - routed, before the ECO
     - +8.0 ps
     - -1.7 ps
     - 14.3 ps
   * - earlier ECO (balance to the mean, sizes allowed)
     - +3.9 ps
     - +13.8 ps
     - 3.5 ps
   * - balance to the mean, Vt only
     - -26.3 ps
     - +13.4 ps
     - 3.5 ps
   * - timing-driven, Vt only
     - +3.2 ps
     - +1.5 ps
     - 4.0 ps

Hold at tile pins
-----------------

Hold buffers to a 15 ps margin then went in at 101 to 148 endpoints, but not at the worst: the
pop-ready inputs of the west tiles (input port, port buffer, tile pin) stayed under 0 at FF with
30 to 44 ps of setup at SS, and a second round at a 2 ps margin inserted nothing either. Such an
endpoint's port buffer, which global route's repair had sized up in LVT, now goes to RVT, which
keeps the routing, and only if hold is still short does a BUFx4f go in a micron outside the tile
pin. Either is taken back if it leaves the endpoint's setup at SS under 10 ps. On record 13's fabric,
after the clock swaps above, the five such pins went from -1.1 to -0.2 ps to +0.9 to +1.6 ps with
setup at SS at 30 ps or more, and no buffer was needed. A BUFx4f there gave about 9 ps of hold for
30 to 36 ps of setup, and a BUFx2 5 ps for 60, since a tile pin carries about 10 fF. These figures
are estimates before the ECO route, on parasitics that the edits leave partly unannotated.

ECO route
---------

The ECO's detailed route stopped at the end of its first pass on a pin without access point,
``u_stop2/ring_body[22]$_DFF_P_/SE``, in two ECO rounds on record 13's fabric (with 40 resized
cells, and again with 260 hold buffers). In the first no cell had moved beside that flop. The first
pass covered the whole die in both, and the retry's first pass reported 17,832 violations, as
many as the route stage's. The route stage had routed the placement from its guides with no
marker, so every signal wire is now taken up after the incremental global route, and the router
starts from the guides. On record 13's fabric with 148 hold buffers that route passed its first
pass without a stop and ended with no marker in eight iterations (18,128, 3,827, 2,328, 119, 16,
2, 2, 0) at four threads. That trial's routed layout, from the ECO scripts of db4d6e6 (hold
buffers in black):

.. image:: 14-eco-trial-routed.png
   :width: 600

The tile's ECO met the same stop on a deque flop's SE pin and takes the same course
(``runs/wsf_tile/13-input-buffers.rst``).

The ECO stage now stops on a marker, and writes the database with the markers for the record.
Seen failing on record 13's report:

.. code-block:: text

   eco: 138 router markers
   eco: the ECO route left 138 markers (.../eco/route_drc.rpt, database eco/with_markers.odb)

The clean-checkout run
----------------------

``make signoff`` ran in a clean clone at fixed thread counts (tile eight, fabric twelve, the tile's
sign-off on three cores beside the fabric's flow). The clone started at commit d042134 and was
brought forward three times, each time before the stages that the new commits changed had run:

.. list-table::
   :header-rows: 1

   * - invocation
     - commit
     - what happened
   * - first
     - d042134, then 998f5cc, db4d6e6 and 5e4ee68 before the tile's ECO
     - the tile's synthesis to routing; the tile's ECO route stopped on a pin without access point
   * - second
     - 4ceea19
     - the tile to its views; its sign-off failed the slew check by 0.3 ps at FF
   * - third
     - 05b2679, then a4fd4be before the fabric's ECO stage
     - the tile from its ECO stage, its sign-off (SIGNOFF PASS), and the fabric from synthesis

The tile's synthesis to routing came from the first invocation. Their inputs are the same at every
one of these commits, and the stage keys compare inputs by content, so the third invocation took
them as built. The commits in between changed the fabric's ECO scripts, the workload's steal
threshold (before the tile's sign-off ran) and documents.

The fabric placed and built its tree on the tile's views as before (top flops 548.5 ps at SS
against a target of 547.4 ps, tile pins 2.0 ps apart). At global route, before and after repair:

.. code-block:: text

   global route, ss, setup:               clk   -84.2      after repair   4.2
   global route, ff, hold:                clk   -32.9      after repair  18.0
   [INFO RSZ-0046] Found 1019 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1071 hold buffers.

Setup before repair was worst on ``u_tile2/ring_out_taken``, against -27.4 ps on record 13's
fabric, and hold on the stops' registers that capture the upstream tile's flits.

The global route had no overflow (M2 the fullest at 26%). The detailed route then converged far
more slowly than on any earlier fabric:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - this fabric
     - 21,401
     - 6,358
     - 5,217
     - 1,967
     - 1,730
     - 1,600
     - 1,353
     - 1,337
     - 1,294
     - 1,226
     - 949
   * - record 13's fabric
     - 17,792
     - 3,467
     - 2,506
     - 100
     - 17
     - 16
     - 16
     - 0
     -
     -
     -

From the eleventh iteration on it fell again (729, 414, 395, 371, 296, 277, 570, 82, 38, 19, 19,
7, 7, 6, 6, 6) and stayed at 5 from the twenty-eighth iteration to the fortieth, where the route
stage stopped after 2 hours 34 minutes at twelve threads. All five markers lie on the east edge
of ``u_tile1``, at x 191.3 to 191.4 um between y 73 and 89 um, on ``ring_out[1]`` nets:

.. code-block:: text

   violation type: Metal Spacing   srcs: obstruction: (9)  net:ring_out\[1\]\[73\]   on Layer M4
   violation type: Metal Spacing   srcs: obstruction: (9)  net:ring_out\[1\]\[63\]   on Layer M4
   violation type: Metal Spacing   srcs: net:ring_out\[1\]\[29\] inst:u_tile1        on Layer M6
   violation type: Metal Spacing   srcs: obstruction: (9)  net:net6032                 on Layer M4
   violation type: Short           srcs: net:ring_out\[1\]\[36\] inst:u_tile1        on Layer M6

These are the tile's ``ring_out`` pins, where the tile's abstract draws the tile's own shapes in
its 0.1 um edge band. Since commit 5c1dc87 every port buffer more than 10 um from its pin is moved
to the pin (807 of them), so the output buffers' metal now lies by the pins, and the fabric of
record 13's tile (08b102d), whose buffers stood where placement had left them, routed clean. That move was made for an input (``ring_in[25]``'s
port net); the outputs did not need it. Keeping the output buffers a few microns inside the edge
is the fix to try first. This was read from the marker report and the abstract, and has not been
tried.

The run was stopped at the start of the ECO stage, so the ECO round, the final stage, the fabric's
sign-off, flat timing and the project's checks did not run on this fabric, and it is not signed off.
The markers stand in ``signoff/pending`` as ``wsf_fabric:routing``.
The routed layout (hold buffers in black):

.. image:: 14-routed.png
   :width: 600

The hold buffers of this placement (2,546 in all, from the tree's and global route's repairs) sit
mostly on the stops' scan shift paths (the SI pins of the ring, eject and neighbour registers)
and on the distributor's port data, and they crowd the west strip beside stop 0 (293 in the 20 um
square at x under 20 um, y 60 to 80 um) and the ends of the central channel (255 around x 180 to
200 um, y 80 to 100 um). Those are the places where record 13's ECO route left its markers. Record
13's placement had more hold buffers (3,132, most on the tiles' ``core_push_data`` inputs) and
routed clean, so the crowding alone does not explain the difference. The markers that remained
at the end point at the tile's pins instead (below). Black cells in the picture are the hold
buffers:

.. image:: 14-groute-hold.png
   :width: 600
