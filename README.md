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

The picture shows the routed block of run 022, the release run: the ingress
wall on the west, the egress wall on the east, each with its port logic in the
channel between two columns of register files, the connection-memory pairs at
the foot of the walls and in the centre, and path assignment in the middle and
the south.

## Status

The block is signed off and released as version 1.0. Release 1.1, a
functional ECO that drives the AHB-Lite outputs from registers for chip
integration, is in preparation and not made yet (see What is closed and open).

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `8e12f3c` | run 022, `make signoff SIGNOFF_ARGS=--release THREADS=14 CPU_SET=0-13` from a clean checkout | **SIGNOFF PASS** (31 passed, none pending), every own check passed, `make signoff` exit 0 |

Run 022 built the block from RTL to GDS at commit `abc3649`, took the views
that its `make handoff` wrote into commit `8e12f3c`, and then ran the
sign-off with its release bars and the project's own checks on that commit.
Nothing is open in `signoff/pending`. The RTL is that of commit `056b837`,
the frozen RTL with the clock gates added for idle power (see the
specification, section RTL freeze). `runs/signoff.csv` holds run 022's
figures, which `signoff run --record` wrote on the same build after the
release run. The figures below come from run 022 at commit `8e12f3c`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 909 ps at SS, 0.63 V, 100 C | worst setup slack +29.7 ps at SS after the swaps, +197.6 ps at TT, +248.7 ps at FF, extracted parasitics | run 022, sign-off `slack` |
| Hold, uncertainty 8 ps | no violation, also at FF | +13.3 ps at SS, +19.4 ps at TT, +8.9 ps at FF, both modes | run 022, sign-off `slack` |
| Port-register skew | 5% of the period (45.5 ps) of the mean | 29.6 ps at SS, 21.1 ps at TT, 16.2 ps at FF (core_clk) | run 022, sign-off `clocks` |
| Clock-pin slew | 60 ps at typical | 47.9 ps | run 022, sign-off `clocks` |
| Data slew | 320 ps | none over (289.7 ps at SS) | run 022, sign-off `electrical` |
| Routing | M1 to M7 signals, no violation | 0 router violations, 0 rule errors, opens or shorts | run 022, sign-off `routing` |
| IR drop | 2% per rail | 1.515% on VSS, 1.337% on VDD | run 022, sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | none beyond a stock block's, no wire missing from the GDS, no open or short | run 022, sign-off `drc`, `lvs` |
| Power | | 164.5 mW on the workload at TT, of which 145.7 mW macro estimates and 18.9 mW standard cells | run 022, sign-off `power` |
| Throughput | 281.6 Gb/s (8 x 64 bits every 2 cycles) | 281.6 Gb/s, occupancy 100% | run 022, bench `test=workload` |
| Latency, pin to pin | at most 395 cycles | 387 cycles | run 022, bench `test=workload` |
| Full reprovisioning | at most 1,100 cycles | 1,053 cycles, an upper bound that includes the status copy | run 022, bench `test=workload` |
| Size | about 48,000 cells planned | 64,956 cells synthesized, 66,046 standard cells placed and routed; planned size corrected in the specification | run 022, sign-off `size`, `placement` |
| Outline and utilization | 1.4 to 1, 50%; die at most 33,600 um2 | 154 x 216 um (33,264 um2, 1.403 to 1), 47.9% placed, 49.8% routed | run 022, `make outline`, sign-off `goals` |
| SLVT share | at most 32% of instances | 5.05% of standard cells | run 022, `make slvt` |
| Scan | 16 chains, no clock mixing | 16 chains (706 or 707 flip-flops on core_clk, 378 on fab_clk) flush on the final netlist | run 022, `make scan-shift` |
| Stage setup margins | at most 1% of endpoints lose more than the stage's margin | placement 0.38% over 160 ps, tree 0.31% over 60 ps, global route 0.00% over 65 ps | run 022, `make stage-margins` |
| RC correlation | C within 5%, R within 10% per layer | every layer within 3.6% in C (M4 -3.6%, M7 -3.1%, M2 +1.5%) and 0.2% in R | run 022, `make rc-correlation` |
| Idle power | at most 15% of full load, standard cells | 1.958 mW against 18.862 mW, 10.38% | run 022, `make idle-power` |
| Bench, gate level | passes on both netlists | 24 of 24 runs pass on the synthesized and final netlists | run 022, sign-off `gatesim` |
| Equivalence | final equals synthesized, and matches the RTL | both pass | run 022, sign-off `equiv`, `rtl` |
| Bench | passes on the RTL | 12 runs pass (16 of 16 sign-off items) | run 022, sign-off `bench` |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | run 022, sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 16 of 20 | run 022, sign-off `mutants` |
| Planted faults | each review hazard caught | 6 of 6 | run 022, sign-off `faults` |
| Hand-off views | read back against the design | pass (worst ingress setup 319.0 of 499 ps) | run 022, `make handoff` |
| Protocol models | run clean | both pass, 6.0 and 3.8 million states | `make model` |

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
mutants, the project's own checks, each seen to fail on a bad input, and
release 1.0 (run 022), in which the sign-off and every own check passed,
the RC correlation of M7 among them.

Open: release 1.1. Its RTL patch, bench test, ECO script, sign-off
configuration, self-contained hand-off SDCs, typical-corner view and stricter
read-back are in place (`doc/releases.rst`, the flow guide's section
Functional ECO), and the patched sources pass the bench, coverage, mutants,
the four-state and the `SLOTS` = 48 runs. Its first release run (run 023,
`runs/023_eco_route.rst`) rebuilt release 1.0's block exactly, but the ECO's
detailed route did not converge (427 violations, 384 of them M1 and M2
spacing that no iteration changed), so no release 1.1 block, view or
sign-off exists yet. Until then `handoff/` holds release 1.0's views, whose
66 combinational reset arcs the new read-back rejects.

No sign-off item and no own check of release 1.0 is open. These limits
remain, each written down where it is measured:

- The placement stage margin is 160 ps, 17.6% of the period, against an aim of
  10%. Its 99th-percentile loss was 146.1 ps in run 022
  (`runs/stage_margins.rst`).
- The clock tree report reads 63.2 ps of slew at SS at one register-file clock
  buffer (`macro_clkbuf_1/Y`). The sign-off limit of 60 ps applies at TT,
  where the routed block reads 47.9 ps, and the SDC sets no clock-path
  transition limit.
- In release 1.0, `fab_rst_n` reaches `ahb_hresp`, `ahb_hreadyout` and
  `ahb_hrdata` through logic only, and its views carry the arcs. Release 1.1
  removes them.
- Three mutants of the full draw and four of the control draw survive. The
  verification document gives for each why no output that the interface
  defines can change, and none has a proof of that.
- The macro timing and power are the kit's typical-only stand-ins, so every
  figure that rests on them is an estimate. Dynamic drop and current density
  are not measured.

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
| `make signoff` | release 1.0's flow to GDS, the functional ECO, release 1.1's hand-off views and their read-back, `signoff run` on `signoff/aucilla_tst_eco.toml`, then every own check; fails if any of them fails |
| `make eco-sources`, `make eco-handoff` | the patched RTL and bench of release 1.1 in `build/eco`; the ECO on release 1.0's routed block and release 1.1's views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC per mode and corner) in `build/handoff`, then their read-back |
| `make handoff` | release 1.0's views, which fail the new read-back on their reset arcs |
| `make test-own-checks` | each own check on its bad inputs, which it must reject |

The release run (run 022) took 3 h 13 min from RTL to the hand-off views on
fourteen threads (`THREADS=14 CPU_SET=0-13`), 2 h 17 min of it in detailed
route and the routed-block ECO with its net split, with 31.4 GB at its peak.
The sign-off then took 33 min and the own checks 11 min.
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
- `eco/`: release 1.1's RTL and bench patches, ECO script and design description
- `handoff/`: the LEF and the slow and fast Liberty views of release 1.0 (run 022), written by `make handoff`
