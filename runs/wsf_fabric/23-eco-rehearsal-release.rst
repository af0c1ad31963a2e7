Fabric ECO rehearsal on release 1.1's fabric: spares away from the dense channel, branches
==========================================================================================

Record 22 left the fabric's rehearsal (``IDLE_HOLD``) with a route that did not converge on the
first release 1.1 candidate. This record runs it on release 1.1's fabric and changes the stage
where record 22 found the cause. The change, its patch, bench and synthesis are record 22's. The
base is the final stage of release 1.1's fabric as the runs at 5b59122 built it (the
clean-checkout run at 670a371 writes the same DEF, netlist and stream, dates aside), with that
run's tile: ``make eco-route ECO=wsf_fabric_idle_hold ECO_BASE=FOLDER ECO_TILE=TILE
ECO_THREADS=4``. The bench on the patched RTL passed all twelve runs again (23:01, with the
figures of release 1.0).

Cause found in record 22
------------------------

Every router marker of record 22 lay in the central channel's west segment (x = 52 to 103 um),
where ``flow/eco/wiring.py`` now reads the busiest of M2 to M5 47% to 76% full around the
spares that the mapper had taken (clusters 10, 36 and 37); the vertical channels' clusters stand
at 35% or less. Two more things made the route hard there:

- Every changed net was routed whole. With the mapping below, 17 of the 43 changed nets are nets
  of the base that only gain a spare's input (``table_index[2]``, ``u_distributor/_1760_`` and
  the like, with up to nine pins among the distributor's cells), so the route took up wires that
  did not need to move, in the densest place.
- The router repeats a round exactly. A short against supply wiring names no signal net that the
  next round could add, so the same marker came back: a short against VDD on M4 at (87.27, 96.92)
  ended rounds 3 and 4 of the first run below in the same place.

Changes to the stage
--------------------

- Mapper (e633c4f): a spare's distance counts the wiring around it, 400 um for the whole of the
  tracks on the busiest layer above a share of 0.35 (``doc/plan.rst``, Metal-only ECOs).
- Route (e50bf8b, 2f77291):

  - a changed net that only gains pins keeps its wires (``eco_apply.tcl``), and the router is
    given its new pins and the base pin nearest them, the anchor; its own wires are held under
    another name, less the statements that reach into the anchor's cell, and the branch is added
    to them when the routes are written back;
  - a router marker that no blockage caused, and whose nets were routed already, gets a blockage
    on its place, as a marker of the check does (not on M2);
  - rounds that the router leaves with markers, and routes that ended while the stage was
    stopped, are written down and read back.

Runs
----

The mapper with the wiring charge took 19 spare gates and two spare flops in clusters 4, 5, 8, 9,
11 and 12 of the vertical channels at x = 4 and x = 100 um, each spare at a share of 0 to 0.40,
and ``spare_sdfh_10`` (0.42) at the central channel's east end, against clusters 10, 36 and 37
(0.47 to 0.76) without it. The patch is record 22's, 56 connection changes, now with 43 nets to
route (40 before), and the mapper's simulation of the patched base agreed with the changed
netlist at all 5,039 endpoints.

.. code-block:: text

   [INFO ECO-2] register new:u_idle/fabric_idle$_SDFF_PP0_ on spare flop spare_sdfh_10, 46.0 um
                from the patch, 0.42 of the tracks taken around it
   [INFO ECO-2] register u_config/idle_hold$_SDFFE_PP0P_ on spare flop spare_sdfh_4, 76.5 um from
                the patch, 0.22 of the tracks taken around it
   [INFO ECO-2] NOR2x1_ASAP7_75t_L _19_ on spare spare_nor2_24, 1.0 um from the middle of its
                connections, 0.00 of the tracks taken around it
   [INFO ECO-2] patched base against the changed netlist: 5039 endpoints, 0 differ, 0 missing
   [INFO ECO-2] 56 connection changes, 43 nets to route again, 19 new nets

Each route ran at four threads, with eight router iterations a round unless stated; a round took
13 to 22 minutes and up to 12 GB. The runs, in order:

.. list-table:: route rounds on release 1.1's fabric
   :header-rows: 1
   :widths: 30 70

   * - stage
     - rounds (nets routed, router markers; for a round without router markers, the check's
       markers between nets that the base lacks)
   * - wiring charge, every changed net routed whole (e633c4f)
     - 43, 4; 46, 0 and 36 (34 of them corner spacing against held wiring); 24, 2; 25, 2. The
       short against VDD at (87.27, 96.92) on M4 ended rounds 3 and 4 alike; stopped in round 5.
   * - the same, with every held signal net within 0.3 um of a router marker taken up (not kept)
     - round 2: 105, 44. The added nets crowded the same place; stopped.
   * - no wiring charge, branches and blockages (e50bf8b, ``ECO_WIRING_CHARGE=0``)
     - 40, 25, on record 22's spares in the central channel; stopped.
   * - wiring charge, branches and blockages (2f77291; rounds 1 to 3 read back from earlier runs)
     - 43, 1; 43, 6; 47, 4; 51, 0 and 39 (34 corner spacing, four end-of-line, one short); 26, 3;
       29, 7; stopped in round 7.
   * - the same with 20 router iterations a round (``ECO_ROUTE_ITERATIONS=20``)
     - 43, 2; 44, 0 and 29; 15, 3; 15, 3; stopped in round 5.

Round 1 of the fourth run has no blockage, and rounds 2 and 3 ran before a marker's blockage was
judged against the blockages from before its round (2f77291); no marker of theirs lay on a
blockage, so the final stage gives the same rounds, and they were read back.

The route has not converged. The wiring charge and the branch routes took the first round from 4
router markers (and 19 in record 22) to 1 or 2, and a round without router markers came at the
fourth round, but each such round's check then finds markers between the new routes and the
held wiring (39 and 29), nearly all corner spacing, which the router does not keep against
special wiring. The nets sent back with blockages then meet the distributor's held wiring again
on M2, where the router reaches the cells' pins, and the rounds alternate between a few router
markers and a few dozen check markers. Of the 180 markers of these runs (router and check), 102
lie in x = 50 to 90 um, y = 90 to 100 um of the central channel's west segment, where the
branches of the distributor's nets run east to the vertical channel at x = 100 um, and every
router marker lies within x = 53 to 100 um, y = 91 to 114 um (picture below, from the spliced
database of round 4 of the fourth run: changed nets in blue, held nets routed again in orange).
Both runs were stopped, after six and four rounds, so that this record and the release could
land.

.. image:: 23-eco-rehearsal-release.png
   :width: 100%

What was not run
----------------

- No round ended without markers, so no ECO database, stream, wire or base-layer check, timing,
  equivalence proof or ``signoff run signoff/wsf_fabric_idle_hold.toml`` exists for the fabric.
  ``signoff/pending`` keeps its row.
- On the tile the branch routes later failed sign-off on cut shorts at their anchor pins (tile
  record 19), so a database written back from these rounds would have carried the same fault.
- Not tried: routing the held distributor nets near the markers again as a group from the start,
  a patch that takes its inputs from the configuration decoder's nets instead of the
  distributor's, anchors chosen by the wiring along the branch rather than by distance, and the
  router's own incremental mode with the wires of nets at pins without access taken up (the
  sign-off command's notes on closing, ``signoff help closing``, report 40 hold buffers routed so
  in 15 minutes on another block; fabric record 15 saw the whole die routed again that way).
