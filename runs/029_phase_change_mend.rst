Run 029: the phase-change mend, routed, stopped in the routed-block ECO
=======================================================================

Run 029 takes the RTL of commit ``9576269`` from synthesis through detailed route. That commit mends the two
faults at a phase change of ``ing_sof``: the replay that left internal slots uncopied, and slot 0 of a frame begun
by a phase change, which was never written. The flow is that of commit ``4146acb``. It starts and ends each scan
chain at the flops nearest the clock's mean arrival, and the routed-block ECO reads the mode SDC again on the
routed block. Synthesis to placement ran with ``make place THREADS=12 CPU_SET=0-11``, and the rest ran with
``make signoff THREADS=14 CPU_SET=0-13 SIGNOFF_ARGS=--record``. The build started empty.

What happened
-------------

Synthesis, floorplan and placement took 16 min. The tree took 9 min and global route 10 min, with no overflow.
Detailed route ended with no violation after 1 h 24 min, against 2 h 39 min in run 028. The routed-block ECO
then read the routed block with the mode SDC read again, and stopped in its swap plan:

.. code-block:: text

   eco: port budgets of fab_clk count from u_req_fifo.entry_q[433]$_DFF_P_/CLK
   eco: port budgets of core_clk count from u_path_assign.g_port_map[4].output_busy_q[96]$_SDFF_PP0_/CLK
   eco: slow    setup     9.1 ps hold     5.8 ps before the swaps
   eco: typical setup   196.0 ps hold     6.2 ps before the swaps
   eco: fast    setup   251.5 ps hold     2.7 ps before the swaps
   Error: plan_swaps.tcl, 10 invalid command name "NULL"

The swap of slow clock drivers looked each driver up by the timer's name, in which brackets are escaped. Run 029
is the first in which a tree buffer with brackets in its name (``clkbuf_4_11_0_u_path_assign.g_port_map[3]
.u_output_gate.gated_clk``) drove a clock pin over the ECO's 55 ps. Commit ``2707699`` takes the instance from
the timer instead. The plan was then run alone on run 029's routed block:

.. code-block:: text

   eco: clock driver clkbuf_4_11_0_u_path_assign.g_port_map[3].u_output_gate.gated_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, worst pin slew 89.0 ps
   eco: slow    setup    24.3 ps hold    17.2 ps after the swaps
   eco: fast    setup   251.5 ps hold     2.7 ps after the swaps
   eco: 22 swaps planned, worst hold 2.7 ps

It left 13 data nets above the 300 ps slew limit, which the ECO splits and routes again. The route stage, the
GDS and the sign-off were not run again, so run 029 has no sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028 (``8527104``)
     - Run 029
   * - Worst setup after placement
     - -79.2 ps (run 027's placement)
     - -46.4 ps, TNS -527 ps
   * - Worst setup at global route, worst hold after the tree
     - +65.5 ps, +10.0 ps
     - +67.8 ps, +10.0 ps, no overflow
   * - Design area at global route, macros and taps included
     - not recorded in this form
     - 15,724 um2 (50%)
   * - Detailed route
     - 2 h 39 min, 0 violations
     - 1 h 24 min, 0 violations, 534,491 um of wire, 45.7 GB peak
   * - Hold at FF before the ECO's swaps, against the routed tree's mean
     - +0.2 ps against the tree stage's reference pin
     - +2.7 ps
   * - Port skew at SS at the tree stage
     - not recorded
     - 48.9 ps at ``u_path_assign.candidate_q[124]``, over 45.5 ps (34.4 ps at TT, 25.6 ps at FF)
   * - Clock-pin slew at the tree stage
     - 63.2 ps at SS
     - 100.4 ps at SS and 92.3 ps at TT, at ``clkbuf_split_0/A``

The tree stage delayed 146 port-register leaves. Whether ``candidate_q[124]`` is a chain end, and why the split
leaf ``clkbuf_split_0`` is slower than the leaf it was split from, were not traced.

Open
----

- The ECO, the GDS, the views and the sign-off of the mended RTL are still to be run, from a clean checkout.
- Detailed route peaked at 45.7 GB on fourteen threads, against 30.5 GB in run 028 and 48 GB on the machine.
- The tree stage's port skew and clock-pin slew must be read again on the routed block, where sign-off judges
  them.
