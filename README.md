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
red, the 16 um gap between them that carries the strip's east-west wires,
and the top's own cells coloured by unit. It is drawn by
`scripts/layout_picture.py` from the DEF of the top's final database of the
`make signoff` of commit f5141f6 (runs/make_signoff.rst, section Pair seeds
beyond the spread), with the routing left out.

The current design is signed off at both levels by the `make signoff` of
commit f5141f6 (runs/make_signoff.rst, section Pair seeds beyond the spread):
`SIGNOFF PASS eid_tile: 27 passed` and `SIGNOFF PASS eid_top: 29 passed`.
`signoff run --release` on that run's files then gave `SIGNOFF PASS eid_tile:
28 passed` and `SIGNOFF PASS eid_top: 30 passed`.
Release 1.0 (commit 55f8512) was signed off too, but its RTL had six defects,
which are mended in this tree (runs/rtl_repairs.rst, runs/pair_seeds.rst):

- `tile_ready` fell for two cycles after a window, and the top could start
  the next window in that dip.
- A compute reset during an APB weight write could leave the two weight
  SRAMs with different words.
- After nine or more cut events, records that lagged the stream were bound to
  the event of their number sixteen events later.
- A server started a window at most every 19 cycles, so 9 seeds on each of
  its four tiles gave 55.1 seeds per event. The last reads of a server's
  windows are now granted 12 cycles apart instead, and busy tiles start every
  70 cycles.
- `STATUS.COMPUTE_RESET` read 0 just after `presetn` while `rst_n` was still
  asserted.
- A pair seed (one at a column that two tiles hold) went to whichever tile
  took it first, so at the stated spread one tile could compute 10 windows
  of an event and the block fell to 55.9 seeds per event. The dispatcher now
  counts the windows bound to each tile, and a neighbour takes a pair seed
  only after the event's last record, while it has fewer windows than the
  home tile and either fewer than 6 or the home tile more than 9.

Each has a test that fails on the released RTL, and the specification and
interface describe what the design now does. Within the stated spread the
limit of 6 keeps a tile within 15 windows in two events. Beyond it, a
neighbour relieves a tile with 10 or more windows, so seeds at random phi give
51.3 seeds per event (the run fails below 50.0).

The layout is a new run from synthesis, so no ECO script or patch on the
release 1.0 databases was written. The own checks of the same `make` passed
but one: the top's timing views read the pclk insertion delay 7.8 to
9.3 ps later than its registers see it, against a tolerance of 5 ps
(`scripts/top_view_check.tcl`, listed in `signoff/pending`). So `make signoff`
ends with an error on that one own check. The scan shift simulation and the
four-state reset check passed.

The rows of the table below name the run behind each figure.

The flow fixes of the work after release 1.0 are in that build: the ECO stage
routes in full on each pass instead of incrementally, which had stopped a
clean rebuild of 55f8512 on another machine, and the clock tree stages
mirror cells in a single-threaded session of their own, so that a level
rebuilds to the same databases (runs/clean_rebuild.rst). The tile's views
stage measures its own port arcs (runs/model_check.rst), and the top's views
are checked by `scripts/top_view_check.tcl` (runs/top_view_check.rst).

## Release 1.0

Release 1.0 is commit 55f8512. Its clean `make signoff` is recorded in
runs/make_signoff.rst, and `signoff run --release` was run at both levels
on that run's files (runs/make_signoff.rst, section Release runs).

- `eid_tile`: `SIGNOFF PASS eid_tile: 28 passed` with `--release`.
- `eid_top`: `SIGNOFF PASS eid_top: 30 passed` with `--release`.
- Open in that release: the model check of the tile timing views (the stock
  views read up to 139.2 ps more setup slack than flat timing) and the five
  RTL defects above.
- A clean clone of 9747cc1 (the design files of 55f8512) did not rebuild it on
  another machine. The tile came out different but passed, and the top's
  first ECO round stopped in the router (runs/clean_rebuild.rst).
- The hand-off views are built by `make handoff` (part of `make signoff`)
  into `build/handoff/eid_tile` and `build/handoff/eid_top`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Compute clock, setup at SS | 0.891 ns | tile +22.8 ps; top +3.9 ps | sign-off of both levels, `make signoff` of f5141f6 |
| Hold at SS and FF | met | tile +21.9 ps at SS, +7.1 ps at FF; top +5.7 ps at SS, +5.9 ps at FF | as above |
| Slew | at most 320 ps | tile 250.8 ps at SS; top 291.9 ps at SS | as above |
| Routing and LVS | no opens | tile and top clean, DRC clean | as above |
| Tile latency | at most 51 cycles | 46 cycles, RTL and final netlist | `eid_tile_tb +test=latency`, bench and gate-level runs of the tile's sign-off, f5141f6 |
| Seed interval | at most 70 cycles | 70 cycles, RTL and final netlist | `eid_tile_tb +test=interval`, same runs |
| Seeds per event | at least 56 | 56.47, the lowest of seven spreads at the stated bounds, one with seeds at every column of their home tile (random phi: 51.3), RTL and final netlist | `eid_top_tb +test=workload` and `+test=random_phi`, bench and gate-level runs of the top's sign-off, f5141f6 |
| Busy tile start interval | 70 cycles a tile | 70.0 cycles with a server's four tiles busy, RTL | `eid_top_tb +test=halves_weights`, bench of the top's sign-off, f5141f6 |
| Link bus latency | exactly 10 cycles | 10 in every run, RTL and final netlist | `eid_top_tb`, bench and gate-level runs of the top's sign-off, f5141f6 |
| Tile cells | estimate 27,000, `cells` 54,000 | 37,849 synthesized, 40,760 routed | tile sign-off, f5141f6 |
| Top own cells | estimate 16,000, `cells` 32,000 | 42,163 synthesized and 47,284 in the final layout, and sign-off's size check passed | top sign-off, f5141f6 |
| Tile utilization | 58% | 59.1% after placement | target check, f5141f6 |
| Channels between tiles | at most 10 um | 8 um | target check, f5141f6 |
| Inter-tile pin facing | within one track | 290 of 290 pairs | target check, f5141f6 |
| Scan chains | 4 per tile, 9 at the top | all 13 shift through: tile chains of 1,205 and 1,206 flops, top chains 0 to 7 at 5,900 flops with the tiles they pass through, chain 8 at 673 (47,874 of 47,874 scan flops) | target check; `scripts/scan_shift.sh`, f5141f6 (runs/make_signoff.rst) |
| SLVT share | at most 32% | tile 0.72%, top 0.75% | `scripts/slvt_share.tcl`, f5141f6 |
| Clock skew | 100 ps over both levels | 91.3 ps at SS, 77.5 ps at FF | `scripts/clock_report.tcl`, f5141f6 |
| Insertion delay | at most 595 ps | 551.5 ps at SS | `scripts/clock_report.tcl`, f5141f6 |
| Adjacent tile clock pins | 20 ps aimed at | 3.3 ps at SS, 2.8 ps at FF | `scripts/clock_report.tcl`, f5141f6 |
| Flat timing across the hierarchy | met | setup +3.9 ps at SS, hold +5.7 ps at SS and +6.6 ps at FF, both modes | `scripts/flat_timing.tcl`, f5141f6 |
| Port-register skew | at most 44.6 ps | tile 33.9 ps; top 36.4 ps | sign-off of both levels, f5141f6 |
| Static IR drop | 1% tile, 2% top | tile 0.49%; top 1.04% (SRAMs at 4 mW, an estimate) | sign-off of both levels, f5141f6 |

The rows named f5141f6 come from the `make signoff` of that commit and the
own checks in the same `make` (runs/make_signoff.rst). The tile's stages were
reused by content from earlier builds of the same tile design files. The run records are in `runs/`,
with one table of all runs in runs/runs.rst.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, checks the
generated vectors, runs `signoff` on the function checks of both levels (lock,
design, bench, coverage, mutants), takes the tile through placement with the
gate that stops on unconstrained endpoints, unmatched constraints, illegal
macros and open supplies, synthesizes the top, runs `signoff --early` on the
placed tile and the top's netlist, holds the placed tile to the floorplan and
scan targets, and runs the four-state reset simulation. A clean clone with an
empty HOME passed it in 20.4 minutes at eight threads (commit e942336), and
in 29.5 minutes at four threads beside a running layout (commit f5141f6).

`make signoff` builds every level to GDS, runs `signoff` at each, gathers the
hand-off views and then runs the project's own checks (`scripts/own_checks.sh`).
Each step runs even when one before it fails, and any failure fails the
target. The own checks are
the floorplan and scan targets on the placed tile and both routed levels,
SLVT share, flat timing across the hierarchy in both modes, clock skew and
insertion delay over both levels with the spread between adjacent tiles'
clock pins, the tile's and the top's timing views against flat timing, and
the scan shift simulation through every chain. The clock tree stages mirror
cells in a single-threaded session of their own, so that a level rebuilds to
the same databases (runs/clean_rebuild.rst). The tile's views stage measures
its port arcs for about 36 minutes a corner, the three corners side by side.
`scripts/four_state.sh` runs last. The run from a clean clone of commit
c0c2e12 took 3 h 53 min to the top's verdict and 4 h 38 min in all, at ten
threads with `make -j2` on twelve cores (runs/make_signoff.rst).

| Target | What it builds |
|---|---|
| `make place-tile`, `make place-top` | each level through detailed placement |
| `make report-tile`, `make report-top` | the placement report |
| `make lanes-tile` | trial synthesis at 8, 16 and 24 lanes |
| `make gate-tile`, `make gate-top` | the gate after placement |
| `make route-tile`, `make route-top` | each level through detailed routing |
| `make eco-tile`, `make eco-top` | the ECO stage on the routed database: repair on the extracted wires, then routing again. The tile routes every net again along its guides. The top runs two rounds. Each sets the tiles' clock lags from the extracted wires, moves a slow clock pin to a nearer leaf or behind a buffer of its own, keeps the other clock wires, routes every net globally again, repairs slew on those routes and routes the signals again |
| `make gds-tile`, `make gds-top` | final databases, netlists, SPEF and GDS |
| `make views-tile` | the tile's LEF and Liberty at SS, TT and FF, with the port arcs measured on the routed tile |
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
