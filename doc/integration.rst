Aucilla-TST integration notes
=============================

Aucilla-TST is one 64-bit slice of a strictly nonblocking time-space-time
switch for eight 100G OTN line ports. A chip carries four slices in lockstep,
each switching 64 bits of every port's 256-bit word. The block is one flat
level, ``aucilla_tst``, 154 um wide and 216 um tall in ASAP7, with 22 SRAM
macros inside. It runs on two asynchronous clocks (``core_clk`` at 1.1 GHz for
the datapath, ``fab_clk`` at 400 MHz for the AHB-Lite slave that takes the
provisioning requests) and has sixteen scan chains stitched in the layout.
What the block does at its ports and registers is given in the Aucilla-TST
interface document. These notes give what you need to place, clock, power,
time and test it on your chip.

Each measured figure below sits in a table with its source. They come from
run 022, the release run of version 1.0 (commit ``8e12f3c``, SIGNOFF PASS
with ``--release``), and from the views that its ``make handoff`` wrote,
which are the ones committed in ``handoff/``.

Pin map
-------

The signal pins lie on the die edge, on M4 on the west and east edges and
on M5 on the north and south edges. Positions are pin centres in um from the
block's lower left corner. The floorplan generator places them from the die
and the macro sizes, and the abstract in the hand-off views holds the shape
of each pin.

Each port's pins lie in a band of 16.8 um beside its register file, port 0 to
the north. Within a band the pins are about 0.23 um apart on M4 tracks. The
egress bands mirror the ingress bands, so port p enters and leaves the block
at the same height. Port p takes ``ing_data`` and ``egr_data`` bits
``64p+63`` to ``64p``.

.. list-table:: West edge, M4, listed from the north-west corner
   :header-rows: 1
   :widths: 18 56 26

   * - Group
     - Pins, north to south
     - Centre y (um)
   * - Ingress port 0
     - ``ing_valid[0]``, ``ing_parity[0]``, ``ing_data[63]`` down to ``ing_data[0]``
     - 208.908 to 194.124
   * - Ingress port 1
     - ``ing_valid[1]``, ``ing_parity[1]``, ``ing_data[127]`` down to ``ing_data[64]``
     - 192.108 to 177.324
   * - Ingress port 2
     - ``ing_valid[2]``, ``ing_parity[2]``, ``ing_data[191]`` down to ``ing_data[128]``
     - 175.308 to 160.524
   * - Ingress port 3
     - ``ing_valid[3]``, ``ing_parity[3]``, ``ing_data[255]`` down to ``ing_data[192]``
     - 158.508 to 143.724
   * - Ingress port 4
     - ``ing_valid[4]``, ``ing_parity[4]``, ``ing_data[319]`` down to ``ing_data[256]``
     - 141.708 to 126.924
   * - Ingress port 5
     - ``ing_valid[5]``, ``ing_parity[5]``, ``ing_data[383]`` down to ``ing_data[320]``
     - 124.908 to 110.124
   * - Ingress port 6
     - ``ing_valid[6]``, ``ing_parity[6]``, ``ing_data[447]`` down to ``ing_data[384]``
     - 108.108 to 93.324
   * - Ingress port 7
     - ``ing_valid[7]``, ``ing_parity[7]``, ``ing_data[511]`` down to ``ing_data[448]``
     - 91.308 to 76.524
   * - Frame marks
     - ``ing_sof``, ``ing_swap``
     - 73.500, 72.492

.. list-table:: East edge, M4, listed from the north-east corner
   :header-rows: 1
   :widths: 18 56 26

   * - Group
     - Pins, north to south
     - Centre y (um)
   * - Egress port 0
     - ``egr_valid[0]``, ``egr_parity[0]``, ``egr_data[63]`` down to ``egr_data[0]``
     - 208.908 to 194.124
   * - Egress port 1
     - ``egr_valid[1]``, ``egr_parity[1]``, ``egr_data[127]`` down to ``egr_data[64]``
     - 192.108 to 177.324
   * - Egress port 2
     - ``egr_valid[2]``, ``egr_parity[2]``, ``egr_data[191]`` down to ``egr_data[128]``
     - 175.308 to 160.524
   * - Egress port 3
     - ``egr_valid[3]``, ``egr_parity[3]``, ``egr_data[255]`` down to ``egr_data[192]``
     - 158.508 to 143.724
   * - Egress port 4
     - ``egr_valid[4]``, ``egr_parity[4]``, ``egr_data[319]`` down to ``egr_data[256]``
     - 141.708 to 126.924
   * - Egress port 5
     - ``egr_valid[5]``, ``egr_parity[5]``, ``egr_data[383]`` down to ``egr_data[320]``
     - 124.908 to 110.124
   * - Egress port 6
     - ``egr_valid[6]``, ``egr_parity[6]``, ``egr_data[447]`` down to ``egr_data[384]``
     - 108.108 to 93.324
   * - Egress port 7
     - ``egr_valid[7]``, ``egr_parity[7]``, ``egr_data[511]`` down to ``egr_data[448]``
     - 91.308 to 76.524
   * - Frame mark
     - ``egr_sof``
     - 73.260

The west and east edges carry no pins below y = 72 um. The north edge holds
the AHB-Lite port over the centre of the block, inputs to the west of the
clocks and outputs to the east, with the pins about 0.41 um apart.

.. list-table:: North edge, M5, listed from the north-west corner
   :header-rows: 1
   :widths: 18 56 26

   * - Group
     - Pins, west to east
     - Centre x (um)
   * - AHB-Lite inputs
     - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_htrans[1]``,
       ``ahb_htrans[0]``, ``ahb_hsize[2]`` down to ``ahb_hsize[0]``,
       ``ahb_haddr[7]`` down to ``ahb_haddr[0]``, ``ahb_hwdata[63]`` down to
       ``ahb_hwdata[0]``
     - 45.804 to 78.012
   * - Clocks and resets
     - ``fab_rst_n``, ``fab_clk``, ``core_clk``, ``core_rst_n``
     - 78.828, 79.356, 79.884, 80.460
   * - AHB-Lite outputs
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[63]`` down to
       ``ahb_hrdata[0]``
     - 81.276 to 108.156

.. list-table:: South edge, M5, listed from the south-west corner
   :header-rows: 1
   :widths: 18 56 26

   * - Group
     - Pins, west to east
     - Centre x (um)
   * - Scan controls
     - ``scan_mode``, ``scan_en``
     - 7.068, 11.340
   * - Scan chains
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and so
       on to ``scan_in[15]``, ``scan_out[15]``, about 4.24 um apart
     - 15.564 to 146.892

The supply pins are the VDD and VSS straps on M9, given under Power.

Clocks
------

Both clocks enter on the north edge, side by side. Each clock pin drives a
BUFx16f root buffer inside the block, and the block gates its own clocks, so
you deliver free-running clocks. The two clocks are asynchronous and each
crossing is synchronized inside, so they may come from unrelated sources.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional mode
     - Period, scan shift
     - Setup / hold uncertainty
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 27 ps / 8 ps
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps / 8 ps

The block is timed with these uncertainties, and the jitter of your clock
sources must fit inside them.

The Liberty models are written with the source latency set to zero. Their
arcs count from the clock pin and already include the block's own clock tree,
so your timer needs no extra latency on the block's clock pins. Your clock
tree builder does need the insertion delay. Give it the mean arrival below as
the insertion delay of each clock pin of the block. The chip registers that
talk to the block are then balanced with the block's own registers, which
matters because the port budgets count from that mean. The models also carry
the earliest and latest arrival as clock-tree path arcs.

.. list-table:: Insertion delay, from the clock pin, rising edge
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Earliest to latest sink
     - Source
   * - ``core_clk``
     - SS
     - 363.3 ps
     - 320.7 to 393.5 ps
     - run 022, hand-off views
   * - ``core_clk``
     - FF
     - 222.7 ps
     - 193.6 to 241.6 ps
     - run 022, hand-off views
   * - ``fab_clk``
     - SS
     - 184.8 ps
     - 173.1 to 194.4 ps
     - run 022, hand-off views
   * - ``fab_clk``
     - FF
     - 110.6 ps
     - 102.9 to 115.9 ps
     - run 022, hand-off views
   * - ``core_clk`` port registers, distance from the mean
     - SS
     - 29.6 ps (sign-off limit 45.5 ps)
     -
     - run 022, sign-off ``clocks``

The mean arrivals are measured with propagated clocks on the flow's
extraction, without a driver on the clock pin and without the 5% derate of
the sign-off timing. The views hold no typical corner, so the insertion delay
at TT is not measured there. Each clock pin presents about 2.4 fF at SS and
2.8 fF at FF (pin capacitance in the views of run 022).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 12 48 25

   * - Reset
     - Clock
     - Assertion and release
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - asserted asynchronously at any time, released through a two-flop
       reset synchronizer inside the block
     - 16 ``core_clk`` cycles with both clocks running
   * - ``fab_rst_n``
     - ``fab_clk``
     - the AHB system's HRESETn, asserted and released in step with
       ``fab_clk`` and used inside without a synchronizer
     - 8 ``fab_clk`` cycles with both clocks running

Keep both clocks running through each reset, because each reset is carried
into the other domain through a synchronizer handshake that must finish
inside the minimum length. ``core_rst_n`` needs no timing from your side.
``fab_rst_n`` must come from a register on ``fab_clk`` in your reset
controller, because the slave uses it directly and a transfer may start in
the first cycle after its release.

After ``core_rst_n`` rises, the slave answers each transfer with ERROR for at
most 8 ``fab_clk`` cycles, and ingress words are ignored until the third
``core_clk`` edge. After ``fab_rst_n`` rises, a write to ``REQUEST`` may be
held with up to 8 wait states. What each reset does to the configuration,
the request FIFO, the status copies and the datapath is given in the Resets
section of the interface document. In scan mode the core reset synchronizer is
bypassed (see Scan).

Four slices in lockstep
-----------------------

The four slices must switch each word with the same configuration in the
same frame. Drive ``core_clk``, ``ing_sof`` and ``ing_swap`` of all four from
one source with matched delay, so that all four sample them in the same
``core_clk`` cycle. Each slice is its own AHB-Lite slave with its own
``ahb_hsel`` on your interconnect. Write the same requests in the same order
to each slice. First fit is deterministic, so the four slices then place
each branch in the same internal slot.

Switch to a new configuration in this order:

#. Write the new configuration to each slice (CLEAR, then the ADDs).
#. Write SWAP to each slice.
#. Poll ``STATUS`` of each slice until ``armed`` is set on all four.
#. Raise ``ing_swap`` with the next ``ing_sof``.

All four slices then change in the same frame. ``ing_swap`` is read only in a
cycle with ``ing_sof`` high, and a slice that is not yet armed ignores it, so
an early ``ing_swap`` would leave that slice a frame or more behind. After the
swap you can compare ``STATUS.page`` and ``STATUS.swaps`` across the slices.

While a swap is armed, later requests wait in the FIFO of eight writes. A
write to a slice whose FIFO is full while its swap is armed ends with ERROR
and its requests are discarded, so that the bus stays free for the status
reads and the other slices' writes. Hold back further requests to a slice
once eight writes are queued, until ``armed`` has fallen.

A core reset empties the configuration of its own slice. Reset the core
domains of all four slices together, or rebuild all four from CLEAR and swap
them together. While the slices share ``ing_sof``, their ``egr_sof`` outputs
are equal.

Port budgets
------------

Each port's cycle is split between your side and the block as below, and
both shares count from the mean clock arrival at the block's registers (see
Clocks). Inputs were timed with a ``BUFx2_ASAP7_75t_L`` driver,
egress outputs with 5 fF of load and the other outputs with 10 fF. Hold is
timed with 0 ps of minimum external delay on each port, and the Liberty
models carry the hold arcs for your own check.

The Liberty arcs count from the clock pin. The table counts them from the mean
arrival at SS, as the budgets do, so a setup arc has the mean arrival added
and a clock-to-output arc has it taken off.

.. list-table::
   :header-rows: 1
   :widths: 17 17 15 20 15 16

   * - Ports
     - Your side
     - Block's share at SS
     - Worst arc at SS
     - Worst port
     - Source
   * - ``ing_*``
     - 410 ps input delay
     - 499 ps setup
     - 319.0 ps
     - ``ing_valid[0]``
     - run 022, hand-off views
   * - ``egr_*``
     - 365 ps output delay
     - 544 ps clock to output
     - 251.1 ps at 5 fF
     - ``egr_sof``
     - run 022, hand-off views
   * - AHB-Lite inputs
     - 1,250 ps input delay
     - 1,250 ps setup
     - 533.3 ps
     - ``ahb_haddr[4]``
     - run 022, hand-off views
   * - AHB-Lite outputs
     - 1,250 ps output delay
     - 1,250 ps clock to output
     - 436.9 ps at 10 fF
     - ``ahb_hresp``
     - run 022, hand-off views

The block leaves part of each share unused. If your side needs more than its
budget, time the path with the Liberty models rather than with the budget.
``ahb_htrans[0]`` has no arc, because the slave decodes a transfer from
``ahb_htrans[1]`` alone and leaves the pin unconnected.

The remaining ports have budgets of their own. ``fab_rst_n`` arrives 500 ps
after the mean ``fab_clk`` arrival (see the next section). In functional mode
the scan ports take half of their chain's clock period (455 ps on the
``core_clk`` chains, 1,250 ps on the ``fab_clk`` chains). In scan shift each
port has 4 ns of the 10 ns period outside the block.

Fabric reset to the AHB outputs
-------------------------------

While ``fab_rst_n`` is low, the slave holds ``ahb_hreadyout`` high,
``ahb_hresp`` low and ``ahb_hrdata`` at zero. The block does this in logic
straight from the pin, so ``fab_rst_n`` reaches the three outputs through
gates only, and the Liberty models carry 66 combinational arcs from
``fab_rst_n`` to ``ahb_hresp``, ``ahb_hreadyout`` and ``ahb_hrdata[63:0]``.
Registering the outputs' reset term would remove this path, but the RTL was
frozen, so the block gives the arc instead and you must time the path from
your reset controller.

.. list-table:: ``fab_rst_n`` to the AHB outputs, at 10 fF
   :header-rows: 1

   * - Arc
     - SS
     - FF
     - Source
   * - to ``ahb_hresp``
     - 434.6 ps
     - 214.5 ps
     - run 022, hand-off views
   * - to ``ahb_hreadyout``
     - 381.4 ps
     - 189.3 ps
     - run 022, hand-off views
   * - to ``ahb_hrdata[63:0]``
     - 322.4 to 460.0 ps
     - 148.8 to 228.0 ps
     - run 022, hand-off views
   * - Worst path with 500 ps in and 1,250 ps out
     - 2,210.0 ps of the 2,500 ps cycle
     -
     - run 022, hand-off views

The block's constraints take ``fab_rst_n`` as the output of a register in the
AHB system's reset controller, 500 ps after the mean ``fab_clk`` arrival, and
the AHB outputs with their usual 1,250 ps output delay. In your timing the
path runs from that register through the block into the registers of the AHB
master that sample the response, in one ``fab_clk`` cycle. Only the sum
counts. If ``fab_rst_n`` reaches the block later than 500 ps after the mean
arrival, you can take the difference from the response path, or the other
way round. The FF arcs
give the shortest path for the hold check. ``fab_rst_n`` also has setup and
hold arcs to ``fab_clk`` for the registers that it resets.

Power
-----

The block has one supply pair, VDD and VSS, shared by the standard cells and
the macros. Timing is signed off at 0.63 V (SS) and 0.77 V (FF), and the
drop is analysed at 0.7 V (TT). Inside the block the grid has M1 and M2
rails, M5 and M6 straps at a 5.4 um pitch tied to the macros' M4 supply pins,
M7 straps that join M6 to M8, and M8 (horizontal) and M9 (vertical) straps at
a 10.8 um pitch. The block's supply pins are its M9 straps, 14 for each net,
and they are the only connection to the grid.

.. list-table:: M9 supply straps
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Direction and extent
     - vertical, y = 1.071 to 214.929 um
     - M9 is a vertical layer, and the grid spans the core height
   * - Width
     - 1.6 um
     - strap width in the power grid script
   * - Pitch of each net
     - 10.8 um
     - strap pitch in the power grid script
   * - Gap between a VSS and the next VDD strap
     - 0.8 um
     - strap spacing in the power grid script
   * - First VSS strap, centre
     - x = 3.08 um
     - core edge at 1.08 um plus the 2.0 um offset of the power grid script
   * - First VDD strap, centre
     - x = 5.48 um
     - 3.08 um plus the 1.6 um width and the 0.8 um gap
   * - VSS centres
     - x = 3.08 + 10.8k um, k = 0 to 13 (last at 143.48 um)
     - 14 straps fit the 151.8 um core
   * - VDD centres
     - x = 5.48 + 10.8k um, k = 0 to 13 (last at 145.88 um)
     -

The abstract blocks M9 over the whole block apart from these pins, so your
grid must land on them where they are. You can cross the block with
horizontal straps on the layer above (Pad) and drop V9 onto each VDD and
VSS strap, or continue your own M9 straps at the same positions. To keep one
M9 pitch across the chip, place the block at an x origin that puts its straps
on your grid.

The drop analysis feeds each net over its 14 M9 straps with an ideal supply
and draws the workload's power at TT. The macros' power in it is the kit
model's own power on the workload with the specification's estimate added to
every macro. The macro models are typical-only stand-ins, so each power and
drop figure here is an estimate.

.. list-table:: Power behind the drop
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Estimate added to each register file (``fakeregfile_128x64``, 16)
     - 2.5 mW, 40 mW in all
     - specification
   * - Estimate added to each single-port macro (``fakeram7_128x64``, 6)
     - 1.5 mW, 9 mW in all
     - specification
   * - Ingress register file, model power with the estimate
     - 8.5 mW each
     - run 022, sign-off ``power``
   * - Egress register file, model power with the estimate
     - 6.3 mW each
     - run 022, sign-off ``power``
   * - Single-port macro, model power with the estimate
     - 4.6 mW each
     - run 022, sign-off ``power``
   * - All macros
     - 145.7 mW
     - run 022, sign-off ``power``
   * - Standard cells
     - 18.9 mW
     - run 022, sign-off ``power``
   * - Block, on the workload at TT
     - 164.5 mW
     - run 022, sign-off ``power``
   * - Standard cells with the ports idle, routed block
     - 1.96 mW (10.4% of the standard cells' 18.9 mW)
     - run 022, ``make idle-power``

.. list-table:: Static drop of the block alone
   :header-rows: 1

   * - Rail
     - Drop
     - Worst place
     - Left of 2% for your grid
     - Source
   * - VSS
     - 1.514% (10.6 mV)
     - ``g_port[3].u_ingress.u_ram.u_macro``, x = 39.6 um, y = 159.3 um
     - 0.49% (3.4 mV)
     - run 022, sign-off ``ir``
   * - VDD
     - 1.337% (9.36 mV)
     - ``g_port[3].u_ingress.u_ram.u_macro``, x = 39.6 um, y = 159.6 um
     - 0.66% (4.6 mV)
     - run 022, sign-off ``ir``

The specification's limit of 2% per rail applies to the block with ideal
supplies at its pins. On the chip the drop of your grid up to the block's M9
straps adds to the block's own, so share the rail's budget between the two
levels. The last column shows what is left if the chip holds the sum to 2%.
Dynamic drop and current density are not measured yet.

Scan
----

Every flip-flop except the two stages of the core reset synchronizer is an
SDFH scan flip-flop. The flip-flops form 16 chains, each from ``scan_in[k]``
to ``scan_out[k]``. No chain mixes the two clocks, so the block has no lockup
latches. The 22 macros are in no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length in flip-flops
     - Source
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12
     - ``core_clk``
     - 706
     - run 022, ``make scan-shift`` on the netlist of the routed block
   * - 2, 5, 8, 11, 13
     - ``core_clk``
     - 707
     - run 022, ``make scan-shift`` on the netlist of the routed block
   * - 14, 15
     - ``fab_clk``
     - 378
     - run 022, ``make scan-shift`` on the netlist of the routed block

.. list-table::
   :header-rows: 1

   * - ``scan_mode``
     - ``scan_en``
     - Behaviour
   * - 0
     - 0
     - functional operation
   * - 1
     - 1
     - shift. Each flip-flop takes its scan input, the clock gates are open,
       and the core reset follows ``core_rst_n`` directly, bypassing its
       synchronizer.
   * - 1
     - 0
     - capture. Each flip-flop takes its functional input with the clock
       gates open and the core reset taken from the pin. This state is not
       timed.

Other combinations are not used. ``scan_en`` drives the SE pin of each scan
flip-flop through a buffer tree, and ``scan_mode`` holds the clock gates open
and selects the reset bypass.

Each stage inverts, because SDFH has only an inverted output and each
flip-flop's QN drives the next one's scan input. The flip-flop at position k
from ``scan_in`` (k = 1 for the first) holds the bit it was sent inverted
k - 1 times, and ``scan_out`` returns the bit inverted once per flip-flop.
Chains of even length (706 and 378) return the pattern unchanged, and chains
of odd length (707) return it inverted. The buffers that hold repair added to
the chains do not invert.

Shift both clocks at 100 MHz, with ``scan_in`` and ``scan_out`` inside 4 ns of
the 10 ns period on your side. Hold the resets and the functional inputs
steady through the shift, because the shift constraints drop the removal check
of the core reset. The scan shift simulation holds both resets high and the
functional inputs at zero. The interface document gives ``scan_out`` as low,
which holds only for the RTL. In the stitched block each ``scan_out`` follows
the last flip-flop of its chain in functional mode too.

.. list-table:: Scan checks
   :header-rows: 1

   * - Check
     - Result
     - Source
   * - Scan shift simulation through all 16 chains, final netlist
     - pass
     - run 022, ``make scan-shift``
   * - Hold at SS from the scan inputs, both modes
     - +13.3 ps, ``scan_in[12]`` into the scan input of an egress output
       register, which is also the worst hold path of the block at SS
     - run 022, sign-off ``slack``

Hand-off views
--------------

``make handoff`` builds the routed block and writes its views into
``build/handoff``. ``make handoff-views`` writes the views of a block that is
already routed and never starts the flow (for example
``make handoff-views VARIANT=gates2 HANDOFF_DIR=build/gates2-views``). How
they are written is described in the Hand-off views section of the
implementation flow guide.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``aucilla_tst.gds``
     - the final GDS of the block, with fill
   * - ``aucilla_tst.lef``
     - abstract of 154 x 216 um with M1 to M9 blocked over the whole area,
       signal pins on M4 (west and east) and M5 (north and south), VDD and
       VSS on M9
   * - ``aucilla_tst_slow.lib``, ``aucilla_tst_fast.lib``
     - timing model of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C), in ps and fF, each written by an openroad run that
       loads only its own corner. The arcs include the block's clock tree but not
       the 5% derate and clock uncertainty of the sign-off timing, and no
       port driver. ``scan_mode`` and ``scan_en`` are held low, so the scan
       inputs carry no arcs.
   * - ``aucilla_tst.v``
     - netlist of the routed block, with the scan chains stitched
   * - ``aucilla_tst.spef``
     - parasitics from the flow's extraction
   * - ``func.sdc``, ``scan_shift.sdc``
     - the block's mode constraints, which read the sign-off command's SDC
       procedures for the mean clock arrival, so they serve to time the block
       alone with its netlist and SPEF
   * - ``clock_arrival_slow.tsv``, ``clock_arrival_fast.tsv``
     - mean clock arrival at the registers of each clock, in ps

The target ends with a read-back of the abstract and both models against the
netlist, the floorplan and the port budgets, which prints each figure that it
compares and ends with ``readback: PASS``. The views of runs 017, 018, 020, 021 and 022 passed it. The LEF and
Liberty files committed in ``handoff/`` are those of release 1.0, and the
sign-off's ``rebuilt`` check of run 022 found them equal to the views of the
block that it rebuilt.

What the block does not provide
-------------------------------

* A typical-corner Liberty model, and any timing model of the scan shift mode.
  Time the shift on the netlist with its SPEF and the shift constraints.
* Clock generation, clock switching for test, and a release synchronizer on
  ``fab_rst_n``. Your clock and reset controllers supply them.
* The frame generator. ``ing_sof`` and ``ing_swap`` come from your chip,
  shared by all four slices.
* An interrupt. Software polls ``STATUS``.
* HBURST, HPROT and HMASTLOCK ports, which nothing in the slave would read.
* ECC or spare bits in the memories, memory built-in self-test or repair.
  Parity is checked at ingress and generated again at egress.
* Lockup latches, scan compression, test patterns and constraints for capture.
* Power switching or retention. The block has one always-on supply pair.
