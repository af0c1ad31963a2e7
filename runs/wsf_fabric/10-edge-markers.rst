Markers at the tiles' edges, slew margins and tile views at real input edges
=============================================================================

Three items stayed open after the clean-checkout sign-off (record 09): router markers beside
``u_tile0``, slew on the first wire from the far tiles' monitor outputs, and flat timing in
``func`` at SS. This record holds the diagnosis of each and a route that was stopped.

Router markers
--------------

The clean-checkout run's three markers all belong to one wire of the west strip. Its path in the
routed DEF runs up the 1 um gap beside ``u_tile0`` on the M3 track at x = 12.069 um, 27 nm west
of the tile's edge at 12.096 um, and lands an M4 via there:

.. code-block:: text

   NEW M3 ( 12069 60588 ) ( 12069 90369 )
   NEW M3 ( 12069 60588 ) VIA34
   Metal Spacing / Lef58SpacingEndOfLine, M4: inst:u_tile0 and u_distributor/_1609_ at 12.093 60.588 um

M3 has no wide-metal rule, so the router may run M3 that close; the via's M4 landing reaches to
7 nm from the tile. The abstract from ``write_abstract_lef -bloat_occupied_layers`` covers M1 to
M6 with one obstruction over the whole tile, and on M4 to M7 a shape wider than 25 nm needs
72 nm of space. The router had reached three violations by its 48th iteration and kept them to
the 64th. An earlier run left M6 markers at the same edge. The real tile has little there: its
GDS holds 15 M4 shapes and 3 M6 shapes within 0.1 um of the edge, all narrow.

First fix tried (commit 707e355): obstructions of 0.1 um along each edge on the layers parallel
to it (M3, M5 and M7 west and east, M4 and M6 north and south), for routing only. That run also
carried the tile views at 60 ps input edges (last section). Its route converged far more
slowly than the clean-checkout run's and was stopped after its 9th iteration. It wrote no routed
database, so it has no picture. The next run
(commit f1c69e7) dropped the strips and drew the abstract from the tile's own shapes (below),
with the same views; it converged as slowly and ended its 40 iterations with 23 markers:

.. code-block:: text

   iteration             0th     1st    2nd    3rd    5th    9th   10th   12th   20th   40th
   record 09           16682    4405   2370    310    115     65     65     17     11      5 (3 at 64th)
   strips, 60 ps views 22997    8043   6125   3031   2067   1468      -      -      -      - (stopped)
   60 ps views         21843    7496   5744   2408   1856   1288    808     71     46     23
   ideal views         13788    2800   2057    106     35      7      7      2      1      1

   2nd iteration, shorts / eolKeepOut on M5:
   record 09  7 / 45    strips, 60 ps views  264 / 435    60 ps views  181 / 449

So the strips were not the cause: the views were. Their repair put 1,551 more cells within
2 um of a tile (5,664 against 4,113), the buffers that drive the tiles' inputs to 48 ps (60 ps
less the slew margin), and the route around the tiles' pins crowded on every layer.

Second fix (commit f1c69e7): the abstract itself. ``abstract_border.py`` replaces the
whole-tile obstruction on M3 to M6 by one 0.1 um inside the edges, plus the tile's own shapes
from its GDS in the band between, taken 0.2 um deep so that a wide shape keeps its width. A
fabric wire now needs only the real spacing to the tile's real shapes, and any shape outside the
edge is at least 100 nm from the wide obstruction. The kit's DRC deck on the merged GDS judges
the result with the tile's real layout.

.. code-block:: text

   abstract_border: M3 obstruction 0.1 um inside the edges, 521 rectangles of the tile's own shapes in the band
   abstract_border: M4 obstruction 0.1 um inside the edges, 342 rectangles of the tile's own shapes in the band
   abstract_border: M5 obstruction 0.1 um inside the edges, 442 rectangles of the tile's own shapes in the band
   abstract_border: M6 obstruction 0.1 um inside the edges, 12 rectangles of the tile's own shapes in the band

Run on an abstract that it had already redrawn, the script stops:

.. code-block:: text

   abstract_border: the OBS of M3 is not the whole-tile rectangle

With the views at ideal edges again, the route of that abstract converged in 11 iterations to
two markers and ended with one (``ideal views`` above; 46 minutes at six threads). The one left
is of the same kind, moved inside the edge: the router ran ``u_distributor/_1310_`` on M3 at
x = 12.141 um, 45 nm inside ``u_tile0``'s west edge in the band that the abstract now leaves
open, and its M4 via landing came within 35 nm of the inner obstruction:

.. code-block:: text

   NEW M4 ( 11313 84444 ) ( 12141 * )
   NEW M3 ( 12141 84444 ) ( * 89991 )
   Metal Spacing, M4: inst:u_tile0 and u_distributor/_1310_ at 12.178 84.444 um

Routing that net again, with M3 blocked in the band along the tiles' west and east edges, was
tried on the routed database: the router went over the whole die, about 7 minutes an
iteration at six threads, with 60 and then 48 violations where wires already in the band met
the blockage. It was stopped after its second iteration, wrote no database and is not part of the flow. The
marker stays open.

Slew on the monitor outputs
---------------------------

After routing, 57 pins were over the slew or capacitance limit in record 09's run, the worst on
the first wire from a far tile's ``monitor_code`` output to the repeater that ``repair_design``
placed with estimated parasitics. ``repair_design`` now works with margins of 20% on slew and
10% on capacitance after placement, after the tree and at global route, where the repair round
now always runs (it used to run only on negative slack). After routing one pin was left, in both
modes at SS: ``wire6153/A`` at 337.6 ps against 320 ps, a ``BUFx6f`` 53 um from ``u_tile1``'s
``monitor_code[4]`` output on the net ``tile_code[12]``. The tile's output driver is given, so
the fix is a repeater nearer the tile, which needs a route again; it stays open.

Tile views at real input edges (withdrawn)
------------------------------------------

Flat timing in ``func`` at SS missed by 14.5 ps where ``u_stop0``'s ``INVx1`` drives
``u_tile7``'s ring input with a 118 ps edge; the tile's input buffer then takes 56.7 ps, against
about 25 ps at the ideal edge at which the views are written. ``write_timing_model`` gives an
input's setup as one value, computed at the edge that the SDC sets. Commit 707e355 set a 60 ps
edge on every data input for setup (hold stayed at the ideal edge) and wrote
``max_transition : 60`` on each. Setup into the tile per input group, at SS, against the views
written at ideal edges:

.. code-block:: text

   group            pins   more setup (ps)      at an 80 ps edge
   ring_in            72   10.5 to 19.9         13.0 to 25.3
   core_push_data    256   14.6 to 20.0         18.4 to 25.9
   dist_data          64   13.6 to 20.0         17.5 to 25.6
   core_pop_ready      4   15.8 to 17.6         19.5 to 21.4

The tile's input pins carry 7.6 fF on average (``core_push_data``) and up to 26 fF (``ring_in``),
the wire from each pin to the tile's input buffer. Driving them to 48 ps, ``repair_design``
found 2,917 slew violations after placement, against 330, and inserted 4,451 buffers against
1,933, and the route above kept 23 markers (run at f1c69e7 in our checkout). They lie at six
tiles' edges, 14 on M4 and 9 on M6, the first of them:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_tile1 net:net5724
       bbox = (107.7740, 83.5680) - (107.8120, 83.5920) on Layer M4

.. image:: 10-routed-60ps.png
   :width: 600

The views are written at ideal edges again, and
flat timing stays the judge of the edge into the tiles. A lasting fix lies in the tile: input
buffers at its pins, so that each pin carries a gate and not a long wire.

Sign-off of the run with the redrawn abstract
---------------------------------------------

The tile was built by ``make signoff`` in a clean clone of commit f1c69e7, whose sign-off run
read SIGNOFF PASS for it. That run's tile views were then written again with the views' input
edges at ideal (the change of the next commit, whose views are the same byte for byte), and
``make fabric-all`` built the fabric in 53 minutes at six threads. The fabric's sign-off,
recorded into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   OPEN  electrical   11 of 13 items passed   slew/func/SS, slew/shift/SS: 1 pins over; worst wire6153/A 0.3376 ns (at most 0.32)
   OPEN  routing      5 of 6 items passed     rules/Metal_Spacing/M4: inst:u_tile0 and u_distributor/_1310_ at 12.178 84.444 um
   PASS  ir, clocks, lvs, drc, power, gatesim, equiv, crossings, bench, coverage, mutants
   figures: setup_slack_ns=0.017352 hold_slack_ns=0.010987 power_mw=84.166 wire_length_um=2.5086e+05
   SIGNOFF OPEN wsf_fabric (not signed off): 25 passed; open: routing, electrical, goals;
                not applicable: lock, frozen, antenna, rebuilt, faults, record

.. image:: 10-routed.png
   :width: 600

The project's own checks on the same run pass but for flat timing in ``func`` at SS (-5.9 ps on
177 endpoints into the tiles' input ports). The VDD map of ``make check-ir-levels`` (the top's
drop at 1.25 times the virus power, on a scale from 0 to the map's worst; a tile holds no node of the top's grid and is drawn dark, with one square for the tile as a node of that grid):

.. image:: 10-ir-vdd.png
   :width: 500
