Ring links as planned wires, and an ECO stage that adds cells
=============================================================

Record 11 left the fabric's ring links to ``repair_design``. Its worst flat path started at
``u_stop7``'s ``ring_valid``, where a ``BUFx2`` of the stop drove 18.2 fF of wire towards
``u_stop0`` with a 151 ps edge, and ended in ``u_tile7`` behind an ``INVx1`` that drove the tile's
``ring_out_taken`` pin with a 111 ps edge. The fabric's ECO stage could only swap threshold
voltages, since the one ECO route tried had stopped on a pin without access point. This record
holds the planned links, the ECO stage that adds cells and routes them, and the run of both on the
tile of record 10 (the flow of commit 19b5669).

Ring links
----------

The links are found by their connections alone, so a bus that a later stop adds is planned like
the others whatever its name. Three kinds are built, in ``ring_pins.tcl`` before global placement
and ``ring_links.tcl`` after it.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - net
     - found as
     - what the flow builds
   * - stop to tile input (``ring_in``, ``ring_out_taken``)
     - driver in a ``u_stop*`` cell, load a tile input pin
     - a buffer beside the pin that drives the pin alone; tie cells are left out
   * - tile output to stop (``ring_out``)
     - driver a tile output with a timing arc, loads in a stop
     - a buffer beside the pin that drives the fabric's wire and the stop's gates
   * - stop to stop (``ring_flit``)
     - driver in stop k, functional loads in stop j
     - a launch buffer beside the driver and a repeater every 70 um at most along the route
       through the channel between the tile rows

The launch buffer takes its input ahead of the plain buffers that synthesis put behind the stop's
register: on the way from ``ring_valid`` to the next stop that buffer cost 34 ps at global route.
Scan pins are not loads of a link, so the chains keep their own wiring. Each buffer then grows
until the slowest edge on its net is under 40 ps at SS, and a size that takes less than a tenth off
that edge is given back, since the wire then sets the edge. In ASAP7 ``BUFx4`` and ``BUFx8`` are
weaker than ``BUFx4f`` and ``BUFx6f``, so the sizes are ``BUFx4f``, ``BUFx6f``, ``BUFx12f`` and
``BUFx16f``.

.. code-block:: text

   ring links: 648 tile inputs and 600 tile outputs buffered at their pins
   ring links: 640 links between stops, 1456 launch buffers and repeaters (0>1 80, 1>2 80, ... 7>0 80)
   ring links: 2704 buffers, 961 BUFx12f, 1360 BUFx4f, 359 BUFx6f, 24 BUFx16f

Two placement faults came up on the way. Buffers beside the pins but outside their stop's region
were kept out of that region by detailed placement, which put them 10 to 24 um from their pins.
They now join the stop's group, and the pin buffers exist before global placement, which keeps room
for them. A group member planned beyond the end of its region could not be legalized:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance ring_tile_out_240.

Tile 3's ``ring_out`` pins reach 7 um below the region of stop 4 in the east strip, so a buffer
joins the group only where its spot lies inside the region. The pin buffers now sit 1.5 to 8.3 um
from their pins after legalization (median 2.1 um), where the rows start 1 um from the tile.

The tree came out different on the new placement. It hung one status register
(``monitor_code[62]``) on a branch buffer 85 um away, with a 105 ps clock edge at SS and an arrival
41 ps before the mean of the port registers. ``cts.tcl`` now moves a register that lies more than
the buffer distance from its branch buffer to the nearest leaf:

.. code-block:: text

   clock: monitor_code\[62\]$_DFF_P_ moved from clkbuf_5_10__f_clk_top_net to clkbuf_leaf_142_clk_top_net, 1.9 um off

The tap delay that clocks the top's flops a tile insertion behind the tile pins was built of
``BUFx4`` stages, about 32 ps each, and the rule that keeps or drops the last one left the top's
flops 15 ps early in record 11 and 15 ps late in the first route of this record, where every path
from a stop into a tile lost those 30 ps (global route read 21.8 ps at SS after repair, on
``u_tile2/ring_out_taken``; that route was stopped). Each stage now takes the buffer that leaves the
smallest miss:

.. code-block:: text

   clock: tap stage 0, BUFx4, deficit 53.5 ps before and 18.0 ps after
   clock: tap stage 1, BUFx6f, deficit 18.0 ps before and -1.0 ps after

Setup and edges on ring paths through the tile views, at SS, against the run of record 11
(``ring links`` lines of each stage's log; the edge into a stop's gates is the slowest at the far
end of a link):

.. code-block:: text

                                      placed          after the tree     global route        routed
                                   rec 11   now      rec 11   now       rec 11   now       rec 11   now
   ring_out_taken, slack (ps)       103.6  100.4       57.5   37.5          -   31.3        50.3   32.2
   ring_out_taken, edge (ps)        130.1   31.6      130.1   31.9          -   31.9        92-130 32.2
   ring_in, edge (ps)               272.8   42.2      272.8   42.2          -   43.4       229     44.0
   stop to stop, edge (ps)          149.7   58.0      149.7   58.0          -   78.1        143     76.9

The ``ring_out`` pins keep edges up to 158 ps at their buffers: that is the tile's own driver into
the pin capacitance that its view gives (up to 19 fF, the tile's wire to its edge), which the
fabric cannot change.

Views against flat timing
-------------------------

We compared the two on every tile pin of the ring: slack at the fabric-side pin of each net
(the driver of a tile input, the loads of a tile output) in an sta session on the tile views and in
one on both levels' netlists and parasitics, ``func`` at SS. Views less flat, in ps:

.. code-block:: text

   pins                       record 11 (run of 86a89cd)         this run
   ring_out_taken      8      +26.2 to +27.3  (edge 82-130 ps)   +25.4 to +26.0  (edge 23-32 ps)
   ring_in           576      -19.6 to +16.4, mean  +5.3         -19.6 to +15.0, mean  +8.3
   ring_out          600      -47.0 to +21.4, mean -17.9         -67.3 to +30.8, mean -24.6

The sharp edges took about 1 ps off the difference on ``ring_out_taken``, and what is left is the
same on all eight tiles whatever the edge, so it does not come from the links. It is the tile's
own on-chip variation. The tile alone, from ``ring_out_taken`` into its ring port, with the flow's
5% derates and without them:

.. code-block:: text

   derated ring_out_taken rise: slack 110.5 ep u_ring_port/out_payload[26]$_SDFFCE_PN0P_/D
   nominal ring_out_taken rise: slack 148.1 ep u_ring_port/out_payload[26]$_SDFFCE_PN0P_/D

Of those 37.6 ps, about 10 come from the input budget's reference register and about 28 from 5%
of the path inside the tile (385 ps of data and 185 ps of clock). The view's setup arc at the
ideal edge, 192.9 ps, is the nominal figure: ``write_timing_model`` writes the check arcs without
the derates, and at the top the derates of the fabric's SDC reach the tile's clock-to-output arcs
but not its check arcs. So every path into a tile reads about 5% of its length inside the tile
better on the views than flat, 26 ps on ``ring_out_taken``. The tile's views now carry each
input's growth under the derates in its setup and hold arcs (commit 21835c4), and the fabric keeps
its 30 ps setup margin for repair. The outputs lean the other way: the views read most ``ring_out`` paths
worse than flat, by up to 67 ps, which is the safe side; we did not trace that further.

ECO stage with added cells
--------------------------

``eco.tcl`` still chooses the Vt swaps on the routed database, and ``eco_apply.tcl`` now makes
them, adds hold buffers and routes their nets, in one session:

1. The swaps are made by ``swapMaster`` before the global router is loaded, since its callbacks
   drop the wires of every net on a swapped cell.
2. ``repair_timing -hold -hold_margin 15`` on both corners, each read from its own SPEF, adds
   buffers where hold at FF is tightest.
3. The new cells are legalized with every other cell locked, and the wires of every net on a new
   cell are destroyed.
4. ``global_route -end_incremental`` gives those nets their guides, and ``detailed_route`` runs
   with the M3 strips of the route stage.
5. If the router stops on pins without access point (DRT-1231 or DRT-0073), the wires of the nets
   on those pins are destroyed too and the route runs again, up to four times. Any other stop, or
   a fifth, is an error.
6. Every net with a driver and a load must have its wire, and the router's markers are counted.

On this run's routed database and on record 11's (the database where the ECO route had stopped on
a pin without access point), at six threads:

.. code-block:: text

                                        this run          record 11's database
   Vt swaps                                   29                    27
   hold at FF after the swaps (ps)          13.5                   7.1
   hold buffers, nets routed again          2, 4                 7, 14
   hold at FF after the buffers (ps)        15.8                  17.4
   setup at SS (ps)                         23.2                   8.0   (unchanged by the buffers)
   route, violations by iteration     16 23 16 1 0          36 14 13 0
   route time                           17.9 min              17.9 min
   router markers                              0                     0

Neither route stopped on a pin without access point, so the retry was not exercised in a route;
the patterns that read the pins from the router's lines were checked against the lines of record
11 and of the router's own reports. Most of the time goes to the first iteration, which sweeps the
whole die (8.7 min) although four nets changed.

Run
---

The whole fabric flow ran on the tile of record 10 with the views of that record (without the
derates of the later views), at six threads, from placement to GDS, and then the sign-off and
flat timing:

.. list-table::
   :header-rows: 1

   * - item
     - record 11 (86a89cd)
     - this run
   * - setup at SS, sign-off
     - +8.0 ps
     - +23.3 ps
   * - hold at FF, sign-off
     - +7.1 ps
     - +15.7 ps
   * - flat timing, ``func`` SS setup / FF hold
     - +8.0 / +7.1 ps
     - +10.0 / +11.0 ps
   * - port-register skew
     - 27.2 ps
     - 13.7 ps
   * - clock slew
     - 28.3 ps
     - 29.0 ps
   * - placed cells
     - 19,328
     - 20,410
   * - detailed route, violations by iteration
     - 13 iterations
     - 15,065, 2,948, 2,173, 112, 4, 0
   * - router and DRC markers
     - 0
     - 0
   * - IR drop from the bumps, power
     - 1.02%, 84.2 mW
     - 1.22%, 85.8 mW

The sign-off run passed 27 checks, with the steal rate goal open as in record 11 and ``record``
failing only on figures that moved with the links (cell and wire area). Flat timing's worst setup
path runs from ``u_stop3``'s ``ring_valid`` into ``u_tile3``'s ``out_payload[26]``, 13 ps under
what the views read, which is the missing derate of the views' check arcs found above. The
pictures are this run's placement and routed layout:

.. image:: 12-placed.png
   :width: 600

.. image:: 12-routed.png
   :width: 600
