Both levels from a clean clone
==============================

One ``make signoff``, commit 55f8512
------------------------------------

A fresh clone of commit 55f8512 ran ``make -j2 THREADS=10 CPUS=0-11
signoff`` with ``build/`` empty, from 08:57. Against c0c2e12 it carries the
hold ECO stage's slew repair and driver sizing (be7b265, 05f6c12).

The tile's sign-off passed with the same figures as at c0c2e12 (setup
+25.0 ps, hold +3.9 ps at FF, die area 9,158.4 um2, latency 46 cycles,
interval 70)::

    SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's stages ended at 09:56 (clock tree), 10:17 (global route), 10:48
(detailed route), 11:27 and 12:06 (ECO rounds), 12:23 (hold ECO) and 12:25
(final). The hold stage read a worst slew slack of 11.8% of the limit on the
extracted wires, so neither the resizer's slew pass nor the driver sizing
had anything to do. It found no net without a route and one corner under
its 5 ps margin, added 2 hold buffers and routed 41 local nets again. The
top's sign-off passed::

    PASS  electrical   13 of 13 items passed, 427 s
    PASS  slack        42 of 42 items passed, 429 s
    SIGNOFF PASS eid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +13.0 ps at SS (a window reader's ``busy`` into the
dispatcher), hold +7.5 ps at SS and +5.1 ps at FF, worst slew 282.3 ps at SS
(``place7726/Y``, the ``test_mode`` buffer that failed at c0c2e12), port
skew 40.3 ps, IR drop 1.17%, 151.8 mW, 34,222 cells against the size check's
48,000 (buffers and ties aside), 57.0 seeds per event (49.1 at random phi)
and a bus latency of 10 cycles on RTL and the final netlist.

Own checks of the same ``make``, which ended at 13:40, with the four-state
simulation after them:

- Pass: targets (scan balance 0.0%, chains 0 to 7 at 5,866 to 5,867 flops),
  SLVT share (tile 0.94%, top 0.13%), flat timing in both modes (setup
  +7.2 ps at SS from a window reader's ``seed_param`` into tile 7, hold
  +7.2 ps at SS and +5.2 ps at FF), the clock report (skew 94.8 ps and
  insertion 577.8 ps at SS, skew 83.0 ps at FF, adjacent tile clock pins
  6.8 ps apart at SS and 5.0 ps at FF), the scan shift simulation through
  all 13 chains and the four-state simulation (46 passed, 0 failed).
- Miss: the model check, on all 28 lines. The views gain up to 139.2 ps of
  setup slack (south edge, SS) and 39.6 ps of hold slack (scan, SS) over
  flat timing, and up to 99.1 and 22.5 ps at FF. Every flat slack is
  positive. This stays the only row of ``signoff/pending``.

``make`` ends with an error because of that miss, as its target is meant to.

======================== =================== =================== ===================
Figure                   9fb4529             c0c2e12             55f8512
======================== =================== =================== ===================
tile verdict             PASS                PASS                PASS
top verdict              FAIL (open, hold)   FAIL (slew 329.7)   PASS
top setup, SS            +31.3 ps            +21.2 ps            +13.0 ps
top hold, FF             -3.8 ps             +2.9 ps             +5.1 ps
top worst slew, SS       below 320 ps        329.7 ps            282.3 ps
clock skew, SS           94.1 ps             91.5 ps             94.8 ps
insertion, SS            578.0 ps            571.5 ps            577.8 ps
clock skew, FF           86.6 ps             75.0 ps             83.0 ps
flat timing              miss (hold)         pass                pass
======================== =================== =================== ===================

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran at both levels in the same clone, on the files
of this run, each with its own ``--out``. A trial of the same command on
the c0c2e12 clone, before this run's top was built, showed what the release
adds (a wider mutant draw, which took 60 min of the top's 85 min on three
cores) and gave ``SIGNOFF PASS eid_tile: 28 passed`` and, for the old top,
``SIGNOFF FAIL eid_top: 29 passed; failed: electrical`` on the known pin.

At 55f8512::

    taskset -c 12-14 signoff run signoff/eid_tile.toml -j 3 --release --out build/signoff/eid_tile_release
    SIGNOFF PASS eid_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    taskset -c 0-13 signoff run signoff/eid_top.toml -j 14 --release --out build/signoff/eid_top_release
    PASS  mutants      2 of 2 items passed, 462 s
    PASS  drc          3 of 3 items passed, 1302 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eid_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run took 21 min 49 s. The tile's release draw left three
survivors (4 and 8 in the all draw, 90 in the control draw) and the top's
six (5, 19, 20 and 27 in the all draw, 105 and 106 in the control draw),
each read in runs/mutants.rst. Top 19, bit 13 of ``WAIT0``, is observable
and stays a listed miss there.

One ``make signoff``, commit c0c2e12
------------------------------------

A fresh clone of commit c0c2e12 ran ``make -j2 THREADS=10 CPUS=0-11
signoff`` with ``build/`` empty, from 02:00. Against 9fb4529 it carries the
hold ECO stage ``5_5_hold`` and the top netlist without tap and filler
instances (f9583e8).

The tile reached GDS at 02:49 and its sign-off ended at 02:54, with the
same figures as at 9fb4529 (setup +25.0 ps, hold +3.9 ps at FF, worst slew
243.4 ps, die area 9,158.4 um2)::

    SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's floorplan started at 02:50, and its stages ended at 02:59 (clock
tree), 03:19 (global route), 03:50 (detailed route), 04:27 and 05:07 (ECO
rounds), 05:24 (hold ECO) and 05:27 (GDS). The hold stage found no net
without a route and two corners under its 5 ps margin. It added 9 hold
buffers, routed 302 local nets near them again, and detailed routing ended
clean after six passes (596, 37, 12, 1, 1 and 0 violations) in 13 min 54 s.
The top's sign-off ended at 05:53::

    FAIL  electrical   11 of 13 items passed, 447 s
            fail slew/func/SS: 1 pins over; worst place7726/Y 0.3297 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place7726/Y 0.3297 ns (at most 0.32)
    SIGNOFF FAIL eid_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing, LVS and parasitics pass, so the hold stage closed the open clock
net of 9fb4529, and hold passes at every corner (+4.3 ps at SS, +2.9 ps at
FF). The one failure is the buffer ``place7726`` (``BUFx2``), which drives
``test_mode`` from the port's buffer to tiles 5, 6 and 7 through 46.9 fF.
It read 300.7 ps at 9fb4529. The top of this build differs from the
9fb4529 build by the end of its ECO rounds, although the scripts up to
the hold stage are the same. Here the two ``test_mode`` nets came out of
the ECO longer (37.0 and 46.9 fF, against 22.9 and 42.7 fF in the 9fb4529
build), and nothing after the ECO's own estimate looked at slew again. The hold stage is the last edit of the layout and reads the
extracted wires, so it now repairs slew within 5% of the limit there as
well (commit be7b265).

Every other check of the top passes: setup +21.2 ps at SS, port skew
35.1 ps, clock-pin slew 39.1 ps, IR drop 1.17%, 151.8 mW, 43,790 cells,
57.0 seeds per event (49.1 at random phi), bus latency 10 cycles on RTL and
the final netlist, DRC, and 26 of 30 mutants.

Own checks of the same ``make``, which ended at 06:38:

- Pass: targets (scan balance 0.0%), SLVT share (tile 0.94%, top 0.14%),
  flat timing in both modes (setup +4.2 ps at SS from a window reader's
  ``seed_param`` into tile 7, hold +3.1 ps at SS and +1.9 ps at FF), the
  clock report (skew 91.5 ps and insertion 571.5 ps at SS, skew 75.0 ps at
  FF, adjacent tile clock pins 8.5 ps apart at SS and 5.9 ps at FF), the
  scan shift simulation (47,580 of 47,580 scan flops on 13 chains) and the
  four-state simulation (46 of 46).
- Miss: the model check, on all 28 lines. The views gain up to 124.5 ps of
  setup slack (south edge, SS) and 39.6 ps of hold slack (scan, SS) over
  flat timing, where every flat slack is positive. The trial views of
  runs/model_check.rst were not part of this build.

======================== =================== =================== ===================
Figure                   b523bc7             9fb4529             c0c2e12
======================== =================== =================== ===================
tile verdict             FAIL (slew 325.3)   PASS                PASS
top verdict              FAIL (levels)       FAIL (open, hold)   FAIL (slew 329.7)
top setup, SS            +15.4 ps            +31.3 ps            +21.2 ps
top hold, FF             +0.5 ps             -3.8 ps             +2.9 ps
clock skew, SS           115.1 ps            94.1 ps             91.5 ps
insertion, SS            596.1 ps            578.0 ps            571.5 ps
clock skew, FF           71.9 ps             86.6 ps             75.0 ps
flat timing              pass                miss (hold)         pass
======================== =================== =================== ===================

Slew repair in the hold ECO stage, commit be7b265
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second clone of be7b265 took this run's ``build/`` and ran ``make
signoff-top`` at eight threads, which rebuilt from the hold stage on. The
stage read the same slew as sign-off on the extracted wires (``worst slew
slack -3.0% of its limit``) and ran ``repair_design`` with a 5% margin
before the hold repair::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 3 nets.

It then added the same 9 hold buffers, routed 396 local nets again, and
detailed routing ended clean after six passes (982, 59, 27, 1, 1 and 0
violations) in 17 min 12 s. The top's sign-off gave the same verdict on the
same pin::

    fail slew/func/SS: 1 pins over; worst place7726/Y 0.3297 ns (at most 0.32)
    SIGNOFF FAIL eid_top (not signed off): 28 passed; failed: electrical; ...

The repair did mend the two other nets within 5% of the limit (the worst
slew at TT and FF fell from 304.3 and 308.8 ps to 277.9 and 268.8 ps), but
not the ``test_mode`` buffer. The resizer sized its changes on wire load
models, not on the extracted wires, so the long route of that net did not
show, and every existing cell is locked in the stage, so the buffer could
not be resized either. Setup (+21.2 ps) and hold (+4.3 ps at SS, +2.9 ps
at FF) were unchanged.

Sizing the slow drivers directly, commit 05f6c12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the resizer's pass, the stage now reads the slew of every output pin
on the extracted wires and gives each driver within 5% of the limit the
next drive strength of its family and threshold voltage, freed to move in
placement and with its nets routed again. The same second clone pulled the
commit and ran ``make signoff-top`` again from the stage on::

    Hold ECO: worst slew slack -3.0% of its limit
    Hold ECO: place7726 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L
    Hold ECO: 11 cells added, 1 resized

Detailed routing ended clean after six passes (997, 60, 40, 5, 5 and 0
violations) in 17 min 21 s. The top's sign-off then failed only on the
pending row of the old miss::

    pass slew/func/SS 0 pins over; worst g_weights[1].weight_server/g_output[0].tile_data[3]$_DFF_P_/D 0.2965 ns (at most 0.32)
    fail pending/slew/*/SS nothing fails under the pending row eid_top:electrical:slew/*/SS: remove the row

The worst slew of the top is now 296.5 ps at SS, 278.6 ps at TT and
269.5 ps at FF. Setup is +21.4 ps at SS and hold +4.5 ps at SS and +3.0 ps
at FF. The row was removed, and ``signoff run --only electrical,levels`` with its
own ``--out`` on the same files passed both (``PASS  electrical   13 of 13
items passed``). With the other 28 checks of the full run passed, this top
meets every sign-off check. That is not a clean run, and the own checks
were not run on this top.

========================= ============== ============== ==============
Top, from the hold stage  c0c2e12        be7b265        05f6c12
========================= ============== ============== ==============
``place7726/Y`` at SS     329.7 ps       329.7 ps       BUFx3, below 296.5 ps
worst slew, TT and FF     304.3, 308.8   277.9, 268.8   278.6, 269.5
setup, SS                 +21.2 ps       +21.2 ps       +21.4 ps
hold, SS and FF           +4.3, +2.9     +4.3, +2.9     +4.5, +3.0
verdict                   FAIL           FAIL           electrical passes
========================= ============== ============== ==============

One ``make signoff``, commit 9fb4529
------------------------------------

A fresh clone of commit 9fb4529 ran ``make -j2 THREADS=10 CPUS=0-11
signoff`` with ``build/`` empty, from 19:48. Against b523bc7 it carries the
tile ECO's 20% slew margin and 5 ps hold margin (a4b6500) and the top ECO's
tap and line edits (c243306, 9fb4529, runs/clock_closure.rst). A first clean
build of c243306 was stopped after its global routing, for the H-tree fault
that 9fb4529 fixes.

The tile reached GDS at 20:37 and its sign-off ended at 20:42::

    SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's floorplan started at 20:38, and its stages ended at 20:48 (clock
tree), 21:06 (global route), 21:36 (detailed route), 22:12 and 22:52 (ECO
rounds) and 22:55 (GDS). Its sign-off ended at 23:22::

    SIGNOFF FAIL eid_top (not signed off): 25 passed; failed: routing, lvs, parasitics, slack;
      not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  parasitics   0 of 3 items passed
            fail SS: 1 of 47892 loaded nets have no or partial parasitics (unrouted or open?): clock_shared2_leaf_126_net
    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.00377 ns (at least 0), feeder/wr_data[7]$_DFF_P_/QN to g_strip[4].window_sram/macro/wd_in[7]; 3 of 24359 endpoints miss, by 0.007036 ns in all
    FAIL  lvs          6 of 7 items passed
            fail opens: 1 of 47897 nets open: clock_shared2_leaf_126_net (dispatch/g_queue[5].slot[0]$_DFFE_PP_/CLK on M1 at 355.752 66.740 um does not reach clock_shared2_leaf_126/Y)
    FAIL  routing      5 of 6 items passed
            fail opens: 1 of 47895 signal nets open: clock_shared2_leaf_126_net

Two faults cause all four. One clock net, ``clock_shared2_leaf_126_net``
(13 dispatcher flops), has no wire, no guides and no non-default rule in the
second ECO round's database, where the first round's database routes it.
A flop on it (``ready_seen[7]``) went from ``SDFHx1`` to ``SDFHx2`` in that
round. The ECO takes the wires off the clock nets of cells that its last
slew pass resizes, and the global router did not give this net guides
again, so detailed routing never saw it. Second, three SRAM inputs of
``g_strip[4]`` miss hold at FF by up to 3.8 ps. The ECO's hold repair had
ended at +10.0 ps on its own estimate, and the slew pass after it and the
routing of every signal again took the rest. The flow's extraction of the
second round gives the same -3.8 ps.

Every other check of the top passes: setup +31.3 ps at SS, hold +7.1 ps at
SS, port skew 34.6 ps, clock-pin slew 36.4 ps, IR drop 1.18%, 151.8 mW,
43,785 cells, 57.0 seeds per event, bus latency 10 cycles on RTL and the
final netlist, DRC, electrical and 26 of 30 mutants.

Own checks of the same ``make``:

- Pass: targets (scan balance 0.0%), SLVT share (tile 0.94%, top 0.15%)
  and the clock report. At SS the skew is 94.1 ps (``g_weights[0]``'s SRAM
  at 483.9 ps to a tile 4 register at 578.0 ps) and the insertion 578.0 ps.
  At FF the skew is 86.6 ps, and adjacent tile clock pins lie 14.0 ps apart
  at SS. The clock report read the 13 flops of the open net without wire
  delay, under an allowance of bare drivers in ``scripts/flat_design.tcl``
  that has since been removed (commit 8311fff); rerun with that change on
  this run's databases, the clock report fails on the open net.
- Miss: flat timing in both modes, hold -2.8 ps at FF on the same SRAM
  path. Every other group passes (setup +21.2 ps at SS).
- Miss: the model check. Its view sessions stopped on the open net's
  missing parasitics, so it compared nothing in this run.

======================== =================== ===================
Figure                   b523bc7             9fb4529
======================== =================== ===================
tile verdict             FAIL (slew 325.3)   PASS
top verdict              FAIL (levels)       FAIL (open, hold)
top setup, SS            +15.4 ps            +31.3 ps
top hold, FF             +0.5 ps             -3.8 ps
clock skew, SS           115.1 ps            94.1 ps
insertion, SS            596.1 ps            578.0 ps
clock skew, FF           71.9 ps             86.6 ps
======================== =================== ===================

The hold ECO stage
~~~~~~~~~~~~~~~~~~

A new stage, ``5_5_hold`` (``flow/top/eco_hold.tcl``, commits c423f8e to
ad1a6e0), reads the second ECO round's extracted database, mends hold on it
with a 5 ps margin, and routes only the new buffers' nets, any net left
without a route, and the local nets near the new cells, keeping every other
wire. It fails when a net stays unrouted or detailed routing leaves a
violation. It was run in a second clone that took this run's ``build/`` and
ran ``make signoff-top``, which rebuilt from the stage on. In its first form,
with every other wire kept, 15 hold buffers went in, and detailed routing
did not converge (7 violations at the 5th iteration, 239 at the 33rd, short
local nets over the new cells' pins), so it was stopped. In its second form
(ad1a6e0) the 571 local signal nets whose pins span at most 30 um and come
within 1 um of a new cell were routed again as well, and detailed routing
ended clean after 11 iterations (1,450, 66, 32, 3 and then 0 violations).
The stage then stopped on its own check, because the open clock net still
had no route. A test on the second round's database showed why: the
incremental global router gave that net no guides, even after one of its
pins was taken off and put back, while a full global route gives guides to
every net. The third form (3855214) routes every net globally again after
the edits, as the ECO does, and keeps the new guides only on the nets
without wires. Its detailed routing stalled at 3 violations (a kept net
over a hold buffer's pin on M1, where the second form had been lucky) and
then grew to 118, so it was stopped. The fourth form (f700434) lets the
kept signal nets keep their new guides, so that the router can move them,
and clears guides and rules only on the kept clock nets. It took 14 min 42 s
at twelve threads: 15 hold buffers, 571 local nets routed again, detailed
routing clean after four iterations (1,259, 85, 34, 0 violations), no net
without a route. ``make signoff-top`` then built the final stage and GDS
and ran the top's sign-off in that clone. The open net and the hold miss
are gone: setup +31.7 ps at SS, hold +6.7 ps at SS and +4.9 ps at FF, and
``routing``, ``lvs``, ``parasitics`` and ``slack`` failed only on their
``signoff/pending`` rows, under which nothing failed any more
(``nothing fails under the pending row eid_top:lvs:opens: remove the
row``). DRC passed, and the verdict was ``SIGNOFF FAIL eid_top``, 25
passed, failed on those four rows alone. The rows are removed, and a run of
``signoff run --only routing,lvs,parasitics,slack,levels`` with its own
``--out`` on the same files then passed all five (``SIGNOFF PARTIAL
eid_top: 5 passed``). With the other 25 checks of the full run passed, the
top of this second clone meets every sign-off check. Flat timing in mode ``func`` passed on this top
(setup +21.2 ps at SS, hold +4.9 ps at FF). Its first run in mode ``shift``
ran beside the ``func`` run and stopped on a syntax error in the mended
Liberty copy that both write (``build/own_checks/liberty``), so it was run
again alone and passed (hold +4.9 ps at FF). Its ``signoff/pending`` row is
removed. This is not a clean run: the tile and the top's stages up to the
second ECO round are those of the 9fb4529 run, and the other own checks
were not run on this top.
One ``make signoff``, commit b523bc7
------------------------------------

A fresh clone of commit b523bc7 ran ``make -j2 THREADS=8 CPUS=0-9 signoff``
once, with ``build/`` empty, from 11:31. The make target now runs every
step even when one before it fails: the tile's sign-off beside the top's
build, then the top's sign-off, the hand-off, the own checks and the
four-state simulation.

Tile
~~~~

The tile took 1 h 32 min to GDS (13:03), beside the top's synthesis and placement
on the same ten cores. Up to the end of placement (``3_5_scan_chains``) its
databases equal those of the ab964b1 build byte for byte. The clock tree
stage's databases differ: its legalization ended 0.1 um of wire apart
(150,889.8 against 150,889.7 um) and a few clock arrivals by 0.1 ps, with
the same thread count and a different set of cores. From there the routes
part. The tile's sign-off ended::

    SIGNOFF FAIL eid_tile (not signed off): 26 passed; failed: electrical;
      not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 23 pins over; worst backend/hidden_mac/_13082_/B 0.3253 ns (at most 0.32), backend/hidden_mac/_13124_/B 0.3252 ns (at most 0.32)

The 23 pins are loads of one net of the hidden layer, ``net1604``, which a
``BUFx10`` drives to 96 pins. On the routed database before the ECO
(``5_2_route``, extracted by the flow) that pin read 285.2 ps, inside the
ECO's 10% margin, so the ECO left it. The ECO then takes every signal wire
off and routes the design again, and on the new routes the same pin read
325.4 ps, the figure that sign-off found. In the ab964b1 build it was
298.2 ps. The flow's extraction and sign-off's agree on the final
database. Setting the platform's via resistances on the cut layers before
extraction changed no figure, so the kit's extraction rules already count
the vias.

Every other figure passes: setup +25.2 ps at SS, hold +2.8 ps at FF,
+21.4 ps at SS, port skew 37.4 ps, clock-pin slew 27.6 ps, IR drop 0.62%,
7.53 mW, 28 of 30 mutants, die area 9,158.4 um2 within its goal, latency
46 cycles and interval 70 in the bench and gate-level runs.

The tile's ECO now repairs slew with a 20% margin, for the step to the
routes that follow the repair, and keeps 5 ps of hold, since a tile's hold
paths read 4 to 6 ps less in flat timing than alone. Rerun as a scratch ECO
on this clone's routed tile (``5_2_route``, four threads), then extracted
and timed by the flow:

=========================== =========== ============ ============
Tile ECO                    Slew misses Setup, SS    Hold, FF
=========================== =========== ============ ============
as in the clean run         23          +25.5 ps     +1.6 ps
slew margin 20%             0           +24.1 ps     +1.0 ps
and a hold margin of 5 ps   0           +25.3 ps     +4.8 ps
=========================== =========== ============ ============

The hold repair reached +3.3 ps before routing and could not meet the
margin at one output port, ``bus_out_data[118]``. These are the flow's
figures; sign-off of the clean run read hold at FF 1.2 ps above the flow's
on the same database (+2.8 against +1.6 ps).

Top
~~~

The top's synthesis and placement ran beside the tile. Its first ECO round
started with 269 pins over the slew limit on the extracted wires, and on
the fresh global routes after its rip-up 116 were over; the repair changed
222 cells, and the second pass found none. The second round started with
none over the slew or load limits, and with hold at -17.3 ps at SS and
-14.5 ps at FF, which its 46 hold buffers mended; on its fresh global routes
74 pins were over, and its repair changed 176 cells. The final stage's
report on the flow's extraction::

    Cells               43794 (0.2% SLVT)
    Cell area           6518.3 um2
    Setup WNS (SS)      15.4 ps
    Hold WNS (SS)       6.0 ps
    Hold WNS (FF)       0.5 ps
    clk  arrival (SS)   495.8 to 596.1 ps, mean 538.6, skew 100.3 ps over 8350 registers
    Tile clock pins (SS) 299.7 297.5 295.9 294.7 305.7 304.1 307.8 306.3 ps, spread 13.1, adjacent 10.9 ps

The top reached GDS at 16:21, and its sign-off ended at 16:55, 5 h 24 min
after the start::

    SIGNOFF FAIL eid_top (not signed off): 28 passed; failed: levels;
      not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  levels       0 of 1 items passed, 0 s
            fail eid_tile: build/signoff/eid_tile/report.json says FAIL

Every check of the top itself passes, the three groups that failed on the
ab964b1 build included: ``electrical`` 13 of 13 (worst slew 313.4 ps at
SS), ``clocks`` 16 of 16 (clock-pin slew 33.1 ps at TT) and ``rtl`` 7 of 7.
The one failure is the tile's verdict.

===================== ================ ================ ==========
Check                 Tile             Top              Limit
===================== ================ ================ ==========
verdict               FAIL             FAIL (levels)
setup, SS             +25.2 ps         +15.4 ps         0
hold, SS, TT, FF      +21.4, +9.9,     +4.3, +5.3,      0
                      +2.8 ps          +0.5 ps
slew                  325.3 ps (FF,    313.4 ps (SS)    320 ps
                      **miss**)
clock-pin slew, TT    27.6 ps          33.1 ps          60 ps
port skew             37.4 ps          32.1 ps          44.6 ps
static IR drop        0.62%            1.12%            1% and 2%
power                 7.53 mW          151.9 mW
placed cells          40,671           43,794
mutants               28 of 30,        26 of 30,        85% and
                      19 of 20         18 of 20         70%
DRC, LVS, routing     pass             pass
seeds per event                        57.0             56
bus latency                            10 cycles        10
===================== ================ ================ ==========

The bench and the gate-level simulation of the final netlists ran in the
same sign-off runs: the tile's latency is 46 cycles and its interval 70 in
every run (``final/test=latency`` and ``final/test=interval`` pass on the
final netlist), and the top's bus latency is 10 cycles. The figures went to
runs/signoff.csv with ``--record``.

Own checks
~~~~~~~~~~

The project's own checks followed in the same ``make``, on the clone's
results:

- pass: targets on the placed tile (9 of 9, utilization 59.1%), the routed
  tile and the routed top (channels 8.00 um, scan balance 5,866 to 5,867
  flops, 0.0% apart); SLVT share (tile 0.94%, top 0.19%); flat timing in
  mode ``func`` (setup +16.3 ps at SS, hold +6.3 ps at SS and +1.4 ps at
  FF, every group) and in mode ``shift`` (hold +1.4 ps at FF)
- miss: the model check, views optimistic by up to 92.1 ps of setup (south
  edge, SS) and 39.5 ps of hold (bus, SS), 75.7 and 23.2 ps at FF, the row
  in ``signoff/pending`` (runs/model_check.rst)
- miss: the clock report::

    FAIL  skew/slow: 115.1 ps (limit 100.0), g_strip[3].window_sram/macro/clk at 481.1, g_weights[1].weight_server/g_output[3].tile_data[63]$_DFF_P_/CLK at 596.1
    FAIL  insertion/slow: 596.1 ps (limit 595.0) at g_weights[1].weight_server/g_output[3].tile_data[63]$_DFF_P_/CLK
    PASS  skew/fast: 71.9 ps (limit 100.0)
    PASS  spread/slow: 11.0 ps between g_tile[3].tile_instance and g_tile[4].tile_instance (limit 20.0)

  Against the ab964b1 build (91.1 ps, 590.0 ps), the earliest SRAM clock
  pin is 17.9 ps earlier (481.1 against 499.0 ps) and the latest register,
  on weight server 1's branch, 6.1 ps later. The SRAM clock pins were read
  at SS on both final databases with the flow's extraction (a scratch
  ``sta`` session on each, with ``clock_arrival`` of
  ``flow/top/clock_figures.tcl``):

  ======================== ========= =========
  SRAM clock pin (ps, SS)  ab964b1   b523bc7
  ======================== ========= =========
  window 0                 513.1     506.7
  window 1                 513.9     506.4
  window 2                 522.2     503.6
  window 3                 515.0     482.1
  window 4                 519.3     512.2
  window 5                 521.5     514.4
  window 6                 500.0     520.7
  window 7                 513.3     484.6
  weight 0                 525.5     494.2
  weight 1                 532.6     531.6
  ======================== ========= =========

  The SRAM pins moved by up to 33 ps between the two builds, in both
  directions, while the register mean stayed near 539 ps. Their aim is the
  mean less the 45 ps lead, about 494 ps. The ECO's branch moves on the
  extracted wires (``branch_moves`` in ``flow/top/clock_balance.tcl``) set
  each branch by its registers' mean and not by its SRAM pins, so nothing
  after the tree step holds the SRAM pins to their aim. Holding each SRAM's
  leaf to it in the same step is the next fix.
- pass: the scan shift simulation through all 13 chains (tile chains of
  1,205 and 1,206 flops, top chains 0 to 7 of 5,863 or 5,864 flops and one
  lockup latch each, chain 8 of 673; 47,580 of 47,580 scan flops, 32 of 32
  tile chains joined)

``make handoff`` ran in between and wrote both levels' folders (924 tile
pins and 942 top pins in the pin order). The four-state reset simulation
ran last and passed 46 of 46. ``make`` then ended with ``Error 1``, from
the tile's and the top's verdicts and the two missed own checks.

The tile's ECO of commit a4b6500
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second clone, of commit b2fc466 (whose tile files are those of a4b6500),
took the clean clone's tile build and stamps and ran ``make THREADS=8
CPUS=2-9 signoff-tile``. Make rebuilt the tile from its ECO stage on,
since only ``flow/tile/eco.tcl`` had changed, and the sign-off ended::

    SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults, record

with setup +25.0 ps at SS, hold +3.9 ps at FF and +21.9 ps at SS, no pin
over the slew limit at any corner (worst 243.4 ps at SS), port skew 36.9 ps, clock-pin slew 28.8 ps, IR drop
0.62%, 40,676 placed cells, the die area goal met and 28 of 30 mutants.
It is not a clean run: the stages before the ECO come from the clone of
b523bc7, and the tile's clock tree stage has been seen to differ by 0.1 um
between two runs on different cores. The top was not rebuilt on these
views.

One ``make signoff``, commit b10428e
------------------------------------

A fresh clone of commit b10428e ran ``make -j2 CPUS=0-14 signoff`` once,
with ``build/`` empty, at eight threads a stage. Two jobs let the top's
synthesis and the tile's sign-off run beside the other level's stages. The
run took 4 h 7 min to the top's sign-off verdict (21:35 to 01:42), and the
project's own checks and the four-state simulation followed in the same
``make``.

The tile's final DEF, netlist, LEF and Liberty views at SS, FF and TT are
byte-identical to those of the signed-off tile build, and so are the top's
final DEF and netlist to those of the seventh top build
(runs/top_clock_eco.rst). Only the GDS files differ, in their time stamps.
The ECO rounds did the same work as there: 176 and 23 hold buffers, two
clock pins moved to a nearer leaf, and all four tile lags taken out.

The tile's sign-off ran before the clone had the locked limits beside it,
so its lock check was not applicable. The top's ran after they were put
there and compared them::

    SIGNOFF PASS eid_tile: 27 passed; not applicable: lock, frozen, macros,
      antenna, rebuilt, levels, faults
    SIGNOFF OPEN eid_top (not signed off): 29 passed; open: goals;
      not applicable: frozen, antenna, rebuilt, faults

===================== ================ ================ ==========
Check                 Tile             Top              Limit
===================== ================ ================ ==========
setup, SS             +12.2 ps         +36.2 ps         0
hold, SS, TT, FF      +7.3 ps (FF)     +10.3, +12.1,    0
                                       +8.4 ps
clock-pin slew        27.8 ps          42.3 ps          60 ps
port skew             32.3 ps          40.9 ps          44.6 ps
static IR drop        0.61%            1.18%            1% and 2%
power                 7.6 mW           150.6 mW
mutants               28 of 30         26 of 30
DRC, LVS, routing     pass             pass
seeds per event                        55.2             56
===================== ================ ================ ==========

The project's own checks followed on the clone's results:

- pass: floorplan and scan targets on the placed tile (9 of 9, utilization
  59.1%), the routed tile (8 of 8) and the routed top (10 of 10, channels
  8.00 um), SLVT share (tile 1.25%, top 0.15%), flat timing in both modes
  (setup +24.8 ps at SS, hold +9.1 ps at SS and +7.3 ps at FF, every
  tile-to-tile, edge-stage and strip-to-tile group met), and the scan shift
  simulation through all 13 chains (46,789 of 46,789 scan flops)
- miss: the clock report, with the figures that signoff/pending lists::

    FAIL  skew/slow: 138.7 ps (limit 100.0), g_strip[7].window_sram/macro/clk at 477.0, scan_lockup_4/CLK at 615.7
    FAIL  insertion/slow: 615.7 ps (limit 595.0) at scan_lockup_4/CLK
    FAIL  skew/fast: 100.9 ps (limit 100.0), g_weights[0].weight_sram/macro/clk at 283.5, g_strip[7].window_reader/tile_ready$_SDFF_PN0_/CLK at 384.3
    PASS  spread/slow: 6.2 ps between g_tile[1].tile_instance and g_tile[2].tile_instance (limit 20.0)

Two faults of the Makefile showed at the end of the run, and both are
mended (commits 83267c9 and 20976ac):

- The clock report's miss stopped the recipe before
  ``scripts/four_state.sh``. Both now run, and either one fails the
  target. The four-state simulation was run by hand on the clone's results
  afterwards: 46 passed, 0 failed.
- At its end ``make`` deleted the tile's Liberty views as intermediate
  files, since they stand only behind a pattern rule. They are now
  secondary. On the clone they were written again with ``make views-tile``
  and came out byte-identical.

The clone was then brought to commit 20976ac, which adds the hand-off
target, and ``make handoff`` wrote the top's LEF and Liberty views and both
levels' hand-off folders from the same results without rebuilding any
stage: 924 tile pins and 942 top pins in the pin order. The tile's lock check was run on its own
(``signoff run signoff/eid_tile.toml --only lock``) and passed, 2 of 2.

Earlier run, targets one by one
-------------------------------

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

Repaired RTL, commit a493ddb
----------------------------

The build folder was empty on a new machine. The tile's stages ran from 16:48
with ``make -j2 THREADS=10 CPUS=5-14 build/eid_tile/views/eid_tile.lef``, on
tile files equal to those of every commit from 542a37f on, and its views were
done at 18:30. ``make -j2 THREADS=10 CPUS=1-14 signoff`` then started at
commit ad77a6c, whose design files equal a493ddb's, and reused the tile's
stages by their content. The tile's sign-off ended at 18:50::

    SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +22.8 ps at SS, hold +21.9 ps at SS and +7.1 ps at FF, worst slew
250.8 ps, IR drop 0.41%, port skew 33.9 ps, die area 9,175.7 um2, 37,849
cells synthesized and 40,760 placed, latency 46 and interval 70. Mutants 28
of 30 (all) and 19 of 20 (control).

The top's stages ended at 18:42 (detailed placement, repair to +10.8 ps on
estimated wires) and 18:48 (clock tree, setup -5.6 ps and hold +2.8 ps at SS
before routing). Global routing then stopped in its repair, at the first
timing repair inside an incremental routing block (flow/top/global_route.tcl,
line 75)::

    [INFO GRT-0303] Global routing runtime = 00:39:47
       0* |  ... | -307.496 |   -10491.4 |   -10860.7 |    567 | g_strip\[6\].window_reader/step\[0\]$_SDFFE_PP0P_/D
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (255, 60) usage=65535 limit=3300
    Error: global_route.tcl, 75 GRT-0228

``make`` went on to ``signoff-top`` and ``handoff``, which ran the stage again
and stopped at the same line with the same numbers, so the fault repeats.
The third attempt was stopped by hand at 21:10, and the top's sign-off, the
hand-off and the own checks of the repaired design did not run.

Reading. A usage of 65535 is an edge count that went below zero in the
router's 16-bit field, so the incremental router took out a route that it
had not counted. This is the mode that stopped the ECO stage before
(runs/clean_rebuild.rst): a full ``-resistance_aware`` route followed by
``-start_incremental``. The routed figures written just before the repair
(reports/grt_routed.txt) read setup -18.2 ps at SS, on the known feeder to
window SRAM 7 write data, so the -307.5 ps to the reset fan-out of window
reader 6, which a check of the clock tree database with placement
parasitics puts at +200 ps, is most likely an estimate made on a wrong route
in the same mode. The first full route also needed extra iterations to clear
its overflow and took 39 min 47 s, where the stage took 18 min at release 1.0.
Neither was read further in this run. The next step is the stage's repair
without the incremental mode, routing the repaired nets in full afterwards
while keeping the evened clock wires, as the ECO stage now does.

A trial of the stage in a scratch folder, with placement estimates for its
timing repair and otherwise unchanged, passed the failing line and wrote its
database in 63 min (22:22). Its repair on placement estimates ended at
-0.3 ps setup and +10.0 ps hold, but the routed estimate written after it
still reads setup -307.5 ps and hold -10.7 ps at SS and -9.6 ps at FF
(reports/grt.txt of that trial). Whether the -307.5 ps is real or an estimate
on a wrong route was not read, and the trial was not taken further.


Repaired RTL, global routing repaired (commit 5fa3449)
------------------------------------------------------

The global routing stage now makes its timing repair on placement estimates
(flow/top/global_route.tcl). With the router's estimate, ``repair_timing``
reroutes the nets it changes through the router's incremental updates, and
one of those updates drove an edge count below zero (``GRT-0228``) in both
attempts above. With placement estimates the resizer asks the router for
nothing, and the changed nets are routed once at the end of the block.

The trial of this script had already run on the same clock tree database
(``cmp`` equal) at 10 threads, so its database was placed in the build folder
as the stage's output instead of running the 63 minutes again. The committed
stage differs from the trial's script only in comments and in the path of the
flow folder. ``make -j2 THREADS=10 CPUS=1-14 signoff`` then started at 01:14
from detailed routing, with every other stage's inputs unchanged by content,
and the tile's sign-off passed again::

    SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Reading of the -307.5 ps. The record above took it for an estimate on a
wrong route. The extracted wires after detailed routing say otherwise: the
first ECO round read setup -301.8 ps and TNS -13,645 ps at SS, 400 slew and
one load misses, with the same reset path at -136.8 ps. The paths run
through long detours::

    net              pins  pin box (um)   routed (um)
    reader_busy[1]      2  77.5 x 0.0     184.4 (72.5 on M3)
    net6809            34  89.7 x 13.2    356.8
    net6738             7  132.0 x 14.3   268.3

Over the whole top, signal nets are routed 1.214 times their half-perimeter,
and 381 two-pin nets run more than 50 um over it. All of those lie between
y = 0 and 100 um, over the row of SRAMs. The comments added to the stage in
5fa3449 repeat the wrong reading. They stay until this run's ``make`` has
ended, because any change to the script makes the stage run again.

Cause. A global route of the clock tree database with no overflow
iterations (``-congestion_iterations 0 -allow_congestion``, in a scratch
folder) shows where the router has to make room::

    M2   4,275 overflow
    M4  16,824 overflow
    M6     682 overflow
    total 21,829 on 8,910 gcell edges, 5,857 of them with a capacity of 6

Every such edge lies between y = 40 and 100 um, along the whole row, and 90%
of the overflow between y = 50 and 90 um. The SRAMs stand upright in that band
and block M1 to M4, so a wire that crosses one from east to west has only M6
(M5 and M7 run north to south), which also carries the clock trunks. Besides the top's own nets (the feeder's write
data and buffered nets), window reader, weight SRAM and dispatcher nets are
the ones named most often on the overflowing edges. The router clears the overflow in 41 extra
iterations by long detours, which cost 40 min and, once extracted, the
timing above. The same floorplan routed without extra iterations at release
1.0, with 1,659 fewer synthesized cells at the top.

Routing and ECO rounds. Detailed routing ended with no violations after
41 min 43 s (01:59). The ECO rounds then repaired on the extracted wires,
and each of their global routes was a full route that again took nets
around the SRAM row::

    round  start: setup SS  TNS         hold SS / FF      slew misses  after repair  route passes (misses)  ended
    1      -301.8 ps        -13,645 ps  -20.7 / -9.9 ps   400          -8.2 ps       101, 83, 51            04:30
    2      -74.2 ps         -463.7 ps   -11.0 / -11.8 ps  60           +11.5 ps      38, 17, 28             06:22

Both detailed routes ended with no violations. On the second round's
extracted wires the hold stage read setup +5.7 ps at SS, hold +12.0 ps at SS
and +3.2 ps at FF, 12 slew misses (the worst 34.8% over its limit) and one
corner under its 5 ps hold margin. It added 5 cells and routed the 292
local nets near them again.

Each full global route took about 20 min, so a round took about 2 h 30 min
against 39 min at release 1.0. The worst path at the start of the second
round runs from the seed FIFO's head through the dispatcher's list compare
back into the FIFO, and 130.6 ps of it is one load-splitting buffer that
``repair_timing`` made of a hold cell (``seed_fifo/split13525``,
HB1xp67, 256.1 ps of slew on 13.8 fF). The flow frees the hold cells for
every repair, not only for hold.

The hold stage then stopped in its detailed route, 3 min 34 s in, on a pin
that it had not touched::

    [ERROR DRT-1231] Pin dispatch/g_queue\[4\].slot\[104\]$_DFFE_PP_/SI does not have access point
    Error: eco_hold.tcl, 212 DRT-1231

``make`` ran the stage three times with the same outcome, and the four-state
simulation at its end passed 46 of 46. The stage now takes the wires off the
signal nets of such a pin's cell, routes them globally again and starts the
detailed route over, three times at most (commit 30cf9fc). From 06:56 the
rest of ``make signoff`` ran on that commit (``signoff-top``, ``handoff``,
the own checks and the four-state simulation, in that order), reusing every
earlier stage by its content. It had not ended when this record was
written.

The rest of that ``make`` (from 06:56) stopped at the same stage. The
retry in the same session took the wires off the four signal nets of the
flop (``dispatch/_00036_``, ``dispatch/_05059_``, ``net1896``,
``dispatch/_00023_``) and routed them globally again, but the second
``detailed_route`` found every worker done in no time and kept the first
attempt's 297 violations through all its iterations::

    Error: eco_hold.tcl, 259 detailed routing left 297 violations

``signoff-top`` and ``handoff`` each ran the stage again and stopped the
same way, so the top's sign-off did not run. The own checks failed on the
missing final files, and the four-state simulation passed 46 of 46.

Hold stage in sessions of its own
---------------------------------

The hold ECO (flow/top/eco_hold.tcl) now ends after its global route and
writes ``5_5_hold_groute.odb``. Detailed routing runs in a session of its own
(flow/top/hold_route.tcl). When it stops on a pin without an access point it
lists the pin and fails, and the next session, from the same database, takes
the wires off that cell's signal nets, routes them globally and starts
detailed routing again, three sessions at most (flow/top/backend.mk). The
stage was run this way on a copy of the 5_4_eco database and parasitics of
the run above, in a scratch folder at 6 threads beside other runs::

    attempt 1  [ERROR DRT-1231] Pin dispatch/g_queue\[4\].slot\[104\]$_DFFE_PP_/SI does not have access point
    attempt 2  Hold route: dispatch/_00036_ at dispatch/g_queue\[4\].slot\[104\]$_DFFE_PP_/SI routed again
               (and the three other nets)
               violations after iterations 0, 1 and 2: 762, 36, 24; 0 at the end
               HOLD OK attempt 2

The second attempt's detailed route took 36 min 55 s. The database is not
used further, because the RTL and floorplan changed before the next build.
