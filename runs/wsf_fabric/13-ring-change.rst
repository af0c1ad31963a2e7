Fabric of the ring change
=========================

The ring change adds a 72-flop neighbour eject register to each of the eight stops and an 80-bit
``ring_in_neighbour`` bus from each stop to its tile, and the decision of which flit a stop takes
from its tile now selects, by the flit's late destination, from a mask formed of the passing slot
and the stop's marks. The fabric was built from a clean clone of commit bcecace, with the planned
ring links of record 12 and the tile's views carrying the growth of each input's setup and hold
under the 5% derates, on the tile's first build (commit 08b102d, ``runs/wsf_tile/12-ring-change.rst``).

The views matter here. The tile's views of earlier records gave each input's check arcs without
the derates, and the fabric's timer derates a view's delay arcs but not its checks, so the fabric
read setup into a tile about 26 ps better than flat timing (record 12). With the derates in the
views, setup into a tile reads as flat timing does, and the ``ring_out`` to ``ring_out_taken``
loop became the fabric's worst path:

.. code-block:: text

   ring links, placed, tile input ring_out_taken: 8 pins, worst slack -3.0 ps (u_tile7/ring_out_taken)
   ring links, after the tree, tile input ring_out_taken: 8 pins, worst slack 1.7 ps (u_tile7/ring_out_taken)
   ring links, global route, tile input ring_out_taken: 8 pins, worst slack -10.7 ps (u_tile7/ring_out_taken)
   ring links: 3333 buffers, 1085 BUFx12f, 1503 BUFx4f, 601 BUFx6f, 144 BUFx16f

The loop runs from tile 7's ``ring_out`` register across the west end into stop 0's decision and
back into tile 7, the longest of the eight. The repair to a 30 ps margin after the tree and at
global route did not reach it. The detailed route ended with no marker in eight iterations
(17,792, 3,467, 2,506, 100, 17, 16, 16, 0). On the extracted layout the ECO round's Vt swaps took
setup at SS to +3.9 ps, with hold at FF +13.8 ps and no pin over the slew or capacitance limit:

.. code-block:: text

   routed, ss, setup:  clk 8.0         swapped, ss, setup:  clk 3.9
   routed, ff, hold:   clk -1.7        swapped, ff, hold:   clk 13.8

ECO round
---------

The Vt round of ``repair_timing -sequence vt_swap`` also traded buffers for wider ones (BUFx6f
for BUFx12f, BUFx4 for BUFx4f), 40 of its 134 swaps, and ``eco_apply.tcl`` swapped them in place.
The final stage's placement check stopped on the overlaps:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (30).
    input2089 (BUFx4f_ASAP7_75t_L) overlaps input129 (BUFx4_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

``eco_apply.tcl`` now treats a swap to a cell of another width like a new cell: it is legalized
with every other cell locked, the wires of its nets are destroyed and routed again, and the
placement is checked before the route (commit b1bb6df). In the rerun, the ECO route stopped once on
a pin without access point and the retry of record 12 took up that net and routed again, which
was the first time the retry ran:

.. code-block:: text

   eco: 134 cells swapped, 40 of them to a wider or narrower cell
   eco: 78 nets to route again
   eco: route attempt 1 stopped on 1 pins without access point; 1 nets taken up (net5263)

The second attempt did not route 79 nets: it worked over the whole die (17,762 violations at its
first iteration, then 3,804, 2,710, 271, 154) and stayed at 138 from the tenth iteration to the
fortieth, where it stopped. The ECO stage reports markers but does not fail on them, so the final
stage wrote the GDS:

.. code-block:: text

   eco: routed in 2 attempts
   eco: 138 router markers
        62 Short, 25 Metal Spacing, 25 Lef58EolKeepOut, 13 Lef58CutSpacingTable, 5 other

The markers lie in two places: the west strip beside stop 0 at the die's edge (x under 1 um, y 99
to 105 um, shorts between ``u_stop0`` nets, a ring repeater's net and VDD on M2 and M3), and the
central channel near x 160 to 200 um. The route stage had routed the same database to no marker,
so the whole-die route after a failed attempt, or the 40 resized cells that were legalized into
the stop regions, left these spots; which of the two was not found. The ECO stage must fail on a
marker, and the retry must keep the rest of the routing; both are open. The fabric of the ring
change has therefore not been signed off, nor has the fabric of the tile after its port-buffer fix
(commit 5c1dc87), whose route was stopped to give this one the machine. Not checked on this fabric:
the sign-off run, flat timing, clock spread, the scan trace and the IR drop.

The routed fabric before the ECO round, on the tile of 08b102d:

.. image:: 13-routed.png
   :width: 600

The same fabric after the ECO round's whole-die route (the database that holds the 138 markers):

.. image:: 13-eco-rerouted.png
   :width: 600
