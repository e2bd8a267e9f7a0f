Top, fourth build: side-margin straps, ECO margins and the ECO's own misses
===========================================================================

This build took the top from synthesis to GDS with the netlist of the
present RTL (freeze at commit 20ffe56) and the tile views of the tile's
signed-off build (runs/tile_signoff.rst). It answers the misses of the third
sign-off run (runs/top_third.rst). On the way, a build with the grid script of
commit 801c91e was routed and taken through the ECO stage, and the faults it
showed were mended before this build went on. Figures are from the stages'
own reports at SS with 5% OCV: global routes at global route, extracted wires
from detailed routing on.

A build with the grid of commit 801c91e
---------------------------------------

This build was routed with the scripts of commit 154a431, and its ECO and
final stages were run with those of commit a00dd36, by the same commands
that make uses.

Global routing gave setup -24.1 ps and hold -13.6 ps at FF after repair, and
detailed routing ended at two violations that 60 iterations did not clear::

    violation type: Short
        srcs: net:link_data\[2191\] inst:g_tile\[0\].tile_instance
        bbox = (16.0320, 179.5840) - (16.1070, 179.6160) on Layer M6
    violation type: Metal Spacing
        srcs: net:link_data\[143\] net:VDD
        bbox = (584.0320, 180.6030) - (584.1710, 180.6720) on Layer M6

Both lie where a link wire leaves the pin of tile 0 or tile 7 into the side
margin. The margins' M6 straps, which commit 801c91e kept for the edge bus
stages, ran right up to the tile's edge, one track from the pin. Inside the
tile its own straps stop 0.864 um short of the edge. The grid script now ends
the margins' straps that far short of the tile row as well, and this build
routed to 0 violations (12,637, 1,193, 576, 4, 1, 1, 0 in 37 minutes at eight
threads).

The ECO stage on that routed database showed three faults of its own:

- It stopped in ``check_placement`` (DPL-0033): a repair had resized an
  inverter beside a scan flop, and both were locked, so the legalizer could
  move neither. Cells whose master changed are now released before
  legalization. The tile's ECO script has the same gap. Its one run resized
  nothing that overlapped, so it is left as it stands and signed off.
- With 12 ps of hold margin, the ECO left every endpoint at +12 ps or more.
  After its full reroute, three data inputs of window SRAM 4 came back at
  -8.7 ps at FF. On the database before the ECO, the wire from
  ``feeder/_2295_`` to ``wd_in[5]`` carried 35.7 fF and 31.2 ps; rerouted, it
  carried 20.5 fF and 9.9 ps. No cell on the path had changed: the reroute
  took a detour out of the wire. The hold margin is now 20 ps.
- ``signoff --only ir,electrical,clocks,slack`` on that build found slews of
  up to 491 ps on the D pins of feeder address copies, driven by the new hold
  buffers, and one hold buffer at 23.19 fF against 23.04 fF. The nets that the
  repairs make have no extracted parasitics in the ECO session, so the
  repairs saw them without wires (EST-0027). ``repair_design`` now runs once
  more after hold repair, on the placement estimate of every net.

That run also showed that the side-margin straps mend the supply: static drop
1.13% on VDD and 1.23% on VSS against 2% (44.3% in the third build). Clock
pins passed at every corner, and the clock-net slew step that the ECO now
has found nothing to repair on the extracted wires.

The rtl check
-------------

``signoff --only rtl`` on the present netlist at three stages:

============================== =============================================
Database                       rtl
============================== =============================================
2_5_scan (scan flops swapped)  PASS, 6 of 6 items
3_1_global_place (stitched)    registers undecided (``dispatch.half_in_use[1]``,
                               ``dispatch.idle``), macros: 8 tile
                               ``scan_in[0]`` pins
5_1_grt                        the same as at 3_1_global_place
============================== =============================================

Global placement changes nothing in the logic apart from tie-cell copies and
the scan chains, whose lockup latches feed the eight tile ``scan_in[0]``
pins. ``[[inserted]]`` takes only top-level ports, so those pins can't be
listed, and the two undecided registers come with them. The row is a
``tool:`` row now, as ``macros`` and ``equiv`` were.

This build
----------

The build ran with the scripts of commit bf819c8: the grid that ends the
margins' straps short of the tile row, and the ECO stage with all three
mends. Global routing gave setup +10.7 ps, hold +4.1 ps at SS and -13.6 ps
at FF after repair, the tile clock pins within 12.1 ps, and detailed routing
reached 0 violations.

On the extracted wires of the routed top::

    Setup WNS (SS)      26.8 ps
    Hold WNS (SS)       -19.2 ps
    Hold WNS (FF)       -21.7 ps
    clk  arrival (SS)   498.7 to 612.0 ps, mean 539.9, skew 113.2 ps over 7559 registers
    Tile clock pins (SS) 333.3 331.3 319.5 319.7 345.2 344.9 326.2 324.8 ps, spread 25.8, adjacent 25.6 ps

The tile clock pins had moved from 12.1 ps apart at global route to 25.8 ps:
tiles 2 and 3 came out about 20 ps earlier on the extracted wires, tiles 0,
1, 6 and 7 8 to 12 ps earlier, and tiles 4 and 5 where they were. The ECO found no clock net to repair, mended 14
slews with 8 buffers and 2 resized cells, and added 5,763 hold buffers to
bring every endpoint to +20 ps (472 at 12 ps of margin in the earlier run).
The last ``repair_design`` then mended 18 more slews. Routing again along the
guides went from 12,739 violations after the first pass to 1,293, 619, 5, 2,
2 and 0 in 42 minutes at eight threads.

The final stage's own report on the extracted wires::

    Cells               44493 (0.1% SLVT)
    Cell area           6380.1 um2
    Setup WNS (SS)      20.7 ps
    Hold WNS (SS)       6.0 ps
    Hold WNS (FF)       -9.1 ps
    clk  arrival (SS)   498.4 to 613.0 ps, mean 538.5, skew 114.6 ps over 7559 registers
    Tile clock pins (SS) 333.6 331.6 317.1 317.4 342.8 341.9 325.4 324.2 ps, spread 25.7, adjacent 25.4 ps

The hold miss is a scan input: ``feeder/wr_data[93]`` on the shared2 branch
into the SI pin of window reader 4's ``win_data[6]``, through one hold
buffer. The capturing register hangs on tile 4's branch, behind the lag
buffer that evened tile 4's clock pin at global route and the branch's shift
buffers, and is clocked 63 ps after the launching one at FF. The ECO had left
this endpoint at +20 ps. Its full reroute also routes the clock nets again,
and the arrivals on both sides moved, which the margin did not cover.

An incremental reroute would keep the clock's wires. It was tried on this
database with the three hold buffers that a second round wanted (6 nets
unrouted, the rest kept): the detailed router routed every net again on top
of its existing wires, 617,409 violations at 30% of its first pass, and it
was stopped. So the ECO still routes everything again.

Sign-off run
------------

``signoff run signoff/eid_top.toml --record`` ran in full on this build::

    SIGNOFF FAIL eid_top (not signed off): 22 passed; failed: ir, clocks;
      open: equiv, rtl, slack, electrical, goals

``ir`` failed only because its pending row had nothing left to cover, and
the row was removed.

===================== ========================= ========================= ==========
Check                 Third run (3379e43)       This run                  Limit
===================== ========================= ========================= ==========
setup, SS             -6.7 ps, 5 endpoints      +20.7 ps                  0
hold, FF              -8.9 ps, 1 endpoint       -9.1 ps, 2 endpoints      0
hold, TT              met                       -4.0 ps, 1 endpoint       0
port skew, SS         39.3 ps                   39.9 ps (42.3 ps at FF)   44.6 ps
clock-pin slew, TT    32.7 ps                   62.5 ps, 2 pins           60 ps
slew, SS              440 ps, 6 pins            345 ps, 2 pins            320 ps
static IR drop        44.3%                     1.22% (VSS), 1.12% (VDD)  2%
router violations     0                         0                         0
DRC, LVS              pass                      pass
power                 150.7 mW                  150.9 mW                  n/a
cells, area           38,824, 5,789 um2         44,493, 6,380 um2         n/a
===================== ========================= ========================= ==========

What is left:

- ``slack``: the scan input above, at FF and TT, and at FF a data input of
  window SRAM 4 by 1.5 ps, from ``feeder/wr_data[34]``.
- ``electrical``: two of the ECO's hold buffers before window SRAM 4
  (``hold11186`` and ``hold11190``) slew 345 and 337 ps at SS. The ECO judged
  them on the placement estimate with a 10% margin.
- ``clocks``: two clock pins slew 62.5 ps at TT, the worst on the pclk tree
  at ``apb_regs/u_wmem_crossing/wmem_rdata[49]``. The ECO's clock-net step
  judges the 320 ps limit at SS, and the flow loads no TT corner, so it did
  not look at them.
- ``rtl`` and ``equiv``: ``tool:`` rows, as above.
- ``goals``: 55.2 of 56 seeds per event (runs/throughput.rst).

Own checks
----------

``scripts/own_checks.sh`` on this build and the tile's signed-off build:

=========================== ================================================ ========
Check                       Figure                                           Verdict
=========================== ================================================ ========
targets, placed tile        utilization 59.1%, pins, chains                  PASS
targets, routed tile        layers, pins, chains                             PASS
targets, routed top         channels 8 um, tile row, SRAMs, 9 chains         PASS
SLVT share                  tile 1.25%, top 0.13%                            PASS
flat timing, func           hold -8.1 ps at FF on the scan input above;      FAIL
                            every tile-to-tile, edge-stage and
                            strip-to-tile group passes at SS and FF
flat timing, shift          the same                                         FAIL
skew, SS                    135.2 ps (269.3 ps in the third build)           FAIL
insertion, SS               613.0 ps (695.2 ps)                              FAIL
skew and insertion, FF      96.9 ps, 379.5 ps                                PASS
adjacent tile clock pins    25.3 ps at SS between tiles 3 and 4, 15.6 at FF  FAIL at SS
scan shift                  13 chains, 46,789 of 46,789 scan flops           PASS
=========================== ================================================ ========

The skew runs from window SRAM 7's clock pin (477.8 ps), which leads its
branch on purpose for the SRAM's hold, to ``scan_lockup_4`` (613.0 ps). Tile
4's registers alone reach 606.0 ps: its clock pin at 342.8 ps plus the
tile's own tree. The 595 ps insertion target needs the tile clock pins at no
more than about 332 ps.

Not done
--------

- The tile's ECO script still locks resized cells; it was not changed,
  because the tile's signed-off build would have to be redone.
- Evening the tile clock pins on the extracted wires, a TT check in the
  ECO's clock-net step, and a way to route only the ECO's own nets are the
  next steps for the misses above.
