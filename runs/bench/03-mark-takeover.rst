Slot mark taken over at stop 7
==============================

Since the ring change (record 02), the fabric's mutant runs left ``~slot_marked`` stuck at 1 in
``u_stop7.mark_now`` (``rtl/wsf_ring_stop.v`` line 113) alive, and no bench run had three stops
holding a slot mark at once, although the slot model reaches that state. The ring run now has a
case that sets marks at three stops at once, and the mutant is caught by the ring run at the
fabric's ports. The RTL and the draw are unchanged.

.. code-block:: text

   before: note: survivor 26 (all): rtl/wsf_ring_stop.v:113: '~slot_marked' stuck at 1, in the logic of u_stop7.mark_now
   after:  26,all,caught,test=ring,"rtl/wsf_ring_stop.v:113: '~slot_marked' stuck at 1, in the logic of u_stop7.mark_now"

What the mutant does
--------------------

A stop marks the next flit that passes it without a mark once its entering flit has waited 16
cycles (interface specification, section One ring slot, rule 5). The mutant drops the "without a
mark" at stop 7, so stop 7 can mark a passing flit that already carries the mark of another
stop h. The slot then goes back to stop 7 instead of h. Stop h keeps its mark, because only its
own slot coming back clears it, so it can never mark again until reset. Its tile then reaches the
ring only through plain empty slots and through marks of other stops that its flit may use, and on
a full entry link it is cut off.

The mutant needs two starving stops at once: stop 7, whose tile 6 has a flit for a tile other
than 7 waiting 16 cycles while stop 7 holds no mark, and a stop h whose marked flit passes stop 7
in exactly that cycle. Otherwise stop 7 has already marked an earlier flit without a mark, and the
mutant changes nothing. No earlier run reached this. The ring run's mark case starves only
stop 6, whose marks sit on probes for tile 7 that leave the ring at stop 7, and the attempt named
in the README used streams with a gap about every 38 cycles.

The three-marks case
--------------------

The case is part of the ring run (``three_marks`` in ``tb/wsf_fabric_tb.sv``) and is derived in
the design specification, section Verification. Tiles 1 to 3 probe tile 0 and tile 0 probes
tile 3, all of them empty, so every link from stop 4 round to stop 0 carries a probe or a refusal
for tile 0 in every cycle. One core each of tiles 4, 5 and 6 sends a single probe (to tiles 7, 7
and 5, which hold work). Each can enter only through its stop's mark, so stops 5, 6 and 7 hold
marks at once. Tile 6's probe is sent 0 to 4 cycles after the other two in five rounds, so that
in some rounds the first flits to pass stop 7 after tile 6's probe has waited 16 cycles are those
that stops 5 and 6 have just marked. A trace of the first round follows, from a monitor in a
scratch build. It shows the ring registers of stops 0 to 7 in each cycle, where ``p3>0`` is
tile 3's probe for tile 0, ``r3>0`` its refusal for tile 0 and ``*h`` a mark of stop h.

.. code-block:: text

   916 | ----   p0>3   ----   p1>0   p3>0   r3>0*5 p3>0*6 p2>0
   917 | ----   ----   p0>3   ----   p1>0   p3>0   r3>0*5 p3>0*6
   918 | ----*6 r0>2   p1>0   ----   r3>0   p1>0   p3>0   r3>0*5
   919 | ----*5 r0>2*6 p1>0   p1>0   r3>0   r3>0   p1>0   p3>0*7

Stops 5 and 6 mark in cycle 916, stop 7 lets both marked flits pass in 917 and 918, marks the
next one in 919. Three stops hold marks in 27 cycles of the case. The case runs just before
the mark case, where tile 5 reaches the ring only through stop 6's mark. With the mutant, stop 7
takes over stop 6's mark in cycle 917 and stop 5's in 976, and the mark case then finds tile 5
cut off. These are the lines of the sign-off's own mutant run (``mutants/runs/26.log``):

.. code-block:: text

   three marks: tile 6 2 cycles after tiles 4 and 5, steals of 38, 47 and 38 cycles
   ERROR cycle 1579: ring: tile 5 stole nothing from tile 0 within 300 cycles while its link was full
   ERROR cycle 4144: lone answer: the thief never stole the victim's last deque entry
   BENCH FAIL

Both errors come from existing checks at the fabric's ports. Under ``make bench`` the ring monitor
also reports the takeover itself, and stop 6's broken wait bound:

.. code-block:: text

   ERROR cycle 917: ring: stop 7 marked flit 81ae0000000000000000, which carried the mark of stop 6
   ERROR cycle 988: ring: flit 9e800000000000000000 of tile 5 waited more than 31 cycles at stop 6

Since a port sequence shows the mutant, no formal proof was written.

New checks
----------

Each new check was seen to fail on a bad input, built from a scratch copy of the RTL kept outside
the repository, with the ring run of ``tb/wsf_fabric_tb.sv`` of commit 9c41d42.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Check
     - Bad input
     - Its line
   * - ring monitor: a stop marks only a flit without a mark
     - mutant 26
     - ``stop 7 marked flit 81ae..., which carried the mark of stop 6``
   * - ring monitor: three stops hold a mark in some cycle of the case
     - stop 5 never marks
     - ``the three-marks case never had three stops holding a mark at once``
   * - bench: each single probe is answered within 140 cycles
     - no stop marks
     - ``three marks: core 16 got no descriptor from tile 7 within 140 cycles``

Runs
----

Both sign-off runs are ``signoff run signoff/wsf_fabric.toml --only bench,coverage,mutants -j 2
--out build/signoff/NAME``, before on commit da2a4b6 and after on commit 9c41d42. ``make bench``
and ``make bench-icarus`` pass on the commit after.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - before (da2a4b6)
     - after (9c41d42)
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - lines, branches
     - 99.4%, 99.2%
     - 99.4%, 99.2%
   * - mutants, all
     - 93.3% (28 of 30)
     - 96.7% (29 of 30)
   * - mutants, control
     - 100% (20 of 20)
     - 100% (20 of 20)
   * - survivors
     - 24, 26
     - 24
   * - ring run, cycles
     - 3,460
     - 4,083
   * - ring run, most stops holding a mark at once
     - 1
     - 3
   * - ring run, marks set by stops 5, 6 and 7
     - 0, 32, 1
     - 5, 37, 6

Every other mutant keeps its verdict. Survivor 24, the arbiter's ``empty`` stuck at 0 in
``u_tile5.lane[0].u_deque.u_arbiter.steal_grant``, is the one the README argues equivalent. The
ring run's figures of the before column come from a scratch build of that commit's bench with the
ring monitor bound in.

Open and unchecked
------------------

- The kill rests on the order inside the ring run: the three-marks case must run before the mark
  case with no reset between them. At the ports the mutant shows only as tile 5 cut off there and
  in the lone answer case. Its own steals take 47 to 49 cycles instead of 38, inside the 140-cycle
  bound.
- The three-marks cover and the takeover check live in the ring monitor, which only ``make bench``
  compiles. The sign-off's runs see the fabric's ports only.
- The ring run does not use its seed, so seeds 1 and 2 give the same trace. The Icarus runs do not
  include the ring run, and gate-level runs of the changed bench were not made.
- The branch ``else if (~config_patient)`` of ``rtl/wsf_ring_stop.v`` line 199 is still
  uncovered. No run makes the decoder wait 16 cycles at stop 0, so the decoder's own mark is never
  set.
