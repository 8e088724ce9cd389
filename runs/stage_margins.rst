Stage setup margins
===================

Written by ``make stage-margins`` (scripts/stage_margins.py) on the routed block of run 020, built from the files of
commit ``c43bd05`` with run 020's views (commit ``2f9de4c``), and copied here. The margins are those of
``scripts/stage_margins.tsv`` at that commit (160, 60 and 65 ps), each set before run 020 was made. The table of
margins, the run that set each and the runs that judged it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Set from
     - Judged by
   * - placement
     - 160
     - run 007 (99th percentile 149 ps)
     - run 011 pass (0.23%), run 017 FAIL (1.78%), run 018 pass (0.36%, with the planned tree latency), run 020
       FAIL (1.22%, with register-file input branches)
   * - clock tree
     - 60
     - run 007 (99th percentile 52 ps)
     - run 011 pass (0.66%), run 017 pass (0.44%), run 018 pass (0.44%), run 020 pass (0.37%)
   * - global route
     - 65
     - run 017 (99th percentile 53.7 ps); 25 ps from run 007 and 40 ps from run 011 before it
     - run 011 FAIL at 25 ps (1.93%), run 017 FAIL at 40 ps (3.63%), run 018 pass at 65 ps (0.00%), run 020 pass
       (0.00%)

Run 020's 99th-percentile loss from placement was 163.9 ps. The placement margin stays above the 10% of the
period (91 ps) that it aims at, because the tree's group latencies move from one run to the next (see the run
020 record).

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
     - 288
     - 1.22%
     - 1332.0
     - FAIL
   * - clock tree
     - 60
     - 23650
     - 87
     - 0.37%
     - 96.5
     - pass
   * - global route
     - 65
     - 23650
     - 0
     - 0.00%
     - 52.7
     - pass

Largest losses from placement
-----------------------------

Endpoints that lose more than 160 ps, by class:

* g_port[*] register D: 198
* u_conn_mem macro wd_in: 32
* u_path_assign register SI: 13
* g_port[*] macro raddr_in: 9
* g_port[*] register SI: 8
* u_req_fifo register D: 6
* u_conn_mem macro addr_in: 5
* g_port[*] macro ren_in: 5
* u_conn_mem register SI: 4
* g_port[*] macro wdata_in: 4
* u_reset_sync register SETN: 2
* u_req_fifo register SI: 1
* u_frame register SI: 1

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 1332.0
     - ``u_req_fifo.entry_q[280]$_SDFFE_PP0P_/SI``
     - u_req_fifo register SI
   * - 677.9
     - ``u_conn_mem.replay_map_q[106]$_SDFF_PP0_/SI``
     - u_conn_mem register SI
   * - 616.5
     - ``g_port[6].u_ingress.valid_array_q[65]$_SDFFE_PP0P_/SI``
     - g_port[*] register SI
   * - 603.7
     - ``u_path_assign.output_enable[5]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 600.4
     - ``u_path_assign.output_enable[3]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 527.3
     - ``g_port[3].u_egress.write_slot_q[3]$_SDFF_PP0_/SI``
     - g_port[*] register SI
   * - 513.0
     - ``g_port[6].u_ingress.valid_array_q[81]$_SDFFE_PP0P_/SI``
     - g_port[*] register SI
   * - 489.0
     - ``u_path_assign.output_enable[7]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 378.0
     - ``u_reset_sync.sync_q$_DFF_PN1_/SETN``
     - u_reset_sync register SETN
   * - 378.0
     - ``u_reset_sync.meta_q$_DFF_PN1_/SETN``
     - u_reset_sync register SETN

Largest losses from clock tree
------------------------------

Endpoints that lose more than 60 ps, by class:

* u_conn_mem macro wd_in: 50
* u_crossbar register D: 35
* u_status_sync register D: 1
* g_port[*] register D: 1

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 96.5
     - ``u_crossbar.out_data[423]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 95.8
     - ``u_crossbar.out_data[424]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 89.5
     - ``u_crossbar.out_data[426]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 85.6
     - ``u_crossbar.out_data[429]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 85.1
     - ``u_crossbar.out_data[427]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 85.0
     - ``u_crossbar.out_data[422]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 84.0
     - ``u_crossbar.out_data[428]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 83.8
     - ``u_crossbar.out_data[431]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 83.7
     - ``u_crossbar.out_data[433]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 83.7
     - ``u_crossbar.out_data[430]$_SDFF_PP0_/D``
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
   * - 52.7
     - ``u_crossbar.out_data[424]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 52.4
     - ``u_crossbar.out_data[434]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 52.2
     - ``u_crossbar.out_data[436]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 50.7
     - ``u_crossbar.out_data[433]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 50.6
     - ``u_crossbar.out_data[426]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 50.1
     - ``u_crossbar.out_data[423]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 50.0
     - ``g_port[0].u_ingress.u_ram.u_macro/raddr_in[0]``
     - g_port[*] macro raddr_in
   * - 49.4
     - ``u_crossbar.out_data[435]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 49.0
     - ``u_crossbar.out_data[481]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 48.5
     - ``u_crossbar.out_data[431]$_SDFF_PP0_/D``
     - u_crossbar register D
