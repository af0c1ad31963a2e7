The planned clock with spare cells, judged at global route
==========================================================

The planned clock of the top's flops (record 17) and the spare clusters (record 19) were built
apart. This record puts them together for the first time, with the 17-cell cluster, and fixes
what the design review found where they meet: spare flops splitting into clusters of their own,
chains too long for any trim to take back, the offset between the tree stage and global route,
the chain assignment of the spares on the centre line, and the missing spares at the
distributor's credit counters.

Both runs were ``make fabric-groute FABRIC_THREADS=4`` on the tile views of the 13-cell spare
tile of record 19 (its tile has the older cluster, but the fabric reads only its abstract and
timing views). Run 1 went from synthesis on the flow of commit eaa8a28 less two things: the tree
stage left the spares on the clock while the tree builder ran, and its port-register figure still
counted the spare flops at the chain heads (global route's already did not). Run 2 reran the tree stage and global route from run
1's placement on commit 0c65d6c, which is eaa8a28 with a comment changed in the tree stage. The
detailed route was not run.

Faults and fixes
----------------

**The placement stage could not run.** It hung the spare flops on ``clk_top``, the single tap of
the stock tree, which the planned clock does not create, so the stage would stop at that lookup
(read from the script, not run). The spares now hang on junction 2's flop tap with the top's
other flops until the tree stage.

**Spare flops split into clusters of one.** The tree stage split every sink of a channel where it
left a gap of more than 20 um, so a spare far from the top's flops would have got its own tap,
feed and trims. The spare flops now stay out of the split and the trims, and each hangs on the
output of the nearest tap after the tree builder, measured along the channels:

.. code-block:: text

   clock: 49 spare flops on their nearest taps, 2.5 to 84.5 um away

The tree stage still has the eleven taps of record 17. Run 1 left the spares on junction 2's flop
tap while the tree builder ran, and its net repair buffered that die-wide net (``RSZ-0048
Inserted 4 buffers in 1 nets``). Once the spares moved, the four buffers drove nothing but each
other and loaded junction 2's chain, so its latest cluster read 15.5 ps early where run 2 reads
23.4 ps. Run 2 takes the spares off the clock before the tree builder.

**Chains too long.** With five and eight stages the plan's own terms add up to 569 and 568 ps
against a target of 558 ps, and record 17's run 3 had to move three late taps up junction 1's
chain, which left junction 1's flop tap driving nothing. The chains now have four and seven
stages. Before any trim, the tree stage shortens a chain while its latest cluster is late at
either corner, and removes any clock buffer left driving nothing. Neither step fired:

.. code-block:: text

   clock: tap targets 551.7 ps at SS and 317.9 ps at FF
   clock: junction 1, 4 chain stages, latest tap clk_tap_central_0 1.1 ps early
   clock: junction 2, 7 chain stages, latest tap clk_tap_channel_2_north_0 23.4 ps early
   clock: junction 3, 4 chain stages, latest tap clk_tap_channel_3_north_0 16.8 ps early
   clock: 0 clock buffers driving nothing removed

Junction 1's chain leaves the central cluster only 1.1 ps to spare, and a tile whose views clock
its registers earlier would make the shortening step fire there.

**The tree stage and global route disagree.** ``flow/fabric/clock_estimates.tcl`` reads the clock
stage by stage under both estimates on run 2's tree database. Each net has about the same
capacitance (``clk_trunk_2_net`` 9.14 fF placed, 9.51 fF routed), but each wire takes up to 2.1 ps
longer at SS, and the buffer that it drives changes by -2.5 to +1.3 ps with the edge it gets:

.. code-block:: text

   pin                              place ss route ss   step   place ff route ff   step
   clk_trunk_1/Y                        81.2     82.4   -0.3       42.5     43.0   -0.2
   clk_trunk_2/A                        87.2     90.5   +2.1       48.2     51.0   +2.3
   clk_trunk_2/Y                       118.3    122.8   +1.3       64.7     68.0   +0.6
   clk_trunk_3/A                       124.3    130.0   +1.2       70.3     75.0   +1.3

Global route joins every pin to its wire through the vias from M1 up to M4 or M5 (17.2 ohm
each in the kit's RC), which the placement estimate leaves out. The same session then sets every
via's resistance to zero and estimates global route's parasitics again (last column of each
corner below). The tile pins then move by 5.6 ps instead of 14.5 at SS and the taps by 5.6 to
9.9 ps instead of 15.4 to 22.0, so the vias make about two thirds of the difference. The rest,
about 6 to 10 ps at SS, was not traced. The difference grows with the number of stages, 18 to a
tile pin and 25 to 31 to a top flop, so the top's flops move later against the tiles' registers
by 1 to 7.5 ps depending on their tap (0 to 4.3 ps without the vias' resistance):

.. code-block:: text

   mean arrivals: placement estimate and global route, SS and FF, their differences, and global route's without via resistance
     tile pins                                  355.0   369.4 +14.5  +5.6     200.3   212.3 +12.0  +3.1
     clk_tap_central_0 (527)                    552.9   574.6 +21.7  +9.9     315.6   332.9 +17.3  +5.7
     clk_tap_channel_2_south_0 (234)            558.8   574.2 +15.4  +6.0     316.7   329.8 +13.1  +3.0
     clk_tap_east_0 (234)                       553.8   571.6 +17.8  +5.6     314.9   330.7 +15.8  +3.2
     clk_tap_west_1 (460)                       557.4   579.4 +22.0  +8.4     317.6   336.3 +18.7  +5.0

That session runs its own global route without the stage's M3 strips and monitor keep-outs, so its
tile pins read 1.3 ps earlier than the stage's. The taps are now trimmed to the tiles' registers
less 5.1 ps at SS and 4.0 ps at FF, the mean move of record 17's flops. At global route run 2's
flops read +3.1 ps at SS and -2.5 ps at FF against the tiles' registers, where record 17 read
+7.3 and +0.6 ps.

**Centre-line spares had no chain.** The rule that put a spare flop on chain 32 or 33 by its half
of the die did not say where the 19 sites on the central channel's centre line go (17 channel
sites and the two at the distributor). ``scan_stitch.tcl`` now assigns them by their cluster's
site: west of the middle vertical channel to chain 32, the rest to chain 33.

.. code-block:: text

   scan: spare flops 25 on chain 32 and 24 on chain 33, of them on the central channel's centre line 10 and 9
   scan chain 32: 1373 flops, first spare_sdfh_0 at (7.5, 13.9), last u_stop0/config_wait\[1\]$_SDFFE_PP0N_ at (0.7, 93.5)
   scan chain 33: 1373 flops, first spare_sdfh_4 at (7.5, 121.6), last u_stop0/holds_mark$_SDFF_PP0_ at (0.7, 98.2)

**Too few spares at the credit counters.** The 24 credit flops of ``u_distributor``
(``tile_port[n].credit[0..2]``) stood centred at (121.1, 93.8) um after global placement, as in
release 1.0. Two clusters are now added 3 um either side of that centre, numbered 47 and 48 after
the 47 channel clusters. ``flow/fabric/spare_reach.tcl`` counts the spares within 22 um of every
credit flop of each tile port:

.. code-block:: text

   tile port 0: 3 credit flops, within 22 um: 12 nand2, 8 nor2, 4 clusters
   tile port 1: 3 credit flops, within 22 um: 9 nand2, 6 nor2, 3 clusters
   ...
   tile port 7: 3 credit flops, within 22 um: 12 nand2, 8 nor2, 4 clusters
   within reach of some credit flops: {4 ao22} {8 aoi21} ... {12 nand2} {8 nor2} ...
   clusters: spare_tielo_10 spare_tielo_38 spare_tielo_47 spare_tielo_48

The eight copies of the credit change need one NAND2 and one NOR2 each. The four clusters in reach
hold 12 NAND2 and exactly 8 NOR2. Five ports reach only the three clusters that hold 6 NOR2, and
the other three reach gates of the fourth as well, so the change fits with no NOR2 to spare.

The spare check failed the placement with main's check, which counted the added clusters as
stray cells, and passes with this branch's check, which holds each added cluster to the same
rules with its own centre as its site:

.. code-block:: text

   main:  FAIL spares: 36 spare instances beyond the plan's
   now:   wsf_fabric: 49 clusters, 882 cells, 97.2 um2 (3.41% of cell area), every point within
          20.4 um of a cluster (limit 22), cells up to 4.4 um from their sites
          PASS spares: wsf_fabric

To see it fail on an added cluster, a copy of the placement with ``spare_nor2_95`` moved 10 um and
``spare_xor2_97/B`` taken off its tie was checked:

.. code-block:: text

   FAIL spares: spare_nor2_95 lies 10.2 um from its site
   FAIL spares: spare_nor2_95 is PLACED, not held
   FAIL spares: spare_xor2_97 has dont_touch 0
   FAIL spares: spare_xor2_97/B is open

Results
-------

Record 17 ran on release 1.0's tile views and records 19 and 20 on the spare tile's views, whose
registers are clocked later and whose core inputs need more hold. Hold cells and setup compare
with record 19 and the clock figures with record 17. The port-register figures leave out the two
spare flops that head the scan chains, which reach ``scan_in`` alone and are clocked off their
taps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - 
     - record 17, run 3 (planned clock, no spares)
     - record 19 (spares, stock clock)
     - this record, run 2
   * - planned clock buffers in the channel of every load, at global route
     - 77 of 77
     - 
     - 71 of 74 (the north taps of channels 1 to 3 drive 9 spare flops in the central channel)
   * - tree builder's branch and leaf buffers in the channel of every load
     - 33 of 33, 239 of 239
     - 25 of 63 branch buffers over 30 um from their loads' centre
     - 33 of 33, 245 of 245
   * - placement, setup at SS / hold
     - 
     - -6.5 / +29.2 ps
     - +4.1 / +29.2 ps
   * - tile pins, tree stage, SS / FF (mean)
     - 354.7 / 200.3 ps
     - 
     - 355.0 / 200.3 ps
   * - tile pins, global route, SS / FF (mean)
     - 368.6 / 211.9 ps
     - 
     - 370.7 / 213.4 ps
   * - top's flops, tree stage, SS / FF (mean)
     - 559.5 / 318.2 ps
     - 541.4 ps at SS
     - 555.0 / 315.0 ps
   * - top's flops, global route, SS / FF (mean)
     - 578.5 / 333.8 ps
     - 
     - 575.6 / 332.4 ps
   * - top's flops against the tiles' registers, tree stage and global route, SS
     - +2.2, +7.3 ps
     - -7.0 ps, tree stage
     - -1.8, +3.1 ps
   * - top's flops against the tiles' registers, tree stage and global route, FF
     - -3.4, +0.6 ps
     - 
     - -6.9, -2.5 ps
   * - spare flops, global route, SS / FF
     - 
     - 
     - 474.1 to 536.3 / 272.8 to 313.5 ps
   * - hold cells, tree stage and global route
     - 686 and 26
     - 1,760 and 76
     - 1,406 and 36
   * - port-register skew at global route, SS / FF
     - 8.9 / 6.1 ps
     - 
     - 7.8 / 3.9 ps (143 registers)
   * - tile-pin spread at global route, SS / FF
     - 2.2 / 2.2 ps
     - 
     - 1.7 / 1.6 ps
   * - global route after its repair, setup at SS / hold at FF
     - +4.7 / +19.3 ps
     - -5.3 / +20.0 ps
     - +16.5 / +13.9 ps
   * - global route after its repair, hold at SS / setup at FF
     - +56.3 / +246.9 ps
     - +50.4 ps at SS
     - +56.8 / +251.4 ps
   * - overflow, global route's wire
     - 0, 294,426 um
     - 0, 308,547 um
     - 0, 301,185 um
   * - clock power at global route, TT
     - 2.553 mW
     - 
     - 2.672 mW

Empty cells were not reported by that record. Run 1 ended global route at +16.5 ps setup and
+11.5 ps hold at FF with 1,407 and 55 hold cells, and otherwise within 1 ps of run 2.

Every clock buffer of the planned tree stands in the channel of its loads except the north taps
of the three vertical channels. Each of them also drives three spare flops on the central
channel, which its wire reaches down its own channel and then along the central one, so no wire
crosses a tile, but ``clock_reach.tcl`` counts those loads in another channel. The tree stage
added 354 fewer hold cells than record 19's and global route 40 fewer, and hold moved to the tree
stage as it did in record 17.

Hold at FF after global route's repair is 13.9 ps, short of the repair's 20 ps margin
(``RSZ-0064``), where records 17 and 19 reached 19.3 and 20.0 ps. The worst path is the core
input ``core_push_valid[30]`` into ``u_tile7/core_push_valid[2]``. Its input delay follows the
clock of a top flop on channel 1's north tap (292 ps at FF on the placement estimate), against
the tile pin's 215 ps and the tile view's 74.6 ps hold. With the taps trimmed early, the top's
flops now read 2.5 ps ahead of the tiles' registers at FF at global route, and those ports lose
that much hold. The trims end between 1 ps early and 8 ps late at SS and between 2 ps late and
6 ps early at FF against their targets, since no buffer choice meets both corners more closely.
The repair added no cell on that path, and the reason was not traced.

The port budgets count from the register whose clock is nearest the mean over every register, and
the mean includes the 49 spare flops, so they draw it earlier. By the means above that is about
1.3 ps at SS and 0.7 ps at FF (an estimate from the figures, not a timing run), which the core
inputs' hold into the tiles loses as well.

Clock power is 0.12 mW above record 17's. The spare flops' clock pins and wires, up to 85 um each,
are part of it, and the tile views differ. The two were not separated.

.. image:: 20-clock-with-spares.png
   :width: 100%

Run 2 at global route (``flow/fabric/clock_reach.tcl`` drawn by ``flow/fabric/picture.py``): each
clock buffer with flight lines, not routed wires, to the cells it drives, red where the two share
a channel and black where they do not. The black lines are the north taps' flight lines to the
spare flops on the central channel. The long red lines in the third vertical channel and the east
strip run to the spare flops at the channels' ends.

What was not run
----------------

- The detailed route, the ECO, the final stage and the fabric's sign-off. Nothing here has a
  sign-off figure, and the hold at FF above is a global-route estimate.
- The scan check (``make check-scan``): its fabric trace needs the tile's chains, and this branch
  has no tile database. The chain lengths above are the placement stage's own lines. The spare
  flops' early clock puts the hops from the last spare to the first functional flop of each chain
  at a hold risk in shift mode, and the flow's repair of those hops was not read.
- The spare check ran on run 2's databases after placement, the tree stage and global route
  (``PASS spares: wsf_fabric`` on each, every point within 20.4 um of a cluster, cells up to
  4.4 um from their sites), but not on a routed one.
- The scan, utilization, SLVT and channel checks were not run on these databases.
- Only one offset per corner was tried. A per-tap offset would meet the taps more closely, but it
  needs a global route of the same tree first.
- The tile views are those of the 13-cell spare tile. The tile with the 17-cell cluster will
  change the target and the tile pins' loads.
