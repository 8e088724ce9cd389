Chains stitched by location alone
=================================

Run 007 kept each clock gate's flip-flops together in a chain, and its placement missed by 103 ps where run 005
had met timing. This run took the same synthesized netlist through floorplan, placement and the clock tree with
the chains stitched by location alone (``SCAN_KEEP_GATES=0``), on four cores, to tell the two orders apart. It
was stopped during hold repair once the figures below had settled, to free the cores for the sign-off run.

Stitching by location keeps the scan links short, and placement gains from it. The tree's setup repair then
ends worse, and hold repair finds half again as many endpoints, because the chains cross between gated branches
at every few flip-flops::

   [WARNING RSZ-0062] Unable to repair all setup violations.
       final | ... | -5.626 | -1422.5 | -63.0 | 46 | u_path_assign.candidate...
   [INFO RSZ-0046] Found 6969 endpoints with hold violations.
        6790 | 0 | 8778 | 0 | +4.0% | -47.586 | -9161.150 | u_path_assign.enable_input_q[1][39]$_SDFF_PP0_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007 (gates kept together)
     - Run 008 (location alone)
   * - Scan link length, total and mean
     - 30.4 mm, 2.8 um
     - 20.6 mm, 1.9 um
   * - Placement WNS, TNS (ideal clocks)
     - -103.2 ps, -12,745 ps
     - -58.7 ps, -4,980 ps
   * - Setup WNS after the tree's repair
     - +5.8 ps
     - -5.6 ps (46 endpoints)
   * - Hold endpoints before repair
     - 4,607
     - 6,969
   * - Hold buffers
     - 9,101
     - over 8,778 with 9.2 ns of hold TNS left when stopped

The flow keeps the chains within each gate (``SCAN_KEEP_GATES=1``). A stitch that keeps the links short and
still crosses between gates only a few times, for example by ordering each strip by gate within short bands of
rows, is left for a later run.
