Run 020: register-file input branches, SIGNOFF FAIL on clocks and data slew
===========================================================================

Run 020 is a complete ``make signoff SIGNOFF_ARGS=--record THREADS=12 CPU_SET=0-11`` from a clean clone of main
at commit ``c43bd05``, placed beside the lock folder, with ``build`` linked to an empty cache folder. It was the
first complete run of the fixes made after run 018:

- scan chains linked again after the tree, leaf by leaf in falling order of clock arrival (``5dcabca``)
- repairs after the tree and after global route aiming at those stages' margins (``5959d4e``)
- the tree latency of run 018 for placement (``38dd6bb``) and layer values from runs 017 and 018 (``5d7f917``)
- a routed-block ECO that swaps the drivers of data nets above 300 ps at SS to SLVT (``1c76471``)
- leaf buffers moved to the centre of their flops after the tree (``e526081``)
- a buffer of their own for each macro's inputs on a net that also feeds other logic, ahead of the tree-stage
  repair (``c4ef25f``)

RTL to GDS took 2 h 53 min (detailed route and the ECO 1 h 56 min). As in run 018, the rebuilt Liberty views
differed from the committed ones, so commit ``2f9de4c`` took run 020's views into ``handoff/`` (the LEF was
unchanged) and ``make signoff-run`` ran again on the same block (36 min):

::

   SIGNOFF FAIL aucilla_tst (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, record
   fail port_skew/func/SS/core_clk: 0.055112 ns (at most 0.04545), g_port[6].u_ingress.valid_array_q[65]$_SDFFE_PP0P_/CLK at 0.4306, mean 0.3755; 3 of 1083 port registers over
   fail slew/func/TT: 61.271 ps (at most 60), u_path_assign.output_enable[3]$_SDFF_PP0_/CLK; 4 of 10647 pins over
   fail slew/func/SS: 2 pins over; worst place10583/A 0.3256 ns (at most 0.32), place10587/A 0.3224 ns (at most 0.32)

Of the project's own checks, scan shift, four-state reset, SLVT share (4.86%), outline and idle power (10.30%)
passed, and stage margins (placement) and RC correlation (M2) failed.

Register-file input branches
----------------------------

The tree stage's hold repair had put a 154 ps delay cell at the output of the ingress page bit in run 019,
because one inverter fed both register-file write addresses and the valid-array decode. With a buffer for each
macro's pins on the 160 shared nets (213 branches), the delay cells sit on the branches only. The tree stage
then inserted 1,869 hold cells against 1,882, and the endpoints that lost more than 160 ps between placement
and the tree fell from 390 (1.65%) to 219 (0.93%). The tree stage's result was the same as in the trial on run
019's placement, so the stage repeats exactly at a fixed thread count.

Stage margins
-------------

Placement failed its margin again: 288 endpoints (1.22%) lost more than 160 ps by sign-off, 200 of them
ingress valid-array flops. The tree and global-route stages passed (0.37% over 60 ps, 0.00% over 65 ps). The
99th-percentile losses were 163.9 ps from placement, 49.2 ps from the tree and 34.5 ps from global route.

On ``g_port[5].u_ingress.valid_array_q[42]/D`` the slack went from +371.1 ps at placement to +175.2 ps after the
tree. Two causes add up on that path:

- The launching flop ``u_frame.cycle_q[1]`` is on no clock gate. The builder put eight delay buffers ahead of
  that group, and this flop's clock came at 448 ps, 83 ps after the capturing flop's. The table from run 018
  planned it 30 ps before, because port 5's ingress gate arrived 50 ps later than the mean in run 018 and
  10 ps earlier in run 020. One latency for each group follows the builder only as far as its balance repeats.
- The flop's QN went from 5.6 fF to 18.5 fF once the chain was linked again by leaf, because the scan input
  that it now feeds lies in another part of the block. Its clock-to-output rose from 87 ps to 160 ps. The repair
  after the tree met setup, so it did not buffer the link.

Clock tree
----------

Port skew failed for the first time since run 007: three of the 1,083 port registers at SS, the worst
``g_port[6].u_ingress.valid_array_q[65]`` at 430.6 ps against a mean of 375.5 ps (55.1 ps, limit 45.5). Port 6's
ingress gate sits behind four delay buffers, and the leaf that clocks these three flops hangs from a buffer that
drives 16 loads over 26.2 fF. Clock-pin slew failed at TT on four pins of ``u_path_assign``, 61.3 ps against
60 ps. The ECO had swapped their leaf, ``clkbuf_2_3__f_u_path_assign.request_clk``, to SLVT (65.9 ps at SS
before), which was not enough, and it left ``clkbuf_4_7__f_core_clk_root11655_regs`` at 67.0 ps at SS.

Both misses were already there after the tree. ``make -f flow/flow.mk report-cts`` on the tree-stage database,
with placement parasitics, gives these figures. The leaf-buffer move was not their cause: the tree stage run
again on run 020's placement without it (``CLOCK_LEAF_DISTANCE`` of 100 mm) gave the same figures to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics
     - Run 018
     - Run 020
     - Run 020 without the leaf move
   * - Port skew at SS, core_clk
     - 37.3 ps
     - 51.6 ps
     - 51.6 ps
   * - Clock-pin slew at SS, worst pin
     - 71.2 ps
     - 85.1 ps
     - 85.1 ps
   * - Clock-pin slew at TT, worst pin
     -
     - 77.0 ps
     - 77.0 ps

Run 018's sign-off read 35.3 ps and 70.5 ps (TT), close to its tree, so the tree stage is where the next fix can be
judged, in 15 minutes, before any routing. The tree is not built to the clock slew limit at SS, as the
specification asks: the builder leaves some leaf nets over 60 ps, and only the routed-block ECO's swaps bring
most of them back.

Data slew
---------

``electrical`` failed at SS on two loads of one net, 325.6 ps at ``place10583/A`` against 320 ps. The net has 28
loads spread over 72 um, from a BUFx5 at (73.9, 84.2) um to loads as far as (48.2, 13.0) um. The ECO swapped the
driver to SLVT, which took the slew from 335.8 ps to 325.6 ps only, because the routed wire sets it. The flow's
extraction reads the same 325.6 ps as sign-off.

Hold cells
----------

Hold cells by the class of their endpoints (``make -f flow/flow.mk report-hold-buffers``). The chain order by
leaf took the scan-input class from 2,253 to 442 after the tree, and the total halved.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 018, tree
     - Run 018, final
     - Run 020, tree
     - Run 020, final
   * - scan input
     - 2,253
     - 2,308
     - 442
     - 468
   * - register-file write data
     - 766
     - 826
     - 686
     - 719
   * - register-file address and control, register data
     - in mixed
     - in mixed
     - 5
     - 6
   * - other logic
     - 687
     - 702
     - 705
     - 707
   * - mixed and other
     - 126
     - 128
     - 40
     - 40
   * - total
     - 3,832
     - 3,964
     - 1,878
     - 1,940

RC correlation
--------------

M2 read +7.1% in capacitance (50 nets, 963 um), against -5.3% in run 018 with the earlier values. Every other
layer passed, M7 at -2.3% on 28 nets. M2 carries 92,762 um of this block's wire, but only 1% of it lies on nets
that run at least 90% on M2, so the layer's figure rests on a few short nets whose own errors spread from
-15% to +22%, and it moves by several percent from one run to the next.

After the run
-------------

Two fixes were tried on run 020's own databases, each at the cheapest stage that shows it.

The tree stage was run again on run 020's placement with one more step before the repair: each clock buffer
whose registers see more than 55 ps at SS is upsized by one size, for up to three passes. Two buffers were
upsized in the first pass and one more in each of the next two. The worst clock-pin slew at SS fell from 85.1 to
71.3 ps and the port skew at SS from 51.6 to 48.3 ps, now worst at ``g_port[6].u_ingress.valid_array_q[65]``,
the port register that failed at sign-off. Both are still over, and the flop that keeps the worst slew
(``u_frame.egress_q[0]``) did not improve with the size of its buffer, so its cause lies elsewhere and is not
found yet. The step stays in the flow because it moves both figures the right way. No complete run has judged
it.

The routed-block ECO with the net split was run on run 020's routed database (``5_2_route.odb``, eight
threads). Its planning step read the same slews as sign-off after the swaps and listed two nets, ``net10587``
at 325.6 ps and ``net9226`` at 304.6 ps, and the split moved 14 of 28 and 45 of 89 loads onto two new buffers.
The reroute of the 23 touched nets then swept the whole block and ended with no violation after 1 h 16 min
(480 violations after the first pass, 314 after the second, 0 after the seventh). Planned again on the rerouted
block, no data net was above 300 ps, setup at SS was +26.8 ps and hold at FF +1.4 ps (+26.4 and +1.7 ps before).
The flow's extraction read the same 325.6 ps as sign-off before the split, but sign-off has not been run on the
split block. When the split is needed, it adds about 1 h 20 min to a complete run on eight threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 020
   * - Setup slack, SS / TT / FF
     - +8.5 / +163.3 / +229.4 ps
     - +26.4 / +193.2 / +249.0 ps
   * - Hold slack, SS / TT / FF
     - +15.6 / +17.3 / +6.5 ps
     - +30.3 / +12.0 / +3.1 ps
   * - Port-register skew at SS, core_clk
     - 35.3 ps
     - 55.1 ps (limit 45.5)
   * - Clock-pin slew at TT
     - 70.5 ps
     - 61.3 ps (limit 60)
   * - Data slew at SS
     - 326.5 ps
     - 325.6 ps (limit 320)
   * - IR drop, VDD / VSS
     - 1.340% / 1.676%
     - 1.34% / 1.51%
   * - Power at TT, of which standard cells
     - 164.5 mW, 18.8 mW
     - 164.6 mW, 18.9 mW
   * - Placed cells, cell area
     - 68,103, 9,478 um2
     - 66,405, 9,308 um2
   * - Routed wire
     - 479,552 um
     - 489,217 um
   * - SLVT share
     - 4.47%
     - 4.86%
   * - Stage margins, share over (placement / tree / global route)
     - 0.36% / 0.44% / 0.00%
     - 1.22% / 0.37% / 0.00%
   * - Idle power, standard cells
     - 10.39%
     - 10.30% (1.944 mW against 18.876 mW)
   * - Scan shift, four-state, outline
     - pass
     - pass

Not done in this run: release 1.0, which waits for a SIGNOFF PASS.
