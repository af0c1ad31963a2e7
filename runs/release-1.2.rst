Release 1.2: a new layout with the push merge change and ``scan_en`` timed in shift
===================================================================================

Release 1.2 is commit 5ce2391. It changes the deque's push merge, so that a core that pushes and
pops every cycle can no longer hold the distributor off, and times ``scan_en`` to every SE pin in
mode ``shift``. Both levels were laid out again from the RTL. One ``make signoff`` built and
signed off both levels in a clean clone, beside the locked limits, at the flow's fixed thread
counts (tile eight, fabric twelve), and the hand-off and both release runs followed in the same
clone. The lock check compared the locked files and passed at both levels.

.. image:: release-1.2-fabric.png
   :width: 100%

The fabric's final database: tiles in grey, spare clusters in magenta (drawn larger than they
are), clock wires in red.

.. image:: release-1.2-tile.png
   :width: 60%

The tile's final database of the same run (its DEF is the development run's, byte for byte).

What changed
------------

In the push merge of each deque the distributor could push only with two entries free, and a core
won every conflict at one free entry without moving the alternation. A core that pushed and popped
every cycle kept its deque at one free entry, the distributor's descriptor at the head of the
tile's receive FIFO was never pushed, and through the credits ``ingress_tready`` stayed low for
all 32 cores. The distributor may now push at one free entry in a cycle in which the core's take
is granted, and such a conflict moves the alternation. A core that has stopped popping requests no
take once its pop port holds two descriptors, and keeps its last entry.

.. list-table:: the backpressure run's merge case (DEQUE_DEPTH 8, 49 beats)
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - release 1.1's RTL
     - release 1.2
   * - longest wait of an ingress beat
     - 391 cycles, and 40 of 49 beats still refused 400 cycles into the burst
     - 0 cycles
   * - the distributor's descriptor for core 1
     - not delivered
     - popped in cycle 9 of the burst
   * - core 1, pushes and pops
     - 
     - 249 and 249 in 249 cycles
   * - verdict
     - BENCH FAIL
     - BENCH PASS

The deque model has the new rule and the property ``dist-wait`` (the distributor loses at most one
cycle with a take granted), which fails on the old rule (``runs/model/01-protocol-models.rst``).
Every other bench run gave release 1.1's figures again.

The shift SDCs of both levels held every scan flop's SE pin at 1, and the flat timing check did
the same for the tiles' flops, so no sign-off run timed ``scan_en`` to a scan flop's SE pin. The
SE pins now stay on ``scan_en`` with its port budget. In the tile's own sign-off ``scan_en`` to an
SE pin is the worst setup path in ``shift`` (+8.14 ns at SS), and the flat check times all 43,298
SE pins of both levels: setup +4,856.5 ps at SS (+5,881.0 ps at FF), hold +123.2 ps at SS and
+47.8 ps at FF. Nothing had to be closed. With SE free the crossing search sees ``rst_n`` reach
the reset synchronizer's first stage in ``shift`` too, and the fabric's sign-off settings list
that crossing for ``shift`` as for ``func``. The flat check's planted case
(``tests/cases/shift_se_held.sdc``, every SE pin held at 1) fails as it must: ``scan_en reaches
43298 SE pins untimed``.

The clean-checkout run
----------------------

``git clone`` of main at commit 8002535, ``build`` a link to an empty folder, then ``make
signoff``: exit 0 after 2 h 51 min (20:40 to 23:30), with the cores shared for most of that time
with a development run of the same sources. Two commits were pulled into the clone while it ran,
33d9c5e before the fabric's sign-off started (the fabric's sign-off settings list the reset
crossing in ``shift``) and 5ce2391 after it (``runs/signoff.csv`` as the run wrote it). Neither
changes an input of either level's flow. The tile's and the fabric's final DEF and netlist are
byte for byte those of the development run.

.. list-table:: wall times of the clean-checkout run
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - start
     - wall time
   * - ``make signoff``: the tile, synthesis to views
     - 20:40
     - 68 min
   * - the fabric, synthesis to GDS, with the tile's sign-off beside it (19 min)
     - 21:48
     - 65 min
   * - the fabric's sign-off
     - 22:53
     - 10 min
   * - the project's checks
     - 23:03
     - 27 min

Sign-off
--------

.. list-table:: sign-off figures (``runs/signoff.csv``) against release 1.1
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - 
     - ``wsf_tile`` 1.1
     - ``wsf_tile`` 1.2
     - ``wsf_fabric`` 1.1
     - ``wsf_fabric`` 1.2
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS
     - +10.4 ps
     - +14.5 ps
     - +4.3 ps
     - +4.0 ps
   * - hold at FF
     - +15.6 ps
     - +12.6 ps
     - +12.5 ps
     - +9.8 ps
   * - cells at synthesis
     - 25,759
     - 26,899
     - 10,824
     - 10,824
   * - cell area
     - 4,287.8 um\ :sup:`2`
     - 4,392.4 um\ :sup:`2`
     - 2,990.2 um\ :sup:`2`
     - 3,014.8 um\ :sup:`2`
   * - wire
     - 180,630 um
     - 185,582 um
     - 267,863 um
     - 268,509 um
   * - timed endpoints
     - 20,950
     - 26,015
     - 23,030
     - 25,776
   * - power under the power virus (TT)
     - 9.504 mW
     - 9.544 mW
     - 87.13 mW
     - 87.48 mW
   * - port-register skew
     - 16.6 ps
     - 11.5 ps (SS)
     - 12.3 ps
     - 16.2 ps (SS)
   * - clock power (sign-off's ``Clock`` group)
     - 2.82 mW
     - 2.84 mW
     - 2.58 mW
     - 2.59 mW
   * - static IR drop (the tile over its pins, the fabric from the bumps)
     - 0.22%
     - 0.17%
     - 0.80%
     - 0.80%

The timed endpoints grew by the SE pins that ``shift`` now times (5,065 in the tile). The tile's
synthesis grew by 1,140 cells, all in the four push ports (921 to 1,208 cells each), whose 64-bit
data select maps to other gates with the take in the merge; it is 7.6% over the plan's 25,000
cells. The worst paths moved: the tile's setup is on ``lane[3].u_deque/tail_atomic`` to
``u_ring_port/out_payload[29]``, the fabric's on ``u_distributor/skid_count[0]`` to
``u_distributor/skid_data_0[34]``, and the fabric's hold on ``core_pop_ready[1]`` into
``u_tile0``.

Lines of the two sign-off runs:

.. code-block:: text

   setup/func/SS | 0.014498 ns (at least 0), lane[3].u_deque/tail_atomic$_SDFF_PP0_/QN to u_ring_port/out_payload[29]$_SDFFCE_PN0P_/D
   setup/shift/SS | 8.1422 ns (at least 0), scan_en to lane[0].u_deque/slot[4].value[25]$_DFFE_PP_/SE
   hold/func/FF | 0.012599 ns (at least 0), lane[3].u_pop_port/kept_data[31]$_DFFE_PP_/QN to lane[2].u_deque/slot[6].value[30]$_DFFE_PP_/SI
   SIGNOFF PASS wsf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS | 0.003983 ns (at least 0), u_distributor/skid_count[0]$_SDFF_PP0_/QN to u_distributor/skid_data_0[34]$_DFFE_PP_/D
   hold/func/FF | 0.009765 ns (at least 0), core_pop_ready[1] to u_tile0/core_pop_ready[1]
   port_skew/func/SS/clk | 0.016156 ns (at most 0.05599), u_distributor/port_data[50]$_DFF_P_/CLK at 0.6122, mean 0.5961
   SIGNOFF PASS wsf_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks
--------------------

.. code-block:: text

   shift SS scan_en to SE setup: 43298 of 43298 pins timed, worst 4856.5 ps
   shift FF scan_en to SE hold: 43298 of 43298 pins timed, worst 47.8 ps
   PASS flat-timing shift FF
   SS spread 4.3 ps (limit 10 ps)
   FF spread 8.8 ps (limit 10 ps)
   PASS ir-levels: every placement and rail within 3% (21.0 mV) at 1.25 times the power

.. list-table:: the project's checks
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release 1.1
     - release 1.2
   * - flat timing, setup at SS
     - +9.7 ps (+38.2 ps across a tile boundary)
     - +4.0 ps (+19.3 ps across a tile boundary)
   * - flat timing, hold at FF
     - +9.7 ps
     - +8.7 ps
   * - flat timing, ``scan_en`` to SE in ``shift``
     - not timed
     - 43,298 pins, setup +4,856.5 ps (SS), hold +47.8 ps (FF)
   * - tile-pin clock spread, SS / FF
     - 6.2 / 4.9 ps
     - 4.3 / 8.8 ps (limit 10 ps)
   * - static IR drop at each tile placement, both levels, 1.25 times the virus power
     - 0.98% to 1.20%
     - 0.93% to 1.14% (limit 3%)
   * - scan shift
     - 4 tile chains; 34 fabric chains
     - 4 tile chains; 34 fabric chains, 32 and 33 of 1,373 flops
   * - SLVT share
     - 0.07%
     - 0.06% over both levels (limit 25%)
   * - channels
     - 11.916 to 12.000 um
     - 11.916 to 12.000 um (limit 12 um)
   * - tile utilization
     - 60.23% at floorplan, 65.45% final
     - 61.27% at floorplan, 67.03% final
   * - spare cells
     - every point within 22.5 and 23.1 um
     - every point within 22.8 and 23.1 um (reach 24 um), every listed change mapped
   * - Icarus four-state runs
     - passed
     - passed

Every check above ran in the clean-checkout run on its final databases and passed with these
figures (``make -k checks check-flat-timing check-ir-levels``). Flat setup at SS is 5.7 ps below
release 1.1's, on the fabric's own distributor path that also sets the fabric's sign-off setup.
The clock spread at FF is 8.8 ps, 1.2 ps inside its limit: ``u_tile0`` and ``u_tile7`` read
219.5 ps against 210.7 ps at ``u_tile3`` and ``u_tile4``.

Hand-off
--------

``make handoff -j3`` ran in the clean clone at 5ce2391 from 23:29 to 00:19, exit 0, and wrote 54
files. Its manifest reads:

.. code-block:: text

   # Juliet-WSF hand-off, built from commit 5ce239117fb4c7df36cd07d984d67f1fbc28026f
   # the tree was clean
   # sign-off of wsf_tile: PASS, its 31 inputs unchanged
   # sign-off of wsf_fabric: PASS, its 35 inputs unchanged

Every view check passed within its tolerance. The late view read alone failed as it must: hold
at outputs +26.42 ps at the tile (``core_pop_valid[3]``) and +39.56 ps at the fabric
(``scan_out[17]``).

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels in the clean clone at 5ce2391,
beside the hand-off, each with its own ``--out`` folder (``build/release/NAME``), the tile at
``-j 3`` and the fabric at ``-j 4``, from 23:29:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wsf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS wsf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 18 minutes and the fabric's 32. ``signoff/pending`` lists no row under
``wsf_tile`` or ``wsf_fabric``.

What failed or was not checked
------------------------------

- The first sign-off run of the tile, in the development checkout, failed only ``design``: the
  merge case had been added as a thirteenth bench run, and the sign-off's bench takes twelve at
  most. The case now runs inside the backpressure run, after a reset.
- The first sign-off run of the fabric failed only ``crossings`` on the reset crossing in
  ``shift`` (above).
- The mutant runs drew no mutant in the push merge's new terms. The merge case was seen to fail
  on three wrong versions of the change in scratch copies that are not in the tree.
- The metal-only ECO stage and its rehearsals were not run on release 1.2.
