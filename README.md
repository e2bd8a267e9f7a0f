# Cribyn-EID

Cribyn-EID is the ring-sum electron identifier of a calorimeter trigger ASIC.
For each seed it sums a 7x7 window in five sampling layers over four square
rings, normalizes the 20 ring sums by the total energy and runs a 20-8-1
perceptron that returns a 16-bit discriminant and an accept bit. It is built in
ASAP7 at 1.122 GHz as a top (`eid_top`: ten 256x128 SRAMs, feeder, dispatcher,
weight servers, collector, APB registers) and eight copies of a logic-only
tile (`eid_tile`).

![Placed top level](doc/pictures/eid_top.png)

The design is **not signed off**. Both levels are placed at the target clock
and have a first clock tree. The tile is routed to GDS, and its full
`signoff` run passes 26 checks (slack in both modes at SS, TT and FF, clocks,
electrical, routing, DRC, LVS, IR drop, gatesim, equiv) and fails one, `rtl`,
which is listed open (runs/tile_signoff.rst). Routing of the top and its
sign-off run are the next work.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Compute clock, setup at SS | 0.891 ns | tile +26.1 ps signed off (routed, extracted); top +16.0 ps after placement (estimate) | tile signoff run; top placement, 1278f85 |
| Hold at SS and FF | met | tile +2.3 ps worst (FF, signed off); top +15.3 / +12.5 ps after its first tree (estimate) | tile signoff run; top clock tree |
| Tile latency | at most 51 cycles | 46 cycles | `eid_tile_tb +test=latency`, 1278f85 |
| Seed interval | at most 70 cycles | 70 cycles | `eid_tile_tb +test=interval`, 1278f85 |
| Seeds per event | at least 56 | **55.2** (random phi: 48.2) | `eid_top_tb +test=workload`, 1278f85 |
| Link bus latency | exactly 10 cycles | 10 in every run | `eid_top_tb`, every run |
| Tile cells | estimate 27,000, limit 54,000 | 37,705 synthesized, 37,359 placed | placement, 1278f85 |
| Top own cells | estimate 16,000, limit 32,000 | 32,272 placed with the flow's buffers | placement, 1278f85 |
| Tile utilization | 58% | 59.3% after placement | placement, 1278f85 |
| Channels between tiles | at most 10 um | 8 um | `make targets-top` (its chain trace is open for top chains 2, 6 and 8) |
| Inter-tile pin facing | within one track | 290 of 290 pairs | `make targets-tile` |
| SLVT share | at most 32% | tile 0.1%, top 0.0% after placement | placement, 1278f85 |
| Clock skew | 100 ps over both levels | top registers 139.5 ps at SS after the first tree (**miss**); tile registers 61.5 ps | clock tree, b10ab01 |
| Insertion delay | at most 595 ps | 634 ps at SS to the strip registers (**miss**) | clock tree, b10ab01 |
| Adjacent tile clock pins | 20 ps aimed at | 0.6 ps (1.7 ps over all eight) | clock tree, b10ab01 |
| Static IR drop | 1% tile, 2% top | tile 0.57%; top not yet measured | tile signoff run |

Open items and their figures are listed in `signoff/pending`. The run records
are in `runs/`.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, checks the
generated vectors, runs `signoff` on the function checks of both levels (lock,
design, bench, coverage, mutants), takes the tile through placement with the
gate that stops on unconstrained endpoints, unmatched constraints, illegal
macros and open supplies, synthesizes the top, runs `signoff --early` on the
placed tile and the top's netlist, holds the tile to the floorplan and scan
targets, and runs the four-state reset simulation. A trial of the flow part at
two threads took 37.5 minutes.

`make signoff` builds every level to GDS, runs `signoff` at each and then the
project's own checks (`scripts/own_checks.sh`: flat timing, clock skew and
insertion, adjacent tile clock pins, SLVT share). The top's routing stages are
not complete yet, so it stops there.

| Target | What it builds |
|---|---|
| `make place-tile`, `make place-top` | each level through detailed placement |
| `make report-tile`, `make report-top` | the placement report |
| `make lanes-tile` | trial synthesis at 8, 16 and 24 lanes |
| `make gate-tile`, `make gate-top` | the gate after placement |
| `make cts-tile`, `make grt-tile`, `make route-tile` | the tile's clock tree and routing |
| `make cts-top` | the top's clock tree |
| `make targets-tile`, `make targets-top` | floorplan and scan targets |

Stages are redone when a source's content changes. `build/` holds every
result and is not committed.

## Tools

The project needs these installed tools: the sign-off command `signoff`,
OpenROAD-flow-scripts in `/opt/orfs/flow` with the ASAP7 platform, OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest (`.ci/run`
installs pytest). `signoff` is the project's sign-off. The project's own
scripts in `scripts/` measure only what it does not.

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/units.rst`: the ports between units
- `doc/design_review.rst`: the review findings and the tests that cover them
