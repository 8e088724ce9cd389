Run 030: the phase-change mend from RTL, with area recovery after global route
================================================================================

Run 030 takes the mended RTL of commit ``9576269`` from an empty build to sign-off in a clean clone, with
``make signoff THREADS=12 CPU_SET=0-11 SIGNOFF_ARGS=--record``. Synthesis to the tree ran at commit ``b4a7bfa``,
global route and detailed route at ``4510637``, and the sign-off read commit ``7ea14d7``. Between those commits only
the hooks of later stages, the bench and the documents changed, so up to detailed route the block is the one that
``make signoff`` builds at ``7ea14d7``. The routed-block ECO is the exception, as described below.

Tree stage
----------

Run 029's tree held the scan_out flop of chain 6 (``u_path_assign.candidate_q[124]``) 48.9 ps after the mean at
SS. The chain reorder had put it at the mean, but the port-register window then found one early port register
(``candidate_q[41]``) hung by the group alignment on the net of ``clkbuf_1_0_0_u_path_assign.request_clk``, a
level-1 buffer of the request gate's tree, and put its delay buffer ahead of that buffer. Every leaf below it came
about 42 ps later. Commit ``b4a7bfa`` moves only the early port registers of such a mixed net onto the delay
buffer. The same commit runs the clock-driver upsizing again after the split, because run 029's split copy
(``clkbuf_split_0``, a BUFx24 108 um from the BUFx8 that fed it) left 100.4 ps at its input.

.. code-block:: text

   cts: core_clk net of clkbuf_2_0_0_egress_port_clk has 1 port registers up to 37.9 ps early, given a delay buffer
   cts: core_clk net of clkbuf_1_0_0_u_path_assign.request_clk has 1 port registers up to 41.9 ps early, given a delay buffer
   clock_tree: port skew core_clk slow      1085 port registers, worst   16.0 ps from the mean (u_path_assign.candidate_q[124]$_DFFE_PP_/CLK) ok
   clock_tree: clock-pin slew slow fast, 14095 pins, worst 86.6 ps at clkbuf_split_0/A (OVER)

The second upsizing took the split copy's input from 100.4 to 86.6 ps at SS (84.6 ps at TT), still over the
tree report's 60 ps, which counts every pin of the clock nets. That driver is a BUFx24 already, and the copy
stays 108 um from it.

Area recovery
-------------

Global route first gave +65.9 ps of setup and 8,837.2 um2 of standard cells without taps, over the 8,800 um2 goal.
Run 028 had 8,748.9 um2 at the same point. The mend adds 246 synthesized cells, mostly the replay map's read at
slot t, and its tree stage has 1,939 hold cells against run 028's 1,361. A census of the block found
700 um2 above the smallest size of each cell's family (NAND2 7,357 cells and 215 um2, BUF 3,105 cells and 243 um2,
OAI21 2,491 cells and 109 um2), mostly on paths with hundreds of ps to spare. OpenROAD's power recovery
(``repair_timing -recover_power 100``) on the same database swapped 4,839 cells to other flavors, took almost no
area off and lowered setup to +47.4 ps, so it was stopped.

Commit ``4510637`` adds ``hooks/downsize.tcl`` after global route. The first trial read slews before the
parasitics of the swapped cells' nets were estimated again, and left 17 pins over 320 ps after routing. With the
estimate in each round:

.. code-block:: text

   downsize: 7925 cells with 200 ps to spare downsized, 743 undone for slew, setup 67.1 ps
   downsize: 7925 cells kept smaller, standard cells 8837.2 to 8585.9 um2, setup 67.1 ps, hold 9.1 ps

The first detailed route on the undownsized block was stopped after 30 min, and global route ran again.

Detailed route and the routed-block ECO
---------------------------------------

Detailed route took 1 h 21 min with no violation and 535,051 um of wire, and peaked at 27.8 GB on twelve threads
(run 029: 45.7 GB on fourteen). The ECO's plan then read the extracted block against the routed tree's mean:

.. code-block:: text

   eco: slow    setup    10.6 ps hold     4.3 ps before the swaps
   eco: fast    setup   245.1 ps hold     2.5 ps before the swaps
   eco: 13 swaps planned, worst hold 2.5 ps
   Error: detail_route.tcl, 73 invalid command name "NULL"

Commit ``2707699`` had taken the slow clock driver's instance from the timer, but the plan still named it by the
timer's unescaped name, which the routing process could not find. Commit ``7ea14d7`` writes the database's name.
The ECO was resumed from the routed database, written before the plan, in a new openroad process. It applied the
13 swaps, split the 16 data nets still over 300 ps and routed again, and the router stopped in its third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1007.
   [ERROR DRT-1231] Pin g_port\[4\].u_egress.g_part\[6\].valid_array_q\[8\]$_SDFF_PP0_/SI does not have access point

This is run 023's failure of a detailed route on a database read from disk. The route stage was not run again,
because it takes about two hours with its ECO. The block that went to sign-off is the routed database with the
13 swaps applied and the 16 nets left unsplit. A script outside the flow, run with ``make -f flow/flow.mk
orfs-run`` on the three corners, wrote ``5_2_route.odb`` from the routed database in this way, and ``make signoff``
then went on from fill:

.. code-block:: tcl

   load_design 5_2_route_detailed.odb 5_1_grt.sdc
   proc swap_cell { name master } {
     [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
   }
   source $::env(RESULTS_DIR)/5_2_route_swaps.tcl
   orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

A ``make signoff`` at ``7ea14d7`` runs the whole ECO in the route stage's own process.

Sign-off
--------

The sign-off ended SIGNOFF FAIL with 24 checks passed. Hold and port skew, the two misses of run 028, pass:

.. code-block:: text

   fail pending/hold/*: nothing fails under the pending row aucilla_tst:slack:hold/*: remove the row
   port_skew/func/SS/core_clk pass 0.018569 ns (at most 0.04545), g_port[2].u_egress.egr_data[28]$_SDFFE_PP0P_/CLK
   fail slew/func/SS: 38 pins over; worst _078749_/A 0.3434 ns (at most 0.32), _078750_/A1 0.3432 ns (at most 0.32)
   fail slew/func/TT: 72.121 ps (at most 60), u_path_assign.g_port_map[3].output_busy_q[68]$_SDFF_PP0_/CLK; 1 of 10647 pins over
   fail synchroniser/u_req_fifo.write_gray_q: u_req_fifo.write_pointer_q[3]: matches no crossing that an earlier entry has not taken

Four checks failed:

- ``slack`` failed only on the pending row of hold, which nothing fails under any more. ``clocks`` failed on the
  pending row of port skew in the same way, and both rows are removed.
- ``clocks`` also failed on one clock pin at 72.1 ps at TT in both modes, on the leaf ``clkbuf_4_11_0`` of the
  port 3 output-map gate. Its routed wire took it to 79.4 ps at SS, and the ECO's swap of that BUFx12 to SLVT was
  not enough. The tree stage upsizes a leaf only on its placement estimate. This stands in ``signoff/pending``.
- ``electrical`` failed on 38 pins over 320 ps at SS, on the data nets that the ECO would have split. They stand
  in ``signoff/pending`` too.
- ``crossings`` failed because this synthesis kept the Gray name of the write pointer's top bit and the binary
  name of the read pointer's, where run 028 kept both binary names. The crossing list now names both top bits by
  pattern ahead of the Gray pointers, and ``signoff run --only crossings`` passes on this netlist with it.

The goals all pass, with 8,585.9 um2 of standard cells, 12.887 mW of standard-cell power and a die of
32,155 um2. The bench, coverage, mutants (28 of 30, 17 of 20), gate-level runs, equivalence, DRC, LVS, IR drop and
the planted faults pass.

Of the project's own checks, the scan shift simulation, the four-state simulation, the SLVT share (4.93%) and the
outline pass. The stage margins fail at placement (2.04% of the endpoints lose more than 180 ps, the worst at
``u_req_fifo.entry_q[199]/SI``, a scan input that the tree stage links again, and 429 of the 486 at the ingress
input registers ``data_q``, whose hold cells for the input budget come after placement), and pass at the tree
(0.37% over 73 ps) and at global route (0.03% over 65 ps). RC correlation fails on M2 (-6.6% in capacitance on 74 nets) and M7
(+11.0% on 94 nets) as in run 028. Idle power fails at 2.652 mW, 20.58% of the
12.887 mW full load (run 028: 20.1%), with 175 of 179 gates stopped. Power at each corner: 11.046 mW of standard
cells at SS, 12.887 mW at TT and 16.822 mW at FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028 (``8527104``)
     - Run 030
   * - Worst setup after placement, after the tree, at global route
     - -79.2 ps (run 027's placement), not recorded, +65.5 ps
     - -46.4 ps, +73.2 ps, +65.9 ps before and +67.1 ps after the area recovery
   * - Standard cells at global route, without taps
     - 8,748.9 um2
     - 8,837.2 um2 before and 8,585.9 um2 after the area recovery
   * - Port skew at SS, tree stage and sign-off
     - not recorded, 52.0 ps
     - 16.0 ps, 18.6 ps
   * - Detailed route
     - 2 h 39 min on fourteen threads, 0 violations
     - 1 h 21 min on twelve threads, 0 violations, 535,051 um, 27.8 GB peak
   * - Setup and hold at sign-off
     - +20.6 ps at SS, -11.5 ps at FF
     - +10.6 ps at SS, +2.5 ps at FF, +12.7 ps at TT
   * - Clock-pin slew at TT
     - 47.2 ps
     - 72.1 ps at one pin
   * - Data slew over 320 ps
     - none
     - 38 pins at SS, 343.4 ps worst
   * - Standard cells, power, die
     - 8,755.4 um2, 13.021 mW, 32,155 um2
     - 8,585.9 um2, 12.887 mW, 32,155 um2
   * - Synthesized cells
     - 63,091
     - 63,315

Open
----

- The route stage with its whole ECO in one process, which ``make signoff`` at ``7ea14d7`` runs. It splits the
  slow data nets, and the sign-off of that block is still to be made.
- The clock leaf at 72.1 ps needs a fix at the tree stage or an ECO that may resize a clock buffer. Its pin
  (``output_busy_q[68]/CLK``) read 41.6 ps at SS on the tree stage's placement estimate and 77.0 ps on the routed
  block, and 13 register clock pins read over 50 ps at SS after routing against none at the tree stage. An
  upsizing of the clock drivers on global-route parasitics, before the detailed route, would see such a leaf.
- The port-register window of the tree stage finds port registers with ``scan_en`` free, because the flow's copy
  of the SDC leaves scan shift timed. Every scan flop is then a port register, so 128 leaves of the active enable
  maps, which the alignment puts 55 ps early on purpose, were given delay buffers. Sign-off holds ``scan_en`` at 0
  and counts 1,083 port registers. A trial of the tree stage on run 030's placement, with ``scan_en`` held at 0
  for that search, delayed 2 leaves instead of 144 and left 1,384 clock cells against 1,524 and 8,797.3 um2 of
  standard cells against 8,808.9 um2, with 1,951 hold cells against 1,939 and setup at +73.4 ps. But the clock's
  mean moved 4.9 ps earlier, and the scan_out flop of chain 6 then sat 33.1 ps after it at SS (16.0 ps in run
  030), against the report's 30 ps and sign-off's 45.5 ps. The flow is not changed, because that trial was not
  routed.
- The placement margin, RC correlation on M2 and M7 and the idle power stay open in ``signoff/pending``.
