Run 010: SLVT swap planned in a process of its own, on run 007's routed block
=============================================================================

Run 009 lost its clean routing because the post-route extraction ran in the openroad process that wrote the routed
database. Run 010 checks the fix on run 007's routed block (``5_2_route.odb`` of commit ``de4c3f2``'s flow), in
a variant of its own: the new ``hooks/post_detail_route.tcl`` wrote a copy, the child process extracted it and
planned the swap, and the routing process applied the list. Fill, the final report and the GDS then ran as in
the flow (``do-5_3_fillcell do-5_route do-finish do-gds``) on three cores.

::

   eco: setup -10.5 ps, hold 0.3 ps before the swap
   eco: round 1 swapped 28 cells, setup 2.5 ps
   eco: setup 2.5 ps, hold 0.3 ps after the swap

The DEF written after the swap keeps its 119,954 patches, and the sign-off's layout checks pass on the result.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 009 (extraction in the routing process)
     - Run 010 (extraction in a child process)
   * - routing
     - 28,827 rule errors
     - pass
   * - drc (71 of 352 windows)
     - 19,096 errors beyond a stock block's
     - pass
   * - lvs
     - 23 wires missing from the GDS
     - pass
   * - slack, setup and hold
     - +1.4 and +3.7 ps
     - +2.5 and +1.9 ps

Only routing, drc, lvs and slack were run (``signoff run --only``, with a copy of the configuration that points
at the variant's database), so this is no sign-off of the block. The RTL and netlist are those of run 007.
