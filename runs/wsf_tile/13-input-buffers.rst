Tile input buffers for the fabric's paths
=========================================

Moving the port buffers to their pins (commit 5c1dc87, record 12) fixed the tile's own slew, but
it left a BUFx2 at the pin of every input whose loads lie across the tile, driving the wire that
the port net had carried before. ``core_pop_ready[2]``'s buffer sits at the south edge and drives
four loads 60 um north, and ``ring_out_taken``'s drives four loads 22 um into the tile. The tile's
budgets allow that, so the tile's timing never saw it, but its views did. Setup into those pins
grew by 30 to 44 ps, and the fabric pays for it on its tightest paths. On the tile of 5c1dc87 a
fabric run read -80.5 ps of setup at global route before repair (-27.4 ps on the tile of 08b102d),
with 901 endpoints under 0 of hold at FF, and repair left -22.6 ps. That run was stopped after
global route.

Fix
---

After the port buffers move to their pins, an input buffer whose farthest load lies more than 20
um away becomes a BUFx6f in LVT (commit c2c2dc6). The placement changed 381 of them. The tile's
own figures hardly moved, and its views gained back more than the move had cost:

.. list-table:: Setup and hold of the views at SS (ps, setup at the ideal edge)
   :header-rows: 1

   * - pin
     - 08b102d, buffers where placement left them
     - 5c1dc87, BUFx2 at the pin
     - this tile
   * - ``ring_out_taken``, setup / hold
     - 238.8 / 104.7
     - 269.3 / 77.3
     - 225.6 / 106.8
   * - ``core_pop_ready[2]``, setup / hold
     - 203.5 / 91.0
     - 243.0 / 37.9
     - 179.4 / 96.8
   * - ``core_pop_ready[0]``, setup / hold
     - 197.9 / 81.8
     - 233.0 / 44.1
     - 197.5 / 82.9

The faster input paths raise each pin's hold requirement again, to about where it stood on the
tile of 08b102d. The fabric's ECO round puts a buffer in front of a tile pin that the resizer
leaves under 0 of hold (``runs/wsf_fabric/14-clean-run.rst``).

ECO route
---------

This tile came out of detailed routing with no marker and -3.6 ps of setup at SS on the extracted
layout. Its ECO round added one cell and rerouted eight nets, and the router then stopped on a pin
that no change had touched:

.. code-block:: text

   [INFO TILE-17] eco: 8 nets to route again, 1 cells added
   [ERROR DRT-1231] Pin lane\[1\].u_deque/slot\[0\].value\[42\]$_DFFE_PP_/SE does not have access point

The fabric's ECO route had stopped the same way twice, on the SE pin of a stop's flop. With the
other nets' wires in place the router found no access to a pin that it had reached in the route
stage. The ECO now takes up every signal wire when it has changed a net, and the router starts
from the guides as in the route stage (commit 4ceea19). The rerun routed with no marker in eight
iterations (10,674, 1,997, 1,497, 89, 14, 8, 8, 0). The route took 21 minutes at eight threads,
and the whole ECO stage 24, against a few minutes for an ECO that routes a handful of nets.

.. list-table::
   :header-rows: 1

   * - item
     - tile of 5c1dc87 (record 12)
     - this tile (4ceea19)
   * - setup at placement, SS
     - +24.9 ps
     - +25.0 ps
   * - cells, placed
     - 26,728
     - 26,667
   * - setup after the ECO, SS (flow)
     - +12.4 ps
     - +15.5 ps
   * - hold after the ECO, FF (flow)
     - +14.6 ps
     - +14.6 ps
   * - cells, final
     - 29,371
     - 29,579
   * - cell area, final
     - 4,248.3 um\ :sup:`2`
     - 4,295.0 um\ :sup:`2`
   * - port registers within the tree's mean, SS
     - 13.9 ps
     - 12.1 ps

Slew after the ECO route
------------------------

The sign-off run of that tile (commit 4ceea19) failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 3 pins over; worst u_ring_port/queue_first[42]$_DFFE_PP_/SE 0.3203 ns (at most 0.32)

The pins are enables (SE of the flops that hold ``queue_first``) on the net of ``load_slew868``, a
BUFx24 that drives 84 of them, 303.5 ps at SS and 320.3 ps at FF. The ECO's slew repair had run
at a 10% margin on the route stage's parasitics, and the ECO route, which now redraws every wire,
moved the net past the limit after it. The ECO repairs slew to a 20% margin now, as the fabric's
stages do (commit 05b2679). The run was stopped there, and the rest of the sign-off checks that it
had passed by then (grid, placement, size, structure, design, equiv, lvs, crossings, parasitics,
slack, corners, rtl) were not run to the end on that tile.

Sign-off
--------

The tile of commit 05b2679 was built in the clean-checkout run of ``runs/wsf_fabric/14-release-run.rst``
at eight threads, and its sign-off run (``--record``) gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS wsf_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - tile of 5c1dc87 (record 12)
     - tile of 05b2679
   * - setup, SS (sign-off)
     - +12.4 ps
     - +12.9 ps
   * - hold, FF (sign-off)
     - +15.6 ps
     - +14.8 ps
   * - worst slew, FF
     - under the limit
     - 283.5 ps (320 ps limit)
   * - cell area
     - 4,248.3 um\ :sup:`2`
     - 4,297.1 um\ :sup:`2`
   * - static IR drop over its pins
     - 0.307%
     - 0.173% (1.21 mV)
   * - power under the virus, TT
     - 9.39 mW
     - 9.50 mW
   * - mutants caught, all and control
     - 96.7% and 95.0%
     - 96.7% and 100%
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%

The power figure is the power virus's with the workload's new steal threshold, which fills the
ring again (``runs/bench/02-ring-change.rst``). With the 20% slew margin the ECO added 10 cells and
changed 28 nets (one cell and eight nets before), and its route redrew every wire and ended with no
marker in nine iterations.

The routed tile of 05b2679 (the flow's final picture, scaled down):

.. image:: 13-routed-tile.png
   :width: 400
