Spare cells on a grid over the tile
===================================

The tile now carries 16 clusters of spare cells, one in the centre of each square of a 4 x 4 grid
over its core (20.39 um squares), as the specification's section Spare cells lays them out. Each
cluster is a tie-low cell and twelve LVT spares (INVx1, two NAND2x1, NOR2x1, AOI21x1, OAI21x1,
two XOR2x1, AO22x1, BUFx2, BUFx4, SDFHx1): 208 cells and 25.7 um\ :sup:`2`, 0.66% of the scan cell
area at floorplan. The placement stage adds them after global placement, before the scan chains
are stitched, so each spare flop joins the chain of its stripe.

Both runs went from synthesis to the final stage with ``make tile-all TILE_THREADS=4``. The
release run used eight threads.

First run: spares without supplies
----------------------------------

The first run (commit fd52afe) routed clean and closed timing in the flow, but sign-off
(``signoff run signoff/wsf_tile.toml --only timing,layout -j 2``) failed two checks:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 31 s
           fail pins: 384 supply pins are on no net of their kind (global_connect ties cells that
           were added late): spare_tielo_0/VDD, spare_tielo_0/VSS, spare_inv_0/VDD, ...
   ERROR ir           0 of 1 items passed, 776 s
           error run: the current of spare_tielo_0, spare_inv_0, spare_nand2_0 and 189 more cannot
           be counted, since their supply pins are on no supply net
   SIGNOFF FAIL wsf_tile (not signed off): 12 passed; failed: grid, ir; ...

The spares come after the power grid stage's ``global_connect``, and the final stage's own
``global_connect`` connects no pin of a dont_touch cell, so the 192 spare gates and ties had no
VDD or VSS. The 16 spare flops, which are not dont_touch, were connected. Each spare's supply pins
are now connected when it is created (commit 0e3d27f), and the spare check fails a spare whose
supply pin is on no supply net; on the first run's final database it reported all 384 pins.
Slack, routing, electrical and the other timing checks passed on the first run (+3.0 ps setup at
SS, +14.7 ps hold at FF).

Second run
----------

The second run (commit 0e3d27f) repeated the first to the tenth of a picosecond up to global
route, and its detailed route took the same eight iterations with slightly different counts. Its
flow figures against the release run's (ef632ad, the same stages at eight threads):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - 
     - release 1.0 (ef632ad)
     - spares (0e3d27f)
   * - utilization at floorplan (taps included)
     - 59.75% (60.2%)
     - 60.14% with the planned spares (60.6%)
   * - placement: setup at SS / hold, cells, cell area
     - +24.9 / +15.8 ps, 26,727, 4,011.1 um\ :sup:`2`
     - +24.9 / +15.8 ps, 26,920, 4,036.3 um\ :sup:`2`
   * - scan chains
     - 1,262, 1,262, 1,262, 1,263
     - 1,266, 1,266, 1,266, 1,267
   * - tree: latency at SS over the registers, port registers around the mean
     - 189.5 to 248.4 ps, within 10.2 ps
     - 220.1 to 248.4 ps, within 13.8 ps
   * - tree stage after repair: setup at SS / hold at SS / hold at FF
     - +14.3 / +35.3 / +18.0 ps
     - +20.5 / +36.8 / +18.0 ps
   * - global route before repair: setup at SS (TNS)
     - -23.4 ps (-537.8 ps)
     - -14.0 ps (-120.0 ps)
   * - global route after repair: setup at SS / hold at FF
     - +27.6 / +18.0 ps, no congested edge
     - +10.0 / +18.0 ps, no congested edge
   * - cells and cell area at global route (utilization with taps)
     - 29,374, 4,248.6 um\ :sup:`2` (65.3%)
     - 29,637, 4,279.0 um\ :sup:`2` (65.8%)
   * - detailed route, violations by iteration
     - 10,606, 2,015, 1,655, 105, 31, 4, 4, 0
     - 10,376, 1,978, 1,633, 67, 9, 8, 8, 0
   * - before the ECO, extracted: setup at SS (TNS) / hold at FF
     - +14.5 ps (0) / +12.7 ps
     - -14.6 ps (-34.7 ps) / +11.0 ps
   * - ECO: cells added, nets routed again; violations by iteration
     - 12, 23; 10,623, 2,099, 1,656, 97, 16, 7, 7, 0
     - 6, 18; 10,124, 2,029, 1,725, 114, 26, 3, 3, 0
   * - final (flow): setup / hold at SS
     - +11.6 / +26.3 ps
     - +3.0 / +38.3 ps
   * - final (flow): setup / hold at FF
     - +251.6 / +12.0 ps
     - +249.1 / +11.4 ps
   * - final: cells, cell area, SLVT share
     - 29,386, 4,249.5 um\ :sup:`2`, 0.10%
     - 29,643, 4,279.4 um\ :sup:`2`, 0.08%
   * - final: latency at SS over the registers, port registers around the mean
     - 172.4 to 236.1 ps, within 13.8 ps
     - 205.2 to 236.8 ps, within 15.5 ps
   * - final: utilization without taps and fill (utilization check)
     - 64.87%
     - 65.34%, spares 0.59% of cell area
   * - detailed route time, peak memory
     - 1,384 s at 8 threads, 11.6 GB
     - 3,094 s at 4 threads, 10.6 GB
   * - ECO time, peak memory
     - 1,387 s at 8 threads, 14.0 GB
     - 2,876 s at 4 threads, 11.0 GB

Sign-off of the second run, ``signoff run signoff/wsf_tile.toml --only timing,layout -j 2 --out
build/signoff/tile_spares``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 27 s
   PASS  routing      6 of 6 items passed, 294 s
   PASS  slack        30 of 30 items passed, 617 s
   PASS  ir           2 of 2 items passed, 668 s
   PASS  clocks       10 of 10 items passed, 1096 s
   figures: die_area_um2=7005.7 core_area_um2=6648.8 cell_area_um2=4280.1 wire_length_um=1.806e+05
   power_mw=9.4986 period_ns=1.1198 setup_slack_ns=0.003028 hold_slack_ns=0.01468 ...
   SIGNOFF PARTIAL wsf_tile (not signed off): 14 passed; not applicable: antenna; not run: ...

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - sign-off
     - release 1.0 (``runs/signoff.csv``)
     - spares
   * - setup, worst (SS)
     - +11.6 ps
     - +3.0 ps
   * - setup at TT / FF (func)
     - 
     - +178.8 / +242.4 ps
   * - hold, worst (FF)
     - +14.5 ps
     - +14.7 ps
   * - hold at SS / TT (func)
     - 
     - +43.9 / +25.8 ps
   * - worst slew
     - 256.4 ps (SS)
     - 255.4 ps (SS), 320 ps limit
   * - cell area, die area
     - 4,249.5 um\ :sup:`2`, 7,005.7 um\ :sup:`2`
     - 4,280.1 um\ :sup:`2`, 7,005.7 um\ :sup:`2` (goal at most 7,006)
   * - wire length, router markers
     - 180,260 um, 0
     - 180,596 um, 0
   * - static IR drop, VDD / VSS
     - 0.264% / 0.210%
     - 0.231% / 0.194% (0.6% limit)
   * - power under the virus, TT
     - 9.455 mW
     - 9.499 mW
   * - port register skew, clock skew
     - 
     - 15.5 ps, 31.6 ps

The die is the release's, so the spares fit inside the fixed outline. Setup at SS lost 8.6 ps at
sign-off. The worst path is the release's, from a deque's ``empty`` register through the steal
engine's deque choice and the arbiters to ``u_ring_port/out_payload``, and it runs through no
spare: its cells lie between y = 14 and 81 um across three deque columns, and the path before the
ECO shows the same gates as the release's with longer nets (a BUFx2 of the steal engine drives
25 fF there). The spares took about 26 um\ :sup:`2` of the columns and moved the legalized cells
around them, and the setup repair at global route stopped at its 10 ps margin (+10.0 ps) where
the release's had reached +27.6 ps, so the route started with less in hand. Spares in the way of
that path were not found; the loss is the placement's spread on one path with little margin.

The tree changed more than the timing. With 16 more sinks spread over the core, the tree builder's
clusters shifted and the earliest registers are now clocked 33 ps later at SS (205.2 against
172.4 ps), while the latest stayed where they were. The tile's own skew fell, but the tile's view
now gives its clock pin a minimum clock tree path of 160.97 ps at SS against 130.52, and the
fabric reads the ring path into a tile about 28 ps worse at placement for it
(``runs/wsf_fabric/19-spares.rst``).

The project's checks on this tile:

.. code-block:: text

   floorplan 60.14% in the fixed outline with 25.7 um2 of planned spares, 0.64% of cell area
             (sized at 58%, placement density 70%)  from build/wsf_tile/scan/3_scan.odb
   final     65.34%, spares 25.7 um2, 0.59% of cell area  from build/wsf_tile/final/6_final.odb
   PASS utilization
   wsf_tile: 16 clusters, 208 cells, 25.7 um2 (0.60% of cell area), every point within 20.3 um of
             a cluster (limit 22), cells up to 2.3 um from their sites  from .../6_final.odb
   PASS spares: wsf_tile
   flops: 5065, 0 on no chain, 16 spares
   PASS scan: 4 chains of wsf_tile
   wsf_tile        RVT  14748  LVT  14888  SLVT     24  SLVT share  0.08% (limit 25%)  ok
   PASS slvt

The floorplan check of the landing checks (``make tile-check``) passes on the placed tile:

.. code-block:: text

   utilization at floorplan 60.6% in the fixed outline with 25.7 um2 of spares (sized at 58%,
   placement density 70%)
   spares: 16 clusters, 208 cells, 25.7 um2 (0.64% of cell area), every point within 20.3 um,
   cells up to 2.3 um from their sites
   scan chains: 1266 1266 1266 1267, 0 flops on no chain, 16 spare flops
   CHECK PASS

``signoff run signoff/wsf_tile.toml --early build/wsf_tile/place/5_place.odb`` passes (lock,
placement, exceptions, constrained, sdc).

The routed tile, spares in magenta (drawn 1.5 um larger than they are, with the fabric's picture
scripts: ``PICTURE_ODB=build/wsf_tile/final/6_final.odb openroad flow/fabric/picture.tcl``, then
``flow/fabric/picture.py``):

.. image:: 16-spares-final.png
   :width: 700

Checks seen to fail
-------------------

Each check that this change wrote or extended was run once on a bad input:

- the spare check on the release's final tile (no spares): 17 problems, every site without its
  tie cell and no cluster to measure the reach from;
- the spare check on the first run's final tile: 384 problems, every supply pin of the spare gates
  and ties on no supply net;
- the spare check on a copy of the placed fabric with planted faults (``spare_nand2_10/A`` moved
  from its tie to a functional net, ``spare_inv_3/Y`` joined to a new net, both with dont_touch
  cleared, and cluster 20 moved 10 um east and left PLACED): 31 problems, among them
  ``spare_nand2_10/A is on net5165, not its tie``, ``spare_inv_3/Y drives planted_net``,
  ``spare_xor2_40 lies 11.1 um from its site`` and the reach over 22 um;
- the scan trace on a copy of the placed tile with one extra SDFHx1 on no chain:
  ``FAIL scan: 1 scan flops on no chain, first planted_flop``;
- the utilization check on the release's final tile: ``FAIL utilization: no spare cells in
  build/checks_bad/release_final.odb`` (its final figure there, 64.88%, is the release's).

What was not run
----------------

NOTRUN
