Repeatability of the tile flow
==============================

The tile flow was run from four clean clones (f1c69e7, e605f86, a9d7d8d and edc1112), each at the
flow's eight threads. Between these commits, the only tile changes are to the views' rule in
``flow/tile.mk`` and to the view scripts. Every stage key from synthesis to the final stage differs
only by the hash of ``tile.mk`` and of the databases above it. The synthesized netlists are
identical except for the clone's folder in the source attributes. Down to the power grid, the four
databases differ in exactly 10 bytes, which spell out that folder name in the module source strings.
The clones sit at paths of equal length.

Where the clones part
---------------------

We read every stage's database into a new session and wrote it out as DEF. The first stage that
parts is placement. From there up to global route, each stage's DEF differs in exactly one line, the
orientation of one cell. The only difference in the stage logs is the count that
``optimize_mirroring`` reports:

.. code-block:: text

   [INFO DPL-0020] Mirrored 11489 instances                       (f1c69e7, place)
   [INFO DPL-0020] Mirrored 11488 instances                       (e605f86, place)

   - lane\[3\].u_deque/_2519_ OAI22x1_ASAP7_75t_R + PLACED ( 76464 35640 ) FN ;
   - lane\[3\].u_deque/_2519_ OAI22x1_ASAP7_75t_R + PLACED ( 76464 35640 ) N ;

Placement, the tree and global route each run ``optimize_mirroring``, and each of them mirrored this
cell in some clones and not in others. The orientation left by global route is the one that stays.

.. list-table:: Cells mirrored, and the orientation of ``lane[3].u_deque/_2519_``
   :header-rows: 1

   * - stage
     - f1c69e7
     - e605f86
     - a9d7d8d
     - edc1112
   * - place
     - 11,489, FN
     - 11,488, N
     - 11,488, N
     - 11,488, N
   * - cts
     - 12,736, FN
     - 12,736, FN
     - 12,735, N
     - 12,736, FN
   * - groute
     - 12,977, N
     - 12,977, N
     - 12,978, FN
     - 12,978, FN

The edc1112 clone's tree stage read the same database as e605f86's and wrote the same one, yet its
global route mirrored the cell the other way. After global route, the detailed router converged in 7
iterations on one orientation (``10724, 1760, 1257, 106, 26, 1, 0``, 13.5 min) and in 8 on the other
(``10727, 1760, 1280, 110, 27, 5, 5, 0``, 15.4 min). Route, ECO and the final stage then gave
identical databases (apart from the folder name) within each pair of clones that agreed at global
route. The final stage of both reported the same slack (setup 25.1 ps at SS, hold 10.4 ps at FF).

The fabric's own scripts (``fabric.mk``, ``cts.tcl``, ``place.tcl`` and ``route.tcl``) changed
between e605f86 and a9d7d8d, so the fabric's router counts between the two pairs (13,788 against
14,223 violations at its first iteration) don't measure repeatability. They come from a change of
input as well as from the tile.

One stage run again on one input
--------------------------------

We ran the placement script of e605f86 on that clone's power-grid database in a scratch folder, the
way ``tile.mk`` runs it, one run at a time. Every database came out as one of two variants, which
differ only in the three bytes of that cell's orientation. One variant is byte-identical to the
e605f86 clone's placement, and the other matches the f1c69e7 clone's except for the folder name.

.. list-table::
   :header-rows: 1

   * - placement run
     - runs
     - 11,488 mirrored (N)
     - 11,489 mirrored (FN)
   * - 8 threads, one folder
     - 10
     - 7
     - 3
   * - 8 threads, address-space layout randomization off
     - 6
     - 4
     - 2
   * - 1 thread, scripts under a 33-character path
     - 8
     - 0
     - 8
   * - 1 thread, scripts under a 29- or 70-character path
     - 4
     - 4
     - 0
   * - ``optimize_mirroring`` alone, new session on the legalized database, 1 or 8 threads
     - 18
     - 0
     - 18

The tree stage behaves the same way. Given the e605f86 placement four times at eight threads, it
mirrored 12,736 cells once, which gave a database identical to the clone's, and 12,735 cells three
times.

With ``optimize_mirroring`` taken out of a scratch copy of the script, five placement runs at eight
threads gave byte-identical databases, from two different script paths. Setup WNS at placement came
out 25.7 ps against 26.6 ps with the step, and the step takes 1.6% off the HPWL (143,281.8 um to
140,936.4 um).

Cause
-----

The fault lies in the placer's mirroring step. In the public source of ``optimize_mirroring``,
candidates are gathered from a hash table keyed by the nets' memory addresses. The nets are then
sorted by HPWL, with nothing to break ties. Cells are mirrored greedily, and each flip changes the
net boxes that the next candidates see, so the outcome depends on where the nets happen to lie in
memory. At eight threads, that layout follows the timing of the threads' allocations and changes
from run to run. At one thread it is fixed for a given folder, but the length of the scripts' path
moves it. The installed build is stripped, so this reading is from the source and agrees with the
runs, but it was not traced in the binary.

No project script takes part. The stages read one library file per ``glob`` pattern, walk the
database in its own order and Tcl dicts in insertion order, and the Python scripts run only for the
views, where their sets are compared or sorted. The scripts read no time stamp, and the only
environment values they read are the flow's settings, which are the same in every clone. The tile
flow therefore repeats except for this one step, which is a weakness of the tool.

Fix
---

The step is left out of placement, the tree and global route. It gains 1.6% of HPWL at placement
and cost 0.9 ps of setup there when left out, against a tile that parts between runs and a
detailed route whose outcome is known only at its end. Placement without it gave the same database
five times, from two checkout paths.

The whole tile flow of commit 93aa07a then ran from two clean clones at paths of different
lengths (``base1/main`` and a path 25 characters longer), each ``make tile-all`` at the flow's
eight threads while other runs shared the machine. The two tiles are the same:

- the Liberty views at SS, TT and FF, the abstract and the netlist are identical byte for byte;
- the SPEF differs only in its date line, and the GDS only in its time stamps (KLayout's layout
  comparison finds the two layouts identical);
- every stage's database is 250 bytes longer in the second clone, which is the longer path written
  into the stored RTL source names, and the detailed router's violation counts are the same in
  every iteration.

That tile signs off (SIGNOFF PASS, +21.1 ps setup at SS, +12.7 ps hold at FF, die 7,005.7
um\ :sup:`2`).

Not checked
-----------

No two clones ran the same view scripts on the same tile, so the views' own repeatability was not
checked. Global route, route, ECO and the final stage were not rerun in the scratch folder, and what
is said of them rests on the clones. A full tile run without ``optimize_mirroring``, or with the
step moved to a session of its own, was not made. The single-session mirroring was stable in 18
runs, but it was not tried from a checkout with a different path length. The effect of dropping the
step on routing and timing after placement is not known.
