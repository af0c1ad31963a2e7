Release 1.0.1: hand-off views safe for hold, on the layout of release 1.0
=========================================================================

Release 1.0.1 is commit 1aed6f6. Its layout is release 1.0's: the commits since ef632ad change
the hand-off's view scripts, the tile's stage keys (which now name paths from the checkout), and
documents, and nothing that a flow stage, a sign-off check or a project check reads as design
input. What changed for the chip is the Liberty views. Each level now has a late and an early view
at each corner, read as the max and the min library. The late view carries the latest
clock-to-output arrival and the early view the earliest, so hold at a block output is no longer
read at the latest arrival. Each data input's rise and fall capacitance is calibrated for the
``BUFx2_ASAP7_75t_R`` that the port budgets assume at every input. The view check now judges setup
and hold at inputs and at outputs at every corner, with an edge and with that driver, and nothing
is left unjudged.

The run
-------

``make signoff`` ran in a fresh clone of da2a4b6 with an empty build folder and the locked limit
files beside the clone, in one invocation at the flow's fixed thread counts (tile eight, fabric
twelve). The clone was then moved to 1aed6f6, whose difference from da2a4b6 is the hand-off's
scripts (``flow/handoff.mk`` and ``flow/handoff/``), the integration notes and the README, and
``make handoff -j3`` ran there. The machine was shared with other runs at lower priority
throughout, so the wall times are longer than release 1.0's.

.. list-table:: wall times of ``make signoff`` (09:22 to 12:50, exit status 0)
   :header-rows: 1

   * - step
     - wall time
   * - tile, synthesis to views (detailed route 24 min)
     - 64 min
   * - tile sign-off (alongside the fabric's flow)
     - 50 min
   * - fabric, synthesis to GDS (detailed route 51 min)
     - 79 min
   * - fabric sign-off
     - 25 min
   * - the project's own checks
     - 40 min
   * - total
     - 3 h 28 min

Both sign-offs gave SIGNOFF PASS, now with the lock compared (``lock`` PASS, 2 of 2 items, at
both levels): ``wsf_tile`` 28 checks passed, ``wsf_fabric`` 29. ``runs/signoff.csv`` came out
the same, figure for figure, as release 1.0's, and every project check passed with release 1.0's
figures:

.. code-block:: text

   PASS scan: 4 chains of wsf_tile
   PASS scan: 34 chains of wsf_fabric
   all levels      RVT 136337  LVT 120171  SLVT    232  SLVT share  0.09% (limit 25%)  ok
   PASS channels: 10 channels, none wider than 12.0 um
   PASS utilization
   SS spread 5.5 ps (limit 10 ps)
   FF spread 2.2 ps (limit 10 ps)
   PASS fourstate
   func SS setup: worst 11.6 ps, 0 violating endpoints
   func SS setup crossing a tile boundary: worst 31.3 ps
   PASS ir-levels: every placement and rail within 3% (21.0 mV) at 1.25 times the power

The layout is release 1.0's. Every stage log of both levels, from the tile's floorplan and the
fabric's floorplan to their final stages, is the same line for line as in the release 1.0 run,
times, paths and memory aside.

The views
---------

``make handoff -j3`` in the clone at 1aed6f6 built every view from the run's sign-off netlists
and parasitics. Each corner's view is written in an OpenSTA session of its own. The largest
differences of the check, view minus netlist, over every port and both edges:

.. list-table:: view check (``build/handoff/checks/LEVEL_views.txt``), tolerance 3 ps
   :header-rows: 1

   * - check, at SS, TT and FF
     - ``wsf_tile``, edge
     - ``wsf_tile``, driver
     - ``wsf_fabric``, edge
     - ``wsf_fabric``, driver
   * - setup at inputs
     - +0.27 to +1.30
     - 0.00
     - -0.51 to +1.31
     - 0.00
   * - hold at inputs
     - -1.24 to -0.14
     - 0.00
     - -1.31 to +0.51
     - 0.00
   * - setup at outputs
     - -0.02 to +0.13
     - the same
     - -0.10 to +0.16
     - the same
   * - hold at outputs, at the earliest arrival
     - -0.12 to +0.02
     - the same
     - -0.15 to +0.10
     - the same

Every item passed. The calibrated input capacitances lie between 0.66 and 1.19 times the
model's capacitance of the pin and its wire at the tile, and between 0.43 and 1.19 times at the
fabric; the early views take the smaller values, since OpenSTA's driven wire reaches the
registers sooner than the edge at the pin that the tables start from. Read alone, as a view with
one clock-to-output arc, the late view fails the same check at SS, as release 1.0's views would:

.. code-block:: text

   hold at outputs      354   +11.78   +26.30  core_pop_valid[0] fall   FAIL
   FAIL wsf_tile, SS, 80 ps edge, late view alone: hold at outputs differs by +26.30 ps at core_pop_valid[0] fall
   hold at outputs     2220   +22.72   +38.86  scan_out[16] rise        FAIL
   FAIL wsf_fabric, SS, 80 ps edge, late view alone: hold at outputs differs by +38.86 ps at scan_out[16] rise

The fabric's figure is larger than release 1.0's 37.2 ps because its netlist is now timed through
the tiles' early views for hold, which release 1.0's single views read at the latest arrival. The
tile's figure is the one that release 1.0's view check printed without judging it.

``make handoff -j3`` took 68 min (12:51 to 13:59) with exit status 0 and wrote 54 files, the
six views of each level in place of release 1.0's three and the two single-arc tables added. The
manifest reads:

.. code-block:: text

   # Juliet-WSF hand-off, built from commit 1aed6f644d1f76a48956011e3162d1a69c362cf3
   # the tree was clean
   # sign-off of wsf_tile: PASS, its 31 inputs unchanged
   # sign-off of wsf_fabric: PASS, its 35 inputs unchanged

Every other view check passed as in release 1.0 (GDS, LEF and SDC round trips). The activity
annotates 99.99% of the pins at both levels, and the IR maps read what release 1.0's did: the
tile 0.329% on VDD over its pins, the fabric 1.907% from the bumps at ``clkbuf_5_16__f_clk_top_net``,
and the sums at each placement 1.14% to 1.25%, all at 1.25 times the virus power.

What was not run
----------------

``signoff run --release`` was not run for 1.0.1, since its verdicts rest on the same sign-off
inputs as release 1.0's ``--release`` runs. The views are checked only with the edge and the
``BUFx2_ASAP7_75t_R`` driver; with another driver the inputs read through the views are not
checked. At the inputs, the comparison with the driver holds by construction, since the input
capacitances were calibrated on it, so it tests that the calibration reached its targets and was
written into the views; the comparison with the edge tests the tables themselves. The tile views
that the fabric's own flow and sign-off read (``build/wsf_tile/views``) are unchanged and still
carry one clock-to-output arc; the fabric's hold across the tiles' edges rests on the flat timing
check (+11.3 ps at FF, and +12.2 ps on the paths that cross a tile boundary).
