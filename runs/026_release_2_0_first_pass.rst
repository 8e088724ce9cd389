Run 026: release 2.0's first pass from RTL
==========================================

Run 026 is the first build of the release 2.0 RTL, at commit ``c9ba5a3``, from synthesis in an empty build with
``make place``, ``make cts`` and ``make route`` on eight threads (``THREADS=8 CPU_SET=0-7``). It has the new
register style (census in ``register_census_2_0.rst``), the part gates and the outline that 9,030 um2 of routed
cells with taps give (151.902 x 211.68 um). Placement still timed the ideal clocks against release 1.0's tree
(``flow/clock/tree_latency.tsv`` from run 018), with each new gate on the row of the gate whose registers it took
over::

   tree_latency: gate g_port\[0\].u_ingress.g_part\[0\].u_gate_part.u_icg takes the row of the registers of g_port\[0\].u_ingress.u_gate.u_icg
   tree_latency: registers u_req_fifo.g_entry\[0\].u_entry_gate.u_icg takes the row of u_req_fifo.u_entry_gate.u_icg
   tree_latency: planned latency set on 10864 clock pins from /work/main/flow/clock/tree_latency.tsv
   ties: 896 write-mask tie cells removed, one kept for every eight mask pins

Placement
---------

Placement ended at 48% utilization of the core (15,141 um2 with the macros), with a worst slack of -101.8 ps and
-14.8 ns in total at SS against the ideal clocks (``make -f flow/flow.mk report-place``)::

   rank group                                                  slack  depth  paths  worst start / end
   1    u_path_assign -> u_path_assign                        -101.8     16   3090  u_path_assign.decode_q[10]$_DFFE_PP_/QN / u_path_assign.candidate_q[40]$_DFFE_PP_/D

Release 1.1 placed at -26 ps. The worst path is the first add stage, from the request's port field through the
buffered select of the 8 to 1 map multiplexer and the OR of the two maps into ``candidate_q``. The release 1.1
netlist placed at the same new outline also read -188 ps on the same group, so the outline and the placement of
path assignment between the narrower walls, not the RTL, set it. The repair after the tree took it to +37.7 ps
against its 60 ps margin, and global route ended at +65.0 ps and hold +10.9 ps with no overflow.

The tree
--------

Hold repair after the tree added 3,779 delay cells (385.7 um2) against 1,548 for release 1.1, and the tree-stage
block took 9,370.3 um2 of standard cells with taps. Counted by the registers or macros that each hold chain
reaches:

.. list-table::
   :header-rows: 1

   * - Hold chains ending at
     - Release 1.1 (run 025, tree stage)
     - Run 026
   * - Egress and ingress register-file inputs
     - 342
     - 1,122
   * - Active enable maps (D)
     - 0
     - 915
   * - ``candidate_q`` (D)
     - 0
     - 487
   * - Ingress input registers ``data_q`` (D)
     - 50
     - 456

Three causes were found. The tree builder balanced each port gate's two levels of gates (the part gates below it)
with up to three delay buffers under the port gate, and the macro clock, taken two buffers above its register's
leaf, landed below them, so the register files were no longer clocked ahead of the registers that write them.
The enable maps and ``candidate_q`` lost the reset gate between them and the busy maps, whose port groups ended
between 412 and 460 ps while the enable group sat at 440 ps, and a direct register-to-register path then needs
its capture clock ahead of its launch clock. The ingress input registers lost their reset gate as well, so their
input paths from the pins need delay.

Trials on this placement
------------------------

Each trial rebuilt the tree from run 026's ``3_place.odb`` with one set of settings, and was judged by the hold
cells and the standard-cell area of the tree stage with taps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Hold cells
     - Area (um2)
   * - run 026
     - as built
     - 3,779
     - 9,370.3
   * - A
     - no dummy loads
     - 3,772
     - 9,253.0
   * - B
     - A, six alignment passes
     - 4,421
     - 9,327.9
   * - C
     - B, macro clock up to its port gate, enable group 30 ps early
     - 3,017
     - 9,179.9
   * - E
     - C with three passes and the enable group 55 ps early
     - 2,174
     - 9,102.6

Six alignment passes made hold worse, because the nested groups moved back and forth between passes (66 groups
moved in the sixth pass of C). The fix that followed is in commit ``238c027``: the part and port-map gates now
sit beside their port and map gates on the free clock, with the port gate's enable in their own, and the
flow leaves out the dummy loads, clocks each macro from its port gate and aligns the enable maps ahead of the busy
maps.

Route
-----

Detailed route started at global route's block on eight threads. Its first pass left 25,729 violations, and the
route was stopped 93 minutes in, at 40% of the first repair iteration with 19,355 violations, because run 027 had
superseded the tree that it routed. On eight threads the whole route stage would have taken about three hours
more (run 025's took 2 h 21 min on fourteen). So run 026 has no routed block, no sign-off and no power figure,
and the tree-latency table was not generated again from it.

The outline figure stays at 9,030 um2. Run 026's tree stage had 9,370.3 um2 with taps, which would give a die
over the 32,200 um2 cap, so the figure is set again only from a routed block that meets the area target, or from
the best one if three attempts miss it.
