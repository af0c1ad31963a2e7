Listed changes mapped onto the 18-cell spare clusters
=====================================================

The spare cluster grew from a tie cell and twelve spares to a tie cell and seventeen (three INVx1,
three NAND2x1, two NOR2x1, two AOI21x1, OAI21x1, two XOR2x1, AO22x1, BUFx2, BUFx4, SDFHx1), after
the listed changes were counted again from gate sketches (the specification's section Spare
cells). The spare check now maps every listed change onto the clusters within reach of each of
its copies, from ``flow/common/spare_changes.txt``, and fails a change that cannot be made. This
record holds the tile placed with the new clusters, the check on every spare database that we
could read, and the setup slack that each change may spend.

Tile placement
--------------

``make tile-place TILE_THREADS=2 TILE_NUM_THREADS=2`` from synthesis, at commit f7b24db (the flow
of 395b1d1 with the spare reach at 24 um, which no stage before the checks reads). Synthesis took
17 s and placement 45 s.

.. code-block:: text

   [INFO TILE-1] scan cell area 3909.0 um2, monitor 64.0 um2, core 81.54 um, die 83.70 um, utilization 59.8% (target 58%)
   [INFO TILE-22] spares: 16 clusters, 31.7 um2 (0.81% of the scan cell area), utilization with them 60.2%
   [INFO TILE-3] 5049 flops swapped to SDFH
   [INFO TILE-21] 16 spare clusters at a 20.40 um pitch, 288 cells, 31.7 um2
   [INFO TILE-5] scan chain 0: 1266 flops
   [INFO TILE-5] scan chain 3: 1267 flops
   [INFO TILE-9] place default: setup WNS 24.9 ps, TNS 0.0 ps, hold WNS 15.8 ps
   [INFO TILE-10] place: 26999 cells (R 12263, L 14728, SL 8), SLVT share 0.03%, cell area 4042.1 um2, utilization 62.2%

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * -
     - 13-cell clusters (``16-spares.rst``)
     - 18-cell clusters
   * - spare cells, area
     - 208, 25.7 um\ :sup:`2`
     - 288, 31.7 um\ :sup:`2`
   * - utilization at floorplan, without and with taps
     - 60.14%, 60.6%
     - 60.2%, 60.7%
   * - placement: setup at SS / hold
     - +24.9 / +15.8 ps
     - +24.9 / +15.8 ps
   * - placed cells, cell area
     - 26,920, 4,036.3 um\ :sup:`2`
     - 26,999, 4,042.1 um\ :sup:`2`
   * - scan chains
     - 1,266, 1,266, 1,266, 1,267
     - 1,266, 1,266, 1,266, 1,267
   * - worst point to the farthest cell of its nearest cluster
     - 22.2 um (final database)
     - 22.5 um
   * - worst cluster centre from its site
     - 0.7 um (final database)
     - 0.7 um

The floorplan check (``make tile-check``) passes on this tile with 60.7% at floorplan and every
point within 22.5 um.

.. image:: 18-spare-changes.png
   :width: 70%

The same clusters in release 1.1's tile placement (``make signoff`` of 1e05163 at eight threads,
not this record's run at two threads, of which no picture was kept). The flow's picture draws
every cell alike, so the clusters are not marked; the monitor keep-out is the blue square in the
northeast corner.

Reach measured to a cluster's farthest cell
-------------------------------------------

The check used to measure reach to a cluster's centre and let each cell lie 5 um from its site.
It now measures to the cluster's farthest cell and holds the cluster's centre to 2 um from its
site. With 22 um of reach the new tile failed at its south-west corner:

.. code-block:: text

   FAIL spares: a point at (62.1, 1.1) lies 22.5 um from the nearest cluster, over 22.0 um

Legalization spreads the 18 cells over about 3 x 2.4 um among the placed cells, so a cluster's
farthest cell lies up to 2.9 um from its centre (2.3 um on average). We tried the cluster in four
rows instead of two, which left the worst point at 22.5 um (at (1.1, 1.1) instead), since
legalization, not the starting rows, sets the spread. The four rows were taken back out. The
reach is now 24 um at both levels, 3.6 um beyond the 20.4 um of the grid and the channels, and
the change budgets below count the detour to the farthest cell actually used.

The spare check
---------------

``make check-spares FABRIC_BUILD=...`` on this tile and the only placed fabric with spares (13-cell
clusters, ``runs/wsf_fabric/19-spares.rst``, read in place):

.. code-block:: text

   wsf_tile: 16 clusters, 288 cells, 31.7 um2 (0.78% of cell area), every point within 22.5 um of
     a cluster's farthest cell (limit 24), clusters up to 0.7 um from their sites
   wsf_tile T1 wsf_take_steal_arbiter: 4 copies from clusters 8 9 10 11 (in reach 4 5 7 8 9 10 11),
     farthest cell 12.6 um, 4 levels, about 105 ps
   wsf_tile T2 wsf_push_port: 4 copies from clusters 6 8 9 11 (in reach 2 4 6 7 8 9 11),
     farthest cell 16.6 um, 3 levels, about 93 ps
   wsf_tile T4 wsf_steal_engine: 4 copies from clusters 9 13 (in reach 9 12 13), farthest cell
     21.5 um, 3 levels, about 103 ps
   wsf_tile T5 wsf_tile_config: 1 copies from clusters 14 (in reach 14), farthest cell 15.7 um,
     4 levels, about 111 ps
   wsf_tile T6 wsf_ring_port: 1 copies from clusters 14 (in reach 14 15), farthest cell 13.4 um,
     2 levels, about 67 ps
   wsf_tile T7 wsf_deque: 4 copies from clusters 8 9 10 11 (in reach 4 5 6 8 9 10 11 13),
     farthest cell 13.7 um, 4 levels, about 107 ps
   wsf_tile whole list in one change: 5 of 6 made (T1 T2 T4 T5 T6)
   PASS spares: wsf_tile

   FAIL spares: spare_inv_1/A is on spare_tielo_1_net, not its tie
   ...
   FAIL spares: F4 wsf_ingress_distributor: 8 copies cannot be made within 24.0 um; they need
     8 NOR2, 8 INV, 8 BUFX2, the clusters in reach (10 38) hold 2 NOR2, 2 INV, 2 BUFX2, and 2 of
     them can make a whole copy
   FAIL spares: F5 wsf_config_decoder: 1 copies cannot be made within 24.0 um; ...
   FAIL spares: F6 wsf_idle_detector: 1 copies cannot be made within 24.0 um; ...
   FAIL spares: 1188 problems

The fabric fails twice over. Its clusters are the 13-cell ones, so against the 18-cell plan
nearly every cell sits under another cluster's name (1,185 problems of naming and placement). The
mapping does not depend on the plan's names, since it finds each cluster from its tie net, and it
fails F4, F5 and F6. Run with the 13-cell list in ``FABRIC_SPARE_CELLS``, the fabric has only the
mapping's three problems left, every point within 22.7 um and every cluster centre within 0.9 um
of its site. F4 is the finding that the distributor needs clusters of its own at its credit
logic. F5 and F6 fail because a 13-cell cluster holds one INV and two NAND2.

The same check on the routed tile of ``runs/wsf_tile/16-spares.rst`` with its 13-cell list fails
T2, T4, T5 and T7 (4 problems), which is why the cluster grew:

.. code-block:: text

   FAIL spares: T4 wsf_steal_engine: 4 copies cannot be made within 24.0 um; they need 4 AOI21,
     4 INV, 4 BUFX2, the clusters in reach (9 12 13) hold 3 AOI21, 3 INV, 3 BUFX2, and 3 of them
     can make a whole copy
   FAIL spares: T5 wsf_tile_config: 1 copies cannot be made within 24.0 um; they need 1 SDFH,
     1 AO22, 2 INV, 1 NAND2, 1 BUFX2, the clusters in reach (14) hold 1 SDFH, 1 AO22, 1 INV,
     2 NAND2, 1 BUFX2, and 0 of them can make a whole copy

On the release 1.0.1 tile, which has no spares, it fails with 19 problems, among them ``no spare
cluster to map the changes onto``.

Slack of the changes
--------------------

``flow/common/change_slack.tcl`` reads a routed database with its parasitics at SS in mode
``func`` and gives, for each listed change, the worst setup slack at the pins of its anchor cells
and the change's delay at full reach (20 ps a gate level and 2 x 24 ps of detour). It was run on
release 1.0.1's routed databases, the tile with its flow extraction and the fabric with the
sign-off's:

.. code-block:: text

   TILE_ROOT=$PWD FLOW_HOME=$FLOW_HOME CHECK_LEVEL=tile SPARE_REACH=24 \
     SLACK_ODB=.../wsf_tile/final/6_final.odb SLACK_SPEF=.../wsf_tile/final/6_final.spef \
     openroad -no_init -exit flow/common/change_slack.tcl
   TILE_ROOT=$PWD FLOW_HOME=$FLOW_HOME CHECK_LEVEL=fabric SPARE_REACH=24 \
     SLACK_ODB=.../signoff/wsf_fabric/layout/final.odb SLACK_SPEF=.../signoff/wsf_fabric/parasitics/SS.spef \
     SLACK_TILE_LEF=.../wsf_tile/views/wsf_tile.lef SLACK_TILE_LIB=.../wsf_tile/views/wsf_tile_ss.lib \
     openroad -no_init -exit flow/common/change_slack.tcl

   id   unit                     copies   slack ps  change ps  margin ps
   T1   wsf_take_steal_arbiter        4       27.0        128     -101.0
   T2   wsf_push_port                 4      182.2        108       74.2
   T4   wsf_steal_engine              4       27.0        108      -81.0
   T5   wsf_tile_config               1      227.8        128       99.8
   T6   wsf_ring_port                 1       87.0         88       -1.0
   T7   wsf_deque                     4      283.7        128      155.7
   wsf_tile: 3 of 6 listed changes have less setup slack than their gates and a detour at 24 um
   F1   wsf_ring_stop                 8      106.3        108       -1.7
   F2   wsf_ring_stop                 8      208.9        128       80.9
   F3   wsf_ingress_distributor       1      438.4         88      350.4
   F4   wsf_ingress_distributor       8      284.7        108      176.7
   F5   wsf_config_decoder            1       39.1        168     -128.9
   F6   wsf_idle_detector             1      162.9        168       -5.1
   F7   wsf_ring_stop                 1      451.7        108      343.7
   wsf_fabric: 3 of 7 listed changes have less setup slack than their gates and a detour at 24 um

The first fabric run read the sign-off's parasitics with ``/`` as the divider, warned about more
than 1,000 pins (``STA-1648 ... not found``) and gave every change 87 to 292 ps too much slack. The script now takes the divider from the file's header, as the sign-off
does, and reports no such warning.

At the farthest cell that the check used rather than at full reach, T6 keeps 20 ps and F1 10 ps
(the specification's table in section Spare cells). T1 and T4 lie on the tile's worst path (27 ps here, +11.6 ps
at sign-off), and F5's figure is its decoder's worst pin. The slack was read without spares, which
cost the tile's worst path 8.6 ps at sign-off (``16-spares.rst``).

Checks seen to fail
-------------------

``make check-spares SPARE_CHANGES=tests/cases/spare_changes_planted.txt`` maps a planted list in
which every copy needs two spare flops, at both levels. No cluster holds two, so both fail:

.. code-block:: text

   FAIL spares: P1 planted: 4 copies cannot be made within 24.0 um; they need 8 SDFH, 4 NAND2,
     4 BUFX2, the clusters in reach (4 5 6 8 9 10 11 13) hold 8 SDFH, 24 NAND2, 8 BUFX2, and 0 of
     them can make a whole copy
   FAIL spares: 1 problems
   FAIL spares: P2 planted: 8 copies cannot be made within 24.0 um; they need 16 SDFH, ...

The tile's line is the planted case's only problem, since the tile passes with the real list. The
real list fails on the fabric (F4), on the 13-cell tile and on the release tile, as above.

What was not run
----------------

The fabric was not placed with the 18-cell clusters (no fabric stage was run), so its figures
come from the 13-cell placement, and its share of area for the new clusters is an estimate. The
tile was taken to placement only: no tree, route, sign-off or utilization check on a final
database. The slack was read on release 1.0.1's databases, which have no spares, and the
gate-level delay of 20 ps is the specification's estimate, not a timed ECO.
