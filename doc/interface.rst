Aucilla-TST interface
=====================

Aucilla-TST is one 64-bit slice of a strictly nonblocking time-space-time
switch for eight OTN line ports. Words enter on the west edge, are switched by
a configuration that you write over AHB-Lite, and leave on the east edge a
fixed number of cycles later. This page gives what you see at the ports and
registers. The sizes follow the parameter ``SLOTS`` (external slots per frame,
64 by default, 48 to 64 accepted). ``N`` stands for ``2 x SLOTS``, the number
of core cycles in a frame and of internal slots.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - Core clock, 909 ps. Runs the datapath, connection memory and path assignment.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``fab_clk``
     - in
     - 
     - Fabric clock, 2.5 ns, asynchronous to ``core_clk``. Runs the AHB-Lite slave.
   * - ``fab_rst_n``
     - in
     - ``fab_clk``
     - AHB HRESETn, active low, asserted and released in step with ``fab_clk``, and sampled on its rising edge.
   * - ``ing_data[511:0]``
     - in
     - ``core_clk``
     - Ingress words, port p in bits ``64p+63`` to ``64p``.
   * - ``ing_valid[7:0]``
     - in
     - ``core_clk``
     - Word valid, one bit a port.
   * - ``ing_parity[7:0]``
     - in
     - ``core_clk``
     - Even parity of the port's 64 data bits (``ing_parity[p] = ^ing_data[64p+63:64p]``).
   * - ``ing_sof``
     - in
     - ``core_clk``
     - High in the first cycle of ingress slot 0, the same cycle on all ports.
   * - ``ing_swap``
     - in
     - ``core_clk``
     - Swap strobe from the chip's frame generator, read only in a cycle with ``ing_sof`` high.
   * - ``egr_data[511:0]``
     - out
     - ``core_clk``
     - Egress words, port p in bits ``64p+63`` to ``64p``. Zero whenever the port's ``egr_valid`` is low.
   * - ``egr_valid[7:0]``
     - out
     - ``core_clk``
     - Word valid.
   * - ``egr_parity[7:0]``
     - out
     - ``core_clk``
     - Even parity, generated again at egress. Zero whenever ``egr_valid`` is low.
   * - ``egr_sof``
     - out
     - ``core_clk``
     - High in the first cycle of egress slot 0.
   * - ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[63:0]``, ``ahb_hready``
     - in
     - ``fab_clk``
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hrdata[63:0]``, ``ahb_hresp``
     - out
     - ``fab_clk``
     - AHB-Lite slave outputs.
   * - ``scan_mode``, ``scan_en``
     - in
     - 
     - Test mode and shift enable. Both low in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - Scan chains, stitched in the layout. ``scan_out`` is low in the RTL.

Frame timing
------------

The cycle in which ``ing_sof`` is high is cycle 0 of an ingress frame. Ingress
slot ``i`` occupies cycles ``2i`` and ``2i+1``, and the block samples
``ing_data``, ``ing_valid`` and ``ing_parity`` in cycle ``2i``. You hold each
word for both cycles. A frame is ``N`` cycles long, so the next ``ing_sof``
is expected in cycle ``N``.

The block keeps its own frame count. When ``ing_sof`` is missing, the count
goes on at the same phase. When ``ing_sof`` comes at another phase, the count
restarts there (a phase change), as described under Special cases.

Each egress frame carries the ingress frame that began ``2N + 5`` cycles
earlier. Egress slot ``k`` is presented in cycles ``2N + 5 + 2k`` and
``2N + 6 + 2k`` counted from that ingress frame's ``ing_sof``, and ``egr_sof``
is high in the first cycle of egress slot 0, in every frame, whether or not
anything is switched. At ``SLOTS`` = 64, ``egr_sof``
follows each ``ing_sof`` by 261 cycles, which is five cycles after the
``ing_sof`` two frames later.

A branch connects one input port and input slot to one output port and output
slot. While a branch is active, the word sampled in its input slot of ingress
frame ``F`` appears in its output slot of the egress frame that carries
``F``, with ``egr_valid`` equal to the ingress ``ing_valid`` of that word and
the same 64 data bits. An egress slot that no active branch writes is sent
with ``egr_valid``, ``egr_data`` and ``egr_parity`` low.

Latency
~~~~~~~

The latency of a word is the number of cycles from the cycle in which it is
sampled to the first cycle in which it is presented.

.. list-table::
   :header-rows: 1

   * - Input slot, output slot
     - Latency in core cycles
   * - ``i``, ``k``
     - ``2N + 5 + 2k - 2i``
   * - 0, ``SLOTS - 1`` (largest)
     - ``3N + 3``, 387 at ``SLOTS`` = 64
   * - Specification's limit
     - 395

Parity
~~~~~~

A word sampled with ``ing_valid`` high whose parity bit does not match its
data is counted in its port's parity error count (register ``PARITY``) and is
switched unchanged. Egress parity is computed from the data that leaves, so a
parity error seen at ingress is not visible at egress.

Requests
--------

You change the configuration by requests. Requests build the standby
configuration while the active configuration carries traffic. A swap request
makes the standby configuration active at a frame chosen by ``ing_swap``, so
that the four slices of a chip change in the same frame. After a swap, both
configurations are equal, and further requests change the standby one again.

Each write to ``REQUEST`` carries two 32-bit requests. Bits ``[31:0]`` are
executed first, then bits ``[63:32]``. Requests are executed in the order of
the writes.

.. list-table:: Request format
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:28]``
     - Opcode: 0 NOP, 1 ADD, 2 REMOVE, 3 CLEAR, 4 SWAP, 5 CLEAR_STATUS. Codes 6 to 15 are rejected with reason 5.
   * - ``[26:24]``
     - Input port (ADD)
   * - ``[21:16]``
     - Input slot (ADD)
   * - ``[10:8]``
     - Output port (ADD, REMOVE)
   * - ``[5:0]``
     - Output slot (ADD, REMOVE)

Bits not listed are ignored.

ADD
    Places the branch (input port, input slot) to (output port, output slot).
    It is given the lowest internal slot ``s`` in ``0`` to ``N - 1`` that is
    free for both ports, where a slot is free for a port when no branch of the
    standby configuration on that port side uses it. This first-fit rule is
    exact, so the internal slot of every branch follows from the sequence of
    requests. The add is rejected, and nothing changes, when either slot
    field is ``SLOTS`` or more (reason 3), when the output slot already has a
    source (reason 1), or when no internal slot is free (reason 2).
REMOVE
    Removes the branch that feeds (output port, output slot). It is rejected
    (reason 4) when no branch of the standby configuration feeds that output
    slot, or (reason 3) when the slot is ``SLOTS`` or more.
CLEAR
    Empties the standby configuration. It also ends a replay in progress.
SWAP
    Waits until every earlier request has been executed, then arms the swap
    (``STATUS.armed``). The swap takes effect with the first ingress frame
    whose ``ing_sof`` comes with ``ing_swap`` high while the swap is armed:
    that ingress frame is the first one switched by the new active
    configuration, and so the egress frame that carries it is the first one
    that shows it. Every later egress frame shows it too, until the next swap.
    Once the swap has taken effect, ``armed`` falls and the block copies the
    changes into the new standby configuration during one frame
    (``STATUS.replay``). An ``ing_sof`` at a new phase during the copy
    may start it again, so it then ends at most ``N + 5`` cycles after the
    last such ``ing_sof``. While a swap is armed or replaying, no later request
    of any kind is executed; it waits in order. A CLEAR that follows ends the
    replay at once (a new configuration is being built, so nothing has to be
    copied).
CLEAR_STATUS
    Sets ``REJECT`` (the reject count, the first rejected request, its reason
    and the held bit) and the parity counts to zero. A parity error sampled in
    the cycle that executes it is not counted.
NOP
    Does nothing and is not counted. A NOP is dropped as it is read. Behind
    an armed swap this holds until the first request of another kind, so
    writes of NOPs alone right behind the SWAP take no room in the FIFO.

.. list-table:: Reject reasons
   :header-rows: 1

   * - Reason
     - Request
     - Cause
   * - 1
     - ADD
     - the output slot already has a source
   * - 2
     - ADD
     - no internal slot is free for both ports
   * - 3
     - ADD, REMOVE
     - a slot field is ``SLOTS`` or more
   * - 4
     - REMOVE
     - no branch feeds the output slot
   * - 5
     - any
     - opcode 6 to 15

When an ADD has several causes, reason 3 is given before reason 1, and
reason 1 before reason 2. For a REMOVE, reason 3 is given before reason 4.

Provisioning rule
~~~~~~~~~~~~~~~~~

Keep at most ``SLOTS`` branches on each input port and on each output port.
Within that rule first fit never fails: a new branch finds at most
``SLOTS - 1`` busy internal slots on each side, ``2 x (SLOTS - 1)`` in all,
which is fewer than ``N``. The block does not enforce the rule. A branch
beyond it may still be placed, or be rejected with reason 2.

An input slot may feed several outputs (multicast). Each branch takes its own
internal slot, and each counts against the input port's ``SLOTS``.

Rate
~~~~

An ADD is executed every two core cycles. CLEAR takes one cycle. A REMOVE
takes up to ``N + 4`` cycles, since it searches the output port's internal
slots. The AHB side can deliver requests faster than the engine executes
them, so the request FIFO (eight writes) fills and ``ahb_hreadyout`` is held
low until there is room.

A full reprovisioning is a CLEAR and ``8 x SLOTS`` adds written back to back.
With no swap pending, it completes within 1,100 core cycles from the data
beat of the write that carries the CLEAR to the last standby write (about
1,024 cycles of adds and a few of crossing and pipeline).

Registers
---------

Every register is 64 bits wide. Use ``ahb_hsize`` = 3 (64 bits) and an
address with bits ``[2:0]`` zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``REQUEST``
     - W
     - Two requests. A read returns zero.
   * - 0x08
     - ``STATUS``
     - R
     - Engine state and counts, below.
   * - 0x10
     - ``REJECT``
     - R
     - ``[31:0]`` first rejected request as written, ignored bits included, ``[34:32]`` its reason, ``[35]`` first reject held, ``[63:48]`` reject count (saturates at 65,535).
   * - 0x18
     - ``PARITY``
     - R
     - Parity error count of port p in ``[8p+7:8p]``, saturating at 255.
   * - 0x20
     - ``CONFIG``
     - R
     - ``[7:0]`` ``SLOTS``, ``[15:8]`` number of ports (8).

.. list-table:: STATUS fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[0]``
     - ``armed``
     - A swap is armed and waits for ``ing_swap``.
   * - ``[1]``
     - ``replay``
     - A swap has taken effect and its changes are being copied.
   * - ``[2]``
     - ``busy``
     - A request is in the FIFO or being executed, an armed swap and its replay included.
   * - ``[3]``
     - ``page``
     - Connection-memory page that is active (0 after reset).
   * - ``[15:8]``
     - ``swaps``
     - Swaps taken effect, modulo 256.
   * - ``[25:16]``
     - ``branches``
     - Branches in the standby configuration. While ``busy`` is high it may lag ``executed`` by one ADD.
   * - ``[63:48]``
     - ``executed``
     - Requests executed (NOP aside), rejected ones included, modulo 65,536.

The status registers are copies, taken in the core domain and carried to the
fabric domain by a handshake. A value that you read is at most 40 ns old at
the end of the read's data phase, counted from the core cycle of what it shows
(a request executed, a parity error sampled). So after your last write, poll
``STATUS`` until ``executed`` and ``busy`` show that the requests are done.

Bus responses
~~~~~~~~~~~~~

Reads of ``REQUEST``, ``STATUS``, ``REJECT``, ``PARITY`` and ``CONFIG``
complete with no wait state. ``ahb_hrdata`` is zero outside the data phase of
a read that ends OKAY. The slave answers with the two-cycle ERROR response
(``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high) in these cases:

* a transfer with ``ahb_hsize`` other than 3 or with ``ahb_haddr[2:0]``
  not zero,
* a write to any address but ``REQUEST``, or a read of an address that has no
  register,
* any transfer while the core domain is in reset, as seen in the fabric domain
  (see Resets),
* a write to ``REQUEST`` while a swap is armed and the FIFO is full, including
  a write that is already waiting. Its requests are discarded. This keeps the
  bus free for the status reads and the other slices' writes that must come
  before ``ing_swap``. Eight writes after the SWAP's own write fit in the
  FIFO, also when that write carries a second request.

A write to ``REQUEST`` when the FIFO is full and no swap is armed is held
with ``ahb_hreadyout`` low until there is room, and then ends OKAY. Any other
write to ``REQUEST`` ends OKAY with no wait state. Outside its own data phases
the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low. IDLE and BUSY
transfers end OKAY with no wait state and no effect.

Resets
------

The two resets can be used alone or together. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - ``core_rst_n`` alone
     - ``fab_rst_n`` alone
   * - Minimum length
     - 16 ``core_clk`` cycles with both clocks running
     - 8 ``fab_clk`` cycles with both clocks running
   * - Configuration
     - Active and standby configurations empty, page 0 active, no swap armed. Connection-memory contents are left but unused.
     - Unchanged. A request that the engine has already taken completes.
   * - Request FIFO
     - Emptied on both sides. Unread requests are discarded.
     - Emptied on both sides. Unread requests are discarded.
   * - Status
     - Counts zero. The fabric copies read zero until refreshed.
     - The fabric copies read zero until refreshed (at most 40 ns after release).
   * - Datapath
     - Egress outputs low from the first ``core_clk`` edge of the reset. Ingress words are ignored until the third ``core_clk`` edge after release. The frame count starts at cycle 0 and follows the next ``ing_sof``. Every egress word is invalid until a swap makes a branch active. Until the next ``ing_sof``, ``egr_sof`` comes every ``N`` cycles, first in the cycle after the seventh ``core_clk`` edge after ``core_rst_n`` rises.
     - Unchanged. Traffic goes on.
   * - AHB
     - Every transfer gets ERROR until the fabric domain sees the core domain out of reset, at most 8 ``fab_clk`` cycles after ``core_rst_n`` rises. A write to ``REQUEST`` may then be held with wait states, at most 8 ``fab_clk`` cycles, until the FIFO has left reset, and ends OKAY. A write that ends OKAY after ``core_rst_n`` falls but before the fabric domain sees the reset (about three ``fab_clk`` cycles) is discarded with the other unread requests.
     - From the first ``fab_clk`` edge that samples ``fab_rst_n`` low, ``ahb_hreadyout`` is high, ``ahb_hresp`` low and ``ahb_hrdata`` zero, and nothing is accepted (see Fabric reset on the bus). A transfer may start in the first cycle after release. A write to ``REQUEST`` may then be held with wait states, at most 8 ``fab_clk`` cycles, until the FIFO has left reset, and ends OKAY.

Fabric reset on the bus
~~~~~~~~~~~~~~~~~~~~~~~

``fab_rst_n`` is sampled on the rising edge of ``fab_clk``, like every other
AHB input, and the slave's outputs are driven from its registers alone. Call
the first edge that samples ``fab_rst_n`` low edge 0.

* Up to edge 0 the outputs are those of the transfer in progress, as if no
  reset had come. A held write still shows its wait state, a read in its data
  phase shows its data and an ERROR response shows its current cycle. The
  master samples that response at edge 0.
* A write to ``REQUEST`` whose data phase ends at edge 0 is not executed. It
  is discarded with the other unread requests.
* An address phase sampled at edge 0 is ignored, so it gets no data phase.
* From edge 0 until the first edge that samples ``fab_rst_n`` high,
  ``ahb_hreadyout`` is high, ``ahb_hresp`` is low and ``ahb_hrdata`` is zero
  on every edge. A two-cycle ERROR response that was in its first cycle at
  edge 0 does not get its second cycle.
* The first edge that samples ``fab_rst_n`` high may take an address phase,
  as after any reset.

So the idle response takes effect one ``fab_clk`` edge after ``fab_rst_n``
falls, and ``fab_clk`` must run while ``fab_rst_n`` is low. Before that
first edge of a reset at power-up the outputs are unknown.

This is the behaviour of release 1.1. Release 1.0 forces the three outputs
idle from the pin through gates, already in the cycle before edge 0, and is
otherwise the same.

Each reset is carried into the other domain through a synchronizer that
synchronizes both its assertion and its release, and the FIFO pointers and the
status handshake are cleared only once the other side is held in reset. So a
reset of one domain never corrupts the other domain's state or protocol.

Clock gating and idle behaviour
-------------------------------

The block gates its own clocks. The gates are not visible at the ports with
one exception: all outputs hold their reset or idle values (low) while the
groups behind them are stopped. A port that goes idle (``ing_valid`` low)
keeps its clock until every slot of both ingress pages has been written with
an invalid word, so that it is never replayed as valid data, also across a
phase change of ``ing_sof``. Every
gate but the status snapshot's is open in reset, and every gate is open while
``scan_mode`` is high.

Special cases
-------------

The outcome where requests or events meet on one resource:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two adds placed in one internal slot (different ports)
     - Both branches are kept. Each add reads the word that the previous add wrote, so neither lane is lost.
   * - ADD and REMOVE of the same output slot
     - Executed in order. ADD then REMOVE leaves nothing. REMOVE then ADD places the new branch by first fit.
   * - REMOVE twice, after CLEAR, or after a core reset
     - Rejected with reason 4. No other branch changes.
   * - ADD to an output slot that has a source
     - Rejected with reason 1.
   * - SWAP followed by CLEAR or any other request, even in one write
     - The later request waits until the swap has taken effect. The swapped-in configuration is the one built before the SWAP.
   * - CLEAR during a replay
     - The replay ends at once, the standby configuration is empty, and the engine goes on.
   * - ``ing_swap`` before the swap is armed
     - Ignored. The swap takes effect at the first ``ing_swap`` sampled while armed.
   * - ``ing_swap`` without ``ing_sof``
     - Ignored.
   * - Requests while armed, FIFO not full
     - Queued, executed after the replay.
   * - Requests while armed, FIFO full
     - ERROR, requests discarded (see Bus responses).
   * - SWAP with an empty standby configuration
     - Allowed. After it takes effect nothing is switched.
   * - ``ing_sof`` at a new phase
     - The frame count restarts with it. From ``2N + 5`` cycles after the change, ``egr_sof`` comes ``2N + 5`` cycles after each ``ing_sof``. Before then it may come at the old phase, the new one or both. The egress frame in progress at the change, and those that start within ``3N`` cycles after it, carry undefined words, which may be marked valid. Parity and the zero data of invalid words still hold. Later frames are correct.
   * - ``ing_sof`` at a new phase within ``N - 2`` cycles after an ``ing_sof`` that carries ``ing_swap`` while a swap is armed
     - The swap takes effect once, with the frame of that ``ing_sof`` or with the first frame at the new phase.
   * - Requests during either reset
     - Not accepted. FIFO contents are discarded.
