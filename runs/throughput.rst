Throughput of the workload run
==============================

The top testbench's workload run offers 12 events of 56 seeds each, spread at 5
to 9 per tile and 7 on average, faster than the block takes them, and prints
the seeds completed per 672 cycles over the middle eight events. The
requirement is 56.

First RTL
---------

The first RTL gave::

    FIGURE seeds_per_event 51.1
    FIGURE random_phi_seeds_per_event 42.8

Events started about 742 cycles apart. Each tile lost about 5 cycles between
windows: ``tile_ready`` rose only as a window ended, and the dispatcher then
took three registered steps to start the next window.

Chained windows
---------------

``tile_ready`` now rises 8 words before a window ends while the back end is
idle, and each window reader holds one pending start, so the windows of one
tile follow each other with no idle cycle. Opening 12 words early was tried
first. It brought the weight requests of one server to 9 to 11 cycles apart,
against a 12-cycle burst, and the servers counted 7 and 13 waiting cycles, so
8 words were kept.

============================== ======= ===========
Run                            Before  After
============================== ======= ===========
``workload`` seeds per event   51.1    55.4
``random_phi`` seeds per event 42.8    45.0
``WAIT0`` / ``WAIT1``          0 / 0   0 / 0
============================== ======= ===========

A trace of events 5 to 13 showed where the remaining cycles go. Event N+2 can
only stream into a half once every window of event N has been read, so the
tile with the most seeds sets the pace. Tile 0 had 9 seeds in two events
running. At each event's end the idle tiles of one server start 18 cycles
apart, and with four chained tiles a server needs 72 cycles for four starts,
2 more than a window. A cycle model with no dispatch overhead at all reaches
56.8 on this draw and 53.3 to 58.3 over twelve other draws of the same spread.

Neighbour balancing
-------------------

A seed at column 11 of a tile (or 4) fits the neighbour with the same cells,
and the dispatcher now sends it to the less loaded tile.

============================== ======= ===========
Run                            Before  After
============================== ======= ===========
``workload`` seeds per event   55.4    55.2
``random_phi`` seeds per event 45.0    48.2
12 other draws, mean           55.2    55.6
============================== ======= ===========

Each choice is made when the seed is queued, often before that tile's own
seeds of the event arrive, so some tiles still end with 10 seeds in an event.
Five other load measures averaged 55.5 to 55.7 over the twelve draws.

Short windows (not kept)
------------------------

A seed at column 3, 4, 11 or 12 has its seven columns in one word, so its
window can read 35 words instead of 70. With that change the workload gave
55.7 seeds per event, but ``WAIT0`` and ``WAIT1`` rose to 592 and 554. The
dispatcher spaces window starts, and the weight requests leave at window ends,
so two window lengths put requests of one server less than 12 cycles apart
(134 of 672 requests, 132 of them a short and a long window). The longest wait
was 17 cycles, which would take a few seeds past the 51-cycle latency. Spacing
the predicted ends instead cut the throughput to about 42, because a 70-word
window meets twice the stream's writes of a 35-word one. The change was left
out.

Single-word reads (not kept)
----------------------------

A seed at local column 3 or 4 has all seven of its columns in word 0 of each
row, and one at column 11 or 12 in word 1. We tried reading only that word,
35 SRAM reads a window, and sending the other word of each row to the tile as
zeros. The tile still gets 70 words in at least 70 cycles, but a feeder write
that falls on a zero word no longer holds the window back. The zero words lie
in no ring, so the results do not change.

We judged it on a cycle model of the stream, the seed FIFO, the dispatcher,
the window readers and the tiles' ``tile_ready``, written register by register
from the RTL of 6e685b8 and kept outside the repository. On that RTL the model
gives the testbench's figure on all thirteen draws (the workload and twelve
others from the same generator, pool seeds 1 to 12), and with the reader
change it gives the figures and weight waits of the trial build below exactly.
The model also tried binding a seed of a shared column to a tile only when
that tile's start is granted, the tile taking the oldest event first and its
own seeds before shared ones of the same event.

=================================== ======= =========== ======= ============
Cycle model, 6e685b8                Present Single-word Binding Single-word
                                                                and binding
=================================== ======= =========== ======= ============
``workload`` seeds per event        55.2    54.9        57.4    58.1
13 draws, mean                      55.6    55.7        57.7    58.1
``workload`` ``WAIT0`` / ``WAIT1``  0 / 0   93 / 119    0 / 2   147 / 178
=================================== ======= =========== ======= ============

A trial build of the top testbench with only the window reader changed
(Verilator, on 6e685b8) matched every result, and the workload run failed its
one check on the weight servers::

    448 results of stream items 3 to 10 in 5487 cycles
    FIGURE seeds_per_event 54.9
    WAIT0 = 93, WAIT1 = 119
    ERROR at 37059.300 ns (cycle 41546): weight requests waited: WAIT0 93, WAIT1 119
    BENCH FAIL

The run at random phi gave 47.6 seeds per event against 48.2, with 42 and 106
waiting cycles.

Two things limit the change. Only a quarter of the windows are at those
columns (173 of 672 in the workload), and a single-word window waited 7.1
cycles for writes on average against 15.1 before. In the model the last window
of every steady event is read while the stream waits for its half, with no
write to meet, so nothing is gained where the pace is set. The other is the
weight requests. Read during a stream, a single-word window waits about 9
cycles for writes and a full one about 19, so windows of one server that start
18 cycles apart can end closer than a 12-cycle burst. In the model their
weight requests came as close as 3 cycles apart. Starting windows 26 cycles apart removed nearly all the waits but
brought the model down to 50.5 with binding.

Most of the gain in the table is the binding's. With the start gap raised
from 18 to 19 cycles, binding alone gave 57.2 on the workload, a mean of 57.4
over the thirteen draws and 49.5 at random phi, with no weight waits in any
draw. It has not been built. Taking a tile's own seeds first, whatever their
event, gave only 43.1, as the shared seeds of the older event then wait behind
the next event's own seeds.

Binding at the take
-------------------

A seed at a shared column now waits in a queue of its pair of tiles, four
entries for each of the seven pairs, and is bound to a tile only when one of
the two is granted a start. The granted tile takes from the heads of its own
queue and its two pair queues: the older event first, then its own seed, then
the pair seed queued first. Window starts of one server are 19 cycles apart
instead of 18. Tiles 3 and 4 sit on different servers, so tile 4 leaves their
pair queue to tile 3 in every cycle in which tile 3 requests a start at an open
server 0.

The figures are from Verilator runs of the top testbench on the RTL of 623bbf2,
over the committed draw and the twelve others (pool seeds 1 to 12). All nine
runs pass, and ``signoff run --only design,bench`` passed 14 of 14 and 13 of 13
items. The workload run printed::

    448 results of stream items 3 to 10 in 5267 cycles
    FIGURE seeds_per_event 57.2
    WAIT0 = 0, WAIT1 = 0
    65 results came from the neighbour of the home tile
    BENCH PASS

=================================== ======= ===========
Run                                 Before  After
=================================== ======= ===========
``workload`` seeds per event        55.2    57.2
``random_phi`` seeds per event      48.2    49.5
13 draws, mean                      55.6    57.4
``WAIT0`` / ``WAIT1``, every draw   0 / 0   0 / 0
=================================== ======= ===========

The draws gave 57.2, 57.8, 57.6, 58.1, 58.8, 57.3, 54.6, 58.4, 58.4, 57.7,
56.6, 57.7 and 56.4, the same as the cycle model on every draw. Pool seed 6
stays below 56 (53.6 before).

A trial build with an 18-cycle gap gave 57.4 on the workload but failed the
weight check with ``WAIT0 = 0, WAIT1 = 2``. In the cycle model a window's
weight request caught up with that of the window started before it by at most
7 cycles, at gaps of 18 and 19, over the thirteen draws and the random-phi run.
So the gap is the 12-cycle burst plus 7.

The first build let tile 3 take the seed when both tiles were granted in one
cycle, and tile 4 then fell back to its other queues or lost its grant. It gave
the same figures, but it put server 0's arbiter in front of tile 4's choice. The
present rule costs nothing measurable (pool seed 4 went from 58.6 to 58.8) and
held tile 4 off the pair queue in 5 cycles of the workload run.

The tiles' choice reads a registered key of each queue head (its half and
stamp), not the slot multiplexer. A stand-alone synthesis of ``eid_dispatch``
(Yosys with ABC buffering and sizing, ASAP7 LVT at SS, no wires, ideal clock
at 891 ps) left 356 ps of slack, against 313 ps for 6e685b8. The worst path in
both is the existing loop from a queue count through the arbiter back to the
counts. The dispatcher grew from 8,513 to 12,502 cells in that run, with 781
more flops. These are estimates. The top has not been synthesized, placed or timed
with the change, and coverage and mutants were not run. In the model, tile
queues of six entries gave the same figures, which would save about 340 flops.

Spacing from the first read
---------------------------

The 19 cycles were counted from the grant. A start granted to a tile whose
reader is still busy waits there until the current window ends, and if the
stream stops at that moment, that window meets writes which the next tile's
window, granted 19 cycles later to an idle reader, misses. We swept this with
directed scripts of the top testbench, kept outside the repository. A tile gets
two seeds of a complete event while the next event streams in, and a second
tile of the same server one seed just after the first tile's second grant. The
records start at every beat from 194 to 237 of the streaming event, with four
delays for the second tile, for every ordered pair of tiles of both servers:
48 runs and 4,224 pairs of windows that follow each other on one server. On
the RTL of 623bbf2 the worst runs, tile 3 then tile 0 and tile 7 then tile 4,
printed::

    WAIT0 = 24, WAIT1 = 0
    WAIT0 = 0, WAIT1 = 24

In the worst trial of tile 3 and tile 0, tile 3's start waited in its reader
and made its first read 7 cycles after the grant instead of 2, so the two
first reads came 14 cycles apart. Tile 3's window then met 4 writes more than
tile 0's, which left 10 cycles between the two weight requests.

The dispatcher now waits after each grant until that window's first read,
which the reader registers and sends back, and spaces first reads by 19 cycles
(commit c772194). The closing rule changed too (commit 2a69afa), which moves no
start. The workload and the draws come from Verilator runs of the top
testbench at 2a69afa, and the sweep from c772194. The ``halves_weights`` run
now holds three of the trials, with tiles 3 and 0 and tiles 7 and 4 in each.
Built with the spacing counted from the grant, it fails::

    WAIT0 = 5, WAIT1 = 3
    ERROR at 58869.300 ns (cycle 65996): weight requests waited: WAIT0 5, WAIT1 3

=================================== ========= =========== ======= =======
Spacing counted from                grant, 19 first read, first   first
                                              19          read,   read,
                                                          18      17
=================================== ========= =========== ======= =======
fewest cycles between first reads   14        19          18      17
fewest cycles between last reads    10        13          12      12
largest catch-up by writes          6         6           6       6
waiting cycles over the sweep       112       0           0       0
``workload`` seeds per event        57.2      57.0        57.9    58.1
``random_phi`` seeds per event      49.5      49.1        50.0    49.8
13 draws, mean                      57.4      57.1        57.7    57.8
13 draws, lowest (pool seed 6)      54.6      54.3        55.0    55.2
``busy_tile_interval_cycles``       76.0      76.0        72.0    70.0
=================================== ========= =========== ======= =======

The 18- and 17-cycle columns are trial builds. Apart from the sweep on
623bbf2, no draw, bench run or sweep counted a waiting cycle. A window SRAM is written
in at most two cycles of every nine and never in the cycle of a first read, so
the writes that the earlier window meets and the later one misses number at
most 4 before the later first read and 2 after it, for any spacing up to 19
cycles. That bound leaves 12 cycles between the requests at 18 cycles, exactly
one burst, and 11 at 17, which the sweep did not reach. We kept 19 cycles, one
cycle clear of the burst, at a cost of 0.9 seeds per event on the workload
against 18. The last column of the table comes from a case of the
``halves_weights`` run in which every tile holds four seeds of one event and
the stream has ended.

Spreads at the stated bounds
----------------------------

One draw says little about the spreads that the 56 seeds per event rest on. A
tile with 9 seeds in one event must make up for them in the next, so the hard
cases alternate: 9 seeds on each tile of one server and 5 on the other's, the
other way round in the next event, all at columns that only one tile holds.
Offered one event every 672 cycles with each event's records sent right after
its last beat, 96 such events put the stream 1,051 cycles behind its offers,
and the lag grew by about 11 cycles an event. Offered as fast as the block took
them, they gave 54.8 seeds per event.

The cause was the start spacing. A server started a window at most every 19
cycles, so four busy tiles took a window every 76 cycles and a tile with 9
seeds could not catch up in the next event. The RTL of 542a37f no longer
spaces starts. It spaces the last reads of one server's windows by at least 12
cycles, which keeps the weight requests apart, and a busy tile now takes a
window every 70 cycles.

The workload run now measures several spreads, each from an idle block over
its middle eight events of twelve, and prints the lowest as
``seeds_per_event``. The spreads keep within at most 9 seeds per tile in an
event and 14 in two events running. With 56 seeds in every event that bound
makes each tile's count alternate with its complement to 14. The run holds the
9 and 5 pattern by server, the same by alternate tiles, and three random
counts between 5 and 9 with their complements, at random columns of the home
tile. The pool draw of the earlier runs is still measured and printed, but it
draws each event alone and puts up to 18 seeds on one tile in two events, so it
is left out of the figure. A new ``paced`` run plays the 96 paced events and
fails when the stream falls an event behind or its lag grows by more than 48
cycles from the first half of the run to the second.

The unmended RTL (that of da21a24) fails both runs::

    spread 9 and 5 a tile by server, alternating: 448 results of stream items 15 to 22 in 5495 cycles, 54.8 seeds per event
    FIGURE seeds_per_event 54.8
    ERROR at 74549.792 ns (cycle 83575): spreads: the lowest gives 54.8 seeds per event, 56 required

    paced stream: at most 1051 cycles late (event 96), 517 and 1051 in the two halves
    ERROR at 88219.692 ns (cycle 98900): paced stream: fell 1051 cycles behind, limit 672
    ERROR at 88219.692 ns (cycle 98900): paced stream: the lag grew from 517 to 1051 cycles

On 542a37f both pass::

    spread 9 and 5 a tile by server, alternating: 448 results of stream items 15 to 22 in 5326 cycles, 56.5 seeds per event
    FIGURE seeds_per_event 56.5
    paced stream: at most 1 cycles late (event 1), 1 and 0 in the two halves
    FIGURE paced_stream_lag_cycles 0

===================================== ========= ========
Run                                   da21a24   542a37f
===================================== ========= ========
9 and 5 by server                     54.8      56.5
9 and 5 by alternate tiles            55.0      56.8
random counts, three draws            59.9,     60.7,
                                      57.9,     58.8,
                                      58.7      59.6
pool draw (not in the figure)         57.0      58.4
``seeds_per_event``                   54.8      56.5
``random_phi`` seeds per event        49.1      50.0
``busy_tile_interval_cycles``         76.0      70.0
``paced`` lag after 96 events, cycles 1,051     0
``WAIT0`` / ``WAIT1``                 0 / 0     0 / 0
===================================== ========= ========

The margin is small. Over 30 events of the 9 and 5 pattern by server the rate
stays at 56.5, so the twelve-event spreads show the steady rate.

We also ran spreads outside the bound with directed scripts kept outside the
repository. A tile with 9 seeds in two events in a row needs
2 x (630 + 120) = 1,500 window SRAM port cycles. The 9, 9, 9, 9, 5, 5, 5, 5
pattern moved on by one tile each event gives every tile 9 seeds in four
events running and falls below 56. Nine seeds on one server's tiles in two
events running, then five in two, did not. Its backlog stays within the slack
of the two lighter events, and paced at 672 cycles the stream stayed at most
79 cycles behind.

=========================================== ========= ========
Spread outside the bound                    da21a24   542a37f
=========================================== ========= ========
9 on one server two events running, rate    55.1      56.5
the same, paced lag after 96 events         1,390     67
9, 9, 9, 9, 5, 5, 5, 5 moved by one tile    52.0      53.1
the same, paced lag after 96 events         5,558     3,976
9 and 5 by alternate tiles, paced lag       704       0
=========================================== ========= ========

The rates are over eight events after two from an idle block, as in the
workload. The moving pattern's paced lag grows by about 41 cycles an event.
The runs took 2.0 s (``workload``), 2.6 s (``paced``) and 2.3 s
(``stream_rules``) in the signoff bench build. Coverage, mutants and gate-level
runs were not repeated for these changes.

Result
------

Binding at the take, with last reads rather than starts spaced apart, brings
the lowest of the workload's spreads to 56.5 seeds per event with no weight
waits, against the requirement of 56. The earlier pool draw gives 58.4. The
paced run stays in step with an event every 672 cycles. Figures of the first
three attempts are from Verilator runs of the top testbench at commit 1278f85,
those of the fifth at 623bbf2, those of the sixth at 2a69afa, and the spreads
at 542a37f.
