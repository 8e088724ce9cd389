Placement with connected supplies and revised constraints
=========================================================

This run took the RTL as of its latest edit of tst_path_assign through synthesis, the scan swap, floorplan,
global placement with chain stitching, repair and detailed placement, with the constraints and hooks that run
004 asked for. The run took 31 minutes on eight cores, of which 13 were global placement.

Setup is met at the slow corner with ideal clocks, the floorplan and scan check passes, and the threshold mix
stays far below the SLVT limit::

   tns max 0.00
   wns max 0.00
   worst slack max 9.63
   worst slack min -11.56
   check_floorplan: scan chains: 16 chains, 378 to 710 flops;  ... ok
   check_floorplan: all passed
   place_paths: SL    2452 cells, 3.5%

The ten worst path groups, by the unit of their start and end point, are below. Depth counts the gates between
the launching register and the capturing pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Depth
     - Paths within 400 ps
     - Worst path
   * - u_path_assign to u_path_assign
     - 9.6
     - 15
     - 2,933
     - decode_q[8] to candidate_q[110]
   * - ing_valid[7] to u_gate_ingress_wall
     - 11.2
     - 8
     - 1
     - port to the ICG enable
   * - u_conn_mem to u_path_assign
     - 24.3
     - 11
     - 26
     - u_egress_addr_b rd_out[11] to candidate_q[30]
   * - g_port[2].u_ingress internal
     - 49.6
     - 9
     - 2
     - read_slot_q[0] to lookup_valid_q
   * - u_frame to u_path_assign
     - 65.7
     - 11
     - 20
     - slot_t[0] to output_enable[2]
   * - g_port[4].u_ingress internal
     - 77.1
     - 10
     - 2
     - read_slot_q[1] to lookup_valid_q
   * - u_frame to u_conn_mem
     - 82.8
     - 12
     - 3
     - slot_t[0] to replay_q[1]
   * - g_port[7].u_ingress internal
     - 101.6
     - 10
     - 2
     - read_slot_q[0] to lookup_valid_q
   * - g_port[1].u_ingress internal
     - 105.5
     - 10
     - 1
     - read_slot_q[1] to lookup_valid_q
   * - u_reset_sync to u_path_assign
     - 106.4
     - 8
     - 1,870
     - sync_q to enable_output_q[1][382]

Three of them point at the RTL. The first-fit search in path assignment (decode to candidate, 15 gates) holds
2,933 paths within 400 ps of failing, so it will bind after the clock tree, whose insertion delay and skew come
on top. The ingress wall's clock gate takes its enable straight from ing_valid and ing_sof through eight gates
after the 410 ps input budget. The gate sits near the clock root, so its clock arrives early, and this path will
lose that margin at the clock tree stage. The reset synchronizer's output fans out to 1,870 registers within
400 ps, and registering the reset per unit would take it off the list.

Hold was not repaired, since that follows the clock tree. The early sign-off run on this database passes, once
the sign-off configuration carried port entries for fab_rst_n, the scan ports and the scan shift mode::

   PASS  constrained  19 of 19 items passed, 149 s
   PASS  exceptions   3 of 3 items passed, 150 s
   PASS  sdc          21 of 21 items passed, 150 s
   SIGNOFF PARTIAL aucilla_tst (not signed off): 5 passed

Its first attempt could not start, because the project held two lists of open items at the time
(tb/pending and signoff/pending), which the command refuses.

The continuous-integration target builds the same RTL in its own variant, with one corner and without the timing
and routability passes of global placement, and took 13 minutes on eight cores. Its constraint check was seen to
fail on a copy of the functional constraints with one cell pattern misspelt and the egress output delays left
out::

   ci: FAIL constraints: Error: bad_func.sdc, 97 get_cells u_req_fifo.link_request_x* matches nothing
   ci: FAIL constraints: check_setup reports unconstrained or unclocked objects
