Stage setup margins
===================

Written by ``make stage-margins`` (scripts/stage_margins.py) on the routed block of run 022, the release run of
version 1.0, built from the files of commit ``abc3649`` with its views committed in ``8e12f3c``, and copied here.
The margins are those of ``scripts/stage_margins.tsv`` at that commit (160, 60 and 65 ps), each set before run 022
was made. The table of margins, the run that set each and the runs that judged it:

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
       run 022 pass (0.38%)
   * - clock tree
     - 60
     - run 007 (99th percentile 52 ps)
     - run 011 pass (0.66%), run 017 pass (0.44%), run 018 pass (0.44%), run 020 pass (0.37%), run 021 pass
       (0.26%), run 022 pass (0.31%)
   * - global route
     - 65
     - run 017 (99th percentile 53.7 ps); 25 ps from run 007 and 40 ps from run 011 before it
     - run 011 FAIL at 25 ps (1.93%), run 017 FAIL at 40 ps (3.63%), run 018 pass at 65 ps (0.00%), run 020 pass
       (0.00%), run 021 pass (0.00%), run 022 pass (0.00%)

Run 022's 99th-percentile losses were 146.1 ps from placement, 47.4 ps from the tree and 31.3 ps from
global route (run 021: 145.6, 47.1 and 34.1 ps). With the clock groups aligned to their clock's mean after the
tree, the ungated registers no longer launch late into the gated ones, and the placement loss fell from run
020's 163.9 ps. The placement margin still stays above the 10% of the period (91 ps) that it aims at, and no
margin was changed for the release run. Runs 021 and 022 built the same tree and lost nearly the same. By the rule that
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
     - 91
     - 0.38%
     - 1321.7
     - pass
   * - clock tree
     - 60
     - 23650
     - 74
     - 0.31%
     - 108.7
     - pass
   * - global route
     - 65
     - 23650
     - 1
     - 0.00%
     - 65.8
     - pass

Largest losses from placement
-----------------------------

Endpoints that lose more than 160 ps, by class:

* u_conn_mem macro wd_in: 32
* g_port[*] register D: 15
* u_path_assign register SI: 11
* u_conn_mem macro addr_in: 11
* g_port[*] register SI: 4
* u_req_fifo register D: 4
* u_conn_mem register SI: 3
* g_port[*] macro raddr_in: 3
* u_reset_sync register SETN: 2
* u_crossbar register SI: 2
* g_port[*] macro ren_in: 2
* u_req_fifo register SI: 1
* u_status_sync register SI: 1

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 1321.7
     - ``u_req_fifo.entry_q[280]$_SDFFE_PP0P_/SI``
     - u_req_fifo register SI
   * - 605.5
     - ``u_path_assign.output_enable[3]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 515.1
     - ``u_path_assign.output_enable[5]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 510.3
     - ``u_path_assign.output_enable[7]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 493.5
     - ``g_port[3].u_egress.egr_data[28]$_SDFFE_PP0P_/SI``
     - g_port[*] register SI
   * - 381.5
     - ``u_reset_sync.sync_q$_DFF_PN1_/SETN``
     - u_reset_sync register SETN
   * - 376.8
     - ``u_reset_sync.meta_q$_DFF_PN1_/SETN``
     - u_reset_sync register SETN
   * - 272.0
     - ``u_conn_mem.u_egress_addr_b.u_macro/addr_in[6]``
     - u_conn_mem macro addr_in
   * - 264.7
     - ``u_conn_mem.u_egress_addr_b.u_macro/addr_in[3]``
     - u_conn_mem macro addr_in
   * - 264.4
     - ``u_conn_mem.u_egress_addr_b.u_macro/addr_in[2]``
     - u_conn_mem macro addr_in

Largest losses from clock tree
------------------------------

Endpoints that lose more than 60 ps, by class:

* u_crossbar register D: 52
* u_conn_mem macro wd_in: 15
* u_path_assign register D: 7

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 108.7
     - ``u_crossbar.out_data[424]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 106.0
     - ``u_crossbar.out_data[425]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 106.0
     - ``u_crossbar.out_data[423]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 104.8
     - ``u_crossbar.out_data[422]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 101.9
     - ``u_crossbar.out_data[426]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 97.2
     - ``u_crossbar.out_data[427]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 95.5
     - ``u_crossbar.out_data[429]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 95.2
     - ``u_crossbar.out_data[428]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 92.6
     - ``u_crossbar.out_data[430]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 92.5
     - ``u_crossbar.out_data[431]$_SDFF_PP0_/D``
     - u_crossbar register D

Largest losses from global route
--------------------------------

Endpoints that lose more than 65 ps, by class:

* u_crossbar register D: 1

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 65.8
     - ``u_crossbar.out_data[425]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 63.7
     - ``u_crossbar.out_data[424]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 59.7
     - ``u_crossbar.out_data[426]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 58.5
     - ``u_crossbar.out_data[423]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 57.9
     - ``g_port[0].u_egress.write_slot_q[5]$_SDFF_PP0_/D``
     - g_port[*] register D
   * - 57.1
     - ``u_crossbar.out_data[422]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 55.5
     - ``u_crossbar.out_data[445]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 55.5
     - ``u_crossbar.out_data[434]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 54.9
     - ``u_crossbar.out_data[440]$_SDFF_PP0_/D``
     - u_crossbar register D
   * - 54.7
     - ``u_path_assign.output_enable[3]$_SDFF_PP0_/D``
     - u_path_assign register D
