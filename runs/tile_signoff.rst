Tile sign-off run
=================

The tile was taken from detailed placement through its chains, clock tree,
routing and finishing, and ``signoff run signoff/eid_tile.toml`` ran in full
on the result. Its verdict is SIGNOFF FAIL on one check::

    FAIL  rtl          4 of 5 items passed, 386 s
            fail registers: 30 of 4878 registers' next states differ from the RTL: backend.hidden_mac.accumulator[1][0], ...
            note: 23 registers of the final netlist have no partner: backend.hidden_mac.accumulator[0][22], ...
    figures: ... cell_area_um2=5590.6 power_mw=7.4947 period_ns=0.891 setup_slack_ns=0.026101 hold_slack_ns=0.002287

The other 26 checks pass, among them slack (30 items, both modes at SS, TT and
FF), clocks, electrical, routing, DRC, LVS, IR drop (0.57%, limit 1%), power,
gatesim, equiv, crossings, coverage and mutants (28 of 30). The figures went to
runs/signoff.csv with ``--record``.

====================================== ================ ==========
Figure                                 Result           Limit
====================================== ================ ==========
Setup slack, SS / TT / FF              +26.1 / +47.6 /  0
                                       +54.7 ps
Hold slack, worst (FF, bus_out)        +2.3 ps          0
Port-register skew                     39.6 ps          44.6 ps
Clock-pin slew at TT                   29.4 ps          60 ps
Static IR drop                         0.57%            1%
Cells, cell area, utilization          40,747, 5,591    n/a
                                       um2, 64.1%
====================================== ================ ==========

The ``rtl`` miss is not diagnosed. The equivalence of the final netlist with
the synthesized one passes, and the bench passes on both netlists, so the
difference lies between the RTL and synthesis. The 23 unpartnered netlist
registers, named ``accumulator[0][22]`` and up, suggest that the flattened
accumulator array was named differently from the RTL's, which would make the
pairing wrong rather than the logic. The item stays in ``signoff/pending``.

The back end added 625 port buffers (the check wants a buffer at every port),
clocks the edge flops about 20 ps early so that the sending tile's 89 ps holds
the clock-to-output, and frees the HB delay cells for hold repair. The tile's
64 ps of register skew and 286 ps of worst insertion count against the budgets
of 100 ps and 595 ps that it shares with the top. The tile's views for the top
(LEF and Liberty at SS, TT and FF) were written from this database, one corner
per session.

Second full run
---------------

The packed accumulators and operand inputs (commit fb1553a) took the tile
through synthesis and the whole back end again with unchanged scripts, and
``signoff run signoff/eid_tile.toml`` ran in full on the result. ``rtl`` now
passes (7 of 7 items). The verdict is SIGNOFF OPEN: 27 checks pass and one
item of ``electrical`` is open in ``signoff/pending``::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 20 pins over; worst backend/hidden_mac/_14968_/A1 0.3262 ns (at most 0.32)
    SIGNOFF OPEN eid_tile (not signed off): 27 passed; open: electrical

====================================== ================ ================ ==========
Figure                                 First run        Second run       Limit
====================================== ================ ================ ==========
Setup slack, SS (port output)          +26.1 ps         +11.6 ps         0
Hold slack, worst (FF)                 +2.3 ps          +6.8 ps          0
Port-register skew (SS)                39.6 ps          33.3 ps          44.6 ps
Clock-pin slew at TT                   29.4 ps          27.4 ps          60 ps
Static IR drop (VDD)                   0.57%            0.62%            1%
Mutants caught                         28 of 30         28 of 30         85%
Cells, cell area                       40,747, 5,591    40,743, 5,590    n/a
                                       um2              um2
====================================== ================ ================ ==========

The open slew item is one net of the hidden layer: a BUFx10 drives about 90
inputs, and 20 of them see up to 326.2 ps at FF on the extracted wires, 6 ps
over the 320 ps limit. The stage reports, which time on the placement
estimate, did not show it. An ECO trial on the routed database found the same
two violations with ``repair_design`` and added two buffers, but the
incremental detailed route laid fresh routes over the old ones (433,000
violations at 30% of the first pass) and was stopped. The fix waits for an
ECO stage that routes the tile again in full, or a slew margin in the tile's
global-route repair.

The operand inputs then took a single index (commit 96e6838), because Icarus
rejected the three-dimensional packed array. The synthesized netlist differed
from the one before only in Yosys's source-line attributes, and the tile built
again from it gave the same DEF, netlist, LEF and Liberty views (the GDS
differs only in its time stamps). A full run on that build (the fourth) gave
the same verdict, SIGNOFF OPEN with 27 checks passing and the FF slew item
open.

ECO stage and the passing run
-----------------------------

The tile flow now ends its routing with an ECO stage (``flow/tile/eco.tcl``,
``5_3_eco``). It extracts the routed database, reads the parasitics for each
corner, locks the routed cells and runs ``repair_design`` with a 10% slew
margin, then timing repair only where timing fails. On the routed tile of
commit 96e6838 the repair found the two slew violations of the hidden-layer
net and added two buffers; setup and hold needed nothing::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    ECO: 2 cells added, moved or resized

The first trial routed only the changed nets and again stacked new routes
on the old ones (433,223 violations at 30% of the first pass). The stage
therefore takes every signal wire off once anything has changed and routes
the tile again along its guides. That run went from 9,093 violations after
the first pass to 0 after the seventh, in 27 min 55 s at six threads, with no
antenna violation. The final database, GDS and the three timing views were
written again from it, one corner per session.

``signoff run signoff/eid_tile.toml --record`` on that build first ended
SIGNOFF FAIL, only because the pending row of the slew item had nothing left
to cover ("nothing fails under the pending row eid_tile:electrical: remove
the row"). With the row removed, the same build gave::

    SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

====================================== ================ ================
Figure                                 Second run       ECO build
====================================== ================ ================
Setup slack, SS (port output)          +11.6 ps         +12.2 ps
Hold slack, worst (FF)                 +6.8 ps          +7.3 ps
Slew, worst (FF)                       326.2 ps         240.1 ps
Port-register skew (SS)                33.3 ps          32.3 ps
Clock-pin slew at TT                   27.4 ps          27.8 ps
Static IR drop (VDD)                   0.62%            0.61%
Mutants caught                         28 of 30         28 of 30
Cells, cell area                       40,743, 5,590    40,745, 5,590
                                       um2              um2
====================================== ================ ================

The limits are those of the first table. ``levels`` is not applicable at the
tile, which holds no hardened block; the top's run judges the hierarchy.
