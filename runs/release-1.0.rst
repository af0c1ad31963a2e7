Release 1.0: clean-checkout sign-off, hand-off and release runs of commit ef632ad
==================================================================================

Release 1.0 is commit ef632ad. This record is its run: ``make signoff`` in a fresh clone of that
commit with an empty build folder, in one invocation at the flow's fixed thread counts (tile
eight, fabric twelve), then ``make handoff -j2`` in the same clone, then ``signoff run
signoff/NAME.toml --release`` at each level, each with its own ``--out`` folder.

.. image:: release-1.0-fabric.png
   :width: 100%

The fabric's final database of the run: tiles in grey, the ring stops' and the fabric's own cells
in the channels, clock wires in red.

``make signoff``
----------------

It started at 01:18:40 and ended at 03:35:09 with exit status 0: 2 h 16 min of wall time.

.. list-table:: where the time went
   :header-rows: 1

   * - step
     - wall time
   * - tile, synthesis to views (route 23 min, ECO 23 min)
     - 54 min
   * - tile sign-off (alongside the fabric's flow)
     - 24 min
   * - fabric, synthesis to GDS (global and detailed route 25 min, eight router iterations;
       ECO 2.5 min, Vt swaps only, no cell added)
     - 37 min
   * - fabric sign-off
     - 11 min
   * - the project's own checks (fabric scan shift about 20 min, flat timing about 8 min)
     - 34 min

Both sign-offs gave SIGNOFF PASS; every check passed or had nothing to judge (lock: the clone
has no lock folder beside it, so nothing was compared there; ``signoff lock`` in the working
checkout passed; frozen, antenna, rebuilt, faults, record and, at the tile, levels: nothing listed,
nothing to compare or not applicable).

.. list-table:: sign-off figures (``runs/signoff.csv``)
   :header-rows: 1

   * - 
     - ``wsf_tile``
     - ``wsf_fabric``
   * - verdict
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - setup at SS, hold at FF
     - +11.6 ps, +14.5 ps
     - +19.3 ps, +8.8 ps
   * - die area (goal)
     - 7,005.7 um\ :sup:`2` (at most 7,006)
     - 74,839.5 um\ :sup:`2` (at most 74,840)
   * - cell area
     - 4,249.5 um\ :sup:`2`
     - 3,007.5 um\ :sup:`2`
   * - static IR drop, VDD and VSS
     - 0.264% and 0.210% over its pins (limit 0.6%)
     - 1.525% and 1.153% from the bumps (limit 1.8%)
   * - port-register skew, SS and FF
     - 14.2 ps and 8.4 ps (limit 56 ps)
     - 24.5 ps and 33.4 ps (limit 56 ps)
   * - power under the virus, TT
     - 9.455 mW
     - 87.16 mW
   * - router, DRC, LVS
     - no violation, clean, clean
     - no violation, clean, clean
   * - coverage, lines and branches
     - 100% and 100%
     - 99.4% and 99.2%
   * - mutants, all and control
     - 96.7% and 100% (29 of 30)
     - 93.3% and 100% (28 of 30)
   * - bench goals
     - steal rate 1.000, latency 14 cycles, push and pop rate 1.0
     - the same

The project's own checks in the same invocation all passed:

.. code-block:: text

   PASS scan: 4 chains of wsf_tile
   PASS scan: 34 chains of wsf_fabric
   all levels      RVT 136337  LVT 120171  SLVT    232  SLVT share  0.09% (limit 25%)  ok
   PASS channels: 10 channels, none wider than 12.0 um
   floorplan 59.75% in the fixed outline (sized at 58%, placement density 70%)
   PASS utilization
   SS spread 5.5 ps (limit 10 ps)          FF spread 2.2 ps (limit 10 ps)
   PASS fourstate
   func SS setup: worst 11.6 ps, 0 violating endpoints
   func SS setup crossing a tile boundary: worst 31.3 ps
   func FF hold: worst 11.3 ps, 0 violating endpoints
   PASS flat-timing func SS / func FF / shift SS / shift FF
   PASS ir-levels: every placement and rail within 3% (21.0 mV) at 1.25 times the power
                   (1.00% to 1.25% a rail)

Repeatability
-------------

The tile's sources have not changed since commit 514480d, whose tile was built in a clean clone at
another path of the same length in the previous round. Every stage log of the two tiles is the
same line for line once times and the clone's folder name are set aside, the two final databases
write the same DEF, the three Liberty views are the same byte for byte, and KLayout finds the two
GDS files' layouts identical (the files differ in their headers' dates).

The fabric's stage logs, from synthesis through the ECO, are the same as those of the development
run of ``runs/wsf_fabric/15-slow-route.rst`` (whose tree and route ran with the commands of
0bb233a and its ECO with those of 2f35e47, as in ef632ad), the router's violation counts per
iteration among them (18,265, 4,106, 3,049, 205, 3, 1, 1, 0). The sign-off figures of both levels
are the same as those recorded from the development run, so ``runs/signoff.csv`` did not change.

``make handoff``
----------------

``make handoff -j2`` ran in the same clone from 03:11 to 04:07 (56 min, most of it the power
virus's gate-level run). It started when both sign-offs had ended, while the project's checks
(the fabric's scan shift, flat timing and the IR of both levels) still ran; it reads only the
sign-off's files and the tile's final GDS and abstract, which were complete by then. It
built the 46 files of ``build/handoff`` and ended with status 0. Its manifest opens:

.. code-block:: text

   # Juliet-WSF hand-off, built from commit ef632ad3be92b87bda06b985d53321b84f1b3e0c
   # the tree was clean
   # sign-off of wsf_tile: PASS, its 31 inputs unchanged
   # sign-off of wsf_fabric: PASS, its 35 inputs unchanged

Each view's own check passed:

- Liberty against the netlist with SPEF, every port, 80 ps edge at each input, tolerance 3 ps:
  the largest difference was 1.31 ps (``wsf_fabric``, setup at inputs, FF) and 1.30 ps
  (``wsf_tile``, setup at inputs, SS). Hold at outputs read at the earliest arrival, which the
  view cannot give, differs by up to 37.2 ps at SS (``fabric_idle``) and is not judged; with a
  ``BUFx2_ASAP7_75t_R`` at each input the view reads up to 6.1 ps off the netlist (not judged).
- LEF: 861 pins on the tile and 4,435 on the fabric, one for each port bit, each on one edge
  (the fabric's east edge has none), obstructions on M1 to M6 (tile) and M1 to M7 (fabric),
  the fabric's supply as 37 and 38 M8 straps, 98 M9 straps a rail and 16 bump pads a rail; both
  read back by OpenROAD.
- GDS: one top cell each, every cell defined and holding shapes but the ``wsf_monitor`` black
  box, every kit cell as the kit draws it, and the fabric's eight ``wsf_tile`` placements the
  same as the tile's own GDS cell by cell; no shape of the top on M1 to M6 inside the eight
  monitor keep-outs.
- SDC: read back and written again, the same, with the same worst slacks.

Power-virus activity: the SAIF files cover the bench's window, 469.28 ns to 13,909.28 ns (12,000
cycles of ``clk``), with push and pop rates of 1.0000 and 1.317 stolen descriptors a cycle, and
annotate 99.99% of the pins at each level (108,963 of 108,976 in the tile, 930,116 of 930,220 in
the fabric). Toggle rates a cycle: the clock gates' outputs 2.0 (their enables held high), the
deque entries 0.0042 (at most 0.13), the ring stops' body registers 0.44, the tiles' ``ring_in``
0.42 and ``ring_out`` 0.14.

IR maps at 1.25 times the virus power (TT, 0.70 V; the tile at 11.819 mW over its own pins, the
fabric at 108.955 mW from the bumps):

.. code-block:: text

   map                      rail  worst mV   share  where
   wsf_tile                 VDD      2.306  0.329%  FILLER_300_7 (1.485, 82.350)
   wsf_tile                 VSS      1.841  0.263%  FILLER_300_7 (1.485, 82.080)
   wsf_fabric               VDD     13.347  1.907%  clkbuf_5_16__f_clk_top_net (288.630, 48.330)
   wsf_fabric               VSS     10.089  1.441%  FILLER_522_5339 (288.792, 141.480)
   levels at u_tile0        VDD      8.730  1.247%  u_tile0/FILLER_300_7 (13.581, 87.486)

The sum of both levels at each tile placement lies between 1.00% and 1.25% a rail (limit 3%);
u_tile0's VDD above is the worst.

Release runs
------------

``signoff run signoff/NAME.toml --release`` then ran at both levels side by side in the same clone,
each with its own ``--out`` folder (``build/release/NAME``), the tile at ``-j 3`` and the fabric at
``-j 4``, from 04:11:48:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wsf_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS wsf_fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's run took 22 minutes and the fabric's 36 (its DRC check alone 2,184 s, alongside its
other checks and the tile's run). The record check compares each figure with ``runs/signoff.csv`` and found every one the same.
The lock check had nothing to compare in the clone, as in ``make signoff``'s runs; ``signoff
lock`` in the working checkout passed.

Release 1.0 therefore stands on commit ef632ad with SIGNOFF PASS at ``wsf_tile`` and at
``wsf_fabric``, the project's checks passing, and the hand-off built and checked from the same
run. Nothing stands in ``signoff/pending``.
