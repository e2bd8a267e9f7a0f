Pair seeds at the spread bound
==============================

The stated spread bound counts seeds at their home tile, at any of their
columns. A seed at column 11 of tile k (or column 4 of tile k+1) is a pair
seed, which either tile can compute. The dispatcher of commit 1eb1071 bound a
pair seed to the first of its two tiles that was granted a start with no own
entry ahead of it, whatever each tile still had to compute in that event. With
both tiles of a pair loaded, one of them could end with 10 windows of an event
and the other with 8, and 10 windows need 700 reads and 120 writes against the
804 cycles that an event leaves.

Test
----

The top testbench now checks, at the end of every run, that no tile computes
more seeds of a stream item than the most that the item homes on one tile,
nor more than the larger of 6 and the number homed on it (task ``home_check``,
from the tile field of the results). The workload run also has a spread of 9
and 5 seeds a tile by server, alternating, with every seed at a random column
4 to 11 of its home tile, so about a quarter of them are pair seeds. On the
dispatcher of 1eb1071, with the new testbench (300 events of that spread)::

    spread 9 and 5 a tile by server, alternating, shared columns included: 16800 results of stream items 75 to 374 in 202035 cycles, 55.88 seeds per event
    ERROR ... spreads: the lowest gives 55.88 seeds per event, 56 required
    ERROR at 257126.136 ns (cycle 288257): home counts: tile 0 computed 10 seeds of stream item 72 (event 11), which homes at most 9 on one tile

101 tile-events of that spread computed 10 windows, and the home count check
also failed in ``stream_rules`` and ``reset_sweep`` (four small events each,
for example a tile with 2 seeds of an event that homed at most 1 on a tile).

Fix
---

The dispatcher counts, for every tile and half, the windows bound to the tile.
A pair seed's home tile may take it at any time. The neighbour may take it
only once the half is closed, and only while its count is lower than the home
tile's and lower than 6. Within one event a tile takes a pair seed homed on it
before its own seeds, unless the neighbour could take it, and a pair seed that
finds its pair queue full goes to its home tile's queue (doc/spec.rst,
section Seeds).

The order and the limit of 6 came from three trials on scratch copies of the
generator and the RTL, with the spread above run for 60 events and measured
over 52 of them. These probes are not in the repository.

======================================== ============== ==========
Dispatcher                               Shared spread  Random phi
======================================== ============== ==========
1eb1071 (first tile to take it)          56.03          50.0
Neighbour after the close, own first     55.10          50.2
Home pair seeds first                    56.51          45.0
Home pair seeds kept for a neighbour     56.57          50.1
that may take them (56e570c)
Also below 6, full pair queue to home    56.57          45.5
(05468d3)
======================================== ============== ==========

Taking the tile's own seeds first left pair seeds homed on a busy tile at the
head of their pair queue, which held up the entries behind them and, once the
queue was full, the seed FIFO. The limit of 6 came from the review of the
change (doc/design_review.rst, rows 39 to 44). Without it a neighbour with
5 homed seeds could take up to 3 more and then have 9 of its own in the next
event, 17 windows in two events, 1,430 port cycles against 1,344. With it a
tile computes at most 9 + 6 windows in two events within the stated spread.
The limit costs balancing where seeds fall at random phi, outside the stated
spread, and that figure fell from 50.1 to 45.5 seeds per event.

The testbench then gained two more checks. ``home_check`` also fails a tile
that computes more than 15 seeds of two consecutive events of one spread, and
the workload has a spread in which tile 3 (or, in odd events, tile 4) sends its
9 seeds first, all at one pair column. The ``own first`` check of
``halves_weights`` now follows the new take order: no tile computes a pair
seed homed on its neighbour before its own seeds of the event. The shared
column spread runs 40 events, measured over 36. Seeds per event, from the
testbench on each dispatcher:

=========================================== ======= ======= =======
Spread                                      1eb1071 56e570c 05468d3
=========================================== ======= ======= =======
pool draw (outside the assumed spread)      58.38   58.10   56.87
9 and 5 by server                           56.53   56.53   56.53
9 and 5 by alternate tiles                  56.81   56.81   56.81
random counts, then complements to 14       60.66   60.88   60.84
                                            58.80   58.62   57.49
                                            59.64   60.06   59.33
shared columns, 40 events                   55.89   56.46   56.47
one tile's pair seeds first                 56.54   48.75   61.39
``FIGURE seeds_per_event``                  55.89   48.75   56.47
=========================================== ======= ======= =======

On 1eb1071 the home count check failed 108 tiles in the workload run and the
check of two events in a row 12 (for example ``home counts: tile 4 computed
17 seeds of stream items 73 and 74 (events 12 and 13), more than 15 in two
events in a row``). On 56e570c a full pair queue held up the seed FIFO, which
the pair run shows at 48.75, and two events in a row failed 6 times. On
05468d3 ``signoff run signoff/eid_top.toml --only design,bench`` gave design
14 of 14 and bench 16 of 16, with::

    home counts: 124 stream items with seeds, 0 tiles over a limit
    home counts: 105 pairs of events in a row, 0 tiles over 15
    FIGURE seeds_per_event 56.47
    FIGURE random_phi_seeds_per_event 45.5

Not checked: the two-event check applies only to the workload's spreads, and a
pair seed that went to its home tile's queue because its pair queue was full
cannot be told apart from an own seed at the ports, so ``own first`` does not
check it. The gate-level and mutant runs of the new bench come with the next
sign-off.

Commit 9d000cc moved the counts and their registered compares into
registers of their own generate blocks, with the same logic, because Icarus
rejected the first form and sign-off's register comparison of the 05468d3
layout did not pair those flops (runs/make_signoff.rst). Every bench run and
the four-state check gave the same results on it.

Random phi
----------

The limit of 6 stopped a neighbour from taking any pair seed once it had 6
windows of the event, also where the home tile had 10 or more. Seeds at random
phi often put 10 or more on one tile while its neighbours have 6 to 8 of their
own, so the loaded tile held the stream and the random phi run fell to 45.5
seeds per event.

The neighbour may now also take while the home tile's count is above 9, still
only while its own count is lower (doc/spec.rst, section Seeds). Within the
stated spread no count exceeds 9, so there the rule is the one above, the
bound of 9 + 6 windows in two events holds, and every spread gives the same
figures.

The testbench gained three checks. ``home_check`` applies the bound of the
larger of 6 and the home count only to stream items in which no tile is home
to more than 9 seeds. ``halves_weights`` ends with one event of three isolated
pairs beyond the spread (12 seeds homed on tile 3 against 8 on tile 2, 11 on
tile 6 against 7, 10 on tile 5 against 6, three pair seeds each), and
``pair_check`` requires the counts that the rule ends at. The random phi run
fails below 50.0 seeds per event. On the dispatcher of 9d000cc::

    beyond the spread: stream item 95 (event 10, pool 9), tiles 3 and 2 homed 12 and 8, computed 12 and 8
    ERROR at 107879.300 ns (cycle 120940): beyond the spread: tiles 3 and 2 computed 12 and 8, expected 10 and 10
    pair moves: 3 pairs beyond the spread must take to the rule's end, 0 did
    ERROR at 33762.200 ns (cycle 37849): random phi: 45.5 seeds per event, 50.0 required

and on the new one::

    beyond the spread: stream item 95 (event 10, pool 9), tiles 3 and 2 homed 12 and 8, computed 10 and 10
    beyond the spread: stream item 95 (event 10, pool 9), tiles 6 and 7 homed 11 and 7, computed 9 and 9
    beyond the spread: stream item 95 (event 10, pool 9), tiles 5 and 4 homed 10 and 6, computed 9 and 7
    pair moves: 3 pairs beyond the spread must take to the rule's end, 3 did
    FIGURE seeds_per_event 56.47
    FIGURE random_phi_seeds_per_event 51.3

Every one of the twelve bench runs passed on the new dispatcher. The project's
random phi run measures only three events, so twelve longer scripts (16 events
of 56 seeds at random phi, from seeds 101 to 112 of a scratch copy of the
generator, measured over 13 events each) were run on both dispatchers. That
probe is not in the repository.

============================= ============ ========= ===========
Dispatcher                    Mean         Range     Runs higher
============================= ============ ========= ===========
9d000cc (limit of 6)          49.2         45.4-52.6
Limit lifted above 9 homed    51.2         47.3-53.6 11 of 12
============================= ============ ========= ===========

Not checked: beyond the spread no bound holds on two events in a row, and a
tile that relieves a neighbour with 10 or more may then slip in the next event.
Two of the twelve longer scripts stayed below 50.0 (48.9 and 47.3).
