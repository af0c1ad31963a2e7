Tile ECO rehearsal: STEAL_ENABLE in metal on the spare cells
=============================================================

The rehearsal takes one small change of the specification through the metal-only ECO stage (the
specification's section Metal-only ECOs) on a routed tile that carries spare cells, and signs it
off on its own configuration, ``signoff/wsf_tile_steal_enable.toml``. It is ``make
eco-rehearsal-tile ECO_BASE=FOLDER``, where FOLDER holds the routed tile's ``6_final`` database,
stream, DEF and parasitics. The released design does not contain it.

.. image:: 17-eco-rehearsal.png

The picture shows the tile after the ECO: the spares taken into use (magenta, drawn larger), the
changed nets' wires (blue) and the six held nets routed again (orange), over the cells (grey) and
the free spares (lilac).

The change
----------

A tile gets a register ``STEAL_ENABLE`` at address 0x05, bit 0, reset 1. While it is 0 the steal
engine requests no steal, so every probe that the tile serves is answered with a refusal, and the
choice still moves the rotation. Software can so fence a tile's work off from stealing, for
instance while its cores run ordered work of every flow. ``eco/wsf_tile_steal_enable.patch``
changes ``wsf_tile_config`` (the register and its decode), the steal engine
(``steal_request = {4{serve & steal_enable}} & choice``), the tile's wiring, the interface
specification's register table and the ``config`` testbench case.

The change enters on the serve side of the request on purpose. A second tag of the descriptor
that the filter refuses (the flow ID's top bit, say) would enter the deque choice, where the
tile's critical path starts (``lane[1].u_deque/empty`` to ``u_ring_port/out_payload[17]``, +11.6
ps at SS in release 1.0), while ``serve`` reaches the request gates with about 57 ps to spare.

The base
--------

The base is the final stage of the release 1.1 candidate's tile (commit 395b1d1, built in its own
checkout at eight threads), copied with its stream, DEF and parasitics before the ECO started. It
carries 16 clusters of 17 spare cells and a tie cell (272 spares, 16 of them spare flops on the
scan chains). Its own sign-off gave SIGNOFF PASS: setup +10.4 ps at SS, hold +15.6 ps at FF,
180,630 um of wire, 9.504 mW on the workload, IR drop 0.224% on VDD. Release 1.1's tile, built
again in the release's clone, writes the same GDS, DEF, netlist and parasitics, dates aside, so
this is the released tile's layout.

Testbench and synthesis
-----------------------

The ``config`` case gains a window in which every tile has ``STEAL_ENABLE`` 0 and must deliver no
stolen descriptor, and one in which only tile 2 has it 0, so that only its upstream neighbour's
thief goes without. On release 1.0's RTL the case fails (``config: 71 steals with STEAL_ENABLE
0``). On the patched RTL every one of the twelve runs of ``make bench`` passes, with the ring
checks bound, and the figures are those of release 1.0: ``steal_latency`` 14, ``steal_rate`` and
``steal_rate_cold`` 1.000, ``push_rate`` and ``pop_rate`` 1.0000, ``stolen_rate`` 1.317.

The tile's own synthesis of the patched RTL gives 25,776 cells against the base's 25,759. ABC
rebuilt the steal engine (1,513 to 1,560 cells) for one more AND term, so the changed netlist's
gates are not the ones to place: the stage maps the change, not the netlist.

Mapping
-------

.. code-block:: text

   [INFO ECO-2] 5409 endpoints compared, 264 differ, 1 new registers, 16 registers gone
   [INFO ECO-2] 272 spare cells: AO22x1_ASAP7_75t_L 16, AOI21x1_ASAP7_75t_L 32, ...
   [INFO ECO-2] rectification point: net steal_request[0]
   ...
   [INFO ECO-2] net steal_request[0]: pin u_steal_engine/_1480_/A takes AND(a, ~y) of answer_valid
                and u_config/_003_, 0.25 new gates before mapping, slack after about 47.4 ps
   [INFO ECO-2] net steal_request[3]: pin u_steal_engine/_2785_/B takes AND(a, ~y) of
                u_steal_engine/_1241_ and u_config/_003_, 1.00 new gates before mapping, slack
                after about 232.7 ps
   [INFO ECO-2] patch mapped onto 17 spare gates: AO22x1_ASAP7_75t_L__A1_A2 5, AOI21x1_ASAP7_75t_L 2,
                INVx1_ASAP7_75t_L 3, NAND2x1_ASAP7_75t_L 4, NOR2x1_ASAP7_75t_L 3
   [INFO ECO-2] register u_config/steal_enable$_SDFFE_PP1P_ on spare flop spare_sdfh_9, 9.3 um from
                the patch
   [INFO ECO-2] patched base against the changed netlist: 5414 endpoints, 0 differ, 0 missing
   [INFO ECO-2] 55 connection changes, 37 nets to route again, 17 new nets

The 264 differing endpoints all lie behind the four ``steal_request`` nets, which are the
rectification points. The "registers gone" are the spare flops, which the changed netlist lacks.
Requests 0 to 2 share one AND2 (an AO22 with A1 and A2 on the tie) on the ``serve`` pin of their
drivers, and request 3 takes its own on the other input of its AND3, where the first attempt
below had put it on the shared gate and missed setup. The new register's next state is built from
the base's own decode signals, and the register takes the spare flop nearest the patch on the
tile's clock, which keeps its name ``spare_sdfh_9``. Four of the five AO22 stand 16 to 30 um from
the middle of their connections, since a cluster holds one AO22 and the change needs five.

Route
-----

The 37 changed nets were routed with every other net held, and each round was checked on the
15 um squares around them. Five rounds were needed:

.. list-table:: Route rounds on the release 1.1 candidate's tile (three threads)
   :header-rows: 1
   :widths: 12 18 20 50

   * - round
     - nets routed
     - markers between nets, not in the base
     - held nets routed again after it
   * - 1
     - 37
     - 16
     - ``lane[1].u_deque/_1092_``, ``net929``, ``u_steal_engine/_1245_``
   * - 2
     - 13
     - 7
     - ``u_steal_engine/_1205_``
   * - 3
     - 8
     - 3
     - ``lane[1].u_deque/_1925_``
   * - 4
     - 4
     - 2
     - ``lane[1].u_deque/_1587_``
   * - 5
     - 4
     - 0
     -

.. code-block:: text

   [INFO ECO-4] round 4: 96 markers on 13 squares around the routed nets, 2 between nets and not
                in the base
     Corner Spacing: lane[1].u_deque/_1587_, lane[1].u_deque/_1925_ at (33.7550, 13.8960) -
                     (33.7580, 13.9140) on Layer M2
     Corner Spacing: eco_wsf_tile_steal_enable_10, eco_wsf_tile_steal_enable_15 at (32.0320,
                     52.2360) - (32.0350, 52.2540) on Layer M2
   [INFO ECO-4] round 5: 82 markers on 11 squares around the routed nets, 0 between nets and not
                in the base
   [INFO ECO-4] 6 unchanged nets taken up and routed again: lane[1].u_deque/_1092_,
                lane[1].u_deque/_1587_, lane[1].u_deque/_1925_, net929, u_steal_engine/_1205_,
                u_steal_engine/_1245_

Every marker between nets was a corner-spacing marker on M2 or M3, most of them over the deque
column of lane 1, where the change's nets cross the column's dense M2 and M3 wiring. The router
keeps no corner-spacing rule against held wiring, so a new route can end diagonally next to a held
wire. Sign-off's routing check reads the same rule: on the database of an earlier attempt with 9
such markers it failed ``rules/Corner_Spacing/M2`` (3) and ``rules/Corner_Spacing/M3`` (6).

From round 2 on, a net at a marker that an earlier round had routed goes back to the router alone,
and a routing blockage over the marker's place (its box widened by 50 nm) keeps the new route off
it. On M2 the router reaches the cells' pins, and a blockage there shorted the net that needed the
place, so both nets of an M2 marker go back instead. The six held nets came from those M2
markers. They are ordinary signal nets of the deque and the steal engine, routed again between
the same pins; no clock net was taken up. The 82 markers of the last round are the checker's own,
and the base has each of them on the same squares.

Two earlier ways of choosing the nets did not converge on this tile. Taking up both nets of every
marker and keeping every net taken up so far in each later round left 16, 13 and 12 markers after
three rounds, and routing each marker's nets again together with the nets that they had met at
earlier markers left 7, 7, 9 and 10 after rounds 4 to 7. Each time the nets routed again met new
held wiring in the same deque column.

Checks of the stage
-------------------

Both checks of the stage pass on the ECO, and both fail on a copy of it in which one spare taken
into use (``spare_ao22_10``) was moved by one site and the wire of ``clk`` was taken up
(``make eco-check-fails``):

.. code-block:: text

   wires, on the ECO
     unchanged nets taken up by the route: 6 (lane[1].u_deque/_1092_, ...)
     nets in the base 30003, changed by the ECO 43, others 29977
     other nets whose wires differ: 0
     special nets (supply wiring) equal
     OTHER WIRES KEPT
   base layers, on the ECO
     cell placements: 59138 in the base, 59138 in the ECO, 0 only in the base, 0 only in the ECO
     cell layouts: 148 compared, 0 differ
     top-level shapes on 20/0 (M2 drawing) differ: 547 polygons
     BASE LAYERS EQUAL
   base layers, on the copy with a cell moved
     only in the base: AO22x1_ASAP7_75t_L at m0 *1 205632,207360
     only in the ECO: AO22x1_ASAP7_75t_L at m0 *1 205848,207360
     layer 7/0 (Gate drawing): 1 polygons differ, within (51.425, 51.574) to (51.445, 51.834) um
     BASE LAYERS DIFFER
   wires, on the copy with clk taken up
     other nets whose wires differ: 1
       clk
     OTHER WIRES CHANGED

The stage's own timing, on its own extraction, reads +10.2 ps of setup and +15.6 ps of hold over
the tile, the base's own paths, and 61.7 ps of setup on the shared AND2 (``spare_ao22_9``) of
requests 0 to 2. A first version of that script read the SDC once, before the clock was
propagated, and so placed the port budgets at an ideal clock (-159 ps of hold at ``ring_in``); it
now reads the SDC again on the propagated clock and the parasitics.

Sign-off
--------

``signoff run signoff/wsf_tile_steal_enable.toml -j 3 --record --out build/signoff/eco_tile``
(``make eco-signoff``) took 16 minutes at three threads:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  routing      6 of 6 items passed, 203 s
   PASS  slack        30 of 30 items passed, 329 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wsf_tile_steal_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Every check of the ECO's sign-off
   :header-rows: 1
   :widths: 22 14 64

   * - check
     - result
     - what it read
   * - lock, design, size, structure, placement, grid, macros
     - pass
     - 1, 14, 2, 7, 4, 7 and 7 items
   * - bench, coverage, mutants, gatesim
     - pass
     - 15, 3, 2 and 24 items, on the patched RTL and the ECO netlist; the known survivor 5
       (``core_pop_valid`` stuck at 0 in ``kept_full``) as in the base
   * - equiv
     - pass
     - 355 outputs, 5,065 next states, 5,050 clocks and resets proved against the patched RTL's
       synthesis, ``spare_sdfh_9`` paired with ``u_config/steal_enable``
   * - rtl
     - pass
     - 6 items against the patched RTL
   * - frozen
     - pass
     - base layers, placement, pins, pin order and outline: 0 changes each
   * - goals
     - pass
     - 0 cells added, removed, moved and resized; die 7,005.7 um\ :sup:`2`
   * - routing, lvs, drc
     - pass
     - 0 violations, shorts and opens of 30,018 nets; LVS 7 items; DRC 3 items
   * - parasitics, corners, slack, clocks, electrical
     - pass
     - setup +10.2 ps at SS and hold +15.6 ps at FF, both on the base's own paths; 3, 11, 10 and
       13 items
   * - sdc, constrained, exceptions, crossings
     - pass
     - 20, 19, 3 and 2 items
   * - power, ir
     - pass
     - 9.505 mW on the workload, drop 0.224% on VDD and 0.192% on VSS
   * - antenna, rebuilt, levels, faults, record
     - N/A
     - the kit has no antenna rules, no views listed, no hardened macro, no fault listed, and the
       ECO's figures were recorded for the first time (``runs/signoff.csv``)

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - base, its own sign-off
     - first attempt, on the spare tile of 0e3d27f
     - this run
   * - verdict
     - SIGNOFF PASS
     - FAIL: slack, frozen, goals
     - SIGNOFF PASS
   * - setup at SS
     - +10.4 ps
     - -10.3 ps through request 3 (base +3.0 ps)
     - +10.2 ps
   * - hold at FF
     - +15.6 ps
     - +14.7 ps (base +14.7 ps)
     - +15.6 ps
   * - cells added, removed
     -
     - 1, 1 (the renamed flop)
     - 0, 0
   * - nets routed
     -
     - 35, and 22 held nets
     - 37, and 6 held nets
   * - wire
     - 180,630 um
     - 181,500 um
     - 181,228 um
   * - power
     - 9.504 mW
     - 9.501 mW
     - 9.505 mW

The router with every other wire in place
-----------------------------------------

The router cannot route the changed nets with every other wire in place on its own. On the
smallest case, release 1.0's routed tile with the wire of one two-pin net (``_00_``, the D of
``reset_early``) taken up, ``global_route -start_incremental`` and ``-end_incremental`` and then
``detailed_route`` (``flow/eco/plain_route.tcl``, two threads) spent 12.6 minutes and 9.1 GB on
pin access and stopped:

.. code-block:: text

   [INFO ECO-6] wire of _00_ taken up
   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin lane\[1\].u_deque/slot\[4\].value\[34\]$_DFFE_PP_/SE does not have access point

That pin's net (``scan_en``'s branch ``net946``) was not touched. In its incremental mode the
router takes every net in each region of its first pass again, so it needs an access point for
every pin, and it looks for them with every wire of the database in place. The SE pin of SDFHx1 is
an M2 bar across the cell (0.211 to 1.229 um), and in the deque columns 15 of the 28 M3 tracks
above it carry wires of other nets, so with the wires in place no access point is left for a pin
that the route stage reached before they existed. The same stop ended the fabric's ECO routes in
records 12 and 15 of the fabric and the tile's in record 13. On the development copy below, with
48 nets changed, the same mode reported the whole tile's wire length and 850 markers after its
first pass, which is the whole tile routed again.

The stage therefore routes in a session read from the patched DEF in which every other net is
special wiring, which the router leaves alone. The router keeps no corner-spacing or end-of-line
rule against that wiring, though, so each round is written back and checked with the router's
checker around the routed nets, and the rounds described under Route follow.

Development runs
----------------

The stage was first built on a copy of release 1.0's routed tile into which nine temporary spare
clusters had been legalized after routing, their tie nets routed around every other wire. That
copy was a development vehicle only, and its flaws were its own: cells placed under finished
wiring had pins under other nets' M2 (its sign-off LVS listed 17 shorts, most between held wires
and its spares). Each finding below changed the stage.

.. list-table:: Findings on the way to the rehearsal
   :header-rows: 1
   :widths: 36 34 30

   * - seen
     - cause
     - change
   * - sign-off routing and LVS: a changed net's V2 on a held M2 wire at a spare flop's D pin, and
       corner spacing and end-of-line markers between changed and held nets
     - the router keeps those rules only between wires that it routes
     - every round is checked on the whole database, and held nets at new markers are taken up
   * - one check box over the whole tile took 21 GB and was killed by the kernel
     - the checker takes the box as one region
     - squares of 15 um (2.8 GB, 220 s for 24 squares)
   * - 118 markers on one net each on 16 squares of the untouched spare tile, and one on a changed
       net that four rounds kept
     - the checker's own, on a short M4 piece between a VIA45 and a VIA34 of one net; sign-off's
       routing check finds none there
     - only markers between nets (or a net and a cell) count; the others are listed and left to
       sign-off
   * - setup -50.8 ps at SS from ``u_ring_port/queue_count[1]`` through the patch
     - ABC mapped ``serve & ~y`` as INV and NOR2 on the serve path, 20 um from its loads (106 ps)
     - an AO22 with A1 and A2 on the tie serves as AND2, and the joining gate is placed by hand so
       that the base's signal passes one gate
   * - ``equiv``: 264 registers differ, ``u_config.steal_enable`` and the spare flop unpaired
     - taken then for the proof pairing registers by name
     - the spare flop took the register's name; later, with the spare on the register's own
       clock, equiv paired the spare under its own name (below), so the rename was dropped
   * - the gate-level workload run on the ECO netlist: most answers refused
     - the spare flop hung on a deque's gated clock, which the mapper's simulation, cut at flops,
       cannot see
     - a spare flop must come from the register's clock source
   * - ABC stopped (status B) on a second read of the spare library
     - Yosys's cache of merged Liberty files
     - the spare kinds go to ABC as one Liberty file
   * - no spare flop found on the spare tile
     - each spare flop's QN reaches the next SI through a hold buffer
     - QN may reach only scan inputs through buffers
   * - first sign-off on the spare tile of 0e3d27f: setup -10.3 ps at SS through request 3's AND3
     - one AND2 shared by the four request pins, chosen as the smallest patch
     - each 100 ps of slack kept counts as one gate in the choice, so request 3 takes its own gate
   * - the same run: frozen placement failed on ``spare_sdfh_9`` (removed) and the goals on one
       cell added and one removed
     - the renamed spare flop
     - the spare keeps its name; on a copy of that run's result with the name restored, frozen,
       the count goals and equiv pass
   * - the route rounds on that tile: the same two corner-spacing markers every other round
     - only the last markers' nets were taken up, and a net moved alone went back to the same place
     - see Route: nets routed again are kept off their markers' places

The fabric
----------

The fabric's rehearsal (``IDLE_HOLD``) has its own record, ``runs/wsf_fabric/22-eco-rehearsal.rst``.

What failed or was not run
--------------------------

- The rehearsal ran as separate make steps while its scripts were being changed (``make
  eco-bench``, ``eco-stage``, ``eco-check-fails``, ``eco-picture`` and ``eco-signoff`` with
  ``ECO_BASE=build/int_tile/final ECO_THREADS=3``, the picture and the checks' failing cases at one
  thread), and ``make eco-rehearsal-tile`` was not run as one command. Round 1 of the route was
  computed by the first attempt on this base and read back by the later ones, whose inputs for it
  were the same.
- The route's convergence rests on one tile and one change. The blockages are not seen by the
  base-layer or wire checks, since they exist only in the scratch session, and an M2 marker still
  routes a held net again.
- The project's own checks (flat timing across the fabric, scan shift through every chain, the
  four-state reset run, IR at each placement) were not run on the ECO tile, and no fabric was
  built with it.
- The sign-off's DRC deck ran on 36 of the die's 81 windows, as for every tile run.
- The mapper's export of the base read the SDC once, before the clock was propagated, as the
  stage's timing script did, so its slack estimates near ports stood on ideal-clock budgets. The
  fix came after this run; mapped again with it, the change is the same, with the same estimates.
