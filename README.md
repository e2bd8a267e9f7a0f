# Cribyn-EID

Cribyn-EID is the ring-sum electron identifier of a calorimeter trigger ASIC.
For each seed it sums a 7x7 window in five sampling layers over four square
rings, normalizes the 20 ring sums by the total energy and runs a 20-8-1
perceptron that returns a 16-bit discriminant and an accept bit. It is built in
ASAP7 at 1.122 GHz as a top (`eid_top`: ten 256x128 SRAMs, feeder, dispatcher,
weight servers, collector, APB registers) and eight copies of a logic-only
tile (`eid_tile`).

![Floorplan of the top with its tiles, SRAMs and placed cells coloured by unit](doc/pictures/eid_top.png)

The picture shows the eight tiles with their 8 um channels along the north
edge, the window and weight SRAMs along the south edge with their pin edges in
red, and the top's own cells coloured by unit. It is drawn by
`scripts/layout_picture.py` from the DEF of the top's routed database of the
clean `make signoff` of commit b523bc7 (runs/make_signoff.rst), with the
routing left out.

The design is **not signed off**. The last `make signoff` from a clean
clone, of commit b523bc7 (runs/make_signoff.rst), ended SIGNOFF FAIL at both
levels, both from one sign-off miss in the tile:

- The tile fails `electrical`: 23 pins of one 96-load net of the hidden
  layer read up to 325.3 ps of slew at FF against 320 ps. Before its ECO
  the net read 285.2 ps, inside the ECO's 10% margin, and the ECO's
  routing of every signal again lengthened it. Every other tile check
  passes, the die area goal included (9,158.4 um2).
- The top passes every one of its own checks, slew, clock-pin slew and the
  RTL comparison included, and fails only `levels`, because the tile's
  verdict is FAIL.
- Of the project's own checks, targets, SLVT share, flat timing in both
  modes, the scan shift simulation and the four-state simulation pass. The clock report misses at SS: skew 115.1 ps against 100 ps
  and insertion delay 596.1 ps against 595 ps, from SRAM clock pins that
  arrive 18 ps earlier than in the build of ab964b1 and a weight server 1
  register 6 ps later. The model check misses as listed below.

The tile's ECO now repairs slew with a 20% margin and keeps 5 ps of hold
(commit a4b6500). Rebuilt from that run's routed tile with these files,
the tile ends SIGNOFF PASS (27 passed; setup +25.0 ps, hold +3.9 ps at FF,
no slew over the limit). That is not a clean run, and the top has not been
rebuilt on its views.

Since the clean run of b10428e the dispatcher binds a seed of a shared
column to a tile only when one of its two tiles takes it, which raises the
workload to 57.0 seeds per event, 57.1 over thirteen draws, with no weight
waits (runs/throughput.rst, reviewed again in doc/design_review.rst, rows
20 to 25). Both clock trees were reworked, the top's scan chains balanced,
its H-tree routed on M6 and M7 (runs/clock_closure.rst), and its ECO now
repairs slew on fresh global routes before detailed routing.

The tile's timing views read up to 92 ps of setup and 40 ps of hold slack
above flat timing in that run (runs/model_check.rst), which
`scripts/model_check.tcl` checks in `make signoff`. That miss stands in `signoff/pending`, its only
row.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Compute clock, setup at SS | 0.891 ns | tile +25.2 ps; top +15.4 ps | sign-off, b523bc7 |
| Hold at SS and FF | met | tile +21.4 ps at SS, +2.8 ps at FF; top +4.3 ps at SS, +0.5 ps at FF | sign-off, b523bc7 |
| Slew | at most 320 ps | tile 325.3 ps at FF (**miss**, 23 pins); top 313.4 ps at SS | sign-off, b523bc7 |
| Tile latency | at most 51 cycles | 46 cycles, RTL and final netlist | `eid_tile_tb +test=latency`, bench and gate-level runs of the tile's sign-off, b523bc7 |
| Seed interval | at most 70 cycles | 70 cycles, RTL and final netlist | `eid_tile_tb +test=interval`, same runs |
| Seeds per event | at least 56 | 57.0 (random phi: 49.1) | `eid_top_tb +test=workload`, sign-off bench check, b523bc7 |
| Link bus latency | exactly 10 cycles | 10 in every run, RTL and final netlist | `eid_top_tb`, bench and gate-level runs of the top's sign-off, b523bc7 |
| Tile cells | estimate 27,000, `cells` 54,000 | 37,793 synthesized, 37,244 placed, 40,671 routed | tile sign-off, b523bc7; placement report |
| Top own cells | estimate 16,000, `cells` 32,000 | 34,222 without buffers and ties (sign-off's size check passes it against 48,000), 38,640 synthesized, 43,794 routed with the tree, repair and ECO buffers | top sign-off, b523bc7 |
| Tile utilization | 58% | 59.1% after placement | target check, b523bc7 |
| Channels between tiles | at most 10 um | 8 um | target check, b523bc7 |
| Inter-tile pin facing | within one track | 290 of 290 pairs | target check, b523bc7 |
| Scan chains | 4 per tile, 9 at the top | all 13 shift through, 1,205 or 1,206 flops a tile chain; top chains 0 to 7 at 5,863 or 5,864 flops with the tiles they pass through, chain 8 at 673 (47,580 of 47,580 scan flops) | `scripts/scan_shift.sh` and target check, b523bc7 |
| SLVT share | at most 32% | tile 0.94%, top 0.19% | `scripts/slvt_share.tcl`, b523bc7 |
| Clock skew | 100 ps over both levels | 115.1 ps at SS (**miss**), 71.9 ps at FF; 91.1 ps at SS in the build of ab964b1 | `scripts/clock_report.tcl`, b523bc7 |
| Insertion delay | at most 595 ps | 596.1 ps at SS (**miss**); 590.0 ps in the build of ab964b1 | `scripts/clock_report.tcl`, b523bc7 |
| Adjacent tile clock pins | 20 ps aimed at | 11.0 ps at SS, 9.3 ps at FF | `scripts/clock_report.tcl`, b523bc7 |
| Flat timing across the hierarchy | met | setup +16.3 ps at SS, hold +1.4 ps at FF, every group, both modes | `scripts/flat_timing.tcl`, b523bc7 |
| Port-register skew | at most 44.6 ps | tile 37.4 ps, top 32.1 ps | sign-off, b523bc7 |
| Static IR drop | 1% tile, 2% top | tile 0.62%; top 1.12% (SRAMs at 4 mW, an estimate) | sign-off, b523bc7 |

The rows named b523bc7 come from the clean `make signoff` of that commit
and the own checks in the same `make` (runs/make_signoff.rst). The
run records are in `runs/`, with one table of all runs in runs/runs.rst.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, checks the
generated vectors, runs `signoff` on the function checks of both levels (lock,
design, bench, coverage, mutants), takes the tile through placement with the
gate that stops on unconstrained endpoints, unmatched constraints, illegal
macros and open supplies, synthesizes the top, runs `signoff --early` on the
placed tile and the top's netlist, holds the placed tile to the floorplan and
scan targets, and runs the four-state reset simulation. A clean clone with an
empty HOME passed it in 20.4 minutes at eight threads (commit e942336), and
in 29.3 minutes on four cores (commit b523bc7).

`make signoff` builds every level to GDS, runs `signoff` at each, gathers the
hand-off views and then runs the project's own checks (`scripts/own_checks.sh`).
Each step runs even when one before it fails, and any failure fails the
target. The own checks are
the floorplan and scan targets on the placed tile and both routed levels,
SLVT share, flat timing across the hierarchy in both modes, clock skew and
insertion delay over both levels with the spread between adjacent tiles'
clock pins, and the scan shift simulation through every chain.
`scripts/four_state.sh` runs last. The run from a clean clone of commit
b523bc7 took 5 h 24 min to the top's verdict at eight threads with
`make -j2` on ten cores (runs/make_signoff.rst).

| Target | What it builds |
|---|---|
| `make place-tile`, `make place-top` | each level through detailed placement |
| `make report-tile`, `make report-top` | the placement report |
| `make lanes-tile` | trial synthesis at 8, 16 and 24 lanes |
| `make gate-tile`, `make gate-top` | the gate after placement |
| `make route-tile`, `make route-top` | each level through detailed routing |
| `make eco-tile`, `make eco-top` | the ECO stage on the routed database: repair on the extracted wires, then routing again. The tile routes every net again along its guides. The top runs two rounds. Each sets the tiles' clock lags from the extracted wires, moves a slow clock pin to a nearer leaf or behind a buffer of its own, keeps the other clock wires, routes every net globally again, repairs slew on those routes and routes the signals again |
| `make gds-tile`, `make gds-top` | final databases, netlists, SPEF and GDS |
| `make views-tile` | the tile's LEF and Liberty at SS, TT and FF |
| `make views-top` | the top's LEF and Liberty at SS, TT and FF, for chip integration |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF, SDC of both modes and pin order in `build/handoff/` |
| `make targets-tile`, `make targets-top` | floorplan and scan targets |

Stages are redone when a source's content changes, and the synthesized
netlists and the tile's views count as sources of the stages after them.
`build/` holds every result and is not committed.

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
- `doc/integration.rst`: the hand-off views, power, clock and test pins for chip integration
- `doc/design_review.rst`: the review findings and the tests that cover them
