============================
Juliet-WSF integration notes
============================

Juliet-WSF is delivered as one hard block, ``wsf_fabric``, that holds eight placements of the
hardened tile ``wsf_tile`` and the fabric's own logic. The tile is 83.70 um square, and the block
is 394.85 x 189.54 um. It has one clock, one reset and no
macros other than the tile and the process and droop monitor inside each tile. The block uses
every layer up to M9 (signals up to M7, power on M8 and M9), so nothing of the chip is routed over
it.

The design and its derivations are in the Juliet-WSF design specification, and the ports,
registers and reset behaviour in the Juliet-WSF interface specification. These notes cover what
chip assembly needs.


Views
=====

The views are built from the repository by ``make signoff``, at the module default of
``DEQUE_DEPTH``. The tile's views come from a signed-off tile. The fabric's are routed and timed
clean but not signed off, and the README lists what is still open.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - View
     - Levels
     - Notes
   * - GDS
     - fabric, tile
     - the fabric GDS contains the tile's
   * - Verilog netlist
     - fabric, tile
     - final, with scan chains stitched
   * - LEF abstract
     - fabric, tile
     - the tile's obstructions on M3 to M6 stop 0.1 um inside its edges, and its own shapes in
       that band are drawn as they are in its GDS
   * - Liberty timing model
     - fabric, tile
     - one for each corner (SS at 0.63 V and 100 C, TT, FF), each written in a session of its own.
       An input's setup is a table over the edge at the pin (0, 50, 100, 200 and 400 ps; about
       22 ps more at 100 ps than at an ideal edge into a ring input at SS); hold is the value at
       an ideal edge, the largest. The tile's input pins carry their wire to the input buffer,
       7.6 fF on average. On the fabric the views read a ring path into a tile 26 ps better than
       flat timing did; keep a setup margin of 30 ps on paths into the tile, or time flat
   * - SPEF
     - fabric, tile
     - one for each corner
   * - SDC
     - fabric
     - modes ``func`` and ``shift``
   * - power-virus activity
     - fabric
     - from the workload run of the testbench
   * - static IR maps
     - fabric, tile
     - at 1.25 times the virus power
   * - monitor black box
     - tile
     - LEF, Liberty and simulation model of ``wsf_monitor``


Pins
====

.. list-table::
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
     - at the central channel
   * - ``rst_n``, ``ingress_*``, ``fabric_idle``, ``monitor_alarm``, ``monitor_code``
     - west
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     -

The core ports have 560 ps of input and output delay and the ingress port 450 ps, at 893 MHz,
with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load assumed at every port. Each core port is
registered inside its tile behind one port buffer of the fabric, and every output of the block
comes from a register.


Clock
=====

``clk`` enters on the west edge at the central channel, about 95 um up the edge. It runs unloaded to the block's centre and from there through an H-tree to the eight
tiles, whose clock pins are held within 10 ps of each other. The fabric's own flops are balanced
to the tiles' mean insertion delay at their port registers, and the port budgets are counted
from that arrival. The chip's clock tree should therefore clock the cores' port registers at the
fabric's insertion delay, which is to be measured.

The block runs at 893 MHz in mode ``func`` and at 100 MHz in mode ``shift``.


Power
=====

The supply pins are VDD and VSS on M9 vertical straps, which run at a pitch of a few microns
across the whole block. The C4 bumps sit on a 50 um grid centred on the block, eight columns by
four rows, alternating VDD and VSS in both directions, so 16 bumps serve each rail.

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

The static IR limit of 3% a rail at 1.25 times the virus power is counted from the bumps. The
block's grid takes 1.8% and each tile's 0.6% at the virus power itself. Drop in the package and
above the bumps is outside that budget. The virus power is estimated at 15 to 20 mW a tile at TT,
and its real figure is to be measured.


Reset
=====

``rst_n`` is active low and may be asserted and released at any time relative to ``clk``. It must
stay low for at least 4 clock periods with the clock running. It is synchronized inside the block
and reaches every flop as a synchronous reset, so the clock must run for the reset to act. The
handshake outputs (``core_push_ready``, ``core_pop_valid``, ``ingress_tready``) go low at the
fourth clock edge after the reset is first sampled and can rise again at the fifth edge after it
is first sampled high, so the first push can be accepted six cycles after ``rst_n`` rises. The edge-by-edge behaviour is in the interface specification, section
Reset.


Scan
====

The block has 34 scan chains, all on the west edge. Chain 4t+c is chain c of tile t, and chains
32 and 33 hold the fabric's own flops. In the current placements a tile chain holds 1,244 flops
and each of the fabric's own chains 1,061. Shift runs at up to 100 MHz with ``scan_en`` held at 1, which also opens the
clock gate of every deque. Capture runs with ``scan_en`` at 0 and is covered by the ``func``
timing. The chains are stitched in placement order, so their order is known only from the final
netlist.


Monitor keep-out
================

Each tile holds one ``wsf_monitor`` (8 x 8 um) in its northeast corner, instantiated in the tile
netlist and placed fixed there. Its keep-out obstructs M1 to M6. The monitor is a black box, so
its own layout is not part of the tile's GDS and is merged at chip assembly. Its view gives signal
pins on M4 at its west side, and VDD and VSS bars on M6 across its width, on which the tile grid
connects it. Its outputs are registered on ``clk`` inside it, and they reach the block's ports
``monitor_alarm`` (bit t) and ``monitor_code`` (bits [8t+7:8t]) two cycles after the monitor
drives them. ``enable`` follows the tile register ``MONITOR_ENABLE`` (1 after reset).

The upper row is rotated 180 degrees, so its keep-outs land in the southwest corner of each
placement. All eight face the central channel.

.. list-table:: Keep-outs in block coordinates
   :header-rows: 1
   :widths: 20 40 40

   * - Tile
     - x (um)
     - y (um)
   * - T0
     - 87.8 to 95.8
     - 80.8 to 88.8
   * - T1
     - 183.3 to 191.3
     - 80.8 to 88.8
   * - T2
     - 279.2 to 287.2
     - 80.8 to 88.8
   * - T3
     - 374.6 to 382.6
     - 80.8 to 88.8
   * - T4
     - 299.0 to 307.0
     - 100.7 to 108.7
   * - T5
     - 203.6 to 211.6
     - 100.7 to 108.7
   * - T6
     - 107.7 to 115.7
     - 100.7 to 108.7
   * - T7
     - 12.2 to 20.2
     - 100.7 to 108.7
