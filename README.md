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
build of commit ab964b1 (runs/clock_closure.rst), with the routing left out.

The design is **not signed off**. The table below comes from the last
`make signoff` from a clean clone, of commit b10428e (runs/make_signoff.rst),
where the tile ended SIGNOFF PASS and the top SIGNOFF OPEN on throughput,
and the own clock report missed skew and insertion delay over both levels.

Since then the dispatcher binds a seed of a shared column to a tile only
when one of its two tiles takes it, which raises the workload to 57.0 seeds
per event, 57.1 over thirteen draws, with no weight waits (runs/throughput.rst,
reviewed again in doc/design_review.rst, rows 20 to 25). Both clock trees
were reworked, the top's scan chains balanced and the top's H-tree routed
on M6 and M7 (runs/clock_closure.rst). A `make signoff` of commit ab964b1 in the working tree rebuilt the tile
from its tree step and the top from synthesis (runs/clock_closure.rst). The
tile ends SIGNOFF PASS with its die area goal, at +25.2 ps of setup and
+3.1 ps of hold at FF. On the top, the project's clock report now passes
over both levels: skew 91.1 ps at SS and 83.6 ps at FF, insertion delay
590.0 ps at SS, adjacent tile clock pins 9.0 ps apart. Flat timing passes in
both modes, at +2.6 ps of setup and +1.6 ps of hold at FF, and the scan
shift simulation passes with chains 0 to 7 at 5,863 or 5,864 flops each. The top's sign-off run of that
build fails three groups, which stand in `signoff/pending`: slew on 36 pins
at SS in the strip, one `pclk` clock pin at 72.6 ps of slew at TT, and the
`rtl` comparison of seven dispatcher registers that read a pair-queue bit
which synthesis keeps as a constant. One clean `make signoff` of one commit
is still to come.

The tile's timing views read up to 78 ps of setup and 40 ps of hold slack
above flat timing (runs/model_check.rst), which `scripts/model_check.tcl`
now checks in `make signoff`. That miss stands in `signoff/pending`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Compute clock, setup at SS | 0.891 ns | tile +12.2 ps; top +36.2 ps | tile and top sign-off runs |
| Hold at SS and FF | met | tile +7.3 ps (FF); top +10.3 ps at SS, +8.4 ps at FF | tile and top sign-off runs |
| Tile latency | at most 51 cycles | 46 cycles | `eid_tile_tb +test=latency` |
| Seed interval | at most 70 cycles | 70 cycles | `eid_tile_tb +test=interval` |
| Seeds per event | at least 56 | 57.0 at commit ab964b1 (random phi: 49.1; 55.2 in the clean run of b10428e) | `eid_top_tb +test=workload`, sign-off bench check of ab964b1 |
| Link bus latency | exactly 10 cycles | 10 in every run | `eid_top_tb`, every run |
| Tile cells | estimate 27,000, limit 54,000 | 37,793 synthesized, 37,244 placed, 40,745 routed | tile sign-off run, placement report |
| Top own cells | estimate 16,000, limit 32,000 | 34,005 synthesized (with scan ports and the kept per-tile copies), 38,916 routed with the tree, repair and 199 ECO hold buffers | top sign-off run |
| Tile utilization | 58% | 59.1% after placement (64.0% routed) | `make report-tile`, target check |
| Channels between tiles | at most 10 um | 8 um | target check, placed and routed top |
| Inter-tile pin facing | within one track | 290 of 290 pairs | target check |
| Scan chains | 4 per tile, 9 at the top | all 13 shift through in simulation, 1,205 to 1,206 flops a chain in the tile, 430 to 1,905 top flops in each of the 9 top chains, which are 673 to 6,722 flops long with the tiles' chains they pass through (46,789 of 46,789 scan flops) | `scripts/scan_shift.sh` |
| SLVT share | at most 32% | tile 1.25%, top 0.15% after routing | `scripts/slvt_share.tcl` |
| Clock skew | 100 ps over both levels | 138.7 ps at SS and 100.9 ps at FF over both levels and the SRAM clock pins (**miss**) | `scripts/clock_report.tcl` |
| Insertion delay | at most 595 ps | 615.7 ps at SS (**miss**), 384.3 ps at FF; tile registers 515.4 to 586.1 ps at SS | `scripts/clock_report.tcl` |
| Adjacent tile clock pins | 20 ps aimed at | 6.2 ps at SS, 4.8 ps at FF | `scripts/clock_report.tcl` |
| Flat timing across the hierarchy | met | setup +24.8 ps at SS, hold +7.3 ps at FF; every tile-to-tile, edge-stage and strip-to-tile group passes at SS and FF, in both modes | `scripts/flat_timing.tcl` |
| Static IR drop | 1% tile, 2% top | tile 0.61%; top 1.18% (SRAMs at 4 mW, an estimate) | tile and top sign-off runs |

Every figure comes from the `make signoff` run of commit b10428e
(runs/make_signoff.rst), except the simulation latencies and the cell counts
after synthesis and placement, which come from the runs named in the table. The
port-register skew at the top is 40.6 ps at SS and 40.9 ps at FF against
44.6 ps, and its clock-pin slew 42.3 ps against 60 ps at TT. The clock skew
at SS comes mostly from the SRAM clock pins, which lead the registers by 60 ps
so that their inputs meet the SRAM's hold, and insertion delay from two scan
lockup latches on a clock gate's tree and one register placed far from its
branch. Every miss stands in
`signoff/pending` with its figure. The run records are in `runs/`, with one
table of all runs in runs/runs.rst.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, checks the
generated vectors, runs `signoff` on the function checks of both levels (lock,
design, bench, coverage, mutants), takes the tile through placement with the
gate that stops on unconstrained endpoints, unmatched constraints, illegal
macros and open supplies, synthesizes the top, runs `signoff --early` on the
placed tile and the top's netlist, holds the placed tile to the floorplan and
scan targets, and runs the four-state reset simulation. A clean clone with an
empty HOME passed it in 20.4 minutes at eight threads (commit e942336).

`make signoff` builds every level to GDS, runs `signoff` at each, gathers the
hand-off views and then runs the project's own checks (`scripts/own_checks.sh`):
the floorplan and scan targets on the placed tile and both routed levels,
SLVT share, flat timing across the hierarchy in both modes, clock skew and
insertion delay over both levels with the spread between adjacent tiles'
clock pins, and the scan shift simulation through every chain.
`scripts/four_state.sh` runs last. One such run from a clean clone of commit
b10428e took 4 h 7 min to the top's verdict at eight threads with `make -j2`
(runs/make_signoff.rst). That commit came before the hand-off target,
which later ran on the same clone's results.

| Target | What it builds |
|---|---|
| `make place-tile`, `make place-top` | each level through detailed placement |
| `make report-tile`, `make report-top` | the placement report |
| `make lanes-tile` | trial synthesis at 8, 16 and 24 lanes |
| `make gate-tile`, `make gate-top` | the gate after placement |
| `make route-tile`, `make route-top` | each level through detailed routing |
| `make eco-tile`, `make eco-top` | the ECO stage on the routed database: repair on the extracted wires, then routing again. The tile routes every net again along its guides. The top runs two rounds. Each sets the tiles' clock lags from the extracted wires, moves a slow clock pin to a nearer leaf, keeps the other clock wires and routes the signals again |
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
