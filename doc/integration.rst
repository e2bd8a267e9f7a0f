Cribyn-EID integration notes
============================

The chip places one Cribyn-EID block per calorimeter quadrant, four in all.
Each block is a hard macro, ``eid_top``, 600.064 by 237.6 um, with eight
copies of the tile ``eid_tile`` inside it. These notes say what the block
delivers to chip integration and what the chip must give it in return. Port
functions, registers and reset behaviour are in the interface description,
and the floorplan and clocking in the specification.

Hand-off views
--------------

``make handoff`` gathers each level's views in ``build/handoff/eid_top`` and
``build/handoff/eid_tile``, taken from the final layout of the last build.

======================== ======================================================
File                     Contents
======================== ======================================================
``LEVEL.gds``            layout, with the kit's cells as references; the top
                         holds the tile's own GDS and leaves the SRAMs as
                         empty cells
``LEVEL.lef``            abstract, every layer that the level uses blocked
                         over the whole outline except at its pins
``LEVEL_slow.lib``       timing model at SS, 0.63 V, 100 C
``LEVEL_fast.lib``       timing model at FF
``LEVEL_typical.lib``    timing model at TT
``LEVEL.v``              netlist, without tap and filler cells
``LEVEL.spef``           extracted parasitics of the level's own nets
``LEVEL_func.sdc``       constraints of mode ``func``, as sign-off reads them
``LEVEL_shift.sdc``      constraints of mode ``shift``
``LEVEL_pins.csv``       pin order, edge by edge
======================== ======================================================

Each timing model is written in a session of its own corner, from the
extracted layout with a propagated clock, so the clock's insertion delay is
inside every arc. The port drivers of the block's constraints are left out of
the models, and the chip's own drivers take their place. The SRAM has only a
typical view, so every SRAM arc in the models rests on it and is an estimate.

The pin order lists the west and east pins from south to north, and the
south pins from west to east. The north edge has no pins. On the top, the
west edge carries 317 pins on M4 and M6, the east edge 257 on M4 and M6, and
the south edge 368 on M5.

Placement and power
-------------------

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, and
its abstract blocks M1 to M9 over the whole outline. The supply pins are the
M9 straps of the mesh, and the chip's grid connects to them from above. The static drop budget is 3% per rail, of which the
block's grid takes 2% at the top and 1% inside each tile, counted from the
M9 pins. The drop across the chip's grid to those pins is not included.

Clocks
------

The ``clk`` and ``pclk`` ports are near the centre of the south edge
(x = 300.0 and 297.3 um). The block
balances its own tree. The chip delivers ``clk`` to the port and sees the
block's insertion delay in the timing models. In the build of the clean
``make signoff`` run of commit b10428e (runs/make_signoff.rst) the ``clk``
registers sit at a mean of 535 ps from the port at SS and 326 ps at FF, and
the ``pclk`` registers at 262 ps and 143 ps.

The port budgets of the interface description are counted from that mean
arrival, not from the port. A chip-level path to a block input therefore has
its budget plus the mean insertion delay before the block's register samples
it.

Test
----

In mode ``shift`` both ``scan_en`` and ``test_mode`` are held at 1 and ``clk``
runs at 10 ns. The nine chains run from ``scan_in`` to ``scan_out`` at the south
edge. Chain k (0 to 7) passes through tile k's four chains, and chain 8
holds the ``pclk`` registers. The chain lengths are in the README.

In mode ``func`` both test pins are held at 0. They are static in each mode
and have no timing of their own in mode ``func``.
