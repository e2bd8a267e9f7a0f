Both levels from a clean clone
==============================

This run rebuilt both levels from a fresh clone of the repository with the
targets of ``make signoff``, at eight threads, to show that the committed
files alone give the routed databases and GDS. It started from commit
5e41efc. The tile and the top up to detailed routing were built from that
commit (``make gds-tile route-top``), the clone was then brought to commit
e7f8060, whose changes touch only the top's ECO and later stages, and the
rest followed in the order that ``make signoff`` gives: ``make
signoff-tile``, ``make gds-top``, ``make signoff-top``,
``scripts/own_checks.sh`` and ``scripts/four_state.sh``. ``build/`` started
empty. The lock comparison was not applicable, since the clone has no lock
beside it.

Tile
----

Synthesis to GDS took 80 minutes. The final DEF, the netlist, the LEF and
the Liberty views equal those of the signed-off tile build byte for byte.
The synthesized netlist differs only in the source paths in its
attributes, and the SPEF only in its date. ``make signoff-tile`` ended::

    SIGNOFF PASS eid_tile: 27 passed; not applicable: lock, frozen, macros,
      antenna, rebuilt, levels, faults

Top
---

The top's placement equals the fourth build's. The clock tree stage's last
legalization mirrored one cell more (15,463 against 15,462), so the two
builds part there, with figures within a few ps of each other. Detailed
routing ended at 0 violations. The two ECO rounds:

=============================== ============ ============
Figure                          Round 1      Round 2
=============================== ============ ============
Hold endpoints under 10 ps      190          45
Hold buffers added              186          9
Cells changed                   202          48
Router violations by pass       13,791,      13,966,
                                1,003, 519,  966, 532,
                                3, 0         2, 0
=============================== ============ ============

The final stage's report on the extracted wires::

    Cells               38948 (0.1% SLVT)
    Cell area           5814.6 um2
    Setup WNS (SS)      27.7 ps
    Hold WNS (SS)       11.2 ps
    Hold WNS (FF)       8.2 ps
    clk  arrival (SS)   498.2 to 617.4 ps, mean 538.9, skew 119.2 ps over 7559 registers

``make signoff-top`` ran the full sign-off on that build with the clone's
files of commit e7f8060::

    SIGNOFF FAIL eid_top (not signed off): 22 passed; failed: slack,
      electrical, record; open: equiv, rtl, clocks, goals

The three failures are the clone's own records, which predate the fifth
sign-off run. ``slack`` and ``electrical`` pass on every item and fail only
on the pending rows that commit 5b957e4 removed, and ``record`` compared the
cell area of 5,814.6 um2 with the 6,380.1 um2 that the fourth run had
recorded. The figures:

===================== ================ ==========
Check                 Clean build      Limit
===================== ================ ==========
setup, SS             +27.7 ps         0
hold, SS, TT, FF      +11.2, +14.4,    0
                      +8.2 ps
slew, SS              301 ps           320 ps
clock-pin slew, TT    63.4 ps, 2 pins  60 ps
port skew, SS and FF  40.6, 42.9 ps    44.6 ps
static IR drop        1.11% VDD,       2%
                      1.18% VSS
DRC, LVS, routing     pass
===================== ================ ==========

The same two pclk clock pins as in the fifth run miss at TT
(runs/top_eco_routing.rst).

``scripts/own_checks.sh`` and ``scripts/four_state.sh`` followed on the
clone's results:

- targets (placed tile, routed tile, routed top), SLVT share (tile 1.25%,
  top 0.15%), flat timing in both modes (setup +17.1 ps at SS, hold +5.1 ps
  at FF, every group met) and scan shift through all 13 chains: pass
- four-state reset simulation: 46 passed, 0 failed
- clock report: skew 139.6 ps at SS and 105.2 ps at FF, insertion
  617.4 ps at SS, tiles 3 and 4's clock pins 24.0 ps apart at SS, the
  misses that signoff/pending lists for the fifth run
