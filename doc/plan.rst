===============================
Juliet-WSF design specification
===============================

Juliet-WSF is the work-stealing fabric of a 32-core DPU. It holds eight copies of one hardened
tile (``wsf_tile``), each the steal agent of a cluster of four cores, and a fabric top
(``wsf_fabric``) that joins the tiles with an 80-bit unidirectional ring. Work descriptors enter
from the packet classifier on an AXI4-Stream port and are hashed by flow to one core's deque.
Each core pushes and pops its own deque at the head. When a core runs short of work, its tile
sends a probe round the ring, and the victim tile answers with the oldest descriptor from the tail
of one of its deques.

The fabric is built in ASAP7 and closed at 893 MHz, which is 1.5 times the 595 Mpps minimum-frame
rate of the DPU's 400 GbE port, so that steals fit beside line-rate pushes. It is signed off at
two levels, the tile and the fabric top.

The ports, formats, registers and every rule for requests that meet are given in the Juliet-WSF
interface specification. This document explains how the design works and derives its sizes and
margins.


Normal operation
================

Work arrival
------------

A descriptor is a 64-bit word that names a task, its argument pointer, a 16-bit flow ID and an
atomic tag. The ingress distributor takes one beat a cycle from the classifier. It folds the flow
ID to 6 bits, looks the result up in a 64-entry flow table of (tile, core), and sends the
descriptor on a bus common to all tiles, with a one-hot valid per tile. Each tile has a six-entry
receive FIFO, and the distributor holds a credit count per tile, so it never sends more than the
FIFO can take. Descriptors leave the distributor in stream order, and one whose tile has no
credit waits in the send stage and holds back the descriptors behind it. At the tile the
descriptor passes an input register and the FIFO before it reaches its deque, two cycles after
``dist_valid`` at the earliest.

Beats with ``ingress_tuser`` high carry configuration. They go, in stream order among
themselves, to the configuration decoder, which either writes the flow table or sends a
configuration flit round the ring to one tile or to all of them. A configuration beat can pass a
descriptor that waits for credit in the send stage, because that descriptor has already looked up
its flow table entry. The decoder holds one flit at a time and offers it to ring stop 0 until the
stop takes it.

Local work
----------

Each of the four cores of a tile owns one deque of ``DEQUE_DEPTH`` entries (8). The core pushes
new descriptors at the head and takes them back from the head, so its own work comes back newest
first. Pushes from the distributor enter at the same head and share the deque's one push a cycle
with the core. The push port holds a port register and a two-entry skid, so a core can push
every cycle while its deque accepts every cycle.

The pop port holds the presented descriptor, up to two taken descriptors and the kept slot for a
stolen one. It asks for a take while the taken descriptors, the presented one included, number
fewer than two, so a core that holds ``core_pop_ready`` high gets one descriptor a cycle while its
deque has any. With pops held off, the first two descriptors to reach an empty deque are
therefore taken into the pop port and can no longer be stolen.

A deque accepts one push, one take and one steal in the same cycle. A take and a steal read
different entries when the deque holds two or more. When it holds exactly one, the take wins and
the steal is refused, so every descriptor leaves a deque exactly once. A push never reaches a take
or steal of its own cycle. The take/steal arbiter does all of this in one cycle: pointer compare,
last-element detect, grant, pointer update and the write enables of every entry. The deque's
clock gate opens only in a cycle whose push is accepted.

Stealing
--------

A core becomes a thief when its deque count plus its taken descriptors drops below the steal
threshold (1 at reset, so only a core with nothing left probes by default). Both come from
registers, so the decision is made at the start of a cycle. The core sends one probe to a victim
tile and waits.

At the victim, a probe decoded in one of the tile's two ring input registers moves into the steal
engine's serve register, through the 28-entry probe queue if older probes wait. Up to two probes
arrive in a cycle, one that came round the ring and one from the upstream tile, so the queue
takes two writes a cycle and the engine serves one. In the next cycle the engine
picks one of its four deques by rotating priority among those whose tail is present and not
atomic, requests a steal there, and loads the answer into ``ring_out``. The tail descriptor is
selected by the engine's own deque choice, in parallel with the arbiters, and only the last gate
waits for the grant, because the grant path is the longest in the tile. If no deque qualifies, or
the chosen one loses its last entry to a take, the answer is a refusal. A refused steal does not
try another deque, and the rotation moves on from the chosen deque either way. An atomic
descriptor is never stolen, so ordered work stays on its cluster.

An answer that cannot enter ``ring_out`` at once waits in a two-entry answer queue, and the
engine serves a probe only while fewer than two answers wait. Probes from the tile's own thieves
do not enter that queue. They wait at their thieves until ``ring_out`` takes them, rotating among
the cores, and answers and probes alternate when both wait. The tile registers ``tile_id``, which
is tied at the top, like its other inputs, because it reaches the victim compares and the source
field of every flit.

The stolen descriptor lands in a slot of the thief's pop buffer that is kept for it, and is
presented to the core ahead of local work. The probe stays outstanding until the answer is a
refusal or the stolen descriptor has left the kept slot. A core therefore has at most one probe
out, and its kept slot is always empty when an answer arrives. Two answers can reach a tile in one
cycle, one on each ring input, and they are then for two different cores, so each pop port selects
its stolen descriptor from the input that names its core.

In rotate mode (the default) the first victim is the next tile downstream. A refusal moves the
core on to the following tile, and a stolen descriptor keeps it where it is. The rotation skips
the thief's own tile, and a fixed victim equal to the tile's own ID turns probing off. At most
seven tiles with four cores each can probe one tile, which sizes the probe queue at 28. With the
serve register in front of it, 29 probes fit. The bound counts probes, not arrivals per cycle, so
it holds with two writes a cycle.

The ring
--------

Ring stop k ejects to tile k and takes the flits that tile k-1 sends. It has two eject registers.
The eject register takes the flits that came round the ring for tile k, and the neighbour eject
register takes tile k-1's flits for tile k, which enter and leave the ring at the same stop.
Tile k captures both every cycle (``ring_in`` and ``ring_in_neighbour``), so it can take one ring
flit and one neighbour flit in the same cycle. Neither register is ever wanted by two flits at
once, except the neighbour register of stop 0 (below), so an eject always succeeds and no flit
ever goes round the ring a second time. Every receiver behind them is sized for what can be
outstanding. A flit from tile k-1 for another tile waits for an empty slot, and the stop tells the
tile with ``ring_out_taken`` in the cycle it takes the flit, so the stop needs no inject buffer.
The ring never stalls.

The wait for a slot is bounded by a slot mark. When a flit has waited 16 cycles, its stop marks the
next unmarked flit that passes, and when that flit is removed at its destination its slot travels
on empty with the mark until it returns to the marking stop. On the way, a stop can put a flit of
its own into the marked slot if that flit leaves the ring before the marking stop or at it, so the
slot still comes back empty. A mark therefore keeps a slot only from flits that would carry it
past the marking stop. A victim's answers in particular can use a marked slot whenever they are
for a tile before the marking stop. The bound is derived in the interface
specification, section Slot marks: 31 cycles at stops 1 to 7 and 47 at stop 0.

The ring runs east along the lower row from T0 to T3, up through stop 4 at the east end, west
along the upper row from T4 to T7, and down through stop 0 at the west end. Stop 0 also takes the
decoder's configuration flits, which follow the same rules as the flits of tile 7. One priority
bit decides between the two when both want the neighbour eject register of stop 0 or both can
take the slot, and it passes to the other side whenever its holder enters. Configuration flits
are never sent round again, and the decoder loads a new flit only after the last one was taken,
so two never enter in consecutive cycles.

A broadcast is injected at stop 0 and reaches tile 0 last, when it comes back eight cycles later,
while a unicast for tile 0 goes straight into stop 0's neighbour eject register. The decoder
therefore holds back a unicast for tile 0 for 8 cycles after a broadcast is taken, so every tile
applies its configuration in stream order, and tile 0 never gets two configuration flits in one
cycle.

Idle
----

Each tile reports ``tile_idle`` when it holds no descriptor. The idle detector raises
``fabric_idle`` when no tile, no ring stop and no distributor stage has held a descriptor for 16
consecutive cycles. Probes, refusals and configuration carry no work, so they do not hold the
fabric busy.


Units
=====

.. list-table:: Tile units
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - ``wsf_deque`` (x4)
     - ``DEQUE_DEPTH`` x 64 entry flops behind one clock gate opened by a write, one-hot head
       and tail pointers, count, registered tail atomic flag
   * - ``wsf_take_steal_arbiter`` (x4)
     - one-cycle grant of push, take and steal, pointer update and entry write enables
   * - ``wsf_push_port`` (x4)
     - port register and two-entry skid on ``core_push_*``, merged with distributor pushes
   * - ``wsf_pop_port`` (x4)
     - presented register, two take entries and the kept slot for a stolen descriptor, driving
       ``core_pop_*``
   * - ``wsf_steal_engine``
     - 28-entry probe queue with two writes a cycle and serve register, deque choice,
       flow-affinity filter, one answer a cycle
   * - ``wsf_thief``
     - probe decision and victim choice per core, one outstanding probe per core
   * - ``wsf_ring_port``
     - ``ring_in`` and ``ring_in_neighbour`` registers and their decode, two-entry answer queue,
       ``ring_out`` register
   * - ``wsf_dist_port``
     - input register and six-entry receive FIFO for distributor pushes, one credit pulse per
       entry freed
   * - ``wsf_tile_config``
     - steal threshold, victim mode, fixed victim, probe enable, monitor enable
   * - ``wsf_clock_gate``
     - wrapper of one ``ICGx1_ASAP7_75t_R``, one per deque
   * - ``wsf_monitor``
     - process and droop monitor, a black box of 8 x 8 um

.. list-table:: Fabric top units
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - ``wsf_ring_stop`` (x8)
     - ring register, eject register, neighbour eject register, same-cycle take of the upstream
       tile's ``ring_out``, slot marks
   * - ``wsf_ingress_distributor``
     - AXI4-Stream port register and two-entry skid, flow hash, flow table lookup, broadcast bus
       with a credit count per tile
   * - ``wsf_config_decoder``
     - writes the flow table, injects tile configuration at stop 0
   * - ``wsf_idle_detector``
     - ``fabric_idle``
   * - ``wsf_reset_sync``
     - two-flop synchronizer of ``rst_n``

``clk`` is the only clock and ``rst_n`` the only reset. ``DEQUE_DEPTH`` is a parameter of
``wsf_tile`` with an accepted range of 8 to 14, and the first synthesis set it to 8 (see Sizes).
It is set as the module default and never overridden at an instance, so all eight placements are
one hardened block.


Formats
=======

The descriptor, the ring flit and the ingress beat are laid out bit by bit in the interface
specification, section Formats. Two points shape the design. The flit is a 16-bit header over a
64-bit payload, so a stolen descriptor travels whole in one flit and needs no reassembly. The
header carries the slot reservation (a flag and the holding stop) in the same register as the
flit, so a reserved slot can travel empty with its valid bit low.

Every ingress beat is a whole packet, so the stream has no ``TLAST``. A configuration beat names a
target (one tile, every tile or the fabric top), a register address and 32 bits of data.


Throughput and latency
======================

Deque rate
----------

Each deque takes one push and one pop a cycle while its tile serves one steal a cycle. A push
from the core and one from the distributor share that one push slot. The last free entry of a
deque is kept for the core, and the two alternate when both wait, so neither can hold the other
off for long.

Steal latency
-------------

The requirement allows 16 cycles from probe to stolen descriptor for an adjacent victim without
contention. The uncontended count for a thief at tile t and a victim at t+1 is 14 cycles.

.. list-table:: Steal from the adjacent downstream tile
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Where the steal is
   * - 0
     - the thief decides to probe
   * - 1
     - probe in the thief's ``ring_out`` register
   * - 2
     - neighbour eject register of stop t+1 (the probe enters and leaves at the same stop)
   * - 3
     - victim ``ring_in_neighbour`` register
   * - 4
     - arbitration in the victim's deque, answer register
   * - 5
     - answer in the victim's ``ring_out`` register
   * - 6 to 12
     - ring registers of stops t+2 to t+7, then the eject register of stop t
   * - 13
     - thief ``ring_in`` register
   * - 14
     - descriptor valid on ``core_pop_data``

That leaves two spare cycles. The steal engine spends none of them, and the latency run measures
14 cycles for every adjacent pair, the pair across the west end included.

Ring capacity
-------------

A probe to a victim d stops downstream enters at stop t+1 and crosses d-1 links between stops,
and its answer enters at stop t+d+1 and crosses 7-d links back to stop t. A flit for the next
tile downstream crosses no link, because it enters and leaves at the same stop through the
neighbour eject register. Every steal therefore occupies six of the eight links for one cycle
each, whatever the distance, and the ring as a whole can deliver at most 8/6 stolen descriptors a
cycle.

When all seven other tiles probe one victim v, the link from stop v to stop v+1 carries no flit,
because probes to v leave at stop v and answers from v enter at stop v+1. Each other link is
crossed by six of the seven thieves' steals, so at one stolen descriptor a cycle from the victim
no link carries more than 6/7 of a flit a cycle. The victim takes up to two probes a cycle (one
from tile v-1 on ``ring_in_neighbour``, one from the ring on ``ring_in``) and serves one. The 28
probes that can be outstanding against it, over a loop of about 14 cycles, offer about two probes
a cycle, so the victim's own limit of one answer a cycle is the one that binds.

Only an empty slot with a mark can still cross the victim's answer link, when a thief upstream
has waited 16 cycles and its stop h has marked a flit. The victim's answer for tile v+1 never
needs a slot, and its answers for the tiles from v+2 up to h can take the marked slot. A mark
therefore costs the victim an answer only when the answer in its ``ring_out`` is for a tile beyond
h, as seen from stop v+1. A window in which no stop has waited 16 cycles for a slot, in the window
or in the 8 cycles before it, carries no mark across the answer link, and the victim then answers
in every cycle of it. A stop that does reach 16 cycles costs the victim at most one answer for that
mark.

Saturation window
-----------------

Under saturation each victim deque takes a push and a pop every cycle and gives up a quarter of
the tile's steals, so it loses one entry every four cycles. A steal is granted without a race only
while the deque holds two or more, so the victim can serve at the full rate only for a window of a
few tens of cycles. The window must also find the thieves already probing at their steady rate,
which a cold start does not give, because every thief's first probe arrives in the same few
cycles.

The saturation run therefore starts with a warm-up. The victim's cores push whenever their push
ports are ready and pop nothing, so each deque stays full and is refilled from its push port after
every steal, while the seven other tiles probe the victim as fast as it answers. The warm-up ends
once every thief core has been answered twice, which takes 100 to 200 cycles. The victim's cores
then pop every cycle as well. Their push ports still hold the pushes that the full deques refused,
so the window opens in the first cycle after every victim port has taken a push again, which must
come within 4 cycles of the first pop. Each deque is down to ``DEQUE_DEPTH`` - 1 after its first
take and gives at most one steal before the window opens, so it still has ``DEQUE_DEPTH`` - 3
steals to give, and the window lasts 4 x (``DEQUE_DEPTH`` - 3) = 20 cycles. In every cycle of it
each of the victim's four deques takes a push and a pop, and the run fails if a victim port misses
either.

The deques are then filled again with the pops held off, and the window is repeated until eight
windows, 160 cycles, have been measured. One window alone is too short. A slot mark, the one rule
that can cost the victim an answer, follows a wait of 16 cycles, so such losses come far apart and
could fall between the windows of a single pass.
``steal_rate`` is the number of window cycles in which the victim sends a stolen descriptor,
divided by 160. Each send is placed in its window cycle from the cycle in which the thief pops the
descriptor, less the links of the answer's path and a fixed 4 cycles.

The run also keeps the cold-start measurement, in which the victim's deques start full and the
thieves all start at once, and the window is the first 4 x (``DEQUE_DEPTH`` - 2) = 24 cycles from
the first send. It prints that figure as ``steal_rate_cold``, which has no goal.


Sizes
=====

The planned sizes were estimates until the first synthesis (ORFS at the worst-case corner), which
was run on the tile at three depths with the same settings.

.. list-table:: First synthesis of ``wsf_tile``
   :header-rows: 1
   :widths: 40 30 30

   * - ``DEQUE_DEPTH``
     - Cells
     - Against the planned 25,000
   * - 12
     - 30,449
     - 22% over
   * - 10
     - 28,036
     - 12% over
   * - 8
     - 25,051
     - 0.2% over

Each entry of depth moves about 1,350 cells, nearly all of them entry flops and read-mux cells.
The sizing rule sets ``DEQUE_DEPTH`` within 8 to 14 to come nearest 25,000 cells, so it is 8.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Cells planned
     - Cells measured
     - Flops planned
     - Flops measured
   * - ``wsf_tile`` at ``DEQUE_DEPTH`` 8
     - 25,000
     - 25,051
     - 5,500 (at depth 12)
     - 4,977
   * - ``wsf_fabric`` own logic
     - 12,000
     - 10,091 after synthesis
     - about 2,100
     - 2,122

The locked ceilings are 50,000 cells for the tile and 24,000 for the top's own logic.

The deque entries are 4 x 8 x 64 = 2,048 flops a tile. The first plan counted 3,072 of them at
depth 12, and the pop and push ports hold about 1,000 flops more than it counted (the presented
register, two take entries and kept slot of each pop port, and each push port's register and skid).
The top's flops are mostly its ring stops, at about 170 each (the ring and eject registers and the
wait counters), together with the distributor's port register and skid and the 64 x 5-bit flow
table. The neighbour eject register adds 72 flops to each stop and the ``ring_in_neighbour``
register 72 to each tile (valid, kind, source, core and payload, since the destination is known and
the reservation fields are 0), so 576 flops in the top and 72 in a tile, with a 64-bit select in
front of each pop port's kept slot and a second write port on the probe queue. The synthesized top
holds no port buffers. They are added at placement, about 4,300 of them, one for each bit of the
4,224 core port pins and of the ingress and monitor pins. The first placement on a provisional tile
brought the top to about 14,700 cells, 22% over the planned 12,000, and the placement around the
measured tile's abstract to 15,382 (4,432 of them port buffers). Both are under the ceiling.


Floorplan
=========

Tile
----

The tile side was set from the synthesized cell area at 58% utilization, counted with every flop
swapped to its scan version, and has been a fixed figure since the RTL freeze. The sign-off die
area goal holds the outline at 7,006 um\ :sup:`2`, so a later change that adds cells must fit
inside it, and the floorplan reports the utilization that results. The first plan estimated
3,570 um\ :sup:`2` of cells and a side of 79 um.

.. list-table:: Tile side at ``DEQUE_DEPTH`` 8
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - cells after the scan swap (4,977 flops)
     - about 3,785 um\ :sup:`2`
   * - monitor
     - 64 um\ :sup:`2`
   * - core area at 58%
     - about 6,640 um\ :sup:`2`
   * - core side, on a 0.54 um grid
     - 81.54 um
   * - die side, with a 1.08 um margin each side
     - 83.70 um

The tile is placed on M1 to M6. The four deques stand as four columns along the south edge, each
under its own core's ports, with the push and pop ports between the deque and the edge. The steal
engine and ring port sit along the north edge between the ring pins, and the thieves between them
and the deques. The south edge holds the 528 core port pins (4 x (1 + 1 + 64) for push and the
same for pop) at 0.096 um pitch on M5 and M3. They span about 51 um of the 83.7 um edge. The ring
pins sit at the north end of the west edge (``ring_in`` and ``ring_in_neighbour``, 160 pins, both
from the stop on that side) and the east edge (``ring_out``), and the distributor, clock and reset
pins are on the north edge.

An 8 x 8 um keep-out in the northeast corner holds the monitor, which is instantiated in the tile
netlist and placed fixed there. It obstructs M1 to M6, so the tile grid is interrupted and closed
around it. Its abstract has VDD and VSS pins, on which the tile grid connects it. ``ring_out``
sits just below it on the east edge. A monitor placed by the top inside
the tile outline would overlap the tile's abstract, which is why the tile owns the instance.

Fabric
------

The fabric is a 2 x 4 array. The lower row (T0 to T3, west to east) is placed R0 and the upper
row (T4 to T7, east to west) R180, so every tile's north edge faces the central channel, core
ports face the north and south die edges, and the ring closes into a loop. The outline follows
the tile, and is derived here from the measured 83.7 um side.

.. list-table:: Fabric outline at an 83.7 um tile
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Width (um)
     - Height (um)
   * - west strip (ingress, configuration, idle, reset, stop 0)
     - 12
     -
   * - four tiles
     - 334.8
     -
   * - three channels between columns
     - 36
     -
   * - east strip (stop 4)
     - 12
     -
   * - south and north margins (core port buffers)
     -
     - 10
   * - two tile rows
     -
     - 167.4
   * - central channel
     -
     - 12
   * - total
     - about 394.8
     - about 189.4

The placed die is 394.85 x 189.54 um, because each tile is moved to the nearest position that puts
its pins on the routing tracks. Every channel between tiles is 12 um wide, which is the limit the
DPU floorplan sets. Stops 1 to
3 and 5 to 7 sit in the vertical channels next to the central channel, each along the arm of its
own row (about 12 x 40 um). Above the tiles the top routes only on M7, which is vertical, so every
horizontal top-level signal runs in the central channel or the margins. Each die edge facing a
tile row carries the core ports of 16 cores, which is 2,112 pins over 334.8 um of tile width.


Clocking
========

``clk`` runs at 893 MHz (1.1198 ns) in mode ``func`` and 100 MHz (10 ns) in mode ``shift``.
Both modes carry 34 ps setup and 8 ps hold uncertainty and 5% OCV, and close at SS (0.63 V,
100 C) and FF.

The clock enters on the west edge at the central channel and runs unloaded to the fabric centre,
at junction 2 (the crossing of the central channel with the middle vertical channel). From there
an H-tree with equal arms of about 96 um reaches junctions 1 and 3, and from each of those equal
branches of about 48 um reach the ``clk`` pins of four tiles, at the centres of their north edges
6 um either side of the channel centre. A single trunk fed from the west would clock the east
tiles about 150 ps after the west ones, and the core ports of the end tiles would lose half of
that from their budgets. The eight tile pins must therefore be clocked within 10 ps of each
other at every corner. The top's own flops hang on the same tree, delayed to the tiles' mean
insertion at their port registers.

Each junction drives two column buffers on the channel's centre line, one for each pair of tiles
stacked above each other, and each column buffer drives the leaf buffers of its two tiles. Once
routed, the west arm crosses the distributor's crowded channel and arrives about 22 ps after the
east arm, so the buffers below junction 2 take RVT or LVT after routing to even the pins out.
Swapping the threshold voltage keeps each cell's footprint, and the routing stands.

Port budgets
------------

The fabric's core ports have 560 ps of input and output delay, and ingress 450 ps. The tile's
budgets are ours. Every core, ring and distributor port is registered inside the tile. The one
path that leaves a tile and returns to it within a cycle is the ``ring_out`` to
``ring_out_taken`` loop through the stop. The remainder in the table is the period less the delay
and the 34 ps setup uncertainty.

.. list-table:: Tile port budgets in mode func
   :header-rows: 1
   :widths: 28 12 12 48

   * - Ports
     - Delay (ns)
     - Left in tile (ns)
     - Made up of
   * - ``core_push_*``, ``core_pop_*``
     - 0.62
     - 0.466
     - 0.56 at the fabric port plus about 0.06 for the top's port buffer and wire
   * - ``ring_in``, ``ring_in_neighbour``
     - 0.35
     - 0.736
     - clock-to-output of the stop's eject or neighbour eject register and the wire from the stop
   * - ``ring_out``
     - 0.55
     - 0.536
     - wire to the stop, its slot decision and setup of the ring or neighbour eject register
   * - ``ring_out_taken``
     - 0.55
     - 0.536
     - the ``ring_out`` register, wire to the stop, slot decision and the wire back
   * - ``dist_valid``, ``dist_core``, ``dist_data``
     - 0.55
     - 0.536
     - the distributor's bus across the central channel
   * - ``dist_credit``, ``tile_idle``
     - 0.55
     - 0.536
     - the wire back to the west strip
   * - ``rst_n``, ``scan_en``, ``tile_id``
     - 0.50
     - 0.586
     - the top's row reset register and its buffer tree
   * - ``monitor_alarm``, ``monitor_code``
     - 0.50
     - 0.586
     - the wire to the top's register
   * - ``scan_in``, ``scan_out``
     - shift only
     -
     -

For a core port the sum is 0.56 + 0.06 + 0.466 + 0.034 = 1.12 ns, one period. The
``ring_out_taken`` loop spends parts of one period in both levels, so its budget is the first that
flat timing across the hierarchy checks. ``ring_out`` leaves from a register next to
the east edge, so it reaches its pin early and the stop gets most of the 0.55 ns for its decision.
Flat timing confirms every budget, and a 10 ps tile clock spread comes straight out of them.


Reset
=====

``rst_n`` is asynchronous at the fabric port. It is synchronized by two flops in the top and then
registered once for each tile row and once for the top's own logic, so the three copies leave the
west strip in the same cycle. Each tile and the top register it twice more (an early stage and a
logic stage) and use it as a synchronous reset, because ASAP7's scan flops have no asynchronous
reset. Only control state is reset (valid bits, pointers, counts, credits, configuration
registers and state machines). Entry arrays and descriptor payloads are not.

The handshake output registers (``core_push_ready``, ``core_pop_valid``, ``ingress_tready`` and
``dist_credit``) take the reset from the early stage as well as the logic stage. They go low one
cycle before the logic behind them is cleared and rise at the earliest one cycle after it is
released, so no port accepts a transfer while its logic is in reset. Gating the outputs
combinationally does not fit, because 0.50 ns of reset input delay and 0.62 ns of output delay
add up to more than a period.

There is one clock domain, so a reset always covers the whole fabric and no transfer crosses
between clocks. The minimum length and the edge-by-edge behaviour at the ports are given in the
interface specification, section Reset.


Scan
====

Every flop is a scan flop, stitched in placement order. Each tile has four chains of 1,244 flops,
and the top has two chains of its own, of 1,061 flops each. Fabric chain 4t+c is chain c of tile
t, and chains 32 and 33 are the top's, so the fabric has 34 chains. At the 100 MHz shift clock a
1,244-flop chain loads in 12.4 us.

The clock gate of each deque is an ``ICGx1`` behind ``wsf_clock_gate`` with its SE pin on
``scan_en``, so all entry flops are clocked during shift. ``scan_en`` is static in each mode. The
sign-off SDC of mode ``func`` holds it at 0. That of mode ``shift`` holds it at 1 on the flops' SE
pins only and leaves the clock gates' SE pins free, because with SE held at 1 on a gate the timer
passes no clock edge through it, and the 2,048 deque entry flops of a tile would go untimed in
shift. The flow's own SDC leaves ``scan_en`` free altogether, so the shift hold paths behind the
gates get repaired during the flow.


Power grid and IR
=================

The power virus is a testbench run (under 20,000 cycles) in which all 32 cores push and pop every
cycle, the ring is full of steals, descriptor bits alternate and every clock gate is open. Its
activity sets the IR load. We estimate 15 to 20 mW a tile at TT and about 170 mW for the fabric,
which is about 2.3 W/mm\ :sup:`2` over the 0.075 mm\ :sup:`2` die.

The requirement allows 3% static drop per rail at 1.25 times the virus power. Drop scales with
current, so at the virus power itself the two levels share 3% / 1.25 = 2.4%. Their drops add at
every tile placement, so the limit is split between them.

.. list-table:: IR split
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - At virus power
     - At 1.25 times
     - At 0.70 V (TT)
   * - ``wsf_tile``
     - 0.6%
     - 0.75%
     - 4.2 mV
   * - ``wsf_fabric``
     - 1.8%
     - 2.25%
     - 12.6 mV
   * - sum
     - 2.4%
     - 3.0%
     - 16.8 mV

The top's share is the larger because its current crosses tens of microns of M9 and M8 from each
bump, while the tile is fed from above at every M6 strap. The split is derived again from the
first IR maps of both levels, with the sum held at 2.4%.

The tile grid has M1 and M2 rails, M3 and M5 vertical straps and M6 horizontal straps, and the M6
straps are its power pins. The deque columns get denser M3 straps, because their read muxes leave
few tracks free on M4 to M6. The grid is closed around the monitor keep-out.

The top grid is a dense mesh of M8 horizontal straps over the tiles' M6 straps, joined by V6, M7
and V7 stacks, with M9 vertical straps at a pitch of a few microns, between the bump columns as
well as under them. The C4 bumps lie on a 50 um grid centred on the fabric, 8 x 4 at 394.85 x
189.54 um, so 16 a rail, alternating VDD and VSS in both directions. Each bump is modelled as source
points on the M9 straps under a 16 um pad. At 170 mW and 0.70 V each bump carries about 15 mA. A
mesh with straps only under the bump columns would drop several percent at that current, which
is why M9 is dense across the whole die.


Protocol models
===============

Three Murphi models, run by ``make model``, check the protocols before the RTL relies on them.
The ring model covers the message level. It checks that a stolen answer always finds its kept slot
empty, that every wait for a ring slot or an eject register is bounded, that the probe queue never
holds more than 28 probes with two arrivals a cycle, that a configuration flit never goes round the
ring twice, and that every tile applies configuration in stream order and never two writes in one
cycle. The ring slot model runs the stop rules alone with free traffic, every tile sending a flit
to any other tile in any cycle, so that marks are set at three stops at once. It checks the wait
bounds of Slot marks in the interface specification, that a marked slot always reaches its holder
empty, and that every flit leaves the ring at its destination stop. The deque model steps one
deque with its push merge cycle by cycle. It checks that every descriptor leaves exactly once,
that the last free entry is kept for the core, and that core and distributor alternate when both
wait. Their sizes, their results and what they leave out are given in the protocol model record.


Targets
=======

.. list-table:: Targets
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - setup and hold, modes ``func`` and ``shift``
     - closed at SS and FF
   * - SLVT cells
     - at most 25%
   * - static IR drop per rail at 1.25 times virus power, from the bumps
     - at most 3%, split as above
   * - plain channel between tiles
     - at most 12 um
   * - steal latency from an adjacent tile, uncontended
     - at most 16 cycles
   * - take/steal arbitration
     - one cycle
   * - tile clock pin spread
     - at most 10 ps

The testbench measures a steal latency of 14 cycles on the RTL. The other targets are measured at
sign-off, and their current figures are kept in the run records.


Verification
============

The testbench is self-checking, with a scoreboard that checks every descriptor is delivered
exactly once and in the order the interface specification allows. Its runs are listed below. The
runs that cover the design review findings are named in the Juliet-WSF design review.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - ``test=deque``
     - take and steal order and the last-element race in one deque
   * - ``test=affinity``
     - atomic descriptors are never stolen
   * - ``test=random``
     - random pushes, pops, ingress and steals against the reference model
   * - ``test=config``
     - register map, reset values and flow table updates
   * - ``test=backpressure``
     - core pop ready held off, push merge with the kept last entry and alternation
   * - ``test=reset``
     - reset in mid-traffic, with a transfer driven in the cycle reset reaches the logic and in
       the first cycle after it ends
   * - ``test=reset_min``
     - reset at its minimum length from a random state
   * - ``test=latency``
     - one uncontended steal from each adjacent tile, prints ``steal_latency``
   * - ``test=saturation``
     - seven tiles stealing from one victim, from a cold start and after a warm-up, prints
       ``steal_rate_cold`` and ``steal_rate``
   * - ``test=workload``
     - the power virus, prints ``push_rate`` and ``pop_rate``
   * - ``test=ring``
     - eject and slot waits at a hot stop, a tile that reaches the ring only through its stop's
       mark, configuration under load and under contention at stop 0, a broadcast followed at
       once by a unicast for tile 0, two answers reaching tile 2 in one cycle (one on each ring
       input), and a stolen answer that is the only descriptor in the fabric while it waits 24
       cycles for a slot, during which ``fabric_idle`` must stay low
   * - ``test=kept``
     - kept slot held full with a high threshold, probe queue bound (an overflow shows as a
       probe that never gets an answer)

.. list-table:: Figures the testbench prints
   :header-rows: 1
   :widths: 22 18 60

   * - Figure
     - Goal
     - Measured as
   * - ``push_rate``
     - at least 1.0
     - lowest rate of accepted pushes over the 32 ``core_push`` ports in the workload's window
   * - ``pop_rate``
     - at least 1.0
     - the same over the 32 ``core_pop`` ports
   * - ``steal_rate``
     - at least 1.0
     - cycles in which the victim sends a stolen descriptor (refusals not counted), per cycle of
       the eight windows after the warm-up (see Saturation window)
   * - ``steal_rate_cold``
     - none
     - the same over the first 24 cycles from the first send after a cold start
   * - ``steal_latency``
     - at most 16
     - cycles of an uncontended steal from an adjacent tile, counted as in the interface
       specification, section Stealing, worst pair

The workload first loads every deque to about half its depth with non-atomic descriptors, and
then every tile steals from its downstream neighbour while all cores push and pop every cycle.
Each delivered descriptor replaces a take at the thief, so the total held is conserved and the
counts stay away from 0 and 1, where a take would win every race and each steal would be refused.
The run checks that the fabric delivers at least 0.7 stolen descriptors a cycle, against the
ring's bound of 8/6. Note that a deque takes only one push a cycle, so any distributor push into a
deque during the measuring window costs its core a push. A core may withdraw a push that has not
completed, and the testbench does so.

The testbench also bounds the waits that the design only promises to end. An ingress beat can
wait without end while a core pushes faster than it pops, because its deque stays full and its
tile's credits with it, so the ingress bound is checked in every run except in the phases that
drive such traffic, and again from the start of every drain.

.. list-table:: Bounds the testbench checks
   :header-rows: 1
   :widths: 60 40

   * - Wait
     - Bound (cycles)
   * - a configuration write, from its beat to the last tile applying it
     - 200
   * - an ingress beat waiting for ``ingress_tready``
     - 64
   * - a flit for the downstream tile in ``ring_out``, at stops 1 to 7
     - 0
   * - the same at stop 0, where tile 7 and the decoder share the neighbour eject register
     - 1
   * - any other flit in ``ring_out`` waiting for a slot, at stops 1 to 7
     - 31
   * - the same for tile 7 and for the decoder at stop 0
     - 47
   * - a flit taken by a stop, until it is on its destination's ring input
     - 9
   * - ``fabric_idle`` rising after the last descriptor is drained
     - 60

The ring bounds are those of the interface specification, sections Slot marks and The eject
registers, and a broadcast taken at stop 0 reaches tile 0's ``ring_in`` 9 cycles later, the last
of any flit. The sign-off runs of the testbench see only the fabric's ports, so these bounds are
checked by a monitor that ``make bench`` binds into ``wsf_fabric``. It reads every tile's
``ring_out`` and ``ring_out_taken``, both ring inputs of every tile, every stop's ring register
and the decoder's flit. Besides the waits, it checks these rules:

* a waiting ``ring_out`` holds its flit, and ``ring_out_taken`` comes only with a flit,
* every flit that a stop takes reaches its destination (every tile, for a broadcast) exactly
  once, on ``ring_in_neighbour`` when it entered at the destination's own stop and on ``ring_in``
  otherwise, and a tile receives its configuration flits in the order stop 0 took them,
* no ring input carries reservation bits, and a tile never holds two configuration flits in one
  cycle,
* a slot marked by stop h reaches h empty or with a flit for tile h, no stop's ring register holds
  a unicast for that stop's own tile, and stop 0's holds a broadcast only in the cycle after the
  decoder's broadcast entered,
* when tile 7 and the decoder can both enter stop 0's neighbour register or an empty unmarked
  slot, the side holding the priority enters, and the priority passes as the interface
  specification says.

The monitor also prints how many stops held a mark at once and how often two probes or two
answers reached one tile in the same cycle, which are the cases the ring model reaches with marks
at three stops and with both ring inputs in use.

The ring run also checks that a tile whose only way onto the ring is its stop's mark still gets
work. Tiles 1 to 4 probe tile 7, which holds nothing and refuses one probe a cycle, so the link
into stop 6 carries a probe for tile 7 in every cycle. Tile 6 does not probe, so no flit leaves the
ring at stop 6, and tile 5, which probes tile 0, can enter there only through stop 6's mark. Tile 0
holds full deques with its pops held off and answers only tile 5. A tile that reaches the ring only
through marks gets one flit onto it in every 32 cycles at stops 1 to 7 (interface specification,
section Slot marks), so each of tile 5's probes enters at stop 6 at most 32 cycles after the one
before it, and each of tile 0's answers enters at stop 1 at most 32 cycles after the answer before
it. Tile 5 always has a probe waiting, because a core's next probe is ready about 45 cycles after
its last one entered, before the other three cores' probes can have used up 3 x 32 cycles. The n-th
stolen descriptor after the first therefore reaches tile 5 at most (n + 1) x 32 cycles after the
first, so at least 8 arrive in the 300 cycles that follow it (9 x 32 = 288). The run asks for 8.

Every run passes on the RTL at commit 388d91d, where ``steal_latency`` is 14 and ``steal_rate``
and ``steal_rate_cold`` are both 1.000. The other figures are in the run record.


Metal-only ECOs
===============

A change asked for after tapeout of the base layers is made in the metal of a level's routed
database, on its spare cells. The frozen sources stay as they are, so ``make`` still rebuilds the
released database. The change is a patch, ``eco/NAME.patch``, of the RTL and of the testbench
case that tests it, and ``signoff/NAME.toml`` judges the result with the level's limits and
settings. NAME begins with the level's name. ``make eco-rehearsal ECO=NAME`` runs it all, and
``make eco-stage ECO=NAME`` runs the stage alone.

.. list-table:: Steps of an ECO
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What it does
   * - source
     - copies ``rtl/``, ``tb/``, ``model/``, ``views/``, ``doc/`` and the design description to
       ``build/eco/NAME/src`` and applies the patch there
   * - bench
     - every testbench run of ``make bench`` on the patched sources
   * - synthesis
     - the level's own synthesis of the patched RTL, the changed netlist
   * - base
     - a copy of the routed database, its stream, DEF and parasitics (``ECO_BASE`` names another
       than the level's final stage)
   * - map
     - compares the changed netlist with the base's, finds where the change enters, builds the
       patch logic, maps it onto the kinds of spare cell that the base holds and gives each gate
       the nearest free spare, and writes the connection changes
   * - route
     - makes the changes on the base, routes the changed nets alone with every other net held,
       and writes the new routes into the patched database
   * - checks
     - every unchanged net's wires as in the base, and the base layers of the stream unchanged;
       both are also run on a copy with a cell moved and a net taken up, where they must fail
   * - sign-off
     - ``signoff run signoff/NAME.toml`` on the ECO's own ``--out`` folder

The mapper simulates both netlists at once on 8,192 random patterns, with each flop output and
input port a variable of its own and ``scan_en`` at 0. Each block of 1,024 patterns has its own
probability of a 1 (from 1/64 to 63/64), so that wide compares and rare enables toggle too. An
endpoint (a flop's D, a clock gate's enable, an output port) whose values differ between the two
netlists has changed. The change is then traced back to the named nets that both netlists have
(module ports and RTL wires, not the synthesis tool's numbered nets) and whose values differ. Those
nearest the inputs are the rectification points, and a trial simulation of the base with their new
values must make every endpoint agree. For each point the mapper tries, cheapest first, one gate on
one input pin of the net's driver, one gate after the driver, and the changed netlist's own cone.
Inputs of the patch are nets of the base with the wanted values, nearest the spare that uses them,
and never a net behind a rectification point. Of patches of equal size it takes the one that keeps
the most setup slack on the base's own timing, which is estimated as 35 ps for each gate added.
Yosys and ABC map the patch onto a Liberty file of the spare kinds alone. Before anything is routed,
the base with the changes is simulated again and must agree with the changed netlist at every
endpoint.

The router is given the changed nets alone. In its own incremental mode it takes every net of
each region again and needs pin access for all of them with every wire in place, which it did not
find (the run record of the rehearsal), so the route runs in a scratch session read from the
patched DEF in which every other net is special wiring. The router leaves that wiring alone but
keeps no spacing, corner or end-of-line rule against it. Each round's routes are therefore written
back into the patched database and checked with the router's checker on 15 um squares around the
routed nets, and a marker between two nets that the base does not have takes the held net that it
names up for the next round, for ten rounds at most. This is the only way that a net other than
the changed ones is routed again, and the wire check lists such nets. A round whose inputs are
those of an earlier run is read back. No cell is placed, moved or removed, and the stage stops if
any cell differs from the base.

The base-layer check compares the two streams on the layers below M1 by
name in the platform's layer properties: well, fin, gate and its dummy and cut layers, active,
both implants, SDT, LIG, LISD, V0, the Vt and SRAM marker layers and the cell boundary. It also
compares every cell placement and every cell's own layout, so the cells' M1 and pins are covered
as well. The stream's via cells hold only cuts and metal and count with the wiring, whose changes
are counted but allowed.
