Protocol models
===============

``make model`` runs two Murphi models with rumur (two threads, generated C built with ``-O2
-mcx16``), and ``make model-faults`` plants 20 broken rules and requires each to be caught on the
property it breaks.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ring, configuration setting
     - 1,767,606
     - 4,543,144
     - 126 s
   * - ring, steal setting
     - 41,644
     - 77,060
     - 3 s
   * - deque
     - 259,812
     - 5,414,364
     - 18 s

The ring model holds three tiles with one core each, a probe queue of two, an inject queue of
three, and the 16-cycle wait bound scaled to 2, because at 3 the eject register is never busy
long enough for the displacement to matter. Configuration traffic and steal traffic run as two
settings of the same file, since together they ran past five minutes. The deque model holds one
deque of depth 3 with its arbiter, push merge and pop port, and a distributor FIFO of two.

Finding
-------

The ring model found an ordering fault for tile 0. A broadcast write is injected at stop 0 and
reaches tile 0 only at the end of its loop, while a unicast write for tile 0 that follows it goes
straight to stop 0's eject register:

.. code-block:: text

   cycle 0  decoder loads broadcast write 1
   cycle 1  stop 0 puts it on the ring
   cycle 2  decoder loads unicast write 2 for tile 0
   cycle 3  write 2 takes stop 0's eject register, the broadcast is at stop 2
   cycle 4  tile 0 applies write 2, then write 1 when the broadcast returns

The decoder now holds a unicast for tile 0 for eight cycles after a broadcast is taken, and the
model finds no error with that rule.

What the models decided
-----------------------

- A take granted in a cycle is presented at once when no older take waits. Without this bypass a
  core that pops every cycle gets two pops in three cycles.
- A stolen descriptor counts as in the kept slot until the core accepts it.
- A conflict at one free entry, which the core wins, does not change the alternation.
- A mark that comes back empty to its holder is cleared even when the holder has nothing to send.
- The worst inject wait is the bound plus one cycle, when a configuration flit, which cannot be
  displaced, arrives in the cycle the bound is reached.

What they leave out
-------------------

The slot reservation mark is never set at three stops, so the models do not check the
reservation rules; that needs four or more stops. There is no liveness search, which ran too
slowly after the state search; freedom from deadlock rests on the bounded inject wait, on no flit
being displaced twice, on every eject being accepted and on rumur's deadlock check. Thresholds,
probe enables, the flow table, reset and the fixed victim mode are not modelled.

After the ring change
---------------------

The neighbour eject register and the free slot marks (see the record Ring change for the steal
rate) changed the ring model's stop rules, and a third model was added for the slots. The slot
model holds four stops with free traffic, and the 16-cycle wait bound scaled to 1, at which marks
reach three stops at once. Its tiles take every flit ejected to them, so the eject registers are
not modelled. ``make model`` runs it in a second setting as well, in which the decoder may load a
unicast or a broadcast in any cycle after its last flit was taken and every tile sends as far round
the ring as it can. ``make model-faults`` now plants 30 broken rules. The runs below are on the
model sources of commit eadffa2, which are unchanged at bcecace, with two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ring, configuration setting
     - 1,849,714
     - 4,859,687
     - 133 s
   * - ring, steal setting
     - 42,136
     - 77,880
     - 3 s
   * - slots, free traffic
     - 2,946,006
     - 4,650,951
     - 20 s
   * - slots, decoder setting
     - 10,216,943
     - 15,093,533
     - 67 s
   * - deque
     - 259,812
     - 5,414,364
     - 18 s

All 30 faults were caught on their properties, in 8 min 51 s at one thread each. Two of them are
covers turned into assertions, so they show that the case is reached:

.. code-block:: text

   slots fault 5:   Assertion failed: ... cover-three-marks: three stops hold marks
   slots fault 9:   Assertion failed: ... cover-marked-fill: a flit entered a slot marked by another stop
   ring fault 13:   Assertion failed: ... cover-neighbour: a ring flit and a neighbour flit reach one tile

Marks at three stops are reached in 6 cycles, and the mark-return, reservation and wait
properties hold there. The wait limits are those of the interface specification, section Slot
marks, scaled to four stops and a bound of 1 (8 cycles at stops 1 to 3 and 16 at stop 0, in
place of 31 and 47).

The slot model found one design fault. With the decoder offering its flit only in every other
cycle, as before the change, its unicast at stop 0 waited 17 cycles against the scaled limit of 16
(decoder setting, fault 8). Every slot reaches stop 0 on the same parity in a loop of 8 (of 4 in
the model), so such a flit can use only half of the slots, and the count of marks that bounds the
wait no longer holds. The decoder now offers its flit in every cycle until it is taken. The ring
model's configuration order property fails when the tile 0 hold-back after a broadcast is one cycle
short (fault 14), which confirms the hold-back of design review finding D3 as cycle c+9. The first
slot model gave a contested slot at stop 0 to the side without the priority, and tile 7 starved.
That was an error in the model, which was fixed, and the RTL was right.

The slot model leaves out flit kinds and payloads, the tile 0 hold-back and reset, which the ring
model covers or which only remove traffic. The ring model still never sets a mark, since at three
stops no flit waits 2 cycles for a slot.

After the push merge change
---------------------------

The deque model now follows the merge of the interface specification, section Core and
distributor pushes. A take granted in a cycle lets the distributor fill the last free entry, and a
conflict in that cycle moves the turn like one with two entries free. The model grants takes and
steals before it merges the pushes, because the merge depends on the take grant.

A new property, dist-wait, counts the cycles in which the distributor's head entry waits with an
entry free and a take granted and is not pushed. The count is cleared only when that entry is
pushed, so cycles without a take do not hide a loss. A conflict that the distributor loses passes
the turn to it, so the count never exceeds 1. With the limit set to 0 the model fails after 1,167
states, so the bound of 1 is exact. The case-3 invariant now requires that the newest entry of a
full deque is the core's, and a new case-3 assertion requires that a core that requests no take,
because its pop buffer holds two, pushes in any cycle in which it waits with one entry free.

The old rule, planted as fault 12, fails dist-wait in seven cycles:

.. code-block:: text

   cycle 5  the core's push enters its port, the distributor pushes a second entry, count 2 of 3
   cycle 6  one entry free, take granted, both wait: the core pushes, the distributor waits (1)
   cycle 7  one entry free, take granted, the distributor alone: nothing is pushed (2)

With the limit raised to 8 the old rule still fails. From cycle 6 the core pushes and pops in
every cycle, the deque holds 2 entries and the distributor loses in each of them, so it waits for as
long as the core keeps this up. Fault 16 keeps the new rule for the distributor alone and gives
conflicts at one free entry to the core, and it fails the same way. Against a core that pushes
and pops in every cycle only the conflict rule lets the distributor in.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ring, configuration setting
     - 1,849,714
     - 4,859,687
     - 151 s
   * - ring, steal setting
     - 42,136
     - 77,880
     - 3 s
   * - slots, free traffic
     - 2,946,006
     - 4,650,951
     - 22 s
   * - slots, decoder setting
     - 10,216,943
     - 15,093,533
     - 67 s
   * - deque, old merge
     - 259,812
     - 5,414,364
     - 19 s
   * - deque, new merge
     - 285,372
     - 5,804,220
     - 21 s

``make model-faults`` now plants 35 broken rules. The deque's 15 were caught on their properties
in 1 min 16 s at one thread each, and the ring and slot faults were not run again, since their
model sources did not change. The new faults are these:

.. list-table::
   :header-rows: 1

   * - fault
     - broken rule
     - caught by
   * - 12
     - the old merge, with no push by the distributor at one free entry
     - dist-wait
   * - 13
     - a conflict in a cycle with a take granted leaves the turn as it was
     - case-3, core push wait
   * - 14
     - a granted steal lets the distributor fill the last entry like a take
     - case-3, core with takes stopped
   * - 15
     - cover, the distributor fills the last free entry
     - reached
   * - 16
     - a conflict at one free entry goes to the core even with a take granted
     - dist-wait

Fault 13 holds off whichever side has the turn. The shortest trace has the distributor win twice
in a row against a waiting core, the first time at one free entry with a take and a steal granted.
