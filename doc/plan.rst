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

The ring runs east along the lower row from T0 to T3, up through stop 4 at the east end, west along
the upper row from T4 to T7, and down through stop 0 at the west end. Stop 0 also takes the
decoder's configuration flits, which follow the same rules as the flits of tile 7. One priority bit
decides between the two when both want the neighbour eject register of stop 0 or both can take the
slot, and it passes to the other side whenever the side holding it enters while the other offers a
flit. Configuration flits are never sent round again, and the decoder loads a new flit only after
the last one was taken, so two never enter in consecutive cycles.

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
from the core and one from the distributor share that one push slot, and the two alternate when
both wait. The distributor can fill a deque's last free entry only in a cycle in which the core's
take frees one. A core that pushes and pops every cycle therefore cannot hold the distributor
off, which would stop ingress for the whole fabric, and a core that has stopped popping keeps the
last entry for its own push. The interface specification gives the rule in full, section Core and
distributor pushes.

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
     - 5,049 (4,977 at the first synthesis)
   * - ``wsf_fabric`` own logic
     - 12,000
     - 10,091 after synthesis
     - about 2,100
     - 2,697 (2,122 at the first synthesis)

The measured flops are those of the release run of ef632ad, as its scan check traced them on the
final databases, and the release 1.0.1 run traced the same. The ring change added 72 of them to the
tile and 576 to the top, as below. The locked ceilings are 50,000 cells for the tile and 24,000 for
the top's own logic.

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

The top's own flops
-------------------

The top's 2,697 flops lie in the channels, and we clock each channel from its own tap rather than
from one tree over the whole die. On the placement of release 1.0 they fall into the groups below.
A stop's flops are held in its region, so the groups of the vertical channels do not move between
runs, and the distributor and the configuration registers fill the west part of the central
channel and the middle of the west strip.

.. list-table:: The top's flops by channel (placement of release 1.0)
   :header-rows: 1
   :widths: 40 15 45

   * - Channel
     - Flops
     - Contents
   * - west strip, south end and north end
     - 36 and 36
     - the monitor's status registers
   * - west strip, middle
     - 462
     - stop 0, part of the distributor, the configuration and the reset registers
   * - central channel, west of junction 2
     - 525
     - the distributor (59 of them where the central channel crosses the first vertical channel)
   * - each vertical channel, south and north of the central channel
     - 234 each
     - stops 1, 2 and 3 to the south and stops 7, 6 and 5 to the north
   * - east strip
     - 234
     - stop 4

The trunk, the arms, the junctions and the column and leaf buffers of the tile pins stay as above,
so each tile pin is fed from the column tap beside it in the central channel. The top's flops
must be clocked a tile insertion after the tile pins (202.6 ps at SS, 121.3 ps at FF), and we
build that delay where the flops' clock leaves the tile tree. Each junction drives a chain of LVT
``BUFx4`` stages that ends in the flop tap of its side (``BUFx12f``, LVT). Junction 2 is one arm
(88 ps at SS) ahead of junctions 1 and 3, so its chain has seven stages where theirs have four.
The strips lie an arm beyond junctions 1 and 3, so their feeds leave a strip tap on the junction
ahead of the chain, and the run out to the strip stands in for the chain's delay. Junctions 1
and 3 each carry two column buffers, a strip tap and a chain, and junction 2 carries the two arms
and a chain, so the tile pins on either side see the same loads.

The tree stage splits each channel's flops into clusters where they leave a gap of more than
20 um along the channel, which gives the status registers in the west strip's corners taps of
their own. Each cluster's tap (``BUFx12f``, LVT) stands at the centre of its flops. Its feed
leaves the flop tap (or, for a strip, the strip tap) of the nearest junction and runs along the
central channel and then along the cluster's own channel, with a ``BUFx12f`` repeater at least
every 48 um. Clusters of one strip share the run along the central channel, which ends in an entry
buffer where the strip meets it. The tree builder then builds the leaves of every tap's net on its
own, from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12f``, so each tree lies inside its cluster's box and
every buffer stands in the channel of its loads. Clock buffers that stand in a stop's region or
in a status region join that region's group, because the detailed placer keeps other cells out.

The spare flops of section Spare cells are left out of the split and the trims. They carry no
function until an ECO takes one into use, and split with the others, a spare far from the top's
flops became a cluster of one with its own tap, feed and trims. Each spare flop hangs instead on
the output of the nearest tap, measured along the channels, however far that is (up to 85 um).
The spares are taken off the clock while the tree builder runs, because its net repair buffers
every long clock net and would otherwise put buffers on their wires. A spare flop is therefore
clocked straight from its tap, 40 to 100 ps ahead of the top's flops at SS (75 ps on average,
and 41 ps at FF, in the run of the planned clock with spare cells), and an ECO that takes one
must time the paths through it with that clock. The two spare flops that head the top's scan
chains are the exception. They take ``scan_in`` from a port, so sign-off holds them to the port
skew limit of 56 ps with the port registers, and each hangs on the leaf net of the nearest of the
top's flops, which clocks it within a few ps of them. On its tap, ``spare_sdfh_4`` came 78 ps
before the port registers' mean (fabric record 21).

Last, each tap is trimmed. A trim can only add delay, so every cluster fed from a junction's
chain must be early at both corners before it. While the latest of them is late, the chain loses
its last stage, and a clock buffer that is left driving nothing is then removed. Buffers then go
on each tap's input one at a time, each of the size and Vt that leaves the larger of its two
misses against the target (at SS and at FF) smallest, and the tap itself then takes the size and
Vt that leave it smallest. The target is the tiles' registers less the offset that global route
will add (below). LVT is used on the flop side because the top's cells speed up more from SS to
FF than the tile's tree does. The tile's tree
reaches its registers at FF in 0.60 of its SS time, an unloaded RVT buffer in 0.45 to 0.49 and an
LVT buffer in 0.50 to 0.55. A flop path of about 270 ps at SS beyond the junction, timed at SS
alone, therefore ends about 9 ps early at FF, and the trim shares that out between the two corners.

All clock nets are routed on M4 (across, in the central channel) and M5 (along the vertical
channels and strips) alone, at default width and spacing, and the placement stages estimate clock
wires with M4's resistance and capacitance across and M5's along. Estimated on M5 alone, the
release's tree came out 10% light in capacitance on its horizontal runs, and its tile pins 11 to
17 ps earlier than global route put them (a trial on the release's tree database). None of the
top's clock nets crosses a tile, so global route has no detour to take.

The expected arrivals at SS follow from stage delays measured by building this tree on the
release's placed database in a trial session (M4 and M5 estimate).

.. list-table:: Expected clock arrivals at SS
   :header-rows: 1
   :widths: 50 20 30

   * - Point
     - Arrival (ps)
     - Made up of
   * - junction 2
     - 201
     - port driver and four trunk repeaters over 197 um
   * - junctions 1 and 3
     - 289
     - an arm buffer and the junction over 96 um
   * - tile pins
     - 356
     - column buffer over 48 um and the leaf buffer beside the pin
   * - tiles' registers, the target of the top's flops
     - 558
     - tile pins plus 202.6 (at FF 204 + 121.3 = 325)
   * - flops of junction 1's and 3's chains before the trim
     - about 540
     - junction (289), four chain stages of 29, the flop tap (20), feed and tap (40), three
       stages of leaves (about 75)
   * - flops of junction 2's chain before the trim
     - about 539
     - junction 2 (201), seven chain stages of 29 and the same flop tap, feed, tap and leaves
   * - the west strip's flops before the trim
     - about 490
     - junction, the strip tap, the 96 um run and the entry buffer, the run along the strip, the
       tap and the leaves

By these figures the chains leave every cluster about 18 ps early before its trim. In the run of
the planned clock with spare cells the latest clusters of junctions 1, 2 and 3 came out 1.1, 23.4
and 16.8 ps early against the trim's target. The first plan had five and eight stages, whose
terms add up to 569 and 568 ps, past the target, and the late clusters that followed could not
be trimmed. The trims add about 20 to 90 ps, one to three buffers a tap. The tile pins stay
within about 3 ps of each other. Within a cluster of 234 flops the leaves spread by about 3 ps,
and within the large clusters of the central channel and the west strip by about 10 ps. After the trim
every tap's flops lie within about 5 ps of the tiles' registers at both corners, so the top's
flops spread by about 20 ps, against about 110 ps for the stock tree. The port registers lie in the
west strip and the west part of the central channel, and we expect them within about 10 ps of
their mean at both corners (33.4 ps at FF in release 1.0).

The tree stage and global route do not read the same arrivals. Read stage by stage under both
estimates on one tree, each clock net has about the same capacitance (9.1 and 9.5 fF on
``clk_trunk_2_net``), but global route gives each wire up to 2 ps more delay, and the buffer
that it drives changes by -2.5 to +1.3 ps with the edge it gets. Global route joins every pin to its wire
through the vias from M1 up to M4 or M5, which the placement estimate leaves out. With the vias'
resistance set to zero the difference falls to about a third (5.6 ps at the tile pins at SS), so
the vias are most of the cause, and the rest has not been traced. The difference grows with the
stages from the clock port, 18 to a tile pin and 25 to 31 to the top's flops.

.. list-table:: Global route less the tree stage, on the tree of the planned clock with spare cells
   :header-rows: 1
   :widths: 52 24 24

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - tile pins
     - +15.7
     - +13.1
   * - the top's flops, by tap, from the least moved to the most
     - +15.4 to +22.0
     - +13.1 to +18.7
   * - the top's flops against the tiles' registers, mean
     - +4.9
     - +4.4

The detailed route and extraction then read the tiles' clock pins later still, so the trims
aim at the extracted database instead. From the tree stage to the extracted database the top's
flops moved 6.8 ps at SS and 3.1 ps at FF earlier against the tiles' registers (fabric record 21),
and the taps are therefore trimmed that much late. With targets 5.1 and 4.0 ps early, set by global
route's reading alone, the routed flops stood 8.7 and 10.1 ps ahead of the tiles' registers, and
the core inputs into the tiles, whose budgets count from the port registers' clock, lost about as
much hold (+6.1 ps at FF at sign-off). One offset for every tap leaves each within about 4 ps of
it. The west strip and the central channel, with the most stages, move the most, and the middle
vertical channel, nearest junction 2, the least.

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

Every flop is a scan flop, stitched in placement order. Each tile has four chains of 1,262 or
1,263 flops, and the top has two chains of its own, of 1,348 and 1,349 flops (release run of
ef632ad). The spare flops add four to each tile chain and 23 and 24 to the top's (see Spare
cells). Fabric chain 4t+c is chain c of tile t, and chains 32 and 33 are the top's, so the fabric
has 34 chains. At the 100 MHz shift clock the longest chain, 1,373 flops with the spares, loads in
13.7 us.

The top's spare flops (section Spare cells) head its two chains, ahead of the functional flops.
A spare south of the central channel goes on chain 32 and one north of it on chain 33. The
clusters on the central channel's centre line lie in neither half, so they are assigned by the
side of junction 2: those west of the middle vertical channel go on chain 32, and the rest, from
the one where that channel crosses the central channel eastward, on chain 33. A spare goes by its
cluster's site, not by where legalization leaves its flop. In the run of the planned clock with
spare cells chain 32 took 25 spares (15 south, 8 on the centre line and both distributor
clusters) and chain 33 took 24 (15 north and 9 on the centre line), and each chain held 1,373
flops.

The clock gate of each deque is an ``ICGx1`` behind ``wsf_clock_gate`` with its SE pin on
``scan_en``, so all entry flops are clocked during shift. ``scan_en`` is static in each mode. The
sign-off SDC of mode ``func`` holds it at 0. That of mode ``shift`` leaves it free with its port
budget, so that its setup and hold to every SE pin, the flops' and the clock gates', are timed at
the shift clock. Holding SE at 1 on a gate instead would pass no clock edge through it in the
timer, and the 2,048 deque entry flops of a tile would go untimed in shift. The flow's own SDC
also leaves ``scan_en`` free, so the shift hold paths behind the gates get repaired during the flow.


Spare cells
===========

Both levels carry spare cells from placement on, so that a late change to the logic can be made
in the metal layers alone. The spares stand in clusters, on a grid over the tile's core and along
every channel and edge strip of the fabric. A cluster holds one tie-low cell and seventeen spare
cells. Every input of a spare gate and the D pin of the spare flop are tied to the cluster's own
tie cell, and every gate output is left open. A change therefore only rewires: an input leaves the
tie net for its new signal, and an output is joined to its new load.

.. list-table:: Spare cells (LVT at both levels)
   :header-rows: 1
   :widths: 16 22 14 12 12 12 12

   * - Kind
     - Instances
     - Cell
     - In a cluster
     - Tile
     - Fabric
     - Area (um\ :sup:`2`)
   * - inverter
     - ``spare_inv_N``
     - INVx1
     - 3
     - 48
     - 147
     - 0.044
   * - NAND
     - ``spare_nand2_N``
     - NAND2x1
     - 3
     - 48
     - 147
     - 0.087
   * - NOR
     - ``spare_nor2_N``
     - NOR2x1
     - 2
     - 32
     - 98
     - 0.087
   * - AOI
     - ``spare_aoi21_N``
     - AOI21x1
     - 2
     - 32
     - 98
     - 0.117
   * - OAI
     - ``spare_oai21_N``
     - OAI21x1
     - 1
     - 16
     - 49
     - 0.117
   * - XOR
     - ``spare_xor2_N``
     - XOR2x1
     - 2
     - 32
     - 98
     - 0.175
   * - mux
     - ``spare_ao22_N``
     - AO22x1
     - 1
     - 16
     - 49
     - 0.131
   * - small buffer
     - ``spare_bufx2_N``
     - BUFx2
     - 1
     - 16
     - 49
     - 0.073
   * - large buffer
     - ``spare_bufx4_N``
     - BUFx4
     - 1
     - 16
     - 49
     - 0.102
   * - scan flop
     - ``spare_sdfh_N``
     - SDFHx1
     - 1
     - 16
     - 49
     - 0.365
   * - tie-low
     - ``spare_tielo_N``
     - TIELOx1
     - 1
     - 16
     - 49
     - 0.044
   * - cluster
     -
     -
     - 18 cells
     - 16 clusters
     - 49 clusters
     - 1.983

The tile's 16 clusters take 31.7 um\ :sup:`2`, 0.81% of the scan cell area at floorplan and
0.78% of the placed tile's cell area (tile placement of the 18-cell clusters,
``runs/wsf_tile/18-spare-changes.rst``). The fabric's 49, 47 along the channels and two at the
distributor's credit flops, take 97.2 um\ :sup:`2`, 3.41% of the top's own cell area at placement
(``runs/wsf_fabric/20-clock-with-spares.rst``).

The kit has no mux cell, so a 2:1 mux is the AO22 with the select on one AND pair and its inverse
(from one of the cluster's inverters or from a net that already carries it) on the other. The
AO22 does not invert, and the scan flop gives only QN, so a register made from spares either
keeps its value inverted or spends an inverter on its hold loop. The spares are LVT, the faster of
the two flavours that synthesis maps to, because a metal-only change cannot change a cell's Vt
later. They hold no SLVT, so they leave the SLVT share as it is.

Names
-----

N counts each kind over the level in cluster order, so cluster s holds ``spare_KIND_s`` of a kind
with one cell in a cluster, and ``spare_KIND_ks`` to ``spare_KIND_ks+k-1`` of a kind with k. Its
tie cell is ``spare_tielo_s`` and drives the net ``spare_tielo_s_net``. Tile clusters are numbered
row by row from the south-west corner of the core, four to a row. Fabric clusters are numbered
channel by channel: first the vertical channels from west to east (the west strip is the first and
the east strip the last), each from south to north, then the central channel's four segments from
west to east, each from west to east. The placement stage of each level prints the count, and the
spare check lists every cluster against this order.

Listed changes
--------------

A cluster is sized from the changes that we can foresee in the units where a late fix is most
likely: the deque and its arbiter, the push port, the steal engine's filter, the configuration
registers and the ring port in the tile, and the ring stop, the distributor, the configuration
decoder and the idle detector in the fabric. Each change is sketched in gates of the spare kinds
below, and the cells of one copy are counted from the sketch. A change to a unit that is repeated
is made in every copy, four times in a tile for the per-core units and eight times in the fabric
for a ring stop or a tile's credit counter. Every copy ends in a buffer on the net that it
lengthens (a BUFx4 may stand in for a BUFx2), and that buffer counts as one of its gate levels.

The list is kept in ``flow/common/spare_changes.txt``, one line a change with its copies, the
cells that place a copy (its anchor), its gate levels and the cells of one copy. The spare check
and the slack script read it, and the tables below are copied from it. A name with a prime is the
changed signal, which takes over the loads of the name without it.

.. list-table:: Small changes to the tile
   :header-rows: 1
   :widths: 5 16 27 30 14 4 4

   * - Id
     - Unit
     - Change
     - Gate sketch
     - Cells a copy
     - Copies
     - Levels
   * - T1
     - ``wsf_take_steal_arbiter``
     - a steal is refused at count two as well when a take is requested, so the core keeps two
     - ``steal_grant'`` = INV(NAND2(``steal_grant``, OAI21(``one``, ``count_is_two``,
       ``take_request``)))
     - OAI21, NAND2, INV, BUF
     - 4
     - 4
   * - T2
     - ``wsf_push_port``
     - a distributor push waits one cycle after a core push was refused, from a flop that holds
       the refusal
     - flop D = NOR2(INV(``core_valid``), ``core_go``), ``dist_go'`` = INV(NAND2(``dist_go``,
       QN))
     - SDFH, 2 INV, NOR2, NAND2, BUF
     - 4
     - 3
   * - T4
     - ``wsf_steal_engine``
     - the filter also refuses a tail whose flow ID has its top bit set while the bit of T5 is
       on (one term for each deque)
     - ``eligible'`` = AOI21(tail bit 62, T5's bit, INV(``eligible``))
     - AOI21, INV, BUF
     - 4
     - 3
   * - T5
     - ``wsf_tile_config``
     - the bit of T4, as bit 1 of the monitor register (address 4), whose write decode it shares
     - held inverted, so that QN is the bit: D = NAND2(INV(``reset``), AO22(``write_monitor``,
       data bit 1, INV(``write_monitor``), QN))
     - SDFH, AO22, 2 INV, NAND2, BUF
     - 1
     - 4
   * - T6
     - ``wsf_ring_port``
     - the answer queue reports room only with both entries free
     - ``answer_room'`` = NOR2(``queue_count[1]``, ``queue_count[0]``)
     - NOR2, BUF
     - 1
     - 2
   * - T7
     - ``wsf_deque``
     - the tail atomic flag is cleared when a push meets the steal of the last entry
     - ``tail_atomic_next'`` = AOI21(``one``, INV(NAND2(``push_accept``, ``steal_grant``)),
       INV(``tail_atomic_next``))
     - AOI21, NAND2, 2 INV, BUF
     - 4
     - 4

.. list-table:: Small changes to the fabric top
   :header-rows: 1
   :widths: 5 16 27 30 14 4 4

   * - Id
     - Unit
     - Change
     - Gate sketch
     - Cells a copy
     - Copies
     - Levels
   * - F1
     - ``wsf_ring_stop``
     - a stop marks a slot after 12 cycles of waiting instead of 16
     - ``tile_patient'`` = INV(NAND2(``tile_wait[3]``, ``tile_wait[2]``)), so the count stops
       at 12
     - NAND2, INV, BUF
     - 8
     - 3
   * - F2
     - ``wsf_ring_stop``
     - a stop's mark is released as well when its own flit enters another stop's marked slot
     - ``holds_mark`` in its own hold term becomes NOR2(QN, INV(NAND2(``tile_to_slot``,
       ``slot_marked``)))
     - NAND2, INV, NOR2, BUF
     - 8
     - 4
   * - F3
     - ``wsf_ingress_distributor``
     - the flow hash folds two more flow ID bits
     - ``flow_hash[5:4]'`` = XOR2(``flow_hash[5:4]``, ``flow_id[15:14]``), each buffered to the
       table's select
     - 2 XOR2, 2 BUF
     - 1
     - 2
   * - F4
     - ``wsf_ingress_distributor``
     - a tile's credit count keeps one receive FIFO entry in reserve
     - ``credit_available'`` = INV(NOR2(``credit[2]``, ``credit[1]``))
     - NOR2, INV, BUF
     - 8
     - 3
   * - F5
     - ``wsf_config_decoder``
     - a new fabric-top register bit at address 0x40 of target 15, with its own write decode
     - write = NOR2(NAND2(the table write's target-15 beat, ``address[6]``), ``address[7]``),
       held inverted: D = NAND2(INV(``reset``), AO22(write, data bit 0, INV(write), QN))
     - SDFH, AO22, 2 NAND2, NOR2, 2 INV, BUF
     - 1
     - 6
   * - F6
     - ``wsf_idle_detector``
     - the quiet window grows from 16 to 32 cycles, one more counter bit
     - carry = NAND2(``quiet_cycles[4]``, INV(its next value)), D = NOR2(NAND2(``quiet``,
       NAND2(QN, carry)), ``reset``); QN becomes the count's enable and the new bit drives
       ``fabric_idle``
     - SDFH, 3 NAND2, NOR2, INV, BUF
     - 1
     - 6
   * - F7
     - ``wsf_ring_stop`` (stop 0)
     - the configuration priority passes after every configuration flit
     - ``config_first`` D' = NOR2(INV(D), ``config_taken``)
     - INV, NOR2, BUF
     - 1
     - 3

Two entries of the earlier list are gone. T3, the thieves' probe condition counting the kept slot,
changes no decision, because a probe already waits for an empty kept slot, so it was dropped. T8
and F8, the buffering of a lengthened net, are no longer changes of their own but the last gate of
every copy.

A cluster holds, of each kind, the most that one copy of any change needs: three NAND2 (F6), two
INV (T2, T5, T7, F5), two XOR2 and two buffers (F3) and one of every other kind. It holds a third
INV, a second NOR2 and a second AOI21 as well, so that one cluster can make two copies of the
changes that crowd into few clusters. The steal engine of T4 stands in the north middle of the tile
with two or three clusters in reach, and its four copies need four AOI21 there. The earlier
13-cell cluster had one AOI21, one INV and one NOR2 and failed T2, T4, T5 and T7 of this list on
the routed tile of ``runs/wsf_tile/16-spares.rst``.

Each level holds far more of each kind than its whole list needs. The buffers count BUFx2 and
BUFx4 together.

.. list-table:: Cells that each whole list needs, against those placed
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Kind
     - Tile list
     - Tile placed
     - Fabric list
     - Fabric placed
   * - INV
     - 26
     - 48
     - 28
     - 147
   * - NAND2
     - 13
     - 48
     - 21
     - 147
   * - NOR2
     - 5
     - 32
     - 19
     - 98
   * - AOI21
     - 8
     - 32
     - 0
     - 98
   * - OAI21
     - 4
     - 16
     - 0
     - 49
   * - XOR2
     - 0
     - 32
     - 2
     - 98
   * - AO22
     - 1
     - 16
     - 1
     - 49
   * - BUFx2 and BUFx4
     - 18
     - 32
     - 29
     - 98
   * - SDFH
     - 5
     - 16
     - 2
     - 49

The totals say little, because a change can only use the clusters within reach of its copies.
What counts is the mapping below, which the spare check makes for every change.

Reach and delay
---------------

A spare gate that lies d um from the net that it joins adds about 2d um of wire, out and back. At
SS an LVT NAND2x1 driving an INVx1 takes 22 ps unloaded, 42 ps with 20 um of wire and 61 ps with
40 um (the platform's wire RC, 0.17 fF/um), so each micron of detour costs about 1 ps. We budget a
change as 20 ps for each of its gate levels plus 1 ps for each micron of its detour, and d is
measured to the farthest cell of the cluster that the copy uses, since a copy may use any of its
cells.

Every point of the tile's core and of the fabric's channels and edge strips must lie within 24 um
of the farthest cell of some cluster, counted along x and y. The tile's clusters stand in the
centres of the squares of a grid over the core, at most 20.4 um on a side (``TILE_SPARE_PITCH``).
The 81.54 um core takes four squares of 20.39 um each way, so 16 clusters, and the farthest point
of a square is 20.4 um from its centre. A fabric channel is 12 um wide, so its centre line is at
most 6 um from any point of it, and clusters along that line at most 28.8 um apart
(``FABRIC_SPARE_PITCH``) keep every point within 6 + 14.4 = 20.4 um of a site. Legalization
spreads a cluster among the placed cells (the tile's 18 cells fill about 3 x 2.4 um), so its
farthest cell lies up to 2.9 um from its centre on the tile (2.3 um on average) and up to 3.6 um on
the fabric with the 13-cell clusters, and the check lets the centre drift up to 2 um from its
site. These seldom add up at the worst point, and we set the reach at 24 um
(``TILE_SPARE_REACH``, ``FABRIC_SPARE_REACH``), 3.6 um beyond the sites' 20.4 um. On the placed
tile the worst point is 22.5 um from its nearest cluster's farthest cell and no cluster centre lies
more than 0.7 um from its site. On the fabric placed with the 18-cell clusters (fabric record 20)
the figures are 23.1 um and 1.3 um. A lone gate at full reach therefore costs about 68 ps, and the buffer of a copy
adds 20 ps more.

The five vertical channels of the fabric (the two edge strips and the three channels between tile
columns) run the core's height of 188.46 um and take seven clusters each, 26.9 um apart. The
central channel is taken in four segments over the tile columns, 83.7 um long, with three clusters
each, 27.9 um apart. That makes 47 clusters along the channels. Two more stand 3 um either side
of the centre of the distributor's 24 credit flops, sited from the placed flops after global
placement, because change F4 needs eight NOR2 within reach of them (see below). Each arm of ring stops 1 to 3 and 5 to 7 holds one
cluster, and the cluster where its channel crosses the central channel stands at the arm's end.
Stop 0's fence in the west strip holds one and has one more at each end, and the strip's other
four serve the distributor, the decoder and the idle detector. The north and south margins
between the tile rows and the die edges hold only the core port buffers, whose nets run straight
from a port to a tile pin, and get no clusters. A point in a margin halfway along a tile lies up to
61 um from a cluster.

Mapping the changes
-------------------

A copy of a change stands at the centre of its anchor cells: the registers that the change
touches, or the whole block where the changed logic has no named register (the arbiter, the steal
engine, the tile's configuration registers, the decoder and the idle detector). A cluster is
within reach of the copy when the cluster's farthest cell is within 24 um of that point. Every
copy is made from one cluster, because its gates join each other as well as the design, and a
cluster may serve several copies of a change while its cells last. A spare is counted once across
a change's copies. Each change is mapped on its own, as each would be its own ECO. The check also
maps the whole list at once in the file's order, as a figure only.

The slack that a change may spend is the worst setup slack at SS in mode ``func`` over the pins
of its anchor cells (the D pins of the registers where the changed logic feeds them, the QN pins
where it reads them, every signal pin of a block), on release 1.0.1's routed databases
(``flow/common/change_slack.tcl``). The slack was read without spares, which cost the tile's
worst path 8.6 ps at sign-off (``runs/wsf_tile/16-spares.rst``).

.. list-table:: Listed changes on the spare databases
   :header-rows: 1
   :widths: 7 25 14 14 14 13 13

   * - Id
     - Clusters used (in reach)
     - Farthest cell (um)
     - Change (ps)
     - Slack (ps)
     - Margin (ps)
     - Made
   * - T1
     - 8 9 10 11 (4 5 7 8 9 10 11)
     - 12.6
     - 105
     - 27.0
     - -78
     - cells only
   * - T2
     - 6 8 9 11 (2 4 6 7 8 9 11)
     - 16.6
     - 93
     - 182.2
     - +89
     - yes
   * - T4
     - 9 13 (9 12 13)
     - 21.5
     - 103
     - 27.0
     - -76
     - cells only
   * - T5
     - 14 (14)
     - 15.7
     - 111
     - 227.8
     - +117
     - yes
   * - T6
     - 14 (14 15)
     - 13.4
     - 67
     - 87.0
     - +20
     - yes
   * - T7
     - 8 9 10 11 (4 5 6 8 9 10 11 13)
     - 13.7
     - 107
     - 283.7
     - +177
     - yes
   * - F1
     - 4 8 12 15 18 22 26 31 (16 clusters)
     - 18.2
     - 96
     - 106.3
     - +10
     - yes
   * - F2
     - 3 9 11 16 18 22 25 31 (15 clusters)
     - 18.3
     - 117
     - 208.9
     - +92
     - yes
   * - F3
     - 37 (37)
     - 7.2
     - 54
     - 438.4
     - +384
     - yes
   * - F4
     - 10 38 47 48 (10 38 47 48)
     - 21.5
     - 103
     - 284.7
     - +182
     - yes
   * - F5
     - 3 (3 4)
     - 15.0
     - 150
     - 39.1
     - -111
     - cells only
   * - F6
     - 39 (39 40)
     - 11.7
     - 143
     - 162.9
     - +20
     - yes
   * - F7
     - 4 (3 4)
     - 17.8
     - 96
     - 451.7
     - +356
     - yes

The tile's figures come from its placement with the 18-cell clusters
(``runs/wsf_tile/18-spare-changes.rst``), the fabric's from its placement with the 18-cell
clusters and the two distributor clusters (``runs/wsf_fabric/20-clock-with-spares.rst``).

Three changes cannot be made as they stand:

- T1 and T4 find their cells, but their logic lies on the tile's worst path, from a deque's flags
  through the steal engine's choice and the arbiters to the ring port, with 27 ps of slack. Their
  gates alone take 60 to 80 ps, so neither can be made in metal without first winning that slack
  back on the path. They stay on the list, because they are the fixes most likely to be asked for.
- F5's decoder has 39 ps at its worst pin, which is far less than its six gate levels take. The
  figure is the decoder's worst path, which the new bit's own path may not share, so F5 is to be
  timed on its own path before it is relied on.

F4 needs eight copies at the distributor's 24 credit flops, which stand together in the central
channel west of junction 2. The two channel clusters within reach make four, and the two clusters
added at the credit flops make the other four, with no NOR2 to spare. On the 13-cell fabric of
fabric record 19, F4, F5 and F6 could not be made, since its clusters held one NOR2, one INV and
two NAND2. F6 at full reach would be 5 ps short, and its cluster lies 11.7 um away. On the tile, the whole list made at once runs short at T7, the
last change mapped, because T1, T2 and T4 have taken the deque columns' AOI21 and inverters
before it (5 of 6 made). On the fabric the whole list makes all seven.

Placement, clock and scan
-------------------------

The clusters are added by each level's placement stage after global placement, so that they take
no part in it, and the legalization that follows settles them on the rows near their sites. A
cluster whose site lies inside a placement fence (a ring stop's or a status register group's in
the fabric) joins the fence's group, because legalization keeps every other cell out of a fence
and moved such clusters up to 21 um at first. The clusters are then held (FIRM), so no later
stage moves them. The spare gates, the tie cells and the tie nets
are dont_touch, so no repair sizes, buffers or removes them. The spare flops are not, because the
tree builder stops on a dont_touch sink.

Each spare flop is a clock sink like any other: in the tile it hangs on the clock port's net with
the other free flops and gets its tree from the clock tree stage, and in the fabric it hangs on the
output of the nearest channel tap of the top's planned clock, measured along the channels, and
stays out of the tree stage's clusters and trims (section Clocking). It is therefore clocked 40 to
100 ps ahead of the top's flops at SS, and an ECO that takes one must time its paths with that
clock. Its SE pin is on ``scan_en``, its D pin on the tie cell, and it joins a scan chain.

We put the spare flops on the chains for two reasons. A spare flop that a change takes into use
is then already scan-tested, and the change needs no new scan wiring, since its QN keeps driving
the next SI. And an unused spare is tested by the shift itself, so a fault in it is found before
an ECO relies on it. In the tile the chains are stitched by location after the spares are added,
so each spare flop takes its place in the chain of its stripe like a functional flop, among dense
neighbours, and the chains grow by four flops each (1,266 or 1,267). In the fabric the top's
flops stand in a few places and the spares far from them, so a spare stitched among them by
location followed a ring register over 41 um and slowed that register's path into a tile by
64 ps. The fabric's spare flops therefore head the top's two chains instead, those south of the central
channel, and those on its centre line west of the middle vertical channel, on chain 32 and the
rest on chain 33, each running east through every other spare and
back west through the rest to the chain's first functional flop. Chains 32 and 33 hold 1,373 flops
each (fabric record 20). The scan check traces every chain through its spares and fails on any scan flop
that is on no chain, and the scan shift simulation shifts through them like any other flop.

Note that odb refuses to disconnect a pin of a dont_touch instance (ODB-0370) or a pin on a
dont_touch net (ODB-0372), so an ECO that takes a spare clears dont_touch on the spare and on its
tie net first.

With its clusters the tile's utilization at floorplan is 60.2%: 31.7 um\ :sup:`2` of spares
beside 3,973 um\ :sup:`2` of scan cells and monitor in the 6,649 um\ :sup:`2` core (the
floorplan stage's ``TILE-22``), or 60.7% with the taps, as the floorplan check counts it. The
outline was sized at 58% and is fixed by the die area goal, so the band that applies is the
floorplan check's, under the global placer's density of 70%. The two points round 58% inside which
the ring change's 59.8% was accepted (``runs/wsf_tile/12-ring-change.rst``) no longer hold, since
the spares take the figure 0.4 points further.

The spare check (``make check-spares``) holds both levels to this section: every cluster complete
and named in order, its centre within 2 um of its site, every cell held and on the supplies, its
inputs on its own tie, its gate outputs open, its flop clocked from ``clk``, on ``scan_en`` and
stitched, every point of the covered area within 24 um of a cluster's farthest cell, and every
listed change of the level mapped onto the clusters within reach of its copies. It fails where a
change cannot be made and prints each change's clusters, farthest cell and estimated delay.
``make check-spares SPARE_CHANGES=tests/cases/spare_changes_planted.txt`` runs it on a planted
list whose copies need two spare flops each, which no cluster holds, and must fail at both levels.
The tile's floorplan check holds the placed tile to the same, the mapping apart, in the landing
checks, and counts the spares' planned area into the utilization at floorplan.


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
that a core that has stopped popping keeps the last free entry for its own push, and that neither
the core nor the distributor is held off while the other pushes. Their sizes, their results and
what they leave out are given in the protocol model record.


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

In every run the testbench also holds ``fabric_idle`` to the scoreboard in each cycle, both ways
(interface specification, section Idle and monitor). Outside reset it must be low when the
scoreboard held a descriptor five to eleven cycles before. It must be high once the scoreboard has
held none for 19 cycles and ``rst_n`` has been high for 22: the pop's edge ends the last holding,
``tile_idle`` rises at the next edge, the quiet flag at the one after, and ``fabric_idle`` after
the 17th quiet edge, and after a reset it rises after f21. With one cycle fewer in either bound the
check fails on the RTL. Probes, refusals and configuration flits are not descriptors, so no ring
traffic of theirs may hold the flag low.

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
     - register map, reset values and flow table updates, and a write to every tile and a
       broadcast in an empty fabric, during which ``fabric_idle`` must stay high
   * - ``test=backpressure``
     - core pop ready held off, push merge with the kept last entry and alternation, then, after
       a reset, a core that pushes and pops every cycle with one deque entry free while the
       classifier sends a burst for its tile and the others, and a core with its pops held off
       that must keep its last free entry against a waiting distributor descriptor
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
     - eject and slot waits at a hot stop, marks at three stops at once, a tile that reaches the
       ring only through its stop's mark, configuration under load and under contention at stop 0, a broadcast followed at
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
   * - the same, and a distributor descriptor until its core pops it, while that core pushes and
       pops every cycle with one deque entry free (``test=backpressure``)
     - 32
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
   * - a single probe of the ring run's three-marks case, from the take of its core's last
       descriptor to the stolen descriptor on ``core_pop_data``
     - 140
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
* a stop marks only a flit that carries no mark, a slot marked by stop h reaches h empty or with
  a flit for tile h, no stop's ring register holds
  a unicast for that stop's own tile, and stop 0's holds a broadcast only in the cycle after the
  decoder's broadcast entered,
* when tile 7 and the decoder can both enter stop 0's neighbour register or an empty unmarked
  slot, the side holding the priority enters, and the priority passes as the interface
  specification says.

The monitor also prints how many stops held a mark at once and how often two probes or two
answers reached one tile in the same cycle, which are the cases the ring model reaches with marks
at three stops and with both ring inputs in use. It fails the ring run if no cycle of the
three-marks case has three stops holding a mark.

The three-marks case fills the links from stop 4 round to stop 0. Tiles 1 to 3 probe tile 0 and
tile 0 probes tile 3, all of them empty, so these links carry a probe or a refusal for tile 0 in
every cycle. One core each of tiles 4, 5 and 6 then sends a single probe (to tiles 7, 7 and 5,
which hold work), and each enters at its stop only through that stop's mark. The three probes are
sent in five rounds, tile 6's 0 to 4 cycles after the other two, so that in some rounds the first
flits to pass stop 7 after tile 6's probe has waited 16 cycles are those that stops 5 and 6 have
just marked. Stop 7 must let them pass (interface specification, section One ring slot, rule 5).
Each probe's steal takes 14 cycles uncontended and at most 31 more at its stop, and tile 7, which
answers two of them, can serve one answer a cycle late and hold it 47 cycles at stop 0 behind the
other, besides its own 47, so each stolen descriptor must arrive within 140 cycles. The case runs
just before the mark case below, and a stop that had lost its mark to another stop would hold a
mark that never comes back and could not mark again, which that case shows at stop 6.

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

Every run passes at commit 72921b8 (the RTL of release 1.2), where ``steal_latency`` is 14 and
``steal_rate`` and ``steal_rate_cold`` are both 1.000. The other figures are in the run record.


Metal-only ECOs
===============

A change asked for after tapeout of the base layers is made in the metal of a level's routed
database, on its spare cells. The frozen sources stay as they are, so ``make`` still rebuilds the
released database. The change is a patch, ``eco/NAME.patch``, of the RTL and of the testbench
case that tests it, and ``signoff/NAME.toml`` judges the result with the level's limits and
settings. NAME begins with the level's name. ``make eco-rehearsal ECO=NAME`` runs it all, and
``make eco-stage ECO=NAME`` runs the stage alone. The two rehearsals are ``make
eco-rehearsal-tile`` (``STEAL_ENABLE`` in the tile) and ``make eco-rehearsal-fabric``
(``IDLE_HOLD`` in the fabric top); ``ECO_BASE`` names another routed database than the level's
final stage, ``ECO_TILE`` the tile build that a fabric base holds, and ``ECO_THREADS`` the
threads. Their sign-off goes to ``build/signoff/eco_tile`` and ``build/signoff/eco_fabric``.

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
       the nearest free spare, counting the wiring around it, and writes the connection changes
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
and never a net behind a rectification point. The setup slack that a patch leaves is estimated on
the base's own timing as 35 ps less for each gate added, and a patch that leaves under 15 ps is
taken only if no other is left. Among the rest a gate costs one and every 100 ps of slack kept
saves one, so that a shared gate on a tight path loses to a gate of its own on a slack one. In the
tile's rehearsal one AND2 shared by the four request pins missed setup by 10.3 ps at SS, while
request 3 could take its own gate on another input of its AND3 with over 200 ps to spare. Yosys
and ABC map the patch onto a Liberty file of the spare kinds alone. Before anything is routed, the
base with the changes is simulated again and must agree with the changed netlist at every
endpoint.

A new register takes the nearest spare flop that is clocked from the register's own clock source,
since a spare flop on a deque's gated clock passes the mapper's simulation, which is cut at flops,
and fails in the gate-level runs. The spare keeps its name. The sign-off's equivalence check pairs
it with the register by its next state, while a renamed cell would count as one removed and one
added in the frozen comparison.

Nearest counts the wiring that the base already has around a spare. For each spare,
``flow/eco/wiring.py`` reads from the base's DEF the share of the routing tracks that signal and
clock wires take on each of M2 to M5 within 15 um, and the mapper adds to the spare's distance
400 um for the whole of the tracks on the busiest layer above a share of 0.35 (60% full costs as
much as 100 um further away). On the fabric's first rehearsal, which took the nearest spares
without that charge, every router marker lay in the central channel's west segment where the
busiest layer was 47% to 76% full, while the vertical channels' spares stand at 35% or less.

The router is given the changed nets alone. In its own incremental mode it takes every net of
each region again and needs pin access for all of them with every wire in place, which it did not
find (the run record of the rehearsal), so the route runs in a scratch session read from the
patched DEF in which every other net is special wiring. The router leaves that wiring alone but
keeps no spacing, corner or end-of-line rule against it. Each round's routes are therefore written
back into the patched database and checked with the router's checker on 15 um squares around the
routed nets. A marker that the base does not have, between two nets or on one net that the stage
has routed, sends the net that a round has already routed back to the router in the next round, which starts from the last one, with a small
routing blockage around the marker on its layer (the marker's box widened by 50 nm) so that the
net cannot take the same place again. The blockages exist only in the scratch session, and they
stay for every later round. On M2, where the router reaches the cells' M1 pins, a blockage shorted
the net that needed the place, so both nets of an M2 marker are routed again instead, and a
blockage that the router reports a short against is dropped for the same treatment. The router
repeats a round exactly, so a marker of its own that no blockage caused and whose nets it routed
already, such as a short against supply wiring, gets a blockage on its place too (not on M2). The
stage stops after ten rounds (``ECO_ROUTE_ROUNDS``) if markers remain.

The tile's abstract leaves a margin of 0.1 um inside its outline free of obstruction on M3 to
M6, where its pins are. On the fabric's rehearsal the router put changed nets' M4 and M6 wires
into that margin beside ``u_tile7``'s obstruction and left spacing markers against it, round after
round, each blockage only moving the wire along the tile's edge. The scratch session therefore
blocks the margin of a block macro on each layer where the obstruction covers most of the macro
and stops short of every edge, less each pin on that layer and 30 nm on either side of it, so
that the pins' tracks stay open: 7,016 strips around the fabric's eight tiles. The tile's monitor
macro gets none, since its obstruction opens 0.3 um towards its pins on purpose.

A changed net that only gains pins, such as a base net that now also feeds a spare's input, keeps
its wires. The router is given its new pins and one base pin (the anchor), while the net's own
wires are held under another name, less the routing statements that reach into the anchor's cell,
so that the router can reach the anchor pin; a marker between the two names is no marker. When
the routes are written back, the branch is added to the net's own wires, less any of its
statements that the net's wires already have: the router reaches the anchor pin the way the base
did, and a via repeated on the same point is a cut short. On the fabric's rehearsal 17 of the 43
changed nets are such nets, nine of them anchored among the distributor's cells, and routing them
whole took up wires in the densest part of the central channel.

The statements that a hold leaves out in an anchor's cell are seen by no other net either: on
the tile's rehearsal two pairs of branch nets shorted each other there on M2, and on the fabric's
``u_distributor/_1760_`` and ``_1761_``, anchored on pins A and B of one cell, did the same. Each
branch net therefore may take one of its three base pins nearest the middle of its new pins, the
nearest whose cell does not meet another branch net's anchor cell, and a new marker on the net
alone, or one that names it within 1 um of its anchor cell, sends it to its next anchor in the
next round (once a round however many markers name it), and after the third to a whole route.
On the tile's rehearsal of tile record 19 the branches' vias at the anchor pins had repeated the
kept wires' vias there (nine cut shorts) and one branch had reached its anchor pin by another way
(one M3 corner spacing), all inside anchor cells; the round check then counted only markers
between two nets and left them to sign-off, which failed them (tile record 20 has the run that
signs off). Held nets at M2 markers or at
dropped blockages are the only nets other than the changed ones that the stage routes again, and
the wire check lists them. A round whose inputs are those of an earlier run is read back. No cell is placed, moved or
removed, and the stage stops if any cell differs from the base.

The base-layer check compares the two streams on the layers below M1 by
name in the platform's layer properties: well, fin, gate and its dummy and cut layers, active,
both implants, SDT, LIG, LISD, V0, the Vt and SRAM marker layers and the cell boundary. It also
compares every cell placement and every cell's own layout, so the cells' M1 and pins are covered
as well. The stream's via cells hold only cuts and metal and count with the wiring, whose changes
are counted but allowed.

The ECO's own sign-off configuration includes the level's limits and settings and names the
patched copy's design description, its synthesis and the routed ECO. Its ``[frozen]`` table keeps
the base layers, the placement, the pins, their order and the outline of the copied base, and its
goals allow no cell to be added, removed, moved or resized. For the fabric the tile macro is the
tile that the base holds, with the views copied beside the base.
