========================
Juliet-WSF design review
========================

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Findings R1 to R11 came from that review, and cases C1 to C3 from the same review of a
later change. Every fix is now part of the Juliet-WSF design specification and the Juliet-WSF
interface specification. The fifth column names the testbench run, protocol model or flow check
that covers each finding, and the last gives its status. Testbench results are on the RTL at
commit fc2977e.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 16 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Threshold 2 or more, core holding ``core_pop_ready`` low. A stolen descriptor waits in the
       kept slot while the count is still below the threshold. If the probe counted as answered
       when the descriptor arrived, the core probes again, the second descriptor finds the kept
       slot full, and the ring cannot stall, so one descriptor is lost.
     - serious
     - A core probes only with its kept slot empty, and its probe stays outstanding until a
       refusal arrives or the stolen descriptor has left the kept slot.
     - ``test=kept`` with the exactly-once scoreboard, and the ring model's kept-slot property
     - ``test=kept`` passes, and fails on RTL whose thief probes with its kept slot full. Ring
       model: see the protocol model record.
   * - R2
     - Every thief probes tile 2. Tile 1's probes need stop 2's eject register, which a ring flit
       for tile 2 takes almost every cycle, and the slot mark cannot help a flit that needs no
       slot. Tile 1 waits without bound. With tile 0 as the victim, a unicast configuration
       waits the same way at stop 0 and holds ``ingress_tready`` low for the whole fabric.
     - serious
     - An entering flit for the stop's own tile that has waited 16 cycles takes the eject
       register, and the ring flit for that tile goes once more round the loop.
     - the ring model's bounded-wait property, ``test=saturation`` and ``test=ring``
     - ``test=saturation`` and ``test=ring`` pass, with a longest inject or ingress wait of 17
       cycles against the testbench bound of 64. Ring model: see the protocol model record.
   * - R3
     - A broadcast sets the fixed victim to 5 in every tile, or a refusal rotation wraps back to
       the thief's own tile. Tile 5's cores then probe their own tile round the loop, 32 probes
       can be outstanding against it, and the 29th overruns the 28-entry probe queue.
     - serious
     - A thief never names its own tile. The rotation skips it, and a fixed victim equal to
       ``tile_id`` turns probing off.
     - ``test=kept`` and the probe-queue bound in the ring model
     - ``test=kept`` passes. Ring model: see the protocol model record.
   * - R4
     - A victim whose cores push and pop every cycle settles at count 1, where the take wins every
       race, so every steal is refused, yet one refusal a cycle printed a ``steal_rate`` of 1.0.
       The window in which a victim can serve a steal every cycle was not stated, although each
       steal costs it a descriptor.
     - serious
     - ``steal_rate`` counts stolen descriptors only, in a window of about
       4 x (``DEQUE_DEPTH`` - 2) cycles from full deques, and the run fails if a victim deque
       misses a push or a pop there. The ring's bound of 8/6 deliveries a cycle is derived.
     - ``test=saturation`` (``steal_rate``)
     - ``test=saturation`` passes, with a ``steal_rate`` of 0.875 against the goal of 1.0. The
       ring's starvation rules put slots on the victim's answer link, which the steal saturation
       run record explains. Open.
   * - R5
     - The virus starts from empty deques with every core pushing and popping each cycle. Each
       deque settles at count 1 and every probe is refused, so the tail muxes, answer registers
       and ring payload never toggle and the IR load is understated.
     - serious
     - Every deque is first loaded to about half its depth, and every tile then steals from its
       downstream neighbour, which keeps the total held constant.
     - ``test=workload`` with its answer-kind check, and its activity read into power
     - ``test=workload`` passes, with ``push_rate`` and ``pop_rate`` of 1.0000 and 1.32 stolen
       descriptors a cycle. Its activity gives the power of both levels' sign-off runs (9.19 mW
       a tile at TT).
   * - R6
     - A clock trunk fed from the west reaches tile pins about 87 um apart at about 50 ps each at
       SS, so T3 and T4 are clocked about 150 ps after T0 and T7. The end tiles' core port paths
       lose about 75 ps, and a flat path through T0 gets 391 ps against the tile's 466 ps.
     - serious
     - The clock runs unloaded to the fabric centre and an H-tree with equal arms reaches the
       eight tile pins, within 10 ps of each other at every corner.
     - flat timing across the hierarchy at SS and FF, and the tile clock-pin spread from the
       clock tree record
     - Tile clock pin spread 2.9 ps at SS and 2.6 ps at FF on placement parasitics, but 17.1 ps
       at SS and 11.8 ps at FF with extracted parasitics on the routed fabric, over the 10 ps
       target. Open, with the flat timing run in the README.
   * - R7
     - With 16 bumps a rail over about 68,000 um\ :sup:`2` at about 2.5 W/mm\ :sup:`2`, each bump
       carries about 15 mA. Scaled from the kit's figure for bumps 50 um apart, a sparse M9 grid
       drops 2.7% to 5%, against the top's first share of 1.6%.
     - serious
     - A dense M8 and M9 mesh, with M9 straps between the bump columns too. The split becomes
       0.6% for the tile and 1.8% for the top, 3% at 1.25 times the virus power, and is derived
       again from the first IR maps.
     - the IR sign-off run with bump sources at both levels
     - The tile drops 0.129% over its pins. The fabric with the bump sources drops 1.23% on VDD
       and 9.06% on VSS, all of the VSS excess in the central channel. Open.
   * - R8
     - The synchronized reset reaches the tile's logic in cycle M, but ``core_push_ready`` and
       ``core_pop_valid`` still show their values from before reset. A push that completes at the
       end of M is cleared by the same edge and lost. Gating the outputs does not fit, because
       0.50 ns of reset input delay and 0.62 ns of output delay exceed the period.
     - moderate
     - The handshake registers take the reset one stage earlier than the logic behind them and
       release one stage later.
     - ``test=reset``
     - ``test=reset`` and ``test=reset_min`` pass, and both fail on RTL whose handshake registers
       take the reset from the logic stage only.
   * - R9
     - With ``scan_en`` held at 1 in the flow, the timer passes no clock edge through the deque
       clock gates, so 3,072 entry flops a tile are untimed in shift, and the ``func`` view
       disables the scan-in paths. Hold on the short chain hops is repaired in neither view and
       fails only at sign-off at FF.
     - moderate
     - The flow's SDC and the shift sign-off SDCs leave ``scan_en`` free.
     - shift-mode sign-off at FF, and the scan shift simulation through every chain
     - The tile's shift mode passes sign-off at SS, TT and FF. The scan shift simulation is in the
       README.
   * - R10
     - A four-entry inject buffer brings each ring stop to about 487 flops, 3,900 for eight,
       above the 2,700 planned for the whole top. Two stops at a 12 x 12 um junction would need
       about 840 um\ :sup:`2`.
     - moderate
     - The stop takes the tile's ``ring_out`` flit in the cycle a slot is free and tells it with
       ``ring_out_taken``, so it holds only its ring and eject registers (about 170 flops). The
       stops lie along the channel arms, and the top is planned at about 2,100 flops.
     - the first synthesis count of the top, and the fabric placement
     - 2,122 flops and 10,091 cells at the first synthesis of the top.
   * - R11
     - At the first plan's 3,200 um\ :sup:`2` of cells, the 5,500 scan flops take 2,005
       um\ :sup:`2`, which leaves about 0.061 um\ :sup:`2` for each of the other 19,500 cells,
       well below the 0.08 um\ :sup:`2` they average.
     - moderate
     - About 3,570 um\ :sup:`2` of cells and a tile side of about 79 um, so the die is about
       376 x 180 um with 8 x 4 bumps. The first synthesis sets the real side.
     - the tile floorplan record from the first synthesis
     - The first synthesis set ``DEQUE_DEPTH`` to 8 and the tile side to 83.70 um, so the die is
       394.85 x 189.54 um with 8 x 4 bumps.
   * - C1
     - A shift sign-off SDC that holds ``scan_en`` at 1 at the port carries the constant to the
       clock gates' SE pins, so the timer passes no clock through them. The deque entry flops
       go untimed in shift, and a hold violation on their chain hops passes sign-off unseen.
     - moderate
     - The shift sign-off SDCs leave every SE pin on ``scan_en`` with its port budget.
     - mode ``shift`` at SS and FF at both levels, and the flat timing check of ``scan_en`` to every
       SE pin
     - In the shift sign-off SDCs of the tile and the fabric. In the release 1.2 run mode
       ``shift`` passes sign-off at SS and FF at both levels, and the flat timing check times
       ``scan_en`` to every SE pin.
   * - C2
     - If the 16-cycle eject exception could bump a configuration flit, a broadcast would skip the
       tile whose stop gave its eject register away, and a unicast would arrive a loop late,
       after a later write to the same register. Since configuration is never bumped, a stream
       of configuration flits offered every cycle would hold an eject register without end.
     - serious
     - A configuration flit is never sent round the ring again, and the decoder never offers one
       in two consecutive cycles, so a waiting flit always meets a cycle it can win.
     - ``test=ring`` and the ring model
     - In the RTL. ``test=ring`` passes. Ring model: see the protocol model record.
   * - C3
     - The distributor streams into one deque at one descriptor a cycle while its core takes one a
       cycle, so the count stays at ``DEQUE_DEPTH`` - 1. With the distributor always first, the
       core's own pushes are never accepted while the stream lasts.
     - serious
     - Core and distributor alternate when both wait. The distributor fills a deque's last free
       entry only in a cycle in which the core's take is granted, so a core that has stopped
       popping keeps that entry for its own push.
     - ``test=backpressure`` and the deque model
     - In the RTL. ``test=backpressure`` passes. Deque model: see the protocol model record.


Neighbour eject register and free slot marks
============================================

The saturation run read a ``steal_rate`` of 0.875, because both starvation rules of R2 put a slot
onto the victim's only answer link. The change gives every stop a neighbour eject register for the
flits of its upstream tile, so that no flit needs to take the eject register from a ring flit, and
lets a stop fill an empty slot that another stop has marked with a flit that leaves the ring no
later than the marking stop. It was reviewed before the models and the RTL by working concrete
cases through the changed specification: saturation with tile 7 as the victim, configuration under
contention, a broadcast and the hold-back behind it, reset in mid-traffic, marks at three stops at
once, two flits reaching one tile in a cycle, exactly-once delivery and idle, and timing. Findings
D1 to D8 came from that review. Testbench results are on the RTL of this change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 16 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - A mark still costs the saturated victim an answer when the answer in its ``ring_out`` is for
       a tile beyond the marking stop. A stop 3 mark set in cycle 3162 on tile 7's answer for
       tile 4 is filled at stop 4 by tile 3's probe for tile 7, tile 2's probe meanwhile gets in
       elsewhere, and the slot reaches stop 0 empty with the mark in cycle 3167, where tile 7's
       answer for tile 4 may not enter it.
     - moderate
     - The specification states when a window reads 1.0: no stop has waited 16 cycles for a slot
       in the window or in the 8 cycles before it, and each mark costs at most one answer. The
       saturation run reports the marks set by every stop. A rule that hands a mark on to the
       next slot the victim leaves empty would remove the loss, and needs its own bound.
     - ``test=saturation``, with the marks it reports
     - ``steal_rate`` 1.000 in all eight windows and ``steal_rate_cold`` 1.000. Stop 5 set two
       marks during the run, and no window lost an answer. The hand-over rule is not adopted.
   * - D2
     - The bound of stolen descriptors for a tile that reaches the ring only through a mark is
       not derived, and the ring run's tile 5 also met ordinary free slots, because stop 6
       removed tile 7's answers for tile 6 on its entry link.
     - moderate
     - The specification gives the rate at which such a tile still enters the ring: one flit in
       every 32 cycles at stops 1 to 7 and in every 48 at stop 0. The ring run's case is changed
       so that its tile's entry link carries only flits that pass its stop, and the descriptor
       bound is derived from the rate in the design specification, section Verification.
     - ``test=ring``
     - Derived. On the RTL of this change, tile 5 stole 12 descriptors in the 300 cycles after
       its first, against the 8 asked for, with stop 6 setting 14 marks.
   * - D3
     - "Not until 8 cycles after a broadcast was taken" also reads as cycle c+8. A unicast for
       tile 0 taken then is in stop 0's neighbour eject register in c+9 and in tile 0's
       ``ring_in_neighbour`` register in c+10, the cycle in which the broadcast is in its
       ``ring_in`` register, and the tile has one configuration write.
     - moderate
     - The hold-back is given as a cycle number: with the broadcast taken in cycle c, the
       unicast is offered no earlier than c+9. The RTL's count already gives c+9.
     - the ring model's configuration order property, which fails with the hold-back one cycle
       short, and ``test=config``
     - In the specification and the ring model.
   * - D4
     - R2's fix (an entering flit takes the eject register after 16 cycles) and C2's reason for
       the decoder's offer in every other cycle no longer hold.
     - minor
     - R2's starvation case is now covered by the neighbour eject register, so a flit for the
       downstream tile never waits at stops 1 to 7 and waits at most one cycle at stop 0. C2's
       hazard is gone, because the eject register takes only ring flits and the priority bit
       serves the decoder and tile 7 in turn. The decoder now offers its flit in every cycle,
       because the ring slot model showed that a flit offered on one parity only can wait past
       the stop 0 bound, all slots reaching stop 0 on the same parity in a loop of 8. Two
       configuration flits still never enter in consecutive cycles.
     - the ring slot model's wait property, and the decoder gap property of the ring model
     - In the specification and the RTL.
   * - D5
     - The new slot grant picks an entry of an 8-bit mask with the late destination of the tile's
       flit, one level more on the ``ring_out`` to ``ring_out_taken`` loop, which ended the worst
       flat path of record 11.
     - minor
     - The stop forms the grant for every destination from the upstream slot, the marks and its
       wait state, and the decoded destination selects one in the last AND-OR before
       ``ring_out_taken``.
     - flat timing across the hierarchy, stops 0 and 7
     - In the RTL. Flat timing not yet run.
   * - D6
     - Configuration bounds that the testbench needs were not given.
     - minor
     - The interface specification gives them once: the decoder takes the next tile configuration
       beat at most 56 cycles after the one before, and a write takes effect at every tile it
       names by the end of the 11th cycle after stop 0 takes it.
     - ``test=config`` and ``test=ring``
     - In the specification.
   * - D7
     - The neighbour eject register could be a wire from tile k-1's ``ring_out`` to tile k's
       ``ring_in_neighbour`` register, saving 576 flops in the top and one cycle of latency.
     - minor
     - Not adopted. It would add a tile-to-tile path through the channel with a budget of its own
       in place of the 0.35 ns of ``ring_in``, and the steal latency of 14 cycles is kept as
       specified.
     - not applicable
     - Closed.
   * - D8
     - The branch's copy of the design specification predates the text that fixes the tile side
       since the RTL freeze.
     - minor
     - That paragraph is kept as on the main line when the change is merged.
     - not applicable
     - Open until the merge.


Spare cells and the top's planned clock
=======================================

The spare-cell plan of both levels and the planned clock of the fabric top's own flops were
reviewed against the requirements and the plan alone, by working the listed changes, distances,
chain counts and clock arrivals through the floorplan of release 1.0 and the top's global-route
trial (fabric record 17). Findings S1 to S11 came from that review. The fixes went into the
plans and flows of release 1.1 and were judged at placement and global route.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 16 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Change F4 (the distributor's credit counters) cannot be made within the 22 um reach. Its 24
       credit flops stand together at x 116.2 to 126.7, y 91.8 to 94.0 of release 1.0's
       placement. The two clusters within reach hold 2 NOR2 and 4 NAND2, where F4 needs 8 of each,
       and the eighth copy would come from about 100 um away. The plan compares totals over the
       level, while the reach rule makes the demand local.
     - serious
     - Check each listed change against the clusters within reach of its copies, add a
       distributor cluster at the credit logic or drop F4, and let the spare check map every
       listed change to cells within reach.
     - the spare check, once it maps changes
     - Fixed: two clusters 3 um either side of the credit flops' centre; the spare check maps every
       copy of F4 on fabric record 20's placement, with no NOR2 to spare.
   * - S2
     - The tile's four thieves stand together in the north middle (x 49 to 67, y 71 to 79), not
       under their own lanes, and the six clusters in reach of them and of the steal engine hold
       6 AOI21 and 12 NAND2 against the 8 and 13 that changes T3, T4 and T6 need.
     - moderate
     - Count per reach as for S1, correct the statement that each unit finds its copies' spares
       under its own lanes, and add two AOI21 to the north row.
     - the spare check, once it maps changes
     - Fixed: two AOI21 and three NAND2 in every cluster, the statement corrected, and the check
       maps T4 on the placed tile (``runs/wsf_tile/18-spare-changes.rst``).
   * - S3
     - Changes T5, F5 and F6 list too few cells. The spare flop has QN only and the AO22 does not
       invert, so a register's hold loop needs an inverter, the mux needs the write enable's
       inverse as well, and the synchronous reset of a configuration register needs a gate. F6
       lacks its carry AND and its window clear.
     - moderate
     - Recount each change from a gate sketch and redo the cluster and total tables.
     - not applicable
     - Fixed: every change recounted from a gate sketch (T3 dropped, T8 and F8 folded into each
       copy's buffer); the cluster is 17 spares and a tie cell.
   * - S4
     - 14 of the 47 fabric spare sites are more than 20 um from any of the top's flops, so the
       clock plan's split of each channel's flops makes each of them a one-flop cluster with its
       own tap, feed and trims, about 50 to 70 clock buffers for unused flops. The spare section
       still names ``clk_top_net``, which no longer is one tap.
     - moderate
     - Hang spare flops on the nearest cluster's tap whatever the gap and leave them out of the
       split and the trim, or drop the spare flop at those sites; say so in both sections.
     - fabric record 17's clock figures, rerun with the spares
     - Fixed: spare flops stay out of the split and the trims and hang on the nearest tap after the
       tree builder (fabric record 20).
   * - S5
     - The plan's arrival before the trim adds up to 569 ps from its own terms (289 + 5 x 29 + 20
       + 40 + 75), not about 540, and junction 2 gives 568, both past the 558 ps target, which a
       trim cannot reach since it only adds delay. Record 17's run 3 shows it: the central tap
       was 13.9 ps late and channel 1 north 15.6 ps, and junction 1's flop tap was left driving
       nothing.
     - moderate
     - Use four and seven chain stages or size each chain from its latest cluster, time again
       after each move, remove an unloaded tap, and correct the figure.
     - fabric record 17, run 3
     - Fixed: chains of four and seven stages, a chain shortened while a cluster is late and
       unloaded buffers removed; the latest clusters came 1.1, 23.4 and 16.8 ps early before the
       trims (fabric record 20). Junction 1 keeps only 1.1 ps.
   * - S6
     - The reach budget exceeds its 60 ps by the plan's own wire figure: 22 um of reach, 44 um of
       wire there and back, is about 65 ps, and with a cell up to 3 um off its cluster's centre
       and the check's 5 um of drift about 77 ps. Change T3's three gate levels come to about
       110 ps against the 100 ps of slack that the plan counts on. The slack figure cites a script
       that no commit holds.
     - moderate
     - Budget each change by its gate levels plus the detour, hold clusters to about 2 um of
       drift, measure reach to a cluster's farthest cell, and commit the slack script with its run.
     - the spare check
     - Fixed in the plan and the check: each change budgeted by gate levels and detour, reach
       measured to a cluster's farthest cell and set at 24 um, clusters held to 2 um, the slack
       script committed with its run. T1, T4 and F5 are short of slack and stay listed.
   * - S7
     - The tree stage and global route do not agree within a few ps: record 17 read the clock
       13.9 ps later at the tile pins and 16 to 22 ps later at the taps at global route (SS).
       The top's flops against the tiles' registers moved from +2.2 to +7.3 ps, inside 10 ps.
     - moderate
     - Give the measured offsets and that their cause is open, and trim against global route's
       reading or bias the strip taps.
     - fabric record 17
     - Partly fixed: about two thirds of the offset comes from the pin vias that the placement
       estimate leaves out, the rest is not traced. Trimmed 5.1 and 4.0 ps early by global route's
       reading (fabric record 20), the routed flops came 8.7 and 10.1 ps early (fabric record 21),
       so the taps now aim at the extracted database, 6.8 ps late at SS and 3.1 ps at FF.
   * - S8
     - The rule that puts a fabric spare flop on chain 32 or 33 by the lower or upper half of the
       die is undefined for the 17 sites on the die's centre line (y about 94.7).
     - minor
     - Assign those sites explicitly, for example by the side of junction 2.
     - the scan check
     - Fixed: centre-line sites go by their cluster's side of the middle vertical channel.
   * - S9
     - The spare flops' scan route is unplanned: the tour is about 1 mm a chain, and above the
       tiles the top has only vertical M7, so each hop detours through the 5 um margins or the
       central channel.
     - minor
     - Estimate the hops and name their channel, or stitch spares into nearby chain segments.
     - not applicable
     - Open.
   * - S10
     - The tile's spares take its utilization at floorplan from 59.8% to 60.2%, outside the band
       of two points round 58% that tile record 12 relied on, while the floorplan check holds it
       only to 70%.
     - minor
     - State the new figure and which band applies.
     - the utilization check
     - Fixed: the plan states 60.2% at floorplan (60.7% with taps) and that the floorplan check's
       band applies.
   * - S11
     - The plan's flop and chain counts disagree: the clock section counts 2,697 top flops, the
       sizes section 2,122, the scan section chains of 1,061 and 1,244, and the spare section grows
       chains of 1,262 and 1,348 that the scan section never states.
     - minor
     - Bring the sizes and scan sections to the release run's figures and name the run.
     - not applicable
     - Fixed: the sizes and scan sections give the release run's flop and chain counts.
