Aucilla-TST verification
========================

The slice is verified by one self-checking top-level testbench,
``tb/aucilla_tst_tb.sv``, written from the Aucilla-TST interface and
specification documents, and by a Python reference model,
``model/tst_model.py``, written from the same documents. The model executes
every request exactly (first fit, rejects and their reasons, status counts,
swap) and produces, for each bench run, a command script and the
configuration tables that the bench switches to. The bench drives the pins,
keeps its own record of every sampled ingress word, and checks every output
in every cycle against the model's tables and the rules of the interface
document.

Release 1.1 changed the AHB outputs' reset behaviour by a functional ECO,
whose RTL and bench patches are now part of ``rtl/`` and ``tb/``. The bench in
``tb/`` is release 1.1's with two checks added for phase changes of
``ing_sof``, one at the end of the ``swap`` run and one at the end of the
``frame`` run.
``make bench``, ``make slots48`` and ``make four-state`` build from ``rtl/``
and ``tb/``, and ``signoff/aucilla_tst.toml`` signs them off. The figures
below are those of release 1.1 unless a line says otherwise.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make bench``
     - Builds the bench with Verilator (``--binary --timing``, two threads) as
       the sign-off does, runs the twelve runs and fails if one fails or if
       all of them take more than 40 s together.
   * - ``make model-test``
     - Runs the pytest tests of the model.
   * - ``make vectors``
     - Regenerates the vectors into ``build/tb/vectors`` and fails if they differ
       from ``tests/cases``.
   * - ``make slots48``
     - Builds the bench with the design at ``SLOTS`` = 48 (bench define
       ``TB_SLOTS48``) and runs it against the model's 48-slot vectors.
   * - ``make four-state``
     - Simulates in Icarus with four-state logic from power-up: both resets at
       their minimum length, traffic on every port, provisioning with
       multicast, a swap, status reads, and each reset alone and both together
       in mid-traffic. Fails on any unknown output where the interface defines
       it, and on any unknown bit in a register that keeps a reset, from the
       first edge that samples that reset. Yosys lists those registers from the
       RTL at each run.
   * - ``make test-four-state``
     - Runs the four-state simulation on a missing file list, on RTL whose
       input busy maps have lost their reset
       (``tests/cases/four_state/standby_maps_no_reset.patch``) and on an
       empty register list, and expects each to fail.

When you change a run in the model, write the new vectors with
``python3 model/tst_model.py --slots 64 --out tests/cases`` and
``python3 model/tst_model.py --slots 48 --out tests/cases/slots48`` and commit
them with the model. Each run is selected with ``+test=NAME``. The sign-off
adds ``+period_ns``, which sets the ``core_clk`` period; ``fab_clk`` always runs
at 2.5 ns. Run ``reset_both`` with ``+verilator+rand+reset+2`` so that it starts
from a random state.

Checks of the layout
--------------------

The sign-off command judges the layout. These own checks cover the targets
that it does not measure, and ``make signoff`` runs them after it. Each prints
its figures and fails when its target is missed or when it cannot run, and
``make test-own-checks`` shows each one failing on a bad input from
``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Command
     - Target
     - How it is measured
   * - ``make scan-shift``
     - every chain flushes
     - traces each chain of the final netlist from ``scan_out`` back to
       ``scan_in``, then simulates the netlist with Liberty cell models and
       compares each ``scan_out`` with its ``scan_in`` delayed by the traced
       length
   * - ``make slvt``
     - SLVT at most 32% of instances
     - counts the final database's standard cells by threshold, with tap and
       fill cells left out
   * - ``make outline``
     - 1.4 to 1 outline, 50% utilization
     - compares the placed die and core with the flow's settings and reports
       the outline that 50% would give
   * - ``make stage-margins``
     - at most 1% of endpoints lose more than each stage's margin
     - compares the setup slack of every endpoint at placement, clock tree and
       global route (written by the flow) with the slack on the final layout
       at the slow corner with extracted parasitics, against the margins in
       ``scripts/stage_margins.tsv``
   * - ``make rc-correlation``
     - per-layer R within 10% and C within 5% of extraction
     - extracts the routed block with OpenRCX and compares nets that lie at
       least 90% on one layer with the ``set_layer_rc`` values used before
       routing
   * - ``make idle-power``
     - idle standard-cell power at most 15% of full load
     - simulates the final netlist with every port idle and no provisioning
       until every clock gate has closed, and reads that activity with the
       sign-off power check's Liberty and SPEF; full load is that check's
       standard-cell power
   * - ``make four-state``
     - no unknown output, and no unknown reset-keeping register, after reset
     - the Icarus run above

The SDC sets no slew limit on clock paths, so the clock-pin slew is judged by
the sign-off's own clocks check (60 ps at typical) and no own check is needed
for it. The scan shift simulation has no delays and tests connectivity only. Hold on
the shift paths is left to the sign-off's ``scan_shift`` mode.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Finding or special case
   * - ``workload``
     - CLEAR and 512 adds back to back, a swap, and full-rate traffic on all
       ports. Prints the figures below.
     - R6, R12
   * - ``multicast``
     - A broadcast branch, multicast input slots, unprovisioned output slots,
       invalid words carrying random data. Three frames of model-generated
       ingress vectors are compared with the model's egress pins cycle by cycle.
       Parity errors in the vectors are counted.
     - ignored request bits
   * - ``swap``
     - ``ing_swap`` before arming, without ``ing_sof``, at a missing ``ing_sof``,
       long after arming (exact frame) and at arming (a whole-frame change
       inside a bounded window). Branches at the last three internal slots,
       then a swap and adds right behind it, checked after a second swap.
       SWAP and CLEAR in one write, a CLEAR that lands in the replay, a swap of
       an empty configuration. Two configurations in which the output ports of
       each pair (0 and 1, 2 and 3, and so on) hold different numbers of
       branches, one of them none, swapped in one after the other.

       The run ends with a reswap sequence under full traffic on every port,
       whose requests and tables the bench writes itself. A CLEAR_STATUS and
       an empty configuration clear what the script left, and the read side
       closes. A configuration whose first branches are placed at internal
       slot 0 is swapped in, then an empty one (CLEAR and SWAP in one write),
       and once the read side has closed, a new configuration with branches at
       internal slot 0 again. A second empty configuration is swapped in with
       an ``ing_sof`` at a new phase, ``N - 4`` cycles after the one that
       carries ``ing_swap``, so that the frame count restarts in the cycle that
       takes the swap. A third configuration follows at the new phase. Every
       egress frame is checked at every slot from the first one that shows
       each configuration. The watchdog covers the script and the sequence.

       A replay sequence follows. A configuration of 512 branches is swapped
       in, then one of 512 branches shifted by one port and one slot, with
       ``ing_sof`` moved to the cycle that takes the swap, then a swap with no
       change. A configuration in which input ports 7 to 4 each feed two whole
       output ports, so that every internal slot is used, is swapped in with
       ``ing_sof`` moved half a frame after the take, in mid-replay, then a
       swap with no change. After each swap with no change every slot must
       carry the configuration, so every dirty slot must have been replayed.
     - R4, R5, R6, R11, S4, requests while armed, swap of an empty
       configuration, phase change, replay across a phase change
   * - ``remove``
     - Eight consecutive adds in one internal slot and eight in the next,
       checked after the swap and again after the other page becomes active.
       40 removes and 20 adds in a full configuration. Double remove, ADD then
       REMOVE and REMOVE then ADD of one output slot, REMOVE after CLEAR.
     - R1, R2, R3
   * - ``status``
     - Rejects with reasons 1, 2, 4 and 5 (and 3 at ``SLOTS`` = 48), the
       first reject held, CLEAR_STATUS, NOP not counted, parity
       counts per port and their saturation at 255, the CONFIG register.
       A reject count past 255, read exactly at 282 and, after a
       CLEAR_STATUS, at 270, from removes of empty output slots.
       For each port p, input port p + 1 (modulo 8) then takes every
       internal slot by feeding each of its input slots to output ports
       p + 1 and p + 2, and an add from input port p slot 0 to output port p
       slot 0 must still be placed with no reject and carry its word after a
       swap.
     - reject reasons, parity, first fit beyond the provisioning rule
   * - ``ahb``
     - ERROR for every wrong size, unaligned address, write to a read-only or
       unmapped address and read of an unmapped address. IDLE, BUSY, SEQ and
       unselected transfers, another slave's wait states, wait states while
       the FIFO is full, ERROR while armed and full (also for a write that is
       already waiting), status reads without wait states while armed.
     - S3, bus responses
   * - ``reset_core``
     - Core reset at its minimum length in mid-traffic with a swap armed and in
       mid-provisioning, ERROR while the core is in reset, a write in the first
       cycle after it, counts zero, ``ing_swap`` ignored afterwards, REMOVE of a
       branch that was active before the reset. Four ports stay idle from the
       reset on and must send invalid words, and the configuration is built
       again without a CLEAR, so stale maps or valid bits would show. Ports 4
       to 7 then go idle across an early ``ing_sof`` while nothing is active,
       the core is reset once their gates have closed, and a full
       configuration must show every slot of those ports invalid.
     - R3, R7, R11
   * - ``reset_fab``
     - Fabric reset at its minimum length in mid-traffic (traffic goes on) and
       in mid-provisioning (unread requests are written again), a write in the
       first cycle after it, transfers offered during the reset. Then the reset
       in the middle of a transfer, with the outputs checked on the edge before
       the first reset edge, on that edge, on every reset edge and on the
       release edge: in the address phase of a CONFIG read behind a write that
       ends on that edge (the write must not execute), in the data phase of a
       write held by a full FIFO, in the data phase of a CONFIG read (the data
       is taken on that edge) and in the first cycle of an ERROR response (no
       second cycle follows). The STATUS counts then show which requests ran.
     - R7, R8, E1
   * - ``reset_both``
     - A random start with both resets at their minimum length, both resets
       together during the replay of a swap and in mid-provisioning, a reset in
       scan mode.
     - random start
   * - ``reset_cross``
     - A core reset started in each of 48 core cycles after a request write,
       and in each of the 12 core cycles after a write is queued, so that it
       falls in the write's address and data phases. A fabric reset in each
       of 18 fabric cycles. Together they cover the FIFO write, the pointer
       crossing, the engine and a status refresh. The AHB outputs must change
       only at a ``fab_clk`` edge (see Planted faults).
     - S1, R7
   * - ``frame``
     - Missing ``ing_sof``, ``ing_sof`` early, late and at an odd phase, and a
       swap at the new phase. The run ends with ``ing_sof`` moved to an odd
       cycle of the old count (111) with a bad parity word on port 0 in slot 0
       of the new frame, then to an even one (80) with one on port 1, and
       ``PARITY`` must count both.
     - phase change, slot 0 sampled at a phase change
   * - ``idle``
     - Idle, active and idle again. Ports 0 and 2 go idle in mid-frame after
       filling both pages, while branches from both stay active, and their
       branches must carry invalid words. They come back in mid-frame five
       frames later. The last branches are swapped out, then new ones in.
     - R11, S2
   * - ``make slots48``
     - The runs above at ``SLOTS`` = 48 against the model's 48-slot vectors.
     - R9
   * - ``make four-state``
     - No unknown output, and no unknown register that keeps a reset, from
       power-up through traffic, provisioning and each reset in mid-traffic.
     - R11, X1, P3

Every run also checks these rules in every cycle once the resets have acted:

* ``egr_data`` and ``egr_parity`` are zero whenever ``egr_valid`` is low, and
  ``egr_parity`` is the even parity of ``egr_data`` when it is high.
* Each egress slot carries exactly the word of its branch's input slot from
  the ingress frame that began ``2N + 5`` cycles earlier, with its valid bit,
  and an unprovisioned slot is invalid. The configuration of each frame follows
  from the swaps that the bench made.
* ``egr_sof`` is high exactly in the first cycle of each egress frame.
* Egress outputs are low from the first ``core_clk`` edge of a core reset.
* ``ahb_hreadyout`` and ``ahb_hresp`` follow AHB-Lite (wait states only where
  allowed, a two-cycle ERROR, OKAY without wait states outside a transfer),
  ``ahb_hrdata`` is zero outside the data phase of a read that ends OKAY, and
  during the fabric reset ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
* ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` change only at a
  ``fab_clk`` edge or with ``fab_rst_n``.

Figures
-------

The workload run prints its figures on lines that begin with ``FIGURE``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - How it is measured
     - Result
   * - ``throughput_gbps``
     - Valid egress words times 64 bits, over four whole egress frames in steady
       state (the second to fifth frames after the swap), divided by their
       length at the ``core_clk`` period. The occupancy (``occupancy_pct``) is
       the share of egress slots that carried a valid word.
     - 281.6 at 100% occupancy
   * - ``latency_cycles``
     - The largest difference, over every valid egress word of the run,
       between the cycle in which the word was first presented and the cycle
       in which it was sampled. The configuration holds a branch from input
       slot 0 to output slot ``SLOTS - 1``.
     - 387
   * - ``reprovision_cycles``
     - From the ``fab_clk`` edge that ends the data phase of the write carrying
       the CLEAR (counted in ``core_clk`` cycles) to the edge that ends the first
       STATUS read showing the engine idle with all 513 requests executed.
     - 1,053
   * - ``cycles``
     - ``core_clk`` cycles of the run.
     - 3,051

The reprovisioning figure is an upper bound. Besides the crossing into the
core domain, the 1,024 cycles of adds and the pipeline, it includes the age of
the status copy (at most 40 ns, 44 cycles) and up to one fabric cycle of
polling. At ``SLOTS`` = 48 the same run gives 281.6 Gb/s, 291 cycles of latency
(``3N + 3``) and 803 cycles of reprovisioning for 384 adds.

How the bench judges time
-------------------------

The bench drives inputs just after each rising edge and samples outputs just
before the next one, so that the same bench runs on RTL and on zero-delay
netlists. A few outcomes of the documents are bounded rather than exact, and
the bench checks them as follows.

* After a phase change of ``ing_sof``, egress contents are judged again from
  the egress frame that starts ``3N + 5`` cycles after the change, and
  ``egr_sof`` from ``2N + 5`` cycles after it. In between, only the zero data
  of invalid words and the parity of valid words are checked.
* After a core reset, ``egr_sof`` is judged from ``2N + 5`` cycles after the
  first ``ing_sof`` that comes at least three edges after the release. Egress
  contents stay judged, and must be invalid because the active configuration
  is empty.
* A swap armed close to an ``ing_sof`` may take either that frame or the next.
  Each frame in that window must show one whole configuration, and once the
  new one has appeared it must stay.
* A swap takes effect at the internal frame boundary, ``N - 2`` cycles after
  the ``ing_sof`` that carries ``ing_swap``, and ``armed`` stays set until then.
  The runs therefore never fill the FIFO in that interval.
* A transfer that starts within four ``fab_clk`` edges after ``core_rst_n``
  falls, or within eight after it rises, may end OKAY or ERROR. Between those
  bounds it must end in ERROR. A write that ends OKAY after the release must
  be executed.

Mutants
-------

The sign-off's mutant check runs the twelve bench runs against mutated copies
of the RTL. The check on commit ``824f10c`` (default seed) gave these counts.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Needed
     - Release 1.1 (run 024)
   * - All modules
     - 28 of 30
     - 26
     - 27 of 30
   * - Control logic
     - 17 of 20
     - 14
     - 16 of 20

The check set eight mutants aside, each of which changes only a RAM's idle
pins, unused reads or the order of words, or scan mode, and proved one other
equivalent. Each survivor is named as in ``mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Place
     - Change
     - Why no output changes, or what would catch it
   * - ``rtl/tst_path_assign.sv:371``
     - bit 4 of the constant in the crossbar-select lane of a placed branch
     - A select lane carries a three-bit input port. The crossbar and the
       remove search read only bits 0 to 2, and the replay copies the word
       whole, so bits 3 to 7 are never read.
   * - ``rtl/tst_ingress_port.sv:129`` and ``:128``
     - ingress read enable of port 6 taken in reset, and that of port 1 stuck
       at 1
     - An output port is enabled in an internal slot only together with the
       input port of its branch. The crossbar never passes on a word from a
       read that the enable maps did not ask for.
   * - ``rtl/tst_path_assign.sv:339``
     - ``standby_write_q`` set in reset
     - The write in reset lands in internal slot 0 of a page whose
       configuration the reset empties. A later add there rewrites its own
       lanes, and no other lane of that slot is enabled.
   * - ``rtl/tst_frame_timer.sv:123``
     - the read-side drain loaded with six frames instead of four
     - The read side stays open two frames longer with nothing active, so it
       sends invalid words, as the closed egress ports do.

The earlier draw on commit ``023ef09`` also left a change that set one input
port's busy map on every add, of any input port. Within the provisioning rule
that only moves the port's branches to later internal slots. The ``status``
run's check of first fit beyond the rule now fails on it, and on the same
change to any input or output port's map (tried by hand on copies of the RTL
without the bound assertion ``tests/assertions/tst_map_writes.sv``, which the
sign-off's flattened mutant copies cannot bind), and this draw caught it.
Every survivor above would need a proof of no effect rather than a better
test, and the check stops each proof after about a minute.

Planted faults
--------------

The sign-off's faults check plants each hazard of the Aucilla-TST design
review, and a late load of the held enable slot after a swap from an empty
configuration, in a copy of the project. The bench run named for each must
fail on it while it passes on the clean copy. Each fault is a short patch in
``tests/faults`` and a ``[[fault]]`` entry in ``signoff/aucilla_tst.toml``. You
run them with ``signoff run signoff/aucilla_tst.toml --only project``, which
builds the bench once for each patch and takes about seven minutes on three
cores.

.. list-table::
   :header-rows: 1
   :widths: 24 8 40 12 16

   * - Patch
     - Finding
     - What it plants
     - Run
     - Result
   * - ``reset_release_only``
     - S1
     - The core reset carried into the fabric domain and the link-reset
       request carried into the core domain go through reset synchronizers
       that assert at once and synchronize only the release.
     - ``reset_cross``
     - caught (AHB outputs change 0.5 ns after a ``fab_clk`` edge)
   * - ``ingress_gate_one_frame``
     - S2
     - The ingress gate watches only the page that is not being written, so it
       closes after one frame of invalid words.
     - ``idle``
     - caught (stale valid words after the port goes idle)
   * - ``armed_full_wait``
     - S3
     - A write to ``REQUEST`` that finds the FIFO full while a swap is armed
       waits instead of ending in ERROR.
     - ``ahb``
     - caught (wait states beyond the limit)
   * - ``clear_while_armed``
     - S4
     - A CLEAR issues while a swap is armed.
     - ``swap``
     - caught (the swapped-in configuration sends nothing)
   * - ``add_read_before_write``
     - R1
     - The merged standby words are registered once more before the write, so
       the next add's read meets the previous add's write and is lost.
     - ``remove``
     - caught (wrong words after the swap)
   * - ``held_slot_late``
     - none
     - The held slot of the active enable read (``map_slot_q``) loads one cycle
       late after a swap from an empty configuration.
     - ``swap``
     - caught (missing words in the first slots after the swap)

   * - ``reset_outputs_from_pin``
     - E1
     - Release 1.0's AHB outputs, forced idle from the ``fab_rst_n`` pin through
       gates in the cycle before the first reset edge.
     - ``reset_fab``
     - caught (edge 0 shows the idle response in a held write, a read and an
       ERROR)
   * - ``egress_part_gate_no_clear``
     - G1
     - The egress valid-array part gates miss the in-order clear, so a slot
       keeps its valid bit after it is read.
     - ``remove``
     - caught on the bench (also ``multicast``, ``swap``, ``ahb``,
       ``reset_core``, ``frame`` and ``idle``)
   * - ``entry_gate_any_write``
     - C1
     - Every request FIFO entry gate opens on any write, so a write also loads
       the entries that the core side may be reading.
     - ``workload``
     - caught on the bench (every run but ``reset_cross``)

Every fault is caught on the bench, so there is no miss to list. The last run
of the sign-off's faults check gave ``PASS faults 7 of 7 items passed`` for
release 1.1 (run 024). The two release 2.0 faults were run on the bench by
hand, as listed, and the sign-off's faults check has not yet run them.

A zero-delay simulation cannot show the partial pointer clear that S1
describes, because every bit of a register sees a reset at the same edge. It
can show where the reset arrives, so the bench checks that ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` change only at a ``fab_clk`` edge or with
``fab_rst_n``, which it drives just after the edge. ``reset_cross`` starts a
core reset in each core cycle of a request write, so a reset that reaches the
fabric domain without synchronization ends the write's data phase in the
middle of a cycle. Before this check and sweep were added, the S1 patch passed
every run.

The swap run alone catches the held-slot patch in its script part, at the
swap to table 10. With the script skipped, its reswap sequence also fails on
it, at the second swap from an empty configuration, as the separate
``reswap`` run did before it was folded into ``swap``.

What is not covered
-------------------

* The four-state run starts the register-file and connection-memory models
  with random words, as real memories start, so an unknown that starts in a
  macro is not followed by it. A register that keeps a reset and loads from a
  macro word that no write has reached would show no unknown there.
* The reject count saturating at 65,535 and the ``executed`` and ``swaps``
  counts wrapping need far more requests than a run can afford.
* Reason 3 can only occur at ``SLOTS`` below 64, because the slot fields are
  six bits wide. It is tested in the 48-slot runs only.
* An ADD that meets reasons 1 and 2 together is not tested, because the
  documents do not order the two.
* Words that change between the two cycles of their slot are not tested, since
  you must hold each word for both cycles.
* Clock gating is judged only at the outputs. Scan shift is covered by its own
  simulation, not by this bench, and ``scan_out`` is not compared because it
  carries the chains in the netlist.
* The sign-off's ``rtl`` check, which compares the synthesized netlist with the
  RTL, proves the next state of 10,666 of its 10,682 registers. The other 16
  are the eight ingress ``parity_error`` registers and the eight ``egr_parity``
  output registers, whose next states are exclusive-OR trees over 65 and 64
  bits, and its SAT run leaves them undecided. They rest on its 64 random runs of 20,000 cycles, which found no
  difference, so for them the check is a simulation, not a proof (runs 022,
  024 and 025). The ``equiv`` check between the synthesized and the final
  netlist proves every register.
