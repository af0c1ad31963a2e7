A planned clock for the top's flops: a tap per channel cluster
==============================================================

Record 16 traced global route's 800 extra hold cells to the stock tree of the top's flops, whose
branch buffers stood in other channels than their loads. The top's flops are now clocked per
channel as the plan describes (section Clocking, The top's own flops). The trunk, the arms and
the tile leaves stay as they were. Each junction drives a chain of LVT buffers that ends in its
flop tap, the strips hang on strip taps ahead of the chains, every channel cluster gets a tap at
the centre of its flops with a feed along the channels, the tree builder builds the leaves of
each tap's net on its own, and each tap is trimmed to the tiles' registers at SS and at FF.
Clock nets are routed on M4 and M5 and estimated with those layers' RC. Global route now has a
stage of its own (``make fabric-groute``), which reports the clock arrivals before and after
its repair, and the runs below stop there. All ran at four threads on the tile of release 1.0.

Runs
----

Run 1 (commit e0dce18) built the tree and global-routed with no overflow. Every clock buffer
stood in the channel of its loads, and global route added 32 hold cells where the tree stage
had added 458. Its taps had been trimmed to within 3 ps of the tiles' registers, yet at the end
of the tree stage the taps of junction 1 read 12 to 15 ps late:

.. code-block:: text

   clock: clk_tap_channel_1_south_0 trimmed by 1 and taking BUFx12f_ASAP7_75t_L, miss at SS -2.8 ps and at FF 1.6 ps, 23.7 and 17.0 before
   tap clk_tap_channel_1_south_0   234 flops, 572.2 ps at SS at the end of the stage, tiles' registers 557.3 ps

The trims swap a buffer's master to try each size, and a swapped master drops the parasitics of
the nets on its pins until they are estimated again. The feed from junction 1's flop tap, shared
by three taps, was thus timed without its wire for every trial. Every trial is now estimated
again (commit 2e181fb). Run 2 on that change showed the central channel's cluster (526 flops, the
largest tree) late before any trim, behind the whole chain of junction 1, where a trim can only
add delay:

.. code-block:: text

   clock: clk_tap_central_0 trimmed by 0 and taking BUFx12f_ASAP7_75t_L, miss at SS -13.9 ps and at FF -6.4 ps, -13.9 and -6.4 before
   clock: clk_tap_channel_1_south_0 trimmed by 1 and taking BUFx12f_ASAP7_75t_L, miss at SS -6.0 ps and at FF -0.2 ps, 9.7 and 9.3 before

Run 2 was stopped in its trims, because with a new estimate for every trial they took about
five minutes a tap. A tap that is late before its trim now takes its feed from an earlier stage
of its junction's chain, and fewer trial sizes are tried (commit e7e4bd6). Run 3 ran on that.

Run 3 built the tree and global-routed with no overflow (0 / 0 / 0). The late-tap step fired on
three of junction 1's taps, and each move loaded the chain stage that it took the feed from, so
the taps behind it came out later in turn:

.. code-block:: text

   clock: clk_tap_central_0 13.9 ps late at SS, fed from ahead of clk_flops_1
   clock: clk_tap_central_0 2.7 ps late at SS, fed from ahead of clk_delay_1_4
   clock: clk_tap_channel_1_south_0 7.2 ps late at SS, fed from ahead of clk_flops_1
   clock: clk_tap_channel_1_north_0 15.6 ps late at SS, fed from ahead of clk_flops_1
   clock: clk_tap_channel_1_north_0 7.4 ps late at SS, fed from ahead of clk_delay_1_4
   clock: clk_tap_channel_1_south_0 trimmed by 0 and taking BUFx6f_ASAP7_75t_L, miss at SS -6.3 ps and at FF 5.7 ps, -7.7 and 4.4 before
   clock: clk_tap_east_0 trimmed by 3 and taking BUFx12f_ASAP7_75t_L, miss at SS -0.2 ps and at FF 3.3 ps, 86.1 and 48.7 before

The other eight taps ended within 3.3 ps of the tiles' registers at both corners, the two taps
of the first vertical channel within 7.1 ps. Junction 1's flop tap drives nothing since, because
all three of its taps now take their feeds from its chain. The chain of junction 1 is one or two
stages too long for this placement, and that, not the step, is what a next run should change.

.. code-block:: text

   clock after the tree, ss: top flops 548.0 to 565.3 ps, mean 559.5 (+2.2 against the tile registers)
   clock after the tree, ff: top flops 311.9 to 325.1 ps, mean 318.2 (-3.4 against the tile registers)
   [INFO RSZ-0032] Inserted 686 hold buffers.
   clock global route, ss: top flops 566.6 to 588.1 ps, mean 578.5 (+7.3 against the tile registers)
   clock global route, ff: 145 port registers, mean 338.0 ps, 331.9 to 341.7 ps, skew 6.1 ps, latest u_distributor/port_data[50]$_DFF_P_
   [INFO RSZ-0046] Found 28 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   global route after repair, ss, setup:   clk   4.7
   global route after repair, ff, hold:    clk  19.3

``clock_reach.tcl`` on run 3's tree database:

.. code-block:: text

   reach: planned branch buffers: 69, 69 with every load in their own channel, ..., farthest load 50.5 um
   reach: planned leaf buffers: 8, 8 with every load in their own channel, ..., farthest load 2.0 um
   reach: tree builder's branch buffers: 33, 33 with every load in their own channel, 0 farther than 30 um from the centre of their loads, farthest 12.3 um (clkbuf_2_2__f_clk_tap_central_0_net), farthest load 29.4 um
   reach: tree builder's leaf buffers: 239, 239 with every load in their own channel, ..., farthest load 21.3 um

The planned buffers' farthest loads are the next repeaters of the trunk and the arms, 48 um on,
by design.

The tree stage added more hold cells than release 1.0's (686 against 230) and global route far
fewer (26 against 815), 712 in all against 1,045. The tree stage now repairs the hold that global
route used to find, since the two read the top's flops alike against the tiles' registers. The
cells of the tree stage were not traced path by path.

Clock arrivals at the two stages
--------------------------------

The tree stage reads the clock with the placement estimate, global route with its own.

.. list-table:: run 3, mean clock arrivals at the end of the tree stage and at global route (ps)
   :header-rows: 1

   * - sinks
     - tree stage, SS
     - global route, SS
     - tree stage, FF
     - global route, FF
   * - tile clock pins (8)
     - 354.7
     - 368.6 (+13.9)
     - 200.3
     - 211.9 (+11.6)
   * - channel 1 south and north taps (234 each)
     - 561.2, 563.8
     - 579.3, 581.7 (+18)
     - 314.5, 314.4
     - 329.4, 329.3 (+15)
   * - channel 2 south and north taps
     - 560.6, 562.1
     - 577.0, 578.1 (+16)
     - 318.8, 318.8
     - 331.8, 331.8 (+13)
   * - channel 3 south and north taps
     - 561.0, 560.3
     - 580.1, 579.4 (+19)
     - 320.1, 319.2
     - 335.5, 334.9 (+15.5)
   * - east strip (234)
     - 558.2
     - 577.5 (+19.3)
     - 318.5
     - 334.7 (+16.2)
   * - central channel (526)
     - 555.2
     - 574.7 (+19.5)
     - 316.9
     - 332.9 (+16.0)
   * - west strip, south end, middle and north end (36, 461, 36)
     - 555.7, 559.0, 563.9
     - 575.6, 580.8, 585.2 (+20 to +22)
     - 318.8, 320.7, 321.9
     - 335.7, 339.2, 339.2 (+17 to +18.5)
   * - the top's flops against the tiles' registers
     - +2.2
     - +7.3
     - -3.4
     - +0.6

Release 1.0's tree, read the same way, moved by +14.8 ps at the tile pins and +26.4 ps at the
mean of the top's flops at SS (+8.2 and +16.3 at FF), and its flops against the tiles' registers
from +6.3 to +17.8 ps at SS (0.0 to +8.2 at FF); record 16 traced the flops' part to the far
branch buffers.

The two stages differ by about the same amount at every tap and at the tile pins, so the top's
flops keep their place against the tiles' registers within a few ps, but the arrivals
themselves move by 12 to 22 ps, not by a few. Stage by stage, global route reads each 48 um run
of the trunk 1.2 to 2.1 ps slower at SS, and the capacitance that both estimates give such a net
is the same (9.44 and 9.49 fF on ``clk_trunk_2_net``). Global route's estimate joins each pin to
its route through a stub on the pin's own layer and the vias from M1 up to the routing layer,
three of them to M4, and the placement estimate has no term for either, so the difference grows
with the number of stages from the clock pin. Raising the estimate's resistance per um does not
close it: at 1.3 times M4's and M5's resistance the tile pins came within 2 ps at SS but 3 ps
over at FF, and the flops stayed 6.5 ps short at SS (a trial on run 1's tree database). The
release's tree showed the same difference at the tile pins (record 16), where global route also
ran two of the trunk's nets on M6, which has less resistance.

Figures against release 1.0
---------------------------

Release 1.0's figures at the tree stage and at global route are measured on its own databases
with the same procedures (``report_clock_figures`` in ``flow/fabric/clock_figures.tcl``), its
placement estimate on M5 as its flow read it. The port-register skew is the largest distance of a
port register's clock arrival from their mean. Clock power is the group ``Clock`` of
``report_power`` at TT on global-route parasitics (``flow/fabric/clock_power.tcl``), which holds
the clock buffers and the wires that they drive. Every flop of the top is clocked in every cycle,
with or without the power virus, since the top has no clock gate, so this is the clock network's
power under the virus. The flow itself reports no power at global route.

.. list-table:: release 1.0 against the planned clock, to global route
   :header-rows: 1
   :widths: 40 20 20 20

   * - 
     - release 1.0 (ef632ad, 12 threads)
     - run 1 (e0dce18)
     - run 3 (e7e4bd6)
   * - tree builder's branch buffers in the channel of every load
     - 42 of 63 (32 over 30 um from their loads' centre, up to 141.2 um)
     - 33 of 33 (up to 12.3 um)
     - 33 of 33 (up to 12.3 um)
   * - planned buffers in the channel of every load
     - 23 of 23
     - 78 of 78
     - 77 of 77
   * - leaf buffers in the channel of every load
     - 296 of 297
     - 239 of 239
     - 239 of 239
   * - tile pins, tree stage, SS and FF
     - 343.1 to 345.2, 195.3 to 196.9 ps
     - 354.1 to 355.7, 199.8 to 201.3 ps
     - 354.1 to 355.7, 199.8 to 201.3 ps
   * - tile pins, global route, SS and FF
     - 356.2 to 360.1, 201.6 to 205.3 ps
     - 368.1 to 370.3, 211.5 to 213.7 ps
     - 367.9 to 370.1, 211.2 to 213.4 ps
   * - top's flops, tree stage, SS and FF (mean)
     - 552.8, 317.2 ps
     - 565.5, 322.9 ps
     - 559.5, 318.2 ps
   * - top's flops, global route, SS and FF (mean)
     - 579.2, 333.5 ps
     - 585.2, 339.1 ps
     - 578.5, 333.8 ps
   * - global route less tree stage, tile pins and flops, SS
     - +14.8, +26.4 ps
     - +14.1, +19.7 ps
     - +13.9, +19.0 ps
   * - hold cells, tree stage and global route
     - 230 and 815
     - 458 and 32
     - 686 and 26
   * - global route before its repair, setup at SS, hold at FF
     - -84.2, -40.7 ps
     - -25.9, +11.3 ps
     - -23.5, +17.0 ps
   * - global route after its repair, setup at SS, hold at FF
     - -3.7, +10.6 ps
     - +0.2, +18.3 ps
     - +4.7, +19.3 ps
   * - global route after its repair, hold at SS, setup at FF
     - +51.0, +255.4 ps
     - +55.8, +244.2 ps
     - +56.3, +246.9 ps
   * - port-register skew at global route, SS and FF
     - 52.0, 44.6 ps
     - 17.3, 9.5 ps
     - 8.9, 6.1 ps
   * - tile-pin spread at global route, SS and FF
     - 4.0, 3.7 ps
     - 2.2, 2.2 ps
     - 2.2, 2.2 ps
   * - clock power at global route, TT
     - 2.932 mW
     - 2.546 mW
     - 2.553 mW
   * - global route's wire
     - 309,678 um
     - 294,301 um
     - 294,426 um

Release 1.0's sign-off figures, on its extraction, were a port-register skew of 33.4 ps at FF,
a tile-pin spread of 5.5 ps at SS and 2.2 ps at FF, hold at FF of +8.8 ps and setup at SS of
+19.3 ps. The release's clock power comes with 0.11 uW of leakage, the planned tree's with
0.82 uW, from its LVT buffers.

.. image:: 17-clock-taps.png
   :width: 100%

Run 3's tree stage (``flow/fabric/clock_reach.tcl``, drawn by ``flow/fabric/picture.py``): each
clock buffer with flight lines, not routed wires, to the cells that it drives, red where the two
share a channel and black where they do not. The trunk and the arms run along the central
channel, the chains stand at the three junctions, and the taps' trees fill the strips, the
vertical channels and the west part of the central channel. Record 16's picture of the stock
tree (``16-clock-reach-tree.png``) shows its far branch buffers in black.

What was not run
----------------

- The detailed route, the ECO and the fabric's sign-off did not run on this tree, so the sign-off
  figures of release 1.0 (hold at FF +8.8 ps, setup at SS +19.3 ps, port-register skew 33.4 ps at
  FF, tile-pin spread 5.5 ps at SS, flat setup +11.6 ps) have no counterpart here, and the
  project's checks did not run either.
- The route stage now reads the global-route database in a session of its own, and the ECO's
  clock steps find the new tree's taps in place of ``clk_top``. Neither has run.
- Clock power under the virus's own activity (the SAIF of the hand-off) was not computed; the
  figure above is the clock network at the clock's own activity, which is the same for the clock
  but leaves the flops' clock pins (group ``Sequential``) out.
- The tree stage's trims take about three minutes a tap at four threads (half an hour in all),
  since every trial size is estimated over the whole design again.
