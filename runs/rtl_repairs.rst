RTL repairs after release 1.0
=============================

Five defects of the released RTL (commit 55f8512) were mended at their cause
in commits 542a37f to a493ddb. Each has a test that fails on the released RTL
and passes on the repaired one. The failing lines below come from the tests
run against a copy of the released ``rtl/`` with the repaired testbenches, and
the passing lines from ``signoff run signoff/eid_top.toml --only design,bench``
on commit d9d01fb (design 14 of 14, bench 16 of 16) and from the tile's
sign-off in the clean ``make signoff`` (bench 15 of 15).

tile_ready dip
--------------

The ring accumulator counted the finished sums as waiting in the cycle they
were offered to an idle back end, which takes them at once, so ``ready``
dropped during that hand-off. ``tile_ready`` was low in cycles L+3 and L+4
after a window whose last word was in cycle L, with no window started. Sums
offered to an idle back end no longer count as waiting, because the back end
lowers ``sums_ready`` only on a take.

::

    old: ERROR cycle 86 (test edges seed 1): tile_ready fell with no window started, last first word in cycle 14
    new: PASS  bench        15 of 15 items passed

The tile check fails every tile run on the released RTL. At the top, a
scratch probe counted first words that reached a tile while its
``tile_ready`` was low: 135 of 672 in ``workload``, 27 of 336 in
``random_phi``, 371 of 1,792 in ``contention``, with every result right. The
window reader now asserts against it, and the assertion fires in ``workload``
on the released RTL (tile 1 at 29,893 ns).

Split weight image
------------------

Each weight server took an APB access on its own as soon as it had no burst,
and a compute reset cleared ``acc_req`` before the other server had taken it.
Both servers now take the access in the same cycle, the first in which neither
is in a burst, and grant no burst while it waits.

::

    old: ERROR at 10348.984 ns (cycle 11601): weight reset: word 0000003b of image 1 in SRAM 0,
         of image 1 at tile 1 (server 0) and of image 0 at tile 6 (server 1)
    new: weight reset: 180 trials, 41 changed the word, 26 writes ended without pslverr, 0 split

On the released RTL 11 of 90 writes split the image (6 with server 1 busy, 5
with server 0 busy), at reset offsets of 7 to 12.5 ns after the ``WMEM_CMD``
setup edge.

Records after cut events
------------------------

Rules 3 and 4 compared a record's event with the last started event modulo
16, so a record nine or more events behind looked up to seven ahead. The first
repair (542a37f) followed a distance in event numbers from the last record's
event. A review of the changed specification found that a stray first beat
with an out-of-order number cut by the next event left every later half 16
numbers beyond its records, so every later seed would be dropped, and that the
restart of the count at 240 could bind an old record to a new event. Commit
86d0ccf replaced the distance by a list of the numbers of up to 16 events
started after the last record's event. A record belongs to the first listed
event of its number, and while the list is full the feeder holds the next
first beat.

The cases written for the list found two more outcomes, which commit a493ddb
mended. Sixteen cut events that sent no records filled the list, and the next
event's records were dropped without moving the anchor, so the stream stayed
held until a compute reset (``stream item 310 stalled at beat 1 of 270``). An
event cut and resent under the same number lost its seeds to the cut one
(``result 03ace412 of stream item 295 never arrived``). A record that is not
listed while the list is full now empties the list, and a first beat that cuts
an event of the same number keeps that event's entry.

::

    old: lagging records: seed_ready stayed low for 3780 cycles with a record offered, limit 672
         result 00158b7c from tile 2 for seed 37c, expected 2125e37c from tile 2
    new: lagging records: an offered record waited at most 0 cycles for seed_ready

Throughput under the stated spread
----------------------------------

A server started a window at most every 19 cycles, counted from first reads,
to keep weight requests apart. With 9 seeds on each tile of one server, its
36 windows needed at least 684 cycles, about 810 while the next event streamed.
Starts are no longer spaced. The last read of each window waits for an end
grant, one reader of a server at a time and 12 cycles apart, and the tile's
weight request follows its last read by a fixed 7 cycles, so requests still
never wait. Busy tiles of one server start a window every 70 cycles instead of
76. The workload figure is now the lowest of five spreads at the stated bounds
instead of one draw.

========================================== ============== ==============
Figure (run)                               Released       Repaired
========================================== ============== ==============
9/5 by server, seeds per event (workload)  54.8           56.5
9/5 by alternate tiles (workload)          55.0           56.8
three random draws (workload)              59.9/57.9/58.7 60.7/58.8/59.6
pool draw, not in the figure (workload)    57.0           58.4
``seeds_per_event`` (workload)             54.8           56.5
``random_phi_seeds_per_event``             49.1           50.0
``busy_tile_interval_cycles``              76.0           70.0
paced 9/5 by server, lag after 96 events   1,051          0
========================================== ============== ==============

Spreads outside the stated bounds, from scratch scripts, not in the bench:
9 seeds on one server's tiles two events in a row gives 56.5 as fast as
taken and a bounded lag (67 cycles after 96 events) when paced. The counts
9, 9, 9, 9, 5, 5, 5, 5 moved on by one tile each event give 53.1 (released
52.0), and the paced lag grows by about 41 cycles an event, because a tile
then keeps 9 seeds for four events in a row. Details are in the throughput
record, section Spreads at the stated bounds.

COMPUTE_RESET after presetn
---------------------------

The ``pclk`` synchronizer of the compute reset reset to "running", so
``STATUS.COMPUTE_RESET`` read 0 for two cycles after ``presetn`` even while
``rst_n`` was asserted. It now resets to "in reset".

::

    old: ERROR at 89.300 ns (cycle 100): STATUS reads 00000000 decoded 4 pclk edges after presetn with rst_n asserted, expected 1
         ERROR at 36599.300 ns (cycle 41030): WMEM_CMD in the first cycle after presetn ended without pslverr
    new: first STATUS read decoded 4 pclk edges after presetn with rst_n asserted: 00000001

Waiting requests
----------------

Events cut after one beat each write window SRAM 0 in every cycle. On the
released RTL this held tile 0's reads and brought two requests of server 0
closer than a burst: ``WAIT0`` rose by 0, 11, 11, 11, 5, 5, 7, 5, 1 and 1 over
ten rounds of the ``contention`` run. With the end grants the same rounds
leave both counters at 0, and requests wait only behind weight accesses (134
and 188 waiting cycles over ten crowded rounds). The mutant record gives the
outcome for the two mutants that rested on the old spacing bound.

Not checked
-----------

The gate-level simulation, coverage and mutants of the repaired RTL run in
the clean ``make signoff`` and CI, not in these runs. The checks of the
reader's first word against ``tile_ready`` and of the tile-port waiting count
inside the top were made with scratch probes that look inside the design,
which the top testbench may not do.
