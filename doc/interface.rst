==================================
Juliet-WSF interface specification
==================================

This document gives everything that can be seen at the ports and registers of ``wsf_fabric``
and of the hardened tile ``wsf_tile``. The design itself is explained in the Juliet-WSF design
specification.

The fabric has one clock, ``clk``, and every register changes on its rising edge. A transfer on a
valid/ready pair completes at a rising edge at which both are high. Cycle and edge counts below
are counts of rising edges of ``clk``. ``D`` stands for ``DEQUE_DEPTH``, which is 8 (accepted 8
to 14).


Formats
=======

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63
     - atomic tag (1 = never stolen)
   * - 62:47
     - flow ID
   * - 46:24
     - argument pointer
   * - 23:0
     - task handle

Only the flow ID and the atomic tag are interpreted by the fabric. The other bits are carried
unchanged.

Ring flit
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 79
     - valid
   * - 78:77
     - kind (0 probe, 1 stolen descriptor, 2 refusal, 3 configuration)
   * - 76:74
     - destination tile
   * - 73:71
     - source tile
   * - 70:69
     - core (the thief's core, for a probe and its answer)
   * - 68
     - broadcast (configuration only)
   * - 67
     - slot reserved (can be set on an empty slot with valid 0)
   * - 66:64
     - ring stop that holds the reservation
   * - 63:0
     - payload

.. list-table:: Fields by kind
   :header-rows: 1
   :widths: 16 16 16 16 12 24

   * - Kind
     - Destination
     - Source
     - Core
     - Broadcast
     - Payload
   * - 0 probe
     - victim tile
     - thief tile
     - thief core
     - 0
     - 0
   * - 1 stolen descriptor
     - the probe's source
     - victim tile
     - the probe's core
     - 0
     - the descriptor
   * - 2 refusal
     - the probe's source
     - victim tile
     - the probe's core
     - 0
     - 0
   * - 3 configuration
     - target tile (unicast), 0 (broadcast)
     - 0
     - 0
     - 1 for every tile
     - register address [59:52], data [31:0], other bits 0

A flit with valid 0 carries nothing. Bits 67:64 are used only in the ring registers of the stops.
Both eject registers of every stop, and so every ``ring_in`` and ``ring_in_neighbour``, carry them
as 0, and a tile drives bits 68:64 of ``ring_out`` at 0. The tile trusts the stop's routing. It
checks neither the destination, the broadcast bit nor the reservation of a flit on either ring
input, and it hands a kind 1 or kind 2 flit to the thief of the core the flit names.

Ingress beat
------------

Each beat on the ingress stream is a whole packet, so there is no ``TLAST``. A beat with
``ingress_tuser`` at 0 is a descriptor in ``ingress_tdata[63:0]``. A beat with ``ingress_tuser``
at 1 is a configuration packet.

.. list-table:: Configuration beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:60
     - target (0 to 7 one tile, 8 every tile, 15 the fabric top, 9 to 14 accepted and dropped)
   * - 59:52
     - register address
   * - 51:32
     - ignored
   * - 31:0
     - data


Ports
=====

wsf_fabric
----------

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous
   * - ``core_push_valid``
     - in
     - 32
     - bit c for core c
   * - ``core_push_ready``
     - out
     - 32
     - registered, high when the core's push port has room for one more
   * - ``core_push_data``
     - in
     - 2048
     - bits [64c+63:64c] for core c
   * - ``core_pop_valid``
     - out
     - 32
     - registered
   * - ``core_pop_ready``
     - in
     - 32
     -
   * - ``core_pop_data``
     - out
     - 2048
     - registered, bits [64c+63:64c] for core c
   * - ``ingress_tvalid``
     - in
     - 1
     - AXI4-Stream
   * - ``ingress_tready``
     - out
     - 1
     - registered, high when the distributor has room for one more beat
   * - ``ingress_tuser``
     - in
     - 1
     - 1 for a configuration beat
   * - ``ingress_tdata``
     - in
     - 64
     -
   * - ``fabric_idle``
     - out
     - 1
     - registered
   * - ``monitor_alarm``
     - out
     - 8
     - bit t from tile t, registered
   * - ``monitor_code``
     - out
     - 64
     - bits [8t+7:8t] from tile t, registered
   * - ``scan_en``
     - in
     - 1
     - static in each mode (0 in ``func``, 1 in ``shift``)
   * - ``scan_in``
     - in
     - 34
     - chain 4t+c is chain c of tile t, chains 32 and 33 are the top's
   * - ``scan_out``
     - out
     - 34
     - as ``scan_in``, 0 in RTL (chains are stitched in layout)

Core c is local core c mod 4 of tile c/4. The core ports pass straight to the tile's pins, so
their registers are the tile's own. The instances in ``wsf_fabric`` are ``u_tile0`` to
``u_tile7`` (``wsf_tile``, with ``tile_id`` tied to N), ``u_stop0`` to ``u_stop7``
(``wsf_ring_stop``), ``u_distributor``, ``u_config``, ``u_idle`` and ``u_reset_sync``.

wsf_tile
--------

``wsf_tile`` has one parameter, ``DEQUE_DEPTH``, default 8, which is never overridden at an
instance.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - already synchronized, used synchronously
   * - ``scan_en``
     - in
     - 1
     - to every clock gate's SE pin, and the flops' SE after scan insertion
   * - ``tile_id``
     - in
     - 3
     - tied at the top
   * - ``core_push_valid``
     - in
     - 4
     - bit c for local core c
   * - ``core_push_ready``
     - out
     - 4
     - registered
   * - ``core_push_data``
     - in
     - 256
     - bits [64c+63:64c]
   * - ``core_pop_valid``
     - out
     - 4
     - registered
   * - ``core_pop_ready``
     - in
     - 4
     -
   * - ``core_pop_data``
     - out
     - 256
     - registered
   * - ``ring_in``
     - in
     - 80
     - from the stop's eject register (flits that came round the ring), captured every cycle,
       never refused
   * - ``ring_in_neighbour``
     - in
     - 80
     - from the stop's neighbour eject register (flits of the upstream tile, and at tile 0 the
       decoder's unicast configuration), captured every cycle, never refused
   * - ``ring_out``
     - out
     - 80
     - the ``ring_out`` register
   * - ``ring_out_taken``
     - in
     - 1
     - the stop takes ``ring_out`` at the next edge
   * - ``dist_valid``
     - in
     - 1
     - one cycle per distributor push to this tile
   * - ``dist_core``
     - in
     - 2
     - the deque of that push
   * - ``dist_data``
     - in
     - 64
     - the descriptor of that push
   * - ``dist_credit``
     - out
     - 1
     - registered, a one-cycle pulse for each receive FIFO entry freed
   * - ``tile_idle``
     - out
     - 1
     - registered, high when the tile held no descriptor in the cycle before (see Idle and
       monitor)
   * - ``monitor_alarm``
     - out
     - 1
     - registered from the monitor
   * - ``monitor_code``
     - out
     - 8
     - registered from the monitor
   * - ``scan_in``
     - in
     - 4
     - unused in RTL
   * - ``scan_out``
     - out
     - 4
     - 0 in RTL

Every input except ``clk``, ``rst_n``, ``scan_en``, ``tile_id`` and ``scan_in`` reaches a
register or a register's enable through shallow logic, and every output comes from a register.


Handshakes
==========

Core push
---------

A push completes at an edge where ``core_push_valid`` and ``core_push_ready`` are both high. The
port holds one port register and a two-entry skid. ``core_push_ready`` is a register, and it is
low after an edge exactly when the skid holds two descriptors and the port register is full after
that edge, so a core can push every cycle while its deque accepts every cycle. One core's pushes
reach its deque in the order they were made. A core may drop ``core_push_valid`` before its push
completes, and the port never sees the withdrawn push.

Core pop
--------

A descriptor presented on ``core_pop_valid`` and ``core_pop_data`` stays presented, unchanged,
until it is accepted at an edge where ``core_pop_ready`` is high. A core that holds
``core_pop_ready`` high gets one descriptor a cycle while its deque has any. The order in which
descriptors are presented is given in Pop buffer below.

Ingress
-------

The ingress port follows AXI4-Stream. A beat completes at an edge where ``ingress_tvalid`` and
``ingress_tready`` are both high. The distributor holds a port register and a two-entry skid.
``ingress_tready`` is a register, and it is high after an edge exactly when these will hold at
most one beat after that edge.

Descriptors leave the distributor in stream order. A descriptor whose tile has no credit waits in
the send stage and holds back every descriptor behind it. Configuration beats go to the decoder
in stream order among themselves, and they can pass a descriptor waiting in the send stage, so
the order between configuration and descriptors is free (the flow table rule in Fabric top
registers still holds). The decoder takes a tile configuration beat only while it holds no flit,
and it takes a flow table write or a dropped beat (targets 9 to 14) at once.

Distributor to tile
-------------------

The distributor keeps a credit count for each tile, 6 after reset. It sends a descriptor only while
that count is above 0, subtracts one for each ``dist_valid`` cycle and adds one for each
``dist_credit`` pulse. A pulse is added at the edge that ends its cycle, so the distributor can use
that credit from the next cycle. Seen at a tile, the number of ``dist_valid`` cycles less the number
of ``dist_credit`` pulses since reset never exceeds 6, which is the depth of the receive FIFO.

A descriptor beat accepted at edge a is on ``dist_valid`` after edge a+2 at the earliest, when its
tile has credit. The tile registers ``dist_valid``, ``dist_core`` and ``dist_data`` before the
FIFO, so the descriptor reaches its deque two cycles after ``dist_valid`` at the earliest.
``dist_credit`` is high in the cycle after an entry leaves the FIFO.

Ring ports of a tile
--------------------

``ring_in`` and ``ring_in_neighbour`` are captured into the tile's two ring input registers at
every edge, so a tile takes up to two flits a cycle. The tile never refuses either, and never
needs to, because every flit that can reach a tile has room waiting (see Stealing below).
``ring_in`` carries the flits that came round the ring to this tile's stop, and
``ring_in_neighbour`` the flits that the upstream tile sent to this tile, which leave the ring at
the stop where they enter. At tile 0 it also carries the decoder's unicast configuration.

``ring_out`` holds its flit until the stop raises ``ring_out_taken``, and the next answer or probe
(or none) is loaded at that edge. An empty ``ring_out`` is loaded at any edge.
``ring_out_taken`` is high only in a cycle in which ``ring_out`` holds a valid flit. A flit for
the downstream tile is taken in the cycle it is first offered, except at stop 0, where it can
wait for the decoder (see The eject registers).


Flow hash and routing
=====================

A descriptor beat goes to one deque chosen by its flow ID (``fid`` = descriptor [62:47]):

.. code-block:: text

   h[5:0] = fid[5:0] ^ fid[11:6] ^ {2'b00, fid[15:12]}

The descriptor goes to deque ``FLOW_TABLE[h].core`` of tile ``FLOW_TABLE[h].tile``. For example,
``fid`` = 0x1234 gives h = 0x34 ^ 0x08 ^ 0x01 = 0x3D (61). At reset ``FLOW_TABLE[61]`` holds
61 mod 32 = 29, which is tile 7, core 1, fabric core 29.


Configuration registers
=======================

No register can be read back. Each is seen through its effect at the ports.

Tile registers
--------------

A tile register is written by a configuration flit (kind 3) whose destination is the tile or
whose broadcast bit is set. The write is staged once, so the new value is taken at the edge that
ends the cycle after the one in which the flit is held in one of the tile's ring input
registers, and it governs every decision from the cycle after that edge. For example, a flit held
in ``ring_in`` in cycle n changes the register at the end of cycle n+1. Other addresses are
ignored, and so are unused data bits. A tile never holds two configuration flits in one cycle
(see One configuration register).

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 10 48

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``STEAL_THRESHOLD``
     - [4:0]
     - 1
     - a core probes when its deque count plus its take entries is below this value
   * - 0x01
     - ``VICTIM_MODE``
     - [0]
     - 0
     - 0 rotate, 1 fixed
   * - 0x02
     - ``FIXED_VICTIM``
     - [2:0]
     - 0
     - victim tile in fixed mode, equal to ``tile_id`` turns probing off
   * - 0x03
     - ``PROBE_ENABLE``
     - [3:0]
     - 0xF
     - bit c lets core c probe
   * - 0x04
     - ``MONITOR_ENABLE``
     - [0]
     - 1
     - enable input of the monitor

Fabric top registers
--------------------

The fabric top's registers are written by configuration beats with target 15, at the edge at
which the beat leaves the distributor's queue. Addresses from 0x40 up are ignored, and so are data
bits above [4:0].

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 22 30

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00 to 0x3F
     - ``FLOW_TABLE[i]``
     - [4:0]
     - i mod 32
     - {tile[2:0], core[1:0]} for hash value i

At reset entry i therefore names tile (i mod 32)/4 and core i mod 4, so hash values i and i+32
share fabric core i mod 32.

A descriptor beat accepted after a ``FLOW_TABLE`` write beat is routed with the new value, and
one accepted before it with the old value. A descriptor waiting for credit keeps the entry it
looked up.


Stealing
========

Thief
-----

Core c of a tile sends a probe when all of the following hold at the start of a cycle:

* ``PROBE_ENABLE[c]`` is 1,
* its deque count plus its take entries is below ``STEAL_THRESHOLD``,
* its kept slot is empty, and no stolen descriptor is presented to it,
* it has no probe outstanding,
* a victim exists (always in rotate mode, and in fixed mode unless ``FIXED_VICTIM`` equals
  ``tile_id``).

The take entries are the pop buffer entries filled by takes, the presented descriptor included
when it came from a take.

In rotate mode each core has a victim register, reset to (``tile_id`` + 1) mod 8. A refusal moves
it to the next tile downstream (in increasing tile number, mod 8), skipping ``tile_id``. A stolen
descriptor leaves it unchanged. In fixed mode the victim is ``FIXED_VICTIM`` and the victim
register does not move, so rotate mode resumes from where it was left.

A probe stays outstanding until a refusal arrives or its stolen descriptor has been accepted from
the kept slot. A refusal held in one of the tile's ring input registers in cycle n ends the probe
and, in rotate mode, moves the victim register at the edge that ends cycle n, so the core's next
probe can be loaded into ``ring_out`` at the edge that ends cycle n+1. A stolen descriptor goes to
the kept slot of the core named in the answer, and that slot is always empty when it arrives. A
configuration write never cancels a probe already sent.

Victim
------

A probe held in either ring input register goes to the steal engine's serve register, or into the
28-entry probe queue in front of it when older probes wait. When both registers hold a probe, the
one in ``ring_in`` counts as the older, so the queue can be written twice in a cycle. Probes are
served oldest first, at most one a cycle, and only while fewer than two answers wait in the answer
queue. For each, the steal engine chooses a deque by rotating priority among deques with a count of
at least 1 and a tail atomic tag of 0, and requests a steal there. The search starts after the
deque chosen last, at deque 0 after reset, and the choice counts as the last one even when its
steal is refused. A granted steal is answered with kind 1 and the tail descriptor. If no deque is
eligible, or the steal is refused (count 1 and the take wins), the answer is kind 2, and no other
deque is tried. An atomic descriptor is never stolen.

Without contention, a probe held in one of the victim's ring input registers in cycle n has its
answer in the victim's ``ring_out`` register in cycle n+2. An uncontended steal from an adjacent
tile, counted from the edge at which the thief core's last descriptor is accepted to the first edge
after which ``core_pop_valid`` shows the stolen descriptor, takes 14 cycles.

Bounds
------

A thief never names its own tile, and each core has at most one probe out, so at most 28 probes
(seven tiles of four cores) are ever outstanding against one tile. The probe queue and the serve
register hold 29, so the queue never overflows, whether one or two probes arrive in a cycle. A
tile has at most four probes of its own outstanding, so two answers that reach a tile in the same
cycle, one on each ring input, are always for different cores.


Where requests meet
===================

One deque
---------

A push, a take and a steal can reach one deque in the same cycle. A take is requested when the
core's pop buffer holds fewer than two taken descriptors, the presented one included, and a steal
when the steal engine chose this deque. The outcome depends only on the count at the start of the
cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Count
     - Take requested
     - Steal requested alone
     - Take and steal both requested
   * - 0
     - not granted
     - refused
     - take not granted, steal refused
   * - 1
     - head (the only entry)
     - tail (the only entry)
     - take granted, steal refused
   * - 2 or more
     - head (newest)
     - tail (oldest)
     - both granted, different entries

A push is accepted only when the count is below ``D`` at the start of the cycle, and the push
merge below allows it. A pushed entry is never read by a take or steal of its own cycle. The new
count is the old count plus the push, less the take and the steal. Takes give the core its own
work newest first, and steals give away the oldest.

Core and distributor pushes
---------------------------

The core's candidate is the head of its push port, and the distributor's is the head of the
tile's receive FIFO when its ``dist_core`` names this deque. With free = ``D`` - count at the
start of the cycle:

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Waiting
     - Free
     - Pushed
   * - core and distributor
     - 2 or more, or 1 with a take granted
     - the one that lost this deque's last such conflict (the distributor, for the first after
       reset)
   * - core and distributor
     - 1 with no take granted
     - core
   * - core and distributor
     - 0
     - none
   * - distributor only
     - 2 or more, or 1 with a take granted
     - distributor
   * - distributor only
     - 1 with no take granted, or 0
     - none
   * - core only
     - 1 or more
     - core
   * - core only
     - 0
     - none

A granted take frees an entry in its own cycle, which is why the distributor can then fill the last
one. Only conflicts of the first row count for the alternation, and a conflict with one entry free
and no take granted leaves it as it was. A core that stops popping requests no take once its pop
buffer holds two taken descriptors, so it keeps the last free entry for its own push. The receive
FIFO is in order, so a head entry waiting for one deque holds back the entries behind it for other
deques.

Pop buffer
----------

When the presented descriptor is accepted, or none is presented, the next one presented is the
first of these that exists: the kept slot's descriptor, a stolen descriptor arriving in this
cycle, the oldest buffered take, and this cycle's take. A stolen descriptor therefore goes ahead
of local work already taken, and goes straight to ``core_pop_data`` when nothing is presented.
With pops held off, the first two descriptors to reach an empty deque are taken into the pop
buffer, the first of them presented.

One ring_out register
----------------------

A tile's answers and its cores' probes share ``ring_out``. Answers leave in the order they were
made, and one that cannot enter ``ring_out`` at once waits in a two-entry answer queue. An answer
waits from the cycle in which the steal engine makes it. When an answer and a probe both wait at
an edge that loads ``ring_out``, they alternate, the answer first after reset, and a load with
only one of them waiting leaves the turn as it was. Probes of several cores are chosen round
robin, starting after the core whose probe was sent last, so core 0 goes first after reset. A
thief requests its probe in every cycle in which the conditions in Thief hold, so a probe that
loses is requested again only while they hold. A probe names the victim of the cycle in which it
is loaded.

One ring slot
-------------

Stop k holds a ring register R, an eject register E and a neighbour eject register N. Each cycle
it sees the upstream ring register U (stop k-1's R, stop 7's for stop 0), the flit T in tile
k-1's ``ring_out``, and at stop 0 also the decoder's configuration flit C. E drives tile k's
``ring_in`` and N its ``ring_in_neighbour``. T has waited n cycles when it has been valid in
``ring_out`` for n cycles without being taken, so a rule for a wait of 16 cycles applies from the
17th cycle on. The count stops at 16 and restarts when the flit is taken. The slot passed on to R
is decided in this order:

#. U goes on to R, unless it is a unicast for tile k, which goes to E and is removed, or a
   broadcast, which is copied to E and goes on, except at stop 0, where it has come back and is
   removed. A removed flit leaves its slot empty, with its mark if it had one.
#. A slot that comes back to stop k with k's own mark has the mark cleared, and k then holds no
   mark. Such a slot is always empty at this point (see Slot marks below).
#. T for tile k goes to N, never into the slot (see The eject registers).
#. T for another tile takes the slot if it is empty and carries no mark. It also takes an empty
   slot that carries the mark of another stop h, provided it leaves the ring at a stop no later
   than h. For a flit for tile d, that means (d - k) mod 8 lies between 1 and (h - k) mod 8. A
   flit that enters a marked slot carries the mark on with it. A broadcast is injected only at
   stop 0, and only into an empty slot without a mark.
#. When T has waited 16 cycles for the slot and stop k holds no mark, k marks the next flit that
   passes on through R without a mark (reserved set, holder k). A stop never marks a flit that it
   injects. When the marked flit is removed at its destination, its slot goes on empty with the
   mark, and stops on the way can fill it again under rule 4, until it reaches k.

A stop takes T in the cycle it raises ``ring_out_taken``, into R or N. The ring never stalls.

For example, stop 3 holds a mark on a slot that reaches stop 0 empty. Tile 7's answer for tile 2
can take it, because that answer leaves the ring at stop 2 and the slot reaches stop 3 empty. Its
answer for tile 5 cannot, and waits for the next slot. Its answer for tile 3 can, because stop 3
removes it, clears the mark and can hand the slot to tile 2 in the same cycle.

At stop 0, C follows the same rules as T, and its wait counts the cycles it is offered. One
priority bit decides between T and C when both want N or both can take the slot, with tile 7
first after reset. The priority passes to the other side whenever the side holding it enters
while the other offers a flit. When one wants N and the other the slot, both enter in the same
cycle.

Slot marks
----------

Each stop holds at most one mark. A marked slot always reaches its holder empty, because every
flit leaves the ring at its destination within one loop, broadcasts at stop 0, and a flit enters a
slot marked by h only if it leaves before h or at h.

A stop h that marks a slot keeps the mark until that slot is back, one loop of 8 cycles later,
so slots marked by h pass any other stop at most once in any 8 consecutive cycles. Of any 8
consecutive slots that reach stop k, at most 7 therefore carry another stop's mark. Once T has
waited 16 cycles, a slot without such a mark reaches k within 8 cycles. T either takes it or
marks it, and the marked slot is back empty 8 cycles later. At stops 1 to 7 an entering flit
therefore waits at most 16 + 2 x 8 - 1 = 31 cycles. At stop 0 a slot that comes back with the
mark can go to the other side first, which then gives the waiting side the priority, so tile 7's
flits and the decoder's wait at most 16 + 4 x 8 - 1 = 47 cycles. A flit that has waited 31
cycles is taken in its 32nd cycle, and ``ring_out`` loads the next flit at the same edge, so a tile
that reaches the ring only through marks still gets one flit onto it in every 32 cycles at stops 1
to 7, and in every 48 at stop 0.

A mark that crosses the link from a victim's stop to the next one, where the victim's answers
enter, costs the victim that cycle's answer only if the answer in its ``ring_out`` is for a tile
beyond the marking stop. A victim therefore answers every cycle in any stretch in which no mark of
another stop crosses that link.

The eject registers
-------------------

E at stop k takes only flits from U: a unicast for tile k, and a copy of every broadcast. N at
stop k takes only T for tile k, and at stop 0 also a unicast C for tile 0, which follows the same
rules as T. Neither register is ever wanted by two flits except N at stop 0, where the priority
bit decides between T and C. So every flit that reaches its destination stop leaves the ring
there, no flit goes round the ring a second time, and T for tile k is taken in the cycle it is
first offered at every stop but stop 0.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Flit
     - Register
     - Reaches tile k on
   * - U, unicast for tile k
     - E, removed from the ring
     - ``ring_in``
   * - U, broadcast
     - E as a copy, removed at stop 0 only
     - ``ring_in``
   * - T for tile k
     - N
     - ``ring_in_neighbour``
   * - C, unicast for tile 0 (stop 0 only)
     - N, shared with T by the priority bit
     - ``ring_in_neighbour`` of tile 0

A tile therefore takes at most two flits a cycle, one on each ring input, and both are captured
at the next edge. Every eject succeeds.

One configuration register
--------------------------

The decoder holds one flit at a time and offers it in every cycle from the one after it is loaded
until stop 0 takes it. It loads the next flit in the cycle after a take at the earliest, so two
configuration flits never enter the ring in consecutive cycles. Configuration flits in the ring
registers move one stop a cycle and are never held back or sent round again.

A broadcast reaches tile 0 last, when it comes back to stop 0 eight cycles after it was injected,
while a unicast for tile 0 goes straight into stop 0's neighbour eject register. The decoder
therefore holds back a unicast for tile 0 behind a broadcast. When stop 0 takes a broadcast in
cycle c, the decoder offers a unicast for tile 0 no earlier than cycle c+9. The broadcast is then
in tile 0's ``ring_in`` register in cycle c+10, and the unicast in its ``ring_in_neighbour``
register in cycle c+11 at the earliest. Taken one cycle earlier, the two would reach tile 0 in the
same cycle. Configuration reaches every other tile on ``ring_in`` only. So a tile never holds two
configuration flits in one cycle, and every tile applies its configuration writes in stream
order, so of two writes to one tile register the later one is left.

A tile configuration beat that the decoder takes in cycle a is offered from cycle a+1, or from a+8
at the latest when it is a unicast for tile 0 behind a broadcast. Stop 0 takes it at most 47 cycles
later, so by cycle a+55, and a tile configuration beat waiting behind it is taken in the cycle
after, so at most 56 cycles after the one before. A write that stop 0 takes in cycle x is held in
the ring input register of tile k (1 to 7) in cycle x+k+2, and takes effect at the edge that ends
cycle x+k+3. At tile 0 a unicast takes effect at the end of cycle x+3 and a broadcast at the end of
cycle x+11, which is the last of any write.


Idle and monitor
================

``tile_idle`` is a register, set during reset. After each edge it is high when the tile held no
descriptor after the edge before, so it follows the tile's contents one cycle late. A descriptor
is held in a deque, in a push port's register or skid, in a pop port's presented register, take
entries or kept slot, in the receive FIFO or its input register, or as a stolen descriptor in
either ring input register, the answer queue or ``ring_out``.

The fabric top registers a quiet flag each cycle. The fabric is quiet when every ``tile_idle`` is
high, no stop holds a stolen descriptor (kind 1) in R, E or N, and no descriptor is in the ingress
port register, the skid, the send stage or on ``dist_valid``. ``fabric_idle`` is high after the
17th edge of a run of quiet cycles, counting the edge that ends the first of them, and low after
the second edge of a busy run, counting the same way. It is low during reset. Probes, refusals
and configuration flits do not count.

The monitor is a black box with ports ``clk``, ``enable``, ``alarm`` and ``code[7:0]``, and
``enable`` comes from ``MONITOR_ENABLE``. Its outputs are registered on ``clk``, as its Liberty
views time them, and its simulation model drives ``alarm`` at 0 and ``code`` at 0x5A when enabled,
0x00 when not. The tile registers both into ``monitor_alarm`` and ``monitor_code``, and the top
registers them again, so the fabric ports follow the monitor's outputs two cycles later and a new
``MONITOR_ENABLE`` value three cycles later. None of these registers is reset. A tile's reset sets
``MONITOR_ENABLE`` at its first clearing edge t2 (see At the tile port), the monitor takes the new
value at t3 and the tile's registers at t4, so the tile ports hold defined values from t4 on and
the fabric ports from e8 on (f6 after the shortest fabric reset). Before that they show values
from before the reset, unknown after power-up. For example, with ``MONITOR_ENABLE`` at 0 and a
tile reset low at one edge only, so that t2 is also u1, the tile's ``monitor_code`` reads 0x00
after u1 and u2 and 0x5A from u3 on.


Reset
=====

``rst_n`` at the fabric port is asynchronous and active low. Its minimum low time is 4 clock
periods with ``clk`` running, so that the synchronizer sees it low at two edges. There is one
clock domain, so a reset always covers the whole fabric.

Assertion
---------

Edge e0 is the first rising edge at which the synchronizer samples ``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Effect
   * - e0
     - first synchronizer flop low
   * - e1
     - second synchronizer flop low
   * - e2
     - the copies for the lower row, the upper row and the top go low
   * - e3
     - early reset stage high in every tile and in the top
   * - e4
     - logic reset stage high, ``core_push_ready``, ``core_pop_valid``, ``ingress_tready`` (and
       every ``dist_credit``) low from this edge on
   * - e5
     - all control state cleared, and again at every later edge while the logic stage is high

A transfer that completes at e4 or earlier was accepted before reset, and whatever it delivered is
discarded with the rest of the fabric's contents.

Release
-------

Edge f0 is the first rising edge at which the synchronizer samples ``rst_n`` high.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Effect
   * - f0 to f2
     - the synchronizer and the row copies go high, one stage an edge
   * - f3
     - early reset stage low
   * - f4
     - logic reset stage low, the last edge at which control state is cleared, handshake outputs
       still held low
   * - f5
     - first edge of normal operation, ``core_push_ready`` and ``ingress_tready`` can rise here
       at the earliest
   * - f6
     - first edge at which a push or an ingress beat can complete

``core_push_ready``, ``core_pop_valid`` and ``ingress_tready`` are therefore low from edge e4
until edge f5 at the earliest, so no transfer completes at any edge from e5 to f5. That span
covers every edge at which the logic behind the ports is cleared. Put another way, these outputs
are low after every edge at which the synchronizer's sample of four or five edges before was low.

For example, with ``rst_n`` low at e0 to e3 and high from e4 on (so e4 is f0), the handshake
outputs are low after e4, ``ingress_tready`` is high again after e9 (f5), and the first push is
accepted at f6, six cycles after ``rst_n`` rises. Descriptors held in the fabric when reset
begins are lost.

At the tile port
----------------

A tile's ``rst_n`` is synchronous. If it is low at edge t0 (which is e3 of the fabric count),
the handshake outputs of the tile (``core_push_ready``, ``core_pop_valid``, ``dist_credit``) are
low from t1 on and the control state is cleared at t2 and every later edge while reset lasts. If
it is high again at edge u0, u1 is the last clearing edge and the handshake outputs can rise at u2
at the earliest. A low level at one edge is enough to reset a tile.

After reset
-----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - State
     - Value
   * - deques, pop buffers, kept slots, push ports, receive FIFOs
     - empty, no probe outstanding
   * - probe queues, serve registers, answer queues, both ring input registers, ``ring_out``
     - empty
   * - ring, eject and neighbour eject registers of every stop
     - empty, with no reservation marks and no waits counted
   * - ingress port register and skid, decoder
     - empty
   * - distributor credits
     - 6 for each tile
   * - victim registers
     - (``tile_id`` + 1) mod 8
   * - push merge alternation
     - distributor first
   * - tile registers and ``FLOW_TABLE``
     - reset values above
   * - deque choice of the steal engine
     - search starts at deque 0
   * - ``ring_out`` choice
     - answer first, then probes from core 0 first
   * - stop 0 priority between tile 7 and the decoder
     - tile 7 first
   * - ``tile_idle``
     - high from e5 on
   * - ``fabric_idle``
     - low from e5 on, rising after f21 at the earliest
   * - monitor outputs
     - not reset, defined from t4 at the tile ports and e8 at the fabric ports

Entry arrays and descriptor payloads are not reset, so ``core_pop_data`` is meaningful only while
``core_pop_valid`` is high.


Rules from the later review
===========================

These three rules come from a later review of the design. Rule 1 is in the shift sign-off SDCs of
the tile and the fabric, and rules 2 and 3 are covered by ``test=ring`` and ``test=backpressure``.

#. The sign-off SDC of mode ``shift`` leaves ``scan_en`` free with its port budget, so the clock
   gates pass the clock to the deque entry flops and ``scan_en`` is timed to every SE pin (design
   specification, section Scan).
#. A configuration flit is never sent round the ring again, and two configuration flits never
   enter the ring in consecutive cycles (see The eject registers and One configuration
   register).
#. The distributor fills the last free entry of a deque only in a cycle in which the core's take
   is granted, and core and distributor alternate when both wait and the distributor may push
   (see Core and distributor pushes).
