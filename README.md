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
63,000 synthesized cells.

![Routed layout](runs/images/routed.png)

The picture shows the routed block of run 031, the mended RTL built from an
empty build: the ingress wall on the west, the egress wall on the east, each with its
port logic in the channel between two columns of register files, the
connection-memory pairs at the foot of the walls and in the centre, and path
assignment in the middle and the south.

## Status

Release 1.1 is the signed-off release, and the one in the chip. Release 2.0,
which recovers standard-cell area and power with the same ports, pin edges,
pin order and function, is in progress on `main` and is not signed off. At
`main` the repository holds one design, release 2.0's RTL with the mend of two
faults at a phase change of `ing_sof` (commit `9576269`), and release 1.1's
bench with added checks for phase changes and for first fit beyond the
provisioning rule. `make signoff` takes that RTL through the whole flow from
synthesis.

Run 031 (`runs/031_route_stage_repairs.rst`) built the mended RTL from an
empty build in a clean clone. After global route the flow now repairs slew
35% below the limit and hangs clock pins that the routed wires would make
slow on a copy of their driver, ahead of the area recovery. Data slew (287.8
ps at SS), clock-pin slew (48.9 ps at TT), hold (+2.9 ps at FF), setup
(+16.1 ps at SS), port skew (19.3 ps at SS) and the three recovery targets
all pass. The only sign-off item open is `rebuilt`, because `handoff/` holds
release 1.1's views and the release run that repeats this build has not been
made. Three of the project's own checks fail and stand in `signoff/pending`:
the placement stage margin, RC correlation on M2, M5 and M7, and idle power.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `8e12f3c` | run 022, `make signoff SIGNOFF_ARGS=--release THREADS=14 CPU_SET=0-13` from a clean checkout | **SIGNOFF PASS** (31 passed, none pending), every own check passed, `make signoff` exit 0 |
| 1.1 | `effad7a` | run 024, `make signoff SIGNOFF_ARGS=--release THREADS=14 CPU_SET=0-13` in a clean clone whose build started empty (see below) | **SIGNOFF PASS** (32 passed, none pending), every own check passed, `make signoff` exit 0 |
| 1.1, repeated | `01bd68b` (documents only since `effad7a`) | run 025, the same command as one invocation in a clean clone of `01bd68b` with an empty build | **SIGNOFF PASS** (32 passed, none pending), every own check passed, exit 0, every view and figure identical to run 024's |
| 2.0, first routed block | `8527104` | run 028, `make signoff THREADS=14 CPU_SET=0-13 SIGNOFF_ARGS=--record` in a clone, from run 027's placement | **SIGNOFF FAIL** (24 passed; crossings, slack, clocks and goals failed, `rebuilt` open), not a release |
| 2.0 with the phase-change mend | `7ea14d7` (flow to detailed route of `4510637`) | run 030, `make signoff THREADS=12 CPU_SET=0-11 SIGNOFF_ARGS=--record` in a clean clone with an empty build; ECO swaps applied outside the flow | **SIGNOFF FAIL** (24 passed; crossings, slack, clocks and electrical failed, `rebuilt` open), not a release |
| 2.0 with the phase-change mend | `745abe0` (synthesis to the tree at `c7cc6e1`, global route on at `23b62c8`) | run 031, `make signoff THREADS=12 CPU_SET=0-11 SIGNOFF_ARGS=--record` in a clean clone with an empty build, then `make signoff-run` at `745abe0` on the same build | first sign-off SIGNOFF FAIL (26 passed), only on the two slew rows of `signoff/pending` that nothing failed under; second sign-off **SIGNOFF OPEN** (28 passed, only `rebuilt` open); not a release |

Releases 1.0 and 1.1 are rebuilt from their own commits: check out the
commit, link `build/` to an empty folder, and run the command in the table.
Their sign-off records are runs 022 and 024.

Release 1.1 is release 1.0 after a functional ECO that drives the AHB-Lite
outputs from registers (`doc/releases.rst`). Run 025 made it in one `make
signoff SIGNOFF_ARGS=--release` from a clean clone with an empty build, in
4 h 31 min. The figures below come from run 024 at commit `effad7a` for
release 1.1 and from run 031 at commit `745abe0` for release 2.0.
`runs/signoff.csv` is run 031's record, and the hand-off views in `handoff/`
are still release 1.1's.

| Target | Specification | Release 1.1 (run 024) | Release 2.0 so far (run 031) | Check |
|---|---|---|---|---|
| Standard-cell area | at most 8,800 um2 (release 2.0) | 9,270.6 um2 | 8,597.5 um2 | sign-off `goals` |
| Standard-cell power | at most 17.0 mW at TT on the workload (release 2.0) | 18.862 mW | 12.888 mW (clock 3.990, registers 4.069, logic 4.829) | sign-off `goals`, `runs/power/` |
| Die | at most 32,200 um2 (release 2.0), 1.4 to 1, 50% | 154 x 216 um (33,264 um2), 49.8% routed | 151.902 x 211.68 um (32,155 um2, 1.394 to 1), 49.4% routed, outline check passes | sign-off `goals`, `make outline` |
| Clock | 909 ps at SS, 0.63 V, 100 C | setup +18.1 ps at SS, +199.9 at TT, +250.7 at FF | setup +16.1 ps at SS, +197.6 at TT, +252.1 at FF | sign-off `slack` |
| Hold, uncertainty 8 ps | no violation, also at FF | +12.8 ps at SS, +19.6 at TT, +9.3 at FF, both modes | +16.7 ps at SS, +13.3 at TT, +2.9 at FF, both modes | sign-off `slack` |
| Port-register skew | 5% of the period (45.5 ps) of the mean | 29.2 ps at SS, 20.8 at TT, 15.7 at FF (core_clk) | 19.3 ps at SS, 14.9 at TT, 13.1 at FF (core_clk) | sign-off `clocks` |
| Clock-pin slew | 60 ps at typical | 47.5 ps | 48.9 ps | sign-off `clocks` |
| Data slew | 320 ps | none over (297.4 ps at SS, 301.4 at FF) | none over (287.8 ps at SS, 295.6 at FF) | sign-off `electrical` |
| Routing | M1 to M7 signals, no violation | 0 router violations, 0 rule errors, opens or shorts | 0 router violations, 0 rule errors, opens or shorts | sign-off `routing` |
| IR drop | 2% per rail | 1.515% on VSS, 1.337% on VDD | 1.541% on VSS, 1.363% on VDD | sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | none beyond a stock block's, no wire missing from the GDS, no open or short | the same | sign-off `drc`, `lvs` |
| Power | | 164.5 mW at TT on the workload, 145.7 mW macro estimates | 158.7 mW, 145.8 mW macro estimates | sign-off `power` |
| Power at each corner | | | standard cells 11.052 mW at SS, 12.888 at TT, 16.819 at FF | `make corner-power` |
| Idle power | at most 15% of full load, standard cells | 1.959 mW against 18.862 mW, 10.39% | **2.642 mW against 12.888 mW, 20.50%** | `make idle-power` |
| Throughput | 281.6 Gb/s (8 x 64 bits every 2 cycles) | 281.6 Gb/s, occupancy 100% | 281.6 Gb/s, occupancy 100% | bench `test=workload` |
| Latency, pin to pin | at most 395 cycles | 387 cycles | 387 cycles | bench `test=workload` |
| Full reprovisioning | at most 1,100 cycles | 1,053 cycles | 1,053 cycles | bench `test=workload` |
| Size | about 48,000 cells planned | 65,186 synthesized, 66,054 placed and routed | 63,315 synthesized, 62,320 placed and routed | sign-off `size`, `placement` |
| SLVT share | at most 32% of instances | 5.05% | 4.95% | `make slvt` |
| Scan | 16 chains, no clock mixing | 16 chains flush on the final netlist | 16 chains flush on the final netlist | `make scan-shift` |
| Stage setup margins | at most 1% of endpoints lose more than the stage's margin | placement 0.34% over 160 ps, tree 0.71% over 60 ps, global route 0.00% over 65 ps | **placement 2.04% over 180 ps**, tree 0.63% over 73 ps, global route 0.23% over 65 ps | `make stage-margins` |
| RC correlation | C within 5%, R within 10% per layer | within 3.1% in C and 0.2% in R | **M2 -7.7%, M5 +5.8% and M7 +12.5% in C** on 70, 478 and 100 nets; other layers within 2.5% in C, all within 0.2% in R | `make rc-correlation` |
| Four-state reset simulation | no unknown output or reset register where defined | pass | pass, with every reset-keeping register | `make four-state` |
| Bench, gate level | passes on both netlists | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| Equivalence | final equals synthesized, and matches the RTL | both pass | both pass | sign-off `equiv`, `rtl` |
| Bench | passes on the RTL | 12 runs pass (16 of 16 items) | 12 runs pass (16 of 16 items), with the added checks | sign-off `bench` |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | 100% lines, 99.6% branches | sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 16 of 20 | 28 of 30, 17 of 20 | sign-off `mutants` |
| Planted faults | each review hazard caught | 7 of 7 | 9 of 9 | sign-off `faults` |
| Hand-off views | read back against the design | pass (worst ingress setup 319.5 of 499 ps) | pass (worst ingress setup 324.0 of 499 ps); views not committed, since the release run must repeat them | `make handoff`, sign-off `rebuilt` |
| Protocol models | run clean | not run again, because the protocol did not change | not run again, because the protocol did not change | `make model` |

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
planted faults, the outline derived from one cell-area figure with the macro
and pin places found by query, a tree of clusters of up to 16 sinks, the
first routed block (run 028) with its sign-off, power split, RC and
stage-margin tables, the tree-latency table generated again from it, the
placement and tree stage margins set again by their rule, power at each
corner (`make corner-power`), and release notes and integration notes for the
new outline, pins and power. Runs 026 and 027 were its first passes.

Release 2.0 since run 028: the mend of the two phase-change faults with their
bench checks, a check of first fit beyond the provisioning rule that catches
the busy-map mutant, scan chains that start and end at the flops nearest the
clock's mean arrival, the tree edits' delay of early port registers on mixed
nets, the area recovery after global route, the routed-block ECO timed
against the routed tree's mean, and the slew repair and clock-sink mend
after global route. Runs 030 and 031 are their sign-offs.

Open at `main`: release 2.0 is not signed off, and release 1.1 stays the
signed-off release. Run 031's idle power, its RC correlation on M2, M5 and M7
and its placement stage margin stand in `signoff/pending` as own-check rows.
The `rebuilt` comparison stays open until the views of the run that the
release repeats are committed. The release run from a clean checkout, the
views in `handoff/` and the README's release row for 2.0 are still to be
made.

These limits remain, each written down where it is measured:

- The placement stage margin is 180 ps since run 028 (160 ps in releases 1.0
  and 1.1), 19.8% of the period, against an aim of 10%. Its 99th-percentile
  loss was 169.3 ps in run 028 and 145.6 ps in run 024
  (`runs/stage_margins.rst`), and run 031 lost more than 180 ps at 2.04% of
  its endpoints, 440 of the 485 at the D inputs of port registers, whose hold
  cells for the input budget come after placement.
- Run 031's route stage took 1 h 17 min with its ECO on twelve threads, with
  a peak of 28.3 GB, and run 030's detailed route 1 h 21 min with a peak of
  27.8 GB. Run 029's took 1 h 24 min on fourteen threads but peaked at 45.7 GB
  of the machine's 48 GB, so run 030 ran the flow on twelve. Run 028's route
  stage took 4 h 05 min with its ECO's second route.
- The clock tree report, which reads every pin of the clock nets, gives
  86.6 ps at SS at the input of a split copy (`clkbuf_split_0/A`) in run
  030's tree stage. The sign-off limit of 60 ps applies at TT at register
  clock pins, and the SDC sets no clock-path transition limit.
- The tree stage's port-register window finds port registers with `scan_en`
  free, so it also delays leaves of scan flops that sign-off does not count
  as port registers, among them 128 leaves of the active enable maps
  (run 030's record).
- Two mutants of the full draw and three of the control draw survive, among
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
Run 028 took 4 h 05 min for the route stage alone on the same fourteen
threads, with 30.5 GB at its peak, and its sign-off 27 min. In run 030, on
twelve threads, synthesis to placement took 16 min, the tree 8 min, global
route with the area recovery 9 min, detailed route 1 h 21 min, fill and the
GDS 2 min, the views 10 min, and the sign-off 18 min. In run 031 global route with its
slew repair, area recovery and clock-sink mend took 13 min, and the route
stage with its ECO 1 h 17 min.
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
- `doc/releases.rst`: what releases 2.0 and 1.1 change, and what the chip must change with them
- `handoff/`: release 1.1's LEF, slow, typical and fast Liberty views and mode SDCs (run 024), which `make eco-handoff` wrote at commit `effad7a`
