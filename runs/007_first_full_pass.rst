First full pass with the revised tree
=====================================

This run took the RTL with the shallow ingress wall enable through synthesis, the scan swap (with SLVT clock
gates), floorplan, placement with chains kept within each clock gate, the clock tree with the fixes of run 006,
global route and detailed route, all on eight cores at eight threads.

Placement, with ideal clocks, ended 103 ps short on the first-fit search, where run 005 had met it by 9.6 ps.
The worst path starts at a decode register whose output also drives a longer scan link, and runs through an
INVx1 with 230 ps of slew. Keeping each gate's flip-flops together made the scan links 47% longer in total
(30.4 mm against 20.6 mm, mean 2.8 um), which is the likely cause. The tree's repair then closed setup::

   [INFO RSZ-0094] Found 477 endpoints with setup violations.
          0* | ... | -140.436 | ... | 477 | u_path_assign.candidate_q\[87\]$_SDFFE_PP0P
      final | ... |    5.838 | ... |   0 | u_path_assign.candidate_q\[23\]$_SDFFE_PP0P
   [INFO RSZ-0046] Found 4607 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9101 hold buffers.

The worst hold endpoints were the register-file write data pins (58.7 ps at the fast corner before repair),
which the kit's model asks about 50 ps of hold at every corner. The tree report at the clock-tree stage, with
placement parasitics and scan shift held off as in the functional mode::

   clock_tree: insertion core_clk slow      9940 registers, min  337.0 mean  368.2 max  416.8 ps
   clock_tree: insertion core_clk fast      9940 registers, min  203.6 mean  221.0 max  248.7 ps
   clock_tree: insertion fab_clk  slow       756 registers, min  147.6 mean  149.4 max  150.9 ps
   clock_tree: port skew core_clk typical   1086 port registers, worst   33.5 ps from the mean (g_port[7].u_ingress.valid_array_q[49]...) OVER
   clock_tree: port skew core_clk slow      1086 port registers, worst   46.4 ps from the mean (...) OVER
   clock_tree: port skew core_clk fast      1086 port registers, worst   26.1 ps from the mean (...) ok
   clock_tree: clock-pin slew typical, 15072 pins, worst 67.7 ps at macro_clkbuf_18/A (OVER)

The register over the port-skew window is the first flip-flop of a scan chain, which counts as a port register
because ``scan_in`` has an input budget in the functional mode. The slew over 60 ps is on the net that drives
three connection-memory macro buffers and ten leaf buffers. Global route then had no overflow (20.7% of the
resources used, 625 mm of wire), and its repair left setup at +5.4 ps with 149 more hold buffers::

   Total          4155175        857901           20.65%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 624556 um

The early sign-off on the global-route database passes (lock, placement, constrained, exceptions, sdc), the
SLVT share is 4.61% of standard cells, and the scan shift simulation flushes all sixteen chains of the
global-route netlist (709 or 710 flip-flops on core_clk, 378 on fab_clk).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Violating endpoints
     - Hold buffers
     - Area (um2), utilization
   * - Placement (ideal clocks)
     - -103.2
     - 188
     - 0
     - 15,579, 48%
   * - Clock tree, repaired
     - +5.8
     - 0
     - 9,101
     - 16,002, 49%
   * - Global route, repaired
     - +5.4
     - 0
     - 9,250
     - not reported

Open from this run: the first flip-flop of each chain should sit near its clock's mean arrival, the macro
buffers should not share one net, and the scan links should be kept short again while still crossing between
gates only a few times.
