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

Detailed route took 2 h 18 min at 27.5 GB, most of it in the first three passes, and ended clean::

   [INFO DRT-0199]   Number of violations = 23260.
   [INFO DRT-0199]   Number of violations = 3447.
   [INFO DRT-0199]   Number of violations = 2632.
   [INFO DRT-0199]   Number of violations = 61.
   ...
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

Two thirds of the violations after the third pass were end-of-line keep-outs on M2 (1,233 of 2,632), where
pin access is dense. The whole flow took 3 h 24 min. The flow's own final report read -10.45 ps of setup at the
slow corner.

The sign-off command then ran on the routed database and GDS in five groups, each with its own output folder,
rather than as one run. Its timing, with its own extraction::

   FAIL  slack  fail setup/func/SS: -0.010452 ns ..., g_port[1].u_ingress.read_slot_q[0]$_SDFF_PP0_/QN to
                g_port[1].u_ingress.lookup_valid_q$_SDFF_PP0_/D; 4 of 23131 endpoints miss
   FAIL  clocks fail port_skew/func/SS/core_clk: 0.048723 ns (at most 0.04545), g_port[7].u_ingress.valid_array_q[49]...
   FAIL  electrical fail slew/func/SS: 81 pins over; worst g_port[6].u_egress.u_gate.u_icg/SE 0.8604 ns (at most 0.32)
                    fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[9], scan_out[10], ...
   FAIL  ir     fail drop/VSS: 2.0049 % (at most 2), 14 mV at g_port[3].u_ingress.u_ram.u_macro (39.604, 159.264)
   FAIL  rtl    fail registers: 924 of 10522 registers' next states differ from the RTL: u_path_assign.enable_input_q[1][0], ...

Hold passed in both modes at every corner (+1.9 ps at FF), the clock-pin slew was 54.7 ps at typical, and
parasitics, corners, sdc, constrained, placement, macros, grid, routing, power, drc (on 71 of the 352 windows that the command samples from), lvs, size, structure, equiv and
gatesim (24 of 24 runs) passed. The first timing group also failed the shift mode on the core reset and three
exceptions without a one-line reason, and the first crossings run failed on three names. Those were constraint
and configuration faults, mended in commit ``ab14e81`` and the one after it, and the reruns of slack, crossings
and exceptions passed them.

The rtl failure is one of names. The registers of unpacked arrays (``logic [127:0] enable_input_q [8]`` and
the like) come out of synthesis with other indexes than the check gives them when it reads the RTL (the final
netlist holds ``enable_input_q[0][128]``), so their next states are compared against the wrong bits. The
synthesized and final netlists are proved equal, and the bench passes on both.

The project's own checks on the same database: the scan shift simulation flushes all sixteen chains of the
final netlist, SLVT is 4.61% of standard cells, stage margins pass at global route and fail at placement and
at the tree (runs/stage_margins.rst), and RC correlation fails on M2 to M4 resistance and on M5 and M7
capacitance (runs/rc_correlation.rst). Idle power fails: with every port idle and no provisioning, once every
gate has closed, the standard cells take 4.82 mW against 22.24 mW at full load (21.7%, limit 15%). The largest
idle cells are the buffers of the ungated core_clk branch, which carries the builder's delay buffers, and the
clock buffers of the connection-memory macros, which are not gated.

Open from this run: the 10.5 ps at SS, to be taken by a repair step on the routed database; a buffer tree for
scan_mode and buffers on the scan ports after stitching; the VSS drop, 0.005 points over; idle power, which
needs the ungated branch made small; register names that
the RTL comparison can follow; the first flip-flop of each chain should sit near its clock's mean arrival, the macro
buffers should not share one net, and the scan links should be kept short again while still crossing between
gates only a few times.
