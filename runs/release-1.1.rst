Release 1.1: sign-off, hand-off and release runs with spare cells and the planned fabric clock
==============================================================================================

Release 1.1 is commit 670a371. It adds spare cells at both levels, the fabric top's planned clock
and the metal-only ECO stage to release 1.0.1. One ``make signoff`` built and signed off both
levels from a clean clone of main at that commit, beside the locked limits, at the flow's fixed
thread counts (tile eight, fabric twelve), and the hand-off and both release runs followed in the
same clone. The lock check compared the locked files and passed at both levels in every sign-off
run. Between 5b59122, on which the release was first declared, and 670a371 only documents,
records, ``signoff/pending`` and two files of the ECO stage changed, none of them an input of
either level's flow or sign-off, and the clean run wrote the same layouts as the runs at 5b59122
(below).

.. image:: release-1.1-fabric.png
   :width: 100%

The fabric's final database: tiles in grey, spare clusters in magenta (drawn larger than they
are), clock wires in red.

.. image:: release-1.1-tile.png
   :width: 60%

The tile's final database of the same layout.

The clean-checkout run
----------------------

``git clone`` of main, ``git checkout 670a371``, ``build`` a link to an empty folder, then ``make
signoff``: exit 0 after 2 h 11 min (22:51 to 01:02), with ``git status`` clean afterwards and
``runs/signoff.csv`` as committed, so every figure that the two sign-offs recorded came out as
the release's. The tile's and the fabric's final DEF and netlist are byte for byte those of the
runs at 5b59122, and their streams the same record for record, the date fields of the library
and structure headers aside; so are the tile's parasitics (their date line aside) and its
Liberty views and abstract.

.. list-table:: wall times of the clean-checkout run (670a371)
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - start
     - wall time
   * - ``make signoff``: the tile, synthesis to views
     - 22:51
     - 46 min
   * - the fabric, synthesis to GDS, with the tile's sign-off beside it (16 min)
     - 23:38
     - 50 min
   * - the fabric's sign-off
     - 00:28
     - 9 min
   * - the project's checks
     - 00:37
     - 25 min
   * - ``make handoff -j3``, with both ``--release`` runs beside it
     - 01:02
     - 41 min (the release runs 16 and 28 min)

Before it, the release had been signed off in one clone over three ``make`` runs. The first one, at
commit 1e05163, built both levels from the RTL, signed the tile off and failed the fabric on the
port skew of the spare flop that heads scan chain 33 (``runs/wsf_fabric/21-candidate-port-
skew.rst``). The tree stage was fixed (commits f71e3eb and b87945e), the clone was moved to b87945e,
and ``make signoff`` ran again in the same clone. Its stage keys found every tile stage and the
fabric's synthesis to placement current, so it rebuilt the fabric from the tree stage on, ran both
sign-offs and then the project's checks, which all passed but the spare check on the fabric's final
database (below). The final stage was fixed (commit 5b59122) and run again in the clone, followed by
the fabric's sign-off and the checks that read the final database's cells, and then the hand-off and
the release runs. Between 1e05163 and 5b59122 the flow changed only in those two stages, besides the
ECO stage, documents and records. That is why the clean-checkout run above was made.

.. list-table:: wall times of the earlier runs
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - start
     - wall time
   * - first ``make signoff`` (1e05163): tile, synthesis to views
     - 18:16
     - 46 min
   * - the first run's fabric, synthesis to GDS, and its sign-off (failed on port skew)
     - 19:02
     - 60 min
   * - second ``make signoff`` (b87945e): fabric from the tree stage to GDS (route 19 min, six
       router iterations), the tile's sign-off beside it
     - 20:08
     - 39 min
   * - the second run's fabric sign-off
     - 20:47
     - 11 min
   * - the project's checks (fabric scan shift about 13 min, flat timing about 11 min)
     - 20:58
     - 26 min
   * - the fabric's final stage again (5b59122), its sign-off and four checks
     - 21:25
     - 9 min (sign-off 8 min)
   * - ``make handoff -j3`` (5b59122), with both ``--release`` runs beside it
     - 21:34
     - 42 min (the release runs 16 and 28 min)

The first run's tile and the tile built beforehand at commit 395b1d1 write the same GDS, DEF,
netlist and parasitics, dates aside.

Sign-off
--------

.. list-table:: sign-off figures (``runs/signoff.csv``) against release 1.0
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - 
     - ``wsf_tile`` 1.0
     - ``wsf_tile`` 1.1
     - ``wsf_fabric`` 1.0
     - ``wsf_fabric`` 1.1
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
   * - setup at SS
     - +11.6 ps
     - +10.4 ps
     - +19.3 ps
     - +4.3 ps
   * - hold at FF
     - +14.5 ps
     - +15.6 ps
     - +8.8 ps
     - +12.5 ps
   * - cell area
     - 4,249.5 um\ :sup:`2`
     - 4,287.8 um\ :sup:`2`
     - 3,007.5 um\ :sup:`2`
     - 2,990.2 um\ :sup:`2`
   * - wire
     - 180,260 um
     - 180,630 um
     - 279,843 um
     - 267,863 um
   * - power under the power virus (TT)
     - 9.455 mW
     - 9.504 mW
     - 87.16 mW
     - 87.13 mW
   * - port-register skew
     - 14.2 ps
     - 16.6 ps
     - 33.4 ps
     - 12.3 ps
   * - clock power (sign-off's ``Clock`` group)
     - 2.79 mW
     - 2.82 mW
     - 2.91 mW
     - 2.58 mW
   * - static IR drop (the tile over its pins, the fabric from the bumps)
     - 0.26%
     - 0.22%
     - 1.53%
     - 0.80%

The die areas are release 1.0's (7,005.7 and 74,839.5 um\ :sup:`2`, under the goals of 7,006 and
74,840). Not applicable at either level: frozen, antenna, rebuilt, faults and record (written by
``--record``, compared by the release runs), and at the tile levels.

Three figures are worse than release 1.0's:

- The tile's setup at SS is 1.2 ps lower on the release's own path (``lane[3].u_deque/empty`` to
  ``u_ring_port/out_payload[17]``), with the spare clusters placed among its cells.
- The fabric's setup at SS, +4.3 ps, is on the core inputs into the tiles
  (``core_push_valid[27]`` into ``u_tile6``). Their budgets count from the port registers' clock,
  and the routed top's flops now stand 4.2 ps after the tiles' registers at SS and 3.0 ps before
  them at FF, where the first candidate had them 8.7 and 10.1 ps early. The tap targets trade the
  core inputs' setup at SS against their hold at FF, and the hold side had cost release 1.0's
  +8.8 ps. Release 1.0's worst path (``u_stop7/ring_holder[0]`` to ``u_tile7/ring_out_taken``)
  is no longer the worst.
- The fabric's clock skew over every sink is 112 ps (release 1.0: 64 ps) because the spare
  flops are clocked from their taps, 40 to 100 ps before the top's flops. The sign-off's clock
  checks pass.

The project's checks
--------------------

.. list-table:: the project's checks
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release 1.0
     - release 1.1
   * - flat timing, setup at SS
     - +11.6 ps (+31.3 ps across a tile boundary)
     - +9.7 ps, inside a tile (+38.2 ps across a tile boundary)
   * - flat timing, hold at FF
     - +11.3 ps
     - +9.7 ps (``core_push_data[488]`` into ``u_tile1``)
   * - tile-pin clock spread, SS / FF
     - 5.5 / 2.2 ps
     - 6.2 / 4.9 ps (limit 10 ps)
   * - static IR drop at each tile placement, both levels, 1.25 times the virus power
     - 1.00% to 1.25%
     - 0.98% to 1.20% (limit 3%)
   * - scan shift
     - every chain
     - 4 tile chains; 34 fabric chains, 32 and 33 of 1,373 flops with the spares
   * - SLVT share
     - 0.09%
     - 0.07% over both levels (limit 25%)
   * - channels
     - 11.916 to 12.000 um
     - 11.916 to 12.000 um (limit 12 um)
   * - tile utilization
     - 59.8% at floorplan
     - 60.23% at floorplan with 31.7 um\ :sup:`2` of spares, 65.45% final
   * - spare cells
     - 
     - passed at both levels: 16 clusters in the tile and 49 in the fabric, every point within
       22.5 and 23.1 um of a cluster (reach 24 um), every listed change mapped
   * - Icarus four-state runs
     - passed
     - passed

Every check above ran in the clean-checkout run at 670a371, on its final databases, and passed
with these figures (``make -k checks check-flat-timing check-ir-levels``, 25 minutes). In the
earlier runs the second ``make signoff``'s spare check had failed the fabric's final database:
833 spare gates and ties had dont_touch 0, since the fabric's final stage reads the ECO stage's
DEF, which does not carry the flag. The final stage sets the flag again since commit 5b59122.

Flat hold at FF is 1.6 ps below release 1.0's, on the core inputs into the tiles. At FF the
routed top's flops stand 3.0 ps before the tiles' registers, and those inputs' budgets count from
the port registers' clock. Flat setup at SS is 1.9 ps below release 1.0's, on the tile's own
path.

The clock against release 1.0
-----------------------------

.. list-table:: the fabric's clock
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - release 1.0
     - release 1.1
   * - branch buffers with every load in their own channel, at global route
     - 31 of 63 (the stock tree)
     - planned 67 of 70, leaves 8 of 8; tree builder's 33 of 33 and 245 of 245
   * - hold cells, tree stage and global route's repair
     - 821 and 815
     - 518 and 39
   * - tile pins, tree stage and global route, mean at SS / FF
     - 
     - 355.0 and 371.5 ps / 200.4 and 214.1 ps
   * - the top's flops, tree stage and global route, mean at SS / FF
     - 
     - 567.9 and 589.5 ps / 322.0 and 340.4 ps
   * - the top's flops against the tiles' registers: tree stage, global route, extracted (SS)
     - 
     - +11.1, +16.2, +4.2 ps
   * - the same at FF
     - 
     - +0.1, +4.6, -3.0 ps
   * - port-register skew at sign-off
     - 33.4 ps
     - 12.3 ps
   * - tile-pin clock spread, extracted, SS / FF
     - 5.5 / 2.2 ps
     - 6.2 / 4.9 ps
   * - clock power at TT (sign-off's ``Clock`` group)
     - 2.91 mW
     - 2.58 mW

The top has no clock gate, so its clock power is the same under the power virus. The tree stage
and global route do not agree within a few ps: global route reads every clock arrival 14 to 22 ps
later, and the top's flops 5.1 ps (SS) and 4.5 ps (FF) later against the tiles' registers. The
tap targets allow for the whole move from the tree stage to the extracted database, 6.8 ps at SS
and 3.1 ps at FF, measured in the first candidate (``runs/wsf_fabric/21-candidate-port-skew.rst``),
and the extracted database came out 4.2 ps late at SS and 3.0 ps early at FF, since one trim
cannot meet both corners. Global route's repair added 39 hold cells against the tree stage's 518.
The release 1.0 figures at the tree stage and global route are those of fabric record 16.

Hand-off
--------

``make handoff -j3`` ran in the clean clone at 670a371 from 01:02 to 01:43, exit 0, and wrote 54
files. Its manifest reads:

.. code-block:: text

   # Juliet-WSF hand-off, built from commit 670a37100a1f8eddf9aa6f49c7c62905cbbba0a2
   # the tree was clean
   # sign-off of wsf_tile: PASS, its 31 inputs unchanged
   # sign-off of wsf_fabric: PASS, its 35 inputs unchanged

Against the hand-off built at 5b59122, 45 of the 54 files have the same sha256. The nine others
are the two streams and six parasitics files, which differ only in their date fields, and the
stream check's report, which names the clone's path. Every Liberty view, abstract and netlist is
the same, and so are the view checks' reports.

Every view check passed, every item at every corner within its 3 ps tolerance. The worst
difference between the views and the netlist, over SS, TT and FF, was 1.44 ps (tile) and 1.29 ps
(fabric) at the inputs with an 80 ps edge, 0.14 and 0.16 ps at the outputs, and 0.00 at the
inputs with the ``BUFx2_ASAP7_75t_R`` driver. The late view read alone failed as it must: hold at
outputs +26.25 ps at the tile (``core_pop_valid[1]``) and +39.84 ps at the fabric
(``scan_out[16]``).

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels in the clean clone at 670a371,
beside the hand-off, each with its own ``--out`` folder (``build/release/NAME``), the tile at
``-j 3`` and the fabric at ``-j 4``, from 01:02:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wsf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS wsf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 16 minutes and the fabric's 28 (its DRC check 1,659 s). The record check
compared every figure with ``runs/signoff.csv`` as the clean run's sign-off wrote it, which is the
file as committed, and found each within its tolerance. The runs at 5b59122 had given the same
verdicts (tile 16 minutes, fabric 28). ``signoff/pending`` lists no row under ``wsf_tile`` or
``wsf_fabric``.

Spare cells and the ECO rehearsals
----------------------------------

Each cluster is 17 spares and a tie cell, 1.983 um\ :sup:`2`. The tile holds 16 clusters on a
20.4 um grid, 288 cells and 31.7 um\ :sup:`2` (0.74% of its cell area); the fabric holds 47 along
its channels and two at the distributor's credit flops, 882 cells and 97.2 um\ :sup:`2` (3.25% of
the top's own cell area). Every point of the tile's core lies within 22.5 um of a cluster's
farthest cell and every point of the fabric's channels within 23.1 um, against a reach of 24 um,
and the spare check maps every listed change onto the clusters within reach of its copies
(all six of the tile's, all seven of the fabric's). The die areas are release 1.0's.

The tile's ECO rehearsal (``STEAL_ENABLE``, ``runs/wsf_tile/17-eco-rehearsal.rst``) ran on the
tile of commit 395b1d1, which has the same layout as this release's tile. It mapped the change
onto 17 spare gates and one spare flop, routed its 37 nets in five rounds with six held nets
routed again, kept every other wire and every base layer, and gave SIGNOFF PASS on its own
configuration: +10.2 ps setup at SS, +15.6 ps hold at FF, no cell added, removed, moved or
resized, and the equivalence with the changed RTL's synthesis proved at every point. It ran
again on this release's tile with the mapper's wiring charge
(``runs/wsf_tile/19-eco-rehearsal-release.rst``): four rounds, three held nets routed again,
SIGNOFF PASS at +9.5 and +15.6 ps. With the stage's later branch routes it failed sign-off on
cut shorts at the branches' anchor pins (same record).

The fabric's rehearsal (``IDLE_HOLD``) ran first on the first candidate's fabric
(``runs/wsf_fabric/22-eco-rehearsal.rst``) and then on this release's fabric with the stage's
wiring charge and branch routes (``runs/wsf_fabric/23-eco-rehearsal-release.rst``). Its route has
converged in neither: every round ended with markers in the central channel's west segment, so
no ECO database exists, and neither its equivalence proof, its base-layer check nor its sign-off
ran. It has a row of ``signoff/pending``; neither level has one.

What was not run
----------------

- The fabric's ECO rehearsal past its route (above).
- The spare flops' scan route was not estimated (design review S9).
