Ring links as planned wires, and an ECO stage that adds cells
=============================================================

Record 11 left the fabric's ring links to ``repair_design``. Its worst flat path started at
``u_stop7``'s ``ring_valid``, where a ``BUFx2`` of the stop drove 18.2 fF of wire towards
``u_stop0`` with a 151 ps edge, and ended in ``u_tile7`` behind an ``INVx1`` that drove the tile's
``ring_out_taken`` pin with a 111 ps edge. The fabric's ECO stage could only swap threshold
voltages, since the one ECO route tried had stopped on a pin without access point. This record
holds the planned links, the ECO stage that adds cells and routes them, and the run of both on the
tile of record 10 (the flow of commit 19b5669 with the later changes to ``eco.tcl`` and
``eco_apply.tcl`` described below).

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
(``ring links`` lines of each stage's log, and the same report on record 11's databases, whose
global route was not kept; routed is after the ECO's Vt swaps):

.. code-block:: text

                                      placed          after the tree     global route        routed
                                   rec 11   now      rec 11   now       rec 11   now       rec 11   now
   ring_out_taken, slack (ps)       103.6  100.4       57.5   37.5          -   31.3        50.3   38.2
   ring_out_taken, edge (ps)        130.1   31.6      130.1   31.9          -   31.9       130.2   32.2
   ring_in, edge (ps)               272.8   42.2      272.8   42.2          -   43.4       278.7   44.0
   stop to stop, edge (ps)          149.7   58.0      149.7   58.0          -   78.1       188.9   76.9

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
input's growth under the derates in their setup and hold arcs (commit 21835c4, after this run), and
the fabric keeps its 30 ps setup margin for repair. The outputs lean the other way: the views read most
``ring_out`` paths worse than flat, by up to 67 ps, which is the safe side; we did not trace that
further.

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

The tile clock balance in ``eco.tcl`` put the whole branch from junction 2 to the tile pins at LVT
and then stepped single buffers. On this run's routing the tile pins came out 11 ps late at SS,
the LVT branch took them 23 ps early, and no single step came back (cost 13.7 ps, against 7.8 ps
for the branch as routed). The steps now start from whichever of the two costs less:

.. code-block:: text

   routed ss: tile clk pins 368.0 ps + insertion 204.8 ps = 572.8 ps, top flops 562.2 ps (-10.7)
   clock: branch as routed, cost 7.8 ps (spread plus half the distance from 357.4 ps)

With the branch as routed, hold at FF was 10.1 ps into the tiles' core ports, and the ECO added
272 buffers. The same scripts ran on record 11's routed database as well (that run still started
the balance from LVT). At six threads:

.. code-block:: text

                                         this run          record 11's database
   Vt swaps                                     7                   27
   hold at FF before the buffers (ps)        10.1                  7.1
   hold buffers, nets routed again       272, 544                7, 14
   hold at FF after the buffers (ps)         15.0                 17.4
   setup at SS (ps)                          23.2                  8.0   (unchanged by the buffers)
   route, violations by iteration     38 16 21 0            36 14 13 0
   route time                            17.5 min             17.9 min
   router markers                               0                    0

Neither route stopped on a pin without access point, so the retry was not exercised in a route;
the patterns that read the pins from the router's lines were checked against record 11's
DRT-0073 lines and the router's DRT-1231 line. Most of the time goes to the first two iterations,
which sweep the whole die (8.4 and 8.2 min) however few nets changed. With the branch at LVT the
same run had needed 2 buffers, whose route took as long.

Run
---

The fabric flow ran stage by stage (``make fabric-place`` to ``make fabric-final``) at six threads
on the tile of record 10, whose views are those written by the flow of commit 86a89cd. Then came
the sign-off runs of both levels (``--out build/signoff/tile`` and ``--out build/signoff/fab``)
and ``make check-flat-timing`` and ``make check-clock-spread`` on them. Global route had no
overflow (287,456 um against 280,049), and after its repair round read +30.2 ps setup at SS and
+20.0 ps hold at FF. The detailed route took 38 minutes to no marker, in five iterations against
record 11's thirteen:

.. code-block:: text

   iteration      0th    1st    2nd   3rd   4th   5th
   this run     15065   2948   2173   112     4     0

.. image:: 12-placed.png
   :width: 600

The ring buffers are drawn in crimson: beside the tile pins in the stops' channels and strips, and
the repeaters in groups along the channel between the rows.

.. image:: 12-routed.png
   :width: 600

The ECO stage ran three times on this routing. The first two, with the balance started from LVT,
wrote the same ECO database byte for byte; the third, with the balance as above, is the one
signed off. Sign-off of the fabric:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks, drc, lvs, ir, levels, macros, power, gatesim, equiv, crossings, bench, mutants, ...
   OPEN  goals        3 of 4 items passed      fail bench_steal_rate: 0.875 (at least 1)
   FAIL  record       21 of 23 items passed
         fail cell_area_um2: 2754.7, recorded as 2425.7 (within 48.5)
         fail wire_length_um: 2.5754e+05, recorded as 2.5058e+05 (within 5.01e+03)
   SIGNOFF FAIL wsf_fabric (not signed off): 27 passed; failed: record; open: goals

The ``record`` items compare with ``runs/signoff.csv``, which holds the figures of record 11: the
ring buffers and the hold buffers, with less repair around them, add 329 um2 of cells (14%) and
2.8% of wire, so the figures need recording again with the commit that takes this flow. The tile's
sign-off run read SIGNOFF PASS. Flat timing passes in all four sessions, and the tile pins' clock
spread is 2.5 ps at SS and at FF:

.. code-block:: text

   func SS setup: worst 13.3 ps, 0 violating endpoints
   func SS setup crossing a tile boundary: worst 13.3 ps
         13.3 ps  u_stop7/ring_valid$_SDFF_PP0_/QN -> u_tile7/u_ring_port/out_payload[19]$_SDFFCE_PN0P_/D
   func FF hold: worst 12.8 ps, 0 violating endpoints
         12.8 ps  core_push_data[383] -> u_tile1/lane[1].u_push_port/port_data[63]$_DFFE_PP_/D
   PASS flat-timing func SS
   PASS flat-timing func FF
   PASS flat-timing shift SS
   PASS flat-timing shift FF

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - record 11 (run of 86a89cd)
     - this run
   * - setup, ``func`` SS / TT / FF (ps)
     - +8.0 at SS
     - +23.3 / +204.4 / +283.9
   * - hold, ``func`` SS / TT / FF (ps)
     - +7.1 at FF
     - +52.5 / +27.1 / +13.1
   * - flat timing, setup at SS and hold at FF (ps)
     - +8.0 and +7.1
     - +13.3 and +12.8
   * - flat setup of the worst ring path into a tile (ps)
     - +23.7
     - +13.3
   * - ``ring_out_taken``, views less flat (ps)
     - +26.2 to +27.3
     - +24.6 to +25.5
   * - slowest edge into a tile's ring input, routed (ps)
     - 279 (``ring_in``), 130 (``ring_out_taken``)
     - 44 and 32
   * - router markers
     - 0 after 13 iterations
     - 0 after 5, and 0 after the ECO route
   * - placed cells, cell area
     - 19,328, 2,425.7 um2
     - 20,680, 2,754.7 um2
   * - port skew, clock slew
     - 27.2 ps, 28.3 ps
     - 13.7 ps, 29.0 ps
   * - IR drop, power under the virus
     - 1.02%, 84.2 mW
     - 1.22%, 85.8 mW

Setup at SS is held by the distributor's paths again (23.3 ps on the views), where the ECO's Vt
swaps stopped short of their 30 ps margin. The flat figure at SS is set by the ring path from
``u_stop7`` into ``u_tile7``, 25 ps under its views' figure for the reason above, and 10 ps under
record 11's flat figure for the same path. Stage by stage, flat, against record 11:

.. code-block:: text

   part of the path                                   record 11   this run
   u_stop7 clock against u_tile7's clock pin (ps)        246.3      260.4
   ring_valid clock to u_stop0/_1120_/D (ps)             289.5      278.1
   u_stop0's logic to its last INVx1 (ps)                307.0      292.7
   INVx1 output to the tile's input buffer output (ps)    57.0       85.2

The link is 38 ps faster from the register's inverter to ``u_stop0``, though the register and its
inverter, which now drive the launch buffer too, take 27 ps more; ``u_stop0``'s logic is 14 ps
faster. The buffer at ``ring_out_taken`` costs 28 ps: in flat the slow edge of
record 11's ``INVx1`` cost the tile's input buffer only 15 ps, and the added stage takes 45. The
launching register is also clocked 14 ps later against the tile than in record 11, which is the
top's tree, not the links. Sizing the stop's own driver of a tile input, where that is a single
gate near the pin, would give the sharp edge without the stage, and sizing the register's inverter
would take back what the launch buffer costs it; neither was tried.

Not done or not checked
-----------------------

- The retry on pins without access point did not run in a route (see above).
- The buffer at ``ring_out_taken`` costs the worst ring path 28 ps in flat timing, and the launch
  buffer 27 ps at the register; sizing the stop's own drivers instead was not tried.
- The views of this run left out the tile's derates on their check arcs. The views now carry them
  (commit 21835c4), and what is left of the difference was not measured on this layout; on
  ``ring_in`` it spread over 40 ps, on paths with over 500 ps of slack.
- The second eject register of the ring change was not in this run's RTL. Its bus ran through the
  flow in record 13 and was buffered like ``ring_in``.
- The figures are not recorded into ``runs/signoff.csv``, and the project's other checks (scan,
  SLVT, channels, utilization, four-state runs, IR per placement) were not run on this layout.
