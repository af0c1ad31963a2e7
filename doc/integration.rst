============================
Juliet-WSF integration notes
============================

Juliet-WSF is delivered as one hard block, ``wsf_fabric``, that holds eight placements of the
hardened tile ``wsf_tile`` and the fabric's own logic. The tile is 83.70 um square, and the block
is 394.85 x 189.54 um (74,839 um\ :sup:`2`). It has one clock, one reset and no macros other than
the tile and the process and droop monitor inside each tile. The block uses every layer up to M9
(signals up to M7, power on M8 and M9), so nothing of the chip is routed over it.

The design and its derivations are in the Juliet-WSF design specification, and the ports,
registers and reset behaviour in the Juliet-WSF interface specification. These notes cover what
chip assembly needs. Figures marked as measured come from the run named in the README's targets
table.


Placing the block
=================

The block is placed as one macro in orientation R0, since a mirrored block would swap the rails of its bumps. Its pins are on the
west, north and south edges only, so the east edge can abut other logic. The lower row of tiles
(T0 to T3, west to east) faces the south edge and the upper row (T4 at the east end to T7 at the
west end) faces the north edge, and each tile's core ports lie on the edge next to it.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Edge
     - Notes
   * - core ports of cores 0 to 15 (tiles T0 to T3)
     - south
     - each core's pins lie next to its own tile
   * - core ports of cores 16 to 31 (tiles T4 to T7)
     - north
     - T4 at the east end, T7 at the west end
   * - ``clk``
     - west
     - at the central channel, about 95 um up the edge
   * - ``rst_n``, ``ingress_*``, ``fabric_idle``, ``monitor_alarm``, ``monitor_code``
     - west
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     -

The C4 bumps sit on a 50 um grid centred on the block, eight columns by four rows, alternating VDD
and VSS in both directions, so 16 bumps serve each rail. The abstract carries them as 16 um pads on
the Pad layer.

.. list-table:: Bump grid
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - columns (x)
     - 22.4, 72.4, 122.4, 172.4, 222.4, 272.4, 322.4, 372.4 um
   * - rows (y)
     - 19.8, 69.8, 119.8, 169.8 um
   * - pad modelled
     - 16 um, as source points on the M9 straps under it


Supply
======

The block has one supply, VDD and VSS at 0.70 V (0.63 V at the SS corner). The supply pins are
vertical M9 straps at a pitch of a few microns across the whole block, joined to M8 straps below
them, and the bumps land on the M9 straps. Nothing else may connect to the grid. Drop in the
package and above the bumps is outside the block's budget.

The static IR limit is 3% a rail at 1.25 times the power-virus power, counted from the bumps. The
block's own grid takes 1.8% and each tile's 0.6% at the virus power. The measured drops are in the
README and in the IR maps of the hand-off.


Clock
=====

``clk`` enters on the west edge at the central channel. It runs unloaded to the block's centre
and from there through an H-tree to the eight tiles, whose clock pins are held within 10 ps of
each other. The fabric's own flops are balanced to the tiles' mean insertion delay at their port
registers, and the port budgets are counted from that arrival. The chip's clock tree should
therefore clock the cores' port registers and the classifier's stream registers at the insertion
delay below.

The figures below come from the release 1.2 run (``runs/release-1.2.rst``), on the sign-off's
extraction: the tiles' clock pins from the project's clock-spread check, the block's own port
registers from the sign-off's port-skew check, and the tiles' port registers add the mean
register latency of the tile's own routed database (226.0 ps at SS, 129.6 ps at FF) to the pin
arrival.

.. list-table:: Insertion delay from ``clk`` (extracted)
   :header-rows: 1
   :widths: 40 30 30

   * - To
     - SS
     - FF
   * - the tiles' clock pins
     - 355.5 to 359.8 ps
     - 210.7 to 219.5 ps
   * - the tiles' port registers
     - about 582 to 586 ps
     - about 340 to 349 ps
   * - the block's own port registers, mean
     - 596.1 ps
     - 346.9 ps

The block runs at 893 MHz (1.1198 ns) in mode ``func`` and at up to 100 MHz in mode ``shift``,
both on ``clk``.


Reset
=====

``rst_n`` is active low and may be asserted and released at any time relative to ``clk``. It must
stay low for at least 4 clock periods with the clock running. It is synchronized inside the block
and reaches every flop as a synchronous reset, so the clock must run for the reset to act. The
handshake outputs (``core_push_ready``, ``core_pop_valid``, ``ingress_tready``) go low at the
fourth clock edge after the reset is first sampled and can rise again at the fifth edge after it
is first sampled high, so the first push can be accepted six cycles after ``rst_n`` rises. The
edge-by-edge behaviour is in the interface specification, section Reset.


Port budgets
============

Every budget counts from the mean clock arrival at the block's registers. Each port is assumed to
be driven by a ``BUFx2_ASAP7_75t_R`` and to carry a 5 fF load. Every output of the block comes from
a register, and every input goes to a register inside the block behind one port buffer.

.. list-table:: Budgets in mode ``func`` (input and output delay outside the block)
   :header-rows: 1
   :widths: 45 20 35

   * - Interface
     - Delay
     - Notes
   * - ``core_push_*``, ``core_pop_*``
     - 560 ps
     - both directions, at 893 MHz
   * - ``ingress_tvalid``, ``ingress_tuser``, ``ingress_tdata``, ``ingress_tready``
     - 450 ps
     - AXI4-Stream from the packet classifier
   * - ``fabric_idle``, ``monitor_alarm``, ``monitor_code``
     - 500 ps
     - registered status outputs
   * - ``rst_n``, ``scan_en``
     - 500 ps
     - ``rst_n`` enters a two-flop synchronizer
   * - ``scan_in``, ``scan_out``
     - 100 ps
     - held still in ``func``; 2 ns at the shift clock in ``shift``

In mode ``shift`` the core and ingress ports only need to hold still, and they carry 2 ns.


Scan
====

The block has 34 scan chains, all on the west edge. Chain 4t+c is chain c of tile t, and chains
32 and 33 hold the fabric's own flops. A tile chain holds 1,266 or 1,267 flops and each of
the fabric's own chains 1,373, every spare flop on a chain (``runs/release-1.2.rst``). Shift runs
on ``clk`` at up to 100 MHz with ``scan_en`` held at 1, which also opens the clock gate of every
deque. ``scan_en`` is timed to every SE pin in mode ``shift`` with a budget of 2 ns at the shift
clock, so it may arrive up to 2 ns after the clock edge that launches it. Capture runs with ``scan_en`` at 0 and
is covered by the ``func`` timing. The chains are stitched in placement order, so their order is
known only from the final netlist. ASAP7's scan flop has only an inverting output, so each chain
inverts between flops, and the scan patterns must allow for it.


Spare cells
===========

Release 1.2 holds spare cells at both levels for metal-only changes: clusters of LVT gates, two
buffer sizes and a scan flop, named ``spare_KIND_N``, 16 on a grid in each tile and 49 along the
fabric's channels and at its distributor (the specification's section Spare cells gives the
kinds, names and places). Every gate input is tied to its cluster's ``TIELOx1`` and every gate output is
unconnected, so the netlists carry cells with open outputs that no path reaches. The spare flops
are clocked, on ``scan_en`` and on the scan chains, and capture 0 in ``func``.


Monitor keep-out
================

Each tile holds one ``wsf_monitor`` (8 x 8 um) in its northeast corner, instantiated in the tile
netlist and placed fixed there. Its keep-out obstructs M1 to M6, in the tile's abstract and, in the
block, during routing as well, so no wire of the block enters it. The monitor is a black box, so
its own layout is not part of either GDS, and the DPU must drop the monitor's layout into each
keep-out at chip assembly. Its view gives signal pins on M4 at its west side, and VDD and VSS bars
on M6 across its width, on which the tile grid connects it. Its outputs are registered on ``clk``
inside it, and they reach the block's ports ``monitor_alarm`` (bit t) and ``monitor_code`` (bits
[8t+7:8t]) two cycles after the monitor drives them. ``enable`` follows the tile register
``MONITOR_ENABLE`` (1 after reset).

The upper row is rotated 180 degrees, so its keep-outs land in the southwest corner of each
placement. All eight face the central channel.

.. list-table:: Keep-outs in block coordinates
   :header-rows: 1
   :widths: 20 40 40

   * - Tile
     - x (um)
     - y (um)
   * - T0
     - 87.80 to 95.80
     - 80.84 to 88.84
   * - T1
     - 183.41 to 191.41
     - 80.84 to 88.84
   * - T2
     - 279.03 to 287.03
     - 80.84 to 88.84
   * - T3
     - 374.64 to 382.64
     - 80.84 to 88.84
   * - T4
     - 299.08 to 307.08
     - 100.84 to 108.84
   * - T5
     - 203.46 to 211.46
     - 100.84 to 108.84
   * - T6
     - 107.84 to 115.84
     - 100.84 to 108.84
   * - T7
     - 12.18 to 20.18
     - 100.84 to 108.84


Views
=====

``make handoff`` builds the views into ``build/handoff/`` after ``make signoff``, from the
signed-off layouts and from the netlists and parasitics that the sign-off itself timed. Nothing
there is committed. ``MANIFEST`` lists every file with its size and SHA-256 and the commit it was
built from, says whether the tree was clean, and records each level's sign-off verdict once it has
checked that the sign-off's inputs are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``wsf_tile``
     - ``wsf_fabric``
   * - GDS
     - the routed tile with its filler and decap cells
     - the block with the eight tiles merged in, which streams on its own
   * - LEF abstract
     - pins, obstructions on M1 to M6, and the monitor's outline obstructed on M1 to M6
     - pins on the west, north and south edges, M1 to M7 obstructed over the whole block, VDD and
       VSS as the M8 and M9 straps and as 32 bump pads of 16 um on Pad
   * - Liberty
     - a late and an early view at SS, TT and FF
     - the same, with the tiles timed through their own late and early views
   * - Verilog netlist
     - with and without physical cells
     - the same, with the tiles as instances
   * - SPEF
     - SS, TT and FF
     - SS, TT and FF
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
   * - power-virus activity
     - SAIF of the routed tile
     - SAIF of the block with all eight tiles
   * - static IR maps
     - VDD and VSS over the tile's own pins
     - VDD and VSS from the bumps, and the sum at each tile placement

Each level has two Liberty views per corner, ``LEVEL_CORNER_late.lib`` and
``LEVEL_CORNER_early.lib``. They hold the same cell and the same setup and hold tables, and differ
in their clock-to-output arcs and input capacitances. The late view carries the latest arrival at
every output and is read for setup (max) analysis. The early view carries the earliest arrival
and is read for hold (min) analysis. Neither view is safe alone: the late view read for hold is
optimistic at the outputs by up to 38.9 ps at SS (``scan_out[16]`` of the block), which was the
fault of the single views of release 1.0. In OpenSTA the pair is read as

.. code-block:: tcl

   read_liberty -corner ss -max wsf_fabric_ss_late.lib
   read_liberty -corner ss -min wsf_fabric_ss_early.lib

and other timers take them as their max and min libraries in the same way.

Each view is written in an OpenSTA session of its own for its corner, with the clock as the only
constraint. Setup and hold at an input are tables over the edge at the pin (0 to 400 ps). A
clock-to-output arc is a table over the load outside the block (1.44 to 368.64 fF) of the arrival
and slew measured at the pin, the block's own wire included, so output pins carry no capacitance.

The views assume a ``BUFx2_ASAP7_75t_R`` at every data input, as the port budgets do. With a
driver, OpenSTA times the wire behind the pin from the driver's waveform, while the view's tables
count the same wire's delay and slew from an edge at the pin. On the block's long scan inputs the
two differ by up to 12 ps at SS, which the view cannot carry as a plain capacitance. Each input's
rise and fall capacitance is therefore calibrated: it is the load at which the view, driven by a
``BUFx2_ASAP7_75t_R``, gives the netlist's setup slack (late view) or hold slack (early view)
with the same driver. These capacitances lie between 0.43 and 1.19 times the pin's own
capacitance with its wire. With another driver the inputs are not checked, so time them flat or
keep a margin.

The views carry no on-chip variation: the chip's derates apply to their delay arcs, and the chip
should derate their setup and hold checks as well (``set_timing_derate -cell_check``) or time the
block flat.

The kit has one set of extraction rules, so the three SPEF files hold the same values. Each SDC
names the register that its port budgets count from, so it reads in any SDC reader without further procedures.

Every view is checked when it is built:

- Liberty: every port of each level is timed through its late and early views and through its
  netlist with SPEF at SS, TT and FF, once with an 80 ps edge and once with a
  ``BUFx2_ASAP7_75t_R`` at each data input, and with 5 fF at each output. Setup and hold at inputs
  and setup and hold at outputs must agree within 3 ps in both. The comparison with the driver
  holds by construction at the inputs, whose capacitances were calibrated on it; the one with the
  edge tests the tables. The check is also run on the late view alone, as a view with a single
  clock-to-output arc, and must fail there. The tables of the run are
  ``build/handoff/checks/LEVEL_views.txt`` and ``LEVEL_views_single_arc.txt``.
- GDS: one top cell, every cell defined and holding shapes apart from ``wsf_monitor``, every kit
  cell as the kit has it, and eight placements of ``wsf_tile`` whose cells match the tile's own
  GDS cell by cell.
- LEF: one pin for each port bit of the netlist, each on one edge, with the obstructions and
  supply shapes above, read back by OpenROAD.
- SDC: read back and written again, it must come out the same with the same worst slacks.

The tile's views that the block's own flow and sign-off use (``build/wsf_tile/views``) are written
differently: their setup and hold arcs carry the growth of each input's requirement under the 5%
derates, since the block's timer derates only a view's delay arcs, and hold is the value at an
ideal edge. They are meant for the block's closure and are not handed off.


Power-virus activity
====================

The activity of the power virus (the testbench's ``workload`` case) is delivered as SAIF for each
level: ``activity/wsf_tile.saif`` for the routed tile (instance ``u_tile0``) and
``activity/wsf_fabric.saif`` for the block with its eight tiles, all simulated as gates in Icarus
from the platform's cell models. The file covers the bench's measuring window only, and
``activity/window.txt`` gives its start, end and cycle count. Every pin of every cell is listed.
OpenSTA reads the files with ``read_saif -scope wsf_fabric_tb/dut/u_tile0`` (tile) or ``-scope
wsf_fabric_tb/dut`` (block, with the tiles linked as netlists), and annotates 99.99% of the pins at
both levels (``activity/annotation.txt``). The pins left over are the unconnected outputs of the
clock tree's dummy loads. ``activity/toggle_rates.csv`` gives the toggle rates of the clock gates,
the deque entries and the ring.

The sign-off run does not read these files. Its power check simulates the same workload on the
final netlist over the whole run, sets every pin's activity and computes power with the TT
parasitics, and at the block level each tile counts with its own run's power. The IR check uses
that per-instance power as its currents. The implementation flow reads no activity.

Static IR maps
==============

``build/handoff/ir`` holds static IR drop maps at 1.25 times the virus power (TT, 0.70 V): the tile
over its own pins, the block from its bumps, and their sum at each tile placement, for VDD and
VSS. Each map comes as a CSV and as a PNG with its colour scale and the worst point marked, and
``ir.txt`` lists the worst point of each map and the sum at every placement.


What is estimated
=================

- The monitor is a black box with an estimated view (8 x 8 um, its pins and supply bars). Its
  timing and power in the tile come from that view.
- The bumps are modelled as 16 um pads on the M9 straps. The package, the bumps' own resistance
  and the chip grid above them are not modelled.
- The power virus's activity comes from gate-level simulation without delays, so glitches are not
  counted. LVT and SLVT cells run through the RVT cell models.
- ASAP7 has no LVS deck. The sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- The three SPEF corners share one set of extraction rules.
