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

The picture shows the routed block of run 009: the ingress wall on the west,
the egress wall on the east, each with its port logic in the channel between
two columns of register files, the connection-memory pairs at the foot of the
walls and in the centre, and path assignment in the middle and the south.

## Status

The block is **not signed off**. Run 009 was the first complete `make signoff`
from a clean checkout (commit `28d1221`): RTL to GDS on twelve cores in
2 h 14 min, the whole sign-off in both modes at the slow, typical and fast
corners, and every own check. Its verdict was SIGNOFF FAIL. Timing, clocks,
scan, equivalence and the RTL comparison now pass, but the routed database had
lost the router's patches, because the post-route extraction ran inside the
routing process, so routing, drc and lvs failed on it. The fix (the
extraction in a process of its own) made routing, drc and lvs pass on run
007's routed block (run 010). The fix, the last RTL change (the ingress gate
rule) and a slew margin came after run 009, and no complete run has carried
them yet. The clone of run 009 had no lock folder beside it, so its lock
comparison was N/A, and `signoff run --only lock` passed in the working copy. The figures below come from run 009 unless the table says
otherwise. The RTL is frozen at commit `e7a1104` (see the specification,
section RTL freeze). Every open item is in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 909 ps at SS, 0.63 V, 100 C | worst setup slack +1.4 ps at SS after the SLVT swap, +156 ps at TT, +223 ps at FF, extracted parasitics | run 009, sign-off `slack` |
| Hold, uncertainty 8 ps | no violation, also at FF | +3.7 ps at SS, +7.8 ps at TT, +4.8 ps at FF, both modes | run 009, sign-off `slack` |
| Port-register skew | 5% of the period (45.5 ps) of the mean | 37.2 ps at SS, 26.4 ps at TT, 20.1 ps at FF (core_clk) | run 009, sign-off `clocks` |
| Clock-pin slew | 60 ps at typical | 55.4 ps | run 009, sign-off `clocks` |
| Data slew | 320 ps | 10 pins over at SS (363 ps on one net) and 48 at FF (331 ps), open | run 009, sign-off `electrical` |
| Routing | M1 to M7 signals, no violation | router clean, but 28,827 rule errors on the written database (open, lost patches) | run 009, sign-off `routing` |
| IR drop | 2% per rail | 2.005% on VSS (open), 1.857% on VDD, 2.5 mW a register file, 1.5 mW a single-port macro | run 009, sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | 19,096 errors and 23 wires missing from the GDS (open, lost patches); both passed in run 007 | run 009, sign-off `drc`, `lvs` |
| Power | | 167.6 mW on the workload at TT, of which 145.7 mW macro estimates and 21.9 mW standard cells | run 009, sign-off `power` |
| Throughput | 281.6 Gb/s (8 x 64 bits every 2 cycles) | 281.6 Gb/s, occupancy 100% | bench `test=workload` |
| Latency, pin to pin | at most 395 cycles | 387 cycles | bench `test=workload` |
| Full reprovisioning | at most 1,100 cycles | 1,053 cycles, an upper bound that includes the status copy | bench `test=workload` |
| Size | about 48,000 cells planned | 64,998 cells synthesized, 72,902 standard cells routed; planned size corrected in the specification | run 009, sign-off `size`, `placement` |
| Outline and utilization | 1.4 to 1, 50% | 154 x 216 um (1.403 to 1), 47.9% placed, 51.2% routed | run 009, `make outline` |
| SLVT share | at most 32% of instances | 5.25% of standard cells | run 009, `make slvt` |
| Scan | 16 chains, no clock mixing | 16 chains (709 or 710 flops on core_clk, 378 on fab_clk) flush on the final netlist | run 009, `make scan-shift` |
| Stage setup margins | at most 1% of endpoints lose more than the stage's margin | placement 0.53% over 160 ps, tree 0.79% over 60 ps, global route 2.14% over 25 ps (open) | run 009, `make stage-margins` |
| RC correlation | C within 5%, R within 10% per layer | run 009's figures rest on the faulty database (open); run 007 read M2 to M4 R -11 to -34%, M5 C -9.2%, M7 C +23.5% | runs 007 and 009, `make rc-correlation` |
| Idle power | at most 15% of full load, standard cells | 4.82 mW against 21.94 mW, 21.98% (open) | run 009, `make idle-power` |
| Bench, gate level | passes on both netlists | 24 of 24 runs pass on the synthesized and final netlists | run 009, sign-off `gatesim` |
| Equivalence | final equals synthesized, and matches the RTL | both pass (the RTL comparison rests on random cycles for 16 of 35,556 points) | run 009, sign-off `equiv`, `rtl` |
| Bench | passes on the RTL | 16 of 16 runs pass | `signoff run --only design,bench`, commit `e7a1104` |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | run 009, sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 16 of 20 (run 009's older bench caught 25) | `signoff run --only coverage,mutants`, commit `e7a1104` |
| Protocol models | run clean | both pass, 6.0 and 3.8 million states | `make model` |

## What is closed and open

Closed: the specification and interface documents, the design review table,
the Murphi models of the swap and replay protocol, the full RTL at
`SLOTS` = 64 (frozen), the reference model, the self-checking bench with its
`SLOTS` = 48 run and the four-state reset simulation, the constraints of both
modes, the technology set-up, synthesis with scan flops, the floorplan, the
power grid, placement with buffered scan ports, scan chains, the clock tree
with its own macro and root buffers, routing, the SLVT swap after routing,
fill and GDS, CI with coverage and mutants, the hand-off view target, the
project's own checks (scan shift, four-state, SLVT share, outline, stage
margins, RC correlation, idle power), each seen to fail on a bad input, and one
complete `make signoff` from a clean checkout (run 009).

Open: the items in `signoff/pending` (the routed database's lost patches and
the routing, drc and lvs failures that follow from them, data slew on one net
after routing, VSS drop by 0.005 points, the global-route stage margin, RC
correlation on a clean database, idle power), and a new complete run that
carries the fixes made after run 009 and the frozen RTL. `runs/signoff.csv`
holds run 009's figures for the record check.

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
| `make model` | runs the Murphi models (about five minutes, outside CI) |
| `make slots48`, `make four-state` | the `SLOTS` = 48 run and the four-state reset simulation |
| `make place`, `make finish` | the flow from RTL to detailed placement, or to the GDS, in `build/flow` |
| `make signoff` | the flow to GDS, `signoff run`, then every own check; fails if any of them fails |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and the mode SDCs in `build/handoff` |
| `make test-own-checks` | each own check on its bad inputs, which it must reject |

The flow from RTL to GDS took 2 h 14 min on twelve cores in run 009 (`make
signoff THREADS=12 CPU_SET=0-11`), 1 h 25 min of it in detailed route, with
28.6 GB at its peak, and the sign-off and own checks about one hour more.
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
