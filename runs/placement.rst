Placement of both levels
========================

Trial synthesis
---------------

The tile was synthesized at each lane count with the flow's settings (ORFS
synthesis, hierarchical, LVT with SLVT for repair only). The specification
estimates 27,000 cells per tile.

======= ================= ==================
LANES   Synthesized cells Synthesized area
======= ================= ==================
8       37,705            4,745 um2
16      41,394            5,205 um2
24      45,507            5,724 um2
======= ================= ==================

8 lanes comes nearest the estimate, and its latency is 46 cycles in the tile
testbench against the limit of 51, so ``LANES`` is 8. The tile is larger than
planned at every lane count. The back end alone is about 26,000 cells at 8
lanes, of which the four normalization multipliers are about 11,600 and the
MAC lanes most of the rest. The 16-lane MAC would save 10 cycles of latency
for about 3,700 cells.

Tile
----

The first placement, at 16 lanes with the first channel budgets (802 ps of
output delay on ``bus_out`` and ``res_out``), missed setup only at the channel
outputs::

    Setup WNS (SS)      -46.5 ps
    -46.5   1  bus_stage/out_valid$_DFF_P_ -> bus_out_valid
    -36.5   1  result_stage/res_out_data[30]$_DFF_P_ -> res_out_data[30]

The sending tile's 10% of the period was spent by the clock-to-output of the
scan flop and its output inverter once the 27 ps of uncertainty was taken off
it. The specification now takes the uncertainty off the cycle before sharing
it, which gives 775 ps of output delay. The edge flops were also placed at the
tile's edges before global placement, since they had landed mid-tile. The next
run missed by 4.7 ps on the same outputs, and the tile at 8 lanes met setup::

    Placed cells        37359
    Utilization         59.3% (cells, taps and macros over the core)
    Setup WNS (SS)      3.9 ps
    Hold WNS (FF)       -59.2 ps

The tightest internal paths are in the back end, about 18 logic levels at
+17.7 ps (``normalize/product`` to ``row_upper``). The hold misses are the
channel inputs against the 70 ps neighbour lead, which the tree stage repairs.

Keeping the tile 64 um wide for the 72 um pitch makes it 142.8 um tall at 58%
utilization, against 95 um planned for 27,000 cells. The die grows to 600 by
237 um.

Top
---

The top placed with positive setup slack::

    Placed cells        32272
    Setup WNS (SS)      16.0 ps
    16.0  19  seed_fifo/head_data[7]$_DFFE_PP_ -> seed_fifo/store[4][1]$_DFFE_PP_/D

Its hold misses are the ``bus_in`` input to the west bus stage, the SRAM
address and paths inside the APB file.

A gate after global placement found 3,262 supply pins of buffers left open in
the tile (the placer's and the repair's buffers are added after the last
``global_connect``), and unconnected M1 rail pieces at the top's west core
edge (PSM-0038). The tile's stages now connect supplies after placement. The
top's rails are left to the next stage.

Figures are from the flow's reports at the commits given in the run table.
