Top ECO: routing without moving the clock
==========================================

The fourth build's ECO repaired every hold endpoint to +20 ps, then routed
every net again along its guides. That reroute moved the tree's arrivals by
up to 30 ps, and sign-off found hold at -9.1 ps at FF (runs/top_fourth.rst).
These runs looked for a way to route what the ECO changes without touching
the clock. All started from the fourth build's routed database
(``5_2_route``, scripts of commit bf819c8) on seven threads.

Extraction rewrites the wires
-----------------------------

The ECO extracted its parasitics in its own session. A first try kept every
unchanged net's wires and routed only the rewired ones, and the detailed
router found 747,353 violations at 40% of its first pass. The same routed
database read in a fresh session and routed again with nothing changed gave
158 violations after the first pass. The difference was the extraction. A
probe that counted each net's wire data before and after
``extract_parasitics`` found all 42,778 routed nets changed (``_000_``: 198
entries in 90 paths before, 84 in 17 after). The extractor re-encodes the
wires in memory without the router's patches and end extensions, which the
finish stage already works around by writing its database first.

Extraction now runs in a session of its own (``flow/extract.tcl``), which
writes ``objects/STAGE.spef`` and never writes the database. The ECO reads
that file.

Routing only the rewired nets
-----------------------------

With parasitics from that file, the ECO found 20 slews, 3 clock pins over
60 ps and 191 hold endpoints at 10 ps of margin, and changed 201 cells (2
clock drivers resized, 185 hold buffers, 12 buffers and 6 resized cells
for slew). 400 nets lost their wires, and the 42,575 others kept theirs
with their guides dropped, so that the router would leave them alone.

The router's passes went 1,391, 292 and then stopped::

    [ERROR DRT-1231] Pin g_weights\[1\].weight_server/g_output\[2\].tile_data\[22\]$_DFF_P_/SI does not have access point

Routing the signal nets on that cell and its neighbours again in the same
session ran 64 passes and stayed at 266 violations:

=============================== =====
Violation                       Count
=============================== =====
Metal spacing, clock net to     128
VDD or VSS beside a driver
Short between signal nets, or   42
a signal net and a new cell
Cut spacing                     41
Other spacing and end of line   55
=============================== =====

The clock markers come from the tree's non-default rule: read back, the
wires lack the tapering at the driver pins, and the double spacing breaks
there. The others lie where a new hold buffer met a kept wire that the
router would not rip up. The database that this session wrote held wires
on the 400 routed nets only: the other 42,575 had lost theirs, and the
extracted tree came out 150 ps early (tile clock pins at 167 to 187 ps
against 319 to 345 ps).

Keeping only the clock's wires
------------------------------

The ECO now keeps the wires of every clock net whose pins it did not
change, drops their guides and their non-default rule, and routes every
signal net again along its guides. The Makefile runs it twice
(``5_3_eco`` from ``5_2_route``, ``5_4_eco`` from ``5_3_eco``), each round
on parasitics extracted from the round before. A round whose start has no
miss at zero margin writes its database unchanged. The repairs keep the
settings' margins of 10 ps. The 20 ps of the fourth build had added 5,763
hold buffers, against 185 now.

Both rounds ran with the scripts of commit e7f8060 on the fourth build's
routed database (the first round with one extra ``write_db`` before routing,
kept for a restart). Figures from each round's start on the extracted wires
and from the final stage:

=============================== ============ ============ ============
Figure                          Round 1      Round 2      Final
=============================== ============ ============ ============
Setup WNS, SS                   +26.8 ps     +31.1 ps     +34.6 ps
Hold WNS, SS                    -19.2 ps     +0.7 ps      +9.2 ps
Hold WNS, FF                    -21.7 ps     -11.7 ps     +6.7 ps
Slew misses, SS                 20           0            0
Clock pins over 60 ps, SS       3            3
Cells changed                   201          41
Router violations by pass       13,619,      13,718,      0
                                1,001, 553,  1,105, 572,
                                14, 12, 12,  2, 0
                                0
Detailed routing                35 min       38 min
Tile clock pins, SS             319 to 345   316 to 341   316 to 340
=============================== ============ ============ ============

The first round resized two clock leaf drivers (BUFx12), mended 14 slews
with 8 buffers and 2 resized cells, added 185 hold buffers and mended 4
more slews on the placement estimate. Its routes left one hold miss at
-11.7 ps at FF, the same scan input that sign-off had failed in the fourth
build (``feeder/wr_data[93]`` into the SI pin of window reader 4's
``win_data[6]``), now through the hold buffer that the round had added
there. The repair saw that buffer's nets without extracted parasitics,
since they are made in the session, so its own figure for the fix was an
estimate. The second round added 28 hold buffers for 38 endpoints under
its margin, and the extracted result met hold at both corners. The tree's
arrivals stayed within 6 ps of the routed database's (latest register at
612.0 ps at SS before the ECO, 617.7 ps after), against up to 30 ps when
the clock was routed again.

Sign-off run
------------

``signoff run signoff/eid_top.toml --record`` ran in full on this build::

    SIGNOFF FAIL eid_top (not signed off): 23 passed; failed: slack, electrical;
      open: equiv, rtl, clocks, goals

``slack`` and ``electrical`` failed only because their pending rows had
nothing left to cover, and the rows were removed. The flat timing rows of
the project's own checks went the same way.

===================== ========================= ========================= ==========
Check                 Fourth run (bf819c8)      This run (e7f8060 ECO)    Limit
===================== ========================= ========================= ==========
setup, SS             +20.7 ps                  +34.1 ps                  0
hold, SS              +6.0 ps                   +9.2 ps                   0
hold, TT              -4.0 ps                   +10.2 ps                  0
hold, FF              -9.1 ps, 2 endpoints      +6.7 ps                   0
slew, SS              345 ps, 2 pins            301 ps                    320 ps
clock-pin slew, TT    62.5 ps, 2 pins           64.6 ps, 2 pins           60 ps
port skew, SS and FF   39.9 ps, 42.3 ps          40.7 ps, 43.0 ps          44.6 ps
static IR drop        1.12% VDD, 1.22% VSS      1.11% VDD, 1.18% VSS      2%
router violations     0                         0                         0
DRC, LVS              pass                      pass                      
cells, area           44,493, 6,380 um2         38,940, 5,814 um2         n/a
===================== ========================= ========================= ==========

The two clock pins are ``wmem_rdata[49]`` and ``wmem_rdata[76]`` of the
weight memory crossing, on the pclk tree. Their leaf buffer stands 26 um
away (at x = 175.7 um, the pins at 201.4 um), while the leaf buffer of the
neighbouring cluster stands 2 um from them. Upsizing their driver did not
help: 69.5 ps at SS with BUFx12 in both rounds' starts, and sign-off read
64.6 ps at TT with BUFx16f, against 62.5 ps in the fourth build. Moving
the two pins to the nearer leaf is the next step. It was not tried here.

The project's own checks on this build pass on targets, SLVT share (tile
1.25%, top 0.15%), flat timing across the hierarchy in both modes (setup
+14.9 ps at SS, hold +5.0 ps at FF, every tile-to-tile, edge-stage and
strip-to-tile group met) and scan shift (13 chains). The clock report
misses: skew 139.7 ps at SS (window SRAM 7's clock pin, which leads on
purpose, at 478.0 ps, against a lockup latch at 617.7 ps) and 105.0 ps at
FF, insertion 617.7 ps at SS, and tiles 3 and 4's clock pins 24.0 ps apart
at SS. The fourth build's rerouted tree had come out at 135.2 ps, 96.9 ps,
613.0 ps and 25.3 ps. This build keeps the tree as detailed routing first
left it.
