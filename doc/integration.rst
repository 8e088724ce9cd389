Aucilla-TST integration notes
=============================

A chip carries four Aucilla-TST slices in lockstep, each switching 64 bits of
every port's 256-bit word. These notes say what you must provide around the
block. The ports and registers are given in the Aucilla-TST interface
document.

Clocks and resets
-----------------

Drive ``core_clk`` at 1.1 GHz and ``fab_clk`` at 400 MHz from unrelated
sources if you like, since every crossing is synchronized inside. Connect
``fab_rst_n`` to the AHB system's HRESETn, which must be asserted and released
in step with ``fab_clk``. ``core_rst_n`` may be asserted at any time. Hold each
reset for at least the minimum length given in the interface document, with
both clocks running, because each reset is carried into the other domain by a
handshake that must finish inside it.

Frame pulses for four slices
----------------------------

Feed ``ing_sof`` and ``ing_swap`` of all four slices from the chip's frame
generator with equal delay, so that every slice sees the same frame. Switch a
configuration in this order:

#. Write the new configuration to every slice (CLEAR, then the ADDs).
#. Write SWAP to every slice.
#. Poll ``STATUS`` of every slice until ``armed`` is set.
#. Raise ``ing_swap`` with the next ``ing_sof``.

All four slices then change in the same frame. A write to a slice whose FIFO
is full while its swap is armed ends in ERROR rather than stalling the bus, so
keep your requests for the next configuration until ``armed`` has fallen.

Timing at the boundary
----------------------

The block is timed with these budgets, counted from the mean clock arrival at
its port registers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - Ingress inputs
     - 410 ps of the 909 ps cycle
   * - Egress outputs
     - 365 ps, for a mapper placed close by (5 fF load)
   * - AHB-Lite inputs and outputs
     - 1.25 ns of the 2.5 ns cycle (10 fF load)

Every port is timed with a ``BUFx2_ASAP7_75t_L`` driver. Ingress pins are on
the west edge, egress pins on the east, AHB-Lite, clocks and resets on the
north and scan on the south, port 0 to the north on each side.

Power
-----

The block's own grid runs from M1 to M9, with M8 and M9 for power only. Feed
it from the chip's M9 straps. The register files are taken as 2.5 mW each and
the single-port macros as 1.5 mW each for static drop, which stays within 2%
per rail. Since the drop of the chip's grid adds to the block's, share the
chip's budget with this figure.

Test
----

In scan mode (``scan_mode`` high) every clock gate is open and the core reset
follows ``core_rst_n`` directly. The sixteen chains are stitched in the layout
and never mix the two clocks.
Chains 0 to 13 shift on ``core_clk`` and chains 14 and 15 on ``fab_clk``.
Each chain is 709 or 710 flip-flops long on ``core_clk`` and 378 on
``fab_clk``, and every stage inverts, so a chain of odd length returns its
pattern inverted.

Views
-----

``make handoff`` writes the views of the routed block into ``build/handoff``:
the GDS, an abstract LEF, a Liberty timing model for the slow and for the fast
corner (each written in a session that loads only its own corner), the
netlist, the SPEF from the flow's extraction and the two mode SDCs. The
timing models keep the port drivers that the SDC sets, so a top level that
gives its own drivers counts them twice. Note that the views of the present
database still carry the open items of ``signoff/pending``.
