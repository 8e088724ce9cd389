Run 016: hold and clock slew on the routed block
================================================

Run 014 missed hold at the slow corner by 0.24 ps at sign-off (``scan_in[3]`` into the scan input of
``u_frame.page_delay_q[2]``), and its worst clock pin had 57.1 ps of slew at the typical corner against a limit of
60 ps. The routed-block stage only swapped cells to SLVT on failing setup paths, so it could make hold worse and
never better. Run 016 tried two repairs on run 014's routed database (``5_2_route.odb`` of ``VARIANT=gates2``,
copied into a variant of its own) with all three sign-off corners loaded and the block's own extraction.

::

   eco: slow    setup     3.7 ps hold    -5.9 ps before the swaps
   eco: typical setup   160.8 ps hold    -0.2 ps before the swaps
   eco: fast    setup   227.5 ps hold    -2.5 ps before the swaps

The worst clock pins sit on the two leaf nets of the gated ``u_conn_mem.read_clk`` branch, each driven by a
``BUFx8`` across 13 or 16 registers spread over the connection memory: 63.3 ps at SS and 57.1 ps at TT on the
worst pin.

The first repair inserted hold buffers (``repair_timing -hold``, 8 ps margin), legalized them and destroyed the
wires of the 39 nets of the 20 new or moved cells, then routed again with ``global_route -end_incremental`` and
``detailed_route``. The router swept every worker of the block, as in a full run, and left 311 violations
after its first pass (28 minutes on nine cores, 28 GB). It had reached 30% of its second pass after another nine
minutes when the run was stopped, because it would have added an hour or more to every complete run.

The second repair keeps every wire. Each flavor of an ASAP7 cell has the same layout, so in the extraction
process the plan swaps the drivers of clock pins slower than 55 ps at SS to SLVT, slows hold paths below 8 ps
through cells with at least 20 ps of setup to spare (SLVT to LVT to RVT), and then speeds up setup paths below
5 ps through cells with at least 10 ps of hold to spare. Buffers and rerouting are kept for hold misses that the
swaps leave.

::

   eco: hold round 1 swapped 9 cells, setup 3.7 ps, hold 0.2 ps
   eco: setup round 1 swapped 16 cells, setup 7.0 ps, hold 0.2 ps
   eco: slow    setup     7.0 ps hold     7.8 ps after the swaps
   eco: typical setup   160.8 ps hold     6.5 ps after the swaps
   eco: fast    setup   227.5 ps hold     0.2 ps after the swaps

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Before
     - After 27 swaps
   * - Hold, SS / TT / FF
     - -5.9 / -0.2 / -2.5 ps
     - +7.8 / +6.5 / +0.2 ps
   * - Setup, SS
     - +3.7 ps
     - +7.0 ps
   * - Worst clock-pin slew, SS
     - 63.3 ps
     - 59.8 ps

Writing the new plan showed that the old setup swap had compared ps values against margins given in seconds, so
its 5 ps setup target and 10 ps hold guard had both acted as 0. The SLVT driver takes only 3.5 ps off the worst
clock pin, which leaves about 6 ps of headroom at TT. Sizing the leaf buffer up, or splitting the leaf, would
take more and needs placement, so it belongs in the tree step. No sign-off ran on this variant, and the figures
are the flow's, which read hold about 5 ps lower than the sign-off did on run 014.
