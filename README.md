# Aucilla-TST

Aucilla-TST is one 64-bit slice of a strictly nonblocking time-space-time
switch for eight 100G OTN line ports, in ASAP7 at 1.1 GHz. Eight ingress
ports write one word every two cycles into ping-pong register files, a
connection memory of six single-port macros chooses the internal slot of every
branch, an 8x8 crossbar of 65 bits switches the words, and eight egress
register files put them back in output-slot order. Branches are placed by
first fit from requests written over AHB-Lite, and a new configuration takes
effect in the frame that the chip's `ing_swap` names, so four slices change
together. The block is one flat level, `aucilla_tst`, with 22 macros and about
65,000 synthesized cells.

![Routed layout](runs/images/routed.png)

The picture shows the routed block of run 024, the release run of version 1.1:
the ingress wall on the west, the egress wall on the east, each with its port
logic in the channel between two columns of register files, the
connection-memory pairs at the foot of the walls and in the centre, and path
assignment in the middle and the south.

## Status

Release 1.1 is the signed-off release, and the one in the chip. Release 2.0,
which recovers standard-cell area and power with the same ports, pins and
function, is in progress on `main` and is not signed off. At `main` the
repository holds one design: release 1.1's RTL, with the AHB-Lite output
patch folded into `rtl/`, and release 1.1's bench, which is locked. `make
signoff` takes that RTL through the whole flow from synthesis. Release 2.0's
recovery targets stand in `signoff/pending` until its release run.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `8e12f3c` | run 022, `make signoff SIGNOFF_ARGS=--release THREADS=14 CPU_SET=0-13` from a clean checkout | **SIGNOFF PASS** (31 passed, none pending), every own check passed, `make signoff` exit 0 |
| 1.1 | `effad7a` | run 024, `make signoff SIGNOFF_ARGS=--release THREADS=14 CPU_SET=0-13` in a clean clone whose build started empty (see below) | **SIGNOFF PASS** (32 passed, none pending), every own check passed, `make signoff` exit 0 |
| 1.1, repeated | `01bd68b` (documents only since `effad7a`) | run 025, the same command as one invocation in a clean clone of `01bd68b` with an empty build | **SIGNOFF PASS** (32 passed, none pending), every own check passed, exit 0, every view and figure identical to run 024's |

Releases 1.0 and 1.1 are rebuilt from their own commits: check out the
commit, link `build/` to an empty folder, and run the command in the table.
Their sign-off records are runs 022 and 024. Against the lock of today, their
`lock` item fails, because `tb/` at those commits holds release 1.0's bench
and not the locked bench of release 1.1.

Release 1.1 is release 1.0 after a functional ECO that drives the AHB-Lite
outputs from registers, so that no input reaches an output through gates
(`doc/releases.rst`). The ECO copied the new output cones into release 1.0's
global-routed block, and release 1.0's route stage routed it. Run 024
(`runs/024_release_1_1.rst`) built release 1.0's
flow to global route in a clean clone of `b3a6d68` with an empty build, took
the ECO of commit `a0e7ee1` by fast-forward (no input of the earlier stages
differs), and built the ECO and the rest of the flow. Its views went into
commit `99cae86`. `signoff run --record` on the same build renewed
`runs/signoff.csv`. It failed only `frozen` and a goal, on eight cells that
release 1.0's own route stage moves as well, and commit `effad7a` lists them
with that reason. The sign-off with its release bars and the project's own
checks then ran on commit `effad7a`. Run 025 (`runs/025_release_1_1_repeat.rst`) then made the
release in one `make signoff SIGNOFF_ARGS=--release` from a clean clone of `01bd68b` with an empty build,
in 4 h 31 min. It rebuilt run 024's block and views byte for byte and gave the same sign-off report.
The figures below come from run 024 at commit `effad7a`, which run 025
repeated exactly, beside release 1.0's from run 022. The hand-off views in `handoff/` are still
release 1.1's.

| Target | Specification | Release 1.0 (run 022) | Release 1.1 (run 024) | Check |
|---|---|---|---|---|
| Clock | 909 ps at SS, 0.63 V, 100 C | setup +29.7 ps at SS, +197.6 at TT, +248.7 at FF | setup +18.1 ps at SS, +199.9 at TT, +250.7 at FF | sign-off `slack` |
| Hold, uncertainty 8 ps | no violation, also at FF | +13.3 ps at SS, +19.4 at TT, +8.9 at FF, both modes | +12.8 ps at SS, +19.6 at TT, +9.3 at FF, both modes | sign-off `slack` |
| Port-register skew | 5% of the period (45.5 ps) of the mean | 29.6 ps at SS, 21.1 at TT, 16.2 at FF (core_clk) | 29.2 ps at SS, 20.8 at TT, 15.7 at FF (core_clk) | sign-off `clocks` |
| Clock-pin slew | 60 ps at typical | 47.9 ps | 47.5 ps | sign-off `clocks` |
| Data slew | 320 ps | none over (289.7 ps at SS) | none over (297.4 ps at SS, 301.4 at FF) | sign-off `electrical` |
| Routing | M1 to M7 signals, no violation | 0 router violations, 0 rule errors, opens or shorts | 0 router violations, 0 rule errors, opens or shorts | sign-off `routing` |
| IR drop | 2% per rail | 1.515% on VSS, 1.337% on VDD | 1.515% on VSS, 1.337% on VDD | sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | none beyond a stock block's, no wire missing from the GDS | none beyond a stock block's, no wire missing from the GDS, no open or short | sign-off `drc`, `lvs` |
| Power | | 164.5 mW at TT on the workload, 145.7 mW macro estimates, 18.9 mW standard cells | 164.5 mW, 145.7 mW macro estimates, 18.9 mW standard cells | sign-off `power` |
| Throughput | 281.6 Gb/s (8 x 64 bits every 2 cycles) | 281.6 Gb/s, occupancy 100% | 281.6 Gb/s, occupancy 100% | bench `test=workload` |
| Latency, pin to pin | at most 395 cycles | 387 cycles | 387 cycles | bench `test=workload` |
| Full reprovisioning | at most 1,100 cycles | 1,053 cycles, an upper bound that includes the status copy | 1,053 cycles | bench `test=workload` |
| Size | about 48,000 cells planned | 64,956 synthesized, 66,046 placed and routed | 65,186 synthesized, 66,054 placed and routed; planned size corrected in the specification | sign-off `size`, `placement` |
| Outline and utilization | 1.4 to 1, 50%; die at most 33,600 um2 | 154 x 216 um (33,264 um2, 1.403 to 1), 47.9% placed, 49.8% routed | the same outline, 47.9% placed, 49.8% routed | `make outline`, sign-off `goals` |
| SLVT share | at most 32% of instances | 5.05% | 5.05% | `make slvt` |
| Scan | 16 chains, no clock mixing | 16 chains (706 or 707 flip-flops on core_clk, 378 on fab_clk) flush | the same 16 chains flush on the final netlist | `make scan-shift` |
| Stage setup margins | at most 1% of endpoints lose more than the stage's margin | placement 0.38% over 160 ps, tree 0.31% over 60 ps, global route 0.00% over 65 ps | placement 0.34%, tree 0.71%, global route 0.00% | `make stage-margins` |
| RC correlation | C within 5%, R within 10% per layer | within 3.6% in C (M4 -3.6%, M7 -3.1%, M2 +1.5%) and 0.2% in R | within 3.1% in C (M4 -3.1%, M7 -2.5%, M2 -0.2%) and 0.2% in R | `make rc-correlation` |
| Idle power | at most 15% of full load, standard cells | 1.958 mW against 18.862 mW, 10.38% | 1.959 mW against 18.862 mW, 10.39% | `make idle-power` |
| Bench, gate level | passes on both netlists | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| Equivalence | final equals synthesized, and matches the RTL | both pass | both pass, against the patched RTL | sign-off `equiv`, `rtl` |
| Bench | passes on the RTL | 12 runs pass (16 of 16 items) | 12 runs pass (16 of 16 items), `reset_fab` with its mid-transfer resets | sign-off `bench` |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 16 of 20, the same survivors | sign-off `mutants` |
| Planted faults | each review hazard caught | 6 of 6 | 7 of 7, with release 1.0's reset behaviour | sign-off `faults` |
| Frozen block | release 1.0's pins, outline, tree and placement | not applicable | pins, pin order, outline, clock tree and placement kept; 79 cells added, 67 removed, 8 moved as in release 1.0, 4 resized | sign-off `frozen`, `goals` |
| Hand-off views | read back against the design | pass (worst ingress setup 319.0 of 499 ps) | pass (worst ingress setup 319.5 of 499 ps), LEF identical to release 1.0's | `make eco-handoff` at `effad7a`, sign-off `rebuilt` |
| Combinational input-to-output arcs | none in the views | 66 per view (`fab_rst_n` to the AHB outputs) | none at SS, TT or FF | read-back |
| Protocol models | run clean | both pass, 6.0 and 3.8 million states | not run again, because the protocol did not change | `make model` |

## What is closed and open

Closed: the specification and interface documents, the design review table
with a planted fault for each hazard, the Murphi models of the swap and
replay protocol, the full RTL at `SLOTS` = 64 (frozen, with the clock gates
of commit `056b837`), the reference model, the self-checking bench with its
twelve runs, its `SLOTS` = 48 run and the four-state reset simulation, the
constraints of both modes, the technology set-up, synthesis with scan flops,
the floorplan, the power grid, placement timed against the last tree, scan
chains, the clock tree with its own macro and root buffers, group alignment
and delay cells for hold, routing, the routed-block ECO of threshold swaps,
net splits and hold buffers in reserve, fill and GDS, the hand-off views with
their read-back and their `[[rebuilt]]` comparison, CI with coverage and
mutants, the project's own checks, each seen to fail on a bad input, release
1.0 (run 022), and release 1.1 (run 024): the functional ECO that drives the
AHB-Lite outputs from registers, its test of a fabric reset in mid-transfer,
its own sign-off configuration with a `[frozen]` table, hand-off SDCs that
read on their own, and a typical-corner Liberty view. At `main`, the
functional ECO's patches are folded into `rtl/`, and its scripts are retired,
since they built release 1.1 from release 1.0's block and have nothing to
patch at `main`.

Release 2.0 at `main` so far: the register census and the standard-cell power
of release 1.1 by unit (`runs/register_census.rst`, `runs/power/`), the plan
and the argument for every reset kept or removed (specification, section
Register and reset style), the RTL with 5,823 reset flip-flops against 10,463
and its part gates, the four-state run extended to every reset-keeping
register and seen to fail, review rows P1 to P5, X1, G1 and C1 with their
planted faults, and the outline derived from one cell-area figure with the
macro and pin places found by query. Runs 026 and 027 are its first passes
(`runs/026_release_2_0_first_pass.rst`, `runs/027_flat_gates.rst`).

| Release 2.0 so far | Release 1.1 (run 024 or 025) | Release 2.0 | Run |
|---|---|---|---|
| Flip-flops with a synchronous reset | 10,463 of 10,647 | 5,823 of 10,647 | census, run 026's synthesis |
| Synthesized standard-cell area | 8,112.7 um2 | 7,817.1 um2 | census, run 026 |
| Standard cells with taps after the tree | 9,489.9 um2 (run 025) | 9,123.6 um2, 2,300 hold cells | run 027, trial F |
| Standard cells with taps at global route | 9,501.6 um2 (run 025) | 9,187.3 um2, setup +68.5 ps, hold +14.1 ps, no overflow | run 027 |
| Die | 154 x 216 um | 151.902 x 211.68 um (32,155 um2) | runs 026, 027 |
| Standard-cell power at TT on the workload | 18.862 mW | not measured, no routed block | |
| Bench, four-state run, mutants | 12 runs, pass, 27 of 30 and 16 of 20 | 12 runs, pass, 26 of 30 and 17 of 20 | commit `023ef09` |

Open at `main`: release 2.0 is not signed off, and release 1.1 stays the
signed-off release. Its three recovery targets, standard-cell area at most
8,800 um2, standard-cell power at most 17.0 mW at TT on the workload, and a die
of at most 32,200 um2, stand in `signoff/pending`, as does the `rebuilt`
comparison, because `handoff/` holds release 1.1's views. No release 2.0 block
has been signed off, and the hand-off views, the RC and stage-margin tables and
the release run are still to be made.

These limits of release 1.1 remain, each written down where it is measured:

- The placement stage margin is 160 ps, 17.6% of the period, against an aim of
  10%. Its 99th-percentile loss was 145.6 ps in run 024
  (`runs/stage_margins.rst`).
- The clock tree report reads 63.2 ps of slew at SS at one register-file clock
  buffer (`macro_clkbuf_1/Y`). The sign-off limit of 60 ps applies at TT,
  where the routed block reads 47.5 ps, and the SDC sets no clock-path
  transition limit. The ECO left the tree as it was.
- Three mutants of the full draw and four of the control draw survive, among
  them the ingress read enable stuck at 1 and the read-side drain of six
  frames. The verification document gives for each why no output that the
  interface defines can change, and none has a proof of that.
- The macro timing and power are the kit's typical-only stand-ins, so every
  figure that rests on them is an estimate. Dynamic drop and current density
  are not measured.
- Scan shift in the hand-off SDCs times correctly only with the kit's
  sequential Liberty edited as the sign-off edits it (integration notes,
  section Mode constraints).
- The sign-off's `rtl` check leaves 16 registers undecided, the parity
  registers of the ingress and egress ports, and judges them by 64 random runs
  of 20,000 cycles instead (verification document, section What is not
  covered).
- A detailed route of a final database read from disk does not converge on
  this block (DRT-1231 on an untouched pin, run 024's record), so an ECO after
  the route must start from the global-routed block and route it again.

## Tools

The build uses the machine's installed tools: the sign-off command `signoff`
(the project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog,
KLayout, ImageMagick for the routed picture, Python 3 with pytest, and rumur
for the protocol models. `.ci/run`
installs the Debian packages it needs.

## Building

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs packages and runs `make ci` |
| `make ci` | model tests, vectors, four-state simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro, supply and floorplan checks, and `signoff run --early` on the placed database |
| `make bench` | builds the bench with Verilator and runs its twelve runs |
| `make model` | installs rumur and a C compiler where missing, then runs the Murphi models (about five minutes, outside CI) |
| `make slots48`, `make four-state` | the `SLOTS` = 48 run and the four-state reset simulation |
| `make place`, `make finish` | the flow from RTL to detailed placement, or to the GDS, in `build/flow` |
| `make signoff` | the flow from RTL to GDS, the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC per mode and corner) in `build/handoff` and their read-back, `signoff run` on `signoff/aucilla_tst.toml`, then every own check; fails if any of them fails |
| `make handoff` | the block and its views without the sign-off |
| `make test-own-checks` | each own check on its bad inputs, which it must reject |

In run 024, release 1.1's release run, release 1.0's flow to global route
took 1 h 01 min on fourteen threads (`THREADS=14`), the ECO with its
resynthesis 5 min, and the route stage 2 h 29 min (detailed route 1 h 38 min,
then the routed-block ECO), with 30.0 GB at its peak. Fill, the final report,
the GDS and the views took 20 min more. The sign-off then took 32 min
and the own checks 16 min. Run 025 made the whole of `make signoff` in one
invocation in 4 h 31 min on the same fourteen threads, with 30.0 GB at its
peak.
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, which
`signoff run --record` writes. `build/` may be a link to a
cache folder. Every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: structure, pipeline, clocking, floorplan, sizes
- `doc/interface.rst`: ports, registers, requests and their outcomes
- `doc/integration.rst`: what a chip must provide around the block
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/verification.rst`: the test plan, figures and mutant survivors
- `runs/README.rst`: the table of runs and a record of each
- `doc/releases.rst`: what release 1.1 changes from release 1.0
- `handoff/`: release 1.1's LEF, slow, typical and fast Liberty views and mode SDCs (run 024), which `make eco-handoff` wrote at commit `effad7a`
