Run 018: placement timed against the last tree, SIGNOFF FAIL on two slew items
=============================================================================

Run 018 is a complete ``make signoff SIGNOFF_ARGS=--record THREADS=12 CPU_SET=0-11`` from a clean clone of main
at commit ``25b6367``, placed beside the lock folder, with ``build`` linked to an empty cache folder. It tried
two fixes for the stage margins that run 017 missed:

- Placement times the last routed tree. Every clock pin gets its group's latency from run 017's routed block
  (``flow/clock/tree_latency.tsv``), and each register file's write clock also the mean delay of the hold cells
  ahead of its write inputs. On run 017's own slacks this model left 0.26% of the endpoints over the 160 ps
  placement margin, against 1.78%.
- The global-route margin is 65 ps, from run 017's 99th-percentile loss (53.7 ps) with about 10 ps added,
  set before this run.

RTL to GDS took 2 h 42 min (detailed route and the ECO 1 h 56 min). The first sign-off stopped in its
``rebuilt`` check, because the committed Liberty views were run 017's and 4,913 entries of the slow view had
moved with the new placement (``ahb_hready`` setup 93.4 against 100.5 ps). The LEF was unchanged. Commit
``6c8f1c7`` took run 018's own views into ``handoff/`` and nothing else, and ``make signoff-run`` and the own
checks then ran on the same block (36 min for the sign-off):

::

   SIGNOFF FAIL aucilla_tst (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, record

Stage margins
-------------

Both fixes worked. Every stage now passes its margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Run 017 share over, 99th percentile
     - Run 018 share over, 99th percentile
   * - placement
     - 160
     - 1.78%, 180.4 ps
     - 0.36%, 147.3 ps
   * - clock tree
     - 60
     - 0.44%, 53.7 ps
     - 0.44%, 54.3 ps
   * - global route
     - 40 in run 017, 65 in run 018
     - 3.63%, 53.7 ps
     - 0.00%, 29.8 ps

Between placement and the tree, register-file write data lost more than 100 ps at 250 endpoints, against 567 in
run 017. The largest class left is the scan inputs of path assignment (1,176 over 100 ps), which the tree's
hold cells slow down. Under the 10% of the period that the placement margin aims at (91 ps), 15.1% of the
endpoints lose more, so 160 ps stays.

Clock-pin slew
--------------

``clocks`` failed at the typical corner: 15 flops of the connection memory saw up to 70.5 ps of clock slew
against 60 ps (``u_conn_mem.replay_slot[14]``). Their leaf buffer, ``clkbuf_2_1__f_u_conn_mem.read_clk``, stood
at (49, 97) um while its flops lay between (70, 65) and (75, 73), so it drove 11.2 fF of wire. The ECO had
already swapped it to SLVT (77.8 ps at SS before). Runs 017 and 018 each had five leaf buffers more than 10 um
from the centre of their flops. The fix moves every such buffer to that centre after the tree (commit
``e526081``). On run 017's placement none was then farther than 9.3 um, and the tree stage's slack was
unchanged.

Data slew
---------

``electrical`` failed on seven pins of one net at SS (326.5 ps against 320) and two at FF (320.9 ps). The net is
driven by ``place10879``, a BUFx5 in LVT, over 25.6 fF of wire to 32 loads. Repair before routing had left it
20% below the limit. The routed-block ECO now also sends the driver of every data net with a pin above 300 ps
at SS to SLVT, where its hold slack stays above 10 ps (commit ``1c76471``). On this routed block it swapped three
drivers in 10 s, cleared every violation and left setup and hold as they were.

RC correlation
--------------

M2 read -5.3% (40 nets, 647 um) and M7 -7.5% (10 nets, 565 um) in capacitance, where run 017 read -2.5% and
-15.1%. Each is a mean over a few nets whose own errors spread from -31% to +20%. The values set before routing
came from run 007, before the M5 straps were widened. Commit ``5d7f917`` sets every signal layer from runs 017
and 018 pooled. Each run alone then lies within 4.4% of the pooled values, and a least-squares fit over all
nets of either run (with a term for each via) gives M7 0.165 and 0.168 fF/um, against the pooled 0.161.

Hold cells
----------

Hold cells by the class of their endpoints (``make -f flow/flow.mk report-hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 017, tree
     - Run 018, tree
     - Run 018, final
   * - scan input
     - 2,204
     - 2,253
     - 2,308
   * - register-file write data
     - 490
     - 766
     - 826
   * - other logic
     - 910
     - 687
     - 702
   * - mixed and other
     - 128
     - 126
     - 128
   * - total
     - 3,732
     - 3,832
     - 3,964

Nearly every scan-input hold cell sits on a shift between two leaf buffers (2,278 of 2,308 in run 017's tree).
Commit ``5dcabca`` links each chain again after the tree, leaf by leaf in falling order of clock arrival. On
run 017's placement the tree stage then inserted 1,974 hold cells (474 on scan inputs), for 2% more wire.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - Setup slack, SS / TT / FF
     - +14.5 / +176.2 / +239.1 ps
     - +8.5 / +163.3 / +229.4 ps
   * - Hold slack, SS / TT / FF
     - +21.5 / +18.2 / +5.8 ps
     - +15.6 / +17.3 / +6.5 ps
   * - Port-register skew at SS, core_clk
     - 32.0 ps
     - 35.3 ps (limit 45.5)
   * - Clock-pin slew at TT
     - 50.9 ps
     - 70.5 ps (limit 60, FAIL)
   * - Data slew at SS
     - 302 ps
     - 326.5 ps (limit 320, FAIL)
   * - Static drop, VSS / VDD
     - 1.514% / 1.337%
     - 1.676% / 1.340%
   * - Power, workload at TT
     - 164.5 mW
     - 164.5 mW (standard cells 18.8 mW)
   * - Cells placed, cell area
     - 68,013, 9,475 um2
     - 68,103, 9,478 um2
   * - Wire length
     - 476,144 um
     - 479,552 um
   * - SLVT share
     - 4.53%
     - 4.47%
   * - Routed-block ECO
     - 74 swaps
     - 11 swaps

Other checks
------------

Every other sign-off check passed (bench, coverage, mutants 27 of 30 and 16 of 20, faults 6 of 6, gatesim 24 of
24, equiv, rtl, crossings, slack, drc, lvs, routing, ir). The own checks: scan shift, four-state, SLVT share and
outline pass, the stage margins pass, the RC correlation fails on M2 and M7, and idle power passes at 10.39%
of full load (1.955 mW against 18.814 mW of standard cells, run 017 10.23%).
``runs/signoff.csv`` is not renewed from this run, because its sign-off failed.
