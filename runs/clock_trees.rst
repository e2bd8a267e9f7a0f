Clock trees, first pass
=======================

Both levels have a first clock tree. Neither is closed yet, and the figures
below are from the stages' own reports on the working databases, with
parasitics estimated from placement.

Tile
----

The tree was built after the chains were stitched by location (four chains of
about 1,205 flops), with LVT buffers and the clock wires estimated on M5::

    Cells               40777 (1.6% SLVT)
    Setup WNS (SS)      4.5 ps
    Hold WNS (SS)       28.6 ps
    Hold WNS (FF)       9.2 ps
    Clock arrival (SS)  265.2 to 326.7 ps, mean 305.4, spread 61.5 ps over 4821 registers

The tree and hold repair added about 3,400 cells. At global route the wire parasitics cost
setup about 90 ps::

    Setup WNS (SS)      -84.8 ps
    Setup TNS (SS)      -1366.5 ps

Detailed routing from that database converged in four iterations (990, 568,
4, then 0 violations), with no antenna violation. The final database, timed
by the stage's own report with parasitics extracted from the routing::

    Setup WNS (SS)      10.6 ps
    Hold WNS (SS)       29.2 ps
    Hold WNS (FF)       -0.1 ps
    Clock arrival (SS)  224.6 to 287.4 ps, mean 263.9, spread 62.9 ps over 4821 registers

One endpoint misses hold at FF by 0.1 ps. The sign-off command has not yet run
on this database, and the tile's views for the top are still those of the
placed tile.

Top
---

The H-tree from the ``clk`` pin reaches the eight tile clock pins within 1.7 ps
of each other (0.6 ps between neighbours) at SS::

    Tile clock pins (SS) 316.9 316.2 315.8 315.6 315.6 315.5 315.1 315.4 ps, spread 1.7, adjacent 0.6 ps
    clk  arrival (SS)   495.0 to 634.4 ps, mean 549.1, skew 139.5 ps over 7099 registers
    Setup WNS (SS)      20.4 ps
    Hold WNS (SS)       15.3 ps
    Hold WNS (FF)       12.5 ps

The strip registers hang on their tile's branch, delayed to the tile's own
insertion of about 305 ps, so they arrive near 620 ps. The top's other
registers arrive near 500 ps. That leaves 139.5 ps of skew over the top's
registers, against 100 ps, and an insertion delay of 634 ps, against 595 ps.
The cause is the depth of the tile's own tree added to the H-tree's 316 ps.
A shallower tile tree, or strip registers clocked earlier with the south-edge
budget taking the difference, are the two ways on.

Not run: detailed routing of the top, and the sign-off command on either
level.
