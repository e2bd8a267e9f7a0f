Runs
====

One row per run that decided something. Timing is at SS (setup) and SS and FF
(hold) with scan flops, clock gates, 5% OCV and the specification's
uncertainty, from the stage's own report. Placement runs have ideal clocks and
estimated wires, so their figures are estimates.

======= ========== ================= ======== ========== ============== ============ ===== ============ ================================
Level   Commit     Stage reached     WNS (ps) TNS (ps)   Hold WNS (ps)  Overflow     DRC   Area (um2)   Record
======= ========== ================= ======== ========== ============== ============ ===== ============ ================================
tile    d157da7    detailed place    -46.5    -8166      -40 SS, -60 FF 0            n/a   5,688 cells  placement.rst (16 lanes, first
                                                                                                        budgets)
tile    ccac96b    detailed place    -4.7     n/a        -28 SS, -51 FF 0            n/a   5,623 cells  placement.rst (16 lanes, 775 ps
                                                                                                        channel outputs)
tile    1278f85    detailed place    +3.9     0          -39 SS, -59 FF 0            n/a   5,165 cells  placement.rst (8 lanes)
top     1278f85    detailed place    +16.0    0          -10 SS, -11 FF 0            n/a   5,023 cells  placement.rst
======= ========== ================= ======== ========== ============== ============ ===== ============ ================================

Hold is not repaired before the clock tree, so the hold figures of placement
runs only show what the tree stage has to mend. DRC is counted after detailed
routing. The bench runs that decided the throughput work are in
throughput.rst.
