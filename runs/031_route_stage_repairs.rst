Run 031: slew repair and clock-sink mend after global route, and the whole ECO in the route stage
=================================================================================================

Run 031 takes the mended RTL of commit ``9576269`` from an empty build to sign-off in a clean clone, with
``make signoff THREADS=12 CPU_SET=0-11 SIGNOFF_ARGS=--record``. Synthesis to the tree ran at commit ``c7cc6e1``,
global route and everything after it at ``23b62c8``, and the second sign-off at ``745abe0``. Between ``c7cc6e1`` and
``23b62c8`` only the global-route hook, its settings and the interface document changed, so the block is the one
that ``make signoff`` builds at ``745abe0``.

Global route
------------

Run 030 failed sign-off on 38 data pins over 320 ps and on one clock pin at 72.1 ps against 60 ps at TT. Both were
visible on global-route parasitics of run 030's database before detailed route:

- Its 16 slowest data nets read 210 to 251 ps there and over 300 ps routed. Most are single-strength flops of the
  path-assignment maps that drive four loads. The repair before routing aims 20% below the limit.
- The clock leaf ``clkbuf_4_11_0`` of the port 3 output map read under 49 ps at SS after the tree, 75.0 ps on
  global-route parasitics and 77.0 ps routed. One of its twelve flops (``output_busy_q[68]``) sits 45 um from the
  others, and its wire runs on M2 and M3 with a detour. The tree stage estimates clock wires on M5, and upsizing the
  leaf to BUFx24 left the pin at 75.0 ps, because the wire sets the slew.

Commit ``0b2822f`` adds a ``repair_design`` 35% below the limit after global route (``ROUTE_SLEW_MARGIN``). On run
030's global-route database it repaired 167 nets for 28.8 um2 and left the 16 nets at 176 ps or less, where 30%
left four of them at 210 to 224 ps. Commit ``189b9f1`` adds ``hooks/clock_resize.tcl``: a clock buffer whose own
output is slow is upsized, and register or macro clock pins still over ``CLOCK_ROUTE_SLEW`` (60 ps at SS) are hung
on a copy of their driver, placed at their centre and fed from the driver's input net. A fresh load of run 030's
database after it read 12.4 ps at that flop.

The first route stage stopped at the repair with ``[ERROR EST-0104] inconsistent parasitics state``, first inside
``global_route -start_incremental`` and then (in a replay of the hook on run 030's database) outside it too. The
area recovery's swaps leave nets marked for new parasitics, and ``repair_design`` refuses to start on them. Commit
``23b62c8`` runs the repair ahead of the area recovery. The replay then ran to its end, and the route stage read:

.. code-block:: text

   [INFO RSZ-0034] Found 176 slew violations.
   [INFO RSZ-0038] Inserted 332 buffers in 173 nets.
   downsize: 9008 cells kept smaller, standard cells 8884.0 to 8597.3 um2, setup 67.8 ps, hold 9.0 ps
   grt: clock buffer clkbuf_4_11_0_u_path_assign.g_port_map\[3\].u_output_gate.gated_clk, output 36.6 ps, 1 sinks up to 75.0 ps moved to a copy

Detailed route and ECO
----------------------

The route stage took 1 h 17 min with its ECO, peaked at 28.3 GB on twelve threads, and ended with no violation
and 535,641 um of wire. No data net was left over the ECO's 300 ps, so nothing was split or routed again:

.. code-block:: text

   eco: slow    setup    16.1 ps hold     5.1 ps before the swaps
   eco: clock driver clkbuf_leaf_32_g_port[0].u_ingress.port_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, worst pin slew 56.2 ps
   eco: 62652 data nets checked for slew, 0 drivers swapped
   eco: fast    setup   251.8 ps hold     2.9 ps after the swaps
   eco: 11 planned swaps applied
   eco: hold_met after the routed-block ECO

Sign-off
--------

The first sign-off, at ``23b62c8``, ended SIGNOFF FAIL with 26 checks passed. Its only failures were the pending
rows of data and clock-pin slew, under which nothing failed any more:

.. code-block:: text

   slew/func/SS pass 0 pins over; worst _081993_/C 0.2878 ns (at most 0.32)
   slew/func/TT pass 48.89 ps (at most 60), u_path_assign.g_port_map[2].output_busy_q[102]$_SDFF_PP0_/CLK; 0 of 10647 pins over
   port_skew/func/SS/core_clk pass 0.019337 ns (at most 0.04545)
   fail pending/slew/*: nothing fails under the pending row aucilla_tst:electrical:slew/*: remove the row
   SIGNOFF FAIL aucilla_tst (not signed off): 26 passed; failed: clocks, electrical; open: rebuilt

Commit ``745abe0`` removes both rows, and ``make signoff-run SIGNOFF_ARGS=--record`` at that commit judged the same
build again. It ended SIGNOFF OPEN with 28 checks passed and
only ``rebuilt`` open, because ``handoff/`` holds release 1.1's views:

.. code-block:: text

   SIGNOFF OPEN aucilla_tst (not signed off): 28 passed; open: rebuilt; not applicable: lock, frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031
   * - Setup at SS
     - +10.6 ps
     - +16.1 ps
   * - Hold at FF
     - +2.5 ps
     - +2.9 ps
   * - Port skew at SS (core_clk)
     - 18.6 ps
     - 19.3 ps
   * - Clock-pin slew at TT
     - 72.1 ps, 1 pin over
     - 48.9 ps
   * - Data slew at SS
     - 343.4 ps, 38 pins over
     - 287.8 ps
   * - Standard cells
     - 8,585.9 um2
     - 8,597.5 um2
   * - Standard-cell power at TT
     - 12.887 mW
     - 12.888 mW
   * - Die
     - 32,155 um2
     - 32,155 um2
   * - IR drop
     - 1.541% on VSS
     - 1.541% on VSS
   * - Mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Own checks
----------

The scan shift simulation, the four-state simulation, the SLVT share (4.95%), the outline (49.4%) and the corner
power (11.052, 12.888 and 16.819 mW of standard cells at SS, TT and FF) pass. Three fail and stand in
``signoff/pending``:

- Stage margins: the placement margin of 180 ps is lost at 2.04% of the endpoints (485), 440 of them at the D
  inputs of port registers. The tree (0.63% over 73 ps) and global route (0.23% over 65 ps) pass.
- RC correlation: M2 -7.7%, M5 +5.8% and M7 +12.5% in capacitance against 5%.
- Idle power: 2.642 mW, 20.50% of the 12.888 mW full load, against 15%.

Idle power
----------

The idle session on run 030's block was repeated with its power split by cell (a script outside the project).
Of 2.652 mW, about 0.81 mW is in clock buffers above a clock gate, which run whatever the gates do. The largest
share is 0.41 mW in 37 of the tree builder's balancing buffers (``delaybuf_*``), each of which feeds several gates.
Another 0.58 mW is in buffers of ungated leaves, mostly of the 536 ingress and 528 egress port registers, which
toggle in idle on the free port clocks, and 0.13 mW in the gates themselves. Moving a balancing buffer below its
gates takes a copy for each gate, so the first trial, which moved only chains that feed one gate, found 2 of the
37. No change was made to the flow, and nothing here was routed.

Not run
-------

The release run, which repeats this build from a clean checkout and compares the views, was not made.
