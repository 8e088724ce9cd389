Run 019: the fixes after run 018, to global route
=================================================

Run 019 ran ``make -f flow/flow.mk cts`` and then ``orfs-grt`` from a clean clone of main at commit ``9ff2e10``
(eight threads), to check the changes made after run 018 before a complete run: the scan chains linked again
by leaf after the tree, the leaf buffers moved to their flops, the repairs aiming at each stage's margin, the
layer values from runs 017 and 018, and the tree latency taken from run 018. It stopped at global route by
design, so it has no sign-off and no stage-margin verdict.

::

   cts: 9 leaf buffers moved to the centre of their flops
   scan: 4581 scan inputs relinked, 15 buffers between flops removed
   repair_timing -setup_margin 60 -hold_margin 15 -repair_tns 100 -verbose
   global route: repair aims at 65 ps of setup slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 019
   * - Worst setup slack after the tree, SS, placement parasitics
     - +20.1 ps
     - +61.2 ps
   * - Worst setup slack after global route
     - +20.4 ps
     - +65.4 ps
   * - Global-route overflow, wire length
     - 0, 602,217 um
     - 0, 611,303 um
   * - Hold cells after the tree
     - 3,832
     - 1,891
   * - of which on scan inputs
     - 2,253
     - 442
   * - on register-file write data
     - 766
     - 688
   * - on other logic
     - 687
     - 705
   * - Tree stage time (eight threads in run 019, twelve in run 018)
     - 6 min 52 s
     - 9 min 52 s

Between placement and the tree, 1.65% of the endpoints lost more than the 160 ps placement margin, against
0.49% in run 018, so the placement margin may fail in the next complete run. 295 of them are the ingress valid
arrays' flops (``g_port[*].u_ingress.valid_array_q``). On ``g_port[5].u_ingress.valid_array_q[69]`` the path
starts at ``u_frame.ingress_page``, one of the 147 flops on no clock gate. Its clock came 82 ps after the
capturing flop's, where the table from run 018 planned it 30 ps before. The mean of the ungated group hardly
moved (+24.5 ps from the mean of all registers after the tree, +20.3 ps in the table), but this flop hangs
behind eight delay buffers and its late arrival at SS was 447.5 ps, against 386.5 ps for the mean of all
registers, so one latency for the whole group misses it. Hold repair also put one delay cell (154 ps at SS) at that flop's output,
which every one of its loads now sees. The slack went from +379.7 ps after placement to +136.2 ps after the
tree.

The tree stage was then run again on run 019's placement with one change: before the repair, each net that feeds
a register file and other logic gives each macro's pins a buffer of their own (213 branches on 160 nets). Hold
repair then put its delay cells on the branches only, and the page bit's 154 ps cell was gone.

.. list-table::
   :header-rows: 1

   * - Figure, placement to tree
     - Run 019
     - Tree stage again, with the branches
   * - Endpoints losing more than 160 ps
     - 390 (1.65%)
     - 219 (0.93%)
   * - of which ingress valid-array flops
     - 299
     - 129
   * - Hold cells inserted by the tree-stage repair
     - 1,882
     - 1,869
   * - Worst setup slack after the repair
     - +61.2 ps
     - +61.2 ps

The valid-array flops that still lose more than 160 ps lose up to 199 ps, on the late clock of the page bit's flop
that the table does not model. The share is under 1% by the tree, with the tree-to-sign-off losses still to come.
