The planned clock routed, through the ECO and sign-off
======================================================

Record 17's run 3 (the tree of commit e7e4bd6 on the tile of release 1.0) stopped at global
route. Its global-route database went on here through the route, ECO and final stages as
``make fabric-all`` runs them, and the final layout through the fabric's sign-off. The flow is
that of e7e4bd6, with no change: the route stage in its own session and the ECO's clock steps on
the new tree's taps both ran as committed.

Every stage key hashes the thread count, so a make at eight threads would have taken every stage
again from the floorplan. The keys of floorplan to global route matched run 3's databases at four
threads, so the run used ``make fabric-all FABRIC_THREADS=4`` and reran only the route, ECO and
final stages. The flow's own setting is twelve threads, and the router's result depends on the
thread count, so the route below is not what a release make would give.

Detailed route
--------------

The route went clean at the 7th iteration in 65 minutes, faster than release 1.0's fabric
(clean at the 8th at twelve threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14290.
   [INFO DRT-0199]   Number of violations = 2480.
   [INFO DRT-0199]   Number of violations = 1974.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 262224 um.
   Total number of vias = 226965.
   route: 16 M3 strips removed

The six markers of the 5th and 6th iterations sat at three places, each cleared by the stubborn
tiles pass: the scan-enable nets of stop 2 (``net5155``, vertical channel 2 south) and of stop 4
(``net5141``, east strip) against VSS on M3, and a short of two distributor nets on M3 in the
central channel. The release's route went 18,265, 4,106, 3,049, 205, 3, 1, 1, 0 with 279,842 um
of wire and 244,076 vias. The planned tree routes with 17,600 um less wire than the release, and with
9,500 um less than record 16's trial, which only moved the stock tree's far branch buffers
(271,701 um).

ECO
---

Extracted, setup at SS was 8 ps short and hold at FF had 13.5 ps. The top's flops lie within
2.5 ps of the tiles' registers at SS and 6.6 ps early at FF, and the tile pins spread by 3.0 ps
at SS and 4.2 ps at FF:

.. code-block:: text

   routed ss: tile clk pins 378.2 ps + insertion 202.6 ps = 580.8 ps, top flops 578.3 ps (-2.5)
   routed ff: tile clk pins 220.3 ps + insertion 121.3 ps = 341.6 ps, top flops 335.0 ps (-6.6)
   clock: top flops 568.1 to 590.2 ps, mean 578.3 ps, tile registers 580.8 ps
   clock: level 0, 0 of 11 buffers to LVT, top flops 568.1 to 590.2 ps, mean 578.3 ps
   clock: level 1, 0 of 30 buffers to LVT, top flops 568.1 to 590.2 ps, mean 578.3 ps
   clock: level 2, 0 of 231 buffers to LVT, top flops 568.1 to 590.2 ps, mean 578.3 ps
   clock: setup at SS -8.1 ps, hold at FF 13.5 ps
   clock ss: tile clk pins 378.4 377.8 376.7 379.7 379.7 376.8 377.8 378.6 ps, spread 3.0 ps
   clock ff: tile clk pins 219.4 218.8 220.0 223.0 222.9 220.1 218.8 219.7 ps, spread 4.2 ps

Both clock steps found their buffers on the new tree and left them as they were. No leaf buffer
of a tap has all its flops 6 ps later than the tiles' registers, and no swap among the arms,
junctions, column and leaf buffers, flop taps and strip taps improved the balance score. The
setup round then took 15 cells to LVT and closed setup, so the stage swapped 15 cells, added
none and kept every routed wire:

.. code-block:: text

   0* |  0 |  0 | 0 | 0 | 0 | +0.0% |  -8.120 | -11.1 | -14.8 | 53 | u_distributor/flow_entry\[4\].value\[4\]$_SDFFE_PP0P_/D
   final |  0 | 15 | 0 | 0 | 0 | +0.0% |  12.808 |  0.0 |  0.0 | 21 | u_tile2/core_push_valid[3]
   eco: worst hold 13.5 ps, 0 endpoints under 0
   eco: 15 cells swapped, 0 of them to a wider or narrower cell
   eco: 0 cells added
   eco: 0 router markers

The final stage took the tile's own LEF (863 pins as routed), placed 417,477 fillers and
streamed the GDS.

Sign-off
--------

The tile's own sign-off ran first (``signoff run signoff/wsf_tile.toml -j 3``, into
``build/signoff/wsf_tile``), because the fabric's ``levels`` check reads that run, and no tile run
stood in this build. It gave SIGNOFF PASS on the tile of release 1.0 (+11.6 ps setup, +14.5 ps
hold, the release's figures). The fabric's sign-off then ran as ``signoff run
signoff/wsf_fabric.toml -j 4 --out build/signoff/clock_trial``, with no change to its
configuration. Its checks so far:

.. code-block:: text

   PASS  lock, size, design, structure, crossings, placement, grid, equiv, parasitics,
         electrical, corners, slack (30 of 30), macros, lvs, power, bench, routing (6 of 6),
         coverage, rtl, ir (2 of 2), exceptions, clocks (10 of 10), constrained, sdc, gatesim,
         mutants (2 of 2, 2,315 s)
   N/A   frozen, rebuilt, antenna

Setup at SS is +16.6 ps (``core_push_valid[11]`` into ``u_tile2``) and hold at FF +8.6 ps
(``core_push_valid[14]`` into ``u_tile3``), both on input ports into the tiles, as in the release.
The static drop is 0.84% on VDD (at ``ring_launch_309``, beside ``u_tile3``'s north-west corner)
and 0.71% on VSS, against the release's 1.53% and 1.15%, whose worst VDD drop lay at one of the
stock tree's far branch buffers (record 16).

The checks ``drc``, ``levels``, ``goals``, ``faults`` and ``record`` did not finish: the run was
stopped with the task that started it and wrote no report, so it has no verdict. The ``record`` check
compares the run's figures with the release's in ``runs/signoff.csv`` and must fail on the wire
length, as record 16's trial did (262,224 um against 279,843 um).

Figures
-------

.. list-table:: release 1.0 against the planned clock (run 3 of record 17, routed here at four threads)
   :header-rows: 1
   :widths: 40 20 20 20

   * - 
     - release 1.0 (ef632ad)
     - run 3, global route (record 17)
     - run 3, routed, sign-off run without a verdict
   * - setup at SS
     - +19.3 ps
     - +4.7 ps (after its repair)
     - +16.6 ps (routed -8.1 ps before the ECO's 15 Vt swaps)
   * - hold at FF
     - +8.8 ps
     - +19.3 ps
     - +8.6 ps (routed +13.5 ps, by the flow's own timing)
   * - port-register skew at FF
     - 33.4 ps
     - 6.1 ps
     - not read (in the unfinished run's report)
   * - tile-pin spread, SS and FF
     - 5.5 and 2.2 ps
     - 2.2 and 2.2 ps
     - 3.0 and 4.2 ps (the ECO's timing)
   * - static drop, VDD and VSS
     - 1.53% and 1.15%
     - 
     - 0.84% and 0.71%
   * - routing markers
     - 0 (clean at the 8th iteration)
     - 
     - 0 (clean at the 7th iteration)
   * - DRC
     - pass
     - 
     - still running
   * - power under the virus, TT
     - 87.16 mW
     - clock network 2.553 mW (2.932 in the release)
     - check passed, figure in the unfinished run's report
   * - wire
     - 279,843 um
     - 294,426 um (global route)
     - 262,224 um
   * - hold cells, tree stage, global route and ECO
     - 230, 815 and 0
     - 686 and 26
     - 686, 26 and 0

.. image:: 18-routed.png
   :width: 100%

The routed database (``flow/fabric/picture.tcl`` and ``picture.py``, the commands of the
``fabric-pictures`` target run on ``routed.odb``). The clock buffers (red) stand in every
channel, and the taps' trees are seen in the vertical channels and strips.

What failed or was not run
--------------------------

- The project's own checks (``make checks check-flat-timing check-ir-levels``: flat timing
  across both levels, clock spread, scan shift, IR at each placement) did not run, so the
  fabric is not signed off by the project's rules, whatever the sign-off command says.
- The route ran at four threads, not the flow's twelve, to keep run 3's databases (the keys hash
  the thread count). A make at twelve threads reruns every stage from the floorplan and may route
  differently.
- Clock power under the virus was not split out of the sign-off's power figure.
- The fabric's sign-off had not finished its DRC run, so no verdict, port-register
  skew or power figure is given.
