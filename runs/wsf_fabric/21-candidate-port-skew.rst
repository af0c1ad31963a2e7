First release 1.1 candidate: a spare flop on the port skew limit, and the routed clock offset
==============================================================================================

The first candidate for release 1.1 was ``make signoff`` in a fresh clone of commit 1e05163
beside the locked limits, at the fixed thread counts (tile eight, fabric twelve). It was the
first run of the fabric with the 18-cell spare clusters, the two clusters at the distributor and
the planned clock of record 20 together with the tile of the same cluster, and the first to
take that fabric through detailed route and sign-off.

The tile signed off (SIGNOFF PASS, 28 passed, lock compared and passed) with the figures of the
same tile built beforehand at commit 395b1d1, whose GDS, DEF, netlist and parasitics are the same
to the byte apart from the files' dates. The fabric routed clean in eight iterations (23 minutes)
and failed sign-off on one item:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 364 s
           fail port_skew/func/SS/clk: 0.078239 ns (at most 0.05599), spare_sdfh_4/CLK at 0.4866,
           mean 0.5648; 1 of 144 port registers over
   SIGNOFF FAIL wsf_fabric (not signed off): 28 passed; failed: clocks

The run was stopped in the project's checks after the failure.

Port skew
---------

``spare_sdfh_4`` heads scan chain 33, so its SI pin takes ``scan_in[33]`` from a port and
sign-off counts it among the port registers. The tree stage hangs every spare flop on the output
of its nearest tap, which clocks it 40 to 100 ps ahead of the top's flops, and this one came 78 ps
before the port registers' mean against the limit of 56 ps. The tree stage's own port-register
figure had left the two chain heads out, so it read 7.8 ps. The two spare flops that head a chain
now hang on the leaf net of the nearest of the top's flops (commit f71e3eb).

The routed clock offset
-----------------------

Sign-off read hold at FF +6.1 ps, where release 1.0 read +8.8 ps, on the core inputs into the
tiles:

.. code-block:: text

   Startpoint: core_push_valid[30] (input port clocked by clk)
   Endpoint: u_tile7 (rising edge-triggered flip-flop clocked by clk)
     0.3086 ^ u_stop1/eject_body[36]$_DFF_P_/CLK     input delay counts from this register's clock
     0.3252   data arrival time
     0.2367 ^ u_tile7/clk (wsf_tile)
     0.0744    0.3191   library hold time
     0.0061   slack (MET)

The core inputs' budgets count from the port register nearest the mean clock arrival, so hold
into a tile shrinks as the top's flops come earlier than the tile's registers. The trims set the
flops 5.1 ps early at SS and 4.0 ps early at FF by global route's reading (record 20), and the
routed database moved them further:

.. list-table:: The top's flops against the tiles' registers (mean)
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - SS (ps)
     - FF (ps)
   * - tree stage
     - -1.9
     - -7.0
   * - global route
     - +3.1
     - -2.6
   * - routed and extracted (the ECO stage's reading)
     - -8.7
     - -10.1

From the tree stage to the extracted database the flops moved 6.8 ps at SS and 3.1 ps at FF
earlier against the tiles' registers, since the extraction reads the tiles' clock pins later than
global route does. The tap targets now allow for that move and lie 6.8 and 3.1 ps late (commit
f71e3eb). The cause of the tile pins' later reading after detailed route was not traced.

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - release 1.0 (ef632ad)
     - this run
   * - global route after repair, setup at SS / hold at FF
     - -3.7 / +10.6 ps
     - +10.1 / +14.1 ps
   * - sign-off setup at SS / hold at FF
     - +19.3 / +8.8 ps
     - +6.6 / +6.1 ps
   * - cell area
     - 3,007.5 um\ :sup:`2`
     - 3,063.9 um\ :sup:`2`
   * - wire
     - 279,843 um
     - 268,177 um
   * - static IR drop (sign-off's own grid feed)
     - 
     - 0.80%

The worst setup path at SS runs inside the distributor, from ``u_distributor/skid_count[0]``
through the configuration decoder's ``u_config`` gates to ``u_distributor/skid_data_0[34]``, 6.6 ps
after the ECO stage's Vt swaps. Its cause against release 1.0's +19.3 ps was not traced in this
run.

.. image:: 21-candidate-port-skew.png
   :width: 100%

The first candidate's final fabric (drawn from the copy that the fabric's ECO rehearsal started
from): tiles in grey, spare clusters in magenta, drawn larger than they are, clock wires in red.
The port skew failure lies at the west strip's scan input, where ``spare_sdfh_4`` heads chain 33.

What was not run
----------------

- The project's checks, the hand-off and the release runs, since sign-off failed.
- The tile's figures come from its sign-off in this run; the tile is recorded with the release.
