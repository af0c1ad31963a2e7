fabric_idle held to the scoreboard both ways
============================================

Runs of ``tb/wsf_fabric_tb.sv`` at commit 72921b8, in Verilator 5.046 and Icarus, on the RTL of
release 1.2 and on one faulty copy of it. The RTL is unchanged.

What the bench checks
---------------------

The interface specification, section Idle and monitor, counts only stolen descriptors (kind 1) in
a stop's ring, eject and neighbour eject registers: probes, refusals and configuration flits do
not count. ``fabric_idle`` is high after the 17th edge of a run of quiet cycles and, after reset,
rises after f21 at the earliest.

Before commit 72921b8 the bench checked one direction: ``fabric_idle`` is not high when the scoreboard
held a descriptor five to eleven cycles before. It now also checks in every cycle that
``fabric_idle`` is high once the scoreboard has held no descriptor for 19 cycles and ``rst_n`` has
been high for 22 (``doc/plan.rst``, Verification, derives both bounds). The configuration run
also waits for ``fabric_idle`` in an empty fabric, then writes ``MONITOR_ENABLE`` 1 to every tile
and broadcasts it (a value each tile already holds), and ``fabric_idle`` must stay high until 40
cycles after the last beat is accepted.

The faulty copy
---------------

``rtl/wsf_ring_stop.v`` line 213 with ``ring_body[73:73] == 2'd1`` in place of
``ring_body[74:73] == 2'd1``, which counts a configuration flit (kind 3) in a stop's ring register
as a descriptor.

.. code-block:: text

   RTL, make bench:          PASS for all 12 runs (deque ... kept), steal_latency 14, steal_rate 1.000
   RTL, make bench-icarus:   PASS icarus reset, reset_min, config, kept
   faulty copy, config:      ERROR cycle 53: fabric_idle low with no descriptor held for 32 cycles
                             (20 errors, BENCH FAIL)
   faulty copy, reset:       ERROR cycle 28: fabric_idle low with no descriptor held for 32 cycles
                             (20 errors, BENCH FAIL)
   faulty copy, reset_min:   BENCH PASS
   faulty copy, config, per-cycle check taken out:
                             ERROR cycle 593: config: fabric_idle fell 8 cycles into configuration
                             writes to an empty fabric (BENCH FAIL)

The reset_min run writes right after each reset and starts traffic at once after its writes, so
the fabric is probably never empty long enough for the check while the fault holds ``fabric_idle``
low; this was not traced cycle by cycle.

Both bounds are exact on the RTL: with 18 cycles and 21 in place of 19 and 22, the RTL fails the
config, reset, reset_min, deque and random runs (the only runs tried), for example

.. code-block:: text

   config: ERROR cycle 27: fabric_idle low with no descriptor held for 32 cycles
   config: ERROR cycle 948: fabric_idle low with no descriptor held for 18 cycles

The sign-off's lock, design, bench, coverage and mutants groups pass at both levels with the new
bench (``make ci-signoff``): mutants 29 of 30 caught and control mutants 20 of 20 at each level,
coverage 100% and 100% (tile) and 99.4% and 99.2% (fabric), the same as release 1.2. The
survivors are those listed in the README, Known weaknesses. The faulty copy was built and run by
hand from a copy of ``rtl/``; no make target runs it.
