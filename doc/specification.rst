Aucilla-TST specification
=========================

Aucilla-TST is one 64-bit slice of a strictly nonblocking time-space-time
switch for eight 100G OTN line ports. Four slices run in lockstep on the chip,
each switching 64 bits of every port's 256-bit word. Each ingress port
delivers one word every two core cycles, 64 slots to a frame of 128 core
cycles. The fabric runs at the full core rate, so it has 128 internal slots a
frame. Since 128 is at least ``2 x 64 - 1``, first-fit path assignment never
blocks, and no connection is ever rearranged.

What you see at the ports and registers is given in the Aucilla-TST interface
document. This document gives the structure, its timing and its sizes.

Data flow
---------

A word is written into its port's ingress memory at its input slot, read out
in the internal slot that the connection memory gives, switched by the 8x8
crossbar, and written into the egress memory of its output port at its output
slot. The egress memory is read in slot order one frame later. Both time
stages are ping-pong buffers of two frames.

The block is one flat level, ``aucilla_tst``. Its two wide flows (the 512-bit
crossbar and the connection-memory fan-out to sixteen macros on opposite
sides) would cross any partition boundary.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Drives
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 27 ps / 8 ps
     - datapath, memories, path assignment, FIFO read side
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 75 ps / 8 ps
     - AHB-Lite slave, FIFO write side, status copies

The clocks are asynchronous. Timing is signed off at SS, 0.63 V, 100 C for
setup and at FF for hold. There are two modes. ``func`` runs both clocks at
speed with ``scan_mode`` and ``scan_en`` low. ``scan_shift`` runs both at
100 MHz with both high. Chains never mix the two clocks.

Clock crossings
~~~~~~~~~~~~~~~

The only crossings are:

* the request FIFO (eight 64-bit entries held in fabric-domain flip-flops,
  Gray-coded pointers through two-flop synchronizers, the entry read in the
  core domain qualified by the synchronized write pointer),
* the status handshake (a 192-bit status snapshot held in the core domain,
  a request toggle and an acknowledge toggle through two-flop synchronizers,
  the snapshot captured in the fabric domain qualified by the synchronized
  request),
* each reset carried into the other domain.

Every crossing has a ``set_max_delay`` of 909 ps from its launching
registers to the synchronizer's first stage or the FIFO read register, with
the clock latencies ignored and the hold check dropped, so the bound survives
in every mode. ``fab_rst_n`` is timed as a register output of the AHB
system's reset controller, 500 ps into the cycle. From release 1.1 on it
reaches only the D inputs of fabric-side registers, as their synchronous
reset, and no output. ``core_rst_n`` has a 909 ps bound into its
synchronizer.

Resets
~~~~~~

``core_rst_n`` is asserted asynchronously and released through a two-flop
reset synchronizer. ``fab_rst_n`` is the AHB system's HRESETn, already
released in step with ``fab_clk``, so it is used directly. Every other
register uses a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous one. In ``scan_mode`` the synchronizer is bypassed, so that the
reset pin controls the core reset directly.

The request FIFO and the status handshake are held in reset on both sides
while either domain is in reset. The link reset is a handshake:

#. The fabric side asks for a link reset while ``fab_rst_n`` is low or while
   it sees the core reset itself (not the core side's link reset, which
   would hold both sides in reset for ever).
#. The core side holds its half in reset while the core domain is in reset or
   while it sees that request. It reports its state back.
#. The fabric side clears its write pointer and its copy of the read pointer
   only once it sees the core side in reset, and leaves reset when it sees the
   core side out of reset.

Each signal is synchronized on assertion and on release. So the core side
never sees the write pointer change while it is running, which would make it
execute stale entries. After a core reset alone the read pointer clears at
once, while the fabric side runs for up to three cycles before it sees the
reset. A write accepted in that window is discarded with the other unread
requests, and nothing of it persists. The status snapshot register has no
reset, because it must stay still while the fabric side may be capturing it. The minimum reset lengths in the
interface document cover this round trip inside the reset.

The AHB outputs are driven from the slave's registers alone
(``error_first_q``, ``error_second_q``, ``write_phase_q``, ``hrdata_q``, the
FIFO pointers and synchronizers, and the armed status bit), through the gates
of the output stage. The registers clear on the first ``fab_clk`` edge that
samples ``fab_rst_n`` low, and their reset state is the idle response, so no
separate reset term is needed. Release 1.0 forced the outputs from the pin
through gates. That put a path from the chip's reset controller through the
block into the AHB master's registers in one ``fab_clk`` cycle (2,210 ps of
2,500 ps in run 022), which the chip would have had to time. Now
``fab_rst_n`` needs only the setup and hold of the slave's registers, like any
AHB input. The write into the request FIFO is closed by ``fab_rst`` in the
slave, so a write whose data phase ends on that first edge is not executed.

The chip's reset controller must therefore guarantee three things:

* ``fab_rst_n`` comes from a register on ``fab_clk``, within the 500 ps input
  budget, because it is sampled like any other AHB input.
* ``fab_clk`` runs while ``fab_rst_n`` is low, for at least the minimum reset
  length. The outputs go idle one ``fab_clk`` edge after ``fab_rst_n`` falls
  and stay unknown at power-up until that edge.
* The AHB master and the interconnect are reset by the same HRESETn, so that
  the response of the transfer in progress, which the slave still shows up to
  that edge, is not taken as the start of a new one.

Register and reset style
------------------------

A register has a reset only where its function needs one: control state,
valid bits, maps and counts that are read before they are written, and every
register whose value after reset the interface document defines. Every other
register is written before any output, decision or reset-keeping register
reads it, and has no reset. A bank that is written a part at a time gives each
part a clock gate of its own in place of a hold mux or a clock on every part.
Release 2.0 brings the RTL to this style. Releases 1.0 and 1.1 reset almost
every register.

Census and power of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan comes from two measurements of release 1.1. The register census
(``runs/register_census.rst``) counts its synthesized netlist: 10,463 of the
10,647 flip-flops have a synchronous reset, which ASAP7 builds into the gate in
front of the D pin, because no scan flip-flop of the kit has a reset pin. The
two buffered trees of the core reset reach 6,786 inputs of those gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Reset
     - Gates in front, um2
     - Synthesis buffers
   * - Ingress ports (8)
     - 2,152
     - 2,152
     - 218.2
     - 1,499
   * - Egress ports (8)
     - 1,640
     - 1,640
     - 173.7
     - 621
   * - Crossbar
     - 544
     - 544
     - 62.8
     - 1,637
   * - Request FIFO
     - 550
     - 526
     - 62.3
     - 687
   * - Path assignment
     - 5,170
     - 5,170
     - 496.3
     - 2,859
   * - Connection memory, frame timing, AHB-Lite slave, status, reset synchronizer
     - 591
     - 431
     - 58.9
     - 503
   * - Whole block
     - 10,647
     - 10,463
     - 1,072.1
     - 8,712 (874 of them shared by units)

Standard-cell power at full load is 18.862 mW at TT on the workload (run
025, ``runs/power/release_1_1.txt``): 7.196 mW in the clock tree, 6.631 mW in
the registers and 5.034 mW in the logic. The register groups with their share
of the clock tree lead it.

.. list-table::
   :header-rows: 1

   * - Register group
     - Flip-flops
     - Registers and their clock tree, mW
   * - Ingress valid arrays
     - 1,024
     - 3.135
   * - Egress valid arrays
     - 1,024
     - 1.845
   * - Ingress input registers
     - 512
     - 1.621
   * - Ingress read data
     - 512
     - 1.151
   * - Crossbar outputs
     - 512
     - 1.032
   * - Egress output registers
     - 512
     - 0.943
   * - Busy maps
     - 2,048
     - 1.019
   * - Output-slot map
     - 512
     - 0.245

A valid array takes one write every two cycles, but all its 128 flip-flops
take every edge of the port gate. The clock tree's 1,022 dummy load cells
take 0.734 mW more, and the 28 clock gates 0.106 mW.

Plan
~~~~

The recovery targets are at most 8,800 um2 of standard cells against
9,270.6 um2 and at most 17.0 mW of standard-cell power against 18.862 mW.

* The data registers of the datapath and of the request, placement and remove
  pipelines lose their reset (about 2,700 flip-flops), and with it the reset
  term of the gate in front and a share of the reset buffer trees. The
  synthesized area falls by about 300 um2.
* Each valid array is split into eight parts of 16 slots, each with its own
  gate, so that a write clocks 16 flip-flops and not 128.
  That removes about seven eighths of the largest power item.
* Each request FIFO entry gets its own gate in place of the bank gate and the
  hold mux, and each port's busy and output-slot maps get a gate of their own.
* The active enable maps keep their value after reset without a reset term,
  because they copy the busy maps on every edge of their gate, which is open
  in reset.
* The flow shares one tie cell among eight write-mask pins of a register file
  instead of one a pin, which removes 896 cells.

The port registers stay on their wall gates, and no new gate sits above a
port register, so the port-register skew is built as before.

Resets kept and removed
~~~~~~~~~~~~~~~~~~~~~~~

A core reset lasts at least 16 ``core_clk`` cycles and a fabric reset at
least 8 ``fab_clk`` cycles (interface document, section Resets). Every gate
but the status snapshot's is open in reset, so a register without a reset
that loads on every edge of its gate holds defined data from the first edges
of a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 24 8 52

   * - Unit
     - Registers
     - Reset
     - Reason or argument
   * - Ingress port
     - ``valid_q``, ``any_valid_q``, ``read_enable_q``, ``lookup_valid_q``, ``read_valid_q``
     - kept
     - valid bits and the port gate's state
   * - Ingress port
     - ``g_part[k].valid_array_q``
     - kept
     - read after reset before it is written
   * - Ingress port
     - ``data_q``, ``parity_q``
     - removed
     - read only by the macro write and the parity check, both behind ``write & valid_q``, and loaded on the edge that sets ``valid_q``
   * - Ingress port
     - ``parity_error_q``
     - removed
     - its input is ``write & valid_q & mismatch``, so it is low from the second edge of a reset, and the parity counts are in reset until later
   * - Ingress port
     - ``read_slot_q``, ``read_data_q``
     - removed
     - the slot is read as the macro address behind ``read_enable_q`` and as the valid-array index, whose bit is ANDed with ``read_enable_q``. The data goes on only with ``read_valid_q``, which is set only for a slot that a valid word was written to.
   * - Crossbar
     - ``select_q``, ``out_data_q``, ``out_valid_q``
     - removed
     - read only by an egress port in a cycle with its output enable high. The enable is set only for a slot whose select lane an add has written, and the valid bit then comes from the input port's ``read_valid_q``. At any other slot the select is unknown with or without a reset, because the lane was never written.
   * - Egress port
     - ``enable_q``, ``read_valid_q``, ``g_part[k].valid_array_q``
     - kept
     - the output enable pipeline, the valid bit of the macro read, and the valid array, which decides ``egr_valid``
   * - Egress port
     - ``egr_data_q``, ``egr_valid_q``, ``egr_parity_q``
     - kept
     - the interface defines the egress outputs as low in reset
   * - Egress port
     - ``write_slot_q``
     - removed
     - read only behind ``enable_q[3]``, which is low for four edges after release, and loaded on every edge of the port gate
   * - Request FIFO
     - ``entry_q``
     - removed
     - the core side reads an entry only while the synchronized write pointer differs from the read pointer, and the write pointer passes an entry only on the edge that writes it. A link reset clears both pointers first.
   * - Path assignment
     - valid and state bits of the decode, find, place, remove and swap stages, ``standby_read_q``, ``standby_write_q``
     - kept
     - control state
   * - Path assignment
     - busy maps, output-slot map, dirty map, ``input_enable_q``, ``output_enable_q``, ``map_slot_q``
     - kept
     - maps read by the first request after reset, and the enables of the datapath
   * - Path assignment
     - counts, ``reject_request_q``, ``reject_reason_q``
     - kept
     - status registers that read zero after a core reset
   * - Path assignment
     - ``enable_input_q``, ``enable_output_q``
     - no reset term
     - the active enable maps load the busy maps on every edge of their gate, which opens in reset and at a swap. The busy maps clear on the first edge of a reset, so the enable maps are zero from the second.
   * - Path assignment
     - ``decode_q``, ``find_request_q``, ``find_range_q``, ``find_used_q``, ``candidate_q``
     - removed
     - each is written on the edge that sets its stage's valid bit (``decode_valid_q``, ``find_valid_q``) or ``remove_busy_q``, and read only while that bit is high
   * - Path assignment
     - ``place_input_port_q``, ``place_input_slot_q``, ``place_output_port_q``, ``place_output_slot_q``, ``standby_addr_q``
     - removed
     - written on the edge on which ``place_valid_q`` or ``standby_read_q`` can rise, and read by the maps and macros only behind ``place_valid_q``, ``standby_read_q`` or ``standby_write_q``. The slot that the next add compares is a select on ``place_valid_q``, because a shift by an unknown address would be unknown in every bit.
   * - Path assignment
     - ``remove_port_q``, ``remove_slot_q``, ``compare_slot_q``, ``match_slot_q``, ``match_input_q``
     - removed
     - written when a remove starts or a search word is compared, and read only behind ``compare_valid_q``, ``remove_busy_q`` or ``remove_match_q``
   * - Connection memory
     - page bits, ``replay_q``, ``replay_count_q``
     - kept
     - steer and qualify the standby and replay writes
   * - Connection memory
     - ``slot_delay_q``
     - removed
     - shifted on every edge of the read gate, which is open in reset, so it holds copies of ``slot_t`` from the fourth edge of a reset
   * - Connection memory
     - ``replay_map_q``
     - removed
     - loaded at ``swap_take``, which starts the replay count, and read only while the count runs
   * - Frame timing, AHB-Lite slave, status handshake
     - every register but the status snapshot
     - kept
     - counters and page bits, the bus outputs' idle response, the handshake toggles and the capture registers that read zero until refreshed. The snapshot has no reset, as before.

New clock gates
~~~~~~~~~~~~~~~

Each enable is built from the same terms as the writes that it clocks, and the
write inside a part keeps its own condition. Every new gate is open in reset
and in scan mode. No gate sits below another. A part gate takes its port
gate's enable into its own and is driven from the free clock beside it,
because in run 026, with the part gates below the port gates, the tree builder
balanced two levels of gates by delay buffers under each port gate, the
register files' clocks came late against their write data, and hold repair
added 3,779 cells against 1,548 in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 24 30 16

   * - Gate
     - Registers
     - Opens
     - Beside
   * - ``g_port[p].u_ingress.g_part[k].u_gate_part``, 8 a port
     - ingress valid bits of slots 16k to 16k + 15 of the page and slot index
     - a write into the part while the port is open
     - the ingress port gate
   * - ``g_port[p].u_egress.g_part[k].u_gate_part``, 8 a port
     - egress valid bits of slots 16k to 16k + 15
     - a clear by the in-order read or a write in the part, while the port is open
     - the egress port gate
   * - ``u_req_fifo.g_entry[i].u_entry_gate``, 8
     - request FIFO entry i
     - the write of entry i, and a link reset
     - ``fab_clk``, in place of the bank gate
   * - ``u_path_assign.g_port_map[p].u_input_gate``, 8
     - input port p's busy map
     - a set or clear of that map, a clear, reset
     - the map gate
   * - ``u_path_assign.g_port_map[p].u_output_gate``, 8
     - output port p's busy map and output-slot map
     - a set or clear of those maps, a clear, reset
     - the map gate

A part of 16 slots gives the fewest clock edges. Over a frame in which every
ingress slot is written, parts of 32, 16 and 8 slots give 2,560, 2,048 and
2,560 flip-flop and gate edges a port, against 16,384 for the whole array.
The FIFO entries load the write data with no hold mux. In a link reset every
entry gate is open and the entries load whatever the write data holds, which
is never read, because both pointers are held at zero. The entries still
change only on the ``fab_clk`` edge of their own write, and the core side
still reads them only behind the synchronized write pointer, so the crossing
keeps its scheme (see Clock crossings).

Checking the resets
~~~~~~~~~~~~~~~~~~~

The four-state simulation (``make four-state``) starts every register at X,
drives both resets at their minimum lengths, and then runs traffic on every
port, provisioning with multicast, a swap taken with ``ing_swap``, status
reads, and a reset of each domain alone in mid-traffic and of both together.
It fails if any output is unknown in a cycle where the interface defines it,
or if any register that keeps a reset is unknown after the first edge that
samples its reset. Yosys finds those registers in the RTL at each run, so the
list follows the RTL. The register-file and connection-memory models start
with random words, because real memories do, so an unknown that starts in a
macro is not caught by this run. The gate-level runs of the sign-off start
every register at a random value and must pass as well.

Pipeline
--------

Every per-slot control value is read once in the stage that first needs it
and then travels with the data. Each stage selects its connection-memory page
by its own delayed copy of the frame boundary, so all fields of one internal
slot come from the same page.

For internal slot ``s`` of the internal frame that reads ingress frame ``F``,
stage ``t`` falls in cycle ``N - 2 + s`` counted from ``F``'s ``ing_sof``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
     - Place
   * - t
     - read the ingress-address page at slot ``s``, read both active enable maps at ``s``
     - west wall, centre
   * - t+1
     - register the ingress-address word and the enables
     - west wall
   * - t+2
     - read each enabled ingress macro at its page bit and input slot, read its valid bit, read the crossbar-select page
     - west wall, centre
   * - t+3
     - register ingress data, valid bits and selects, read the egress-address page
     - west wall, centre, east wall
   * - t+4
     - crossbar, registered (65 bits an output)
     - centre
   * - t+5
     - write each enabled egress macro and its valid bit at the output slot
     - east wall

The input registers sample the pins in every cycle. The ingress macro is
written at input slot ``i`` in cycle ``2i + 1``, from the sample of cycle
``2i``, and only for a valid word. The valid array is written in every slot.
``ing_sof`` and ``ing_swap`` are registered like the data, and after an
``ing_sof`` at a new phase the counts restart in the second cycle. Slot 0 of
every frame is written in the cycle after its ``ing_sof``, in the page that
the count takes at the next edge, because at a phase change that cycle still
holds the old count. The last write of frame
``F`` is in cycle ``N - 1``, one cycle before the internal frame's first read
in cycle ``N``. The egress macro is read at output slot ``k`` in cycle
``2N + 3 + 2k``, one cycle after the last egress write of the frame in cycle
``2N + 2``. The read data is registered with its parity, and the pin shows it
from cycle ``2N + 5 + 2k``. Each egress valid bit is cleared when it is read,
so that every page starts its next write frame empty.

.. list-table:: Latency at SLOTS = 64
   :header-rows: 1

   * - Step
     - Cycles
   * - Input slot 0 sampled
     - 0
   * - Last ingress write of the frame
     - 127
   * - Internal frame reads the ingress macro
     - 128 to 255
   * - Last egress write
     - 258
   * - Egress read of output slot 63
     - 385
   * - Output slot 63 at the pins
     - 387
   * - Specification's limit
     - 395

The eight cycles of slack are for register stages that timing may need. Each
one that is added must be entered in this table.

Path assignment
---------------

Requests reach the core in order through the request FIFO. The engine keeps
the standby configuration in flip-flops:

.. list-table::
   :header-rows: 1

   * - Table
     - Size
     - Meaning
   * - Input busy maps
     - 8 x 128
     - internal slot used by a branch of this input port
   * - Output busy maps
     - 8 x 128
     - internal slot used by a branch of this output port
   * - Output-slot map
     - 8 x 64
     - output slot has a source
   * - Dirty map
     - 128
     - standby words at this internal slot changed since the last swap
   * - Active enable maps
     - 2 x 8 x 128
     - copy of the busy maps taken at the swap, read by the datapath

An ADD runs in a pipeline that accepts one add every two cycles. The plan
has three stages; the RTL gives the find-first search its own register
stage, so stage 2 below is split in two (find, then read with the maps
updated):

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - 1
     - select the input port's and the output port's busy maps, register their OR
   * - 2
     - find the lowest free internal slot below ``N``, set it in both maps, in the output-slot map and in the dirty map, read the three standby words at that slot
   * - 3
     - merge the branch's lanes into the three words and write them back

The macro read data feeds the merged write data combinationally within the
write cycle, so the merge logic must sit beside the macros. Stage 3 of one add falls in stage 1 of the next, so the next add's read sees
the words just written, even when consecutive adds share an internal slot. A
stage may be split for timing as long as one add still enters every two
cycles and every read follows the previous add's write.

Every request other than ADD waits until the add pipeline has drained, and
a REMOVE holds the engine until its search ends. The engine decodes one
request ahead. ``executed`` counts an ADD at its find stage, a SWAP when it
arms and a REMOVE when its search ends or it is rejected. CLEAR also clears
the dirty map.

Each connection-memory word holds eight fields, one in each byte lane: the
input slot for input port ``p`` in the ingress-address word (lane ``p``), and
the input port and the output slot for output port ``o`` in the
crossbar-select and egress-address words (lane ``o``). The single-port macro
has no write mask, so every standby write is a read-modify-write of the whole
word.

A REMOVE reads the standby egress-address word at each internal slot that is
busy in the output port's map, in ascending order, until lane ``o`` holds the
output slot. It then reads the crossbar-select word there to find the input
port, and clears the input busy bit, the output busy bit and the output-slot
bit. It writes no word, because the enable maps, not the fields, decide what
the datapath uses.

Swap and replay
~~~~~~~~~~~~~~~

A SWAP arms once the add pipeline has drained. The frame timer reports
``ing_swap`` sampled with ``ing_sof``. At the following internal frame
boundary (stage ``t`` of slot 0, ``N - 2`` cycles after that ``ing_sof``) the
busy maps are copied into the active enable maps, the dirty map moves into
the replay map, and each stage flips its page select as slot 0 reaches it. As
each stage reads slot ``s`` of its new active page during that frame, it
writes the word into slot ``s`` of the other page in the next cycle if ``s``
is in the replay map. The engine places nothing until the egress-address stage
has replayed the last internal slot, four cycles behind stage ``t``. A CLEAR
ends a replay at once, because after a clear no stale field can be enabled.

``replay_busy`` is high from the cycle after ``swap_take`` to the last
egress-address replay write, ``N + 3`` cycles after ``swap_take``, whatever
the replay map holds. In the take cycle the replay map is read at slot ``t``
directly. A phase change of ``ing_sof`` moves slot ``t`` to 4 and would leave
the slots after the jump unread, so the frame timer reports the jump
(``slot_jump``), and while slots are still to be read the count starts again
with ``N + 4`` cycles. Slots read before the jump are then copied twice,
which is harmless, because the active page does not change during a replay. After ``replay_abort`` no further replay write starts,
and a write already pending in that cycle still completes. The engine makes
no standby access until three cycles after ``swap_take`` or two after
``replay_abort``, so the two never meet on one macro. A swap request in the
same cycle as ``frame_next`` is taken at the next ``frame_next``.

Protocol model
~~~~~~~~~~~~~~

The protocol of pages, swap and replay was model-checked before its RTL was
written. The models and their results are described in the Aucilla-TST
protocol models document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Frame timing
     - ``tst_frame_timer``
     - frame count aligned to ``ing_sof``, slot addresses and page bits for every stage, ``egr_sof``, swap strobe
   * - Ingress time stage
     - ``tst_ingress_port`` x 8
     - input register, parity check, 1R1W macro, 128-entry valid array, read register, activity clock gate
   * - Space stage
     - ``tst_crossbar``
     - 8x8 crossbar of 65 bits, registered selects and outputs
   * - Egress time stage
     - ``tst_egress_port`` x 8
     - 1R1W macro written at the output slot, 128-entry valid array, in-order read, output register, parity
   * - Connection memory
     - ``tst_conn_mem``
     - three page pairs of single-port macros, page select per stage, standby port, replay
   * - Path assignment
     - ``tst_path_assign``
     - request decode, busy maps, output-slot map, enable maps, add pipeline, remove search, swap control, status counts
   * - AHB-Lite slave
     - ``tst_ahb_slave``
     - address decode, request writes, status reads, error responses
   * - Clock crossing
     - ``tst_req_fifo``, ``tst_status_sync``
     - request FIFO with the link-reset handshake, status handshake
   * - Wrappers
     - ``tst_ram_1r1w``, ``tst_ram_1p``, ``tst_clock_gate``, ``tst_sync``, ``tst_reset_sync``
     - ``fakeregfile_128x64``, ``fakeram7_128x64``, ICG cell, two-flop synchronizer, reset synchronizer

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All signals below are in the core domain unless stated. Pulses are one cycle
long. Reset is active high inside the block.

.. list-table:: tst_path_assign
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``clk``, ``rst``, ``scan_mode``
     - in
     - core clock (ungated), core reset, test mode (opens the unit's own gates)
   * - ``request_valid``, ``request_data[63:0]``
     - in
     - head entry of the request FIFO (show-ahead)
   * - ``request_pop``
     - out
     - take the head entry
   * - ``swap_request``
     - in
     - pulse: ``ing_swap`` was sampled with ``ing_sof``
   * - ``frame_next``
     - in
     - pulse in the cycle before stage ``t`` reads internal slot 0
   * - ``slot_t_next[6:0]``
     - in
     - internal slot that stage ``t`` reads in the next cycle
   * - ``input_enable[7:0]``, ``output_enable[7:0]``
     - out
     - active enable map bits of the slot that stage ``t`` reads, registered, so valid in cycle ``t+1``
   * - ``standby_addr[6:0]``, ``standby_read``, ``standby_write``
     - out
     - standby access: reads or writes all three standby words at the address
   * - ``standby_wdata_ingress[63:0]``, ``standby_wdata_select[63:0]``, ``standby_wdata_egress[63:0]``
     - out
     - write data
   * - ``standby_rdata_ingress[63:0]``, ``standby_rdata_select[63:0]``, ``standby_rdata_egress[63:0]``
     - in
     - read data, valid in the cycle after ``standby_read``
   * - ``swap_take``
     - out
     - pulse in the cycle in which stage ``t`` reads slot 0 of the first frame of the new configuration
   * - ``replay_map[127:0]``
     - out
     - dirty slots, valid with ``swap_take``
   * - ``replay_abort``
     - out
     - pulse: a CLEAR ends the replay
   * - ``replay_busy``
     - in
     - replay in progress, from ``swap_take`` until the last egress-address replay write
   * - ``parity_error[7:0]``
     - in
     - pulse per port: a valid word with bad parity was sampled
   * - ``armed``, ``active_nonempty``
     - out
     - swap armed; the active configuration holds a branch
   * - ``status_word[191:0]``
     - out
     - ``{PARITY, REJECT, STATUS}`` register contents, registered

.. list-table:: tst_conn_mem (datapath side is internal to the datapath)
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``clk``, ``rst``, ``scan_mode``, ``read_enable``
     - in
     - core clock, reset, test mode, read side open (gates the active reads)
   * - ``slot_t[6:0]``
     - in
     - internal slot of stage ``t``
   * - ``slot_jump``
     - in
     - pulse in the cycle before an ``ing_sof`` at a new phase moves slot ``t`` to 4
   * - standby port, ``swap_take``, ``replay_map``, ``replay_abort``
     - in
     - from ``tst_path_assign``
   * - ``standby_rdata_*``, ``replay_busy``
     - out
     - to ``tst_path_assign``

.. list-table:: Crossing units
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``tst_req_fifo``: ``fab_clk``, ``fab_rst``, ``write``, ``write_data[63:0]``
     - in
     - fabric side: push one entry (only while ``write_ready``)
   * - ``tst_req_fifo``, ``tst_status_sync``: ``scan_mode``
     - in
     - test mode (opens the unit's own gates)
   * - ``tst_req_fifo``: ``write_ready``, ``core_in_reset``
     - out
     - fabric side: room and out of reset; core domain seen in reset
   * - ``tst_req_fifo``: ``core_clk``, ``core_rst``, ``read_pop``
     - in
     - core side
   * - ``tst_req_fifo``: ``read_valid``, ``read_data[63:0]``
     - out
     - core side, show-ahead head entry
   * - ``tst_req_fifo``: ``fab_link_rst``, ``core_link_rst``
     - out
     - link reset of each side, also for ``tst_status_sync``
   * - ``tst_status_sync``: ``core_clk``, ``core_link_rst``, ``status_in[191:0]``, ``fab_clk``, ``fab_link_rst``
     - in
     - 
   * - ``tst_status_sync``: ``status_out[191:0]``
     - out
     - fabric-domain copy, zero after reset
   * - ``tst_ahb_slave``: ``fab_clk``, ``fab_rst``, AHB inputs, ``core_in_reset``, ``write_ready``, ``status[191:0]``
     - in
     - 
   * - ``tst_ahb_slave``: AHB outputs, ``write``, ``write_data[63:0]``
     - out
     - 

.. list-table:: Wrappers
   :header-rows: 1
   :widths: 40 60

   * - Module and ports
     - Behaviour
   * - ``tst_clock_gate (clk, enable, test_enable, gated_clk)``
     - ICG cell ``u_icg``. The gate passes the clock while ``enable`` or ``test_enable`` is high.
   * - ``tst_sync #(WIDTH) (clk, d, q)``
     - two flip-flops ``meta_q`` and ``sync_q``, no reset
   * - ``tst_reset_sync (clk, rst_n, scan_mode, rst)``
     - ``rst`` rises asynchronously with ``rst_n`` low, falls two edges after ``rst_n`` rises; in ``scan_mode`` it follows ``!rst_n``
   * - ``tst_ram_1r1w (clk, write, write_addr[6:0], write_data[63:0], read, read_addr[6:0], read_data[63:0])``
     - ``fakeregfile_128x64`` ``u_macro``, both clock pins on ``clk``, full write mask. ``read_data`` is valid in the cycle after ``read`` and holds until the next read. A read and a write of one address in one cycle return the old word.
   * - ``tst_ram_1p (clk, enable, write, addr[6:0], write_data[63:0], read_data[63:0])``
     - ``fakeram7_128x64`` ``u_macro``. A read (``enable`` high, ``write`` low) gives ``read_data`` in the next cycle, held until the next read.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Address
   * - Ingress frames
     - 8
     - ``fakeregfile_128x64`` (1R1W, 8.36 x 33.6 um)
     - page bit, input slot
   * - Egress frames
     - 8
     - ``fakeregfile_128x64``
     - page bit, output slot
   * - Ingress read address, pages A and B
     - 2
     - ``fakeram7_128x64`` (single port, 16.72 x 21.6 um)
     - internal slot
   * - Crossbar select, pages A and B
     - 2
     - ``fakeram7_128x64``
     - internal slot
   * - Egress write address, pages A and B
     - 2
     - ``fakeram7_128x64``
     - internal slot

The kit ships only typical timing for these macros (218 ps clock to output,
50 ps setup and hold), so timing carries a 10% derate on them and every figure
that rests on their models is an estimate. The kit's simulation models cannot
be used (the single-port one is an empty stub, and the register file's has the
wrong ports), so the project has its own behavioural models in ``sim/macros``.

Clock gating
------------

``core_clk`` enters from the north. Its gates sit near the root, so that an
idle slice stops almost all of its clock power.

.. list-table::
   :header-rows: 1

   * - Group
     - Gate opens
   * - Ingress port registers (all ports, one gate for the wall)
     - while any ``ing_valid`` pin is high or any port's ingress group is open
   * - Ingress port p (macro write clock, valid-array part gates)
     - from a valid word in the input register until no slot of either page holds a valid word
   * - Ingress valid-array part k of port p (16 slots)
     - on a write into the part while the port's gate is open
   * - Read side, crossbar, egress ports and egress port registers
     - while a swap is armed or replaying, or the active configuration holds a branch, and for four frames after, so that the last words are written, read and sent and a frame of invalid words follows
   * - Egress valid-array part k of port p (16 slots)
     - on a write or an in-order clear in the part while the port's gate is open
   * - Dirty map
     - while a request is executed
   * - Busy map of input port p, busy and output-slot maps of output port p
     - on a set or clear of those maps, and on a clear
   * - Active enable maps
     - at the swap
   * - Request-FIFO entry i (``fab_clk``)
     - on the write of entry i and in a link reset
   * - Status snapshot (``core_clk``)
     - when a new snapshot loads, once a handshake round; closed in reset, because the snapshot must hold while the fabric side may capture it
   * - Status capture registers (``fab_clk``)
     - on a request of the handshake and in a link reset
   * - Path assignment's request, candidate, placement, reject and status-count registers
     - in reset, while the FIFO holds a request, a request is decoded or being placed, a remove searches or ends, or a parity error is counted
   * - Frame timing, engine valid bits and control, handshake bits
     - not gated
   * - Connection-memory macros
     - not gated, because standby writes come while the read side is idle

The read-side, crossbar and egress drain lasts four ``frame_next`` pulses
(between ``3N + 1`` and ``4N`` cycles). The ingress wall gate also opens for
``ing_sof`` and the cycle after it, and the egress wall gate opens for the
two edges that send ``egr_sof`` in every frame, so ``egr_sof`` never stops.
The register-file wrapper has one clock, so an ingress macro's read clock is
on its port's gate too. That is harmless, because a closed port holds only
invalid words. A count of invalid writes would not serve as the closing rule,
because a phase change of ``ing_sof`` leaves some slots of a page unwritten
for a frame. Every gate except the status snapshot's is open in reset, and every
gate is open while ``scan_mode`` is high. The FIFO, status and path-assignment
gates open on the same conditions on which their registers load, so that the
registers behave as they did on the free clock. Each macro's two
clock pins get a leaf buffer of their own beside their port registers, and
each wall's port registers hang on one gate, so that port registers stay
within 30 ps of their mean arrival.

Clock tree
----------

The tree is built by the flow's tree builder with a few steps of its own
around it, all in the clock-tree hooks.

* A BUFx16f sits at each clock pin, so that the port's driver (BUFx2 in the
  port budget) sees one short wire.
* Every clock gate is an ICGx4 SLVT cell. The SLVT gate asks 34 ps of enable
  setup against 57 ps for RVT, which matters for the ingress wall gate, whose
  enable comes from pins 410 ps into the cycle. The x4 drive keeps the edge at
  the first buffer of each branch within the slew limit.
* The macro clock pins are taken off their nets before the builder runs. Each
  macro then gets a leaf buffer of its own (BUFx8 for one clock pin, BUFx12f
  for two), driven from the net up to six buffers above the leaf buffer of the
  nearest register on the same gate, and never from beyond that gate, so that
  the register file is clocked ahead of the registers that write it.
* The builder places no dummy loads. They took 1,022 cells, 129 um2 and
  0.73 mW in release 1.1.
* The builder clusters at most 16 sinks within 50 um under a leaf buffer.
  Left to its own choice it clustered about 8.5, limited by the derated load
  of its buffer, which gave 557 leaf clusters where 334 serve on release
  2.0's placement.
* Clock wires are estimated on M5 (19 ohm/um) during the build, where the
  platform's default assumes 51 ohm/um.
* After the builder, each clock-gate group whose mean arrival at SS lies
  more than 13 ps from its clock's mean is moved one buffer up the tree, or
  given a delay buffer ahead of its gate. The builder balances the groups of
  different gates only loosely (365 to 434 ps against a 386 ps mean in a
  trial tree on run 020's placement), and port skew is measured against the mean of all registers.
  A leaf whose port registers come more than 30 ps early also gets a delay
  buffer. Three groups are aligned ahead of the mean on purpose: the active
  enable maps by 55 ps, because they load the busy maps with no logic between,
  and the ingress and egress port gates by 70 and 40 ps, because each clocks its
  register file through a gate and a buffer about 60 ps after its own registers,
  and the register file's write inputs need 50 ps of hold.
* A clock buffer that drives a pin with more than 55 ps of slew at SS is
  upsized, and its net is split in two if that is not enough.
* Timing is repaired only after the SDC has been read again with the tree
  built, because the port budgets count from the mean clock arrival of the
  registers.

``make -f flow/flow.mk report-cts`` prints the insertion delay of each clock at
every corner, the distance of every port register from its clock's mean
arrival (window 30 ps) and the worst clock-pin slew (limit 60 ps at typical).

Scan
----

Every flip-flop but the two stages of the core reset synchronizer is an
SDFH scan flip-flop. There are 16 chains, ``scan_in[k]`` to ``scan_out[k]``,
chains 0 to 13 on ``core_clk`` and 14 and 15 on ``fab_clk``, so no chain
mixes clocks and no lockup latch is needed. Each clock's flip-flops are cut
into vertical strips, one a chain, and each strip is stitched up its west
half and down its east half, keeping the flip-flops of one clock gate
together so that a chain crosses between branches of the tree only a few
times. No chain ends on the first stage of a synchronizer. SDFH has only an
inverted output, so a chain of even length passes its pattern unchanged and
one of odd length inverts it. ``make scan-shift`` traces every chain in the
final netlist and flushes a pattern through all of them.

In the implementation flow ``scan_en`` is left free of case analysis
(``FLOW_SCAN_FREE``), so that it gets a buffer tree and the shift paths get
hold repair. Sign-off holds it, as the mode SDCs say.

Floorplan
---------

The outline follows from the routed standard-cell area with taps and the
6,661 um2 of macros, at 50% utilization and 1.4 tall to 1 wide, with a ring of
1.08 um round the core. The flow takes the cell area as one figure and derives
the die, the core, every macro place and every pin place from it, so the
floorplan moves with the figure. Release 2.0 takes 9,030 um2, its cap of
8,800 um2 of cells with about 230 um2 of taps, which gives a core of 149.742
by 209.52 um in a die of 151.902 by 211.68 um (32,155 um2, 1.39 to 1). The
outline check holds the routed block within 1% of the rectangle that its own
cells give. Run 028, the first routed block of the new RTL, had 8,980.1 um2 of
cells with taps, within that tolerance, so the figure and the pin places stay.
Releases 1.0 and 1.1 had a die of 154 by 216 um, from 9,741 um2 of
routed cells in run 009, the first complete sign-off.

Each wall holds eight register files in two columns of four (4 x 33.6 =
134.4 um tall). Their pin edges face a shared logic channel that holds the
wall's port registers and valid arrays, which needs the left column in MY and
the right column in R0. The connection-memory pair of each wall sits at its
south end, and the crossbar-select pair in the centre beside the crossbar.
Port pins follow the macro order, port 0 to the north, so that each port's bus
runs straight to its macro. Ingress pins are on the west edge, egress pins on
the east, AHB-Lite, clocks and resets on the north, scan on the south. The
512-bit flow crosses the die from west to east on M5 to M7 over the macros,
which block M1 to M4.

The power grid uses M1 and M2 rails, M5 and M6 straps tied to the macros' M4
supply pins, and M8 and M9 straps for power only. Static drop is at most 2%
per rail, with 2.5 mW on each register file and 1.5 mW on each single-port
macro. Signals route on M1 to M7.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Throughput
     - 8 ports x 64 bits every 2 cycles of 909 ps
     - 281.6 Gb/s
   * - Full reprovisioning
     - ``8 x SLOTS`` adds x 2 cycles, plus crossing and pipeline
     - about 1,040 cycles, limit 1,100
   * - Latency
     - ``3N + 3``
     - 387 cycles, limit 395
   * - Ingress register-file read path
     - 909 ps - 27 ps uncertainty - 240 ps derated clock to output - 55 ps setup at the read register
     - 587 ps for wires and muxing
   * - Port budgets
     - ingress 410 ps in, egress 365 ps out, AHB 1.25 ns each way
     - 472 ps for the ingress input logic, 517 ps for the egress output path, 1.175 ns for AHB logic

``SLOTS`` is 64. The first synthesis (ORFS, ASAP7 slow corner, 909 ps) gave
67,049 cells and 14,603 um2 of which 6,661 um2 are macros, about 8,000 um2 of
standard cells. At ``SLOTS`` = 48 it gave 64,465 cells, because the macros,
the maps' 128-bit storage and the valid arrays stay at full size. Moving
``SLOTS`` would give up a quarter of the slots for 4% of the cells, so it
stays at 64, and the planned size is corrected to about 67,000 synthesized
cells. The path-assignment unit alone synthesizes to 22,770 cells with 5,169
flip-flops, above its estimate, mostly in the map selection muxes and the
synchronous resets, which ASAP7 builds from a gate in front of each flip-flop.
The plan's estimate is kept below for reference.

.. list-table::
   :header-rows: 1

   * - Part
     - Flip-flops
     - Cells, estimated
   * - Ingress ports and valid arrays
     - 2,100
     - 6,000
   * - Crossbar
     - 520
     - 2,500
   * - Egress ports and valid arrays
     - 2,100
     - 6,000
   * - Connection memory control
     - 500
     - 1,500
   * - Path assignment maps and loop
     - 4,900
     - 15,000
   * - AHB slave, FIFO, status, frame timing
     - 900
     - 3,000
   * - Total
     - 11,000
     - 34,000 logic, about 48,000 with buffers, scan and clock tree

RTL freeze
----------

The RTL is frozen at commit ``e7a1104``. From then on a change under ``rtl/``
needs a reason from a report, a review finding or a failing test, and the
commit message names it. The last changes came from the first full pass and
its tests:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Enable, parity-count and request-FIFO register arrays packed
     - the sign-off's RTL comparison (run 007) matched 924 registers to the
       wrong bits, because the flow's synthesis names the bits of unpacked
       arrays differently
   * - Active enables read through a generate loop
     - the four-state simulation stopped at elaboration, because Icarus
       rejects a packed array indexed by two loop variables
   * - Ingress port gate closed by its valid array, not by a count of invalid
       writes
     - the ``frame`` bench run, with ports that go idle across a late
       ``ing_sof``, received a stale word marked valid

   * - Clock gates for the request-FIFO entries, the status snapshot and
       capture registers, and path assignment's request and status registers
     - the idle-power check failed in run 009 (21.98% of full load against
       15%). The largest idle register groups were the FIFO entries (258 uW),
       the status snapshot (213 uW) and the first-fit candidate (177 uW), all
       clocked on every edge while they held their value
   * - Active enables read at a slot that stands still while the active
       configuration is empty
     - the same check: the select lines of the enable read, driven by the
       frame's slot count, fanned out to about 2,000 multiplexer inputs
       through 104 buffers, which took 0.9 mW in the idle slice

Run 009 was built from commit ``28d1221``, which has the first two changes
and not the later ones. Run 011 was built from commit ``e89b815``, which has
the first three.

Release 1.1 was a functional ECO on release 1.0. It drives the AHB outputs
from the slave's registers (see Resets) and changes nothing else. Its patch
is now part of ``rtl/``, and the block is built from that RTL by the whole
flow. Release 1.1's own block, routed by the ECO on release 1.0's global-routed
block, is rebuilt from its commit ``effad7a``.
