Clock trees of both levels, second pass
=======================================

The first full pass left the clock report over both levels at 138.7 ps of
skew at SS and 615.7 ps of insertion delay (runs/make_signoff.rst). The tile
registers alone spanned 515.4 to 586.1 ps at SS, 71 ps of the 100 ps, and
the top added SRAM clock pins 45 to 60 ps ahead, lockup latches on a gated
clock, and registers far from their branch. This record covers the trials
that decided the changes of commit 2ba9843 and the build that followed.

Tile tree
---------

The tile's tree builder leaves two kinds of group early: the registers behind
the 34 clock gates, whose subtrees it does not balance against the free
registers' tree, and the free registers on three-level paths of a tree whose
other paths have four. We read the tree of the signed-off tile with its SS
extraction::

    hist 250 g1 d7 317     (5 ps bins: gated, 7 cells from the port)
    hist 260 g1 d7 920
    hist 270 g1 d8 515
    hist 285 g0 d8 143     (free registers, 8 cells)
    hist 295 g0 d8 161
    hist 300 g0 d8 77

Each trial ran the tree step alone on the scan-stitched tile at two threads
and read the registers' arrival at SS on the placement estimate:

===== ============================================== ================ ======
Trial Change                                         Arrival (ps)      Spread
===== ============================================== ================ ======
A     the committed step                             274.9 to 334.9    60.0
B     ``-balance_levels``                            274.9 to 334.9    60.0
C     late leaves moved one level up                 268.7 to 385.7   117.0
D     ``-sink_clustering_size 20``                   274.9 to 335.4    60.5
E     ``-sink_clustering_max_diameter 30``           275.0 to 345.2    70.2
F     ``-sink_clustering_levels 2``                  274.9 to 334.9    60.0
G     delay buffers, target taken again each pass    361.1 to 408.5    47.4
I     delay buffers towards the 80th percentile      282.0 to 334.9    52.9
J     delay buffers towards the 86th percentile      282.0 to 334.9    52.9
K     90th percentile, 22 ps a buffer                294.6 to 343.4    48.8
===== ============================================== ================ ======

Moving late leaves up (C) made them later still, because a dozen leaves then
loaded each grandparent net. The builder's own options changed nothing or
made it worse. Delay buffers ahead of the early clock gates and then ahead
of the early leaves (J: 23 ahead of gates, 16 ahead of leaves) bring the
gated groups up to the free registers and keep the latest group where it
was, so the insertion delay does not grow. G and K overshoot, because a
buffer ahead of a clock gate adds more than a buffer ahead of a leaf. J is
committed. The earliest registers left are the link bus and result edge
stages, whose leaves hang one level up for their port budget.

Top tree
--------

Scratch builds ran the new top steps on the previous netlist and tile views
at three threads. At the tree step, on the placement estimate:

================================================ ================= =====
Top tree                                         Arrival at SS     Skew
================================================ ================= =====
committed step (seventh build)                   495.0 to 634.4    139.5
trial changes, strip bounds, split tree buffers  486.2 to 603.6    117.4
and wide branches cut into parts                 505.1 to 579.4     74.3
================================================ ================= =====

The branches of weight server 1 and of the shared logic spread over 130 to
220 um of the strip. Splitting the builder's spread buffers alone sent some
paths 170 um west and back east, so weight server 1's registers still
spanned 482.9 to 600.5 ps. Cutting each such branch by x into parts of equal
count, each with its own delay line and tree, brought every part within
about 30 ps.

Two other changes were tried and not kept. The placer's own regions for
the strips (``odb::dbRegion_create`` with each strip's cells as a group)
kept the shared logic out of the regions, and its placement did not
converge (overflow 0.85 after 2,700 iterations), so each strip's cells are
now moved into their tile's span after global placement. In the scratch
build that moved 833 of 5,304 strip cells, the farthest by 211.7 um, and
legalization then moved no cell more than 17.3 um. A BUFx24 trunk in place
of BUFx12 brought the tile clock pins 4 ps earlier at SS but 13 ps later at
FF, so the H-tree stays as it was.

The scan segments of chains 0 to 7 are now stripes of equal count from west
to east, 943 or 944 top flops each in the scratch build, where the nearest
tile had given 426 to 1,901.

H-tree on the routes
--------------------

The first top build of these changes (commits 2ba9843 to 13f2cb1, with the
new dispatcher) read the tile clock pins at 319 to 327 ps at the tree step.
Global routing then put them at 315 to 417 ps, and the stage evened them by
adding up to five lag buffers ahead of the early tiles, which would have
raised every register's clock by about 90 ps. We stopped that build in its
global route and routed the tree step's database again on its own, to read
each H-tree net's guides and wire delay at SS:

======================= =================== =================== ==============
Net                     Stock router        Resistance-aware    NDR, 2x width
======================= =================== =================== ==============
tiles 4 to 7, repeater  37.1 ps, M4 to M7   9.3 ps, M6          48.1 ps, M4/M5
tiles 4 to 7            44.2 ps, M4 to M6   11.1 ps, M6         44.2 ps, M4/M5
tiles 0 to 3            21.0 ps, M4 to M6   9.9 ps, M6          25.9 ps, M4
tile clock pins         315.5 to 416.8 ps   288.9 to 295.9 ps   328.3 to 429.6
======================= =================== =================== ==============

The strip gap under the tiles is crowded (a scratch build on the earlier
netlist had already read the pins 25 ps apart after global routing), and
the stock router took the horizontal H-tree segments of the east half down
to M4 and M5 with detours (114 um of M5, a vertical layer, on one horizontal
segment). A non-default rule of double width and spacing made no
difference. ``global_route -resistance_aware`` keeps every H-tree segment on
M6 and M7 and brings the tile clock pins within 7 ps of each other and 20
to 120 ps earlier, so the top's global route step now uses it.

Build of ab964b1
----------------

``make -j2 signoff`` then ran in the working tree at eight threads a stage,
from the rebuilt tile's views and the top's synthesis of the settled
dispatcher. The stages' own reports on the top's registers (the top's own
``clk`` registers, SRAM clock pins and latches, at SS unless marked):

================== ================ ====== ============================ ================
Stage              Arrival (ps)     Skew   Tile clock pins (ps)         Setup / hold
================== ================ ====== ============================ ================
tree step          520.3 to 589.6   69.3   319.0 to 324.5               +12.1 / +5.5 FF
global route       479.6 to 557.6   78.0   287.6 to 294.2               +10.2 / +10.0 FF
ECO 1, extracted   465.3 to 556.7   91.4   299.4 to 309.0               +13.4 / -9.8 FF
ECO 2, extracted   506.6 to 610.0   103.4  306.8 to 323.5               +19.6 / -11.0 FF
================== ================ ====== ============================ ================

The placement and tree step figures are on estimated wires, the ECO's on
the extracted routes. On the extracted wires the first ECO round found 15
branches 3 to 38 ps early against their tiles' registers, added one or two
buffers to each line, and left the tile clock pins without lag buffers.
Scan chains 0 to 7 took 1,042 or 1,043 of the top's flops each.

The second round read the routes that the first had left. Its branch moves
had edited delay lines that hang on the H-tree's node nets, and the ECO's
incremental router, which is not resistance-aware, routed those node nets
again: tiles 4 and 5 came 15 ps later than the others (323.5 against 306.8
ps), and weight server 1's first part, moved two buffers later, overshot to
575.4 ps on average against its 547.3 ps target. The second round takes one
buffer out of that line and adds one to the next part.

The clock report on the final routes
------------------------------------

The project's clock report ran on the top's sign-off netlist and
extraction of this build, with the rebuilt tile's, while the top's sign-off
run went on (``sta -no_init -no_splash -exit scripts/clock_report.tcl``)::

    top        slow    8360 registers, latency  499.0 to  590.0 ps
    g_tile[0]  slow    4821 registers, latency  515.2 to  568.7 ps
    g_tile[2]  slow    4821 registers, latency  522.9 to  576.4 ps
    PASS  skew/slow: 91.1 ps (limit 100.0), g_strip[6].window_sram/macro/clk at 499.0, g_weights[1].weight_server/g_output[3].tile_data[79]$_DFF_P_/CLK at 590.0
    PASS  insertion/slow: 590.0 ps (limit 595.0) at g_weights[1].weight_server/g_output[3].tile_data[79]$_DFF_P_/CLK
    PASS  skew/fast: 83.6 ps (limit 100.0), feeder/beat_data[20]$_DFFE_PN_/CLK at 285.2, g_weights[1].weight_server/cnt_wait[13]$_SDFF_PN0_/CLK at 368.8
    PASS  spread/slow: 9.0 ps between g_tile[1].tile_instance and g_tile[2].tile_instance (limit 20.0)
    clock report: PASS

===================================== ================== ================
Clock over both levels                Clean run b10428e  Build ab964b1
===================================== ================== ================
skew at SS                            138.7 ps           91.1 ps
skew at FF                            100.9 ps           83.6 ps
insertion delay at SS                 615.7 ps           590.0 ps
tile registers at SS                  515.4 to 586.1     513.6 to 576.4
tile clock pins at SS                 310.8 to 323.9     305.7 to 314.7
adjacent tile clock pins, SS          6.2 ps             9.0 ps
===================================== ================== ================

The check passes, but with less margin than we aimed for: skew stays above
90 ps and the latest register above 580 ps. Both ends are set by the top's
own sinks, an SRAM clock pin 45 ps ahead by design and weight server 1's
output registers, whose branch the ECO's incremental routing moved. The
tile's spread is 53.5 ps, of which its edge stages now take about 37 ps
ahead of the mean instead of the 20 ps their budget needs.

Sign-off of the build
---------------------

The tile's sign-off run of this build ends ``SIGNOFF PASS eid_tile: 27
passed``, with setup +25.2 ps at SS, hold +3.1 ps at FF, a port skew of
37.1 ps, clock-pin slew 28.4 ps, IR drop 0.62% and 28 of 30 mutants caught.

The top's final database reads setup +2.6 ps at SS and hold +3.6 ps at SS
and +2.6 ps at FF in its own report, and flat timing in mode ``func`` passes
(setup +2.6 ps at SS, hold +2.4 ps at SS and +1.6 ps at FF, every tile, edge
and strip group). The top's sign-off run passes slack, corners, LVS, DRC,
routing, IR drop, gatesim, equivalence with the synthesized netlist,
crossings and mutants, and fails three groups::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 36 pins over; worst place6278/A 0.5325 ns (at most 0.32), g_strip[6].window_reader/_660_/A1 0.4937 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 72.557 ps (at most 60), apb_regs/u_wmem_crossing/wmem_rdata[36]$_SDFFE_PN0P_/CLK; 1 of 9026 pins over
    FAIL  rtl          5 of 6 items passed
            fail registers: 7 of 8854 registers' next states differ from the RTL: dispatch.start_info[114], dispatch.start_info[138], ...
            note: 28 registers of the RTL have no partner: dispatch.g_queue[8].slot[93], dispatch.g_queue[8].slot[67], ...

The slew misses sit on nets of window readers 6 and 7 and of the
dispatcher, whose cells the strip bounds moved after global placement
(1,115 cells, up to 155 um), and which the two ECO rounds left 33 short at
the start of the second. One ``pclk`` register's clock pin reads 72.6 ps of
slew at TT. The ``rtl`` miss comes from the pair queues of the new
dispatcher: bit 3 of a shared seed's column is always 1 (columns 11 and
12), so synthesis keeps no register for it in the seven pair queues (28
registers), and the check, which starts the RTL's copy of that bit free,
finds seven ``start_info`` bits that could differ. The gate-level
simulation of the same netlist passes every bench run. These are the next
work, with the clean ``make signoff`` that the closure asks for.

The scan shift simulation of the same build passes through all nine chains
(``bash scripts/scan_shift.sh``)::

    PASS  eid_top chain 0: 5863 cycles, inverted, 6121 bits in order; netlist: 5863 scan flops and 1 lockup latch
    PASS  eid_top chain 7: 5864 cycles, true, 6120 bits in order; netlist: 5864 scan flops and 1 lockup latch
    PASS  eid_top coverage: 47580 of 47580 scan flops on the chains, 32 of 32 tile chains joined
    eid_top: 11984 shift cycles in 443 s

Chains 0 to 7 are 5,863 or 5,864 flops long, against 5,247 to 6,722 in the
clean run of b10428e, so a full shift takes 11,984 cycles instead of
13,700. The target check gives the same balance on the routed top
(``scan_balance: chains 0 to 7 hold 5866 to 5867 flops``, counting each
tile as its 4,821 flops plus the path through it, 0.0% apart).

The top's sign-off run ended::

    SIGNOFF FAIL eid_top (not signed off): 26 passed; failed: rtl, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

It read ``signoff/pending`` when it started, before the three misses were
listed there. Its figures: setup +2.6 ps at SS, hold +3.6 ps at SS and
+2.6 ps at FF, port skew 38.7 ps, IR drop 1.16%, power 151.8 mW, 43,070
placed cells, 57.0 seeds per event and a 10-cycle bus latency in its bench
and gate-level runs, and 26 of 30 and 18 of 20 mutants caught. ``make``
stopped at that verdict, so the hand-off and the own checks did not run
from it. The clock report, flat timing in mode ``func``, the target check
and the scan shift simulation above were run by hand on the same results.
Flat timing in mode ``shift`` passed too, by hand after the run (setup
+187.1 ps at SS, hold +2.4 ps at SS and +1.6 ps at FF, every group). The
model check was not run on this build. The four-state simulation, which reads the RTL, passed 46 of 46 on
the RTL of ab964b1 before the build started.

The three misses of the build, read at their causes
---------------------------------------------------

Slew. The sign-off run's slew report (``timing/func/SS/max_slew.rpt``) and
the final database were read net by net. The worst pins sit on a few nets
of window readers 6 and 7, weight server 1 and the dispatcher, and every
one of them read had a route far longer than its pins' spread:

- ``tile_seed_param[27]``, two loads 86 um apart, driven by an ``INVx2``,
  46.4 fF of wire, 532.5 ps at SS. Its route runs from the tile row's south
  edge down M3 to the die's south edge at y = 0.4 um, along M2 there, and
  back up, with a 35 um run of M1.
- ``net11779``, a scan enable net of six pins 130 um apart, driven by a
  ``BUFx8``, 44.5 fF of wire, 480.1 ps. Its global route guides already go
  down to y = 3 um and along M6 by the die's south edge, and back up to
  y = 90 um.

The global router takes these nets around the crowded band of strip cells
under the tiles. The ECO repaired slew on the extracted wires of the round
before it and then on placement estimates, and each round takes every
signal wire off and routes the signals again, so the nets that the new
routes sent round the band were never seen on a route. The first round
started with 183 pins over, the second with 33, and sign-off read 36.

The ECO (``flow/top/eco.tcl``, commit b523bc7) now routes every net
globally again after its rip-up, estimates the new routes and repairs slew
and load on them with a 20% margin, up to three passes, before detailed
routing. A first form that repaired on the incremental routes alone
stopped with ``RSZ-0074`` (a route to 1 of 7 pins), since the routes in
memory covered only the nets routed again.

It was judged as the second ECO round on the first round's database of
the ab964b1 build (scratch, four threads), extracted with
``flow/extract.tcl`` and timed with the ECO's own corners:

=============================== ============== ============== ==============
Second ECO round                Slew misses    Setup, SS      Hold, SS / FF
=============================== ============== ============== ==============
as in the ab964b1 build         36 (sign-off)  +2.6 ps        +3.6 / +2.6 ps
repair on fresh global routes   3              -3.9 ps        -9.3 / -7.7 ps
=============================== ============== ============== ==============

On the fresh global routes 154 pins were over the limit, and the repair put
in 267 buffers and resized 21 cells on 187 nets; one pin stayed over. The
worst pin left was ``place6711/A`` at 348.7 ps. The repair came after the
ECO's timing repair, and each of the two timing misses is one endpoint
(``g_weights[1]`` ``tile_data[51]`` for hold, window reader 6's
``win_valid`` for setup), with the next at +2.1 and +10.4 ps.

Two ways of repairing timing on the same routes were tried and stopped:

- Timing repair in the same passes, on the estimate. The clock nets keep
  their wires, which the global router leaves out (``EST-0350``, no route
  to their pins), so the estimate read hold at -79.2 ps and setup at
  -45.0 ps before any repair, and the repair changed 741 cells against
  that picture. Stopped in its second pass.
- The same, with the clock nets' parasitics read back from the extracted
  file after each estimate. Reading that file dropped the signal nets'
  estimates in the timer (0 slew misses, setup +121.7 ps, hold -82.8 ps),
  so it was stopped before its timing repair.

The clean run of b523bc7 (runs/make_signoff.rst) runs the committed form,
the repair on fresh global routes after the timing repair, in both ECO
rounds.

Clock-pin slew. The slow ``pclk`` pin's leaf went from ``BUFx8`` to
``BUFx12`` in the first ECO round and to ``BUFx16f`` in the second, and the
pin went only from 87.6 to 79.1 ps at SS. A leaf already at ``BUFx12`` or
stronger now gives its slow pins a buffer of their own at any distance,
not only beyond 60 um. In the same scratch round the pin went behind
``clock_far_buffer_1``.

``rtl``. Bit 3 of a pair entry's column is always 1, so synthesis keeps no
register for it, while the RTL kept one that the check starts free. The
dispatcher now sets that bit when the entry is read (``rtl/eid_dispatch.sv``),
so neither side has the register. The bench passes 13 of 13 on the
changed RTL, coverage 3 of 3, and the mutants give the same survivors
(26 of 30 and 18 of 20); the four-state simulation passes 46 of 46.

Taps and line edits, commits c243306 and 9fb4529
------------------------------------------------

The clock report of the b523bc7 clean run missed at SS with a skew of
115.1 ps and an insertion of 596.1 ps. We read every top clock pin of that
run's final layout at SS (SPEF of ``6_final``). The top's own 8,342 flops
spread over 495.8 to 596.1 ps, and the late end was one group: 384
registers behind three of weight server 1's clock gates (``tile_data`` of
outputs 1 to 3, 586.6, 594.2 and 594.0 ps on average). The SRAM clock pins
lay between 482.1 and 531.6 ps, where their aim is the branch's target
less the 45 ps lead, about 490 to 500 ps.

The cause is in the ECO's branch moves. A branch moves by buffers at the
start of its delay line, which carries every tap further down the line with
it, and nothing set the taps again. Weight server 1's registers read
505.8 ps against a target of 540.2 ps in the first ECO round, so its line
took two buffers. Its clock gates and its SRAM, already late, moved with it.
The ECO also turned an error into buffers at a fixed 19 ps, while the line
buffers measure 20.2 ps on the b523bc7 route (server 1 moved 54 ps for two).

Commit c243306 gives the ECO a tap step. After the branches are measured,
each clock gate tap aims its registers' mean at the branch's target, and
each SRAM tap aims at the target less the lead, with the branch's own move
counted in. A tap that misses by 0.7 of a step or more moves along its line,
or past the head on buffers of its own. The step for both is now the mean
buffer delay of the lines themselves. On the b523bc7 route
(``5_2_route``), the first ECO round asked for 12 branch moves and 10 tap
moves, among them::

    Tap clock_server1_tap_2  g_weights\[1\].weight_server/g_output\[2\].data_gate/icg at 564.1 ps, aim 540.2 ps, branch +2, -3 buffers
    Tap clock_server1_tap_5  g_weights\[1\].weight_sram/macro                   at 503.7 ps, aim 495.2 ps, branch +2, -2 buffers
    Tap clock_tile6_tap_1    g_strip\[6\].window_sram/macro                     at 492.3 ps, aim 490.0 ps, branch +1, -1 buffers

A scratch first ECO round of c243306 on that route (three threads) was
extracted and read in the same way:

================================ ====================== ===================
Top clock pins at SS             b523bc7, final         c243306, ECO round 1
================================ ====================== ===================
flops                            495.8 to 596.1 ps      497.8 to 565.3 ps
SRAMs                            482.1 to 531.6 ps      482.5 to 511.7 ps
weight server 1 gated groups     543.5 to 594.2 ps      518.2 to 562.6 ps
================================ ====================== ===================

The second ECO round, which measures again, was not run on the scratch
database.

The first clean build of c243306 showed a second fault, at global routing.
Its tile clock pins read 294.0 to 308.8 ps except tiles 4 and 5, at 352.1 and
351.6 ps (adjacent spread 51.5 ps, against 6.8 ps in the b523bc7 build).
The route guides of ``clock_tiles_4_7``, the H-tree net to tiles 4 to 7,
held 51.9 um on M2, 51.3 um on M3 and 34.8 um on M4, where the b523bc7
build had under 4 um on each. Server 1's delay line starts on that net.
Moving the branch put a shift buffer in place of the line's first buffer
on the net, so the net went to the incremental router, which is not
resistance-aware. Commit 9fb4529 adds and takes buffers only after a
line's first buffer, so no branch move edits an H-tree net. A line of a
single buffer (west, which starts on tile 0's leaf) gets a new root buffer
as its head's driver instead. On the b523bc7 route the same moves changed
the pins of no node net. That build was stopped after global routing, and
the clean run of 9fb4529 (runs/make_signoff.rst) replaced it.
