Run 021: clock groups aligned after the tree, SIGNOFF PASS
==========================================================

Run 021 is a complete ``make signoff SIGNOFF_ARGS=--record THREADS=14 CPU_SET=0-13`` from a clean clone of
main at commit ``62b3004``, placed beside the lock folder, with ``build`` linked to an empty cache folder. As in
runs 018 and 020, ``make handoff`` ran first. Its rebuilt Liberty views differed from the committed ones, so
commit ``5a23bfc`` took run 021's views into ``handoff/`` (the LEF was unchanged), and ``make signoff`` then ran
on the same block, rebuilding the views and running the sign-off and the own checks.

RTL to GDS took 3 h 10 min on fourteen threads, 2 h 13 min of it in detailed route and the routed-block ECO,
with 30.3 GB at its peak. The sign-off took 30 min.

::

   SIGNOFF PASS aucilla_tst: 30 passed; not applicable: frozen, antenna, levels, record
   pass port_skew/func/SS/core_clk: 0.028827 ns (at most 0.04545), u_path_assign.find_used_q$_SDFFE_PP0P_/CLK at 0.3455, mean 0.3744; 0 of 1084 port registers over
   pass slew/func/TT: 47.914 ps (at most 60), u_conn_mem.page_delay_q[1]$_SDFF_PP0_/CLK; 0 of 10647 pins over
   pass slew/func/SS: 0 pins over; worst g_port[1].u_ingress.data_q[2]$_SDFF_PP0_/SI 0.2876 ns (at most 0.32)

Of the project's own checks, scan shift (16 chains, 10,645 flops), four-state reset, SLVT share (5.05%),
outline (47.9% placed), stage margins (placement 0.40%, tree 0.26%, global route 0.00%) and idle power (10.38%)
passed. RC correlation failed on M7, so ``make signoff`` ended with exit status 2.

Clock tree edits
----------------

Run 020's tree-stage database already showed both clock misses, so the fix was judged on run 020's placement at
the tree stage (``make -f flow/flow.mk report-cts``, placement parasitics), in 15 minutes a trial. The clock
arrivals at SS of the tree with upsizing only (commit ``405ec3c``), grouped by the nearest clock gate above each
register, showed where the skew came from. Each
gated group was tight (2 to 30 ps wide), but the group means lay between 365.0 and 434.2 ps against a clock mean
of 386.4 ps. The port 6 ingress group sat 48 ps late, behind four delay buffers, the ungated group 24 ps late
behind eight, and ``u_path_assign.find_used_q`` sat 47 ps early on a leaf of its own. The worst clock-pin slews
came from wire, not from drivers. The leaf of ``u_frame.egress_q[0]`` was a BUFx24 after upsizing and still gave
68 ps at SS, 19.5 ps of wire delay to flops far apart, and an upper egress net drove 16 leaf buffers over 64 um
from one BUFx8.

The post-tree hook now edits the tree in three steps (``clock/tree_edit.tcl``, commit ``62b3004``). A group
more than 13 ps late is hung on the input net of the buffer above its gate, and a group as early gets a delay
buffer. A leaf with port registers more than 30 ps early gets a delay buffer. A clock net with a pin over 55 ps
at SS has its driver upsized, and is then split if still over.

.. list-table::
   :header-rows: 1

   * - Tree stage on run 020's placement
     - Run 020 (``c43bd05``)
     - Upsizing only (``405ec3c``)
     - Three edits (``62b3004``)
   * - Port skew at SS, core_clk
     - 51.6 ps
     - 48.3 ps
     - 28.3 ps
   * - Port skew at FF, core_clk
     - not read
     - 30.8 ps
     - 14.6 ps
   * - Insertion at SS, min to max
     - not read
     - 339.2 to 436.0 ps
     - 358.8 to 407.2 ps
   * - Clock-pin slew at SS, worst pin
     - 85.1 ps
     - 71.3 ps
     - 63.2 ps (``macro_clkbuf_1/Y``)
   * - Clock-pin slew at TT, worst pin
     - 77.0 ps
     - not read
     - 51.7 ps
   * - Hold cells after the tree
     - 1,878
     - not counted
     - 1,548

The loss from placement to the tree fell too, because the ungated group no longer launches late into the
gated ones: its 99th percentile went from 159.0 to 155.1 ps, and 1,655 endpoints lost more than 100 ps against
2,121.

The complete run built the same tree as the trial, to 0.1 ps in every figure of the tree report, although it
ran on fourteen threads and with the new M2 value. Sign-off then read 28.8 ps of port skew at SS and 47.9 ps of
clock-pin slew at TT, against 55.1 and 61.3 ps in run 020. Its port skew lay 0.5 ps above the tree stage's.

Data slew
---------

The ECO's swaps left four data nets above 300 ps at SS, from 301.9 to 359.6 ps (``net11043``, 80 loads, whose
driver was already SLVT). The net split moved the farther half of each net's loads onto a new BUFx4f, and the
reroute of the 27 touched nets ended clean in about 35 minutes on fourteen threads. Planned again, no net was
above 300 ps, setup at SS was +22.5 ps and hold at FF +8.1 ps, so no hold buffer was needed. Sign-off read a
worst data slew of 287.6 ps at SS (limit 320).

Worst setup paths
-----------------

The worst setup paths at SS after the swaps all run from ``u_path_assign.decode_q[8]`` into the first-fit
candidate register (``u_path_assign.candidate_q[25]`` at +22.5 ps, ``[24]`` at +22.6 ps, ``[26]`` at +23.3 ps,
``[12]`` and ``[30]`` at +25.8 ps). This is the two-cycle placement loop that the requirements name as a known
risk.

Hold cells
----------

Hold cells by the class of their endpoints (``make -f flow/flow.mk report-hold-buffers``). The register-file
write-data class halved against run 020. The tree edits are the only change ahead of that repair, but which of
them took the class down was not traced.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 020, tree
     - Run 020, final
     - Run 021, tree
     - Run 021, final
   * - scan input
     - 442
     - 468
     - 439
     - 457
   * - register-file write data
     - 686
     - 719
     - 321
     - 355
   * - register-file address and control, register data
     - 5
     - 6
     - 5
     - 5
   * - other logic
     - 705
     - 707
     - 757
     - 757
   * - mixed and other
     - 40
     - 40
     - 26
     - 26
   * - total
     - 1,878
     - 1,940
     - 1,548
     - 1,600

The final count holds the 52 hold buffers (BUFx2) that the repair after global route inserted. The ECO added
none.

Stage margins
-------------

All three stages passed. The placement stage, which runs 017 and 020 had failed, lost more than its 160 ps
margin on 95 endpoints (0.40%, against 1.22% in run 020), 45 of them register-file inputs of the connection
memory. The 99th-percentile losses were 145.6 ps from placement, 47.1 ps from the tree and 34.1 ps from global
route. The ungated group, which launched the worst paths of run 020 83 ps late, now lies within 13 ps of the
clock's mean. The placement margin still stays above the 10% of the period that it aims at.

RC correlation
--------------

M2 passed at +2.4% with its value pooled over runs 017, 018 and 020. M7 failed at -8.3% on 24 nets and 1,514 um
(run 020: -2.3% on 28 nets). The per-net errors on M7 spread from -23.2% to +25.1% over the middle 80%, so a
layer figure from 24 nets moves by several percent from run to run. A least-squares fit of the extracted
capacitance over all 11,191 nets of at least 10 um was tried as a better measure, but it read M2 10.4% above its
value, which suggests that the short M2 pieces of mixed nets (pin access) carry more capacitance per um than long
M2 runs. That was not traced further. The fit is no better a measure of the value that placement uses, and the
check was left as it is. The next fix pools M2 and M7 over runs
017, 018, 020 and 021 by wire length (M2 0.1755 fF/um, M7 0.1550 fF/um), in commit ``bae2eb9``. The run
that judges it will be the third value for M7.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 021
   * - Verdict
     - SIGNOFF FAIL (clocks, electrical)
     - SIGNOFF PASS
   * - Setup slack, SS / TT / FF
     - +26.4 / +193.2 / +249.0 ps
     - +22.5 / +199.2 / +249.6 ps
   * - Hold slack, SS / TT / FF
     - +30.3 / +12.0 / +3.1 ps
     - +14.5 / +17.6 / +8.1 ps
   * - Port-register skew at SS, core_clk
     - 55.1 ps (limit 45.5)
     - 28.8 ps
   * - Clock-pin slew at TT
     - 61.3 ps (limit 60)
     - 47.9 ps
   * - Data slew at SS
     - 325.6 ps (limit 320)
     - 287.6 ps
   * - IR drop, VDD / VSS
     - 1.34% / 1.51%
     - 1.337% / 1.515%
   * - Power at TT, of which standard cells
     - 164.6 mW, 18.9 mW
     - 164.5 mW, 18.9 mW
   * - Placed cells, cell area
     - 66,405, 9,308 um2
     - 66,044, 9,272 um2
   * - Routed wire
     - 489,217 um
     - 487,264 um
   * - SLVT share
     - 4.86%
     - 5.05%
   * - Stage margins, share over (placement / tree / global route)
     - 1.22% / 0.37% / 0.00%
     - 0.40% / 0.26% / 0.00%
   * - Idle power, standard cells
     - 10.30% (1.944 mW against 18.876 mW)
     - 10.38% (1.958 mW against 18.861 mW)
   * - RC correlation
     - M2 C +7.1% (FAIL)
     - M7 C -8.3% (FAIL), M2 +2.4%
   * - Scan shift, four-state, outline
     - pass
     - pass
   * - Hand-off read-back, worst ingress setup arc
     - pass, 331.7 ps
     - pass, 319.7 ps

Not done in this run: release 1.0, which comes from its own clean-checkout run with ``--release``.
