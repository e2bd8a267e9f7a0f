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

Result
------

The workload gives 55.2 seeds per event with no weight waits, 0.8 short of the
requirement, after three attempts. It stays open in ``signoff/pending``.
Figures are from Verilator runs of the top testbench at commit 1278f85.
