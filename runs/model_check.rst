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

The views stage with measured port arcs
---------------------------------------

The views stage now puts measured port arcs into every view. For each
corner, ``flow/tile/views.tcl`` writes the model of ``write_timing_model``
as ``eid_tile_<corner>_model.lib`` (and the abstract at SS), then
``flow/view_arcs.tcl`` measures the port arcs on the same database, SPEF and
SDC, and ``flow/view_arcs.py`` puts them into the model as
``eid_tile_<corner>.lib``. The two scripts are sessions of their own and hold
one corner each, and the three corners run side by side. The arc script
takes the level, its database and its SDC from the environment that the
Makefile's stage macro sets, so the top can use it as well.

============== ================================ ==============================
Arc            Index                            Delays
============== ================================ ==============================
setup, hold    data pin transition 1 to 300 ps, with the SDC's derates
               clock pin transition 1 to 40 ps
late launch    clock pin transition, load       nominal
early launch   clock pin transition, load       nominal, ``when : "clk"``
============== ================================ ==============================

The checks are measured as in the trial. Each launch table is indexed by the
load set at the port (0.72 to 92.16 fF) plus the capacitance of the tile's
own port net, which the view gives as the output pin's capacitance. The
top derates the launch arcs as cell arcs, and never derates a check arc.

We ran the stage on the tile of the 55f8512 clean build (its
``6_final.odb`` and ``6_final.spef``) into a scratch folder, with the stage
macro's command lines, one thread a session, on four cores shared with other
work. The models took 25 to 27 s a corner, the arcs 36 min 32 s (SS),
35 min 56 s (FF) and 36 min 15 s (TT), and the join about 1 s. The models
and the abstract are the same files as the clean build's stock views and
LEF.

Cause of the SS hold lines
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the trial's method on this build, the view sessions showed the
trial's SS hold misses again (table below), worst on the path from tile 5's ``wgt_bin[3]`` into weight
server 1's ``pending_bin[1][3]``. Flat timing shows the tile's inverter
``backend/_0676_`` (``INVx1``) driving the port net and the top's net
together, 6.09 fF::

    2    6.09   57.77   31.34  614.69 v g_tile[5].tile_instance/backend/_0676_/Y (INVx1_ASAP7_75t_L)
                58.22    2.75  617.44 v g_weights[1].weight_server/_2784_/A2 (AO21x1_ASAP7_75t_L)
                                78.46   slack (MET)

Through the trial's view the path has 91.03 ps. The top loads the tile
output with 6.29 fF, because it adds the view's pin capacitance (5.02 fF,
the port net) to its own net, and looks the early launch up there::

    1    6.29   54.65  340.73  630.36 v g_tile[5].tile_instance/wgt_bin[3] (eid_tile)
                54.65    0.16  630.52 v g_weights[1].weight_server/_2784_/A2 (AO21x1_ASAP7_75t_L)
                                91.03   slack (MET)
    Pi model C2=5.222 Rpi=0.122 C1=1.070, Ceff=6.290

That suits the model's own tables, which ``write_timing_model`` indexes by
the driver's whole load (the stock view reads 103.36 ps here, for the
causes given above). The trial's tables were indexed by the load set at the
port, outside the port net, so the top counted the port net twice.

The trial's launch tables had a second fault. They were measured by
changing ``set_load`` on the outputs after the SPEF had been read and
timed once. OpenROAD then keeps the port net's old reduction for loads up
to at least 5.76 fF, so the arrival stays at its value for the SDC's 4 fF,
and from 11.52 fF on it leaves the port net's wire out. Arrival at ``wgt_bin[3]`` (rising) in a
tile session at SS, nominal, with 20 ps at the clock pin, in ps:

=========== ====================== ===========================
Load (fF)   ``set_load`` only      ``set_load``, SPEF read again
=========== ====================== ===========================
0.72        368.69                 351.01
2.88        368.69                 362.69
4 (SDC)     368.69                 368.69
11.52       381.26 (no pi model)   408.79
46.08       556.24 (no pi model)   592.68
=========== ====================== ===========================

``flow/view_arcs.tcl`` therefore reads the SPEF again after each load, and
``flow/view_arcs.py`` adds the port net's capacitance to the table's load
index. Through the stage's view the same path reads::

    1    6.29   59.50  329.26  618.88 v g_tile[5].tile_instance/wgt_bin[3] (eid_tile)
                59.50    0.16  619.04 v g_weights[1].weight_server/_2784_/A2 (AO21x1_ASAP7_75t_L)
                                80.24   slack (MET)

The pin of the weight server is reached 1.6 ps after the flat 617.44 ps.

Results
~~~~~~~

We ran the check on the stage's SS and FF views with the netlists and SPEF
of the 55f8512 clean build (``TILE_VIEW_SLOW`` and ``TILE_VIEW_FAST`` set to
them). It took 14 min 43 s at 7.5 GB and ended with ``model check: FAIL (1)``.
Every line passes but one, scan hold at SS in tile 5::

    PASS  south/slow/func/hold: view 80.2, flat 78.5, difference 1.7 at g_tile[5].tile_instance
    PASS  bus/slow/shift/hold: view 206.5, flat 205.1, difference 1.4 at g_tile[1].tile_instance
    FAIL  scan/slow/shift/hold: view 188.1, flat 181.8, difference 6.3 at g_tile[5].tile_instance

The flat sessions gave the same slacks as in the clean build's own check.
The table gives the largest gain of the view over flat timing in each
group, in ps, for the stock views of the clean build's check, for the
trial's method and for the stage. The trial's method was run as view
sessions against the same flat results, with the stage's check tables and
the trial's launch tables (``set_load`` alone, indexed by the load at the
port). Modes ``func`` and ``shift`` gave the same figures.

========== ==================== ==================== ==================== ====================
Group      Setup, SS            Hold, SS             Setup, FF            Hold, FF
========== ==================== ==================== ==================== ====================
bus        23.0 / 0.3 / 0.3     39.3 / 5.9 / 1.4     12.0 / -2.4 / -0.1   22.4 / 2.8 / 0.8
result     18.4 / -5.0 / 0.2    34.5 / 7.4 / 1.1     11.3 / -3.2 / 0.4    19.7 / 3.6 / 0.5
south      139.2 / 1.6 / 1.6    26.3 / 12.5 / 1.7    99.1 / 0.1 / 0.1     13.9 / 6.7 / 1.8
scan       21.9 / 0.6 / 0.6     39.6 / 10.4 / 6.3    12.5 / -0.6 / -0.6   22.5 / 3.2 / 1.0
========== ==================== ==================== ==================== ====================

A view that is pessimistic costs the top margin, so the next table gives the
smallest gain over the eight tiles for the stage, where a negative figure is
pessimism. The views are pessimistic by at most 1.5 ps (south setup at SS,
tile 0) and elsewhere by 0.8 ps or less.

========== ============ ============ ============ ============
Group      Setup, SS    Hold, SS     Setup, FF    Hold, FF
========== ============ ============ ============ ============
bus        0.1          0.6          -0.1         0.0
result     0.1          0.6          0.3          -0.1
south      -1.5         0.4          -0.7         0.7
scan       0.4          1.5          -0.8         0.9
========== ============ ============ ============ ============

The failing scan line is not a view error. In flat timing, tile 5's worst
scan hold path ends at the top port ``scan_out[5]``, whose output delay the
top's SDC counts from the register nearest the mean clock arrival. The flat
session picks a tile register for it and the view session a top register,
11 ps earlier. The data reach the port within 2 ps in both sessions::

    flat:  705.45   data arrival time   (from g_tile[5].tile_instance/ring_accum/energy[11]$_DFF_P_)
           515.70 ^ g_tile[5].tile_instance/backend/seed_sums[33]$_DFF_P_/CLK
           181.75   slack (MET)
    view:  707.38   data arrival time   (from g_tile[5].tile_instance, clk to scan_out[3])
           504.94 ^ seed_fifo/store[281]$_DFFE_PP_/CLK
           194.45   slack (MET)

Through the view this path has 194.45 ps, so the view's worst path of the
group is the chain's loop out of ``scan_out[1]`` and back into
``scan_in[2]`` (188.1 ps), which reads 185.6 to 186.5 ps flat in the other
seven tiles. The check compares the two worst slacks and so counts the
reference's 10.8 ps, while the other seven tiles show 1.5 to 1.7 ps. The
stock check had noted the same reference for tiles 3 and 5.

Typical corner
~~~~~~~~~~~~~~

Sign-off extracts both levels once, and its ``TT.spef`` files are the same
files as ``SS.spef`` and ``FF.spef``, so a typical flat reference can be
timed. The check's flat session reads SS and FF only, so we ran the check
once on copies of ``scripts/model_check.tcl`` and ``scripts/flat_design.tcl``
whose corner lists read the TT cells, the TT SPEF and the stage's typical
view. It took 7 min 53 s and ended with ``model check: PASS``. Largest and
smallest gain of the view over flat timing at TT, in ps, the same in both
modes:

========== ============== ==============
Group      Setup, TT      Hold, TT
========== ============== ==============
bus        0.0 / -0.3     1.0 / 0.2
result     0.2 / 0.1      0.8 / 0.1
south      0.4 / -0.9     1.9 / 0.1
scan       -0.1 / -0.3    1.3 / 1.2
========== ============== ==============

At TT, tile 5's worst scan hold path is the chain's loop in both sessions,
so the top port's reference does not enter the comparison, and no line
comes near the 5 ps limit.

Reading the views
~~~~~~~~~~~~~~~~~

``sta`` reads each view without a warning and keeps every arc of the file:
623 setup, 623 hold and 600 clock-to-output arcs (the late and the early
one of each of 300 outputs). OpenROAD read the three views through the
top's ``flow/common.tcl`` (``LEVEL=eid_top``, all three corners) with the
top's final database, SPEF and SDC, with no warning about them.
``report_dcalc`` there shows the two-way check tables and takes the early
arc for hold::

    ------- constrained_pin_transition = 14.08
    |       related_pin_transition = 19.88
    Check = 21.48
    clk ^ -> wgt_bin[3] ^
    ------- input_net_transition = 19.97
    |       total_output_net_capacitance = 6.29
    Delay = 353.98

Timed the same way, with the SDC as the flow reads it (no ``MODE``), the
top's worst setup slack at SS is 8.07 ps with the stage's views and
12.96 ps with the stock ones. The worst hold slack is the same at SS
(7.29 ps) and FF (4.52 ps), and 6.50 ps against 7.32 ps at TT.

Not checked
~~~~~~~~~~~

- The top was not built again with the stage's views, and the release
  keeps the stock ones. The clock tree arcs that set the top's branch
  delays are the model's and did not change.
- The failing scan line above stays until the check compares top-port
  paths against one reference in both sessions.
- The typical comparison is not part of the check, whose flat script holds
  SS and FF only.
- The arc scripts take their clock as ``clk``. The top's views would also
  need arcs of ``pclk`` and the top's own way of leaving out the port
  drivers.
- The stage ran on the 55f8512 tile only. ``make views-tile`` itself was run
  with a stand-in for ``openroad`` that writes the stage's files, once
  through and once with one corner failing (the rule failed and removed the
  LEF). The sessions above were run by hand with the stage macro's command
  lines.
- The first arc sessions crashed OpenROAD in the first path search after
  the checks, because the script deleted its virtual clock there. Their
  check tables, completed by a shorter session, went into the views of the
  trial's method above, and agree with those of the final sessions to
  0.00003 ps.

Port references taken out
-------------------------

The port budgets of the top's SDC count from the register nearest the mean
clock arrival, and that register is not the same in the two sessions. The
flat session picks a tile register, and the view session a top register,
because the tile's registers are hidden in the view. The check now takes the
reference's own clock arrival out of the slack of every path that starts or
ends at a top port. Each session reads the register that ``at_mean_arrival``
chose for ``clk`` and ``pclk`` and its early and late arrival at each corner.
OpenSTA takes the late arrival for setup and the early one for hold, for
input and output delays alike (read from ``report_checks`` on
``seed_valid`` and ``scan_out[5]`` in the view session). The arrival is
therefore added at an input and subtracted at an output for setup, and the
other way round for hold. Paths between a tile and top registers are not
changed.

A group whose pins reach a top port is searched once for each kind of start
(register or port) and end, and the smallest corrected slack is compared.
The raw worst of those searches must equal the group's worst path, or the
session fails. A report line whose worst path was corrected ends in
``port path``, and its lines in the check's report give the correction.

================= ========================================== ============ ============
Reference         Register                                   SS (ps)      FF (ps)
================= ========================================== ============ ============
``clk``, flat     ``g_tile[5]`` ``backend/seed_sums[33]``    515.70       313.95
``clk``, view     ``seed_fifo/store[281]``                   504.94       299.76
``pclk``, both    ``apb_regs/u_status_crossing/pclk_status``  253.55       138.58
================= ========================================== ============ ============

The table gives the early arrivals. The late ones are 589.08 and 356.61 ps
(flat), 573.98 and 338.91 ps (view) and 288.82 and 157.30 ps (``pclk``).
Tile 5's hold path to ``scan_out[5]`` at SS now reads 697.45 ps flat
(181.75 + 515.70) and 699.39 ps through the view (194.45 + 504.94), which
is the 1.9 ps of the data arrival.

We ran the check as in the section above, with the stage's views and the
netlists and SPEF of the 55f8512 clean build. It took 15 min 32 s at 7.5 GB
and ended with ``model check: PASS``. No group's worst path in either
session is a port path after the correction, so no line is marked. The flat
and view results of mode ``func`` are the same as before, line for line.
Tile 5's scan hold at SS is now the chain's loop in both sessions::

    PASS  scan/slow/shift/hold: view 187.3, flat 185.6, difference 1.7 at g_tile[7].tile_instance
    model check: PASS

Largest and smallest gain of the view over flat timing, in ps, the same in
both modes:

========== ============== ============== ============== ==============
Group      Setup, SS      Hold, SS       Setup, FF      Hold, FF
========== ============== ============== ============== ==============
bus        0.3 / 0.1      1.4 / 0.6      -0.1 / -0.1    0.8 / 0.0
result     0.2 / 0.1      1.1 / 0.6      0.4 / 0.3      0.5 / -0.1
south      1.6 / -1.5     1.7 / 0.4      0.1 / -0.7     1.8 / 0.7
scan       0.6 / 0.4      1.7 / 1.5      -0.6 / -0.8    1.0 / 0.9
========== ============== ============== ============== ==============

Tile 5's scan hold gain at SS is 1.6 ps (view 188.1, flat 186.5).

With the slow view read as the fast one (``TILE_VIEW_FAST`` set to
``eid_tile_slow.lib``, mode ``func`` only) the check failed in 7 min 26 s::

    FAIL  bus/fast/func/hold: view 209.1, flat 101.9, difference 107.2 at g_tile[1].tile_instance
    FAIL  result/fast/func/hold: view 107.8, flat 8.6, difference 99.2 at g_tile[0].tile_instance
    model check: FAIL (2)

The corrected figures of the two sessions were compared on the output hold
kind above only. The other three kinds were checked against
``report_checks`` in the view session (``seed_valid`` and ``scan_out[5]``
at SS), and no flat path of those kinds was compared.

The views rule in the flow
--------------------------

``make THREADS=10 CPUS=0-13 build/eid_tile/views/eid_tile.lef`` then ran in
a clone of commit 674bccc, on the tile that the same clone had built from
commit 083b9c2 (runs/clean_rebuild.rst). It ended with exit status 0 after
21 minutes, the three corners side by side, and wrote the three views with
300 early launch arcs each. The logs of its six sessions hold no error and
one warning each, the usual ``ORD-2056`` on the Liberty cells without a LEF
master. These views were not put through the model check, because no top
was built on them.
