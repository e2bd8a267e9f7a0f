Tile timing views against flat timing
=====================================

Chip integration times the top with the tile's Liberty views, one per
corner, which OpenSTA's ``write_timing_model`` writes from the extracted
tile without a port driver. We compared those views with flat timing of
both levels, at SS and FF in modes ``func`` and ``shift``, on the present
sign-off databases. The views are optimistic on every port group, by up to
78.4 ps of setup slack and 39.9 ps of hold slack, so the check fails.

The run
-------

``scripts/model_check.tcl`` (commit ca75e81) runs two OpenSTA sessions per
mode. The flat session sources ``scripts/flat_design.tcl``, which links both
netlists with each tile copy's SPEF. The view session links the top's
netlist with ``eid_tile_slow.lib`` and ``eid_tile_fast.lib`` and reads the
top's SPEF alone. Both read the same cell Liberty, the top's SDC and
propagated clocks. For each of the eight tiles, each port group and each
corner and check, each session reports the worst slack of the paths through
that group's tile pins. A line fails where the view's slack is more than
5 ps above the flat one. The groups are the link bus (``bus_*``), the result
chain (``res_*``), the south edge (every other pin but ``clk``) and, in mode
``shift``, scan (``scan_*`` and ``test_mode``).

The inputs were the netlists and SS and FF SPEF under ``build/signoff``
(``eid_tile`` and ``eid_top``) and the views in ``build/eid_tile/views``,
which have the same checksums as the views that the top's sign-off run
recorded. The command was::

    MODEL_CHECK_DIR=build/model_check/present taskset -c 11 \
        sta -no_init -no_splash -exit scripts/model_check.tcl

It took 20 min 50 s on one core shared with other work, at 7.5 GB peak
memory. A flat session takes about 6 min to load and 3 min for its 96 or
128 path searches, and a view session about 2 min. OpenROAD's own shell
can't run the check, because its ``link_design`` needs a technology LEF and
flattens the tile instances that the groups are taken from.

Results
-------

The check ended with ``model check: FAIL (28)``, every one of its 12 lines
in ``func`` and 16 in ``shift``. The table gives the largest gain of the
view over flat timing for each group, in ps. Modes ``func`` and ``shift``
gave the same figures for the bus, result and south groups, and the scan
group is timed in ``shift`` only.

========== ============ ============ ============ ============
Group      Setup, SS    Hold, SS     Setup, FF    Hold, FF
========== ============ ============ ============ ============
bus        24.7 (t0)    36.7 (t1)    13.8 (t5)    21.0 (t1)
result     22.8 (t1)    37.0 (t5)    11.9 (t1)    20.3 (t5)
south      78.4 (t0)    25.9 (t4)    44.8 (t7)    13.9 (t5)
scan       22.7 (t5)    39.9 (t2)    13.3 (t2)    23.2 (t1)
========== ============ ============ ============ ============

Of the 224 comparisons of single tiles, 218 show a gain above 5 ps. The
others are tile 6's south setup at SS (-15.4 ps), tile 1's south setup at FF
(-1.0 ps) and tile 7's south hold at FF (1.7 ps). Some lines from the
check::

    FAIL  bus/slow/func/hold: view 231.8, flat 195.1, difference 36.7 at g_tile[1].tile_instance
    FAIL  south/slow/func/setup: view 395.9, flat 317.5, difference 78.4 at g_tile[0].tile_instance
    FAIL  south/fast/func/hold: view 31.3, flat 17.4, difference 13.9 at g_tile[5].tile_instance
    FAIL  scan/slow/shift/hold: view 208.3, flat 168.4, difference 39.9 at g_tile[2].tile_instance

Every flat slack is positive, as in the flat timing check, so in this build
the views hide no failing path. They do tell the top's timing that it has
more margin than it has, and the tightest group at FF, tile 5's south hold,
reads 31.3 ps through the view against 17.4 ps flat.

Causes
------

We reported the link bus paths from tile 1 to tile 2 at SS in both
sessions. The late launch agrees to 0.2 ps (644.3 ps at tile 2's
``bus_in_data[183]`` through the view and 644.1 ps flat). The rest of the
difference comes from how the view holds the tile's own clock tree and
input paths:

============================================== ====== ====== ======
Bus, tile 1 to tile 2, SS (ps)                 View   Flat   Gain
============================================== ====== ====== ======
setup at ``bus_in_data[183]``                  133.6  157.9  24.3
early launch, ``clk`` to ``bus_out_data[43]``  285.0  271.3  13.7
hold at ``bus_in_data[43]``                    26.9   49.9   23.0
============================================== ====== ====== ======

The flat setup figure is the late input path in tile 2 (336.5 ps) less its
early clock path from the pin (214.2 ps) plus the library setup (35.6 ps).
The flat hold figure is the late clock path (245.6 ps) less the early input
path (173.1 ps) plus the library hold (-22.6 ps).

- ``write_timing_model`` sets the SDC's derates aside while it measures, so
  the setup and hold arcs at every tile input hold nominal delays of the
  tile's clock tree (196 to 264 ps at SS for a rising edge, by the view's
  own clock tree arcs) and of the input path. The top's 5% derates act on
  cell and net delays and never on a check arc, so these delays get no
  on-chip variation at the top. That is the 23 to 24 ps at SS above, and
  most of the 12 to 14 ps of setup at FF.
- Each clock-to-output arc is one table made from the late arrival, and
  the top also uses it for hold, with only the early derate of 0.95. The
  early launch is therefore late by the spread between the tile's late and
  early launch (13.7 ps above), which adds to hold at every receiver. It
  is the whole gain on paths from a tile output into a top register, such
  as tile 0's ``res_out_data[15]`` into the collector (11.3 ps at SS).
- The check arcs are scalar and were written with an ideal transition at
  the ports, so the transition that arrives at a tile input is not seen.
  ``wgt_valid`` of tile 0 is driven by an ``INVx2`` in weight server 0
  through 32.9 fF and reaches the pin with a 218 ps slew, after which the
  tile's first hold buffer (``hold4161``) takes 130.0 ps. The view's setup
  arc for a falling ``wgt_valid`` is 12.3 ps, against 90.2 ps flat. About
  27 ps of the 78.4 ps is the missing derate and the rest is the slew.

The clock reaches each tile pin with about 20 ps of slew at SS instead of
the ideal edge that the views were written with. We did not separate that
effect, which is small beside the three above. The views and the flow are
unchanged. Possible remedies are a margin on the tile's check and
clock-to-output arcs of about 5% of its clock insertion and port paths plus
the slew effect, or timing the top flat, as the flat timing check does.

Bad input
---------

We read the slow view as the fast one (``TILE_VIEW_FAST`` set to
``eid_tile_slow.lib``), in mode ``func`` only. The check failed with 9
lines. At FF the bus hold gain rose to 143.3 ps and the result chain's to
151.9 ps, while the FF setup lines passed with the view 106.6 to 200.7 ps
pessimistic. The SS lines were as above. That run took 9 min 46 s. A view
session run by itself with a view file name that does not exist stopped at
once with ``FAIL  input: TILE_VIEW_SLOW (build/eid_tile/views/eid_tile_ss.lib)
does not exist`` and exit status 1, which the check counts as a failed
session.

Not checked
-----------

- The typical view is not compared.
- The worst path of a group can differ between the two sessions. For
  tiles 3 and 5 the view's worst scan hold path ends at a top
  ``scan_out`` port, whose output delay counts from a mean clock arrival
  taken over different registers in each session (the view session counts
  each tile's clock pin as one register).
- The view session reads the mended SEQ Liberty copies that the flat
  session writes into ``build/own_checks/liberty``, so the flat session
  must run first, as it does in the check.

Trial: views with derated, slew-indexed arcs
--------------------------------------------

To find out how much of the optimism the view format can remove, we wrote
the tile's port arcs ourselves and put them into the views that
``write_timing_model`` gives. The scripts are kept in
``runs/model_check_trial``. They are not part of the flow, and no build has
used the views that they write.

``view_arcs.tcl`` runs in one OpenROAD session per corner on the tile's
final database and SPEF with the tile's SDC, as the views stage does. It
times every input alone from a virtual clock with the SDC's derates and
takes the setup and hold margin as ``write_timing_model`` takes it (data
delay less clock delay plus the library check). It does so at five input
transitions (1 to 300 ps) and three clock pin transitions (1, 20 and 40 ps).
For every output it then takes the late and the early launch from a tile
register, without derates, at eight loads (0.72 to 92.16 fF) and the same
three clock pin transitions. ``view_arcs.py`` writes these as two-way tables
into the view. The check arcs are indexed by the data and clock pin
transitions. Every output keeps the late launch arc and gains an early one,
which OpenSTA takes for hold. The early arc carries ``when : "clk"``,
because the Liberty reader keeps only one of two arcs that are otherwise
equal. A first form shifted the view's own launch table by the
early-to-late spread instead of measuring the early launch. That form
left the bus hold gain at 23.2 ps at SS, because the view's table rises
with load about 4.5 ps faster than flat timing shows at the small loads
of a channel.

We ran the check on the hold ECO stage's build of the 9fb4529 run (the
second clone of runs/make_signoff.rst, section The hold ECO stage), first
with its own views and then with the trial's views in their place
(``TILE_VIEW_SLOW`` and ``TILE_VIEW_FAST``). The flat sessions are the same
in both. Each pass took about 20 minutes on one core, and the arc sessions
about 33 minutes a corner. Largest gain of the view over flat timing, in
ps, the same in modes ``func`` and ``shift``:

========== ============== ============== ============== ==============
Group      Setup, SS      Hold, SS       Setup, FF      Hold, FF
========== ============== ============== ============== ==============
bus        21.3 / -4.6    39.4 / 5.9     12.0 / -2.4    22.6 / 2.8
result     18.5 / 0.8     34.5 / 7.5     11.3 / 1.1     19.8 / 3.6
south      112.0 / 1.4    26.2 / 12.6    79.2 / 0.2     11.9 / 1.7
scan       21.8 / 0.6     39.5 / 6.2     12.4 / -0.6    22.5 / 3.2
========== ============== ============== ============== ==============

The first figure is the stock view, which failed on 28 lines as in the
b523bc7 run. The second is the trial's, which failed on 7 lines, all of
them hold at SS. Every setup line and every FF line passes. The south setup
gain of 112.0 ps was the slow ``wgt_valid`` transition described above,
which the stock check arcs cannot see.

What is left is hold at SS on paths that a tile output launches. The worst
is tile 5's ``wgt_bin[3]`` into weight server 1's ``pending_bin``
(view 83.3 ps, flat 70.7 ps). We read this as the early launch arc
measured with a lumped load, while the top drives a long resistive net
from the tile to the strip. The receiving paths into tile inputs now agree
to within 4 ps at FF.

The views that the flow writes are unchanged, so the release keeps the
stock views and this check stays open in ``signoff/pending``. Taking the
trial into the views stage would change the top's inputs and needs a new
build of the top.
