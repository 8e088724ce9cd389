Stage setup margins
===================

Written by ``make stage-margins`` (scripts/stage_margins.py) on the routed block of run 018, built from the files of
commit ``25b6367`` with run 018's views (commit ``6c8f1c7``), and copied here. The margins are those of
``scripts/stage_margins.tsv`` at that commit (160, 60 and 65 ps), each set before run 018 was made. Run 018's
sign-off failed on two slew items (see its record), which do not touch these slacks. The table of margins, the run
that set each and the runs that judged it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Set from
     - Judged by
   * - placement
     - 160
     - run 007 (99th percentile 149 ps)
     - run 011 pass (0.23%), run 017 FAIL (1.78%), run 018 pass (0.36%, with the planned tree latency)
   * - clock tree
     - 60
     - run 007 (99th percentile 52 ps)
     - run 011 pass (0.66%), run 017 pass (0.44%), run 018 pass (0.44%)
   * - global route
     - 65
     - run 017 (99th percentile 53.7 ps); 25 ps from run 007 and 40 ps from run 011 before it
     - run 011 FAIL at 25 ps (1.93%), run 017 FAIL at 40 ps (3.63%), run 018 pass at 65 ps (0.00%)

Run 018's 99th-percentile losses were 147.3 ps from placement, 54.3 ps from the tree and 29.8 ps from global
route. From the next run on, the repairs after the tree and after global route aim at these margins.

Sign-off slacks ``build/metrics/6_final_endpoint_slack.tsv``, stage slacks ``build/flow/reports/asap7/aucilla_tst/base``.
A stage passes when at most 1% of the endpoints in both reports lose more than its margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Endpoints compared
     - Losing more
     - Share
     - Worst loss (ps)
     - Result
   * - placement
     - 160
     - 23650
     - 85
     - 0.36%
     - 394.4
     - pass
   * - clock tree
     - 60
     - 23650
     - 103
     - 0.44%
     - 80.4
     - pass
   * - global route
     - 65
     - 23650
     - 0
     - 0.00%
     - 49.7
     - pass

Largest losses from placement
-----------------------------

Endpoints that lose more than 160 ps, by class:

* g_port[*] register D: 37
* g_port[*] macro raddr_in: 14
* g_port[*] macro waddr_in: 9
* g_port[*] macro wdata_in: 8
* u_req_fifo register D: 7
* g_port[*] register SI: 5
* u_path_assign register SI: 3
* u_reset_sync register SETN: 2

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 394.4
     - ``u_reset_sync.sync_q$_DFF_PN1_/SETN``
     - u_reset_sync register SETN
   * - 389.0
     - ``u_reset_sync.meta_q$_DFF_PN1_/SETN``
     - u_reset_sync register SETN
   * - 274.8
     - ``u_path_assign.standby_addr[1]$_SDFFE_PP0P_/SI``
     - u_path_assign register SI
   * - 266.0
     - ``g_port[0].u_ingress.u_ram.u_macro/raddr_in[6]``
     - g_port[*] macro raddr_in
   * - 256.9
     - ``u_path_assign.remove_slot_q[1]$_SDFFE_PP0P_/SI``
     - u_path_assign register SI
   * - 255.0
     - ``u_path_assign.match_slot_q[1]$_SDFFE_PP0P_/SI``
     - u_path_assign register SI
   * - 250.8
     - ``g_port[1].u_ingress.u_ram.u_macro/raddr_in[6]``
     - g_port[*] macro raddr_in
   * - 247.1
     - ``g_port[6].u_ingress.u_ram.u_macro/raddr_in[6]``
     - g_port[*] macro raddr_in
   * - 246.3
     - ``g_port[3].u_ingress.u_ram.u_macro/raddr_in[6]``
     - g_port[*] macro raddr_in
   * - 244.4
     - ``g_port[7].u_ingress.u_ram.u_macro/raddr_in[6]``
     - g_port[*] macro raddr_in

Largest losses from clock tree
------------------------------

Endpoints that lose more than 60 ps, by class:

* g_port[*] register D: 43
* u_crossbar register D: 34
* u_path_assign register D: 23
* g_port[*] macro wdata_in: 3

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 80.4
     - ``u_crossbar.out_data[298]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 76.8
     - ``u_crossbar.out_data[407]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 76.0
     - ``u_crossbar.out_data[304]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 73.8
     - ``u_crossbar.out_data[302]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 73.0
     - ``u_crossbar.out_data[303]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 72.6
     - ``u_crossbar.out_data[305]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 72.5
     - ``u_crossbar.out_data[301]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 71.7
     - ``u_crossbar.out_data[306]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 71.7
     - ``u_path_assign.enable_output_q[910]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 71.2
     - ``u_crossbar.out_data[189]$_SDFF_PP0_/D``
     - u_crossbar register D

Largest losses from global route
--------------------------------

Endpoints that lose more than 65 ps, by class:

* none

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 49.7
     - ``u_path_assign.output_enable[3]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 49.5
     - ``u_crossbar.out_data[407]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 48.3
     - ``u_crossbar.select_q[2]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 47.8
     - ``u_crossbar.out_data[419]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 46.0
     - ``u_crossbar.out_data[412]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 45.5
     - ``u_crossbar.out_data[414]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 44.5
     - ``u_crossbar.out_data[422]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 43.2
     - ``u_path_assign.output_enable[1]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 41.8
     - ``u_path_assign.output_busy_q[1][32]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 41.6
     - ``u_crossbar.out_data[69]$_SDFF_PP0_/D``
     - u_crossbar register D
