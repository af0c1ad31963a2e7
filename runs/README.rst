Runs
====

``runs.csv`` is the table of the flow runs: the stage each reached, setup WNS and TNS at SS,
the worst hold slack, global-route overflow, DRC count, die area and the commit of the sources
it ran on. Each run that decided something has a short record beside it, with the tool's own
lines, the diagnosis, the fix that followed and the figures before and after, and a layout
picture where the layout was the subject.

.. list-table::
   :header-rows: 1

   * - folder
     - records
   * - ``wsf_tile/``
     - first synthesis and the deque depth, placed trial, monitor grid, placement repair, clock
       tree, global-route congestion, routed tile, first whole sign-off run, closure, repeatability,
       spare cells and the mapping of the listed changes onto them, the metal-only ECO rehearsal and
       its second run on release 1.1's tile
   * - ``wsf_fabric/``
     - placement on the real tile abstract, clock tree, routing, closure, planned ring links, the
       top tree's branch buffers and global route's hold cells, the planned clock of the top's
       flops, spare cells, the planned clock with spare cells, the first release 1.1 candidate,
       the metal-only ECO rehearsal on that candidate and on release 1.1's fabric
   * - ``bench/``
     - steal saturation and the virus figures, the ring change that closed the steal rate, the
       slot mark taken over at stop 7
   * - ``model/``
     - the protocol models and what they found

``release-1.0.rst`` is the record of release 1.0's run: the clean-checkout ``make signoff``, the
hand-off and the release runs of both levels. ``release-1.0.1.rst`` is that of release 1.0.1, the
same layout with hand-off views that are safe for hold. ``release-1.1.rst`` is that of release
1.1, with spare cells, the planned fabric clock and the metal-only ECO stage.

``signoff.csv`` holds the figures of the sign-off runs that were recorded with ``--record``.
