Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it by hand and ran nothing. The second review also came before
any RTL was written. Its fixes (rows 11 to 15) are already in the specification
as first committed (commit 0c38576), and the RTL was first committed after it
(commit d157da7). Each row below is a fault that held for the plan, with the
fix that the specification now carries and the test or run that covers it.
Test names are runs of the testbenches (``eid_top_tb`` and ``eid_tile_tb``
with ``+test=NAME``) or project scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 1
     - Critical
     - Seeds were tied to events only by a number the stream never carried. After ``rst_n`` alone seeds read the wrong event, an early ``cs_sof`` blocked the seed FIFO for good, and a late seed read a newer event's cells.
     - ``cs_event`` comes with ``cs_sof``; seeds carry ``last`` and ``empty``; each half keeps its event number with complete and closed flags; a seed of an event not held is dropped and counted; a malformed event is discarded and counted
     - ``eid_top_tb`` runs ``stream_rules`` (late seed, short, long and empty events, numbers that wrap past 15) and ``reset_compute`` (numbers that do not restart at 0)
   * - 2
     - High
     - The platform's SRAM model ORs each write into the old word and starts unknown, so results went unknown or mixed two events.
     - The project's own model of the macro replaces the word on a write; the RTL uses read data only in the cycle after a read
     - ``eid_top_tb`` run ``halves_weights`` (both halves rewritten over three events, weights reprogrammed mid-run)
   * - 3
     - High
     - After an even number of register writes a ``rst_n`` pulse left the shadows at reset values; ``presetn`` alone replayed a weight access; one in flight at ``rst_n`` hung ``apb_pready``.
     - Edge detectors reset to the synchronized toggle; every end of ``rst_n`` requests a full reload before the ports open; an access in flight at ``rst_n`` ends with an error; no request is taken during ``presetn``
     - ``eid_top_tb`` runs ``reset_compute`` (even and odd writes, during a weight access) and ``reset_apb``, each with an access in the first cycle after reset
   * - 4
     - High
     - One window SRAM port per tile gives under eight windows per event, so seeds at random phi fall short of 56 per event.
     - No fix within single-port 256x128 SRAMs. The specification states that the 56 seeds per event assume 7 seeds per tile on average and at most 9 in one event; per-tile queues keep one busy tile from blocking the others, and a neighbour relieves a tile with more than 9 windows of an event. The random phi run gives 51.3 seeds per event and fails below 50.0
     - ``eid_top_tb`` runs ``workload`` (``FIGURE seeds_per_event``) and ``random_phi``
   * - 5
     - High
     - The link bus took the synchronous reset, so beats were dropped during a ``rst_n`` pulse and the 10-cycle latency failed after it.
     - The bus stages have no reset, and ``rst_n`` lasts long enough to fill the valid pipeline
     - Every ``eid_top_tb`` run checks the bus each cycle, through ``reset_compute`` and ``reset_both``; the four-state simulation shows ``bus_out_valid`` known
   * - 6
     - High
     - A 45/45 split of the south-edge cycle left 5 ps for real skew between strip and tile flops, so flat timing would fail.
     - The split is 40/40, and the strip flops of tile k hang on tile k's branch of the tree
     - Flat timing of strip-to-tile paths in both directions at SS and FF
   * - 7
     - High
     - Tiles allowed 30 ps between neighbours' clocks, but tiles 3 and 4 part at the tree root and need about 70 ps.
     - Tile constraints allow 70 ps at SS and 50 ps at FF; the bus flop sits at the east edge and the result flop at the west edge
     - Flat timing of hold on every tile-to-tile and edge-stage path at SS and FF, and the script that measures adjacent tiles' clock pin spread
   * - 8
     - High
     - All tiles asked one weight server at once, so half the seeds missed the 51-cycle bound.
     - Window starts of one server's tiles are spaced apart (18 cycles in the plan, 19 from the first read since row 21); the tile requests as soon as the bin is known into a 12-word buffer; the server counts waiting cycles
     - ``eid_top_tb`` run ``workload`` reads ``WAIT0`` and ``WAIT1``; ``eid_tile_tb`` run ``latency`` includes the server's round trip
   * - 9
     - Medium
     - The weight bus brings 16 weights a cycle, so 8 lanes overran and 24 lanes gained nothing.
     - The 12-word weight buffer feeds ``LANES`` weights a cycle, so the hidden layer takes ``ceil(160/LANES)`` cycles
     - Trial synthesis at 8, 16 and 24 lanes (run record); ``eid_tile_tb`` run ``latency``
   * - 10
     - Low
     - Seeds at phi 3 and 68 were dropped because the local column had 3 bits.
     - The local column has 4 bits and phi 3 to 68 is accepted
     - ``eid_top_tb`` run ``edges`` (phi 3, 4, 67, 68 at eta 3 and 8)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 11
     - High
     - A seed that reached the FIFO head before its event's first beat was dropped, and with ``last`` its half never closed, so the stream stopped two events later.
     - A seed waits while its event has not started (modulo-16 order against the last started event); it is dropped only if its event was discarded or is older
     - ``eid_top_tb`` run ``stream_rules`` (seeds sent ahead of their event)
   * - 12
     - High
     - An out-of-range seed carrying ``last`` was dropped without closing its half, which then blocked the stream until ``rst_n``.
     - A half closes when its ``last`` record leaves the FIFO, whatever happens to it, and when a record of a later event reaches the head
     - ``eid_top_tb`` run ``stream_rules`` (out-of-range seed with ``last``)
   * - 13
     - High
     - Fixed 18-cycle slots gave each tile one start per 72 cycles and missed slots while the stream slowed reads, about 40 seeds per event.
     - Any ready tile takes the next start of its server. The starts were spaced 18 cycles apart (19 after the last first read since row 21); since row 29 they are not spaced, and end grants keep the weight requests apart.
     - ``eid_top_tb`` runs ``workload`` and ``random_phi``
   * - 14
     - High
     - A 32-cycle ``rst_n`` was shorter than the APB side's view of it, so a weight access reported as failed could still be done and its late acknowledge ended the next access.
     - ``rst_n`` lasts at least 96 cycles (8 ``pclk`` periods); the weight access is a four-phase handshake, and after reset the compute side waits to see the old request withdrawn
     - ``eid_top_tb`` runs ``reset_compute`` and ``reset_sweep`` at the minimum length
   * - 15
     - Medium
     - After ``presetn`` alone the shadows kept the old enable and bounds; a reload requested while ``presetn`` was low could be lost.
     - Either reset's end sends a full reload, which waits while the other side is in reset
     - ``eid_top_tb`` runs ``reset_apb`` and ``reset_both``

Changes after the first workload run
------------------------------------

The workload run of the first RTL measured 51.1 seeds per event. The causes
and the changes below were reviewed as the plan was, by working the cases
through the specification.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 16
     - High
     - Each tile lost about 5 cycles between windows, because ``tile_ready`` rose only at the end of a window and the dispatcher then took three registered steps to start the next one. The workload reached 51.1 seeds per event.
     - ``tile_ready`` rises 8 words before the end of a window while the back end is idle, and each window reader holds one pending start, so windows of one tile follow each other with no idle cycle. This gave 55.4.
     - ``eid_top_tb`` run ``workload``; ``eid_tile_tb`` run ``interval``
   * - 17
     - High
     - With the stated spread a tile that gets 9 seeds in two events running holds the stream, and a cycle model with no dispatch overhead at all reaches only 56.8 seeds per event on the workload draw, 53.3 to 58.3 over other draws.
     - A seed at local column 11 of a tile, or 4, also fits the neighbouring tile with the same cells. The dispatcher sent it to the less loaded of the two when it was queued. Since the change reviewed below it waits in a queue of its own until one of the two tiles takes it.
     - ``eid_top_tb`` runs ``workload`` and ``random_phi``; the bench accepts either tile for such seeds
   * - 18
     - Medium
     - A record that arrives after its own event's ``last`` record could be queued in the cycle its half is released, and would then read the next event's cells.
     - A record whose half is already closed is dropped and counted.
     - ``eid_top_tb +test=stream_rules`` sends 131 records after their event's ``last`` record, right after it, 40 cycles later and in every cycle from 16 before to 2 after the release of the half, and checks that none returns a result and that ``CNT_DROPPED`` rises by exactly 131
   * - 19
     - High
     - Even with balancing the workload reached 55.2 seeds per event, because a window's 70 reads and the stream's 120 writes fill 91% of each SRAM port and leave little for the spread of seeds over tiles.
     - Reading only one word of each row for seeds whose seven columns lie in one word was tried twice and not kept, because windows of two lengths made weight requests wait. A seed of a shared column is now bound to a tile only when one of its two tiles takes it, with window starts 19 cycles apart, which gave 57.2 seeds per event (57.0 after row 21). The start spacing was later replaced by end grants (row 29).
     - ``eid_top_tb`` run ``workload`` (``FIGURE seeds_per_event``); run record of the throughput work

Review of the dispatcher change
-------------------------------

Binding a shared seed when a tile takes it changes the dispatcher's queues,
its take order and the release of the halves, so the changed specification
was reviewed again in the same way, by a reviewer who had no part in the
change and was given only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 20
     - Critical
     - The halves table counted only the tile queues as holding a half. A shared seed of the older event that waits past both tiles' windows would let the half be released and overwritten, and its window would then read the next event's cells.
     - The RTL already counted the shared queues and the starts held in the readers. The specification now says so, and assertions in the dispatcher and the window reader check that no queued, started or read seed loses its half.
     - ``eid_top_tb +test=halves_weights``: a shared seed of the older event keeps its half while the newer event's records arrive 40 cycles late
   * - 21
     - Medium
     - The 19-cycle spacing was counted from the grants. A start held in a busy reader while the stream ended brought two first reads of one server 14 cycles apart and made weight requests wait up to 24 cycles.
     - A server's next grant waited for the first read of the previous window and came at least 19 cycles after it. Since row 29 the starts are not spaced, and the last reads of one server's windows are granted 12 cycles apart, so writes no longer move the requests closer.
     - ``eid_top_tb +test=halves_weights``: starts held in busy readers as the stream ends, ``WAIT0`` and ``WAIT1`` stay 0
   * - 22
     - Medium
     - With four busy tiles a server starts each tile every 76 cycles, against the requirement's 70 cycles per seed.
     - The 70 cycles are the tile's own rate, which the tile bench measures. Since row 29 a server's busy tiles also start every 70 cycles, because the end grants settle the four tiles at ends 12 cycles apart instead of spacing the starts.
     - ``eid_tile_tb +test=interval``; ``eid_top_tb +test=halves_weights`` (``FIGURE busy_tile_interval_cycles``)
   * - 23
     - Low
     - The interface row said a shared seed goes to the first of its two tiles granted a start, but a tile granted first may take its own seed of the same event instead.
     - One rule under Results: either tile may compute a shared seed.
     - ``eid_top_tb +test=halves_weights``: a shared seed taken by the tile granted second
   * - 24
     - Low
     - The older of two held events was not defined, and after eight discarded events in a row the closing rule, which compared event numbers, closed the newer half on the older event's records and dropped its seeds.
     - The older half is the one whose event started first. The closing rule now closes a complete half on a record of the event in the newer half or of an event not yet started.
     - ``eid_top_tb +test=halves_weights``: events 15 and 0, and events 3 and 12 after eight discarded events with a lost ``last`` record
   * - 25
     - Low
     - Two records of one event with the same ``seed_id`` could not be matched to their results, since results of different tiles come in any order.
     - The interface says that ``seed_id`` is not checked and that results with equal tags may come in either order.
     - ``eid_top_tb +test=halves_weights``: a repeated ``seed_id``

Repairs after release 1.0
-------------------------

Five defects were found in the released RTL. Each was mended at its cause,
with a test that fails on the released RTL and passes on the repaired one.
The changed specification was then reviewed as the plan was, by a reviewer who
had no part in the change and was given only the requirements, the
specification and the interface (rows 31 to 37).

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 26
     - High
     - After a window with the back end idle, ``tile_ready`` fell for two cycles (L+3 and L+4 after the last word in L) with no window started, and the top could start the next window in that dip.
     - Sums that an idle back end takes at once no longer count as waiting, so ``tile_ready`` stays high from its rise to the next first word. The window reader asserts that a first word reaches the tile only while its ``tile_ready`` is high.
     - ``eid_tile_tb``: a check in every run that ``tile_ready`` falls only just after a first word, and the directed windows of run ``edges +ready_hold``; ``eid_top_tb``: the reader's assertion in every run (it fired in ``workload`` on the released RTL)
   * - 27
     - High
     - ``rst_n`` during an APB weight write, with the other server in a burst, left SRAM 0 with the new word and SRAM 1 with the old one, because each server took the access on its own.
     - Both servers take the access in the same cycle, the first in which neither is in a burst, and grant no burst while it waits.
     - ``eid_top_tb +test=weight_reset``: ``rst_n`` swept over 180 weight writes and reads with either server busy, both SRAMs compared through results
   * - 28
     - High
     - After nine or more cut events in a row, records that lag the stream were taken for events not yet started, because the dispatcher compared event numbers modulo 16 with the last start. Event 13's seeds were computed on the event 13 sixteen events later.
     - The dispatcher keeps a list of the events started after the last record's event, and a record belongs to the first listed event of its number. While the list (16 events) is full the next first beat waits.
     - ``eid_top_tb +test=stream_rules``: 9, 10, 12 and 15 cut events with lagging records, a stray first beat with an out-of-order number, and runs of cut events that fill the list
   * - 29
     - High
     - With the stated spread (9 seeds on each tile of one server and 5 on the other's, swapped every event) the block reached 55.1 seeds per event and fell 1,059 to 1,349 cycles behind a stream paced at 672 cycles, because a server started a window at most every 19 cycles.
     - Window starts are no longer spaced. The last read of a window waits for an end grant, one reader of a server at a time and 12 cycles apart, which keeps the weight requests from waiting. The specification states the spread as at most 9 per tile in one event and 7 per tile on average over every two consecutive events, with each event's records arriving by its last beat.
     - ``eid_top_tb +test=workload`` (``FIGURE seeds_per_event``, the lowest of five spreads at these bounds) and ``+test=paced``
   * - 30
     - Medium
     - ``STATUS.COMPUTE_RESET`` read 0 just after ``presetn`` while ``rst_n`` was still asserted, and a ``WMEM_CMD`` then ended with an error.
     - The ``pclk`` synchronizer of the compute reset resets to "in reset".
     - ``eid_top_tb +test=reset_both``: both resets from power-on and ``presetn`` pulsed inside a long ``rst_n``, ``STATUS`` read from the first access
   * - 31
     - Critical
     - In the first form of row 28's fix, records were placed by a distance in event numbers. A stray first beat numbered 5 cut by event 4 left every later half 16 numbers beyond its records, so every later seed was dropped.
     - The list of started events of row 28, which binds by number to the first listed event.
     - ``eid_top_tb +test=stream_rules``: the stray first beat with an out-of-order number
   * - 32
     - High
     - The same first form restarted its count after a distance of 240, after which records of an old event could bind to a new event of the same number.
     - No restart. The list holds 16 events, and the next first beat waits while it is full.
     - ``eid_top_tb +test=stream_rules``: runs of 16, 17 and 20 cut events with lagging records
   * - 33
     - Medium
     - After a compute reset, a lagging record of the event before the first new one closed the new event's half under the first form.
     - Under the list a record that is neither the anchor's nor listed closes nothing.
     - ``eid_top_tb +test=stream_rules``: a record from before a compute reset
   * - 34
     - Medium
     - The specification did not say how a granted tile is kept from a second grant now that starts are not spaced, and read as if the dispatcher's copy of ``tile_ready`` followed the tile alone.
     - The specification states that the strip copy is low while the reader holds a start or has made fewer than 16 reads, and that a granted tile is left out of the next 3 cycles' grants.
     - The window reader's assertions (no start while one is held, none before 16 reads) in every ``eid_top_tb`` run
   * - 35
     - Medium
     - Records that lead the stream by more than 7 event numbers are dropped, which the interface did not say.
     - The specification and the interface state the limit of 7.
     - ``eid_top_tb +test=stream_rules``: records ahead of the stream by 1 to 7 numbers and by 8
   * - 36
     - Low
     - A reader that holds the end grant while cut events write its SRAM in every cycle also holds the last reads of its server's other readers.
     - No fix. It needs a long run of cut events, costs time only, and the specification says so.
     - none
   * - 37
     - Low
     - Several register sentences were unclear or in conflict: the error outcome of an access done before ``rst_n``, the length of ``COMPUTE_RESET`` after ``presetn``, waits behind bursts that an access delayed, the shadow delay during a compute reset, and a leftover sentence on start spacing in the tile's front end.
     - The interface and specification were reworded.
     - none (documents)
   * - 38
     - Medium
     - The seed FIFO holds 16 records and an event's records wait while it is written, so most of its 56 records enter only after its last beat, which leaves a tile with 9 seeds little of its margin.
     - No change. The figure of 56 is measured with each event's records offered right after its stream, which is what the assumption means by arriving.
     - ``eid_top_tb +test=workload`` and ``+test=paced``

Pair seeds at the spread bound
------------------------------

With seeds at any column of their home tile, a pair seed went to whichever of
its two tiles took it first, and at the stated spread one tile of a loaded pair
could compute 10 windows of an event, so the block fell short of 56 seeds per
event. The dispatcher now counts the windows bound to each tile in each half,
lets a neighbour take a pair seed only once the half is closed, and orders the
heads so that pair queues drain. That change was reviewed in the same way
(rows 39 to 44).

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 39
     - High
     - A neighbour with fewer windows could take pair seeds up to one below the home tile's count. In a spread within the bound tile 2 took three in the even events (8 windows) and had 9 homed in the odd ones, 17 windows in two events, or 1,430 port cycles against 1,344.
     - A neighbour takes a pair seed only while fewer than 6 windows of the event are bound to it, so a tile computes at most 9 + 6 windows in two events in a row within the stated spread.
     - The home count check at the end of every ``eid_top_tb`` run (at most the larger of 6 and the tile's home count), with its check of two events in a row, and the workload's spread with seeds at every column of their home tile
   * - 40
     - High
     - Nine seeds of tile 3 at phi 35 with their records first fill the four-entry pair queue, and the fifth record waits at the FIFO head while tile 3 frees one slot a window. The 47 records behind it, for seven other tiles, wait about 300 cycles.
     - A pair seed that finds its pair queue full goes to its home tile's queue.
     - ``eid_top_tb +test=workload``: the spread with one tile's pair seeds first in the records
   * - 41
     - Medium
     - The interface still said that the choice between the two tiles of a pair seed is free, so a bench written from it would accept a tile with 10 windows.
     - The interface states the bound that the result's tile field shows.
     - The home count check in every ``eid_top_tb`` run
   * - 42
     - Low
     - The specification did not say when a half's counts clear. Counts carried over from event N would let a tile take seeds of event N+2 beyond the bound.
     - A half's counts clear when it is released and when an event starts in it.
     - The home count check over the workload's spreads, whose events reuse each half
   * - 43
     - Low
     - The definition of a pair seed named columns 12 and 3, which the home tile rule never gives, and one example read a pair seed homed on tile 2 at column 11 or 12.
     - The specification names column 11 of tiles 0 to 6 and column 4 of tiles 1 to 7.
     - none (documents)
   * - 44
     - Low
     - The interface said that tile 4 leaves a shared seed to tile 3, which tile 3 may not take before the half is closed.
     - The interface says only that tile 4 does not take it in that cycle.
     - none (documents)
