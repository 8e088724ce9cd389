First clock tree and global route
=================================

This run took the placed database of run 005 through clock tree synthesis, the post-tree hook (macro clock
buffers, the SDC read again with the tree built, repair at the slow and fast corners) and into global route. It
was stopped during the global router's extra iterations, because the tree and the repair had already shown
four faults that each needed a change before routing was worth its time. The clock-tree step took 14 minutes on
eight cores, 7.4 of them in repair.

The tree builder met the pin-side gating check first. Before repair the ingress wall gate's enable missed by
237 ps, and repair stopped at 66 ps::

   [INFO RSZ-0094] Found 188 endpoints with setup violations.
          0* | ... | -237.326 | ... | 188 | u_gate_ingress_wall.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   tns max -383.72
   wns max -65.80

The path report shows why. The gate's clock pin sits behind six of the builder's delay buffers at 311 ps, while
the registers that set the input budget's reference average 501 ps, so the enable starts 911 ps after the gate's
own clock edge less 190 ps. The RVT gate then asks 55.7 ps of setup, and synthesis had built the twenty-input
enable as one chain of eight gates (OR4, OR4, OR4, AND5, AND5 and inverters, 256 ps from the input buffer)::

   410.0  911.6 v input external delay
    46.6  998.8 v _116803_/Y (OR4x1_ASAP7_75t_SL)
    ...
           1209.0   data arrival time
   -55.7  1137.2   library setup time
           -71.8   slack (VIOLATED)

Hold repair then found 6,286 endpoints and inserted 11,549 buffers. Of the buffers whose output reaches a
register, 4,745 drive an SI pin. The chains had been stitched by location only, so each hopped between branches
of different clock gates, and those branches arrive up to 100 ps apart. The mean arrival of each gate's
registers at the slow corner ranged from 440 ps (ingress ports 2 and 3) to 546 ps (the read-side gate), and
fab_clk's registers arrived at 151 to 157 ps.

Two faults were in the post-tree hook. It took only the first clock pin of each register file off the net, so
every wclk stayed on its port's gated net and the builder gave it a branch of its own. The buffer hung on each
rclk was driven from the register's leaf net, one buffer deeper than the register, and arrived 70 ps late.

The global router then reported the scan enable as one net, because the SDC held scan_en by case analysis and
no repair step buffers a constant::

   [WARNING GRT-0281] Net scan_en has a large fanout of 10695 terminals.
   [INFO GRT-0101] Running extra iterations to remove overflow.

Fixes, all in the next run:

- The flow's copy of the SDC leaves scan_en and scan_mode free (FLOW_SCAN_FREE), so that repair builds a buffer
  tree for the enable. Sign-off and the CI placement still hold them by case analysis.
- Chains are stitched by location within each clock gate's registers, so that a chain hops between branches
  only a few times.
- The clock gates are the SLVT cell (34 ps of enable setup), and the pin terms of the ingress wall enable are
  kept apart from the register terms, so that the pins get a shallow tree.
- Every macro clock pin on the clock net is taken off, and the macro's buffer is driven from the net above the
  register's leaf buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 (placed)
     - Run 006 (clock tree, repaired)
   * - Setup WNS, slow (ps)
     - +9.6 (ideal clocks)
     - -65.8
   * - Setup TNS, slow (ps)
     - 0
     - -383.7
   * - Hold endpoints before repair, fast
     - not repaired
     - 6,286
   * - Hold buffers
     - 0
     - 11,549
   * - Core clock latency, slow (ps)
     - ideal
     - 440 to 546 by gate, macros to 632
   * - Area (um2), utilization
     - 15,545, 48.0%
     - 15,982, 49% before repair

Not checked in this run: routing, the clock-pin slew at the typical corner and the port-register skew, because
the run was stopped before those reports.
