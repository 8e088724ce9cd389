Run 014: the gated RTL and wider M5 straps, routed
==================================================

Run 014 carried run 013's second variant (``VARIANT=gates2``: the RTL of commit ``056b837`` with its clock gates,
M5 straps of 0.216 um) on through detailed routing, the SLVT swap, fill and the GDS on eleven cores, with the flow
files of commit ``13ce225``. Detailed routing ended with no violation. The sign-off then ran in part
(``signoff run --only routing,drc,lvs,ir,power,slack,electrical,clocks,grid`` with a copy of the configuration
that points at the variant), so this is no sign-off of the block.

::

   eco: setup -11.6 ps, hold -5.9 ps before the swap
   eco: round 1 swapped 27 cells, setup 3.7 ps
   fail hold/func/SS: -0.000236 ns (at least 0), scan_in[3] to u_frame.page_delay_q[2]$_SDFF_PP0_/SI; 1 of 23024 endpoints miss
   SIGNOFF FAIL gates2 (not signed off): 8 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 (frozen RTL, 0.12 um M5)
     - Run 014 (gated RTL, 0.216 um M5)
   * - Worst setup slack, SS / TT / FF
     - +3.9 / +155 / +219 ps
     - +3.7 / +153 / +221 ps
   * - Worst hold slack, SS / TT / FF
     - +20.8 / +13.7 / +1.4 ps
     - -0.24 / +5.8 / +2.7 ps
   * - IR drop VSS / VDD
     - 2.005% / 1.857%
     - 1.51% / 1.34%
   * - Port-register skew at SS (core_clk), clock-pin slew at TT
     - 37.8 ps, 45.6 ps
     - 26.3 ps, 57.1 ps
   * - Power at TT, of which standard cells
     - 167.3 mW, 21.6 mW
     - 165.5 mW, 19.8 mW
   * - routing, drc, lvs, electrical, grid
     - pass
     - pass

The wider straps route and pass drc and lvs, and the VSS drop is within its limit. One scan input misses hold
at the slow corner by 0.24 ps, into the scan input of a frame-timing register, a path that the flow's hold
repair should cover. The clock-pin slew rose to 57.1 ps, 2.9 ps under its limit. Idle power was not measured on
this routed block. Against its own full load (19.8 mW), run 013's idle figure of 1.94 mW would be 9.8%. The
gated RTL's complete run from a clean checkout is still to be made.
