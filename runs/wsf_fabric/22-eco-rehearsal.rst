Fabric ECO rehearsal: IDLE_HOLD in metal on the channel spares
==============================================================

The fabric's rehearsal takes one small change of the fabric top through the metal-only ECO stage
(the specification's section Metal-only ECOs) on the routed fabric of the first release 1.1
candidate, and signs it off on its own configuration, ``signoff/wsf_fabric_idle_hold.toml``. It is ``make
eco-rehearsal-fabric ECO_BASE=FOLDER ECO_TILE=TILE``, where FOLDER holds the routed fabric's
``6_final`` database, stream and DEF with the tile's abstract, and TILE the tile's final stream
and views. The released design does not contain it. The tile's rehearsal is record 17 of the
tile.

The change
----------

The fabric top gets a register ``IDLE_HOLD`` at fabric-top address 0x40, bit 0, reset 0. While
it is 1, ``fabric_idle`` stays low however long the fabric has been quiet, so software can keep
the DPU's status logic from taking an idle fabric down during a configuration sequence.
``eco/wsf_fabric_idle_hold.patch`` changes the configuration decoder (the register and its
decode), the idle detector (``fabric_idle <= quiet_cycles_next[4] & ~idle_hold``), the fabric's
wiring, the interface specification's register table and the ``config`` testbench case, which
now writes ``IDLE_HOLD`` 1 in an idle fabric, checks ``fabric_idle`` low for 80 cycles, and
checks it high again within 60 cycles of ``IDLE_HOLD`` 0.

.. image:: 22-eco-rehearsal.png
   :width: 100%

The patched fabric with the wires of the fourth route round (``flow/eco/picture.py``): the
changed nets in blue and the held nets routed again in orange, all in the central channel's west
segment between the configuration decoder, the distributor and the idle detector.

The base
--------

The base is the final stage of the first release 1.1 candidate's fabric (``make signoff`` of
commit 1e05163 in a clean clone, at twelve threads) on that candidate's tile, which is release
1.1's tile and the base of the tile's rehearsal. It was copied with its stream and DEF, the tile's
abstract, stream and Liberty views. It carries 49 clusters of spare cells along the channels (833
spares, 49 of them spare flops). Its detailed route ended clean with 268,176 um of wire, and its
flow ECO swapped 29 cells' Vt and added none, for +6.6 ps of setup at SS and +4.1 ps of hold at FF
on the flow's own timing. Its sign-off later failed on port skew (record 21), and release 1.1's
fabric was built again from the tree stage, so this base is not the released fabric: the spare
cells and everything placed before the tree stage are the same, the clock tree, the hold cells and
the routing are not. The rehearsal has not run on the released fabric.

Testbench and synthesis
-----------------------

On release 1.0's RTL the ``config`` case fails (``config: fabric_idle high 4 cycles after
IDLE_HOLD 1``). On the patched RTL every one of the twelve runs of ``make bench`` passes, with the
figures of release 1.0 (``steal_latency`` 14, ``steal_rate`` and ``steal_rate_cold`` 1.000,
``push_rate`` and ``pop_rate`` 1.0000, ``stolen_rate`` 1.317). The fabric's own synthesis of the
patched RTL gives 10,833 cells against 10,832.

Mapping
-------

.. code-block:: text

   [INFO ECO-2] register u_idle/quiet_cycles[4]$_SDFF_PP0_ of the changed netlist pairs with
                u_idle/fabric_idle$_SDFF_PP0_ of the base
   [INFO ECO-2] 5003 endpoints compared, 1 differ, 2 new registers, 49 registers gone
   [INFO ECO-2] 833 spare cells: AO22x1_ASAP7_75t_L 49, AOI21x1_ASAP7_75t_L 98, ...
   [INFO ECO-2] rectification point: net fabric_idle
   [INFO ECO-2] net fabric_idle: cone of the changed netlist rebuilt, 1.00 new gates before mapping,
                slack after about -46.1 ps
   [INFO ECO-2] patch mapped onto 19 spare gates: AO22x1_ASAP7_75t_L__A1_A2 2, INVx1_ASAP7_75t_L 5,
                NAND2x1_ASAP7_75t_L 5, NOR2x1_ASAP7_75t_L 6, OAI21x1_ASAP7_75t_L 1
   [INFO ECO-2] register new:u_idle/fabric_idle$_SDFF_PP0_ on spare flop spare_sdfh_36, 10.1 um from
                the patch
   [INFO ECO-2] register u_config/idle_hold$_SDFFE_PP0P_ on spare flop spare_sdfh_37, 26.2 um from
                the patch
   [INFO ECO-2] patched base against the changed netlist: 5039 endpoints, 0 differ, 0 missing
   [INFO ECO-2] 56 connection changes, 40 nets to route again, 19 new nets

The base's synthesis had merged ``quiet_cycles[4]`` into ``fabric_idle``, since the two registers
held the same value. The change parts them, so the mapper pairs the base's ``fabric_idle`` flop
with the changed netlist's ``quiet_cycles[4]`` by trial, and the only differing endpoint is the
``fabric_idle`` port. The new ``fabric_idle`` register and the ``IDLE_HOLD`` register each take
a spare flop on the top's clock, and their next states are the changed netlist's cones built on
the base's signals: 19 gates for one AND term of the RTL and one register write. The slack
estimate of -46.1 ps is the mapper's own, on the base's timing; see the weaknesses below.

Route
-----

The route did not converge. The 40 changed nets were routed with every other net held, and the
router itself left markers in every round, so no round reached the check of the written-back
database:

.. list-table:: Route rounds on the release 1.1 candidate's fabric (four threads)
   :header-rows: 1
   :widths: 12 16 22 50

   * - round
     - nets routed
     - router markers after 8 iterations
     - kinds
   * - 1
     - 40
     - 19
     - 16 shorts and 3 spacing markers, all against held nets of ``u_distributor``
   * - 2
     - 58
     - 6
     - 6 shorts, one of them against VDD
   * - 3
     - 62
     - 12
     - 8 shorts (4 against VDD or VSS), 3 cut-spacing markers, 1 spacing marker
   * - 4
     - 70
     - 5
     - 5 shorts, between held and routed nets of ``u_distributor``, the ring repeaters and one
       changed net

.. code-block:: text

   [INFO ECO-4] round 3: 62 nets routed, 12 router markers
   violation type: Short
     srcs: net:VSS net:eco_wsf_fabric_idle_hold_13
     bbox = (81.5090, 94.8000) - (81.6090, 94.8240) on Layer M4
   violation type: Short
     srcs: net:u_distributor/_2249_ net:table_index\[4\]
   [INFO ECO-4] 12 violations after the detailed route
   Error: eco_route.tcl, 23 12 routing violations after the ECO route

Every marker lies in the central channel between x = 52 and 103 um and y = 91 and 98 um, where the
distributor's broadcast bus, the ring repeaters and the channel's spare clusters share a 12 um
channel. The spares that the mapper chose stand there too (``spare_sdfh_37``, the ``IDLE_HOLD``
register, is 26.2 um from the rest of the patch), so the change's nets cross the channel's
densest wiring. Each round's initial route left 889 to 1,559 markers there, and eight iterations
brought them down to 5 to 19. A marker against a held signal net takes that net into the next
round, but the shorts against the supply grid (rounds 2 and 3) cannot be mended that way, and the
number of nets routed grew from 40 to 70 while the markers went 19, 6, 12 and 5. Each round took
13 to 30 minutes and up to 9.8 GB at four threads, and the run was stopped after round 4 so that
this record could be written in time; a fifth round was not tried.

The stage stops there: no ECO database was written, so the stream, the stage's checks, its timing
and sign-off did not run on the fabric.


Mapper's slack estimate
-----------------------

The mapper's slack estimate of -46.1 ps for ``fabric_idle`` was wrong. Its export of the base read
the SDC once, before the clock was propagated, so the port budgets, which the SDC places at the
mean clock arrival, stood at an ideal clock; the same fault had shown -159 ps of hold at the
tile's ``ring_in`` in the stage's timing. With the SDC read again after the parasitics, the
estimate is +347.5 ps, and the mapper makes exactly the same changes (and on the tile, the same
changes with the same estimates). The fix came after both rehearsals had mapped their changes.

What failed or was not run
--------------------------

- The route did not converge (four rounds, 5 router markers left), so no ECO database, stream or
  picture exists, and the stage's wire and base-layer checks, its failing cases, its timing and
  ``signoff run signoff/wsf_fabric_idle_hold.toml`` (``build/signoff/eco_fabric``) were not run.
  There is no runs.csv row with timing for it.
- The base's own sign-off had not run, so no sign-off figures of the base are given.
- The mapper picks the spare nearest the patch without regard to the wiring around it; here that
  put the change in the central channel's densest wiring. Choosing spares where the base's wiring
  leaves room, or a patch on the west strip's spares next to the decoder, was not tried.
- The route's way of sending nets back cannot mend a short against supply wiring, which rounds 2
  and 3 of this run had.
- A round that ends with the router's own markers writes no outcome, so a later run of the stage
  starts such a route from round 1 again instead of reading it back; a fifth round was therefore
  not started from round 4's state.
