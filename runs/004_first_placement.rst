First placement of the RTL
==========================

Synthesis of the RTL gave 67,049 cells with 14,603 um2 of Liberty area, of which 6,464 um2 are the macros'
own Liberty figures. That puts the standard cells at about 8,140 um2, and the scan swap adds 0.073 um2 to each of
10,694 flops, about 780 um2. With some repair buffering on top, the cells need about 9,600 um2, and the macros'
LEF outlines take 6,661 um2. At 50% utilization the core must hold about 32,500 um2, and at 1.4 to 1 that is a
152 x 213 um core. The die is therefore 154 x 216 um, with a 1.08 um margin round the core. The wall channels
were widened from 16 to 20 um at the same time, since the port registers and valid arrays of one wall come to
about 1,300 um2 against a 16 x 134 um channel.

The placed design met setup at the slow corner with ideal clocks, and used 47.9% of the core::

   worst slack max 18.16
   worst slack min -11.57
   check_floorplan: utilization: 47.9% of 32460 um2 (cells 8885, macros 6661), want 45 to 55% ... ok
   check_floorplan: FAIL supply pins: 7988 unconnected supply pins place9809/VDD place9809/VSS place9808/VDD

The flow connects supply pins when it builds the grid, and again only after routing. The port buffers that
global placement adds and the repair buffers of the resizer were left with floating supply pins. The global and
detailed placement hooks now run global_connect, and the check passes.

The early sign-off run on this database found four faults in the constraints:

* Eight exceptions had two-word comments (for example ``# Status acknowledge``), which do not count as a reason.
  Each crossing now has a sentence that gives the bound and why its hold check is dropped.
* In scan shift mode the reset bypass carries core_rst_n straight to the fabric side, so the exception from the
  reset synchronizer's output matched no path there. The shift constraints bound the path from the port instead.
* Scan shift mode loaded the egress ports with 5 fF. The 5 fF load belongs to the functional mode only, so shift
  mode now loads every output with 10 fF.
* fab_rst_n, the scan ports in both modes and every functional port in shift mode had delays that no
  [[timing.port]] entry of the sign-off configuration covered. The configuration now has entries for them.

Before this run, a timing run on the floorplan showed that fab_rst_n reaches ahb_hresp, ahb_hreadyout and
ahb_hrdata through logic only::

   Startpoint: fab_rst_n (input port clocked by fab_clk)
   Endpoint: ahb_hresp (output port clocked by fab_clk)
                     -409.8   slack (VIOLATED)

With the AHB budget of 1,250 ps at both ends of a 2,500 ps cycle, no combinational path from an input to an
output can close. The reset is therefore timed as the output of a register in the system's reset controller,
with an input delay of 500 ps, which leaves the path 340 ps of slack. The RTL could register these outputs
instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - Worst setup slack, slow (ps)
     - +18.2
     - +9.6
   * - Worst hold slack, fast, ideal clocks (ps)
     - -11.6
     - -11.6
   * - Unconnected supply pins
     - 7,988
     - 0
   * - Exceptions without a reason
     - 8
     - 0
   * - Early sign-off
     - FAIL (sdc, exceptions)
     - PARTIAL, 5 passed
