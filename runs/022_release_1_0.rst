Run 022: release 1.0, SIGNOFF PASS with every own check
=======================================================

Run 022 is the release run of version 1.0. It was made from a clean clone of main at commit ``abc3649``, placed
beside the lock folder, with ``build`` linked to an empty cache folder. ``make handoff THREADS=14 CPU_SET=0-13``
ran first. Its rebuilt Liberty views differed from run 021's, so commit ``8e12f3c`` took them into
``handoff/`` (the LEF was unchanged), and ``make signoff SIGNOFF_ARGS=--release THREADS=14 CPU_SET=0-13`` then
ran on the same block at that commit, rebuilding the views and running the sign-off and the own checks.

RTL to the hand-off views took 3 h 13 min on fourteen threads, 2 h 17 min of it in detailed route and the
routed-block ECO, with 31.4 GB at its peak. The views' rebuild and the sign-off then took 33 min and the own checks 11 min.

::

   SIGNOFF PASS aucilla_tst: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       6 of 6 items passed, 96 s
   PASS  record       20 of 20 items passed, 0 s
   pass port_skew/func/SS/core_clk: 0.029567 ns (at most 0.04545), u_path_assign.find_used_q$_SDFFE_PP0P_/CLK at 0.3449, mean 0.3745; 0 of 1084 port registers over
   pass slew/func/TT: 47.908 ps (at most 60), u_conn_mem.page_delay_q[1]$_SDFF_PP0_/CLK; 0 of 10647 pins over
   own-checks: all passed

The release bars added the planted faults (six of six caught) and the record check, whose figures all lay
within 2% of ``runs/signoff.csv`` from run 021. Every own check passed: scan shift (16 chains), four-state
reset, SLVT share (5.05%), outline (47.9% placed), stage margins, RC correlation and idle power (10.38%), so
``make signoff`` ended with status 0.

A second ``signoff run --record`` on the same build then renewed ``runs/signoff.csv`` with run 022's figures. It
also ended in SIGNOFF PASS, with the same figures as the release run.

What changed from run 021
-------------------------

The only change to the build's inputs is the capacitance of M2 and M7 that the technology set-up writes,
pooled over runs 017, 018, 020 and 021 (commit ``bae2eb9``, M2 0.1755 and M7 0.1550 fF/um). Placement and the
tree do not use those layers' values, and their databases matched run 021's figures exactly (the same
placement slack and tree). Global route read +65.8 ps against +65.5 ps, and the routed block differs from
run 021's in detail only.

RC correlation
--------------

M7 read 3.1% below its value on 23 nets and 1,471 um, and M2 1.5% above on 52 nets. Every layer is within
3.6% in capacitance (M4 at -3.6%) and 0.2% in resistance (``runs/rc_correlation.rst``). The item that run 021 left open is
closed with the third M7 value. The layer figures of M2 and M7 rest on few nets, so they will move by a few
percent from run to run.

ECO
---

The routed-block ECO read +29.8 ps of setup at SS and +5.8 ps of hold at FF before its swaps. One hold round
swapped two cells and took hold at FF to +8.0 ps. Four data nets stayed above 300 ps at SS after three driver
swaps (``net11043`` at 347.3 ps again), and the net split moved half of each net's loads onto a new buffer, as
in run 021. No hold buffer was needed.

::

   eco: slow    setup    29.8 ps hold    12.4 ps after the swaps
   eco: fast    setup   248.7 ps hold     8.0 ps after the swaps
   eco: net net11043 split, 40 of 80 loads moved to eco_split_2
   eco: 4 cells added, 12 cells new or changed, 27 nets to route again

The worst setup paths at SS still run from ``u_path_assign.decode_q[8]`` into the first-fit candidate register
(``candidate_q[65]`` at +29.7 ps), the two-cycle placement loop.

Hold cells
----------

The tree was the same as run 021's, and so were the hold cells by class (``make -f flow/flow.mk
report-hold-buffers``): 1,548 after the tree and 1,600 on the final block (scan input 439 and 457,
register-file write data 321 and 355, register-file address and control plus register data 5 and 5, other
logic 757 and 757, mixed 26 and 26).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 022
   * - Verdict
     - SIGNOFF PASS (``--record``), RC correlation failed
     - SIGNOFF PASS (``--release``), every own check passed
   * - Setup slack, SS / TT / FF
     - +22.5 / +199.2 / +249.6 ps
     - +29.7 / +197.6 / +248.7 ps
   * - Hold slack, SS / TT / FF
     - +14.5 / +17.6 / +8.1 ps
     - +13.3 / +19.4 / +8.9 ps
   * - Port-register skew at SS / TT / FF, core_clk
     - 28.8 / 20.4 / 15.8 ps
     - 29.6 / 21.1 / 16.2 ps
   * - Clock-pin slew at TT
     - 47.9 ps
     - 47.9 ps
   * - Data slew at SS
     - 287.6 ps
     - 289.7 ps
   * - IR drop, VDD / VSS
     - 1.337% / 1.515%
     - 1.337% / 1.515%
   * - Power at TT, of which standard cells
     - 164.5 mW, 18.9 mW
     - 164.5 mW, 18.9 mW
   * - Placed cells, cell area
     - 66,044, 9,272 um2
     - 66,046, 9,272 um2
   * - Routed wire
     - 487,264 um
     - 487,144 um
   * - SLVT share
     - 5.05%
     - 5.05%
   * - Stage margins, share over (placement / tree / global route)
     - 0.40% / 0.26% / 0.00%
     - 0.38% / 0.31% / 0.00%
   * - Idle power, standard cells
     - 10.38% (1.958 mW against 18.861 mW)
     - 10.38% (1.958 mW against 18.862 mW)
   * - RC correlation
     - M7 C -8.3% (FAIL), M2 +2.4%
     - M7 C -3.1%, M2 +1.5%, pass
   * - Hand-off read-back, worst ingress setup arc
     - pass, 319.7 ps
     - pass, 319.0 ps

Not checked in this run: dynamic drop and current density, which no check measures, and a typical-corner
Liberty view, which the hand-off does not provide. The placement margin (160 ps) stays above the 10% of the
period that it aims at.
