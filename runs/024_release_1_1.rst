Run 024: release 1.1, SIGNOFF PASS with every own check
=======================================================

Run 024 is the release run of version 1.1. It was made from a clean clone of main at commit ``b3a6d68``, placed
beside the lock folder, with ``build`` linked to an empty cache folder. ``make finish THREADS=14 CPU_SET=0-10``
started release 1.0's flow from RTL. While it ran, the ECO was moved to release 1.0's global-routed block
(commit ``a0e7ee1``, see below). The clone took that commit by fast-forward, its ``make finish`` was stopped
once ``5_1_grt.odb`` was written and release 1.0's detailed route had begun, and
``make eco-handoff THREADS=14 CPU_SET=0-13`` built release 1.1 from there. No input of the stages up to global
route differs between the two commits, and ``4_cts.odb``, ``5_1_grt.odb`` and ``route.guide`` came out byte for
byte those of run 023, whose block was in turn run 022's.

The views went into commit ``99cae86``. ``signoff run --record`` on the block then wrote release 1.1's rows of
``runs/signoff.csv`` (commit ``effad7a``), and ``make signoff SIGNOFF_ARGS=--release THREADS=14 CPU_SET=0-13``
ran on that commit, on the same build.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Release 1.0's flow to global route (fourteen threads on eleven cores)
     - 1 h 01 min
   * - Resynthesis, cones and the ECO script
     - 5 min
   * - Route stage: detailed route, then the routed-block ECO
     - 2 h 29 min (1 h 38 min and 49 min), 30.0 GB at its peak
   * - Fill, final report, GDS and views with their read-back
     - 20 min
   * - Sign-off with ``--release``
     - 32 min
   * - Own checks
     - 16 min

Why the ECO starts at global route
----------------------------------

Run 023 rerouted only the changed nets of release 1.0's ``6_final.odb`` and stopped on DRT-1231 at
``u_path_assign.enable_output_q[345]/SE``, a pin of a ``scan_en`` buffer net that the ECO never touched. Two
development runs on run 022's block, each on fourteen threads, placed the cause outside the ECO:

* With the nets beside the new cells unrouted as well and each new output driver on its removed gate's site,
  the route stopped at the same pin, with 238 violations counted at 30% of the first iteration.
* With no edit at all (the final database read, the fill removed, the detailed route started), it stopped at
  the same pin with 101 violations at 30%.

So a detailed route of release 1.0's final database read from disk does not converge, whatever the ECO does.
The route stage's own routed-block ECO, in the openroad process that routed every net, goes from about 500 violations
to none (run 022, and this run). The ECO therefore edits ``5_1_grt.odb``, updates the global routes of the
changed nets, and leaves the rest to release 1.0's route stage::

   eco: 5_1_grt.odb holds 73937 cells; cones of 66 outputs, 76 cells
   eco: 76 cells added and 66 output buffers moved
   eco: 67 dead cells removed: _068702_ ... _068769_ _116776_ _116777_ _116778_ place11365
   eco: 65 new drivers put on the sites of removed gates

The 67 removed cells are those of run 023. Legalization moved the 76 new cells by 3.0 um in all and 1.1 um at
most, and no other cell.

Route
-----

The detailed route converged like release 1.0's, from 23,438 violations after the first iteration to none
after the seventh (run 023's base route: 23,202 to none after the eighth). The routed-block ECO then found
setup at SS 11.4 ps below release 1.0's and hold within 1 ps. It split three of the four data nets that
release 1.0 split, and left the fourth (``net10558``) at 301.4 ps of slew, under the limit of 320 ps::

   eco: slow    setup    18.4 ps hold    11.8 ps before the swaps
   eco: fast    setup   250.6 ps hold     6.5 ps before the swaps
   eco: hold round 1 swapped 1 cells, setup 18.4 ps, hold 8.3 ps
   eco: net net9226 split, 45 of 89 loads moved to eco_split_0
   eco: net net11043 split, 40 of 80 loads moved to eco_split_1
   eco: net net10587 split, 14 of 28 loads moved to eco_split_2
   eco: hold_met after the routed-block ECO

Its reroute went from 479 violations to none in four iterations.

Sign-off
--------

The first sign-off, the ``--record`` run, failed ``frozen`` and the ``cells_moved`` goal on eight cells that
had moved since ``5_1_grt.odb``::

   fail placement: 8 changes: _066126_ (was 75.924 39.69 MX, is 76.032 39.42 R0), ...
   fail cells_moved: 8 (at most 0)

The route stage's net splits move them when they legalize the new buffers. A query of the three databases
showed that release 1.0's own route stage had moved the same eight cells to the same places, and that every
cell common to release 1.0's and release 1.1's final blocks sits in the same place except the split buffers,
whose names stand for other nets, because release 1.0 split one net more. The eight cells joined ``frozen.except`` and the goal
allows eight. With that change ``frozen`` and the goal passed (``--only frozen,goals``), and every other check of
the record run had passed. Its figures are the ones that the release run compared.

The release run ended as follows::

   SIGNOFF PASS aucilla_tst-eco: 32 passed; not applicable: antenna, levels
   PASS  frozen       6 of 6 items passed, 399 s
   PASS  faults       7 of 7 items passed, 128 s
   PASS  record       20 of 20 items passed, 0 s
   pass setup/func/SS: 0.018131 ns (at least 0), u_path_assign.decode_q[8]$_SDFFE_PP0P_/QN to u_path_assign.candidate_q[24]$_SDFFE_PP0P_/D
   pass port_skew/func/SS/core_clk: 0.029178 ns (at most 0.04545), ...; 0 of 1084 port registers over
   pass slew/func/TT: 47.523 ps (at most 60), u_conn_mem.page_delay_q[1]$_SDFF_PP0_/CLK; 0 of 10647 pins over
   own-checks: all passed

Every own check passed: scan shift (16 chains of 706, 707 and 378 flip-flops), four-state reset, SLVT share
(5.05%), outline (47.9% placed), stage margins, RC correlation and idle power (1.959 mW against 18.862 mW, 10.39%), so
``make signoff`` ended with status 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (release 1.0)
     - Run 024 (release 1.1)
   * - Setup slack at SS, TT, FF
     - +29.7, +197.6, +248.7 ps
     - +18.1, +199.9, +250.7 ps
   * - Hold slack at SS, TT, FF
     - +13.3, +19.4, +8.9 ps
     - +12.8, +19.6, +9.3 ps
   * - Port-register skew at SS, TT, FF
     - 29.6, 21.1, 16.2 ps
     - 29.2, 20.8, 15.7 ps
   * - Clock-pin slew at TT, data slew at SS
     - 47.9, 289.7 ps
     - 47.5, 297.4 ps
   * - Static drop, VSS and VDD
     - 1.515%, 1.337%
     - 1.515%, 1.337%
   * - Power at TT, standard cells
     - 164.5 mW, 18.9 mW
     - 164.5 mW, 18.9 mW
   * - Cells synthesized, placed
     - 64,956, 66,046
     - 65,186, 66,054
   * - Wire
     - 487,144 um
     - 487,179 um
   * - Stage margins (placement, tree, global route)
     - 0.38%, 0.31%, 0.00%
     - 0.34%, 0.71%, 0.00%
   * - Combinational input-to-output arcs per view
     - 66
     - 0

The setup slack at SS fell by 11.6 ps because the route stage routed the whole block again. The worst path is
still the first-fit loop. The record check allows 2% of the period (18.2 ps) on a slack, and the release run's
figures equal those of the record run.

What was not run
----------------

``make model`` was not run, because the protocol and its RTL did not change. The bench, coverage, mutants,
gate-level runs and faults ran inside the sign-off on release 1.1's patched sources and netlists. The query of
the eight moved cells was a one-off openroad run and is not one of the project's checks.
