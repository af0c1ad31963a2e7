Tile ECO rehearsal again, on release 1.1's tile, with the wiring charge
=======================================================================

The tile's rehearsal (``STEAL_ENABLE``, record 17) ran again on the released tile with the stage
of commit e633c4f, whose mapper counts the wiring around each spare (``doc/plan.rst``, Metal-only
ECOs): ``make eco-rehearsal-tile ECO_BASE=FOLDER ECO_THREADS=3``, where FOLDER is the final stage
of release 1.1's tile as the runs at 5b59122 built it (the clean-checkout run at 670a371 writes
the same DEF, netlist and stream, dates aside). The change, the patch and the bench are those of
record 17. It ran from 23:46 to 00:25 beside the release's clean-checkout run.

.. image:: 19-eco-rehearsal-release.png

The tile after the ECO (``flow/eco/picture.py``): the spares taken into use in magenta (drawn
larger), the changed nets in blue, the three held nets routed again in orange, and the free spares
in lilac.

Mapping
-------

The patch is record 17's: the four ``steal_request`` nets are the rectification points, the
``STEAL_ENABLE`` register takes ``spare_sdfh_9`` (9.3 um from the patch), and 17 spare gates
carry the logic, with 37 nets to route. Every spare of the tile stands where 29% to 52% of the
busiest layer's tracks are taken, so the charge moves some gates to other spares: the patch now
stands in clusters 9, 10, 12, 14 and 15 (record 17: 5, 9, 10, 13 and 14), each spare at a share
of 0.29 to 0.46.

.. code-block:: text

   [INFO ECO-2] register u_config/steal_enable$_SDFFE_PP1P_ on spare flop spare_sdfh_9, 9.3 um
                from the patch, 0.46 of the tracks taken around it
   [INFO ECO-2] NOR2x1_ASAP7_75t_L _17_ on spare spare_nor2_30, 31.0 um from the middle of its
                connections, 0.29 of the tracks taken around it
   [INFO ECO-2] AO22x1_ASAP7_75t_L__A1_A2 _23_ on spare spare_ao22_12, 51.7 um from the middle of
                its connections, 0.40 of the tracks taken around it
   [INFO ECO-2] patched base against the changed netlist: 5414 endpoints, 0 differ, 0 missing
   [INFO ECO-2] 55 connection changes, 37 nets to route again, 17 new nets

Route and checks
----------------

.. code-block:: text

   [INFO ECO-4] round 1: 37 nets routed, 1 router markers
   [INFO ECO-4] round 2: 38 nets routed, 0 router markers
   [INFO ECO-4] round 2: 186 markers on 18 squares around the routed nets, 10 between nets and not in the base
   [INFO ECO-4] round 3: 12 nets routed, 0 router markers
   [INFO ECO-4] round 3: 159 markers on 16 squares around the routed nets, 6 between nets and not in the base
   [INFO ECO-4] round 4: 6 nets routed, 0 router markers
   [INFO ECO-4] round 4: 81 markers on 12 squares around the routed nets, 0 between nets and not in the base
   [INFO ECO-4] 3 unchanged nets taken up and routed again: clknet_leaf_59_clk_regs,
                lane[1].u_deque/_1086_, u_steal_engine/_1245_

Four rounds against record 17's five, with three held nets routed again against six. One of
them is a leaf net of the tile's clock tree, named by the first round's router marker; its new
route is in the sign-off's timing below. The wire check found every other net's wires as in the
base (``OTHER WIRES KEPT``), and the base-layer check every base layer, every cell placement and
all 148 cell layouts equal (``BASE LAYERS EQUAL``; 23 to 580 polygons changed on M2 to M6). On
the planted copy (``spare_ao22_10`` moved by a site, the clock net's wire taken up) both checks
failed, as they must (``BASE LAYERS DIFFER``, ``OTHER WIRES CHANGED``).

Sign-off
--------

``signoff run signoff/wsf_tile_steal_enable.toml -j 3 --record --out build/signoff/eco_tile``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 56 s
   PASS  lvs          7 of 7 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  drc          3 of 3 items passed, 893 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wsf_tile_steal_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: the rehearsal's sign-off figures (``runs/signoff.csv``)
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - record 17 (stage before e633c4f)
     - this run (e633c4f)
   * - setup at SS
     - +10.2 ps
     - +9.5 ps
   * - hold at FF
     - +15.6 ps
     - +15.6 ps
   * - wire
     - 181,228 um
     - 181,378 um
   * - power on the workload (TT)
     - 9.505 mW
     - 9.506 mW

The released tile reads +10.4 ps of setup at SS. The ECO's own worst setup path is the
released tile's, and the patch's longest path has 29.9 ps to spare (``spare_ao22_14/Y``, the
stage's timing on its own extraction). ``equiv`` proved the ECO's netlist equivalent to the
changed RTL's synthesis at every point, ``frozen`` found no cell added, removed, moved or
resized, and the bench on the patched RTL passed all twelve runs with release 1.0's figures.

With the later route: SIGNOFF FAIL
----------------------------------

The rehearsal ran once more, from 03:37 to 04:07, with the stage's later route (2f77291: a
changed net that only gains pins keeps its wires and is routed as a branch from its nearest pin,
and a router marker that repeats gets a blockage), at six threads: ``make eco-rehearsal-tile
ECO_BASE=FOLDER ECO_THREADS=6``. The mapping was the same as above. Thirteen of the 37 nets were
routed as branches, and the route converged in five rounds (1 router marker; then 18, 5, 3 and
0 markers of the check) with four held nets routed again (``clknet_leaf_59_clk_regs``,
``net813``, ``net961``, ``u_steal_engine/_1245_``). The wire check and the base-layer check
passed, the planted copy failed both, and the stage's timing read +9.5 ps setup and +15.6 ps hold.

.. image:: 19-eco-rehearsal-branches.png

Sign-off failed on two groups:

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 192 s
         fail rules/Corner_Spacing/M3: 1 ...: u_config/_013_ at 46.827 81.639 um
         fail rules/Cut_Short/V1: 7 ...: lane[2].u_deque/_1691_ at 47.331 51.651 um,
              u_config/_002_ at 45.603 81.387 um, u_config/_008_ at 46.413 81.351 um and 4 more
         fail rules/Cut_Short/V2: 2 ...: u_config/_018_ at 41.733 81.585 um, u_config/_061_ at
              48.465 79.965 um
   FAIL  drc          3 of 4 items passed, 529 s
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at
              (46.83, 81.64) in wsf_tile; stock blocks have none
   SIGNOFF FAIL wsf_tile_steal_enable (not signed off): 27 passed; failed: routing, drc

Every one of the ten markers lies inside the cell of its net's anchor pin (for example
``lane[2].u_deque/_1691_``, anchored on ``lane[2].u_deque/_4236_/A`` at 47.196 to 47.520 um,
51.570 to 51.840 um). The branch reaches the anchor pin with vias of its own beside the vias of
the net's kept wires, which the scratch session had left out within the anchor's cell, so the
two sets of cuts touch or stand too close. The stage's check counts only markers between two
nets, so these markers on one net each went on to sign-off, which caught them. The branch routes
therefore break the tile's rehearsal, and the fabric's (record 23 of the fabric) never reached a
written-back database with them. This run's figures were not kept in ``runs/signoff.csv``, which
holds those of the passing run above.

What these runs do not show
---------------------------

- A branch route whose vias at the anchor pin agree with the net's kept wires: the stage needs
  either the kept wires' own statements at the anchor held as the net's own (so that the router
  meets them as its own net), or a branch that ends on the kept wires instead of the pin. Until
  then the passing configuration of the stage is e633c4f's route.
