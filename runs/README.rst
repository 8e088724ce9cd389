Runs
====

Each row is one run of the flow on the block, at the slow corner for setup and the fast corner for hold, with
5% OCV and the specification's clock uncertainty. Slack before clock tree synthesis uses ideal clocks, and the
register-file and single-port macro timing is typical only, so every slack here is an estimate. Overflow is the
global placer's estimate of congested routing tiles up to run 006, and global route's overflow from run 007 on.
DRC is the router's count at its end and, where a sign-off ran, the sign-off's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), utilization
   * - `001 <001_centre_pair_overlap.rst>`_
     - stand-in
     - macro placement, failed
     -
     -
     -
     -
     -
     - 140 x 196 die
   * - `002 <002_grid_m6_unconnected.rst>`_
     - stand-in
     - power grid, failed
     -
     -
     -
     -
     -
     - 140 x 196 die
   * - `003 <003_constraints_after_scan_swap.rst>`_
     - RTL
     - macro placement, failed
     - -251.9
     - -31,643
     -
     -
     -
     - 140 x 196 die
   * - `004 <004_first_placement.rst>`_
     - RTL
     - detailed placement
     - 0 (+18.2)
     - 0
     - -11.6
     - 0.38%
     -
     - 15,546, 47.9%
   * - `005 <005_placement.rst>`_
     - RTL
     - detailed placement
     - 0 (+9.6)
     - 0
     - -11.6
     - 0.46%
     -
     - 15,545, 48.0%
   * - `006 <006_first_clock_tree.rst>`_
     - RTL
     - global route, stopped
     - -65.8
     - -384
     - +15 (11,549 buffers)
     - not finished
     -
     - 15,982, 49% before hold repair
   * - `007 <007_first_full_pass.rst>`_
     - RTL, shallow ingress gate enable
     - GDS, sign-off in groups
     - -10.5
     - -20.4
     - +1.9
     - 0
     - 0 router violations
     - 9,801 cells and 6,661 macros
   * - `008 <008_stitch_by_location.rst>`_
     - as 007
     - clock tree, stopped
     - -5.6 after repair
     - -1,423
     - not finished
     -
     -
     -

   * - `009 <009_complete_signoff.rst>`_
     - RTL of commit ``28d1221``, packed arrays
     - GDS, complete sign-off (FAIL)
     - +1.4 (after the swap)
     - 0
     - +3.7 at SS, +4.8 at FF
     - 0
     - 0 router violations, then 19,096 layout errors on the written database
     - 9,741 cells and 6,661 macros, 51.2%
   * - `010 <010_swap_in_own_process.rst>`_
     - as 007, routed database of run 007
     - swap, fill and GDS, sign-off in groups
     - +2.5 (after the swap)
     - 0
     - +1.9
     - 0
     - 0 (routing, drc, lvs pass)
     - as 007
   * - `011 <011_clean_routed_signoff.rst>`_
     - RTL of commit ``e89b815`` (frozen RTL)
     - GDS, complete sign-off (only the VSS drop open)
     - +3.9 (after the swap)
     - 0
     - +20.8 at SS, +1.4 at FF
     - 0
     - 0 router violations, drc and lvs pass
     - 9,702 cells and 6,661 macros, 51.1%
   * - `012 <012_m5_strap_width.rst>`_
     - run 009's routed block, grid built again
     - ir check only
     -
     -
     -
     -
     -
     - VSS 2.005% to 1.52% with 0.216 um M5 straps
   * - `013 <013_idle_clock_gates.rst>`_
     - RTL of commit ``056b837`` (clock gates)
     - clock tree, then global route with the wider straps
     - +20.5 after the tree, +14.4 at global route
     - 0
     - 8,342 hold buffers
     - 0
     -
     - idle 1.94 mW at the tree stage
   * - `014 <014_gated_rtl_routed.rst>`_
     - as 013, with 0.216 um M5 straps
     - GDS, sign-off in part
     - +3.7 (after the swap)
     - 0
     - -0.24 at SS on one scan input, +2.7 at FF
     - 0
     - 0 router violations, drc and lvs pass
     - VSS drop 1.51%
   * - `015 <015_hold_cells_at_the_tree.rst>`_
     - as 014, placed database of run 014
     - clock tree only, two variants
     - +20.3 before the hold repair
     - 0
     - 3,732 hold cells (``HB4xp67``) against 8,342 buffers
     -
     -
     - 9,693 cells after the tree
   * - `016 <016_routed_hold_eco.rst>`_
     - as 014, routed database of run 014
     - routed-block ECO, no sign-off
     - +7.0 (after the swaps)
     - 0
     - +7.8 at SS, +0.2 at FF (flow's extraction)
     -
     - 311 after one pass of the incremental reroute, stopped
     - 27 swaps, no wire moved
   * - `017 <017_closure_signoff.rst>`_
     - RTL of commit ``056b837``, files of commit ``c991dfb``
     - GDS, complete sign-off (SIGNOFF PASS)
     - +14.5 (after the swaps)
     - 0
     - +21.5 at SS, +5.8 at FF
     - 0
     - 0 router violations, drc and lvs pass
     - 9,475 cells and 6,661 macros, 50.4%
   * - `018 <018_tree_latency_signoff.rst>`_
     - as 017, files of commit ``25b6367`` and run 018's views (``6c8f1c7``)
     - GDS, complete sign-off (SIGNOFF FAIL: clock-pin slew, data slew)
     - +8.5 (after the swaps)
     - 0
     - +15.6 at SS, +6.5 at FF
     - 0
     - 0 router violations, drc and lvs pass
     - 9,478 cells and 6,661 macros, 50.4%
   * - `019 <019_scan_order_trial.rst>`_
     - as 017, files of commit ``9ff2e10``
     - global route, by design
     - (+65.4)
     - 0
     - 1,891 hold cells after the tree
     - 0
     -
     - 611,303 um of global-route wire
   * - `020 <020_branch_buffers_signoff.rst>`_
     - as 017, files of commit ``c43bd05`` and run 020's views (``2f9de4c``)
     - GDS, complete sign-off (SIGNOFF FAIL: port skew, clock-pin slew, data slew)
     - +26.4 (after the swaps)
     - 0
     - +30.3 at SS, +3.1 at FF
     - 0
     - 0 router violations, drc and lvs pass
     - 9,308 cells and 6,661 macros, 49.9%
   * - `021 <021_clock_groups_signoff.rst>`_
     - as 017, files of commit ``62b3004`` and run 021's views (``5a23bfc``)
     - GDS, complete sign-off (SIGNOFF PASS)
     - +22.5 (after the swaps)
     - 0
     - +14.5 at SS, +8.1 at FF
     - 0
     - 0 router violations, drc and lvs pass
     - 9,272 cells and 6,661 macros, 49.8%
   * - `022 <022_release_1_0.rst>`_
     - as 017, files of commit ``abc3649`` and run 022's views (``8e12f3c``), release 1.0
     - GDS, complete sign-off with ``--release`` (SIGNOFF PASS, every own check passed)
     - +29.7 (after the swaps)
     - 0
     - +13.3 at SS, +8.9 at FF
     - 0
     - 0 router violations, drc and lvs pass
     - 9,272 cells and 6,661 macros, 49.8%
   * - `023 <023_eco_route.rst>`_
     - release 1.0's block rebuilt from commit ``e25b116`` (identical to run 022's), then release 1.1's ECO
       (``d429380``)
     - ECO detailed route, stopped (no convergence)
     -
     -
     -
     -
     - 427 router violations after three iterations
     - 76 cells added and 67 removed
   * - `024 <024_release_1_1.rst>`_
     - release 1.0's flow to global route from commit ``b3a6d68`` (identical to run 022's), then release 1.1's
       ECO and route stage (``a0e7ee1``), signed off at ``effad7a``
     - sign-off, SIGNOFF PASS with ``--release``
     - +18.1 (after the swaps)
     - 0
     - +12.8 at SS, +9.3 at FF
     - 0
     - 0 router violations, drc and lvs pass
     - 9,271 cells and 6,661 macros, 49.8%
   * - `026 <026_release_2_0_first_pass.rst>`_
     - release 2.0's first RTL (``c9ba5a3``), part gates below the port gates
     - detailed route, stopped in its first repair iteration
     - -101.8 placed, +65.0 at global route
     - -14,831 placed, 0 at global route
     - +10.9 at global route
     - 0
     - 19,355 router violations when stopped
     - 9,407 cells with taps at global route, 9,370 after the tree (3,779 hold cells)
   * - `028 <028_release_2_0_routed.rst>`_
     - ``8527104``, release 2.0's RTL with clusters of 16 sinks, BUFx4 delay buffers and a 10 ps hold margin;
       run 027's placement
     - sign-off, SIGNOFF FAIL on hold, port skew and two unlisted crossings; recovery targets met
     - +65.5 at global route, +20.6 at sign-off
     - 0
     - +10.0 at global route, -13.6 at SS and -11.5 at FF at sign-off
     - 0
     - 0 router violations, drc and lvs pass
     - 8,755.4 cells and 6,661 macros, 49.9%; 8,748.9 at global route, 8,717.2 after the tree (1,361 hold
       cells)
   * - `029 <029_phase_change_mend.rst>`_
     - ``9576269``, release 2.0's RTL with the phase-change mend; chains ended near the mean, ECO on the routed
       tree's mean (``4146acb``)
     - detailed route, stopped in the routed-block ECO's swap plan (mended in ``2707699``)
     - -46.4 placed, +67.8 at global route, +9.1 at SS on the routed block
     - -527 placed, 0 at global route
     - +10.0 after the tree, +2.7 at FF on the routed block
     - 0
     - 0 router violations
     - 15,724 with macros and taps at global route, 50%
   * - `030 <030_downsized_mend.rst>`_
     - ``9576269``'s mended RTL; tree edits on mixed nets (``b4a7bfa``), area recovery after global route
       (``4510637``)
     - sign-off, SIGNOFF FAIL on data and clock-pin slew after an ECO without its split, and a crossing name
       (since listed); hold, port skew and recovery targets met
     - -46.4 placed, +67.1 at global route, +10.6 at sign-off
     - 0
     - +9.1 at global route, +2.5 at FF at sign-off
     - 0
     - 0 router violations, drc and lvs pass
     - 8,585.9 cells and 6,661 macros, 49.3%; 8,837.2 at global route before the area recovery
   * - `031 <031_route_stage_repairs.rst>`_
     - ``9576269``'s mended RTL; slew repair 35% below the limit and clock-sink mend after global route
       (``0b2822f`` to ``23b62c8``)
     - sign-off, SIGNOFF OPEN with only ``rebuilt`` open; data and clock-pin slews, hold, port skew and recovery
       targets met
     - -46.4 placed, +67.8 at global route, +16.1 at sign-off
     - 0
     - +9.0 at global route, +2.9 at FF at sign-off
     - 0
     - 0 router violations, drc and lvs pass
     - 8,597.5 cells and 6,661 macros, 49.4%; 8,884.0 at global route before the area recovery
   * - `027 <027_flat_gates.rst>`_
     - ``2480546``, part and port-map gates beside their port and map gates, no dummy loads
     - global route; trial F of the tree on its placement
     - -79.2 placed, +68.5 at global route
     - -5,244 placed, 0 at global route
     - +14.1 at global route
     - 0
     - not routed
     - 9,187 cells with taps at global route; 9,160 after the tree (2,665 hold cells), 9,124 in trial F
   * - `025 <025_release_1_1_repeat.rst>`_
     - release 1.1 from a clean clone of ``01bd68b`` in one ``make signoff``, identical to run 024's
     - sign-off, SIGNOFF PASS with ``--release``
     - +18.1 (after the swaps)
     - 0
     - +12.8 at SS, +9.3 at FF
     - 0
     - 0 router violations, drc and lvs pass
     - 9,271 cells and 6,661 macros, 49.8%

A worst slack in parentheses is positive. Hold is repaired after clock tree synthesis, so the placed figure only
shows how much repair the fast corner will need.

``images/routed.png`` is the routing picture that the flow's final report writes for run 031, reduced by
``make -f flow/flow.mk image-routed`` (ImageMagick's ``convert``). The placement picture of run 007 is ``images/placed.png``. Flip-flops and wrapper cells are coloured by
unit (ingress ports blue, egress ports green, crossbar orange, path assignment purple, connection memory cyan,
frame timing, AHB slave and clock crossing brown), and gates that synthesis renamed are grey.
