Tile ECO rehearsal: STEAL_ENABLE in metal on the spare cells
=============================================================

The rehearsal takes one small change of the specification through the metal-only ECO stage
(``doc/plan.rst``, section Metal-only ECOs) on a routed tile that carries spare cells, and signs
it off on its own configuration, ``signoff/wsf_tile_steal_enable.toml``. It is ``make
eco-rehearsal ECO=wsf_tile_steal_enable ECO_BASE=FOLDER``. The released design does not contain
it.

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

The base is the final stage of the tile with spare cells of commit 0e3d27f (16 clusters of 13
cells, 192 spare gates, 16 spare flops on the scan chains), copied before the stage ran. Its own
sign-off runs, in groups, passed every check that they ran: setup +3.0 ps at SS, hold +14.7 ps at
FF, 180,596 um of wire, 9.499 mW.

Testbench and synthesis
-----------------------

The ``config`` case gains a window in which every tile has ``STEAL_ENABLE`` 0 and must deliver no
stolen descriptor, and one in which only tile 2 has it 0, so that only its upstream neighbour's
thief goes without. On release 1.0's RTL the case fails (``config: 71 steals with STEAL_ENABLE
0``). On the patched RTL every one of the twelve runs of ``make bench`` passes, with the ring
checks bound, and the figures are those of release 1.0: ``steal_latency`` 14, ``steal_rate`` and
``steal_rate_cold`` 1.000, ``push_rate`` and ``pop_rate`` 1.0000, ``stolen_rate`` 1.317.

The tile's own synthesis of the patched RTL gives 25,777 cells against 25,760. ABC rebuilt the
steal engine (1,513 to 1,560 cells) for one more AND term, so the changed netlist's gates are not
the ones to place: the stage maps the change, not the netlist.

Mapping
-------

.. code-block:: text

   [INFO ECO-2] 5409 endpoints compared, 264 differ, 1 new registers, 16 registers gone
   [INFO ECO-2] 192 spare cells: AO22x1_ASAP7_75t_L 16, AOI21x1_ASAP7_75t_L 16, ...
   [INFO ECO-2] spare kinds with inputs on the tie: AO22x1_ASAP7_75t_L (A1 A2 low)
   [INFO ECO-2] 1952 named nets common to both designs, 145 carry another function
   [INFO ECO-2] rectification point: net steal_request[0]
   ...
   [INFO ECO-2] net steal_request[3]: pin u_steal_engine/_2785_/B takes AND(a, ~y) of
                u_steal_engine/_1241_ and u_config/_003_, 1.00 new gates before mapping
   [INFO ECO-2] patched base against the changed netlist: 5414 endpoints, 0 differ, 0 missing

The 264 differing endpoints all lie behind the four ``steal_request`` nets, which are the
rectification points. The "registers gone" are the spare flops, which the changed netlist lacks.
Requests 0 to 2 take one AND2 (an AO22 with A1 and A2 on the tie) on the ``serve`` pin of their
driver, and request 3 its own on the other input of its AND3. The new register's next state is
built from the base's own decode signals, and it takes the spare flop nearest the patch, which
then bears the register's name.

RESULTS_MAPPING

Route
-----

RESULTS_ROUTE

Checks of the stage
-------------------

RESULTS_CHECKS

Sign-off
--------

RESULTS_SIGNOFF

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
special wiring, which the router leaves alone. The router keeps no spacing, corner or end-of-line
rule against that wiring, though, so each round is written back and checked with the router's
checker on the whole database, and a held net at a marker between nets that the base lacks is
taken up for the next round. That is the only way in which a net other than the changed ones is
routed again, and the wire check lists those nets.

Development runs
----------------

The stage was first built on a copy of release 1.0's routed tile into which nine temporary spare
clusters had been legalized after routing, their tie nets routed around every other wire. That
copy was a development vehicle only, and its flaws were its own: cells placed under finished
wiring had pins under other nets' M2 (its sign-off LVS listed 17 shorts, most between held wires
and its spares). Each finding below changed the stage.

.. list-table:: Findings before the rehearsal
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
     - the proof pairs registers by name
     - the spare flop takes the register's name, and ``[frozen]`` excepts its old name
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

The fabric
----------

The fabric's rehearsal did not run: no fabric with spare cells was routed while this ran. Its
patch, ``eco/wsf_fabric_idle_hold.patch``, adds ``IDLE_HOLD`` at fabric-top address 0x40 (1 holds
``fabric_idle`` low), and its ``config`` case fails on release 1.0's RTL (``fabric_idle high 4
cycles after IDLE_HOLD 1``) and passes on the patched RTL, as does ``test=random``. The fabric's
own synthesis of it gives 10,833 cells against 10,832. Mapped against release 1.0's fabric, the
change parts two registers that the base's synthesis had merged (``fabric_idle`` also held
``quiet_cycles[4]``), which the mapper now pairs by trial: one changed endpoint (the
``fabric_idle`` port) and two new registers. It stops there, since that fabric has no spares.

What failed or was not run
--------------------------

RESULTS_OPEN
