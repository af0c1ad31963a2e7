Tile of the ring change
=======================

The ring change gives the tile a second 80-bit ring input, ``ring_in_neighbour``, with its own
72-flop input register and decode, a second write port on the probe queue and a per-core select
of stolen data in front of the pop ports. Synthesis gives 25,759 cells against 24,671 before
(+4.4%). The outline stays at 83.70 um, the die area goal's 7,005.7 um\ :sup:`2`, so the
floorplan's utilization rose from 57.9% to 59.8%, inside the 58% target's 2 points. The new pins
sit on the west edge below ``ring_in``, on M4 like it.

First build
-----------

The tile of commit 08b102d (the RTL of 388d91d on the flow of 93aa07a) was built from a clean
clone at eight threads. It routed clean in eight iterations and met timing, but failed the slew
limit on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst input348/A 0.351 ns (at most 0.32)
   figures: setup_slack_ns=0.005067 hold_slack_ns=0.014891 cell_area_um2=4237

``input348`` is the port buffer of ``ring_in[25]``. Global placement had put it at (82.0, 11.6)
um, beside the payload register of the ring port, 70 um from its pin at the top of the west edge.
The payload register follows its loads, which are now the four pop ports' stolen-data selects in
the deque columns along the south edge, and the buffer followed the register. The port net is
``dont_touch``, so no repair could buffer it.

Fix
---

After global placement, a port buffer more than 10 um from its pin is moved to the pin, and
``repair_design`` buffers the net behind it (commit 5c1dc87). The placement moved 807 of the
tile's port buffers. Setup at placement came out about the same (+24.9 ps against +24.0 ps at
SS).

.. list-table::
   :header-rows: 1

   * - item
     - first build (08b102d)
     - after the fix (5c1dc87)
   * - setup slack, SS
     - +5.1 ps
     - +12.4 ps
   * - hold slack, FF
     - +14.9 ps
     - +15.6 ps
   * - pins over the slew limit
     - 1 (351 ps)
     - 0
   * - cells, final
     - 29,254
     - 29,371
   * - cell area
     - 4,237.0 um\ :sup:`2`
     - 4,248.3 um\ :sup:`2`
   * - detailed route iterations to no marker
     - 8
     - 10

The fixed tile's sign-off run passed every check but ``record``, whose figures had changed with
the design (``bench_steal_rate`` 1 against 0.875, a new ``bench_steal_rate_cold``, the cell
area). Run again with ``--record``, it gave SIGNOFF PASS (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record had nothing to judge), and its figures are now the tile's rows of ``runs/signoff.csv``. Its scan chains hold 1,262 and 1,263 flops, and its port registers are
clocked within 13.9 ps of the tree's mean at SS (9.0 ps at FF). The mutant runs left two
survivors, listed in the README. The picture is the routed tile of 5c1dc87:

.. image:: 12-routed-tile.png
   :width: 400
