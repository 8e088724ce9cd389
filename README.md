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
67,000 synthesized cells.

![Routed layout](runs/images/routed.png)

The picture shows the routed block (run 007): the ingress wall on the west,
the egress wall on the east, each with its port logic in the channel between
two columns of register files, the connection-memory pairs at the foot of the
walls and in the centre, and path assignment in the middle and the south.

## Status

The block is **not signed off**. Run 007 took the RTL through the whole flow
to a routed database and GDS, with detailed route clean (0 violations after
seven iterations). The sign-off command was then run on it in groups
(`signoff run --only`) rather than as one complete run, and the project's
own checks were run on it. The figures below come from commit `4d1eb08` and
the runs named in the table; the flow inputs of run 007 are those of commit
`de4c3f2`. Every failing item is in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 909 ps at SS, 0.63 V, 100 C | worst setup slack -10.5 ps at SS on 4 of 23,131 endpoints (open), +165 ps at TT, +232 ps at FF, extracted parasitics | run 007, sign-off `slack` |
| Hold, uncertainty 8 ps | no violation, also at FF | +1.9 ps at FF, +10.3 ps at SS, both modes | run 007, sign-off `slack` |
| Port-register skew | 5% of the period (45.5 ps) of the mean | 48.7 ps at SS on 2 of 1,084 port registers (open, the worst a chain's first flip-flop), 35.1 ps at TT, 27.3 ps at FF | run 007, sign-off `clocks` |
| Clock-pin slew | 60 ps at typical | 54.7 ps | run 007, sign-off `clocks` |
| Routing | M1 to M7 signals | routed with no violation, 498 mm of wire | run 007, sign-off `routing` |
| IR drop | 2% per rail | 2.005% on VSS (open), 2.5 mW a register file, 1.5 mW a single-port macro | run 007, sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 71 of 352 windows, as the command samples them; the macros are black boxes) | run 007, sign-off `drc`, `lvs` |
| Power | | 167.9 mW on the workload at TT, of which 145.7 mW macro estimates and 22.2 mW standard cells | run 007, sign-off `power` |
| Throughput | 281.6 Gb/s (8 x 64 bits every 2 cycles) | 281.6 Gb/s, occupancy 100% | bench `test=workload` |
| Latency, pin to pin | at most 395 cycles | 387 cycles | bench `test=workload` |
| Full reprovisioning | at most 1,100 cycles | 1,053 cycles, an upper bound that includes the status copy | bench `test=workload` |
| Size | about 48,000 cells planned | 67,049 cells synthesized, 74,027 standard cells routed; planned size corrected in the specification | flow synthesis, run 007 |
| Outline and utilization | 1.4 to 1, 50% | 154 x 216 um (1.403 to 1), 48.0% placed | run 007, `make outline` |
| SLVT share | at most 32% of instances | 4.61% of standard cells | run 007, `make slvt` |
| Scan | 16 chains, no clock mixing | 16 chains (709 or 710 flops on core_clk, 378 on fab_clk) flush on the final netlist | run 007, `make scan-shift` |
| Stage setup margins | at most 1% of endpoints lose more than the stage's margin | placement 15.2% over 60 ps and tree 2.28% over 40 ps (open), global route 0.09% over 25 ps | run 007, `make stage-margins` |
| RC correlation | C within 5%, R within 10% per layer | M2 to M4 R -11 to -34%, M5 C -9.2%, M7 C +23.5% (open) | run 007, `make rc-correlation` |
| Idle power | at most 15% of full load, standard cells | 4.82 mW against 22.24 mW, 21.7% (open) | run 007, `make idle-power` |
| Bench, gate level | passes on both netlists | 24 of 24 runs pass on the synthesized and final netlists | run 007, sign-off `gatesim` |
| Equivalence | final equals synthesized | passes; the RTL comparison fails on register names (open) | run 007, sign-off `equiv`, `rtl` |
| Bench | passes on the RTL | 12 of 12 runs pass | `signoff run --only lock,design,bench` |
| Coverage | 90% lines and branches | passes | `signoff run --only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (open), 16 of 20 | `signoff run --only mutants` |
| Protocol models | run clean | both pass, 6.0 and 3.8 million states | `make model` |

## What is closed and open

Closed: the specification and interface documents, the design review table,
the Murphi models of the swap and replay protocol, the full RTL at
`SLOTS` = 64, the reference model, the self-checking bench with its
`SLOTS` = 48 run and the four-state reset simulation, the constraints of both
modes, the technology set-up, synthesis with scan flops, the floorplan, the
power grid, placement, scan chains, the clock tree with its own macro and
root buffers, routing to a clean database and GDS, CI, the hand-off view
target, and the project's own checks (scan shift, SLVT share, outline, stage
margins, RC correlation, idle power), each seen to fail on a bad input.

Open: one complete `make signoff` run from a clean checkout; the items in
`signoff/pending` (setup at SS by 10.5 ps, the unbuffered scan_mode net and
scan ports, the port skew of two port registers at SS, VSS drop by 0.005
points, the RTL comparison's register names, idle power at 21.7%, stage
margins, RC correlation, mutants, and the run record that a complete run
checks). RTL freeze is not declared yet, because the complete sign-off run
that it waits for has not been made.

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

The flow from RTL to GDS took 3 h 24 min on eight cores in run 007, 2 h 18 min
of it in detailed route, with 27.5 GB at its peak. `build/` may be a link to a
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
