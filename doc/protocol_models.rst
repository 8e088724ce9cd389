Protocol models
===============

The page swap and replay protocol of the connection memory is checked in
two Murphi models before its RTL is written. The first follows the
requests, the arming, ``ing_swap`` and the swap as messages between the
host, the path-assignment engine, the connection memory and the frame
timing. The second follows the placement pipeline and the three
connection-memory stages cycle by cycle, with every table of the design at
its smallest size. The protocol itself is described in the Aucilla-TST
specification, sections Path assignment and Pipeline.

You run both models with ``make model`` at the top of the repository, or
with ``make -C model/murphi``. Each model is translated by ``rumur``
(Debian package ``rumur``), compiled with ``cc -O2 -mcx16``, and run
on four pinned threads (``CPUS``, default ``0-3``). The run fails when a
model reports an error, a cover point is never reached, the tool is
missing, or a model runs past five minutes. Generated C, verifiers and
logs go to ``build/model/``. The models are not part of CI.

Results
-------

Both models pass on the rules as the specification states them, with the
two host and chip rules and the two engine rules of the next section
added.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time (4 threads)
     - Deadlock and progress
   * - ``messages.m``
     - 5,961,784
     - 37,359,368
     - 160 to 207 s
     - stuttering states, and every request drains and every swap
       completes (``liveness``)
   * - ``pipeline.m``
     - 3,755,172
     - 10,232,626
     - 96 to 173 s
     - stuck states, and no wait of the engine other than for
       ``ing_swap`` lasts over 12 cycles

The run times vary with the load on the machine, and a full
``make model`` takes about six minutes. The message model has the least
margin to the five-minute limit. Most of the message
model's time is the liveness pass, which runs on one
thread after the search. The pipeline model bounds its waits with a
counter instead, because the liveness pass did not finish within the
limit.

The pipeline model reaches every named case, and the run prints how often:

.. list-table::
   :header-rows: 1

   * - Cover point
     - Hits
   * - consecutive adds share an internal slot (design review, finding R1)
     - 243,820
   * - add at the last internal slot
     - 6,234
   * - clear during replay
     - 3,286
   * - clear in the cycle after the swap (a swap and a clear in one write)
     - 492

An add taken in the first cycle after a replay, and a remove right after
an add, need no cover point. The host model offers a request in every
cycle in which the engine can take one, so both occur after every swap
and every add.

What the models found
---------------------

The rules of the engine hold at the planned stage offsets. The models
found two faults outside the engine, one race whose outcome the
specification must state, and one rule that holds with no cycle to spare.

**ing_swap while some slices are not armed (fault).** The four slices
swap in the same frame only if every one of them is armed when
``ing_swap`` is sampled. If the chip's frame generator asserts
``ing_swap`` while one slice is still draining requests ahead of its
swap, that slice swaps one or more frames later and the 256-bit word
mixes two configurations, which is the failure of design review finding
R4 again. Fix: the frame generator asserts ``ing_swap`` only after
software has read the armed status of all four slices. Armed clears only
at the swap, so the condition cannot go stale. The message model carries
this rule.

**Bus deadlock when requests after a swap are written early (fault).**
The slices share one AHB-Lite master, and a slave holds ``ahb_hreadyout``
low while its request FIFO has no room. An armed slice executes nothing,
so a write that follows a swap into an armed slice whose FIFO is full
stalls the bus until that slice swaps. If another slice has not yet
received its swap, it never arms, ``ing_swap`` never comes, and the bus
never recovers. Fix: software writes a swap to every slice before it
writes any later request to any slice. A request in the same 64-bit write
as the swap (for example swap and clear) is allowed, because it needs no
room that the swap does not. The message model carries this rule. The block
itself no longer stalls in this case: a write to an armed slice whose FIFO is
full ends in ERROR (design review finding S3). The model keeps the host rule
and leaves that ERROR path out, so it does not check it.

**Clear meeting the end of the replay (race).** A clear ends a replay,
and the replay also ends by itself after slot 127. When both happen in
one cycle, or the clear comes before the first replay write, the engine
must not wait for an end that has already come. The specification states
the outcome: replay activity is one flag, cleared by either event, a
clear in the cycle of the last replay write has the same effect as one a
cycle earlier, and a later swap arms only when the flag is low. The
message model checks the crossing both ways.

**First engine access after a clear that ends the replay (no margin).**
A swap that takes effect at cycle t (slot 0) lets a queued clear execute
at t + 1 and an add enter stage 1 at t + 2, so its stage-2 read reaches
the standby macros at t + 3. That is the cycle in which the egress-address
stage flips its page select, so the read is legal by exactly zero cycles.
If a register stage is added ahead of the egress-address read, which the
latency budget allows, the same sequence reads the page that the egress
stage still reads as active, and two accesses meet on one single-port
macro. Fix: after a swap the engine makes no macro access before the
egress-address stage has flipped, even when a clear has ended the replay.
At the planned offsets the rule changes no cycle. The pipeline model
carries it, and with the egress-address stage moved to t + 4 the model
passes (4,097,547 states, 158 s).

The replay end rule has one cycle of slack. The engine can take a request
in the cycle of the last replay write, because stage 1 of an add and the
first cycle of a remove make no macro access. The model passes with that
change (3,722,553 states). The specification keeps the planned rule, in
which the first request follows the last replay write.

Decisions
---------

These points are not fixed by the plan, so the models fix them and the
specification must state them.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - Sampling of ``ing_swap``
     - Sampled with the frame pulse, in the last internal slot of a frame,
       and only if armed was already set in that cycle. The swap takes
       effect at slot 0 of the next internal frame.
   * - Page select of the engine
     - One standby-page bit for all three pairs, flipped at slot 0 with
       the ingress-address stage.
   * - End of a swap
     - A swap is complete when its replay has ended, after slot 127 or by
       a clear. A later swap arms only then.
   * - Engine wait after a swap
     - No request before the egress-address stage has replayed slot 127,
       except a clear. After a clear, no macro access before the
       egress-address stage has flipped.
   * - Request spacing
     - Any request may enter in the cycle of an add's stage 3. A swap
       arms only after stage 3 has written.
   * - Clear and add stage 3
     - A clear may execute in the cycle of an add's stage 3. The write
       still happens, and its lanes become don't-care.
   * - Clear and the dirty map
     - A clear leaves the dirty map alone. Replaying a slot that no branch
       owns copies only don't-care lanes.
   * - Replay write in flight at a clear
     - A replay write already read completes in the next cycle. It lands
       on the standby page two cycles before any engine access can.
   * - Remove timing
     - One egress-address read per cycle, the lane compared in the next
       cycle, the crossbar-select read on a match, and the three map bits
       cleared in the cycle after. The next request enters in the cycle
       after that, so first fit sees the freed slot.
   * - Datapath reads
     - Each stage reads its active page every cycle, enabled or not.

Sizes and what the models leave out
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
   * - ``messages.m``
     - 2 slices, request FIFOs of 2 entries, a host program of up to 2
       writes not yet written to every slice, 1 branch, writes of one
       request or of a swap and a clear
   * - ``pipeline.m``
     - 2 input ports, 2 output ports, 2 slots per frame side (4 internal
       slots), stages at t, t + 2 and t + 3, three page pairs of 4 words,
       busy, output-slot, dirty, replay and enable maps, 3-stage add
       pipeline, remove search, 1 input slot per port

The message model leaves out cycle timing, placement and data, resets,
rejected requests as distinct from accepted ones, and the status read,
which the frame generator's rule stands in for.

The pipeline model was cut to fit the limit. Each input port uses one
input slot, so an ingress-address lane is checked for presence but not
told apart from another branch of the same port. The model runs two
request mixes from two start states: adds, clears and swaps with up to
four branches, and every request with up to three. A remove with four
branches in place is therefore not explored, so the model does not
reach a remove whose first read meets the replay write of slot 3. The
datapath fields are compared in the frame after each swap, from each
stage's own boundary on. Outside that frame the model relies on its
ownership checks, which forbid every access to an active page, so the
active words cannot change. The ingress and egress time stages, the
crossbar data, the AHB slave, the FIFO and resets are not modelled.

Broken rules
------------

The checks were seen to fail on copies of the models with one rule
broken in each. None of these copies is kept. To repeat one, change the
rule in a copy under ``build/model/`` and build and run it as the
Makefile does.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule broken
     - Result
     - States
   * - pipeline
     - replay writes skipped
     - ``ingress-address lane lost`` at the end of the replay
     - 6,543
   * - pipeline
     - stage 3 writes its own lanes without the read words (no
       read-modify-write)
     - ``ingress-address lane lost``
     - 198
   * - pipeline
     - engine resumes three cycles before the last replay write
     - ``two accesses to one single-port macro in a cycle``
     - 23,826
   * - pipeline
     - engine resumes two cycles early
     - passes, because it collides only with slot 3 and a remove, which
       the cut leaves out
     - 3,724,727
   * - pipeline
     - egress-address stage at t + 4, without the flip rule
     - ``engine read the active page``
     - 336
   * - messages
     - ``ing_swap`` asserted whatever the armed status
     - ``slices swap in the same frame`` fails
     - 124
   * - messages
     - host writes past a swap before every slice has it
     - deadlock
     - 283
   * - messages
     - clear returns the engine to idle at once, and the connection
       memory expects the end only during a replay
     - ``replay done in a state that does not expect it``
     - 1,033
   * - messages
     - engine executes adds while armed
     - ``swapped-in configuration differs from the requests before the
       swap``
     - 9,892

Testbench cases
---------------

Each counterexample is a case for the testbench. Internal slots and
cycles are those of the full design, with the swap taking effect at
cycle t. Note that under the provisioning rule (at most ``SLOTS``
branches per port side) first fit never places a branch above internal
slot 2 x ``SLOTS`` - 2, which is 126. PM3 reaches slot 127 by putting
more branches on one port side than the rule allows, which the engine
accepts.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Expected
   * - PM1
     - Two adds from different input and output ports, back to back, both
       placed in internal slot 0. Swap.
     - After the swap both branches carry their own fields, in the frame
       of the swap and after it.
   * - PM2
     - Two adds, swap, wait for the replay, swap again with no change.
     - The second swap keeps both branches, which needs the replayed words
       in the other page.
   * - PM3
     - Branches in the last internal slots (125 to 127). Swap, then an
       add and a remove queued behind it.
     - The add enters no earlier than the cycle after the egress-address
       stage writes slot 127, and no branch loses a field.
   * - PM4
     - Three branches, then swap and clear in one write, then an add.
     - The clear ends the replay at t + 1, the add's first read is at
       t + 3 or later, the active configuration stays in service, and the
       next swap carries only the add.
   * - PM5
     - Swap, then a clear in each cycle of the replay frame in turn, from
       t + 1 (the earliest) to the cycle of the last replay write.
     - The same outcome in every case: the engine takes the next request
       at once (within the rule of PM4), and a later swap arms normally.
   * - PM6
     - ``ing_swap`` before the swap is armed, then armed, then
       ``ing_swap`` frames later.
     - The early ``ing_swap`` is ignored. The swap takes effect at slot 0
       of the frame after the later one.
   * - PM7
     - Swap and ``ing_swap`` held off, then writes until the FIFO is
       full.
     - ``ahb_hreadyout`` stays low on the next write until ``ing_swap``
       is given, and the held write completes after the swap.
   * - PM8
     - Swap and an add in one write, and an add queued behind it.
     - Neither add appears in the configuration swapped in. Both appear
       after the next swap.
   * - PM9
     - Two branches to one output port, then a remove of the one in the
       higher internal slot, then an add to the same port.
     - The remove frees the right slot, and first fit places the add in
       it.
