Ring change for the steal rate
==============================

Record 01 (Steal saturation and the virus figures) found the saturated victim answering in 21 of
24 cycles, a ``steal_rate`` of 0.875 on the RTL of commit c2aaeb4. Both starvation rules of the
ring put a slot on the victim's only answer link, from stop 7 to stop 0. Tile 6 reached tile 7
only through stop 7's eject register, so after 16 cycles its probe displaced a ring probe, which
went round once more over that link. Every mark set for a starving thief crossed the same link as
an empty slot that the victim could not use. Measured warm with the present testbench, that RTL
reads 0.988.

The change
----------

The change was designed from those traces and from the ring models. It is in the RTL of commit
388d91d and in the interface specification, sections The eject registers and Slot marks.

1. Attempt 1 gives every stop a neighbour eject register for the flits that its upstream tile
   sends to its own tile. It feeds a second ring input of the tile, ``ring_in_neighbour``. The
   eject register then takes only ring flits, nothing has to wait for it, and the displacement
   rule is gone.
2. Attempt 2 lets a stop fill an empty slot marked by another stop h with a flit that leaves the
   ring at h or before it, so the slot still reaches h empty. A victim's answer for a tile up to h
   can then use a marked slot.
3. Attempt 3 is what the models and traces of the first two showed. The slot model found that the
   decoder's offer in every other cycle breaks the stop 0 wait bound under the new rules, because
   every slot reaches stop 0 on the same parity in a loop of 8. The decoder now offers its flit in
   every cycle until it is taken. The traces of attempt 1 alone (below) show that marks still cost
   the victim answers without attempt 2, so attempt 2 is kept although the saturation run reads
   1.000 without it.

Design review
-------------

The change was reviewed before the models and the RTL. The findings are in the Juliet-WSF design
review, section Neighbour eject register and free slot marks.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - ID
     - Finding
     - Fix
   * - D1
     - a mark still costs the victim an answer when that answer is for a tile beyond the marking
       stop
     - the window condition is stated in the design specification, section Ring capacity, and
       the saturation run reports the marks of every stop
   * - D2
     - no derived bound for a tile that reaches the ring only through marks
     - one flit in every 32 cycles (48 at stop 0), and a ring run case whose entry link carries
       only passing flits
   * - D3
     - the tile 0 hold-back could be read as cycle c+8, which lands two configuration flits at
       tile 0 together
     - written as c+9, checked by the ring model
   * - D4
     - the fixes of R2 and C2 no longer hold as written
     - marked as replaced by the neighbour register and the every-cycle offer
   * - D5
     - one more logic level on the ``ring_out`` to ``ring_out_taken`` loop
     - the grant for every destination is formed early and selected in the last AND-OR
   * - D6
     - configuration bounds for the testbench missing
     - 56 cycles between beats, effect by the 11th cycle after stop 0 takes a write
   * - D7, D8
     - the neighbour register as a wire, and a merge note
     - not adopted, and kept as on the main line

Models
------

``make model`` passes on the changed rules, and ``make model-faults`` catches all 30 planted
faults on their properties. The slot model reaches marks at three stops at once in 6 cycles, at 4
stops with the wait bound scaled to 1, and its mark-return, reservation and wait properties hold
there. The runs and what they found are in the record Protocol models.

Figures
-------

All figures below use the testbench of commit bcecace. For attempt 1 alone we built a copy of the
RTL in which a marked slot takes only flits of its marking stop, as before the change. The old RTL
built with the present testbench and with the ring monitor as it was before the change, which has
no neighbour input. Every run named here ended in BENCH PASS, and all twelve bench runs pass on the
copy with attempt 1 alone. The saturation run is deterministic, so seeds 2 to 9 give the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - old RTL (c2aaeb4)
     - attempt 1 alone
     - attempts 1 to 3 (388d91d)
   * - ``steal_rate``, 160 window cycles
     - 0.988
     - 1.000
     - 1.000
   * - ``steal_rate_cold``, 24 cycles
     - 0.875
     - 1.000
     - 1.000
   * - marks set in the saturation run
     - 11
     - 2
     - 2
   * - ``steal_latency``
     - 14
     - 14
     - 14
   * - ring run, tile 5's steals in 300 cycles (8 asked)
     - 12
     - 12
     - 12
   * - ring run, cycles in which a marked slot held back tile 7's answer
     - 14
     - 14
     - 0
   * - ring run, longest decoder wait (cycles)
     - 24
     - 11
     - 6
   * - workload ``stolen_rate``
     - 1.322
     - 1.081
     - 1.081
   * - workload, ring links full in the window
     - 99.2%
     - 81.0% to 81.3%
     - 81.0% to 81.3%

.. code-block:: text

   saturation: sends from the first one on, one character a cycle: 111111111111111111111111........
   FIGURE steal_rate_cold 1.000
   saturation: warm-up of 98 cycles, stolen by tile 0..7: 12 12 12 8 8 11 13 0
   saturation: window 0 of 20 cycles from cycle 598: 11111111111111111111
   saturation: 160 sends in 160 window cycles
   FIGURE steal_rate 1.000
   - ring: marks set by stops 0..7: 0 0 0 0 0 2 0 0

The rows on held answers and link load come from a trace of the ring registers kept outside the
repository. In its lines ``r7>4`` is tile 7's refusal for tile 4 and ``--*6`` an empty slot
marked by stop 6.

Attempt 1 alone
---------------

In the saturation run stop 5 set two marks, at the cold start and at the start of the warm-up,
when every thief's first probe arrives together and tile 4 waits 16 cycles. Both marks went on
tile 7's answer for tile 6. Its slot emptied at stop 6 and crossed the answer link while tile 7
was sending a run of answers to tile 0, which leave through stop 0's neighbour register and need
no slot. So neither mark cost an answer, but only because of where it fell. No stop set a mark in
the eight windows.

The ring run shows the cost. Tile 5 enters the ring only through stop 6's marks, and each marked
slot crosses stop 0, where tile 7 refuses probes for tiles 1 to 4. With attempt 1 alone, 14 of
stop 6's 15 marks held a refusal back for a cycle. With attempt 2, stop 0 put the refusal into the
marked slot instead:

.. code-block:: text

   attempt 1 alone   c661 tile 7 answer r7>4 waits at stop 0, upstream slot --*6
   attempts 1 to 3   c662 stop 0 filled a slot marked by 6 with r7>4*6

With attempt 1 alone, marks are what limits the rate. Each mark that crosses the answer link
costs the victim an answer unless that answer is for its downstream neighbour, and the saturation
run sets too few marks to show it. The workload run never used the fill rule, so it gives the same
figures with and without attempt 2.

Saturation window and the cold figure
-------------------------------------

``steal_rate`` is measured warm, by the rule in the design specification, section Saturation
window. The victim's cores push and do not pop until every thief core has been answered twice (98
cycles here, 170 on the old RTL). Each window opens once every victim port takes a push again
after the pops start, and lasts 4 x (``DEQUE_DEPTH`` - 3) = 20 cycles, and eight windows are
measured. The cold figure covers the first 24 cycles from the first send and has no goal.

On the old RTL the cold window lost cycles 169, 170 and 177, as record 01 found, to a displaced
probe and to empty slots marked by stops 6 and 5. Its two lost warm cycles (cycle 5 of window 3
and cycle 19 of window 5) both followed a displacement at stop 7, where tile 6's probe had waited
16 cycles and the ring probe went round once more. In the warm-up tile 6 got 8 steals against
about 25 for tiles 0 to 2. With the change the cold start has one mark, which crosses the answer
link while tile 7 answers tile 0, and the cold figure is 1.000.

Mark-only bound
---------------

The interface specification, section Slot marks, gives a tile that reaches the ring only through
marks one flit in every 32 cycles at stops 1 to 7. The design specification, section
Verification, turns that into at least 8 stolen descriptors in the 300 cycles after the first, and
the ring run asks for 8. Tile 5 stole 12 on all three RTL versions, with stop 6 setting 15 marks
on the changed RTL.

Open and missed
---------------

- The power virus carries 1.081 stolen descriptors a cycle against 1.322 before, and its ring
  links are about 81% full instead of 99%. It sets 264 marks where the old RTL set 5, and its
  longest slot wait is 24 cycles against 17. The run still passes its 0.7 check, but the virus no
  longer keeps the ring full, which the specification's power virus asks for (Power grid and IR).
  The cause and the fix of the workload are in the last section.
- The bench's cover of three stops holding a mark at once is not reached. At most 2 hold one, in
  the workload and kept runs.
- Two answers reaching one tile in one cycle had no directed test here. The affinity, random,
  config, reset, reset_min and kept runs reach the case 1 to 14 times by chance, under the
  scoreboard. The ring run has a directed case since commit 7d6e049 (cores 8 and 9 of tile 2 are
  answered by tiles 3 and 1 in cycle 2168, one answer on each ring input).
- A new mutant survives, at rtl/wsf_ring_stop.v line 113:

  .. code-block:: text

     note: survivor 26 (all): rtl/wsf_ring_stop.v:113: '~slot_marked' stuck at 1, in the logic of u_stop7.mark_now

- Not run here: flat timing at stops 0 and 7 (finding D5), the Icarus four-state runs, and
  coverage and mutants on the copy with attempt 1 alone.

Why the power virus no longer fills the ring
--------------------------------------------

We traced the workload run on both RTLs (seed 1, the 12,000-cycle window, with a monitor bound
into the fabric in a scratch build; seeds 2 to 5 gave the same figures) and found that the ring
is not what limits it.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL before the ring change (c2aaeb4)
     - ring change
   * - stolen descriptors a cycle
     - 1.322
     - 1.081
   * - link cycles full, every link
     - 99.1 to 99.2%
     - 81.0 to 81.3%
   * - link cycles empty and unmarked
     - 0.8 to 0.9%
     - 17.3 to 17.7%
   * - answer waits caused by a marked slot, per tile
     - 0 to 2
     - 49 to 67
   * - probes outstanding on average (32 cores)
     - 24.56
     - 20.10
   * - cycles from a probe to its answer
     - 18.6
     - 18.6
   * - share of core cycles at the steal threshold (no probe)
     - 2.5%
     - 21.1%

On the ring change 2,100 free slots per stop pass a tile that has no answer to send, marked slots
explain about 60 of the 3,700 answer waits per tile, refusals number about 20 and the probe queue
stays empty. The time from a probe to its answer is the same on both RTLs. What differs is the
number of thieves. On the old RTL the full ring let an answer leave only in the slot freed by a
delivery to the victim, so the victim robbed the core it had just refilled one or two cycles later
(6,338 of 6,595 robberies of a core at the threshold), and cores were almost never at the
threshold. With free slots on the ring that coupling is gone, and a refilled core waits about 28
cycles at the threshold before it probes again. This is a property of the workload, whose steal
threshold (6) equals the load per core (2 + ``DEQUE_DEPTH``/2), and not of the ring.

The workload's threshold is now ``DEQUE_DEPTH``/2 + 3, one above the load (commit f1fc2e5), so a
refilled core keeps probing, and a deque still holds at most five descriptors beside its take
entries. The workload run then carries 1.317 stolen descriptors a cycle against the ring's bound
of 1.333, with push and pop rates of 1.0000, and every bench run passes.
