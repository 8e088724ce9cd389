Constraints broken by the scan swap
===================================

The first run on the real RTL swapped every DFFHQN flop for its SDFH twin in the floorplan's post hook. The
swap deletes each flop and creates the scan flop under the same name, since the two cells have different pins.
The next step then stopped on the constraints that the floorplan had written::

   [ERROR STA-0560] set_false_path -from missing value.
   Error: 2_1_floorplan.sdc, 2514 STA-0560

The timer still held the constraints that it had read before the hook. Its exceptions pointed at the deleted
flops, so the floorplan's write_sdc wrote them with empty -from and -to lists.

The swap now runs on the synthesized database in an OpenROAD run of its own, with no constraints loaded, before the
floorplan reads it. The flops keep their names, so the constraints that synthesis wrote stay valid. The
floorplan hook only checks that no plain flop is left.

The same run showed why the full constraints must be in place from synthesis on. With only the clocks defined,
the floorplan's timing repair saw the clock crossings as single-cycle paths::

   0* | ... | -332.924 | ... | u_req_fifo.u_core_reset_sync.meta_q$_DFF_P_/D
   [INFO RSZ-0051] Resized 2116 instances: 180 up, 0 up match, 0 down, 1936 VT

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Floorplan worst slack
     - Cells moved to a faster threshold
   * - Clocks only, swap in the floorplan hook
     - macro placement, failed
     - -251.9 ps
     - 1,936
   * - Full constraints, swap on the synthesized database
     - detailed placement
     - no violation
     - 0
