Stage setup margins
===================

Written by ``make stage-margins`` (scripts/stage_margins.py) on the routed block of run 031, the mended RTL of
release 2.0 from an empty build, and copied here. The margins are 180 ps at placement, 73 ps at the tree and 65 ps
at global route, each set by its rule from run 028's losses. The placement margin fails: 485 endpoints (2.04%)
lose more than 180 ps, 440 of them the D inputs of the port registers, whose hold cells for the input budget are
added after placement.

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
     - 180
     - 23801
     - 485
     - 2.04%
     - 1414.0
     - FAIL
   * - clock tree
     - 73
     - 23801
     - 149
     - 0.63%
     - 97.2
     - pass
   * - global route
     - 65
     - 23801
     - 54
     - 0.23%
     - 71.0
     - pass

Endpoints compared
------------------

Each stage is compared on the endpoints that its report and the sign-off report both time.
An endpoint that only one of them times is counted in parentheses, and left out.

.. list-table::
   :header-rows: 1

   * - Endpoint kind
     - placement
     - clock tree
     - global route
   * - clock-gate enable
     - 179
     - 179
     - 179
   * - macro addr_in
     - 42
     - 42
     - 42
   * - macro ce_in
     - 6
     - 6
     - 6
   * - macro raddr_in
     - 112
     - 112
     - 112
   * - macro ren_in
     - 16
     - 16
     - 16
   * - macro waddr_in
     - 112
     - 112
     - 112
   * - macro wd_in
     - 384
     - 384
     - 384
   * - macro wdata_in
     - 1024
     - 1024
     - 1024
   * - macro we_in
     - 6
     - 6
     - 6
   * - macro wen_in
     - 16
     - 16
     - 16
   * - output port
     - 611
     - 611
     - 611
   * - register D
     - 10646
     - 10646
     - 10646
   * - register SETN
     - 2
     - 2
     - 2
   * - register SI
     - 10645
     - 10645
     - 10645

Largest losses from placement
-----------------------------

Endpoints that lose more than 180 ps, by class:

* g_port[*] register D: 440
* u_path_assign register SI: 25
* g_port[*] register SI: 7
* g_port[*] macro raddr_in: 6
* u_req_fifo register SI: 2
* u_reset_sync register SETN: 2
* g_port[*] macro wdata_in: 1
* g_port[*] macro ren_in: 1
* u_crossbar register SI: 1

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 1414.0
     - ``u_req_fifo.entry_q[199]$_DFF_P_/SI``
     - u_req_fifo register SI
   * - 1395.9
     - ``u_req_fifo.entry_q[409]$_DFF_P_/SI``
     - u_req_fifo register SI
   * - 605.9
     - ``u_path_assign.g_port_map[0].input_busy_q[67]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 597.9
     - ``u_path_assign.g_port_map[4].output_slot_q[2]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 577.5
     - ``u_path_assign.g_port_map[4].output_busy_q[120]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 571.7
     - ``u_path_assign.g_port_map[0].input_busy_q[120]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 571.4
     - ``u_path_assign.g_port_map[7].output_busy_q[25]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 558.6
     - ``u_path_assign.g_port_map[5].output_busy_q[8]$_SDFF_PP0_/SI``
     - u_path_assign register SI
   * - 549.7
     - ``g_port[7].u_ingress.g_part[7].valid_array_q[12]$_SDFFE_PP0P_/SI``
     - g_port[*] register SI
   * - 544.3
     - ``u_path_assign.g_port_map[4].output_slot_q[24]$_SDFF_PP0_/SI``
     - u_path_assign register SI

Largest losses from clock tree
------------------------------

Endpoints that lose more than 73 ps, by class:

* u_path_assign register D: 86
* u_crossbar register D: 62
* u_frame register D: 1

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 97.2
     - ``u_crossbar.out_data[57]$_DFF_P_/D``
     - u_crossbar register D
   * - 97.2
     - ``u_crossbar.out_data[56]$_DFF_P_/D``
     - u_crossbar register D
   * - 96.1
     - ``u_crossbar.out_data[55]$_DFF_P_/D``
     - u_crossbar register D
   * - 95.1
     - ``u_crossbar.out_data[17]$_DFF_P_/D``
     - u_crossbar register D
   * - 93.7
     - ``u_crossbar.out_data[5]$_DFF_P_/D``
     - u_crossbar register D
   * - 93.4
     - ``u_crossbar.out_data[419]$_DFF_P_/D``
     - u_crossbar register D
   * - 93.0
     - ``u_crossbar.out_data[95]$_DFF_P_/D``
     - u_crossbar register D
   * - 91.0
     - ``u_crossbar.out_data[16]$_DFF_P_/D``
     - u_crossbar register D
   * - 91.0
     - ``u_crossbar.out_data[94]$_DFF_P_/D``
     - u_crossbar register D
   * - 90.8
     - ``u_crossbar.out_data[47]$_DFF_P_/D``
     - u_crossbar register D

Largest losses from global route
--------------------------------

Endpoints that lose more than 65 ps, by class:

* u_path_assign register D: 54

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Endpoint
     - Class
   * - 71.0
     - ``u_path_assign.g_port_map[1].output_busy_q[99]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 70.8
     - ``u_path_assign.g_port_map[1].output_busy_q[116]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 70.6
     - ``u_path_assign.g_port_map[4].output_busy_q[119]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 70.6
     - ``u_path_assign.g_port_map[4].output_busy_q[117]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 70.5
     - ``u_path_assign.g_port_map[1].output_busy_q[97]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 70.2
     - ``u_path_assign.g_port_map[4].output_busy_q[98]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 69.7
     - ``u_path_assign.g_port_map[6].output_busy_q[119]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 69.4
     - ``u_path_assign.g_port_map[4].output_busy_q[99]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 69.3
     - ``u_path_assign.g_port_map[7].output_busy_q[97]$_SDFF_PP0_/D``
     - u_path_assign register D
   * - 69.1
     - ``u_path_assign.g_port_map[6].output_busy_q[97]$_SDFF_PP0_/D``
     - u_path_assign register D
