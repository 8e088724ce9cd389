Aucilla-TST release notes
=========================

Release 1.1 (in preparation)
----------------------------

Release 1.1 is not made yet. Its ECO has not yet routed cleanly (run 023,
``runs/023_eco_route.rst``), so ``handoff/`` still holds release 1.0's views
and no figure below is measured on release 1.1's block.

Release 1.1 is release 1.0's routed block with one functional change, made as
an ECO so that the block drops into the chip in release 1.0's place. The AHB
outputs (``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata[63:0]``) are now
driven from the slave's registers alone, and ``fab_rst_n`` reaches them only
through those registers. Release 1.0 forced them idle from the pin through
gates, so the chip had to time a path from its reset controller through the
block into its AHB master. The outputs now go idle on the first ``fab_clk``
edge that samples ``fab_rst_n`` low (interface document, section Fabric reset
on the bus). Every transfer outside reset keeps its cycle behaviour.

The change is ``eco/rtl.patch`` on release 1.0's RTL. ``eco/functional.tcl``
copies the new output cones of the resynthesized RTL into release 1.0's routed
block, removes the gates that fed the outputs from the pin, and reroutes the
touched nets. ``signoff/aucilla_tst_eco.toml`` signs the result off, with a
``[frozen]`` table against release 1.0's block.

.. list-table:: What changed
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Combinational arcs from an input to an output in the Liberty views
     - 66, from ``fab_rst_n`` to the AHB outputs
     - none, and the read-back fails on one
   * - Liberty views
     - slow and fast
     - slow, typical and fast
   * - Hand-off SDCs
     - copies of ``constraints/``, which source a helper of the sign-off
       installation and resolve the port budgets when they are read
     - one per mode with the budgets resolved for the routed block, reading
       no other file
   * - Cells
     - 66,046 placed and routed
     - 76 cells added for the new output cones and 67 removed from the old
       ones, by the ECO script on release 1.0's block
   * - Bench
     - ``reset_fab`` as in release 1.0
     - ``reset_fab`` also resets the slave in the middle of transfers

.. list-table:: What stayed the same
   :header-rows: 1

   * - Item
     - Evidence
   * - LEF, pins and outline
     - to be shown by the ``[[rebuilt]]`` check on ``handoff/aucilla_tst.lef``
       and the ``frozen`` check (pins, pin order, outline). On the unrouted
       ECO block of run 023 the ``frozen`` check passed pins, pin order,
       outline and clock tree.
   * - Floorplan, placement and clock tree
     - the ``frozen`` check on that block: no cell of release 1.0 moved or
       changed size, and only the 67 listed cells were removed
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/scan_shift.sdc`` are release
       1.0's
