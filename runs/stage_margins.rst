Stage setup margins
===================

Written by ``make stage-margins`` (scripts/stage_margins.py) on the routed block of run 017, built from the files of commit ``c991dfb``, and copied here. The margins are those of ``scripts/stage_margins.tsv`` (160, 60 and 40 ps), each set before run 017 was made: placement and clock tree from run 007's losses, global route from run 011's. The table of margins, the run that set each and the run that judged it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Set from
     - Judged by
   * - placement
     - 160
     - run 007 (99th percentile 149 ps)
     - run 011 pass (0.23%), run 017 FAIL (1.78%)
   * - clock tree
     - 60
     - run 007 (99th percentile 52 ps)
     - run 011 pass (0.66%), run 017 pass (0.44%)
   * - global route
     - 40
     - run 011 (99th percentile 31.8 ps)
     - run 017 FAIL (3.63%)

Run 017's 99th-percentile losses were 180.4 ps from placement, 53.7 ps from the tree and 53.7 ps from global route.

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
     - 420
     - 1.78%
     - 362.3
     - FAIL
   * - clock tree
     - 60
     - 23650
     - 104
     - 0.44%
     - 91.4
     - pass
   * - global route
     - 40
     - 23650
     - 858
     - 3.63%
     - 69.9
     - FAIL

Largest losses from placement
-----------------------------

Endpoints that lose more than 160 ps, by class:

* g_port[*] macro wdata_in: 348
* g_port[*] macro raddr_in: 18
* g_port[*] macro waddr_in: 16
* g_port[*] register D: 15
* u_conn_mem register SI: 4
* u_path_assign clock-gate enable: 3
* g_port[*] clock-gate enable: 3
* u_reset_sync register SETN: 2
* u_path_assign register SI: 2
* u_frame register D: 2
* g_port[*] register SI: 2
* u_gate_egress_wall clock-gate enable: 1
* u_req_fifo clock-gate enable: 1
* u_gate_read clock-gate enable: 1
* g_port[*] macro ren_in: 1
* u_gate_crossbar clock-gate enable: 1

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 362.3
     - ``u_reset_sync.sync_q$_DFF_PN1_/SETN``
     - u_reset_sync register SETN
   * - 357.4
     - ``u_reset_sync.meta_q$_DFF_PN1_/SETN``
     - u_reset_sync register SETN
   * - 266.6
     - ``g_port[0].u_ingress.u_ram.u_macro/wdata_in[37]``
     - g_port[*] macro wdata_in
   * - 266.3
     - ``g_port[3].u_ingress.u_ram.u_macro/raddr_in[6]``
     - g_port[*] macro raddr_in
   * - 264.5
     - ``g_port[0].u_ingress.u_ram.u_macro/wdata_in[24]``
     - g_port[*] macro wdata_in
   * - 263.0
     - ``u_path_assign.remove_slot_q[5]$_SDFFE_PP0P_/SI``
     - u_path_assign register SI
   * - 261.5
     - ``g_port[2].u_ingress.u_ram.u_macro/raddr_in[6]``
     - g_port[*] macro raddr_in
   * - 254.8
     - ``g_port[4].u_ingress.u_ram.u_macro/raddr_in[6]``
     - g_port[*] macro raddr_in
   * - 252.6
     - ``u_path_assign.standby_addr[1]$_SDFFE_PP0P_/SI``
     - u_path_assign register SI
   * - 250.0
     - ``g_port[1].u_ingress.u_ram.u_macro/wdata_in[62]``
     - g_port[*] macro wdata_in

Largest losses from clock tree
------------------------------

Endpoints that lose more than 60 ps, by class:

* u_path_assign register D: 68
* u_crossbar register D: 33
* g_port[*] macro wdata_in: 2
* g_port[*] register SI: 1

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 91.4
     - ``g_port[0].u_ingress.u_ram.u_macro/wdata_in[37]``
     - g_port[*] macro wdata_in
   * - 89.2
     - ``g_port[0].u_ingress.u_ram.u_macro/wdata_in[24]``
     - g_port[*] macro wdata_in
   * - 72.9
     - ``u_path_assign.enable_input_q[782]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 72.9
     - ``u_crossbar.out_data[34]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 72.8
     - ``u_path_assign.enable_input_q[270]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 72.7
     - ``u_path_assign.enable_input_q[398]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 72.2
     - ``u_path_assign.enable_input_q[781]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 72.0
     - ``u_path_assign.enable_input_q[399]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 71.8
     - ``u_path_assign.enable_input_q[397]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 71.5
     - ``u_path_assign.enable_input_q[783]$_SDFF_PP0_/D``
     - u_path_assign register D

Largest losses from global route
--------------------------------

Endpoints that lose more than 40 ps, by class:

* u_path_assign register D: 819
* g_port[*] register D: 24
* u_conn_mem register D: 12
* u_crossbar register D: 3

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 69.9
     - ``u_path_assign.enable_output_q[135]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 69.0
     - ``u_path_assign.enable_output_q[7]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 68.9
     - ``u_path_assign.enable_output_q[5]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 68.8
     - ``u_path_assign.enable_output_q[133]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 68.3
     - ``u_path_assign.enable_input_q[133]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 68.2
     - ``u_path_assign.enable_output_q[519]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 67.5
     - ``u_path_assign.enable_output_q[645]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 67.2
     - ``u_path_assign.enable_output_q[517]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 66.9
     - ``u_path_assign.enable_output_q[647]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 65.9
     - ``u_path_assign.enable_output_q[190]$_SDFF_PP0_/D``
     - u_path_assign register D
