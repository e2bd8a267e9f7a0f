Top ECO: clock pins and tile clock lags on extracted wires
==========================================================

The fifth sign-off run of the top left two pclk clock pins at 64.6 ps
against 60 ps at TT, and tiles 3 and 4's clock pins 24.0 ps apart at SS
(runs/top_eco_routing.rst). These runs mend both in the ECO stage. Every
build here starts from the fourth build's routed database (``5_2_route``)
and runs both ECO rounds, the final stage and the GDS at eight threads.

Slow clock pins
---------------

The two pins (``wmem_rdata[49]`` and ``[76]`` of the weight memory
crossing) hung on ``clkbuf_leaf_21_clock_apb``, 27 um away, while its
sibling ``clkbuf_leaf_4_clock_apb`` under the same branch net stood 2 um
from them. The tree builder's two clusters overlap along the same row
(174 to 202 um and 175 to 204 um). The ECO now moves a clock pin that is
over 60 ps at SS to the nearest leaf buffer that shares its driver's input
net, when that one is less than half as far and at least 10 um nearer.
Only where no sibling qualifies does it upsize the driver or add a buffer,
as before. The first round printed::

    Clock slew 69.5 ps at apb_regs/u_wmem_crossing/wmem_rdata\[49\]$_SDFFE_PN0P_/CLK:
      moved from clkbuf_leaf_21_clock_apb (26.8 um) to clkbuf_leaf_4_clock_apb (2.3 um)
    Clock slew 69.4 ps at apb_regs/u_wmem_crossing/wmem_rdata\[76\]$_SDFFE_PN0P_/CLK:
      moved from clkbuf_leaf_21_clock_apb (27.2 um) to clkbuf_leaf_4_clock_apb (1.6 um)

and the second round found no clock pin over 60 ps. A build with only this
change (the sixth) was taken to GDS, and its sign-off run passed every
``clocks`` item before it was stopped to make way for the next build.

Tile clock lags
---------------

At global route the tree step evens the eight tile clock pins by lag
buffers (BUFx2) ahead of the early tiles' leaf buffers, judged on the
global-routing estimate. Tiles 0, 1, 4 and 5 got one each. Once extracted, those
four were the latest pins. Without their lags, tiles 0 and 1 were 19 to
21 ps earlier than the latest pin, less than the 26 ps that a lag measures
on the extracted wires, and tiles 4 and 5 were not early at all (first
round's start):

====== ========== ============== ==============
Tile   Lags       Pin, SS        Without lags
====== ========== ============== ==============
0      1          333.3 ps       307.4 ps
1      1          331.3 ps       305.4 ps
2      0          319.5 ps       319.5 ps
3      0          319.7 ps       319.7 ps
4      1          345.2 ps       319.0 ps
5      1          344.9 ps       318.6 ps
6      0          326.2 ps       326.2 ps
7      0          324.8 ps       324.8 ps
====== ========== ============== ==============

Each ECO round now measures every tile pin on the extracted wires, takes
off its lags' delay, and gives a pin only as many lags as keep it at or
below the latest bare pin. A first try rounded up, as the tree step does,
and gave tile 1 a lag again (305.4 ps plus 26 ps against 326.2 ps), which
would have left tiles 0 and 1 24 ps apart. It was stopped in its first
round. With the floor, the first round took all four lags out.

Both rounds
-----------

Figures from each round's start on the extracted wires and from the final
stage. The sixth build moves the clock pins only. It ran the ECO script of
commit d24c099 without the lag step, a form that was never committed on
its own. The seventh (commit d24c099) also sets the lags.

=============================== ============= ============= ============= =============
Figure                          Sixth,        Sixth,        Seventh,      Seventh,
                                round 2       final         round 2       final
=============================== ============= ============= ============= =============
Setup WNS, SS                   +34.8 ps      +29.5 ps      +35.4 ps      +37.3 ps
Hold WNS, SS                    +0.6 ps       +11.1 ps      +8.9 ps       +10.3 ps
Hold WNS, FF                    -11.7 ps      +8.1 ps       -11.0 ps      +8.4 ps
Clock pins over 60 ps, SS       0                           0
Cells changed                   36                          31
Tile clock pins, SS             317.0 to      316.3 to      310.5 to      309.6 to
                                340.6 ps      340.9 ps      324.1 ps      322.7 ps
Adjacent tiles, SS              23.6 ps       24.5 ps       8.1 ps        6.2 ps
Cells, area                                   38,937,                     38,916,
                                              5,813 um2                   5,811 um2
=============================== ============= ============= ============= =============

Both first rounds started from the same extracted route: setup +26.8 ps,
hold -19.2 ps at SS and -21.7 ps at FF, 20 slew misses. The seventh's first
round added 176 hold buffers for 181 endpoints (185 for 191 in the sixth),
and found no setup miss after the lags came out. Its detailed routing went
13,963, 1,051, 520, 2 and 0 violations in 36 minutes, and the second
round's 13,903, 1,025, 560, 3 and 0 in 32 minutes. The seventh build was
kept.

The sixth build ran through ``make gds-top``. The seventh ran beside it, in
a folder of its own, as a script with the Makefile's commands for the two
ECO rounds, the extraction between them and the final stage, at the same
eight threads. Once its script was committed, its outputs were copied into
``build/eid_top``, the source stamps were brought up to date, and ``make
gds-top`` then wrote only the GDS.

Logic comparison
----------------

The ``rtl`` and ``equiv`` checks had failed only on the eight tile
``scan_in[0]`` pins, which the chains reach through lockup latches where
the RTL wires the top's ``scan_in`` ports straight in. signoff 1.6d takes
instance pins in ``[[inserted]]`` ``hold``, and a tile reads ``scan_in``
only through its scan muxes, so the configuration now holds those pins at
0 for the functional comparison. Listing them under ``ports`` was refused::

    error run: [[inserted]] ports: g_tile*.tile_instance/scan_in[0] matches no port of the final netlist

With the hold, ``signoff run --only rtl,equiv`` on the fifth build passed
6 of 6 items in each, 8,049 and 8,227 registers proved. The two
dispatcher registers that had been undecided are proved too, so they had
come from the same pins.

Sign-off run
------------

``signoff run signoff/eid_top.toml --record`` ran in full on the seventh
build::

    SIGNOFF OPEN eid_top (not signed off): 28 passed; open: goals;
      not applicable: frozen, antenna, rebuilt, faults, record

The one open item is throughput (55.2 of 56 seeds per event), which stands
in ``signoff/pending``. A first full run on this build was stopped after
``clocks`` had failed only because its pending row had nothing left to
cover. The row was removed and the run started again.

===================== ========================= ========================= ==========
Check                 Fifth run (e7f8060 ECO)   This run (d24c099 ECO)    Limit
===================== ========================= ========================= ==========
setup, SS             +34.1 ps                  +36.2 ps                  0
hold, SS              +9.2 ps                   +10.3 ps                  0
hold, TT              +10.2 ps                  +12.1 ps                  0
hold, FF              +6.7 ps                   +8.4 ps                   0
slew, SS              301 ps                    301 ps                    320 ps
clock-pin slew, TT    64.6 ps, 2 pins           42.3 ps                   60 ps
port skew, SS and FF  40.7 ps, 43.0 ps          40.6 ps, 40.9 ps          44.6 ps
static IR drop        1.11% VDD, 1.18% VSS      1.11% VDD, 1.18% VSS      2%
rtl, equiv            tool: rows                6 of 6 each               
router violations     0                         0                         0
DRC, LVS              pass                      pass                      
power, TT             150.7 mW                  150.6 mW                  
cells, area           38,940, 5,814 um2         38,916, 5,811 um2         n/a
===================== ========================= ========================= ==========

Gate-level simulation passes 18 of 18 runs and the mutants 26 of 30.

Clock report
------------

The project's own checks ran on this build and pass on targets, SLVT share
(tile 1.25%, top 0.15%) and flat timing across the hierarchy in both modes
(setup +24.8 ps at SS, hold +9.1 ps at SS and +7.3 ps at FF, every
tile-to-tile, edge-stage and strip-to-tile group met). The clock report::

    FAIL  skew/slow: 138.7 ps (limit 100.0), g_strip[7].window_sram/macro/clk at 477.0, scan_lockup_4/CLK at 615.7
    FAIL  insertion/slow: 615.7 ps (limit 595.0) at scan_lockup_4/CLK
    FAIL  skew/fast: 100.9 ps (limit 100.0), g_weights[0].weight_sram/macro/clk at 283.5, g_strip[7].window_reader/tile_ready$_SDFF_PN0_/CLK at 384.3
    PASS  insertion/fast: 384.3 ps (limit 595.0) at g_strip[7].window_reader/tile_ready$_SDFF_PN0_/CLK
    PASS  spread/slow: 6.2 ps between g_tile[1].tile_instance and g_tile[2].tile_instance (limit 20.0)
    PASS  spread/fast: 4.8 ps between g_tile[3].tile_instance and g_tile[4].tile_instance (limit 20.0)

Every tile register now lies at 515.4 to 586.1 ps at SS (522.0 to 603.6 ps
in the fifth build). What is left comes from the top's own sinks:

- The SRAM clock pins lead by 60 ps, set in the tree step so that their
  inputs meet the SRAM's 50 ps hold without buffers. Window SRAM 7 at
  477.0 ps is 38 ps ahead of the earliest tile register.
- ``scan_lockup_4`` and ``scan_lockup_5`` (615.7 ps and 611.8 ps) take the
  clock of the last flop of their top segment, which is a weight server 1
  output register behind its clock gate and three levels of the gate's
  own tree. The other six lockup latches are at 540.6 to 591.6 ps. A
  latch is counted at its falling edge, which opens it, and at SS that
  edge reaches ``scan_lockup_3`` about 45 ps after the rising one.
- ``tile_ready`` of window reader 7 sits under tile 4, 235 um west of
  tile 7's clock pin, on a far tap of tile 7's branch (599.7 ps in the flow's
  extraction, 384.3 ps at FF). Eleven request registers of weight server 0
  follow at 595.3 to 596.0 ps.

Trial for the next build
------------------------

A scratch build from the scan-swapped database tried two changes, neither
committed: the stitching hung every lockup latch on ``clk`` itself, so
that the tree step put it on its tile's branch, and the tree step put a
strip register more than 100 um from its tile's clock pin on the nearest
shared branch. It ran through detailed routing (0 violations) and was
extracted, and the top's latencies were compared with the fourth build's
routed database, before either ECO:

====================================== ============= =============
Sink, SS                               Fourth build  Trial
====================================== ============= =============
``scan_lockup_4``                      612.0 ps      611.5 ps
``scan_lockup_5``                      608.9 ps      595.5 ps
window reader 7's ``tile_ready``       588.4 ps      below 576 ps
weight server 0's request registers    595.0 to      588.8 to
                                       595.7 ps      589.5 ps
====================================== ============= =============

``tile_ready`` left the late end, but the lockup latches stayed there. On
a tile's branch a latch's falling edge, which the latency counts, comes
about 45 ps after the rising edge that the branch is balanced for, so a
lockup latch needs a tap about 45 ps earlier than its branch's registers.
That is the next step for insertion delay. Skew at SS stays over 100 ps for
as long as the SRAMs lead by 60 ps. Without the lead, every SRAM input would
need hold buffers in the strip.

Tile ECO
--------

The tile's ECO script now releases resized cells to the legalizer, as the
top's does. Rerun on the signed-off tile's routed database at eight threads,
the stage wrote a database byte-identical to the signed-off one. It
resizes no cell on that tile, so the change had nothing to act on there.
