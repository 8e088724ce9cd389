Run 013: clock gates for idle power, through the clock tree
===========================================================

Run 009's idle-power check failed:

::

   idle_power: idle standard cells: 4.8215 mW over 178857 instances
   idle_power: FAIL idle is 21.98% of full load (at most 15%)

Its power analysis, read cell by cell, showed where the idle slice spent its power. With every port idle and
nothing provisioned, 1,768 of 9,940 ``core_clk`` register clock pins and all 756 ``fab_clk`` ones still toggled.

.. list-table::
   :header-rows: 1

   * - Idle consumer (run 009, routed, TT)
     - Power (uW)
   * - Request-FIFO entries, 512 flip-flops on ``fab_clk``
     - 258
   * - Status snapshot, 154 flip-flops on ``core_clk``
     - 213
   * - First-fit candidate, 128 flip-flops
     - 177
   * - Parity counts, 64 flip-flops
     - 89
   * - Status capture, 154 flip-flops on ``fab_clk``
     - 78
   * - Decode, find and reject registers
     - 132
   * - Buffers on the frame's slot count, mostly ``slot_t[1:0]`` into the enable read
     - 1,045
   * - First loads of those buffers
     - 399
   * - Leaf buffers of the free-running clock branches
     - 1,048

Each of those registers held its value through an enable multiplexer while its clock ran, and the active enable
read (16 multiplexers of 128 inputs) took its select lines from the frame's slot count, which changes every cycle.

The fix (commit ``056b837``) puts the FIFO entries, the status snapshot and capture registers, and path
assignment's request, candidate, placement, reject and count registers behind clock gates whose enables hold every
condition on which the registers load, and reads the active enables at a slot of their own, which follows slot t
while the active configuration holds a branch and stands still while it holds none. A mutant of that slot register
that loads one cycle late after a swap from an empty configuration passed all twelve bench runs. The new
``reswap`` run catches it, since it changes the ``ing_sof`` phase in the cycle of such a swap.

Run 013 took the new RTL through the clock tree in a variant of its own (``VARIANT=gates``, three cores, with the
power grid of 0.12 um M5 straps). The idle check then ran on its clock-tree database with
placement parasitics (``--spef placement``), against run 009's full load, and the same check on run 009's
clock-tree database gave the baseline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (clock tree)
     - Run 013 (clock tree)
   * - Idle standard-cell power
     - 4.829 mW
     - 1.937 mW
   * - Against run 009's full load (21.94 mW)
     - 22.01%
     - 8.83%
   * - Toggling clock pins, ``core_clk`` and ``fab_clk``
     - 1,768 and 756
     - 1,368 and 244
   * - Clock gates
     - 24
     - 28
   * - Worst setup slack after placement (ideal clocks)
     - +3.8 ps
     - -31.2 ps (39 endpoints, reject and candidate registers)
   * - Worst setup slack after the tree and its repair
     - +20.8 ps
     - +20.5 ps
   * - Hold buffers
     - 8,711
     - 8,342

The placement estimate of run 009 (22.01%) agrees with its routed figure (21.98%), so the method serves for a
comparison. The full load of the new netlist was not measured here. Its gated registers also stop during the
workload, so its full load will be somewhat lower and the ratio somewhat higher than 8.83%. The placed slack lost
40 ps on the paths from ``decode_q`` into the reject and candidate registers, which the repair after the tree
recovered. Routing, the final figures and the sign-off of this RTL come with the next complete run.

A second variant (``VARIANT=gates2``) repeated the flow with the 0.216 um M5 straps of commit ``611dac6`` and went
on to global route: no overflow and a worst setup slack of +14.4 ps. The wider straps took 3.6% of the M3 and 4.0%
of the M5 routing resources, and usage stood at 37.5% on M3 and 16.2% on M5, against 37.9% and 16.1% in run 011
with 0.12 um straps and the older RTL. Detailed routing of either variant was not run.
