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

![Placed layout](runs/images/placed.png)

The picture shows the placed block (run 005): the ingress wall on the west,
the egress wall on the east, each with its port logic in the channel between
two columns of register files, the connection-memory pairs at the foot of the
walls and in the centre, and path assignment in the middle and the south.

## Status

The block is **not signed off**. The RTL, the bench, the protocol models and
the flow through detailed placement are complete. Clock tree, routing, the
GDS and the full sign-off run have not been run yet. The figures below come
from commit `b3a6f3e` and the runs named in the table. The open items are in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 909 ps at SS, 0.63 V, 100 C | placed worst setup slack +9.6 ps, TNS 0 (ideal clocks, no extraction) | runs 005 |
| Throughput | 281.6 Gb/s (8 x 64 bits every 2 cycles) | 281.6 Gb/s, occupancy 100% | bench `test=workload` |
| Latency, pin to pin | at most 395 cycles | 387 cycles | bench `test=workload` |
| Full reprovisioning | at most 1,100 cycles | 1,053 cycles, an upper bound that includes the status copy | bench `test=workload` |
| Size | about 48,000 cells planned | 67,049 cells synthesized, 61,721 placed instances; planned size corrected in the specification | flow synthesis, run 005 |
| Utilization | 50% | 48.0% | run 005 |
| Hold (FF), uncertainty 8 ps | no violation | -11.6 ps before repair; repair follows the clock tree | run 005 |
| Bench | passes on the RTL | 12 of 12 runs pass | `signoff run --only lock,design,bench` |
| Coverage | 90% lines and branches | passes | `signoff run --only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (open), 16 of 20 | `signoff run --only mutants` |
| Protocol models | run clean | both pass, 6.0 and 3.8 million states | `make model` |
| SLVT share | at most 32% of instances | 3.5% after placement (2,452 cells) | run 005 |
| Scan | 16 chains, no clock mixing | 16 chains stitched by location, 378 to 710 flops each; shift simulation not written yet | run 005 |
| Idle power, IR drop, RC correlation, stage margins, DRC, LVS | see the specification | not run yet | |

## What is closed and open

Closed: the specification and interface documents, the design review table,
the Murphi models of the swap and replay protocol, the full RTL at
`SLOTS` = 64, the reference model, the self-checking bench with its
`SLOTS` = 48 run and the four-state reset simulation, the constraints of both
modes, the technology set-up, synthesis with scan flops, the floorplan, the
power grid, placement with scan chains stitched by location, and CI.

Open: mutants (24 of 30, six survivors that change no output, see the
verification document), the scan shift simulation, clock tree synthesis, routing, GDS,
the hand-off views, the full sign-off run in both modes, and the project's own
checks of SLVT share, idle power, RC correlation and stage margins.

## Tools

The build uses the machine's installed tools: the sign-off command `signoff`
(the project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and rumur for the protocol models. `.ci/run`
installs the Debian packages it needs.

## Building

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs packages and runs `make ci` |
| `make ci` | model tests, vectors, four-state simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro, supply and floorplan checks, and `signoff run --early` on the placed database |
| `make bench` | builds the bench with Verilator and runs its twelve runs |
| `make model` | runs the Murphi models (about five minutes, outside CI) |
| `make slots48`, `make four-state` | the `SLOTS` = 48 run and the four-state reset simulation |
| `make place` | the flow from RTL to detailed placement in `build/flow` |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: structure, pipeline, clocking, floorplan, sizes
- `doc/interface.rst`: ports, registers, requests and their outcomes
- `doc/integration.rst`: what a chip must provide around the block
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/verification.rst`: the test plan, figures and mutant survivors
- `runs/README.rst`: the table of runs and a record of each
