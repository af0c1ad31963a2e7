Global route's hold cells: branch buffers of the top tree far from their loads
==============================================================================

In every fabric run since record 13, the tree stage repaired hold to its 20 ps margin and the
route stage's repair at global route, at the same margin, then added about 800 more hold cells.
This record traces why, on the database of record 15's fabric (tile of 514480d, tree of 0bb233a).

What the two stages read
------------------------

The tree stage's log (after its repair, on placement parasitics) and the route stage's log (on
global-route parasitics, before its repair) of record 15:

.. code-block:: text

   after the tree, ss, setup:   clk    7.8        global route, ss, setup:   clk  -84.2
   after the tree, ff, hold:    clk   19.5        global route, ff, hold:    clk  -40.7
                                                  [INFO RSZ-0046] Found 867 endpoints with hold violations.
                                                  [INFO RSZ-0032] Inserted 815 hold buffers.

The tree stage's database was read again in one session, timed on placement parasitics and then
global-routed and timed on global-route parasitics (no repair in between). The clock moved:

.. list-table:: clock arrivals, same database, two estimates
   :header-rows: 1

   * - 
     - placement, SS
     - global route, SS
     - placement, FF
     - global route, FF
   * - tile clock pins
     - 343.1 to 345.0 ps
     - 355.7 to 360.1 ps
     - 195.2 to 196.9 ps
     - 201.2 to 205.3 ps
   * - the top's flops, mean
     - 552.8 ps
     - 579.3 ps
     - 317.1 ps
     - 333.6 ps

The worst hold path on global-route parasitics runs from ``u_tile1/ring_out[72]`` to
``u_stop2/neighbour_source[1]`` (-42.7 ps at FF). Its capture clock passes the branch buffer
``clkbuf_5_16__f_clk_top_net``:

.. code-block:: text

   21.18  302.32 ^ clkbuf_5_16__f_clk_top_net/Y (BUFx12f_ASAP7_75t_R)
  116.64  418.97 ^ clkbuf_leaf_272_clk_top_net/Y (BUFx8_ASAP7_75t_R)

That buffer stands at (288.9, 48.2) um, in the channel between ``u_tile2`` and ``u_tile3``, and
drives seven leaf buffers at x = 194 to 199 um, in the channel between ``u_tile1`` and ``u_tile2``:
92 um away, across ``u_tile2``. The tiles block M1 to M6, and global route ran that net around
the tile on M4 and M5, with guides of 240.5 um in all. The placement estimate takes the straight
distance at M5's resistance (``set_wire_rc -clock -layer M5``), so the tree stage saw a leaf stage
of about 25 ps where global route sees 117 ps at FF (160 ps at SS on the worst setup path's
``clkbuf_leaf_270_clk_top_net``), and the flops behind such leaves are clocked late.

The tree builder places the H-tree's branch points by the sinks' geometry. It sees the tiles as
blockages (CTS-0201, 8 blockages), but a branch point that falls inside a tile is legalized into
whichever channel lies nearest, not the one where its loads are. ``flow/fabric/clock_reach.tcl``
measures each branch buffer's distance from the centre of its loads: on this database 32 of the
63 branch buffers (leaf buffers aside) stand more than 30 um from it, up to 141.5 um.

.. image:: 16-clock-reach-tree.png
   :width: 100%

Each branch buffer of the tree stage's database, with L-shaped flight lines (not routed wires) to
the cells that it drives; buffers more than 30 um from the centre of their loads are drawn in
black. Grey: the eight tiles.

Trial: branch buffers moved to their loads
------------------------------------------

``flow/fabric/clock_move.tcl`` moves each branch buffer, deepest level first, to the centre of
the cells that it drives when it stands more than 20 um from it, and legalizes the moved buffers.
It was sourced in the tree stage right after ``clock_tree_synthesis`` (a copy of the tree stage of
ef632ad with that one line added, at four threads) on record 15's placed database, and the result
was global-routed and repaired with the route stage's commands, without its M3 strips at the
tiles' west and east edges and its monitor keep-outs. Read the same way without them, record 15's
tree gave -86.6 ps of setup at SS and -42.7 ps of hold at FF before the repair, where its route
stage, with them, read -84.2 and -40.7 ps (the column below). 40 buffers moved, and 5 of
the 63 still stand more than 30 um from their loads' centre (those that drive loads on both sides
of a tile). The trial ran twice, first with the step written into the copy and then with the
committed script sourced; the two runs' logs are the same line for line, times aside.

.. image:: 16-clock-reach-moved.png
   :width: 100%

.. list-table:: tree stage and global route, record 15's flow against the trial
   :header-rows: 1

   * - 
     - record 15's flow
     - with the buffers moved
   * - hold cells added in the tree stage
     - 230
     - 1,064
   * - after the tree: setup at SS, hold at FF
     - +7.8 ps, +19.5 ps
     - +6.8 ps, +15.3 ps
   * - global route before its repair: setup at SS, hold at FF
     - -84.2 ps, -40.7 ps (867 hold endpoints)
     - -31.7 ps, -0.4 ps (64 hold endpoints)
   * - hold cells added at global route
     - 815
     - 56
   * - global route after its repair: setup at SS, hold at FF
     - -3.7 ps, +10.6 ps
     - -3.3 ps, +18.5 ps
   * - hold cells in all
     - 1,045
     - 1,120

The trial then went through the route stage's detailed route as well, at eight threads (the
flow routes at twelve, so the times do not compare, and a different thread count may route
differently). It went clean at the 7th iteration (16,979, 3,376, 2,372, 99, 8, 8, 0), with
271,701 um of wire and 235,476 vias, where record 15's fabric, at twelve threads, went clean at the
8th (18,265, 4,106, 3,049, 205, 3, 1, 1, 0) with 279,842 um and 244,076 vias.

After the release run, the trial's routed fabric (routed at eight threads) went on through the ECO
and final stages (the commands of ef632ad at twelve threads, run directly on the trial's databases in a development
clone) and through the fabric's sign-off (``signoff run signoff/wsf_fabric.toml``, its own
``--out``). The ECO swapped Vt only and added no cell (setup at SS +12.0 ps before and after, hold
at FF +2.5 ps before, +7.3 ps after). The sign-off passed every check but ``record``, which
compares the run's figures with the release's in ``runs/signoff.csv`` and failed on the wire
length, as a different layout must:

.. code-block:: text

   FAIL  record       23 of 24 items passed, 0 s
           fail wire_length_um: 2.717e+05, recorded as 2.7984e+05 (within 5.6e+03)
   SIGNOFF FAIL wsf_fabric (not signed off): 28 passed; failed: record; ...

.. list-table:: fabric sign-off, release 1.0 against the trial
   :header-rows: 1

   * - 
     - release 1.0
     - trial
   * - setup at SS
     - +19.3 ps
     - +17.2 ps
   * - hold at FF
     - +8.8 ps
     - +1.5 ps (``core_push_valid[26]`` to ``u_tile6/core_push_valid[2]``)
   * - port-register skew, SS and FF
     - 24.5 and 33.4 ps
     - 17.4 and 18.6 ps
   * - static IR drop, VDD and VSS
     - 1.53% and 1.15%
     - 1.45% and 1.25%
   * - cell area, wire
     - 3,007.5 um\ :sup:`2`, 279,843 um
     - 2,954.6 um\ :sup:`2`, 271,700 um
   * - power under the virus, TT
     - 87.16 mW
     - 86.95 mW

The project's own checks (flat timing, clock spread, scan, IR at each placement) did not run on
the trial.

.. image:: 16-trial-final.png
   :width: 100%

The trial's final database, drawn as the release's (``flow/fabric/picture.tcl``).

Decision
--------

The cause of global route's hold cells is found: the tree stage's estimate of the far branch
buffers' nets. With the buffers moved, the tree stage sees what global route sees and does the
hold repair itself, but the fabric ends with about as many hold cells (1,120 against 1,045) and
the same setup after global route. The move only shifts where the cells are added, so it was not
taken into the flow, and the clean-checkout run of ef632ad went on with the tree stage unchanged.
The trial signs off as well, with less wire, cell area and port skew, but with hold at FF down
to +1.5 ps, and the project's checks have not run on it. Taking it into the flow would change the
released layout, so it waits for a later round; the fabric's worst VDD drop in release 1.0's
sign-off (1.53%) lies at ``clkbuf_5_16__f_clk_top_net``, one of the far buffers, and the trial's at
another branch buffer (1.45%).
