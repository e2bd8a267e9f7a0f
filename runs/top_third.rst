Top, third build: leaf clusters, the clock kept on its routes, ECO stage
========================================================================

This build took the top from synthesis to GDS with the scripts of commit
3379e43 and the tile views of the tile's ECO build (runs/tile_signoff.rst).
It answers four misses of the second sign-off run (runs/top_signoff.rst): the
``rtl`` check, the M6 spacing errors at the tile edges, the clock balance that
the global router undid, and the slews that only the extracted wires showed.
Figures are from the stages' own reports at SS with 5% OCV: placement
estimates up to the clock tree, global routes at global route, extracted
wires from detailed routing on.

RTL
---

``rtl`` had found 146 registers whose next states differed. The report's
points list showed two causes. Synthesis had renamed the unpacked arrays
``slot``, ``reader_load`` and ``store``, so the check paired the wrong
registers, and it had merged the eight equal copies of the strip's reset
pipeline, the ET bounds and the SRAM address bits into one set ("84
registers of the RTL have no partner: feeder.wr_addr[54] ..."), so the tile
and SRAM inputs that those copies drive no longer matched. The arrays are now
packed, and ``(* keep *)`` on their processes keeps one copy per tile, as the
floorplan intends (commit 665d30d). On the scan-swapped database of the new
netlist, ``signoff --only rtl,equiv`` passed 6 of 6 items each.

Power grid
----------

The three M6 spacing errors lay in the channels, between a link wire leaving
a tile pin one track above the tile's strap and the top's strap beside it,
which ran on through the channel. The top's M6 straps and their vias now
leave the tile row, apart from the vias onto the tiles' own straps (1,863
shapes), and ``check_power_grid`` still finds every shape of both nets
connected.

Clock tree
----------

The strip's branches were too small for the tree builder's own sink
clustering ("Leaf buffers 0", average sink wire 150 um), so leaf buffers
stood up to 60 um from their registers. After the tree, 72 clock pins were
over the 60 ps that sign-off allows at TT, the worst at 176 ps. Cutting long
clock wires with ``repair_clock_nets`` was tried on the previous placement
and dropped: it buffered the H-tree as well and moved the tile clock pins
83 ps apart, and with the H-tree set dont_touch it stops (RSZ-3006). The
stage now splits each branch's registers into groups of at most 16 within
24 um, puts a BUFx4 at each group's centre and lets the builder work on those
740 buffers. A tap pin more than 50 um from its delay line gets a second
buffer beside it, because a tap alone drove a weight server's clock gate
115 um away with 113 ps of slew at TT.

======================================== =================== ===================
After the clock tree (SS)                Without clusters    With clusters
======================================== =================== ===================
Clock pins over 60 ps at TT              72 (176.6 ps worst) 0 (29.3 ps worst)
Top registers                            510.3 to 641.5 ps   491.8 to 608.9 ps
Tile clock pins                          318.1 to 320.8 ps   318.3 to 320.8 ps
Hold WNS (FF)                            +8.7 ps             +7.1 ps
======================================== =================== ===================

Both columns are the clock stage on the same placed database. The run
without clusters went on to global routing and was stopped there: one leaf
buffer took 228 ps on the routed wires, the registers spread from 535 to
817 ps, and setup was -108 ps after repair.

Global route
------------

The clock-routing stage is folded into the global-route stage. The design is
routed once, the tile clock pins are evened by lag buffers and the branches
moved by their delay lines on that route, only the edited clock nets are
routed again, and the tree's cells are then held FIRM, so that the repairs in
incremental mode leave the tree's routes alone. The first attempt stopped in
``repair_design`` with EST-0104: the edits leave the supply nets' parasitics
marked stale, and only an estimate from placement clears them.

The first route put the tile clock pins at 319 to 342 ps. One lag buffer on
tiles 2 and 3 brought them to 334.6 to 345.3 ps (10.7 ps apart, 8.9 ps
between neighbours), and they stayed there through both repairs. The branch
means then lay within 10 ps of their targets except three whose delay lines
were already at their shortest: tile 7 (+50 ps), west (+40 ps) and tile 6
(+27 ps). A few registers far from their branch stay late: window reader 6's
``tile_ready`` register sits 160 um west of its strip, near the dispatcher
that reads it, and its leaf buffer took 249 ps on the routed wires, so the
registers spread from 522.7 to 826.2 ps.

Setup repair reached +10.6 ps, and the 747 hold buffers that followed left
setup at -40.7 ps (TNS -4.6 ns) with hold at +12.0 ps (SS) and +9.4 ps (FF).
The top's hold repair runs without a setup margin, unlike the tile's.

Detailed route
--------------

Detailed routing went from 12,993 violations after the first pass to 1,160,
566, 3 and 0 in 34 minutes at eight threads. No M6 spacing error is left.

ECO stage
---------

On the extracted wires of the routed top::

    Setup WNS (SS)      -29.3 ps
    Setup TNS (SS)      -45.6 ps
    Hold WNS (SS)       -3.5 ps
    Hold WNS (FF)       1.5 ps
    clk  arrival (SS)   455.3 to 696.1 ps, mean 527.7, skew 240.8 ps over 7559 registers
    Tile clock pins (SS) 318.5 318.2 328.4 323.1 317.6 317.3 320.7 318.6 ps, spread 11.1, adjacent 10.2 ps

``repair_design`` mended 15 slew violations with 9 buffers, setup repair
resized five cells and added one buffer (+0.2 ps on its estimate), and hold
repair added 3 buffers: 20 cells in all, so the stage routed the top again
along its guides.
The second route went from 12,997 violations after the first pass to 1,268,
670, 29, 11, 11 and 0 in 35 minutes at eight threads.

Final database
--------------

The final stage's own report on the extracted wires::

    Cells               38824 (0.1% SLVT)
    Cell area           5788.9 um2
    Setup WNS (SS)      -6.7 ps
    Setup TNS (SS)      -13.2 ps
    Hold WNS (SS)       5.3 ps
    Hold WNS (FF)       -8.9 ps
    clk  arrival (SS)   456.0 to 696.3 ps, mean 529.8, skew 240.3 ps over 7559 registers
    Tile clock pins (SS) 321.3 320.9 331.2 325.5 319.1 318.6 322.1 320.2 ps, spread 12.7, adjacent 10.4 ps

The ECO repaired to +0.2 ps of setup and +2.8 ps of hold on its own
estimate, and routing its 20 cells again along the guides took about 7 ps of
setup and 12 ps of hold back. On the extracted wires the tile clock pins
came out 11 to 27 ps earlier than on the global-route estimate, and their
spread grew only from 10.7 to 12.7 ps. In the previous build the H-tree's two
halves had come out 55 ps apart.

Sign-off run
------------

``signoff run signoff/eid_top.toml --record`` ran in full on this build::

    SIGNOFF FAIL eid_top (not signed off): 21 passed; failed: routing, ir, clocks;
      open: equiv, rtl, slack, electrical, goals

``routing`` and ``clocks`` failed only because their pending rows had nothing
left to cover, and the rows were removed. The M6 spacing errors are gone,
the port registers lie within 39.3 ps of their mean (44.6 ps allowed) and the
worst clock pin slews 32.7 ps at TT (60 ps allowed). ``levels`` passes now
that the tile is signed off.

===================== ========================= ========================= ==========
Check                 Second run (eccf24b)      This run (3379e43)        Limit
===================== ========================= ========================= ==========
setup, SS             +24.1 ps                  -6.7 ps, 5 endpoints      0
hold, FF              -13.0 ps, 7 endpoints     -8.9 ps, 1 endpoint       0
port skew, SS         51.0 ps                   39.3 ps                   44.6 ps
clock-pin slew, TT    117 ps, 138 pins          32.7 ps                   60 ps
slew, SS              424 ps, 78 pins           440 ps, 6 pins            320 ps
router violations     3                         0                         0
static IR drop        1.37%                     44.3%                     2%
rtl                   146 registers differ      2 undecided, 8 scan pins  n/a
power                 152.7 mW                  150.7 mW                  n/a
===================== ========================= ========================= ==========

What is left:

- ``ir``: 44.3% at the west bus stage. The power-grid stage took the top's M6
  straps out of the side margins as well as the channels, so the edge stages
  hung on M5 straps 140 um long. The grid script keeps the margins' straps
  since commit 801c91e; no build has gone through it yet.
- ``slack``: the five setup endpoints are the seed FIFO's head into the
  dispatcher's queues 6 and 7. The FIFO hangs on the shared1 branch and those
  queues on shared2, whose clock paths part at the H-tree's root, so 5%
  derates act on about 500 ps of unshared path. The hold endpoint is a scan
  input in the dispatcher.
- ``electrical``: the input of the leaf buffer ``clock_tile6_leaf_1`` slews
  440 ps at SS. Window reader 6's ``tile_ready`` register sits 160 um west of
  its strip, near the dispatcher that reads it, and the tree's wire to its
  leaf is that long. ``repair_design`` does not touch clock nets.
- ``rtl``: ``dispatch.half_in_use[1]`` and ``dispatch.idle`` are undecided,
  both with this build's own RTL (commit 3379e43, run from a worktree) and
  with the present one. The same check passed 6 of 6 items on the
  scan-swapped database of this netlist, and gate-level simulation passes
  18 of 18 runs on the final netlist. Its ``macros`` item and ``equiv`` both
  stop at the eight tile ``scan_in[0]`` pins that the lockup latches feed,
  which ``[[inserted]]`` cannot name; these stay as ``tool:`` rows, and the
  scan shift simulation stands in.
- ``goals``: 55.2 of 56 seeds per event (runs/throughput.rst).

Own checks
----------

``scripts/own_checks.sh`` on this build and the tile's ECO build:

=========================== ================================================ ========
Check                       Figure                                           Verdict
=========================== ================================================ ========
targets, placed tile        utilization 59.1%, pins, chains                  PASS
targets, routed tile        layers, pins, chains                             PASS
targets, routed top         9 chains, 942 ports on their sides, 8 um         PASS
                            channels, SRAMs upright and facing east
SLVT share                  tile 1.25%, top 0.13%                            PASS
flat timing, func           every tile-to-tile, edge-stage and               FAIL
                            strip-to-tile group passes; the top's own
                            setup -6.7 ps (SS) and hold -8.9 ps (FF)
flat timing, shift          hold -8.9 ps at FF, the same scan input          FAIL
clock report                skew 269.3 ps, insertion 695.2 ps at SS;         FAIL
                            adjacent tile clock pins 10.2 ps (SS), 4.7 ps
                            (FF), which passes
=========================== ================================================ ========

Skew and insertion are both set by one register, window reader 6's
``tile_ready`` at 695.2 ps, against weight SRAM 1's clock pin at 425.9 ps,
which leads its registers on purpose. Even without that register the
insertion target is out of reach of this tree: the tile clock pins sit at
318.6 to 331.2 ps, and the tile's final report puts its registers 243.6 to
302.0 ps behind its clock port, about 633 ps at the latest.

ECO margins, a trial
--------------------

The ECO stage of this build repaired with no setup margin and 2 ps of hold
margin. The same stage was run once more on this build's routed database in
a scratch folder, with 10 ps of setup margin and 12 ps of hold margin (5 ps
of setup kept during hold repair). It changed 467 cells (436 hold buffers),
routed clean in 44 minutes at six threads (12,870, 1,212, 549, 14, 2, 2 and
0 violations), and the final stage's report on its extracted wires gave::

    Cells               39257 (0.2% SLVT)
    Setup WNS (SS)      17.3 ps
    Setup TNS (SS)      0.0 ps
    Hold WNS (SS)       0.1 ps
    Hold WNS (FF)       -9.4 ps
    Hold TNS (FF)       -9.4 ps

Setup closes with these margins, and the top's ECO script now uses them. One hold endpoint at FF still misses by 9.4 ps after the
reroute, although the repair had left it 12 ps clear: routing every wire
again moves the clock's leaves too. That trial database was not signed off,
and the recorded build is the one above.
