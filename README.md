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
clean `make signoff` of commit 55f8512 (runs/make_signoff.rst), with the
routing left out.

The design is **signed off** by the clean `make signoff` of commit 55f8512
(runs/make_signoff.rst): `SIGNOFF PASS eid_tile` (27 passed) and
`SIGNOFF PASS eid_top` (29 passed).

Release 1.0 did not rebuild. A clean clone of 9747cc1 (the design files of
55f8512), built on another machine of the same kind with
`make -j2 THREADS=10 CPUS=0-13 signoff`, gave a different tile that still
passed (setup +25.5 ps, hold +2.7 ps at FF) and stopped in the top's first
ECO round:

    Taps moved: 10
    [INFO RSZ-0032] Inserted 104 hold buffers.
    ECO: 176 cells added, moved or resized
    Error: eco.tcl, 399 vector::_M_range_check: __n (which is 0) >= this->size() (which is 0)

The tile differed because the cell mirroring of its clock tree stage breaks
ties by memory order, which changes from run to run on any machine. The
router stopped because the ECO stage ran a full route after an incremental
one in the same session. Both are fixed in the flow (runs/clean_rebuild.rst),
and release 1.1 is to be rebuilt from a clean clone with these fixes.

- The tile meets every check, the die area goal included (9,158.4 um2), with
  setup +25.0 ps and hold +3.9 ps at FF.
- The top meets every check with setup +13.0 ps at SS and hold +5.1 ps,
  57.0 seeds per event and the bus latency of 10 cycles. The hold ECO
  stage's driver sizing found no driver near the slew limit in this build
  (worst slew slack 11.8% of the limit).
- Own checks of the same `make`: targets (scan balance 0.0%), SLVT share
  (tile 0.94%, top 0.13%), flat timing in both modes (setup +7.2 ps at SS,
  hold +5.2 ps at FF), the clock report (skew 94.8 ps and insertion
  577.8 ps at SS, skew 83.0 ps at FF, adjacent tile clock pins 6.8 ps
  apart), the scan shift simulation through all 13 chains and the
  four-state simulation (46 of 46) pass.
- Open in that run: the model check. The stock tile views read up to
  139.2 ps of setup and 39.6 ps of hold slack above flat timing, because
  `write_timing_model` leaves the derates out of its check arcs, times the
  early launch from the late arrival and writes scalar checks for ideal
  edges. Every flat slack is positive, so no failing path is hidden at this
  top.

Since that run, the tile's views stage measures its own port arcs (derated
check arcs indexed by the data and clock pin transitions, late and early
launch arcs), and on the 55f8512 layout its views read at most 1.8 ps above
flat timing on every line, so the model check passes there
(runs/model_check.rst). The top's views are now checked the same way by
`scripts/top_view_check.tcl`. Its stock views fail 58 lines, the corrected
views stage 14, on the `pclk` side (7 to 9 ps) and the test pins
(runs/top_view_check.rst). Both rows stay in `signoff/pending` until a clean
`make signoff` builds the top on the new views.

## Release 1.0

Release 1.0 is commit 55f8512. Its clean `make signoff` is recorded in
runs/make_signoff.rst, and `signoff run --release` was run at both levels
on that run's files (runs/make_signoff.rst, section Release runs).

- `eid_tile`: `SIGNOFF PASS eid_tile: 28 passed` with `--release`.
- `eid_top`: `SIGNOFF PASS eid_top: 30 passed` with `--release`.
- Signed off: both levels, by `make signoff` and by `signoff run --release`, every check of the sign-off command.
- Open: the model check of the tile timing views, with the figures above.
- A clean clone of 9747cc1 did not rebuild it on another machine (see the
  status above and runs/clean_rebuild.rst).
- The hand-off views are built by `make handoff` (part of `make signoff`)
  into `build/handoff/eid_tile` and `build/handoff/eid_top`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Compute clock, setup at SS | 0.891 ns | tile +25.0 ps; top +13.0 ps | sign-off, 55f8512 |
| Hold at SS and FF | met | tile +21.9 ps at SS, +3.9 ps at FF; top +7.5 ps at SS, +5.1 ps at FF | sign-off, 55f8512 |
| Slew | at most 320 ps | tile 243.4 ps at SS; top 282.3 ps at SS | sign-off, 55f8512 |
| Routing and LVS | no opens | tile and top clean | sign-off, 55f8512 |
| Tile latency | at most 51 cycles | 46 cycles, RTL and final netlist | `eid_tile_tb +test=latency`, bench and gate-level runs of the tile's sign-off, 55f8512 |
| Seed interval | at most 70 cycles | 70 cycles, RTL and final netlist | `eid_tile_tb +test=interval`, same runs |
| Seeds per event | at least 56 | 57.0 (random phi: 49.1) | `eid_top_tb +test=workload`, sign-off bench check, 55f8512 |
| Link bus latency | exactly 10 cycles | 10 in every run, RTL and final netlist | `eid_top_tb`, bench and gate-level runs of the top's sign-off, 55f8512 |
| Tile cells | estimate 27,000, `cells` 54,000 | 37,793 synthesized, 40,676 routed | tile sign-off, 55f8512 |
| Top own cells | estimate 16,000, `cells` 32,000 | 34,222 without buffers and ties (sign-off's size check passes it against 48,000), 38,640 synthesized, 43,822 routed with the tree, repair and ECO buffers | top sign-off, 55f8512 |
| Tile utilization | 58% | 59.1% after placement | target check, 55f8512 |
| Channels between tiles | at most 10 um | 8 um | target check, 55f8512 |
| Inter-tile pin facing | within one track | 290 of 290 pairs | target check, 55f8512 |
| Scan chains | 4 per tile, 9 at the top | all 13 shift through, 1,205 or 1,206 flops a tile chain; top chains 0 to 7 at 5,863 to 5,864 flops with the tiles they pass through, chain 8 at 673 (47,580 of 47,580 scan flops) | `scripts/scan_shift.sh`, 55f8512; target check as mended in runs/scan_chain_lengths.rst, rerun on the 55f8512 database (the check of that run counted three flops too many) |
| SLVT share | at most 32% | tile 0.94%, top 0.13% | `scripts/slvt_share.tcl`, 55f8512 |
| Clock skew | 100 ps over both levels | 94.8 ps at SS, 83.0 ps at FF | `scripts/clock_report.tcl`, 55f8512 |
| Insertion delay | at most 595 ps | 577.8 ps at SS | `scripts/clock_report.tcl`, 55f8512 |
| Adjacent tile clock pins | 20 ps aimed at | 6.8 ps at SS, 5.0 ps at FF | `scripts/clock_report.tcl`, 55f8512 |
| Flat timing across the hierarchy | met | setup +7.2 ps at SS, hold +5.2 ps at FF, both modes | `scripts/flat_timing.tcl`, 55f8512 |
| Port-register skew | at most 44.6 ps | tile 36.9 ps, top 40.3 ps | sign-off, 55f8512 |
| Static IR drop | 1% tile, 2% top | tile 0.62%; top 1.17% (SRAMs at 4 mW, an estimate) | sign-off, 55f8512 |

The rows named 55f8512 come from the clean `make signoff` of that commit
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
empty HOME passed it in 20.4 minutes at eight threads (commit e942336), in
29.3 minutes on four cores (commit b523bc7), and in 25.8 minutes on three
cores (commit 7e0b974).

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
