Aucilla-TST release notes
=========================

Release 2.0
-----------

Release 2.0 recovers the standard-cell area and power that release 1.1's register style cost, with the same
ports, pin edges, pin order and function. It is a new implementation from RTL with a new outline, so it has a new
LEF, new pin coordinates and new timing and power figures. It is not released yet. Run 028 is its first routed
block (``runs/028_release_2_0_routed.rst``), signed off without ``--release``. It meets the three recovery targets
and fails hold at ten input-port paths, the skew of three port registers, two crossings whose names synthesis
changed and the idle-power limit, so the release run is still to be made. Release 1.1 remains the signed-off release. The figures
below are run 028's.

Release 2.0 also mends two faults at a phase change of ``ing_sof``. The replay after a swap now copies every
changed slot when the phase moves during it. An ``ing_sof`` at a new phase during the copy may start it again, so
it then ends at most ``N + 5`` cycles after the last such ``ing_sof``. Slot
0 of a frame begun by a phase change is now written, and its parity is checked. Run 028's block is of the RTL
before the mend, and the mended RTL has not been signed off yet.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.1 reset 10,463 of its 10,647 flip-flops, and ASAP7 builds each reset into a gate in front of the D pin.
Release 2.0 keeps a reset only on control state, valid bits, maps and counts that are read before they are
written, and on every register whose value after reset the interface document defines. 5,823 flip-flops keep
it. The argument for every register that lost its reset is in the specification, section Register and reset
style, and the four-state simulation shows it.

.. list-table:: Register census (``runs/register_census.rst``, ``runs/register_census_2_0.rst``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Flip-flops with a synchronous reset
     - 10,463 of 10,647
     - 5,823 of 10,647
   * - AND2x2 cells, OA21x2 cells
     - 3,456, 3,194
     - 1,336, 1,338
   * - Synthesized standard-cell area
     - 8,112.7 um2
     - 7,831.5 um2

.. list-table:: Resets removed and kept, by unit
   :header-rows: 1

   * - Unit
     - Kept
     - Removed
   * - Ingress ports
     - valid bits, the port gate's state, the valid arrays
     - input data and parity, the parity error flag, the read slot and read data
   * - Crossbar
     - none
     - selects, output data and output valid bits
   * - Egress ports
     - the enable pipeline, the read valid bit, the valid arrays, the egress outputs
     - the write slot
   * - Request FIFO
     - the read and write pointers and their Gray copies
     - the entries
   * - Path assignment
     - stage valid and state bits, the maps, the counts and reject status; the active enable maps lose only their
       reset term
     - the data registers of the decode, find, place, remove and compare stages
   * - Connection memory
     - page bits and the replay count
     - the slot delay line and the replay map
   * - Frame timing, AHB-Lite slave, status
     - every register but the status snapshot, which had none
     - none

The valid arrays, which took the largest share of release 1.1's power, are clocked by parts of 16 slots, each
with its own gate, in place of one port gate over all 128 flip-flops. Each request FIFO entry and each port's busy
and output-slot maps have a gate of their own in place of a bank gate and a hold mux. The tree builder places no
dummy loads and clusters up to 16 sinks under each leaf buffer, and the flow shares one tie cell among eight
write-mask pins of a register file.

What the chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - Outline
     - 154 x 216 um (33,264 um2)
     - 151.902 x 211.68 um (32,155 um2), core 149.742 x 209.52 um
   * - Pins
     - integration notes of release 1.1
     - the same edges, layers and order; every pin moves with the smaller die (ingress port 0 from y = 208.908
       to 204.588 um, ``core_clk`` from x = 79.884 to 78.732 um). The integration notes, section Pin map, give
       the new places.
   * - M9 supply straps
     - 14 a net, y = 1.071 to 214.929 um
     - the same 14 a net at the same x places, y = 1.071 to 210.609 um
   * - Liberty arcs at SS (worst of each group in the read-back)
     - ingress setup 319.5 ps of 499 at ``ing_valid[0]``, egress clock-to-output 253.5 ps of 544 at ``egr_sof``,
       AHB setup 537.5 ps and clock-to-output 393.8 ps of 1,250
     - ingress setup 304.9 ps at ``ing_sof``, egress clock-to-output 293.7 ps at ``egr_data[392]``, AHB setup
       594.6 ps at ``ahb_hsize[1]`` and clock-to-output 402.6 ps at ``ahb_hresp``, all within the same budgets
   * - Standard-cell power at TT on the workload
     - 18.862 mW
     - 13.021 mW
   * - Block power at TT on the workload
     - 164.5 mW
     - 158.8 mW, of which 145.8 mW are the macro estimates

Power at SS and FF is in the integration notes, section Power.

.. list-table:: Standard-cell power at TT on the workload, by group (``runs/power/``)
   :header-rows: 1

   * - Group
     - Release 1.1 (run 025)
     - Release 2.0 (run 028)
   * - Clock tree and gates
     - 7.196 mW
     - 3.953 mW
   * - Registers
     - 6.631 mW
     - 4.128 mW
   * - Logic
     - 5.034 mW
     - 4.940 mW
   * - Standard cells
     - 18.862 mW
     - 13.021 mW
   * - Valid arrays, registers and their share of the tree
     - 4.980 mW
     - 0.923 mW

.. list-table:: Figures that moved by more than 2%
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 024)
     - Release 2.0 (run 028)
     - Cause
   * - Standard-cell area
     - 9,270.6 um2
     - 8,755.4 um2
     - resets removed, part gates in place of hold muxes, no dummy loads, clusters of 16 sinks
   * - Standard-cell power
     - 18.862 mW
     - 13.021 mW
     - the valid arrays clocked 16 slots at a time, the smaller tree
   * - Block power
     - 164.5 mW
     - 158.8 mW
     - the standard cells; the macro estimates stay at 145.8 mW
   * - Die
     - 33,264 um2
     - 32,155 um2
     - the outline derived from the smaller cell area
   * - Placed and routed cells
     - 66,054
     - 61,219
     - fewer reset gates, clock buffers and hold cells
   * - Mean clock arrival of ``core_clk`` at SS
     - 374.6 ps
     - 326.5 ps
     - a smaller tree, with clusters of 16 sinks and the part gates beside their port gates (not traced level by
       level)
   * - Hold slack at FF
     - +9.3 ps
     - -11.5 ps
     - a 10 ps hold margin in the flow, against input budgets that sign-off places at another reference register
   * - Port-register skew at SS
     - 29.2 ps
     - 52.0 ps
     - a scan chain's first flip-flop on a late leaf, made a port register after the port window had run
   * - Idle standard-cell power
     - 1.959 mW, 10.39% of full load
     - 2.622 mW, 20.1% of full load
     - the free clock reaches the 160 part, entry and map gates that sit beside their port and map gates, against a
       full load that fell by 31%
   * - Wire length
     - 487,179 um
     - 521,436 um
     - a smaller die with the same 512-bit flows, three times the M7 length
   * - Egress clock-to-output at SS in the views
     - 253.5 ps
     - 293.7 ps
     - not traced; within the same 544 ps budget
   * - SLVT share
     - 5.05%
     - 5.37%
     - not traced; far under the 32% limit
   * - Mutants caught, control draw
     - 16 of 20
     - 17 of 20
     - the new RTL gives a new draw; the full draw catches 26 of 30, with survivor 28 listed as a miss

IR drop (1.541% and 1.363%), utilization, setup slack (+20.6 ps at SS), clock-pin slew and the bench figures
moved by less than 2%.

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
