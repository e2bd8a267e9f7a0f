Cribyn-EID integration notes
============================

The chip places one Cribyn-EID block per calorimeter quadrant, four in all.
Each block is a hard macro, ``eid_top``, 600.064 by 237.6 um, with eight
copies of the tile ``eid_tile`` in a row along its north edge and ten SRAMs
in a strip along its south edge. These notes say what the block delivers to
chip integration and what the chip must give it in return. Port functions
and registers are in the interface description, and the floorplan and
clocking in the specification.

The figures below are those of release 1.0. The current tree has a 16 um
gap between the SRAMs and the tiles instead of 6 um, so its block is 600.064
by 247.860 um, the pins at the tiles' heights sit 9.984 um higher, and the
supply straps run to the new north edge. Its own hand-off views are written by ``make handoff`` into
``build/handoff/eid_top``. The ``make signoff`` of commit f5141f6 (run record
Both levels from a clean clone, section Pair seeds beyond the spread) signed
off both levels of the current tree and wrote those views: 942 pins in the
top's pin order, setup +3.9 ps and hold +5.7 ps at SS and +5.9 ps at FF,
static drop 1.04% (VDD, SRAMs at 4 mW, an estimate), clock skew 91.3 ps at SS
over both levels and insertion 551.5 ps. The tables below have not been
measured again on that run.

The views and figures below come from one ``make signoff`` run from a clean
clone of commit 55f8512 (run record Both levels from a clean clone, section
One make signoff, commit 55f8512), unless a figure says otherwise. Its
layouts carry the RTL of commit b523bc7, the latest change to the RTL.

The block is signed off by this run. The tile ended SIGNOFF PASS with 27
checks passed, and the top ended SIGNOFF PASS with 29 checks passed. The
release runs (``signoff run --release``), made in the same clone on the
files of this run, ended ``SIGNOFF PASS eid_tile: 28 passed`` and
``SIGNOFF PASS eid_top: 30 passed``. Of the
project's own checks, flat timing, the clock report, the scan shift
simulation and the four-state simulation passed. Only the comparison of the
tile's timing views with flat timing failed, and it stays an open item
(section Timing views).

The top's routed database passes through the hold ECO stage ``5_5_hold``
(``flow/top/eco_hold.tcl``) before the final stage. Besides adding hold
buffers, the stage gives the next drive strength to every driver that the
extracted wires put within 5% of the slew limit. In this run the worst slew
slack on the extracted wires was 11.8% of the limit, so the stage resized no
driver and added 2 hold buffers. The top's worst slew at sign-off was
282.3 ps at SS against the 320 ps limit, in both modes, at ``place7726/Y``.
``place7726`` is the ``BUFx2`` that carries ``test_mode`` from the port's
buffer to tiles 5, 6 and 7, and the pin that failed the electrical check in
the earlier clean run of commit c0c2e12 (329.7 ps).

Hand-off views
--------------

``make handoff`` writes ``build/handoff/eid_top`` and
``build/handoff/eid_tile``. The top's GDS already holds the tile's layout,
but the top's netlist and SPEF stop at the tile instances, whose own netlist
and SPEF are in the tile's folder. In the 55f8512 run ``make signoff`` ran
``make handoff`` right after the top's sign-off. It copied the final GDS,
netlist and SPEF of both levels, wrote the top's LEF and Liberty views, and
wrote the SDC files and pin order of both levels. The top's final stage
reads the database of the hold ECO stage, so the top's GDS, netlist and SPEF
include the hold buffers of that stage.

========================= ================================================= ==================
File                      Contents                                          Made by
========================= ================================================= ==================
``eid_top.gds``           layout, with the kit's cell layouts and the       ``make signoff``,
                          tile's GDS merged in. Each SRAM is an empty cell  55f8512
                          ``fakeram_256x128``, because the kit has no
                          layout for it.
``eid_top.lef``           abstract, with M1 to M9 obstructed from the       ``make handoff``,
                          south edge up to y = 236.543 um, 1.057 um short   55f8512
                          of the north edge
``eid_top_slow.lib``      timing model at SS, 0.63 V, 100 C                 ``make handoff``,
                                                                            55f8512
``eid_top_fast.lib``      timing model at FF, 0.77 V, 0 C                   ``make handoff``,
                                                                            55f8512
``eid_top_typical.lib``   timing model at TT, 0.70 V, 25 C                  ``make handoff``,
                                                                            55f8512
``eid_top.v``             flat netlist of the top's own cells, with the     ``make signoff``,
                          eight tiles and ten SRAMs as instances            55f8512
``eid_top.spef``          extracted parasitics of the top's own nets, one   ``make signoff``,
                          RC corner (the kit's extraction rules)            55f8512
``eid_top_func.sdc``      constraints of mode ``func``, as sign-off reads   ``make handoff``,
                          them                                              55f8512
``eid_top_shift.sdc``     constraints of mode ``shift``                     ``make handoff``,
                                                                            55f8512
``eid_top_pins.csv``      pin order, edge by edge                           ``make handoff``,
                                                                            55f8512
========================= ================================================= ==================

The tile's folder holds the same set under the name ``eid_tile``. Its GDS,
netlist, SPEF, LEF and three Liberty files come from the tile's build in the
same ``make signoff`` run, and ``make handoff`` copied them unchanged. Its
SDC files and pin order were written by ``make handoff``.

Neither netlist lists the tap and filler cells. The top's final stage
leaves them out by their master names, as the tile's does, and the top's
netlist of this run holds no ``TAPCELL`` or ``FILLER`` instance. They are in
the layout only.

Timing views
------------

Each Liberty view is written by ``write_timing_model`` in a session of its
own corner, from the final layout and its extracted parasitics with a
propagated clock, so the block's clock insertion delay is inside every arc.
The port drivers of the block's constraints are left out of the views, and
the chip's own drivers take their place. The top's session times each tile
instance through the tile's views of the same run. The SDC files are the
block's constraints after they have been read on the final layout, so the
reference register of every port budget (section Port budgets) is written
out by name.

The SRAM has only a typical timing view. It is used at every corner, with
a derate of 10% instead of 5% in the block's constraints, so every timing
figure that involves an SRAM is an estimate. The same holds for the SRAM's
power and for the top's IR drop.

The project's model check (``scripts/model_check.tcl``) compares the tile's
views with flat timing of both levels, at SS and FF in both modes and port
group by port group. A line fails where the view reads more than 5 ps more
slack than flat timing. In the 55f8512 run it failed on all 28 lines, with
the views optimistic on every group. The largest gains of the view over
flat timing, in ps:

========== ============ ============ ============ ============
Group      Setup, SS    Hold, SS     Setup, FF    Hold, FF
========== ============ ============ ============ ============
bus        23.0         39.3         12.0         22.4
result     18.4         34.5         11.3         19.7
south      139.2        26.3         99.1         13.9
scan       21.9         39.6         12.5         22.5
========== ============ ============ ============ ============

The scan group is timed in mode ``shift`` only, and the other groups read
the same in both modes. Every flat slack was positive, the smallest being
5.5 ps (bus group, hold at FF, from tile 7 into the east bus stage), so in
this build the views hide no failing path, but they show more margin than
the layout has. The south edge at SS is the case to watch, where tile 0's
view reads 191.1 ps of setup slack and flat timing 51.9 ps. The run record
Tile timing views against flat timing gives the causes. The miss stands as
an open item in ``signoff/pending``. The top's views were written with the
tiles timed through these views, and no check of this run compared the
top's views with flat timing.

The views stage has changed since this run, and the next clean run will
carry the new views. The tile's stage measures its port arcs on the routed
tile with the constraints' derates (setup and hold indexed by the data and
clock pin transitions, late and early launch indexed by load), and on this
run's layout those views read at most 1.8 ps above flat timing on every line
(run record Tile timing views against flat timing). The top's stage writes
its clock tree arcs from the earliest and latest register of both levels and
measures its check and early launch arcs the same way. The new top view
check (``scripts/top_view_check.tcl``) found the stock top views of this run
up to 291 ps optimistic on the test pins and 46 ps at the inputs, and the
corrected stage 7 to 9 ps on the ``pclk`` side, where the chip sees the
``pclk`` pin as one lumped 20.8 fF load (run record Top timing views against
the top's timing). Until that run, chip timing should take the figures of
this section as the stock views' and prefer flat timing where they differ.

Flat timing of both levels (``scripts/flat_timing.tcl``) passed in both
modes in the same run. In mode ``func`` the worst setup slack was +7.2 ps
at SS, on the path from window reader 7 into tile 7. The worst hold slack
was +7.2 ps at SS and +5.2 ps at FF, from ``scan_in[8]`` to the scan input
of a flop in the weight memory crossing of the APB registers. None of these
paths passes through an SRAM. Chip timing that must not rely on the views
for paths through the tiles can read both levels' netlists and SPEF and
time the block flat in the same way.

Pin order
---------

Every signal pin sits on the west, south or east edge. The north edge has
no pins. The west and east pins use the horizontal layers M4 and M6, the
south pins the vertical layer M5. Each pin is a rectangle of its layer's
minimum width, 0.192 um deep from the die edge, centred on a routing track.

The table counts the pins of ``eid_top_pins.csv`` from the 55f8512 run. The
track pitches are the kit's track definitions, as the final DEF of the same
run gives them. Pins are spread over the tracks that the supply straps leave free, so
the pin spacing is a whole number of tracks.

===== ====== ======== ============= ================= ============================
Edge  Pins   Layer    Track pitch   Closest on layer  Span (um)
===== ====== ======== ============= ================= ============================
west  159    M4       0.048 um      0.912 um          y 22.332 to 233.436
west  158    M6       0.064 um      0.768 um          y 22.352 to 233.424
south 368    M5       0.048 um      0.192 um          x 267.036 to 355.020
east  128    M4       0.048 um      0.912 um          y 112.572 to 233.436
east  129    M6       0.064 um      0.768 um          y 111.824 to 233.424
north 0
===== ====== ======== ============= ================= ============================

On the west edge the seed port lies lowest (y 22.3 to 66.3 um, by the seed
FIFO), then the results (96.4 to 111.6 um) and the link bus input (111.8 to
233.4 um). The bus and result pins sit at exactly the heights of tile 0's
own pins, and ``bus_out`` on the east edge at the heights of tile 7's, so
each bit runs straight through its edge stage. On the south edge the clock,
reset and test pins are in the middle (x 297.0 to 303.0 um), the cell
stream on both sides of them (267.0 to 333.0 um) and APB east of the stream
(335.1 to 355.0 um).

The CSV starts with a comment line, then the header
``side,position,pin,direction,layer,x_um,y_um``, then one row per pin. The
edges come in the order west, south, east. ``position`` counts from 0 along
each edge, from south to north on the west and east edges and from west to
east on the south edge. ``pin`` is the port name with its bit index,
``direction`` is ``input`` or ``output``, and ``x_um`` and ``y_um`` are the
pin's centre in um from the block's south-west corner, unrotated. For
example, ``west,0,seed_valid,input,M4,0.096,22.332`` is the southernmost
west pin. The M4 and M6 pins of an edge are spread separately over the same
heights, so in height order the two layers mostly alternate, and an M4 pin
and an M6 pin can sit at nearly the same y.

The tile's ``eid_tile_pins.csv`` of the same run has the same form. It
lists 290 west and 290 east pins (145 on M4 and 145 on M6 each, west and
east partners at the same y) and 344 south pins on M5, at least 0.144 um
apart.

Power
-----

The supply pins are ``VDD`` and ``VSS``. On the top they are the M9 straps
of the block's mesh, and the chip's grid must land on them, on M9 along the
straps or from the Pad layer through V9. The straps run north to south from
y = 1.071 to 236.529 um, so they stop 1.071 um short of both edges.

===== ===== ===== ====== ========= ================================ ==================
Level Net   Layer Straps Width     Place (um)                       Extent (um)
===== ===== ===== ====== ========= ================================ ==================
top   VSS   M9    30     1.6 um    west edges at x = 2.28 + 20k     y 1.071 to 236.529
top   VDD   M9    30     1.6 um    west edges at x = 4.28 + 20k     y 1.071 to 236.529
tile  VSS   M6    27     0.288 um  south edges at y = 1.179 + 5.4k  x 0.864 to 63.126
tile  VDD   M6    27     0.288 um  south edges at y = 1.563 + 5.4k  x 0.864 to 63.126
===== ===== ===== ====== ========= ================================ ==================

On the top k runs from 0 to 29, so each 20 um holds one VSS and one VDD
strap, 0.4 um apart. In the tile k runs from 0 to 26. Below the M9 straps
the top's grid has M8 straps of the same width and pitch running east to
west, sparse M7 straps (0.544 um wide every 20 um) that join M8 to M6, M5
and M6 straps every 5.4 um in the strip, over the SRAMs and in the side
margins, and M1 and M2 rails. Inside the tile row the tiles' own M6 pins
take their supply from the M7 straps. These sizes are those of the top's and
tile's power grid scripts, and the pin places are read from the two LEF
files of the 55f8512 run.

The requirement is a static drop of 3% per rail. It is shared as 2% for the
top's grid, counted from its M9 pins, and 1% inside a tile, counted from its
M6 pins. The figures take ideal supplies at the pins, so the drop of the
chip's own grid down to the M9 pins comes on top.

The requirement assumes 4 mW per SRAM. Sign-off adds these 4 mW to the
SRAM's own power on the workload run, which was 3.15 to 3.16 mW from its
typical view in the 55f8512 run, so the drop was computed with about
7.16 mW per SRAM. The tiles count with the 7.53 mW of their own bench run,
and the top as a whole draws 151.8 mW at TT (estimate, because of the
SRAMs).

Measured static drop, ``make signoff`` of 55f8512, at TT and 0.70 V in mode
``func``, with the activity of the top's workload run and of the tile's own
run:

========= ======== ================== ==================
Level     Budget   VDD                VSS
========= ======== ================== ==================
top       2%       1.17% (8.21 mV)    1.12% (7.83 mV)
tile      1%       0.62% (4.31 mV)    0.61% (4.28 mV)
sum       3%       1.79%              1.73%
========= ======== ================== ==================

The top's figures are estimates because they rest on the SRAM's power. The
sum adds the two levels' worst points, which do not lie at the same place,
so it is an upper bound.

Clocks
------

``clk`` (0.891 ns in mode ``func``) and ``pclk`` (10 ns) enter on M5 near
the centre of the south edge, at x = 300.012 and 297.276 um. The block
builds its own trees. From ``clk`` an H-tree runs to the eight tile clock
pins, and each tile's strip registers and SRAM hang on that tile's branch.
The chip delivers each clock to its port and needs no balancing inside the
block.

The top's Liberty views give the insertion delay of ``clk`` as its minimum
and maximum clock tree path, for a rising edge at the pin. The measured
figures come from the project's clock report (``scripts/clock_report.tcl``)
and sign-off of the 55f8512 run, over both levels' final netlists and
parasitics. They take each register's arrival midway between its early and
late arrival and include the ``BUFx2_ASAP7_75t_R`` driver that the block's
constraints put on the port, which the Liberty views leave out. The two
are taken on different terms, so they do not match exactly, and a measured
figure can lie above the Liberty maximum (the mean of ``pclk`` at SS, for
example).

==================================================== ================ ================
Figure (ps)                                          SS               FF
==================================================== ================ ================
``clk``, Liberty, minimum clock tree path            468.4            268.7
``clk``, Liberty, maximum clock tree path            570.6            191.0
``clk``, top's own sinks, measured                   483.0 to 572.1   275.4 to 344.2
``clk``, tile registers, measured                    513.8 to 577.8   312.8 to 358.4
``clk``, tile clock pins, measured                   305.4 to 315.0   188.5 to 195.4
``clk``, adjacent tile clock pins, largest spread    6.8              5.0
``clk``, mean over the top's registers (sign-off)    540.7            318.5
``clk``, skew over both levels, measured (estimate)  94.8             83.0
``pclk``, Liberty, minimum clock tree path           173.4            111.6
``pclk``, Liberty, maximum clock tree path           219.6            143.8
``pclk``, mean over its registers (sign-off)         271.3            147.9
==================================================== ================ ================

At FF and TT the maximum clock tree path of ``clk`` lies below the minimum
of the same view (191.0 against 268.7 ps at FF, 233.1 against 340.8 ps at
TT). ``write_timing_model`` of OpenSTA takes the maximum from the sink of
the largest latency, which is a tile clock pin whose latency includes the
tile's own tree from the tile's Liberty view, but it writes only the
arrival at that pin. The top's latest register clock is that figure plus
the tile's own maximum clock tree path (165.4 ps in the tile's fast view),
at FF 191.0 + 165.4 = 356.4 ps, against 358.4 ps measured. Chip timing should therefore take the ``clk``
insertion delay from the measured figures above. The views stage now writes
the clock tree arcs from the registers of both levels, which on this run's
layout gave 273.0 and 356.9 ps at FF and 478.3 and 572.9 ps at SS.


The clock report of this run passed at both corners. At SS the skew over
both levels was 94.8 ps against 100 ps, from the clock pin of weight SRAM 1
at 483.0 ps to a result stage register of tile 0 at 577.8 ps, and that
register's insertion delay is the largest, within the 595 ps limit. At FF
the skew was 83.0 ps and the largest insertion delay 358.4 ps, between the
same two pins. Adjacent tiles' clock pins differ by at most 6.8 ps at SS and
5.0 ps at FF (tiles 1 and 2), against the 20 ps aim of the specification.

The top's own sinks include the SRAM clock pins, which the tree aims to
place 45 ps ahead of the registers that drive them at SS, so that part of
the SRAM's 50 ps input hold is covered by the clock. The earliest sink at
both corners is the clock pin of weight SRAM 1, so the skew figures rest on
the SRAM's typical view.

The requirement allows 100 ps of skew over the registers of both levels,
counted from the ``clk`` port. In this run the block alone took 94.8 ps at
SS, which leaves 5.2 ps for the chip, and 83.0 ps at FF, which leaves
17.0 ps. The chip's own skew, between the ``clk`` ports of the four blocks
and between a port and the chip flops that talk to the block, has to come
out of the chip's side of the port budgets.

``pclk`` is asynchronous to ``clk`` and must run at 10 ns, in either mode.
Its phase to ``clk`` is free. Every path between the two clocks lies inside
the block, where register values cross by toggle handshakes and weight
accesses by a four-phase request and acknowledge, each through a two-flop
synchronizer. The block's constraints bound those paths to one ``clk``
period without a hold check, so the chip should treat ``clk`` and ``pclk``
as asynchronous clock groups.

Port budgets
------------

Every budget is an external delay counted from the mean clock arrival at the
block's registers, not from the clock port. The constraints reference a
register near that mean. In ``eid_top_func.sdc`` of the 55f8512 run this is
``g_weights[0].weight_server/g_output[0].tile_data[81]`` for ``clk`` and
``apb_regs/u_status_crossing/pclk_status[70]`` for ``pclk``.
``eid_top_shift.sdc`` names the same ``pclk`` register and a seed FIFO
register (``seed_fifo/store[276]``) for ``clk``. An input with a budget of
445 ps must therefore be at the pin at most 445 ps after the clock edge
reaches that mean, which at SS in the 55f8512 run is 540.7 + 445 = 985.7 ps
after the edge at the ``clk`` port. Its minimum delay of 0 means that it may
change only after that mean arrival, which at FF is 318.5 ps after the port
edge. An output budget of
355 ps is the time that the chip's path from the pin may take before the
next edge, again taken at the mean arrival, and the minimum of 0 is the
hold that the chip's capturing flop may need at that edge. The simplest way
to meet both sides is to clock the chip's interface flops at the block's
mean insertion delay.

Every input was timed with a ``BUFx2_ASAP7_75t_R`` driving it and every
output with a 4 fF load. The setup and hold arcs of the Liberty views are
scalar, taken with an ideal transition at the pin, so the chip's driver
should be at least as strong as that buffer, and a weaker one needs margin
of its own. Only the output arcs are tables over the load. For example,
``eid_top_slow.lib`` of the 55f8512 run gives a rising ``cs_data[0]`` a
setup of -350.0 ps and a hold of 382.5 ps against a rising edge at the
``clk`` pin, because the register that takes it sees the clock about half a
nanosecond later. The table gives the maximum delays of the hand-off SDC
files, which are those of the interface description, section Top ports.
One figure covers the inputs and the outputs of a group.

============ ================================ ====== ======== ========= =======
Group        Ports                            Clock  ``func`` ``shift`` Minimum
============ ================================ ====== ======== ========= =======
cell stream  ``cs_valid``, ``cs_sof``,        clk    445 ps   3,500 ps  0
             ``cs_event``, ``cs_data`` in,
             ``cs_ready`` out
seeds        ``seed_valid``, ``seed_data``    clk    320 ps   3,500 ps  0
             in, ``seed_ready`` out
results      ``res_valid``, ``res_data`` out  clk    355 ps   3,500 ps  0
bus input    ``bus_in_valid``,                clk    400 ps   3,500 ps  0
             ``bus_in_data`` in
bus output   ``bus_out_valid``,               clk    355 ps   3,500 ps  0
             ``bus_out_data`` out
APB          ``apb_psel``, ``apb_penable``,   pclk   4,000 ps 4,000 ps  0
             ``apb_pwrite``, ``apb_paddr``,
             ``apb_pwdata`` in,
             ``apb_prdata``, ``apb_pready``,
             ``apb_pslverr`` out
scan, clk    ``scan_in[7:0]`` in,             clk    312 ps   3,500 ps  0
             ``scan_out[7:0]`` out
scan, pclk   ``scan_in[8]`` in,               pclk   3,500 ps 3,500 ps  0
             ``scan_out[8]`` out
test         ``scan_en``, ``test_mode`` in           held 0   held 1
resets       ``rst_n``, ``presetn`` in        none   891 ps   891 ps    no hold
============ ================================ ====== ======== ========= =======

In mode ``shift`` every ``clk`` port gets 35% of the 10 ns period, and so
do the scan ports in mode ``func`` (35% of 0.891 ns), where they carry no
data because ``scan_en`` is held at 0. The reset pins are bounded to one
``clk`` period from the pin to every register, ignoring clock latency and
with no hold check, because their release passes a synchronizer.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
three-flop synchronizer in its own domain, so the chip may assert and
release them at any time. Every other flop has a synchronous reset, and the
compute reset reaches each tile through two more pipeline flops. The
minimum lengths and effects are those of the specification, section Resets.

=========== ============= ========================================================
Reset       Minimum       What it clears alone
=========== ============= ========================================================
``rst_n``   96 ``clk``    the whole ``clk`` domain: halves, FIFO, queues, tiles,
            cycles        counters and shadows. The link bus keeps running and the
                          APB registers keep their values.
``presetn`` 4 ``pclk``    the APB registers and the ``pclk`` side of each crossing.
            cycles        The compute domain keeps working.
=========== ============= ========================================================

The 96 cycles of ``rst_n`` cover 8 ``pclk`` periods, so that the APB side
sees every compute reset. After ``rst_n`` the block reloads its
configuration shadows, and ``cs_ready`` and ``seed_ready`` stay low until
the reload has landed. Software waits for ``STATUS.COMPUTE_RESET`` to read
0 before it writes ``WMEM_CMD``.

In the 55f8512 run the top's bench applied each reset alone, both
together, and a compute reset moved cycle by cycle past the write that
enables the block, on the RTL and on the final netlist, and every run
passed. The four-state simulation of the RTL (``scripts/four_state.sh``)
reported no unknown sample after reset and passed 46 of 46 checks.

Test
----

Scan is full at both levels. The scan ports are ``scan_en``, ``test_mode``,
``scan_in[8:0]`` and ``scan_out[8:0]``, on M5 in the middle of the south
edge. In mode ``shift`` both ``scan_en`` and ``test_mode`` are held at 1 and
``clk`` and ``pclk`` both run at 10 ns. In mode ``func`` both test pins are
held at 0.

``test_mode`` does two things. It bypasses the two reset synchronizers, so
that ``rst_n`` and ``presetn`` reach the logic straight from the pins and
the tester controls reset. It also sets the test enable of every clock gate
(``scan_en | test_mode``), so every gated clock runs. In the tile it acts on
the clock gates only, because the tile has no reset synchronizer.

There are nine chains. Chain k (0 to 7) starts at ``scan_in[k]``, runs
through a segment of the top's own ``clk`` flops, then a lockup latch, then
tile k's four chains in turn, and ends at ``scan_out[k]``. Chain 8 holds the
``pclk`` flops and shifts on ``pclk``. The reset synchronizers are left out
of the chains. The scan input of every flop takes the previous flop's
inverted output, so the data inverts at every flop, and a chain of odd
length returns its input inverted.

The top's ``clk`` scan flops are sorted from west to east and cut into
eight stripes of equal count, and chain k takes stripe k, which lies under
tile k. A synchronizer's second stage goes to the stripe of its first stage,
so the stripes can differ by a few flops. The floorplan target check holds
chains 0 to 7 within 5% of the longest, and it passed in this run.

The lengths below are those of the scan shift simulation
(``scripts/scan_shift.sh``) of the 55f8512 run, which shifted through all
13 chains of tile and top and found 47,580 of 47,580 scan flops on them,
with all 32 tile chains joined. The lockup latch adds no shift cycle. A
tile's four chains hold 1,205, 1,205, 1,205 and 1,206 flops, 4,821 in all.

===== ================ ============ ================ ============ ========
Chain Clock            Top flops    Tile flops       Shift cycles Output
===== ================ ============ ================ ============ ========
0     ``clk``          1,042        4,821 (tile 0)   5,863        inverted
1     ``clk``          1,042        4,821 (tile 1)   5,863        inverted
2     ``clk``          1,043        4,821 (tile 2)   5,864        true
3     ``clk``          1,042        4,821 (tile 3)   5,863        inverted
4     ``clk``          1,042        4,821 (tile 4)   5,863        inverted
5     ``clk``          1,043        4,821 (tile 5)   5,864        true
6     ``clk``          1,042        4,821 (tile 6)   5,863        inverted
7     ``clk``          1,043        4,821 (tile 7)   5,864        true
8     ``pclk``         673                           673          inverted
===== ================ ============ ================ ============ ========

The last column says whether a chain returns its input inverted or true.
Chains 0 to 7 differ by one flop in this build, and the longest (5,864
cycles, 58.6 us at 10 ns) sets the shift time.

Each lockup latch (``scan_lockup_0`` to ``scan_lockup_7``, a
``DLLx1_ASAP7_75t_L``) sits just south of its tile's ``scan_in[0]`` pin,
between the last top flop of the chain and the tile. It is open while
``clk`` is low, so it holds the top flop's value through the high phase,
and the tile's later clock cannot take the new value early. Every latch
takes the ungated ``clk`` from a tap on the branch of the tile that it
feeds (``clock_tile0_tap_2`` for tile 0 in the netlist of this run).

The two modes hold ``scan_en`` and ``test_mode`` constant, so neither
hand-off SDC times the change of ``scan_en`` between shift and capture, and
neither covers the capture cycle itself, with ``test_mode`` at 1 and
``scan_en`` at 0. The block's flow times both pins with a 10 ns setup
budget, that is with ``clk`` at the shift period, and keeps their hold
checks.
