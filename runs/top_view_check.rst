Top timing views against the top's timing
=========================================

Chip integration times Cribyn-EID through the top's Liberty views
(``eid_top_slow.lib``, ``eid_top_fast.lib``, ``eid_top_typical.lib``), which
``make views-top`` writes with OpenSTA's ``write_timing_model`` on the routed
top, one corner per session, with the eight tiles as their own views. We
compared these views with the top's own timing of its port paths on the
clean build of 55f8512. The stock views were optimistic at the inputs by
up to 46 ps of setup and 36 ps of hold, on output hold by 13 to 34 ps and on
the test pins by up to 291 ps, and their ``clk`` maximum clock tree path lay
165 ps below the latest register at FF. With the corrected views stage
every ``clk`` group but the test pins agrees with flat timing to within
2.2 ps, and the clock tree arcs of ``clk`` to within 1.2 ps. What is left is
7 to 9 ps on the ``pclk`` side and the tile views' own error on the test
pins.

The check
---------

``scripts/top_view_check.tcl`` runs three OpenSTA sessions per mode
(``func`` and ``shift``):

- flat, through ``scripts/flat_design.tcl``, which links both netlists with
  each tile copy's SPEF. This is the reference, and what the chip will see.
- tile views, the top's netlist and SPEF with the tile's views, as the top's
  own flow times it.
- view, a one-cell wrapper (``eid_top_wrapper`` with the instance
  ``block``) around the ``eid_top`` view, without parasitics.

All three read the same cell Liberty and the top's SDC of the mode, with
propagated clocks and on-chip variation. For each port group, corner and
check, each session reports the worst slack of the paths from the group's
inputs and of the paths to its outputs. A line fails where the view's worst
slack is more than 5 ps above the flat one.

========== ====== ========================================================
Group      Clock  Ports
========== ====== ========================================================
stream     clk    ``cs_valid``, ``cs_sof``, ``cs_event``, ``cs_data``, ``cs_ready``
seeds      clk    ``seed_valid``, ``seed_data``, ``seed_ready``
results    clk    ``res_valid``, ``res_data``
bus_in     clk    ``bus_in_valid``, ``bus_in_data``
bus_out    clk    ``bus_out_valid``, ``bus_out_data``
apb        pclk   ``apb_*``
scan       clk    ``scan_in[7:0]``, ``scan_out[7:0]`` (mode ``shift``)
scan_pclk  pclk   ``scan_in[8]``, ``scan_out[8]`` (mode ``shift``)
test       clk    ``scan_en``, ``test_mode`` (mode ``shift``)
========== ====== ========================================================

The port budgets count from a register near the mean clock arrival, which
``at_mean_arrival`` picks in each session. In the flat session this is
``g_tile[5].tile_instance/backend/seed_sums[33]`` for ``clk`` (515.7 ps
early and 589.1 ps late at SS), in the tile view session a top register,
and in the view session the view's own clock pin (4.9 and 5.4 ps, the
SDC's port driver). OpenSTA takes the reference's late arrival for setup
and its early arrival for hold, at inputs and outputs alike, as the flat
path reports show::

      0.74  515.70 ^ g_tile[5].tile_instance/backend/seed_sums[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.00  515.70   output external delay

The check therefore moves each session's slack to the flat session's
reference arrival. After the move the tile view session agrees with flat
timing to within 1.2 ps on every group but the test pins.

``scan_en`` and ``test_mode`` are constants in both modes. In mode
``shift`` the check times them last, with their case analysis lifted and
``set_max_delay 10000`` from them, as the flow's own mode does. The
resets are not timed.

The clock tree arcs are checked against the registers of both levels. The
flat session takes every register clock pin (SRAMs and tile registers
included, clock gates left out) midway between its early and late arrival,
as the clock report does, and finds the earliest and latest for each
clock, corner and edge. The view session adds the view's minimum and
maximum clock tree path to the midway arrival at the view's clock pin. A
line fails where the minimum lies more than 5 ps after the earliest
register or the maximum more than 5 ps before the latest.

The inputs were the sign-off netlists and SS and FF SPEF of both levels
and the views under ``build/eid_top/views`` and ``build/eid_tile/views`` of
the clean build, given through the variables that the check reads
(``TOP_VIEW_SLOW``, ``TOP_VIEW_FAST``, ``TILE_VIEW_SLOW`` and so on). The
command was::

    TOP_VIEW_CHECK_DIR=build/top_view_check/stock taskset -c 12-13 \
        sta -no_init -no_splash -exit scripts/top_view_check.tcl

It took 14 min 43 s on two cores. Each flat session took 6 to 7 minutes,
the tile view session under a minute and the view session about
10 seconds.

Stock views
-----------

The check ended with ``top view check: FAIL (58)``. The table gives the
largest gain of the view over flat timing for each group, in ps, and in
parentheses the gain of the tile view session. The two modes gave the same
gains for the groups that both time.

========== ============== ============== ============== ==============
Group      Setup, SS      Hold, SS       Setup, FF      Hold, FF
========== ============== ============== ============== ==============
stream     38.6 (0.0)     28.3 (0.0)     21.9 (0.0)     14.5 (0.0)
seeds      46.1 (0.0)     33.5 (0.0)     23.1 (0.0)     19.4 (0.0)
results    2.3 (-0.8)     33.5 (1.2)     0.1 (-1.0)     17.6 (1.0)
bus_in     35.8 (1.2)     36.2 (-0.8)    21.3 (1.0)     20.8 (-0.9)
bus_out    -9.0 (-0.9)    24.1 (1.2)     -4.8 (-0.9)    12.6 (1.0)
apb        46.4 (0.0)     20.0 (0.0)     35.7 (0.0)     2.8 (0.0)
scan       40.8 (1.1)     32.9 (0.0)     14.3 (1.0)     21.5 (0.0)
scan_pclk  9.8 (0.0)      22.6 (0.0)     -4.8 (0.0)     3.8 (0.0)
test       291.3 (116.7)  35.5 (0.1)     175.7 (72.8)   20.1 (0.0)
========== ============== ============== ============== ==============

Some lines from the check::

    FAIL  seeds/slow/func/setup: view 207.2, flat 161.2, difference 46.0 (tile views 161.2)
    FAIL  bus_out/slow/func/hold: view 70.5, flat 46.5, difference 24.1 (tile views 47.7)
    FAIL  test/slow/shift/setup: view 1188.8, flat 897.5, difference 291.3 (tile views 1014.2)
    FAIL  insertion/clk/fast/func/rise/max: view 193.6, registers 358.4, gain 164.8

Every flat slack is positive, so the stock views hide no failing path in
this build, but they show the chip more margin than the block has.

Bad input
---------

We read the slow view as the fast one, in mode ``func`` only::

    TOP_VIEW_FAST=build/eid_top/views/eid_top_slow.lib MODES=func \
        TOP_VIEW_CHECK_DIR=build/top_view_check/bad taskset -c 12-13 \
        sta -no_init -no_splash -exit scripts/top_view_check.tcl

The check ended with
``top view check: FAIL (21)`` after 6 min 44 s. At FF the output hold lines
rose to 253.5 ps (``bus_out``) and 280.9 ps (``results``), ``bus_in`` setup
to 125.4 ps and the ``clk`` minimum clock tree path to 195.3 ps above the
earliest register::

    FAIL  results/fast/func/hold: view 317.1, flat 36.2, difference 280.9 (tile views 37.2)
    FAIL  insertion/clk/fast/func/rise/min: view 470.7, registers 275.4, gain 195.3

The SS lines were as in the stock run.

Causes
------

``write_timing_model`` picks the latest clock sink by its latency, in which
a tile clock pin counts with the tile's own tree from the tile's view, but
writes only the arrival at the pin it picked. At FF and for the falling
edge at SS a tile clock pin won, so the maximum clock tree path of ``clk``
was the arrival at that pin (191.0 ps at FF) without the tile's tree, below
the minimum. For the rising edge at SS a top register at 570.6 ps happened
to be later than any tile pin with its tree, which is why the SS maximum
looked right.

``write_timing_model`` also sets the SDC's derates aside while it measures.
The chip derates the view's launch arcs as cell delays but never a check
arc, so every setup and hold arc at an input lacks the 5% on both its data
path and the clock latency to the capturing register. For ``bus_in_data[7]``
at SS that is 5% of a 195 ps input path and a 505 ps clock, about 35 ps,
against the 35.8 ps that the check found. On the test pins it is 5% of the
5.5 ns ``scan_en`` distribution, of which the tile views already miss
116.7 ps through their own check arcs.

Each output has one launch arc, taken from the late arrival, which the chip
also uses for hold. For ``bus_out_data[243]`` at SS the late arc gives
620 ps at the SDC's 4 fF, while the earliest launch is 593 ps without
derates, and that spread is the 24.1 ps of hold.

Finally, the arcs were written with an ideal edge at every port. The SDC's
``BUFx2`` driver slows the first stage behind a pin, most behind the pins
with the largest load, ``seed_valid`` (10.3 fF) and ``pclk`` (20.8 fF).
The view hid this, up to 13.7 ps of setup on ``seed_valid`` once the
derates were in.

Corrections
-----------

``flow/top/views.tcl`` keeps ``write_timing_model`` for the arcs' form and
then measures and edits them in the same session, at its own corner:

- The SDC's port drivers go back on after the model is written. Each
  driver's own delay, which the chip adds itself, is taken off as the
  change in delay from the port to its first load.
- The clock tree arcs become the earliest and latest register of both
  levels, each midway between its early and late arrival, with the tile
  view's own minimum or maximum added at a tile clock pin.
- Every input's setup and hold arc becomes the worst margin measured with
  the derates, from an ideal virtual twin of the related clock, as
  ``write_timing_model`` takes it (data delay less clock latency plus the
  library check).
- Every launch arc is moved to the measured late launch at the SDC's load,
  and gains an early twin moved to the measured early launch, both without
  derates. The twin carries ``when`` on its clock pin, because the Liberty
  reader keeps only one of two otherwise equal arcs.

A corner now takes about 5 minutes instead of 1. The ``clk`` and ``pclk``
clock tree arcs, in ps, rising and falling edge:

============================ =============== =============== ===============
Arc                          Stock           Corrected       Registers
============================ =============== =============== ===============
``clk`` minimum, SS          468.4 / 502.0   478.3 / 511.0   483.0 / 515.1
``clk`` maximum, SS          570.6 / 329.7   572.9 / 625.0   577.8 / 629.3
``clk`` minimum, FF          268.7 / 278.8   273.0 / 283.4   275.4 / 285.7
``clk`` maximum, FF          191.0 / 201.5   356.9 / 374.9   358.4 / 376.4
``pclk`` minimum, SS         173.4 / 192.4   193.1 / 212.0   253.5 / 256.8
``pclk`` maximum, SS         219.6 / 237.2   234.0 / 251.7   294.5 / 296.6
``pclk`` minimum, FF         111.6 / 117.2   116.5 / 124.1   137.6 / 142.4
``pclk`` maximum, FF         143.8 / 151.7   145.6 / 155.1   166.7 / 173.4
============================ =============== =============== ===============

The register figures include the port driver (``clk`` 3.9 to 5.4 ps and
``pclk`` 57.0 to 63.9 ps at SS on the block's own port net), which the arcs
leave out.

Corrected views
---------------

We wrote the slow and fast views with the corrected stage on the same
database and ran the check on them::

    TOP_VIEW_SLOW=.../eid_top_slow.lib TOP_VIEW_FAST=.../eid_top_fast.lib \
        TOP_VIEW_CHECK_DIR=build/top_view_check/corrected taskset -c 12-13 \
        sta -no_init -no_splash -exit scripts/top_view_check.tcl

The check ended with ``top view check: FAIL (14)`` after 15 min 1 s.
Largest gain of the view over flat timing, in ps, with the tile view
session's gain in parentheses as before:

========== ============== ============== ============== ==============
Group      Setup, SS      Hold, SS       Setup, FF      Hold, FF
========== ============== ============== ============== ==============
stream     1.0 (0.0)      0.5 (0.0)      0.4 (0.0)      0.4 (0.0)
seeds      -0.6 (0.0)     0.9 (0.0)      -2.1 (0.0)     0.4 (0.0)
results    -0.9 (-0.8)    2.2 (1.2)      -1.0 (-1.0)    1.4 (1.0)
bus_in     2.2 (1.2)      0.1 (-0.8)     1.4 (1.0)      -0.5 (-0.9)
bus_out    -0.9 (-0.9)    2.2 (1.2)      -0.9 (-0.9)    1.4 (1.0)
apb        7.5 (0.0)      -6.5 (0.0)     7.3 (0.0)      -5.9 (0.0)
scan       2.2 (1.1)      0.9 (0.0)      1.5 (1.0)      0.4 (0.0)
scan_pclk  -8.4 (0.0)     -6.9 (0.0)     -8.9 (0.0)     -7.7 (0.0)
test       117.7 (116.7)  0.9 (0.1)      73.2 (72.8)    0.4 (0.0)
========== ============== ============== ============== ==============

Every ``clk`` group but the test pins now lies within 2.2 ps of flat
timing, and so do the ``clk`` clock tree arcs (from -1.2 to 0.5 ps). The
14 lines that still fail are of two kinds::

    FAIL  apb/slow/func/setup: view 5089.7, flat 5082.2, difference 7.5 (tile views 5082.2)
    FAIL  insertion/pclk/slow/func/rise/min: view 261.0, registers 253.5, gain 7.5
    FAIL  test/slow/shift/setup: view 1015.2, flat 897.5, difference 117.7 (tile views 1014.2)

The ``pclk`` lines come from the pin model. The chip sees the view's
``pclk`` pin as one lumped 20.8 fF load, and the SDC's driver reaches it
64.5 to 71.3 ps after the edge at SS. On the block's own resistive port
net the same driver takes 57.0 to 63.9 ps to the first tree buffer, so
every ``pclk`` register comes out 7 to 9 ps later through the view than
flat. That is the minimum's gain, the APB input setup gain, and the
pessimism of the ``pclk`` maximum, the APB hold and the ``scan_pclk``
lines. A Liberty pin can't carry the net's resistance. Both clock pins
drive a single ``BUFx12`` port buffer, but the ``pclk`` pin carries 20.8 fF
against 1.4 fF for ``clk``, so the ``pclk`` buffer probably sits far from
its pin. We did not look at its placement.

The test pins' setup gain is the tile views' own, 116.7 of the 117.7 ps at
SS and 72.8 of 73.2 ps at FF. It goes away with tile views whose check
arcs carry the derates, once the top's views are written again from them.

Not checked
-----------

- The typical view is not compared, because flat timing runs at SS and FF
  only. The corrected stage wrote it too, with the ``clk`` clock tree arcs
  at 347.1 ps (minimum) and 435.0 ps (maximum) for the rising edge, where
  the stock view had 340.8 and 233.1 ps.
- The resets (``rst_n``, ``presetn``) are not timed.
- The arcs are scalar and hold for the SDC's ``BUFx2`` drivers and 4 fF
  loads. A chip driver with another slew or load moves them, and tables
  over the input slew and load would be needed to follow it.
- The check's view session puts no parasitics on the chip side, so the
  chip's own wires are not in any figure.
- The corrected views were written only in this check's scratch area, from
  the clean build's database. No build has yet run the new views stage
  through ``make views-top``.

The pclk pin's load
-------------------

A query of the 55f8512 top's final database, made after the runs above,
places the ``clk`` port buffer (``clock_port_buffer``) 0.5 um across and
1.2 um up from its pin at x = 300.0 um, and the ``pclk`` port buffer
(``clock_apb_port_buffer``, BUFx12) at (228.7, 40.9) um, 68.6 um across and
40.9 um up from its pin at x = 297.3 um. That wire is the 20.8 fF that the
chip sees on the ``pclk`` pin against 1.4 fF on ``clk``, and the cause of
the 7 to 9 ps left on the ``pclk`` side. Placing that buffer beside its pin,
as the ``clk`` buffer is placed, is the remedy to try. It has not been made.
