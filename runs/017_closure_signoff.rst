Run 017: complete sign-off of the gated RTL, SIGNOFF PASS
========================================================

Run 017 is a complete ``make signoff SIGNOFF_ARGS=--record THREADS=12 CPU_SET=0-11`` from a clean clone of main
placed beside the lock folder, with ``build`` linked to an empty cache folder. The clone started at commit
``221229f``. The routed-block ECO of commit ``384a431`` was pulled in while detailed routing ran and before its
hook was read, and commit ``c991dfb``, which drops the VSS drop from ``signoff/pending``, before the second
sign-off below. Neither touches an input of an earlier stage, so the results are those of commit ``c991dfb``.
RTL to GDS took 2 h 43 min (detailed route and the ECO 1 h 50 min, 28.6 GB at the peak).

The first sign-off was stopped after its ``ir`` check failed only on its pending row (``nothing fails under the
pending row aucilla_tst:ir:drop/VSS: remove the row``). With the row removed, ``make signoff-run`` ran again on
the same block (37 min on twelve cores), and the own checks ran beside it and after it.

::

   SIGNOFF PASS aucilla_tst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Routed-block ECO
----------------

Detailed routing ended with no violation. The swap plan, made on the block's own extraction at all three corners,
needed no hold buffer and no reroute.

::

   eco: slow    setup    -6.9 ps hold    -1.2 ps before the swaps
   eco: typical setup   186.8 ps hold     4.6 ps before the swaps
   eco: fast    setup   247.6 ps hold     2.5 ps before the swaps
   eco: clock driver clkbuf_2_1__f_u_conn_mem.read_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, worst pin slew 58.8 ps
   eco: hold round 1 swapped 9 cells, setup -6.9 ps, hold 5.8 ps
   eco: setup round 1 swapped 65 cells, setup 14.5 ps, hold 5.8 ps
   eco: slow    setup    14.5 ps hold    12.8 ps after the swaps
   eco: fast    setup   247.6 ps hold     5.8 ps after the swaps
   eco: hold_met after the routed-block ECO

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 (frozen RTL)
     - Run 017 (gated RTL)
   * - Setup slack, SS / TT / FF
     - +3.9 / +155 / +219 ps
     - +14.5 / +176.2 / +239.1 ps
   * - Hold slack, SS / TT / FF
     - +20.8 / +13.7 / +1.4 ps
     - +21.5 / +18.2 / +5.8 ps
   * - Port-register skew at SS, core_clk
     - 37.8 ps
     - 32.0 ps (limit 45.5)
   * - Clock-pin slew at TT
     - 45.6 ps
     - 50.9 ps (limit 60)
   * - Static drop, VSS / VDD
     - 2.005% / 1.857%
     - 1.514% / 1.337%
   * - Power at TT, of which standard cells
     - 167.3 mW, 21.6 mW
     - 164.5 mW, 18.9 mW
   * - Cells synthesized, placed
     - 65,144, 72,977
     - 64,956, 68,013
   * - Standard-cell area, utilization after routing
     - 9,702 um2, 51.1%
     - 9,475 um2, 50.4%
   * - Hold cells after routing
     - 8,757 buffers after the tree
     - 3,885 (3,732 ``HB4xp67`` from the tree, 153 ``BUFx2`` from global route)
   * - Mutants, all / control
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - Planted faults
     - none
     - 6 of 6 caught

Own checks: scan shift, four-state reset, SLVT share (4.53%) and outline (154 x 216 um, 47.9% placed) pass. The
stage margins and the RC correlation fail, as below. Idle power passes: 1.930 mW of idle standard-cell power against 18.872 mW at full load, 10.23% (limit 15%), at TT with the sign-off power check's parasitics.

Hold cells by class
-------------------

``make -f flow/flow.mk report-hold-buffers`` counts the hold cells by the class of the endpoints that each chain
feeds, through buffers and inverters.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 014, after the tree
     - Run 017, after the tree
     - Run 017, final
   * - Register-file write data
     - 3,612
     - 490
     - 514
   * - Register-file address and control
     - 34
     - 0
     - 0
   * - Scan inputs
     - 2,230
     - 2,204
     - 2,265
   * - Register data
     - 394
     - 0
     - 0
   * - Other logic
     - 1,633
     - 910
     - 975
   * - Feeding more than one class
     - 439
     - 128
     - 131
   * - Total
     - 8,342
     - 3,732
     - 3,885

The delay cells and the macros clocked two buffers up removed most of the write-data and register-data cells.
The scan inputs keep about 2,200, because chains are stitched by location before the tree and a link can join
registers whose clock arrivals differ by more than a register's clock-to-output time. Ordering the chains by leaf
buffer after the tree is not done yet. Global route's own repair still inserts ``BUFx2``, since the delay cells are
freed only in the tree stage and in the routed-block ECO.

Worst setup paths after the swaps
---------------------------------

The worst endpoint is ``u_path_assign.candidate_q[43]`` (+14.5 ps at SS), at the end of the first-fit search from
``decode_q``. Of the 260 endpoints within 50 ps at SS, 233 are in path assignment: ``candidate_q`` (62),
``enable_input_q`` (35), ``output_busy_q`` (33), ``reject_request_q`` (32), ``input_busy_q`` (32),
``reject_count_q`` (14), ``output_slot_q`` (10) and ``enable_output_q`` (8). The rest are egress
``valid_array_q`` (20), ``replay_map_q`` (4) and others. The worst ``fab_clk`` paths keep 430 ps, and the worst
output, ``ahb_hrdata[7]``, 215 ps.

Stage margins
-------------

The tree stage passes (0.44% of endpoints over 60 ps). Placement fails, with 1.78% of endpoints losing more than
160 ps. Of those 420, 348 are ingress register-file ``wdata_in`` pins, which placement times with ideal clocks. Their
write paths then gain the tree's delay cells for the macros' 50 ps hold, and the macros are clocked ahead of
the registers that write them. The write data keeps positive slack at sign-off. Global route fails, with 3.63%
over 40 ps, and 819 of the 858 are path assignment's register D pins. The example
``u_path_assign.enable_output_q[135]`` reads +220.5 ps at the tree, +230.0 ps at global route and +160.1 ps at
sign-off. Those endpoints keep over 100 ps of slack. On that example the worst path is the synchronous reset fan-out
from ``u_reset_sync.sync_q``. Timed at SS on the global-route database with its estimated parasitics and on the
final database with the flow's SPEF, its data arrival grew from 973.6 to 1,012.7 ps, and the capture clock through
the enable gate's branch of ten buffers came 30.3 ps earlier, against 19.0 ps for the launch clock. Global route
underestimates both the long reset net and the deep gated branch. The loss table is in
``runs/stage_margins.rst``.

Measured on run 015's tree (``ctsB``) at SS with placement parasitics, the macro clock pins arrive between
-48.9 and +13.2 ps from the mean register arrival, and the mean arrival of each clock-gate group lies between
-13.7 and +24.0 ps. Offsets of that size cannot account for placement losses of up to 200 ps, so a modelled
insertion delay before the tree would not bring the placement margin under 10% of the period alone. It has not
been tried.

RC correlation
--------------

Every layer from M2 to M6 is within 2.5% in C and 1.2% in R. M7 reads 15.1% low in C on 11 nets and 547 um of
wire (run 011 read -2.3% on 23 nets and 695 um). The table is in ``runs/rc_correlation.rst``.
