Spare cells along the channels, judged at global route
========================================================

The fabric now carries 47 clusters of spare cells along its channels and edge strips, as the
specification's section Spare cells lays them out: seven along each of the five vertical
channels (the west and east strips and the three channels between tile columns) and three on each
of the central channel's four segments. Each cluster is a tie-low cell and twelve LVT spares
(INVx1, two NAND2x1, NOR2x1, AOI21x1, OAI21x1, two XOR2x1, AO22x1, BUFx2, BUFx4, SDFHx1), 611
cells and 75.4 um\ :sup:`2` in all. The placement stage adds them after global placement.

The run was ``make fabric-groute FABRIC_THREADS=4`` from the floorplan, with the flow of commit
0e3d27f, on the views of this branch's tile (``runs/wsf_tile/16-spares.rst``, second run). It was
run once before on the views of that record's first tile, with the same figures to the tenth of a
picosecond but one (setup TNS at global route -16.7 against -16.8 ps). The release run used twelve
threads. The detailed route, the ECO and sign-off were not run.

Two faults at placement
-----------------------

The first placement stitched the spare flops into chains 32 and 33 by location, like the top's
other flops, and lost 64 ps on the ring path into ``u_tile7``:

.. code-block:: text

   release:  98.33   98.33 v u_stop7/ring_holder[0]$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_R)
             ...      18.39   slack (MET)
   spares:  142.92  142.92 ^ u_stop7/ring_holder[0]$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_R)
             ...     -45.56   slack (VIOLATED)

   u_stop7/ring_holder\[0\]$_SDFF_PP1_ at 99900 133920 net u_stop7/_0087_
     spare_sdfh_13 SDFHx1_ASAP7_75t_L SI 102114 175230

The serpentine order of ``scan_stitch.tcl`` walks 2 um columns, and in the channel between
``u_tile0`` and ``u_tile1`` it went from the ring register at y = 133.9 um to the spare flop at the
channel's north end, 41 um away, so the register's QN drove that wire. The spare flops now head
the two chains instead (the lower half of them by y chain 32, the upper half chain 33), each
running east through every other spare and back west through the rest to the chain's first
functional flop. No functional flop's QN drives a hop to a spare, and placement on the release's
tile views reads +18.39 ps and +29.21 ps again, the release's figures. The chains hold 1,371 and
1,373 flops (1,380 and 1,364 when the split was by the die's centre line, since the central
channel's clusters sit in its lower row). These trials of the placement stage all read the
release's tile views.

The spare check then failed on that placement:

.. code-block:: text

   FAIL spares: a point at (191.5, 71.5) lies 28.8 um from the nearest cluster, over 22.0 um
   wsf_fabric: 47 clusters, ..., every point within 28.8 um of a cluster (limit 22), cells up to
   21.1 um from their sites

Legalization keeps every cell that is not in a fence's group out of the fence, so the clusters
whose sites lie inside the ring stops' arms (and the status register fences in the west strip)
were pushed out of them, by up to 21 um. A cluster whose site lies inside a fence now joins that
fence's group. The check then passed, with every point of the channels within 20.4 um of a
cluster and no spare cell more than 3.7 um from its site.

A third fault came from the tile's first run: the spares were created without supplies, since
``global_connect`` leaves a dont_touch cell's pins open. They are connected when they are created
(commit 0e3d27f), before this run.

Results at global route
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - 
     - release 1.0 (ef632ad)
     - spares (this run)
   * - placement, setup at SS / hold
     - +18.4 / +29.2 ps
     - -6.5 / +29.2 ps (+18.4 / +29.2 ps on the release's tile views)
   * - the top's own cells and area, placed
     - 
     - 20,083 cells, 2,827.1 um\ :sup:`2` (spares 2.67%)
   * - tree stage: tile clock pin spread at SS / FF
     - 2.0 / 1.7 ps
     - 1.8 / 1.4 ps
   * - tree stage: the top's flops at SS against the tiles' target
     - 548.5 against 547.9 ps (one tap stage)
     - 541.4 against 548.4 ps (one tap stage; a second overshot by 12 ps and was taken out)
   * - tree stage after repair: setup at SS / hold at FF
     - +7.8 / +19.5 ps
     - -12.0 / +5.0 ps (RSZ-0064: hold not repaired to its 20 ps margin)
   * - hold cells after the tree stage
     - 821
     - 1,760
   * - global route before repair, setup at SS / hold at FF
     - -84.2 / -40.7 ps
     - -23.3 / -42.9 ps
   * - global route after repair, setup at SS (TNS)
     - -3.7 ps (-3.7 ps)
     - -5.3 ps (-16.7 ps)
   * - global route after repair, hold at SS / FF
     - +51.0 / +10.6 ps
     - +50.4 / +20.0 ps
   * - hold endpoints and cells added by global route's repair
     - 867 endpoints, 815 cells
     - 72 endpoints, 76 cells
   * - hold cells in all
     - 1,629
     - 1,836
   * - overflow, wire length at global route
     - 0, 309,678 um
     - 0, 308,547 um
   * - the top's own cells and area at global route
     - 21,644 cells, 3,007.5 um\ :sup:`2`
     - 22,482 cells, 3,113.7 um\ :sup:`2`
   * - utilization of the channels (the top's cells over the core less the tiles, 18,204 um\ :sup:`2`)
     - 16.5%
     - 17.1%
   * - ``ring_out_taken`` at global route, worst
     - -3.7 ps (``u_tile1``)
     - +3.1 ps (``u_tile7``)

The spares are 75.4 um\ :sup:`2`, 2.42% of the top's own cell area at global route. The die is the
release's (394.85 x 189.54 um, 74,839.5 um\ :sup:`2`, under the die area goal of 74,840).

Hold moved from global route to the tree stage. The spare flops put a clock sink in every
channel, about 27 um apart, and the tree builder's branch buffers came nearer their loads:
``clock_reach.tcl`` counts 25 of the top tree's 63 branch buffers more than 30 um from the centre
of their loads, the farthest 119 um away, against 32 and 140.5 um in the release. The tree stage's
straight-line estimate and global route then agree better, and global route's repair added 76
cells where the release's added 815. Record 16 found the same for branch buffers moved to their
loads by hand, and as there, the total did not fall: 1,836 hold cells against 1,629, 207 more,
1,175 of them on the core input ports (856 in the release). The tap's buffers also left the top's
flops 7 ps ahead of the tiles' target, where the release's one tap stage hit it within 0.6 ps.

The placement's setup loss comes from the tile's views, not from the fabric's spares. The worst
path is the release's, ``u_stop7/ring_holder[0]`` to ``u_tile7/ring_out_taken``, with the same
arrival within 3.4 ps, but the tile's view now gives its clock pin a minimum clock tree path of
160.97 ps at SS where the release's gave 130.52 ps:

.. code-block:: text

   release:  -130.52  955.28   macro clock tree delay
             -233.65  721.64   library setup time         18.39   slack (MET)
   spares:   -160.97  924.83   macro clock tree delay
             -231.47  693.35   library setup time         -6.51   slack (VIOLATED)

The tile's earliest register is clocked later: its final stage reads a latency of 205.2 to
236.8 ps at SS over its registers, against 172.4 to 236.1 ps in the release (see the tile's
record). The fabric's setup repair absorbs it by global route.

Setup after global route's repair (-5.3 ps) is 1.6 ps worse than the release's at the same point,
which the release's detailed route, extraction and ECO Vt swaps took to +19.3 ps. The placement
estimate of this database puts the worst path on ``u_stop7/ring_holder[2]`` to
``u_tile7/ring_out_taken`` (+4.8 ps), then the core port ``core_push_valid`` paths into the tiles
(+14.2 ps), none through a spare.

The picture shows the clusters (magenta, drawn 1.5 um larger than they are) on the placement at
global route:

.. image:: 19-spares-groute.png
   :width: 700

What was not run
----------------

- The detailed route, the ECO, the final stage and the fabric's sign-off: the fabric with spares is
  not closed. The 207 extra hold cells are the first thing to watch in its detailed route, since
  record 15's slow route came from hold cells crowding a tile's pins.
- The release's fabric ran at twelve threads and this one at four. The placement's figures are the
  release's to the last digit, so the thread count did not move them.
- The project's checks on this database: see the tile's record for the spare, scan, SLVT and
  channel checks of both levels.
