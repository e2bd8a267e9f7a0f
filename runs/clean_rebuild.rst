Rebuilding release 1.0
======================

Release 1.0 (commit 55f8512) was signed off by one clean ``make signoff`` at
``CPUS=0-11`` (runs/make_signoff.rst). A clean clone of 9747cc1, whose design
files are those of 55f8512, was then built on another machine of the same
kind with::

    make -j2 THREADS=10 CPUS=0-13 signoff

It did not rebuild the release. The tile came out different and still passed
(``SIGNOFF PASS eid_tile: 26 passed``, without a lock beside the clone), with
setup +25.5 ps, hold +2.7 ps at FF and 5,582.9 um2 of cells, against +25.0 ps,
+3.9 ps and 5,583.5 um2 in the clean clones at ``CPUS=0-11``. The top stopped
in its first ECO round, 2 h 50 min in::

    Taps moved: 10
    [INFO RSZ-0032] Inserted 104 hold buffers.
    ECO: 176 cells added, moved or resized
    Error: eco.tcl, 399 vector::_M_range_check: __n (which is 0) >= this->size() (which is 0)
    make[1]: *** [flow/top/backend.mk:33: build/eid_top/5_3_eco.odb] Error 1

This record covers the two faults behind it: a tile that does not repeat
from one run to the next, and an ECO stage that stops in the router.

The tile at CPUS=0-13
---------------------

A fresh clone of 9747cc1 on this machine ran the same command. Every tile
database up to the scan chains (``3_5_scan_chains.odb``) was byte for byte
that of the 55f8512 clone. The synthesized netlists differ only in the
clone's path inside their ``src`` attributes. The first database to differ
was the clock tree stage's, and a dump of both (every cell with its master,
place and orientation, every net with its pins) differs in two lines::

    < inst delaybuf_15_clk BUFx12_ASAP7_75t_L 31698 35640 MX PLACED
    < inst delaybuf_16_clk BUFx12_ASAP7_75t_L 31590 53190 MY PLACED
    > inst delaybuf_15_clk BUFx12_ASAP7_75t_L 31698 35640 R180 PLACED
    > inst delaybuf_16_clk BUFx12_ASAP7_75t_L 31590 53190 R0 PLACED

Two buffers of the tile's clock tree, one driving the other, were mirrored
one way in one build and the other way in the other. The stage's log shows it
only in the last digit of the mirroring step's wire length (``HPWL after
150889.8 u`` against ``150889.7 u``), and every later stage differed. The
clone's tile signed off with setup +25.5 ps, hold +2.7 ps at FF and
5,582.9 um2 of cells, the figures of the other machine::

    SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

So the other machine built the tile that this machine builds in one of the
two ways, and no other difference of the host shows in the tile.

Not the CPU list
~~~~~~~~~~~~~~~~

We ran the clock tree stage alone, from the same scan chain database, with
the Makefile's command line and ``THREADS=10``, varying only what is named.
The md5 sum of the database it wrote identifies the outcome (``ee779c44`` is
the 55f8512 build's, ``29ca0120`` the CPUS=0-13 clone's):

=== ========= =============================== ==========
Run CPUs      Other                           Database
=== ========= =============================== ==========
a   0-11                                      ee779c44
b   0-13                                      29ca0120
c   0-11      ``OMP_NUM_THREADS=10``          29ca0120
d   0-13      ``OMP_NUM_THREADS=10``          29ca0120
e   0-11                                      ee779c44
f   0-11                                      29ca0120
g   0-11                                      29ca0120
h   0-11      address randomization off       ee779c44
i   0-11      address randomization off       29ca0120
j   0-13      address randomization off       29ca0120
=== ========= =============================== ==========

Runs a to d pointed at the CPU list, and a pin of the OpenMP team to
``THREADS`` seemed to remove it. Runs e to g, all with the same command,
gave both outcomes, and so did h and i with the kernel's address
randomization turned off (``setarch -R``). The outcome is a draw in every
run, and the three clean clones that agreed before agreed by chance.

The mirroring step (``optimize_mirroring``) sorts the nets by their length
and mirrors cells on the longest nets first, keeping a mirror that does not
lengthen the cell's nets. In the public OpenROAD source it collects the nets
from an ``std::unordered_map`` keyed by the net's address before an unstable
sort, so nets of equal length come out in an order that follows memory
addresses. In a session that has run the multi-threaded repairs of the clock
tree stage, the heap is laid out differently from run to run. The two
buffers share a net, and whichever comes first is mirrored and leaves the
other no gain. The installed build is 26Q2, whose source is not installed,
so the source was read in the public repository and not in the build.

The fix
~~~~~~~

Each clock tree stage now writes its database before the mirroring, and a
session of its own (``flow/mirror.tcl``) reads it on one thread, mirrors and
writes the stage's database. The mirroring of the same pre-mirror database
read alone gave one result in six runs, three of them with address
randomization off::

    aslr 1 ee779c44c1a2dde8ffa80a7faa42473f  - [INFO DPL-0022] HPWL after           150889.8 u
    no aslr 1 ee779c44c1a2dde8ffa80a7faa42473f  - [INFO DPL-0022] HPWL after           150889.8 u
    ...
    no aslr 3 ee779c44c1a2dde8ffa80a7faa42473f  - [INFO DPL-0022] HPWL after           150889.8 u

The Makefile also pins OpenMP's team to ``THREADS``, since the default team
is the size of the CPU list. That pin changed no outcome above.

Two clones of commit 083b9c2, which carries the fix, then built the tile
side by side on this machine, differing only in the CPU list::

    make THREADS=10 CPUS=0-11 build/eid_tile/6_final.odb
    make THREADS=10 CPUS=2-13 build/eid_tile/6_final.odb

Both took 1 h 17 min with the rest of the machine busy. Every database from
the floorplan to ``6_final.odb`` is byte for byte the same in both, and so
are the final DEF and netlist. The synthesized netlists differ only in the
clone's path in their ``src`` attributes, and the final SPEF only in the date
on its third line (``*DATE "22:42:25 ..."`` against ``"22:42:29 ..."``). The
clock tree stage gave ``ee779c44`` in both, the same database as the 55f8512
build, and the final database is ``2e4bc3d7``.

The flow's other mirroring, in the detailed placement stage, already runs in
a session of its own with only the detailed placement before it, and every
build and clone compared here gave the same ``3_4_detail_place.odb``. It was
left as it is.

The ECO stage's crash
---------------------

The clone at ``CPUS=0-13`` built the top on its tile and stopped where the
other machine stopped, nine minutes into the first ECO round, with the same
lines (``Taps moved: 10``, 104 hold buffers, ``ECO: 176 cells added, moved
or resized`` and the error at line 399).

Line 399 was the full ``global_route -resistance_aware`` that followed
``global_route -end_incremental``, and the stage had started the router's
incremental mode at line 147, before its tap, branch and lag moves and its
repairs. Reading the public OpenROAD source, and breakpoints on the installed
binary, gave this chain:

- ``-start_incremental`` and ``-end_incremental`` set the router's incremental
  flag, and nothing clears it, so the full route that follows still takes the
  incremental branch where it collects routes for the parasitic estimate.
- With ``-resistance_aware``, every full route asks for that estimate after
  its two-dimensional phase. In the incremental branch each net without a
  route of its own gets the route of the router's first net. The nets
  without a route are those that keep their wires, here the 1,390 or so
  clock nets that the ECO leaves routed.
- The router numbers the nets that have no wire, non-leaf clock nets first,
  each group by name. Where the first of them has every pin in one gcell it
  is never routed, its route is empty, and the estimate reads its first
  segment: ``vector::_M_range_check: __n (which is 0) >= this->size()``.

The tap and lag moves make exactly such nets, a new buffer placed beside the
cell it feeds, with clock names that sort early. Which net comes first
depends on which taps and branches moved, so 12 tap moves passed in the
55f8512 build and these 10 did not. Where the first net is not local, the
route does not stop but the kept clock nets are estimated with another net's
route: the first ECO round of 55f8512 printed ``EST-0350 Missing route to
pin`` 1,001 times.

``runs/eco_route_crash`` holds a nine-cell block that stops the same way.
``run.sh`` places and routes it and runs the same full route twice::

    incremental: exit 1
    end_incremental done
    Error: incremental.tcl, 7 vector::_M_range_check: __n (which is 0) >= this->size() (which is 0)
    fresh: exit 0
    full route done

On the top's 55f8512 database we added such a buffer by hand before an
incremental session, in three probes, and none stopped. In each, a clock net
that the session had touched lost its wire at ``-end_incremental`` and came
first by name, so the local net was not the router's first. That detail was
found on the small block afterwards, and the top was not probed again.

The fix
~~~~~~~

The ECO stage no longer uses the incremental mode. The pair at lines 147 and
393 served no purpose, since every net without a wire is routed again in
full at line 399. The slew and load loop after it, which routed its repairs
incrementally and then estimated in the same session, now routes in full at
the end of each pass. The ECO stage with the fix, run on the clone's routed
database at ``CPUS=0-13``, passed the full route and ended with no routing
violation::

    ECO global routes, pass 1: 172 slew and load misses
    ECO global routes, pass 2: 24 slew and load misses
    ECO global routes, pass 3: 42 slew and load misses
    ECO: 1404 clock nets keep their wires
    [INFO DRT-0199]   Number of violations = 0.

It printed no ``EST-0350`` line. It took 1 h 33 min against 9 min to the
crash, with the machine loaded by two tile builds. Because each pass now
routes every net again, routes that were fine move, and the loop still had
42 misses at its third and last pass, which it repaired without a further
estimate. The 55f8512 loop ended at its second pass with none. The second
ECO round and the hold stage repair slew on the extracted wires, but this
round's convergence is worse than before and is to be read again in the next
clean build.

Not checked
-----------

- The rest of the top on the clone at ``CPUS=0-13`` (second ECO round, hold
  stage, sign-off) was not run after the fixed round.
- The top's own repeatability was not shown by two builds. Its clock tree
  stage mirrors in a session of its own as the tile's does.
- The reading of the crash rests on the public source, which may differ from
  the installed 26Q2 build in details.
