Aucilla-TST design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and read only the statement of work and the plan. Each finding below was
worked through with a concrete case, and the plan carries each fix. A second
reading of the plan added findings S1 to S4. Finding E1 comes from chip
integration of release 1.0 and is fixed by the functional ECO of release 1.1. Findings P1 to P5 come from a
review of the release 2.0 plan in the same way, and X1, G1 and C1 are the hazards that the release 2.0 register
style brings. The last column names the bench
run (``test=NAME``) or flow run that covers each finding, as listed in the
Aucilla-TST verification document.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - The single-port connection memory has no write mask. Two adds from different ports placed in one internal slot overwrite each other's lane, and after the swap the first branch reads the wrong input slot.
     - high
     - Every standby write is a read-modify-write in a three-stage add pipeline that still takes one add every two cycles, and each read follows the previous add's write.
     - ``test=remove`` (consecutive adds in one internal slot, checked after the swap), pipeline protocol model
   * - R2
     - Add results cannot reach software at the loop rate, so a remove by internal slot cannot name most branches.
     - high
     - REMOVE names the output port and slot, and the engine finds the internal slot from the standby words. Status keeps a reject count and the first reject. First fit is exact.
     - ``test=remove`` (removes from a 512-add stream), reference model
   * - R3
     - A repeated remove, or one after a clear or a reset, reads stale lanes and clears another branch's busy bit.
     - high
     - A REMOVE is rejected unless the output-slot map holds its output slot.
     - ``test=remove`` (double remove, remove after clear), ``test=reset_core`` (remove after reset)
   * - R4
     - The four slices receive a swap over AHB at different times, so for one frame the chip's word mixes two configurations.
     - high
     - Input ``ing_swap`` from the chip's frame generator. SWAP only arms, and the swap takes effect with the first frame whose ``ing_sof`` comes with ``ing_swap`` while armed.
     - ``test=swap`` (``ing_swap`` before, at and long after arming, exact frame checked)
   * - R5
     - The engine resumes while the egress-address stage still replays the last slots, so an engine access and a replay write meet on one single-port macro.
     - medium
     - The engine places nothing until the egress-address stage has replayed the last internal slot.
     - ``test=swap`` (branches at internal slots 125 to 127, swap, add right after), pipeline protocol model
   * - R6
     - A reprovisioning right after a swap waits for slot 0 and for the replay, and misses 1,100 cycles.
     - high
     - A CLEAR ends a replay. The figure counts from the CLEAR's beat with no swap pending.
     - ``test=workload`` (``FIGURE reprovision_cycles``)
   * - R7
     - A reset of one domain alone resets only its own FIFO pointer, so old entries are replayed or unread ones overwritten.
     - high
     - Each reset is carried into the other domain, the FIFO and status handshake are held in reset on both sides, unread requests are discarded, and the slave answers ERROR while the core domain is in reset.
     - ``test=reset_core``, ``test=reset_fab`` (each alone, mid-traffic and mid-provisioning, minimum length)
   * - R8
     - With a release synchronizer on ``fab_rst_n``, the first write after reset is lost but ends OKAY.
     - high
     - ``fab_rst_n`` is used without a release synchronizer. A write in the first cycle after it is held with wait states until the FIFO is ready and then queued.
     - ``test=reset_fab`` (write in the first cycle after reset)
   * - R9
     - At ``SLOTS`` = 48, a per-side limit of 64 lets first fit fail below 96 internal slots.
     - high
     - The provisioning rule is ``SLOTS`` branches per port side, and first fit searches the ``2 x SLOTS`` live slots only.
     - reference model, SLOTS = 48 simulation (outside the sign-off bench)
   * - R10
     - A register file's clock pins on a shared leaf delay their neighbours, and gated branches open skew beyond the 30 ps window at port registers.
     - medium
     - Each macro's clock pins get a leaf buffer of their own. Each wall's port registers hang on one gate, and the walls are matched.
     - ``make -f flow/flow.mk report-cts`` and the sign-off clocks check: run 007 had 2 of 1,084 port registers over the window at SS (48.7 ps), run 009 none (37.2 ps at SS, 26.4 at TT, 20.1 at FF)
   * - R11
     - Gates tied to provisioning freeze state: an output register keeps a valid word, a re-enabled page replays old words, a gate closed in reset leaves outputs unknown.
     - high
     - Ingress groups are gated by port activity, and an ingress port closes only once neither page holds a valid word. Read side, crossbar and egress open when a swap is armed and close after a drain of four frames. Every gate is open in scan mode, and all but the status snapshot's (which must hold in reset) in reset.
     - ``test=idle`` (idle, active, idle), ``test=frame`` (ports idle across a late ``ing_sof``, which found the ingress gate closing with valid words left until commit ``e7a1104``), ``test=reset_core`` (core reset of ports whose gates have closed), four-state reset simulation
   * - R12
     - The datapath carries at most 281.6 Gb/s at 909 ps, so a figure compared with 282 fails at full load.
     - medium
     - The limit compares 281.6 Gb/s, the target's own definition. The bench measures whole frames in steady state and prints the occupancy.
     - ``test=workload`` (``FIGURE throughput_gbps``)
   * - S1
     - A reset carried into the other domain asserts asynchronously into that domain's synchronous logic, so one bit of a pointer clears and another does not, and a running engine executes a stale entry.
     - high
     - Assertion and release of each carried reset are both synchronized, and a side clears its pointers only once it sees the other side held in reset.
     - ``test=reset_cross`` (resets in each cycle of a transfer between the clocks)
   * - S2
     - An ingress port that goes idle stops its clock with both pages marked valid, and the output repeats its last two frames as valid data.
     - high
     - An ingress group closes only after two whole frames of invalid words, one into each page.
     - ``test=idle`` (a port that goes idle after filling both pages)
   * - S3
     - Requests queued behind an armed swap fill the FIFO, the slave stalls the bus, and the status reads and other slices' writes that must come before ``ing_swap`` cannot be made.
     - high
     - While a swap is armed and the FIFO is full, a write to REQUEST ends in ERROR and its requests are discarded. Status reads never wait.
     - ``test=ahb`` (write while armed and full)
   * - S4
     - A CLEAR that follows a SWAP in one write empties the busy maps before the swap takes effect, so every connection drops.
     - high
     - Once a swap is armed, no later request of any kind executes until the swap has taken effect.
     - ``test=swap`` (swap and clear in one write), message protocol model
   * - E1
     - Release 1.0 forces ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` idle from the ``fab_rst_n`` pin through gates. The chip must then time a path from its reset controller through the block into the AHB master in one ``fab_clk`` cycle (2,210 ps of 2,500 ps in run 022), and the views carry 66 combinational arcs from an input to outputs.
     - medium
     - The outputs are driven from the slave's registers only, which clear on the first ``fab_clk`` edge of the reset and then give the idle response. A write whose data phase ends on that edge is not executed.
     - ``test=reset_fab`` (reset in an address phase, in a held write's data phase, in a read's data phase and in the first cycle of an ERROR, outputs checked on each edge), planted fault ``reset_outputs_from_pin``, hand-off read-back (no combinational arc from an input to an output), run 024
   * - P1
     - The die cap was taken from the sign-off's cell area alone, but the outline check also counts the taps, about 230 um2. At 8,800 um2 of cells the 50% rectangle is about 151.9 x 211.8 um, over a 31,800 um2 cap.
     - high
     - The die cap is 32,200 um2, on the outline check's basis, and the check holds the rectangle within 1% of the routed cells and taps with the macros.
     - ``make outline`` on the routed block and the sign-off goal on ``die_area_um2``, in the release 2.0 run
   * - P2
     - A goal on the total power leaves 0.02 mW for the macro figure, which follows the macros' pin activity.
     - high
     - The goal is on ``power_mw - macro_power_mw``, at most 17.0 mW, and ``power_mw`` is recorded beside it.
     - the goals of the release 2.0 run, and ``runs/power/power_by_unit.py``, whose total must match the same figure
   * - P3
     - The status capture registers read zero until refreshed, and the maps are read after reset, so removing either reset changes what the interface defines. The banks first named for new gates were gated at bank level already.
     - high
     - A register keeps its reset wherever the interface defines its value after reset. New gates go on the parts of banks that are written a part at a time, where the power table shows that they pay.
     - four-state simulation, extended to the outputs and to every reset-keeping register, and seen to fail on busy maps without their reset (``make test-four-state``); the locked bench
   * - P4
     - A new clock gate has no row in the planned tree-latency table, so the floorplan stops. A table from the old tree then misjudges the placement margin on the new outline.
     - medium
     - A new gate takes the row of the gate whose registers it takes over (``TREE_LATENCY_TAKEOVER``, or the gate above it). The table is generated again from release 2.0's first routed tree, and a failing margin is set again by its own rule before the run that judges it.
     - the stage-margin table of the release 2.0 run, with the run that set each margin
   * - P5
     - A recovery target that is missed and listed as pending cannot pass ``--release``.
     - medium
     - The release run is then made without ``--release`` and ends SIGNOFF OPEN with that row alone. The README says that release 2.0 is not signed off on it and that release 1.1 stays the signed-off release.
     - the release 2.0 run's record
   * - X1
     - A register that loses its reset feeds an output, a decision or a reset-keeping register before it is written, so an unknown or random value reaches the pins after reset.
     - high
     - Each removed reset has its argument in the specification (section Register and reset style). Registers behind an unknown index are selected by their valid bit, not shifted by the index.
     - four-state simulation (``make four-state``) and its planted case ``standby_maps_no_reset`` (``make test-four-state``); the sign-off's gate-level runs, which start every register at a random value
   * - G1
     - A part gate whose enable misses one of its part's writes, for example the in-order clear of an egress valid bit, leaves a stale bit, and the port sends an old word as valid.
     - high
     - Each part gate's enable is built from the same terms as the writes of its part.
     - ``test=remove`` and five other runs, planted fault ``egress_part_gate_no_clear``
   * - C1
     - A gate on the request FIFO entries that opens for another entry's write changes an entry that the core side may be reading, across the clock crossing.
     - high
     - Each entry's gate opens only for its own write and in a link reset, so an entry changes only on its own ``fab_clk`` write and is read only behind the synchronized write pointer, as before.
     - ``test=workload`` and ten other runs, planted fault ``entry_gate_any_write``; the sign-off's crossings check
