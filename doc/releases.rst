Aucilla-TST release notes
=========================

Release 1.1
-----------

Release 1.1 is commit ``effad7a``, signed off by run 024 (``runs/024_release_1_1.rst``) with SIGNOFF PASS
under ``--release`` and every own check passing. It replaces release 1.0 in the chip with the same outline,
pins and LEF. Run 025 (``runs/025_release_1_1_repeat.rst``) repeated the release in one ``make signoff`` with
``--release`` from a clean clone of ``01bd68b`` and an empty build. It rebuilt the same block and views byte for
byte and passed in the same way.

The AHB outputs (``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata[63:0]``) are now driven from the slave's
registers alone, and ``fab_rst_n`` reaches them only through those registers. Release 1.0 forced them idle from
the pin through gates, so the chip had to time a path from its reset controller through the block into its AHB
master. The outputs now go idle on the first ``fab_clk`` edge that samples ``fab_rst_n`` low (interface
document, section Fabric reset on the bus). Every transfer outside reset keeps its cycle behaviour, and the
bench's AHB runs pass unchanged.

The change is ``eco/rtl.patch`` on release 1.0's RTL, which stays in ``rtl/``. ``eco/functional.tcl`` copies
the new output cones of the resynthesized RTL into release 1.0's block after its global route, removes the 67
gates that fed the outputs from the pin, and puts each new output driver on the site of the gate that it
replaces. The script moves no cell of release 1.0. Release 1.0's route stage then routes the block with its routed-block
ECO, and the fill, final report and GDS follow as in release 1.0. ``signoff/aucilla_tst_eco.toml`` signs the
result off, with a ``[frozen]`` table against release 1.0's global-routed block.

The ECO was first written to reroute only the changed nets of release 1.0's final database. That route did
not converge (run 023), and the same detailed route of that database read from disk fails even without an
edit, so the ECO now starts one stage earlier.

.. list-table:: What changed
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Combinational arcs from an input to an output in the Liberty views
     - 66 per view, from ``fab_rst_n`` to the AHB outputs
     - none, and the read-back fails on one
   * - Liberty views
     - slow and fast
     - slow, typical and fast
   * - Hand-off SDCs
     - copies of ``constraints/``, which source a procedure file of the sign-off installation and resolve the port
       budgets when they are read
     - one per mode and corner, with the budgets resolved to a reference pin of the routed block, reading no
       other file
   * - Cells
     - 66,046 placed and routed
     - 66,054: 76 cells of the new output cones added and 67 of the old ones removed by the ECO script, and
       the route stage's hold, swap and split cells planned again
   * - Detailed routes
     - run 022
     - routed again by the route stage, so every wire may differ from release 1.0's
   * - Bench
     - ``reset_fab`` as in release 1.0
     - ``reset_fab`` also resets the slave in the middle of transfers

.. list-table:: What stayed the same
   :header-rows: 1

   * - Item
     - Evidence
   * - LEF, pins and outline
     - ``handoff/aucilla_tst.lef`` is byte for byte release 1.0's, and the sign-off's ``rebuilt`` check of run
       024 compared it with the LEF written from release 1.1's block. ``frozen`` found no change of pins, pin
       order or outline.
   * - Floorplan, placement and clock tree
     - ``frozen`` against release 1.0's ``5_1_grt.odb``: no change of the clock tree or placement beyond the 67
       removed gates and the eight cells that the route stage's net splits move, which sit where release 1.0's
       final block has them
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/scan_shift.sdc`` are release 1.0's

.. list-table:: Figures that moved by more than 2%
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 022)
     - Release 1.1 (run 024)
     - Cause
   * - Setup slack at SS
     - +29.7 ps
     - +18.1 ps
     - The route stage routed the whole block again. The worst path is still the first-fit loop
       (``decode_q[8]`` to ``candidate_q[24]``, was ``candidate_q[65]``), and its wires differ. The change is
       11.6 ps, within the record check's 2% of the period (18.2 ps).
   * - Hold slack at SS and FF
     - +13.3 and +8.9 ps
     - +12.8 and +9.3 ps
     - New routes on the scan-input paths that set hold, under 1 ps either way
   * - Port-register skew at FF
     - 16.2 ps
     - 15.7 ps
     - New routes of the clock tree's leaf nets. The tree's cells and places are release 1.0's.
   * - Data slew at SS
     - 289.7 ps
     - 297.4 ps
     - New routes. The routed-block ECO split three nets instead of four, and left ``net10558`` at 301.4 ps
       at FF, under the limit of 320 ps.
   * - Tree stage margin, share over 60 ps
     - 0.31%
     - 0.71%
     - Crossbar registers that lie close to the margin lost 3.5 ps on average in the new routes
       (``runs/stage_margins.rst``)
   * - Worst ``ahb_hresp`` arc at SS in the views
     - 436.9 ps
     - 393.8 ps
     - The output is now driven from its register through the output buffer alone

Power (164.5 mW), idle power (10.39% against 10.38%), static drop (1.515% and 1.337%), SLVT share (5.05%), utilization, wire length (487,179 um
against 487,144 um) and the bench figures moved by less than 2%. The RC errors moved by less than 2 points
and every layer stays within 3.1% in capacitance.

Release 1.0
-----------

Release 1.0 is commit ``8e12f3c``, signed off by run 022 (``runs/022_release_1_0.rst``). It is the first
release of the block.
