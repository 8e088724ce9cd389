Stage setup margins
===================

Written by ``make stage-margins`` (scripts/stage_margins.py) on the routed block of run 024, the release run of
version 1.1, and copied here. Release 1.1's stages up to global route are release 1.0's (byte for byte those of
run 022), and its route stage ran on the ECO block. The margins are those of ``scripts/stage_margins.tsv`` (160,
60 and 65 ps), each set before run 022 was made. The table of margins, the run that set each and the runs that judged it:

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
       FAIL (1.22%, with register-file input branches), run 021 pass (0.40%, with the clock groups aligned),
       run 022 pass (0.38%), run 024 pass (0.34%)
   * - clock tree
     - 60
     - run 007 (99th percentile 52 ps)
     - run 011 pass (0.66%), run 017 pass (0.44%), run 018 pass (0.44%), run 020 pass (0.37%), run 021 pass
       (0.26%), run 022 pass (0.31%), run 024 pass (0.71%)
   * - global route
     - 65
     - run 017 (99th percentile 53.7 ps); 25 ps from run 007 and 40 ps from run 011 before it
     - run 011 FAIL at 25 ps (1.93%), run 017 FAIL at 40 ps (3.63%), run 018 pass at 65 ps (0.00%), run 020 pass
       (0.00%), run 021 pass (0.00%), run 022 pass (0.00%), run 024 pass (0.00%)

Run 024's 99th-percentile losses were 145.6 ps from placement, 52.3 ps from the tree and 33.7 ps from
global route (run 022: 146.1, 47.4 and 31.3 ps). The tree's share over its margin rose from 0.31% to 0.71%
because the route stage routed the block again. The tree's stage slacks are run 022's, and 107 of the 168
endpoints are crossbar output and select registers (52 in run 022), which lie close to the margin and whose
final slack fell by 3.5 ps on average (from 22.4 ps lower to 28.6 ps higher). With the clock groups aligned to their clock's mean after the
tree, the ungated registers no longer launch late into the gated ones, and the placement loss fell from run
020's 163.9 ps. The placement margin still stays above the 10% of the period (91 ps) that it aims at, and no
margin was changed for either release run. Runs 021, 022 and 024 built the same tree and lost nearly the same. By the rule that
set the margins (the 99th-percentile loss with about 10 ps added) they would give about 156 ps, which is still
17% of the period.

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
     - 81
     - 0.34%
     - 1321.0
     - pass
   * - clock tree
     - 60
     - 23650
     - 168
     - 0.71%
     - 94.2
     - pass
   * - global route
     - 65
     - 23650
     - 1
     - 0.00%
     - 65.1
     - pass

Largest losses from placement
-----------------------------

Endpoints that lose more than 160 ps, by class:

* u_conn_mem macro wd_in: 32
* u_conn_mem macro addr_in: 13
* u_path_assign register SI: 10
* g_port[*] register D: 9
* g_port[*] register SI: 4
* u_conn_mem register SI: 3
* u_reset_sync register SETN: 2
* u_crossbar register SI: 2
* g_port[*] macro raddr_in: 2
* g_port[*] macro ren_in: 2
* u_req_fifo register SI: 1
* u_status_sync register SI: 1

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 1321.0
     - ``u_req_fifo.entry_q[280]$_SDFFE_PP0P_/SI``
     - u_req_fifo register SI
   * - 605.7
     - ``u_path_assign.output_enable[3]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 515.5
     - ``u_path_assign.output_enable[5]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 509.1
     - ``u_path_assign.output_enable[7]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 493.5
     - ``g_port[3].u_egress.egr_data[28]$_SDFFE_PP0P_/SI``
     - g_port[*] register SI
   * - 381.3
     - ``u_reset_sync.sync_q$_DFF_PN1_/SETN``
     - u_reset_sync register SETN
   * - 376.8
     - ``u_reset_sync.meta_q$_DFF_PN1_/SETN``
     - u_reset_sync register SETN
   * - 276.9
     - ``u_conn_mem.u_egress_addr_b.u_macro/addr_in[6]``
     - u_conn_mem macro addr_in
   * - 269.1
     - ``u_conn_mem.u_egress_addr_b.u_macro/addr_in[3]``
     - u_conn_mem macro addr_in
   * - 268.2
     - ``u_conn_mem.u_egress_addr_b.u_macro/addr_in[2]``
     - u_conn_mem macro addr_in

Largest losses from clock tree
------------------------------

Endpoints that lose more than 60 ps, by class:

* u_crossbar register D: 107
* u_conn_mem macro wd_in: 35
* u_path_assign register D: 26

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 94.2
     - ``u_crossbar.select_q[14]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 91.8
     - ``u_crossbar.select_q[16]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 91.2
     - ``u_crossbar.select_q[10]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 88.2
     - ``u_conn_mem.u_select_a.u_macro/wd_in[13]``
     - u_conn_mem macro wd_in
   * - 86.7
     - ``u_conn_mem.u_select_a.u_macro/wd_in[15]``
     - u_conn_mem macro wd_in
   * - 86.6
     - ``u_conn_mem.u_select_a.u_macro/wd_in[11]``
     - u_conn_mem macro wd_in
   * - 86.2
     - ``u_conn_mem.u_select_a.u_macro/wd_in[14]``
     - u_conn_mem macro wd_in
   * - 85.6
     - ``u_conn_mem.u_select_a.u_macro/wd_in[12]``
     - u_conn_mem macro wd_in
   * - 83.4
     - ``u_conn_mem.u_select_a.u_macro/wd_in[52]``
     - u_conn_mem macro wd_in
   * - 83.1
     - ``u_conn_mem.u_select_a.u_macro/wd_in[36]``
     - u_conn_mem macro wd_in

Largest losses from global route
--------------------------------

Endpoints that lose more than 65 ps, by class:

* u_crossbar register D: 1

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 65.1
     - ``u_crossbar.select_q[14]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 63.7
     - ``u_crossbar.select_q[10]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 62.3
     - ``u_path_assign.output_enable[4]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 61.7
     - ``u_path_assign.input_busy_q[3][95]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 61.3
     - ``u_crossbar.select_q[16]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 61.0
     - ``u_path_assign.output_busy_q[2][95]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 61.0
     - ``u_path_assign.input_busy_q[7][94]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 60.6
     - ``u_path_assign.input_busy_q[6][95]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 60.4
     - ``u_path_assign.output_busy_q[1][95]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 60.3
     - ``u_path_assign.input_busy_q[6][94]$_SDFF_PP0_/D``
     - u_path_assign register D
