Port buffers, buffers at the tiles' outputs, M3 strips and views whose setup follows the edge
=============================================================================================

Record 10 left the fabric with one router marker, one slew pin and flat timing in ``func`` at
SS 5.9 ps short. This record holds the diagnosis of each, the fixes, a fix that was tried and
withdrawn, and the sign-off of the run (commit b3bb3d9; the same flow as commit a9d7d8d, which
adds only the pending list).

Flat timing: the core_pop_ready ports
-------------------------------------

Of the 177 endpoints that flat timing failed in record 10, 176 started at a ``core_pop_ready``
port and one at ``u_stop7``'s ring register (an sta session on that run's netlists and
parasitics, listing each violating endpoint's startpoint). Each ``core_pop_ready`` port reached
its tile through the fabric's ``BUFx2`` port buffer, which drove the tile's pin of 10.6 fF (the
tile's own wire to its input buffer) with an 89 ps edge; the tile's input buffer then took
59.7 ps, about 30 more than at the ideal edge at which the views are written. Input ports now
get a ``BUFx4`` (outputs keep ``BUFx2``): at the tree the edge at that pin fell from 85 to 50 ps.

Slew: the tiles' monitor outputs
--------------------------------

The slew pin of record 10 sits on the net from ``u_tile1``'s ``monitor_code[4]``. The tile's view
gives that output pin 30.9 fF of its own (the tile's wire from the monitor to its edge) and an
output edge of about 7 ps per fF at SS; with the fabric's 11.8 fF of wire the pin read 334.8 ps
at the tile and 337.6 ps at the repeater. After global placement the flow now puts a ``BUFx4``
just outside the tile at each tile output whose edge, estimated on the placement, is over half
the 320 ps limit: 123 pins (64 ``monitor_code``, 8 ``monitor_alarm``, 16 ``ring_out``, 23
``scan_out``, 6 ``dist_credit``, 5 ``tile_idle``), up to 701 ps before. Setup slack at
placement was -6.1 ps with and without these buffers, and +4.9 ps once the port buffers were
``BUFx4``.

The router marker
-----------------

First fix tried (commit 1c20aae, withdrawn in 93137ac): the abstract's inner obstruction drawn
with ``DESIGNRULEWIDTH`` at the layer's minimum width, so that the router would keep only the
minimum spacing to it. The detailed router then stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile3/core_pop_valid[1] (wsf_tile).
   ... the same on all eight tiles
   Error: route.tcl, 40 DRT-0073

``pin_access`` on the global-routed fabric failed the same way with the design-rule width on M4
alone (``ring_in[0]``) or M5 alone, and with the inner obstruction 0.25 or 0.3 um inside the
edges, clear of every pin; with the width cleared every pin had an access point. That route
wrote no database.

Second fix (commit 93137ac): the route stage blocks M3 in a 0.1 um strip inside each tile's
west and east edge, where record 10's wire ran, for that stage only. M3 has no wide-metal rule,
so wires outside ask no more space of the strips, and the pins on those edges lie on M4.
``pin_access`` passed with the strips (and with strips on M5 and M7 there and on M4 and M6 along
the north and south edges, which are not used: those layers do have the wide-metal rule).

Route
-----

Global route had no overflow (280,049 um). Setup at SS after the repair round 31.7 ps, hold at
FF 19.7 ps (the repair now works to a setup margin of 30 ps, after the tree and at global route).
The detailed route's violations by iteration, against the route of record 10:

.. code-block:: text

   iteration     0th    1st    2nd   3rd   4th   5th   6th   7th   8th  ...  11th  12th  13th
   record 10   13788   2800   2057   106    39    35    35     9     9  ...     2     2     1 (1 at 40th)
   this run    13957   2938   2069   175   115   101    93    93    10  ...     4     4     0

The route took 39 minutes at six threads and the whole fabric flow 45.5 minutes.

.. image:: 11-routed.png
   :width: 600

Sign-off
--------

On the routed database the hold round read setup at SS -4.3 ps before its Vt swaps and +8.2 ps
after (four cells to LVT), hold at FF +7.1 ps. The fabric's sign-off, with the pending list of
record 10:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   FAIL  electrical   13 of 14 items passed    fail pending/*: nothing fails under the pending row wsf_fabric:electrical: remove the row
   FAIL  routing      6 of 7 items passed      fail pending/*: nothing fails under the pending row wsf_fabric:routing: remove the row
   PASS  ir, clocks, lvs, drc, power, gatesim, equiv, crossings, bench, coverage, mutants, ...
   OPEN  goals        3 of 4 items passed      fail bench_steal_rate: 0.875 (at least 1)
   figures: setup 8.2 ps (SS), hold 7.1 ps (FF), port skew 27.2 ps, clock slew 28.3 ps,
            IR 1.02%, power 84.2 mW, router violations 0, placed cells 19,328
   SIGNOFF FAIL wsf_fabric (not signed off): 27 passed; failed: routing, electrical; open: goals

The two pending rows were removed (commit a9d7d8d). The project's own checks on this run: scan
(4 tile chains, 34 fabric chains), SLVT (0.04% over all levels), channels, utilization, clock
spread (3.0 ps SS, 7.6 ps FF), the four-state runs and IR per placement (0.87% to 1.05% at 1.25
times the virus power) pass; flat timing passes ``func`` at FF and ``shift`` at SS and FF, and
fails ``func`` at SS:

.. code-block:: text

   func SS setup: worst -17.7 ps, 18 violating endpoints
        -17.7 ps  u_stop7/ring_valid$_SDFF_PP0_/QN -> u_tile7/u_ring_port/out_payload[26]$_SDFFCE_PN0P_/D
        -14.6 ps  u_stop7/ring_valid$_SDFF_PP0_/QN -> u_tile7/u_ring_port/out_payload[19]$_SDFFCE_PN0P_/D
         27.1 ps  u_stop5/ring_holder[2]$_SDFF_PP1_/QN -> u_tile5/u_ring_port/out_payload[26]$_SDFFCE_PN0P_/D

The ``core_pop_ready`` paths are gone from the list. The 18 endpoints left all start at
``u_stop7``'s ``ring_valid``: a ``BUFx2`` drives 18.2 fF of wire to ``u_stop0`` with a 151 ps
edge, and at the end an ``INVx1`` drives ``u_tile7``'s ring input with a 111 ps edge, where the
tile's input buffer takes 55.4 ps against about 25 at the ideal edge.

Views whose setup follows the input edge
----------------------------------------

``write_timing_model`` gives each input's setup as one value, at the edge the SDC sets, and the
views are written at ideal edges. ``views.tcl`` now writes the model again with every data input
at 50, 100, 200 and 400 ps, and ``view_edges.py`` makes each of the 413 ``setup_rising`` arcs a
table over ``constrained_pin_transition`` (commit 86a89cd); hold keeps the ideal edge's value,
which is the largest. At SS, ``ring_in[0]``:

.. code-block:: text

   edge (ps)          0        50       100       200       400
   rise setup    -39.03    -26.75    -17.26     -3.52     22.17
   fall setup    -19.51     -6.49      3.10     16.52     41.48

On record 11's routed fabric (its extracted parasitics, timed at SS in OpenROAD) the worst path
from ``u_stop7``'s ``ring_valid`` into ``u_tile7`` read +37.5 ps on the old views and +8.9 ps on
these, where flat timing reads -17.7 ps; the rest of the difference lies in the tile's own
parasitics and clock tree, which only flat timing sees. The fabric's hold round after routing
swapped Vt on the routed database to a setup margin of 10 ps; it now works to 30 ps.

Run of commit 86a89cd (the fabric only, on the tile of record 10 with its views written again by
the new ``views.tcl``; the abstract is the same byte for byte). Placement and the tree came out
as in the run above; global route after repair read +31.0 ps setup and +19.7 ps hold, and the
detailed route took the same violation counts to no marker at the 13th iteration. The hold round
found 35 endpoints under the 30 ps margin on the new views and made 13 cells LVT (27 swaps in
all); setup at SS read +8.0 ps after it, held back by the distributor's paths. Sign-off:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  ir, clocks, lvs, drc, power, gatesim, equiv, crossings, bench, coverage, mutants, ...
   OPEN  goals        3 of 4 items passed      fail bench_steal_rate: 0.875 (at least 1)
   figures: setup 8.0 ps (SS), hold 7.1 ps (FF), port skew 27.2 ps, clock slew 28.3 ps,
            IR 1.02%, power 84.2 mW, router violations 0, placed cells 19,328
   SIGNOFF OPEN wsf_fabric (not signed off): 29 passed; open: goals

Its routed layout is the one pictured above: the picture of this run's routed database, drawn by
the same scripts, is the same file byte for byte (the hold round after it swaps Vt only).

Flat timing in ``func`` at SS on this run:

.. code-block:: text

   func SS setup: worst 8.0 ps, 0 violating endpoints
   func SS setup crossing a tile boundary: worst 23.7 ps
        23.7 ps  u_stop7/ring_valid$_SDFF_PP0_/QN -> u_tile7/u_ring_port/out_payload[26]$_SDFFCE_PN0P_/D
   PASS flat-timing func SS

Clean-checkout run of commit edc1112
------------------------------------

``make signoff`` in a clean clone of commit edc1112 (the flow of commit 86a89cd) built the tile
from its RTL, signed it off, built the fabric on that tile's views and signed it off, then ran
the project's checks, in one invocation:

.. code-block:: text

   SIGNOFF PASS wsf_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN wsf_fabric (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults
   fabric figures: setup 10.8 ps (SS), hold 7.7 ps (FF), port skew 28.3 ps, clock slew 29.4 ps,
                   IR 1.02%, power 84.2 mW, router violations 0, placed cells 19,326

Its tile is not the one of the run above (the tile flow parted at global route between the
clones, see the README's weaknesses), and its fabric route took 19 iterations to no marker:

.. code-block:: text

   14223  3007  2074  187  143  96  87  87  11  11  11  6  6  4  4  4  2  2  2  0

.. image:: 11-routed-clean.png
   :width: 600

Every one of the project's checks passed on that run: scan (4 tile chains, 34 fabric chains),
SLVT, channels, utilization, clock spread (2.8 ps SS, 7.3 ps FF), the four-state runs, flat timing
in ``func`` and ``shift`` at SS and FF (worst setup +7.8 ps at SS, worst hold +7.7 ps at FF) and
IR per placement (0.87% to 1.05%). ``make signoff`` took 2 h 22 min and exited with status 0.
