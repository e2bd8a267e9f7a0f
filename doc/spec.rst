Cribyn-EID specification
========================

Cribyn-EID picks out electron candidates in one quadrant of the calorimeter.
For every seed it sums the energies of a 7x7 window in five sampling layers
over four concentric square rings, normalizes the 20 ring sums by the total
energy, and runs a 20-8-1 perceptron that returns a 16-bit discriminant and an
accept bit. The chip carries four blocks, one per quadrant. A block receives
one event every 672 cycles of its 1.122 GHz compute clock (24 bunch crossings
of 28 cycles) and must process 56 seeds per event.

The block is built as two levels in ASAP7. The top, ``eid_top``, holds the ten
256x128 SRAMs, the stream feeder, the seed FIFO and dispatcher, eight window
readers, two weight servers, the result collector, the APB register file and
the link bus edge stages. Eight identical copies of ``eid_tile`` do the
arithmetic. A tile holds no memory macro.

Ports, registers and the outcome of every conflict are given in the Cribyn-EID
interface description. This document gives the arithmetic, the data
flow, the resets, the clocking and the floorplan.

Event data
----------

Each sampling layer of the quadrant is 12 eta rows by 72 phi columns. A window
SRAM word holds eight consecutive phi cells of one row and layer as 16-bit
unsigned energies, cell 0 in bits 15:0, so a row is nine words.

The cell stream sends an event as 270 beats of two words each, in layer, row
and word order. Stream word ``n`` of an event is word ``n mod 9`` of row
``(n / 9) mod 12`` of layer ``n / 108``. Beat ``b`` carries words ``2b`` (in
``cs_data[127:0]``) and ``2b+1`` (in ``cs_data[255:128]``), so a beat can
straddle two rows. The first beat of an event has ``cs_sof`` set and carries
the event number on ``cs_event[3:0]``.

Tile ``k`` covers phi columns ``8k`` to ``8k+15``, which are words ``k`` and
``k+1`` of each row. Stream word ``j`` of a row is written to the window SRAM of
tile ``j`` as its word 0 and to that of tile ``j-1`` as its word 1, where such a
tile exists. A tile's SRAM holds 120 words of an event at address
``half*128 + layer*24 + row*2 + word``. Addresses 120 to 127 of each half are
never written.

Halves
~~~~~~

Every window SRAM is split into two halves, and the halves of all eight SRAMs
are managed together. The feeder writes event N+1 into one half while the tiles
still read event N from the other. Each half has this state:

========== =====================================================================
Field      Meaning
========== =====================================================================
held       the half holds an event (from its first beat until release)
event      the event number taken from ``cs_event`` with ``cs_sof``
complete   all 270 beats were written
closed     the event's seeds are over (see below)
in use     a seed of this half waits in a tile queue or a pair queue, has been
           taken by a tile and waits in its window reader, or is being read
========== =====================================================================

A half is released (``held`` cleared) in the cycle after it is complete,
closed and not in use, so never before the last read of its last window. The
feeder writes events into the halves in turn. It keeps a write pointer that
moves to the other half when an event completes, and it waits with
``cs_ready`` low until the half under the pointer is free. Of two held halves,
the older is the one whose event started first.

Stream rules
~~~~~~~~~~~~

An event is complete after exactly 270 beats with no ``cs_sof`` among beats 2
to 270. The feeder handles the other cases as follows.

* A beat with ``cs_sof`` while an event is being written ends that event. The
  unfinished event is discarded and counted in ``CNT_DISCARDED``, and the new
  event starts in the same half.
* Beats without ``cs_sof`` while no event is being written (after a completed
  event, or after reset) are dropped. Each unbroken run of such beats counts
  once in ``CNT_DISCARDED``. A run ends only at a beat with ``cs_sof`` or at
  ``rst_n``, so idle cycles do not end it. Stray beats do not lower
  ``cs_ready``. So an event of more than 270 beats keeps its first 270 beats
  and is counted as complete, and its extra beats count as one discarded
  event.
* A discarded event is not held, so its seeds are dropped.

Seeds
~~~~~

A seed record (``seed_data[24:0]``) names its eta row (3 to 8) and phi column
(3 to 68), its eta bin, a 6-bit seed identifier and its event number. Records
arrive in event order (modulo 16). The last record of an event has ``last`` set,
and an event without seeds sends one record with both ``empty`` and ``last``
set. Every event sends at least one record, a cut one too, unless the next
first beat resends it under its number. Otherwise 16 events without records
stop the stream until a record arrives. An event never carries the number of
the complete event before it.

A seed's home tile is ``k = (phi - 4) / 8`` (integer division), limited to 0
to 7, at local column ``c = phi - 8k``, which lies between 3 and 12. Its window
is both words of rows ``eta-3`` to ``eta+3`` in each of the five layers, read in
layer, row and word order: 70 words.

Columns 11 and 12 of tile k are columns 3 and 4 of tile k+1, so a seed there
fits either tile with the same cells. We call it a pair seed. By the home tile
rule it sits at column 11 of tiles 0 to 6 or at column 4 of tiles 1 to 7. The
dispatcher keeps eight
tile queues of eight entries and seven pair queues of four, one for each pair
of neighbouring tiles. A pair entry keeps the lower tile's column, 11 or 12;
bit 3 of that column is always 1 and is set when the entry is read rather than
stored. A pair seed waits in its pair's queue and is bound to a
tile only when one of the two is granted a window start and takes it under the
rules below. A pair seed that finds its pair queue full goes to its home
tile's queue instead, like every other seed. The result names the tile that
computed the seed.

The dispatcher counts, for each tile and half, the windows bound to the tile:
the queued seeds whose home it is, plus the pair seeds it has taken from a
neighbour, less those that its neighbours have taken from it. A half's counts
clear when the half is released and when an event starts in it. A pair seed's
home tile may always take it. The other tile of the pair may take it only once
the half is closed, when every seed of the event has been counted, and only
while its count for that half is lower than the home tile's and either lower
than 6 or the home tile's count is above 9. Such a move never raises the
larger of the two counts. So a tile computes no more windows of an event than
the largest number of seeds that one tile is home to in that event. Within the
stated spread (see Capacity) no count exceeds 9, so a tile that takes ends at
6 or fewer and computes no more than the larger of 6 and the number homed on
it. It therefore computes at most 9 windows in one event and at most 15 in two
events in a row, 1,290 port cycles against the 1,344 of two events. For
example, with 9 seeds homed on each of tiles 2 and 3 and 5 on tile 1, tile 1
may take one pair seed homed on tile 2 once the half is closed, and neither
tile 2 nor tile 3 computes 10 windows of that event. Beyond the spread a
neighbour also relieves a tile with 10 or more: with 12 seeds homed on tile 3,
3 of them at column 4, and 8 on tile 2, tile 2 takes two of those pair seeds
and each computes 10.

A tile that is granted a start takes one entry from the heads of three queues:
its own and the queues of its pairs with tile k-1 and tile k+1, leaving out a
pair head that the rules above do not let it take. It takes the
entry of the older half first. Within one event it takes a pair entry homed on
it first, then its own entry, and a pair entry homed on its neighbour last. A
pair entry homed on it waits behind its own entries while the neighbour could
take it under the rule above and the pair queue
has room, so that the neighbour can take it once the half is closed. Of two pair entries of one rank it takes
the one queued first. The dispatcher
keeps one bit that names the older half, set whenever only one half is held,
so the order needs no event numbers. For example, if tile 2 has a seed of event
6 at the head of its own queue and a seed of event 5 homed on tile 2 at the
head of the queue it shares with tile 3, it takes the seed of event 5 and
reads it at column 11. Had both seeds been of event 5, tile 2 would also
have taken the pair seed first, unless tile 3 could take it and the pair
queue had room. Taking the pair seeds first keeps the pair queues short, so
that entries queued behind them are not held up. Taking the older event first matters
because event N+2 can only be written once every window of event N has been
read. Queue order between pair entries comes from a 5-bit stamp compared
modulo 32, so two pair seeds queued 16 or more pair seeds apart may be taken in
the other order. That costs time but loses nothing.

Tiles 3 and 4 belong to different weight servers, so both can be granted in the
same cycle, and both may want the head of their common pair queue. To avoid
that, tile 4 does not take from that queue in a cycle in which tile 3 requests
a start and server 0 can grant one. Tile 4 then requests and chooses among its
own queue and the queue it shares with tile 5 only. Tiles of one server are
never granted in the same cycle, so no entry is taken twice, and every grant
finds an entry.

The dispatcher looks at the record at the head of the seed FIFO. Event numbers
come round every 16 events, and cut events can take the stream any number of
events ahead of the records, with numbers that need not follow each other. So
the dispatcher keeps a list of the events started after the anchor, in start
order, with their numbers. The anchor is the event of the last record that left
the FIFO. After a compute reset there is no anchor and the list starts empty.
A record of the anchor's number belongs to the anchor. Any other record
belongs to the first event of its number in the list, because records arrive
in event order. Each half knows whether it holds the anchor or which place in
the list its event has. When a record of a listed event leaves the FIFO, that
event becomes the anchor and the list drops it and every event before it.
For example, with the records at event 3 and events 4 to 12 cut short before
event 13 completes, the list holds events 4 to 13, a record of event 4 finds
event 4 first in the list and no half holding it, and event 13's records, once
those of events 4 to 12 have left, find event 13's half.

A first beat that cuts an event of the same number takes that event's place
in the list, or becomes the anchor when the cut event was the anchor, so an
event that the source resends after cutting it gets its records, which the
source sends once.

The list holds 16 events. While it is full, a first beat waits in the
feeder's input register with ``cs_ready`` low until a record moves the anchor
on. A record of the event being written is then dropped, because the waiting
first beat will cut that event, also when that first beat resends the event. A record that is neither the anchor's nor
listed while the list is full shows that the records have passed every listed
event, for example after cut events that sent no records, from a source that
leaves out the rule above. The last listed
event then becomes the anchor, the list is emptied, and the record is judged
again in the next cycle.

Let ``L`` be the number of the event that most recently started and ``e`` the
record's event. The record is handled by the first rule that applies:

1. ``e`` is held in a half that is complete and the record belongs to it: the
   record leaves the FIFO. A seed in range goes to its home tile's queue, or a
   pair seed to its pair's queue, and the record waits while that queue is
   full. A seed out of range is dropped and counted. An empty record does
   nothing more. A seed that arrives after its half was closed breaks the
   stream rules, and it is dropped and counted, because the half may be
   released at any time.
2. The record belongs to the event being written, and no first beat waits: the
   record waits.
3. The record's event is neither the anchor nor listed, and the list is full,
   or no event has started since reset, or ``(e - L) mod 16`` lies between 1
   and 7: the event has not arrived yet and the record waits. So a source that
   sends records ahead of the stream must not skip more than 7 event numbers,
   and neither may the stream after a run of events that sent no records,
   because after the list is emptied the record is judged against the last
   listed event.
4. Otherwise the event was discarded, never streamed or is older than the
   anchor. The record leaves the FIFO and a seed is dropped and counted (empty
   records are not counted).

A half is closed when a record of its event that has ``last`` set leaves the
FIFO, whatever happened to the record. It is also closed while a record of a
later event is at the FIFO head and the half is complete, because records
arrive in event order. A later event is one listed after the half's event, or
one that has not arrived yet (rule 3). A half whose event is older than the
anchor is closed by any record of the anchor or of a listed event. The second
rule keeps a lost ``last`` from holding the half for good.

Neither the take order nor the closing rules compare the held events' numbers
with each other, because eight discarded events in a row bring them round. For
example, with event 3 complete in one half and events 4 to 11 cut short in the
other, event 12 completes there and ``(3 - 12) mod 16`` is 7, yet event 3 is
the older.

Capacity
~~~~~~~~

A window SRAM has one port. Per event it takes 120 feeder writes and 70 reads
per window. A feeder write takes the port first, and the read waits a cycle.
While an event streams in, each SRAM is written in 2 of every 9 cycles, so a
window read during the stream takes about 90 cycles. Events cut after a few
beats each restart at row 0, so a run of them can write window SRAM 0 in every
cycle and hold its reads for as long.

The dispatcher starts the windows of the four tiles of one weight server in
round-robin order, and any ready tile can take the server's next start, in any
cycle. It sees each tile through the strip copy of ``tile_ready`` that the
window reader registers, which is high only while the tile's own
``tile_ready`` is high and the reader can take a start: idle, or with 16 reads
of its window made and no start held. A start reaches the reader 1 cycle after
its grant, the strip copy falls 2 cycles later and the dispatcher's registered
copy 1 cycle after that, so a granted tile is left out of the next 3 cycles'
grants and is never granted twice for one opening.

The loop from one window of a tile to its next runs as below when no feeder
write falls on the last words and the end grant (see below) has come. Each
feeder write to the tile's SRAM in these cycles delays the later steps by one
cycle.

====== ==================================================================
Cycle  Step
====== ==================================================================
r      the reader reads word 61 of the current window
r+2    word 61 is at the tile input
r+4    ``tile_ready`` rises at the tile output
r+5    the strip copy of ``tile_ready`` rises
r+6    the dispatcher's copy rises, and the start is granted
r+7    the start reaches the reader, which holds it while it reads
r+8    last read of the current window (word 69)
r+9    first read of the next window
====== ==================================================================

An idle reader makes its first read 2 cycles after the grant.

The weight requests set the spacing at the other end of a window. A tile sends
its request 7 cycles after the last read of its window, so two requests of one
server are as far apart as the two windows' last reads, and the later one
waits unless they are at least 12 cycles apart, the length of a burst. The
last read of a window therefore waits for an end grant from the dispatcher. A
reader asks for it from word 60 on, and a server's grant goes to one reader at
a time, round-robin. The dispatcher sees a last read 2 cycles after it (the
reader and the dispatcher each register it), a grant reaches the reader 1 cycle
after it is made, and the reader can make its last read in the next cycle. So
the dispatcher makes the next grant 8 cycles after it has seen the last read,
which puts the two last reads 12 cycles apart. A grant that is free when asked
for arrives before word 69 is due and costs no cycle. Otherwise the reader
holds its last read until the grant comes, which shifts that tile's later
windows, so the four tiles of a server settle at ends at least 12 cycles
apart. Last reads of one server are thus at least 12 cycles apart whatever the
feeder writes, also with cut events, and weight requests wait only behind an
APB weight access (see Top). A reader that holds the grant while feeder writes
hold its own reads also holds the last reads of the server's other readers, so
a long run of cut events that writes one window SRAM in every cycle stalls the
ends of all four windows of that server.

With all four tiles of a server busy and no stream, each tile starts a window
every 70 cycles, which the top testbench prints as
``busy_tile_interval_cycles``. That is also the tile's own rate
(``seed_interval_cycles`` of the tile testbench), the rate that the
requirement sets for a tile.

A tile's window SRAM port limits how seeds may spread. A tile with ``s`` seeds
in an event needs ``70s`` reads, and its half is needed again only for event
N+2, so the reads of event N can run on while event N+1 is written, which
takes another 120 port cycles. Nine seeds need 630 reads, and 804 cycles less
those 120 writes leave 684, so one event of 9 fits. A tile that keeps 9 seeds
an event for several events in a row needs 750 port cycles each time against
the 672 of an event, so the stream slips and later events wait.

The 56 seeds per event therefore assume that seeds spread over the tiles at
most 9 per tile in one event and 7 per tile on average over every two
consecutive events, that is at most 14 per tile in any two events in a row.
They also assume that each event's records arrive by its last beat. The bound
counts seeds at their home tile, at any of their columns, and the pair rules
in Seeds keep the windows that a tile computes within 9 in one event and 15 in
two events in a row. A tile
with more seeds holds the stream, and later events slip. The top testbench
measures the seeds per event over spreads at these bounds and reports the
lowest, and a second run with seeds at random phi reports its own figure.
Random phi lies outside the stated spread, and there the block must still
reach 50.0 seeds per event.

Arithmetic
----------

All values are integers. ``>>`` is an arithmetic shift (floor division by a
power of two). The reference model (model/eid_model.py) follows these formulas
bit for bit.

Ring sums
~~~~~~~~~

Window word ``n`` (0 to 69) is word ``w = n mod 2`` of window row
``r = (n / 2) mod 7`` of layer ``l = n / 14``. Its cell ``i`` (0 to 7) lies in
local column ``8w + i``. With ``dr = r - 3`` and ``dc = 8w + i - c``, a cell
with ``|dc| <= 3`` belongs to ring ``max(|dr|, |dc|)`` of layer ``l``, and the
other cells belong to no ring. The ring sums are

``s[4l + q] = sum of the energies of ring q of layer l``, for ``q`` 0 to 3,

at most 21 bits, and the total energy ``E`` is the sum of the 20 ring sums, at
most 24 bits.

Reciprocal
~~~~~~~~~~

For ``E > 0`` let ``m`` be the position of the leading one of ``E`` (0 to 23).
The reciprocal is

``R = min(65535, floor(2^(m+16) / E))``,

which lies between 32768 and 65535. The tile left-aligns ``E`` to
``E' = E << (23 - m)`` and forms ``min(65535, floor(2^39 / E'))`` by a
restoring digit recurrence at two quotient bits a cycle, which gives the same
value. The cap matters only where ``E`` is a power of two.

Normalization
~~~~~~~~~~~~~

Each ring sum becomes an unsigned 8-bit input

``x[i] = min(255, (s[i] * R + 2^(m+7)) >> (m+8))``,

rounded half up. ``E = 0`` gives ``x[i] = 0`` for every ring. The tile left
aligns ``s[i]`` by the same ``23 - m`` and takes
``((s[i] << (23 - m)) * R + 2^30) >> 31``, saturated to 255, which is the same
value.

Weight bin
~~~~~~~~~~

``Eh = E >> 8`` (16 bits) is compared with the three 16-bit bounds ``B0``,
``B1`` and ``B2`` of the register file. ``et_bin`` is the number of bounds with
``Eh >= Bk`` (0 to 3), so ascending bounds give the usual bins. The weight bin
is ``bin = eta_bin * 4 + et_bin``.

Perceptron
~~~~~~~~~~

The weights of a bin are 12 words at weight address ``bin * 16``:

=========== ====================================================================
Word        Contents (bit ranges)
=========== ====================================================================
0           hidden bias ``b[j]``, INT16, bits ``16j+15:16j`` for neuron j 0 to 7
1 + q       hidden weights for inputs ``2q`` and ``2q+1``, q 0 to 9: ``w[j][2q]``
            INT8 in bits ``8j+7:8j``, ``w[j][2q+1]`` INT8 in bits ``8j+71:8j+64``
11          output weights ``v[j]`` INT8 in bits ``8j+7:8j``, output bias
            ``b_o`` INT16 in 79:64, hidden shift ``s_h`` in 83:80, output shift
            ``s_o`` in 87:84, threshold ``T`` INT16 in 103:88, bits 127:104
            unused
=========== ====================================================================

Words 12 to 15 of each bin are unused. With ``rnd(s) = 2^(s-1)`` for ``s > 0``
and ``rnd(0) = 0``, the hidden layer is

``h[j] = clamp(0, 255, (b[j] + sum over i of w[j][i] * x[i] + rnd(s_h)) >> s_h)``

and the output layer is

``d = clamp(-32768, 32767, (b_o + sum over j of v[j] * h[j] + rnd(s_o)) >> s_o)``,

``accept = (d >= T)``, both signed. The hidden sum needs 22 bits and the output
sum 21 bits, so no intermediate overflows.

Result
~~~~~~

A result word carries the seed's tag (seed identifier, event and tile), the
``et_bin``, ``accept`` and ``d`` (see the interface description, Results).

Tile
----

A tile accumulates one window while its back end finishes the previous seed.

Front end
~~~~~~~~~

The window words enter on ``win_valid``/``win_data`` with gaps allowed; the
first word of a window also carries ``seed_valid`` and ``seed_param``. The ring
accumulator classifies the word's eight cells, adds them into four partial
ring sums, and adds those into the four ring accumulators of the current layer
and into ``E``. When the seventieth word has been added, the 20 sums, ``E`` and the seed's
tag and eta bin pass to the back end as soon as it is free.

``tile_ready`` says that the tile can take a whole new window right after the
current one, so a window is never stalled once started. With no window in
progress it is high when no finished sums wait. During a window it rises once
word 61 has reached the accumulator and the back end is idle. Nothing but the
current window can then feed the back end, so its sums move on at its end, and
the next window's first word can follow its last word directly. Sums that the
idle back end takes as soon as they are offered do not count as waiting, so
once high ``tile_ready`` stays high until the next first word. The early rise
hides the top's dispatch loop. The end grants, not the opening point, keep the
weight requests of one server apart.

Back end
~~~~~~~~

The back end takes the next seed's sums once the previous seed has reached its
hidden requantization, so two seeds overlap only in the output layer.

================================================ ======== ========
Step                                              Plan     8 lanes
================================================ ======== ========
Input register and ring adder tree                3        3
Last accumulate, total E, leading one, bin        2        2
Reciprocal at two bits a cycle                    9        9
Ring normalization (four multipliers)             6        6
Hidden layer                                      10       20
Hidden requantization and ReLU                    2        2
Output layer, shift and threshold                 3        3
Result queue and chain stage                      2        2
Total, last window word in to result out          37       47
================================================ ======== ========

The plan's column is at 16 lanes. ``LANES`` is 8 in this design, because 8
comes nearest the estimate of 27,000 cells. Synthesis of commit f6ad53a gives
37,793, 41,457 and 45,414 cells per tile at 8, 16 and 24 lanes (section Size).
The tile testbench measures 46 cycles at 8 lanes, against the limit of 51.

The tile sends ``wgt_req`` with its bin as soon as ``et_bin`` is known and keeps
the 12 words that return in a 12-word weight buffer. The MAC reads ``LANES``
weights a cycle from the buffer (``LANES/8`` inputs for all eight neurons), so
the hidden layer takes ``ceil(160/LANES)`` cycles. ``LANES`` is 8, 16 or 24. A
request that waits at the server delays the result but loses nothing.

The result goes into a two-entry result queue. The result chain stage at the
tile's west edge passes a result arriving from the east first, and otherwise
sends the oldest entry of its own queue. The back end stalls while the queue is
full.

Latency
~~~~~~~

The tile latency is counted from the cycle in which the last window word is at
the tile's ``win_valid`` port to the cycle in which its result is at
``res_out_valid``, with no other result on the chain and a weight server that
answers without contention. Without contention the server's first word is at
the tile's ``wgt_valid`` port 6 cycles after ``wgt_req`` is at the tile's port,
and the 12 words follow on consecutive cycles. The latency must be at most 51
cycles, and a tile must take a new window every 70 cycles.

Link bus
~~~~~~~~

The link bus passes ten flop stages: one at the west edge of the top, one in
each tile at its east edge, and one at the east edge of the top. Its latency
is exactly 10 cycles and the block never changes its data. The bus flops have
no reset, because the link keeps running while this block is reset.

Top
---

================= ==============================================================
Unit              Function
================= ==============================================================
eid_feeder        input register under the stream pins, one stream word a cycle
                  into one or two window SRAMs (a beat at most every second
                  cycle), half state, discard rules
eid_seed_fifo     16-entry FIFO behind ``seed_valid`` and ``seed_ready``
eid_dispatch      the rules above, eight tile queues of eight entries, seven
                  pair queues of four, round-robin starts, last window reads
                  of one server at least 12 cycles apart
eid_window_reader one per tile: reads the 70 window words of a seed and sends
                  them to its tile, owns its SRAM port, the feeder's writes first
eid_weight_server one per four tiles: round-robin grants, 12-word bursts, APB
                  accesses between bursts of both servers, waiting-cycle
                  counter
eid_collector     registers the chain from tile 0, drives the results, counts
eid_apb_regs      APB registers and the crossings to and from ``clk``
eid_bus_stage     one link bus flop stage (two at the top, one in each tile)
================= ==============================================================

A weight request is answered without contention as follows. The tile's request
flop drives ``wgt_req`` in cycle t. The server's input register holds it in
t+1, where the round-robin arbiter grants it. The burst counter is registered
in t+2 and the SRAM address register in t+3, the SRAM's output is registered in
the server at the end of t+4, and a per-tile output register drives the tile's
``wgt_valid`` port from t+6. Each grant is a burst of 12 words. A burst for
another tile of the same server adds 12 cycles. The server counts every cycle
in which a registered request waits for its grant.

Both weight SRAMs hold the same image. An APB weight write goes to both SRAMs
and an APB read comes from SRAM 0. Both servers take the access in the same
cycle, the first in which neither is in a burst, and neither grants a burst
while it waits, so a compute reset can never leave one SRAM with the new word
and the other with the old. Both servers take the compute reset from the same
synchronizer stage. A server is in a burst from the cycle after its grant to
the burst's last word, and in a cycle in which the access is pending no grant
is made, so an access and a grant never meet. The access ends when both have
done it. A weight request waits only while an access waits, or behind a burst
that an access has delayed.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a three
flop ``eid_reset_sync`` in its own domain, which ``test_mode`` bypasses. All
other flops have a synchronous reset, because the ASAP7 scan flop has no reset
pin, and the compute reset reaches each tile through two more pipeline flops.

=========== ============ ======================================================
Reset       Minimum      What it clears alone
=========== ============ ======================================================
``rst_n``   96 ``clk``   the whole ``clk`` domain: halves, FIFO, queues, tiles,
            cycles       counters and shadows. The link bus keeps running and
                         the APB registers keep their values.
``presetn`` 4 ``pclk``   the APB registers and the ``pclk`` side of each
            cycles       crossing. The compute domain keeps working.
=========== ============ ======================================================

The 96-cycle minimum of ``rst_n`` covers 8 ``pclk`` periods (90 ``clk``
cycles), so that the ``pclk`` side sees every compute reset and can end a
weight access with an error, and it fills the 10-stage bus pipeline and the
two tile reset flops. The 4-cycle minimum of ``presetn`` covers its own
three-flop synchronizer and the two ``clk`` cycles in which the compute side
sees it.

After ``rst_n`` the compute side requests a full reload of the configuration
shadows, and ``cs_ready`` and ``seed_ready`` stay low until that reload has
landed. After ``presetn`` the APB side sends its reset values (the block is
disabled) as a full reload too. Either reload waits while the other side is in
reset, and is answered when it leaves. So a reset of one domain alone never
leaves the shadows different from the registers.

A weight access that is in flight when ``rst_n`` asserts, or that starts while
the compute domain is in reset, ends with ``apb_pslverr``. After ``rst_n`` the
compute side takes no weight request until it has seen the APB side withdraw
the old one, so a stale request is never carried out. While ``presetn`` is
asserted the compute side takes no request, so an APB reset alone never replays
an access.

While ``CTRL.ENABLE`` is 0 (the reset value), ``cs_ready`` and ``seed_ready``
are low. Seeds already in the FIFO and queues are still dispatched, read and
computed, and their results appear. A partly written event stays as it is until
the block is enabled again.

Clocks and test
---------------

=========== ======== ========================================================
Clock       Period   Domain
=========== ======== ========================================================
``clk``     0.891 ns compute logic, SRAMs, tiles (mode ``func``); 10 ns in
                     mode ``shift``
``pclk``    10 ns    APB register file, asynchronous to ``clk``
=========== ======== ========================================================

Register values cross to ``clk`` by a toggle handshake that loads a shadow
copy, status comes back the same way, and weight accesses use a four-phase
request and acknowledge. Every synchronizer is an ``eid_sync`` of two flops and
every clock gate an ``eid_clock_gate`` around an ICG cell, whose test enable is
``scan_en | test_mode``.

Scan is full at both levels, with SDFH scan flops swapped in after synthesis.
The reset synchronizers are left out of the chains, and no chain ends on a
synchronizer's first stage. A tile has four chains. The top has nine: chain k
(0 to 7) is the top's own ``clk`` segment k followed by tile k's four chains,
and chain 8 is the ``pclk`` domain. A lockup latch (DLLx1) sits wherever a chain
passes between the top's clock tree and a tile's. In mode ``shift``
``scan_en`` and ``test_mode`` are 1, and in mode ``func`` both are 0.

The ``clk`` port sits at the centre of the south edge. The top's tree is an
H-tree to the eight tile clock pins, one at each tile's south edge centre. The
strip registers and the SRAM that serve tile k hang on tile k's branch, delayed
to match the tile's own insertion delay, so that they share most of their clock
path with the tile they talk to. The weight servers hang on the node above
their four tiles and the shared logic on the node of the nearest pair. A
branch whose registers spread over more than 100 um is cut into parts, each
with its own delay line, because one tree from the node reached the far end
of a 220 um branch about 110 ps late. A lockup latch takes the ungated
``clk`` on the branch of the tile that it feeds, timed for its falling edge.
We aim at 20 ps between adjacent tiles' clock pins, at most 595 ps from the
port to any register, and at most 100 ps of skew over all registers of both
levels.

Inside a tile the tree builder leaves the gated subtrees and the shallow
paths of the free registers' tree early. Delay buffers ahead of the clock
gates and leaves bring them up towards the latest group, which keeps the
insertion delay and narrows the tile's own spread.

Two groups of sinks are clocked early on purpose. The registers that take
input ports come 20 ps ahead of the tiles' registers, so that an input's
hold, counted from the mean arrival, is met. Each SRAM's clock pin comes
45 ps ahead of the registers that drive it, so that part of the SRAM's 50 ps
input hold (55 ps with the 10% derate of its typical-only view) is covered
by the clock. The lead counts in full against the skew, so it follows from
the 100 ps budget at SS, taken from the tile's mean register arrival T:

===================================================== ===============
Share of the 100 ps                                    ps
===================================================== ===============
latest tile register above T (tile tree)               21
spread of the tile clock pins (half the 20 ps aim)     10
SRAM lead below T                                      45
SRAM tap step (half a delay buffer)                    10
margin for the step from estimated to extracted wires  14
===================================================== ===============

At FF the lead shrinks with the cell delays to about 28 ps, and hold
repair adds delay cells on the strip-to-SRAM inputs for the rest.

Size
----

The plan estimated 27,000 cells for a tile and 16,000 for the top's own logic,
which makes 232,000 for the block. Synthesis gives far more. The tables below
count every unit in the ORFS synthesis of the RTL and settings of commit
f6ad53a (``make synth-tile`` and ``make synth-top``), from the Yosys statistics
of each module that the hierarchical synthesis keeps. A unit's cells include
its clock gates and synchronizers. The arithmetic column (adders, comparators
and multipliers) and the multiplexer column (multiplexers and shifters) come
from two more runs of the same synthesis. In each, only that class of a unit's
word-level cells was moved into a module of its own before mapping. ABC can
then no longer optimize across that boundary, which makes the tile 4% and 7%
larger and the top's own logic 2% and 15% larger (its dispatcher 32% in the
multiplexer run). These two columns give the size of that logic when it is
mapped on its own, so they do not add up to the cells.

==================== ======= ====== =========== ========== ============
Tile unit            Cells   Flops  Clock gates Arithmetic Multiplexers
==================== ======= ====== =========== ========== ============
input registers      706     327    0           0          0
eid_ring_accum       6,749   587    6           1,880      1,634
eid_recip            1,520   126    3           845        603
eid_normalize        12,641  855    8           9,539      1,165
eid_weight_buffer    3,105   1,516  12          6          0
eid_hidden_mac       9,264   453    3           3,821      4,959
eid_output_layer     1,705   115    1           1,349      222
eid_backend, own     1,143   483    1           273        0
eid_result_stage     446     102    0           11         145
eid_bus_stage        514     257    0           0          0
Tile                 37,793  4,821  34          17,724     8,728
==================== ======= ====== =========== ========== ============

The back end takes 29,378 of the tile's cells. Its largest parts are the ring
normalization, with 9,539 cells of multipliers and adders when these are mapped
alone, and the MAC, in which operand selection and the eight requantization
shifters are multiplexers. The tile has 4,821 flops and nearly as many
inverters, because the flop that synthesis maps to (DFFHQNx1) has only an
inverted output. Of the tile's 4,895 inverters, 3,701 sit on a flop's output.
The weight buffer is little more than flops and their inverters.

===================== ======= ====== =========== ========== ============
Top unit              Cells   Flops  Clock gates Arithmetic Multiplexers
===================== ======= ====== =========== ========== ============
eid_feeder            2,352   570    0           181        319
eid_seed_fifo         2,315   446    0           56         1,113
eid_dispatch          15,138  2,580  0           728        7,780
eid_window_reader (8) 5,288   1,400  0           400        400
eid_weight_server (2) 4,882   1,730  8           226        164
eid_collector         490     97     0           148        0
eid_apb_regs          6,781   1,264  0           2          448
eid_bus_stage (2)     1,028   514    0           0          0
eid_reset_sync (2)    16      6      0           0          6
per-tile copies       851     401    0           0          0
Top's own logic       39,141  9,008  8           1,741      10,230
===================== ======= ====== =========== ========== ============

The dispatcher takes 15,138 of the top's own cells, and about half of them map
to multiplexers, mostly the write and read selection of its fifteen queues. It
grew from 10,002 cells when the pair queues came in (commit 623bbf2). The
per-tile copies are flops that the top keeps once for each strip, 384 of ET
bounds and 16 of reset stages, and one status flop.

Placement and routing add cells of their own. The scan step replaces every
flop, except those of the reset synchronizers, by an SDFH scan flop of the same
drive, which adds 0.073 um2 a flop but no cell. Repair at placement removes
nearly all the buffers that synthesis left and adds its own. The clock trees,
hold repair and the later repair add the rest. We counted the cells in the placed and final databases of the tile build
and of the top's seventh build, whose final layouts the ``make signoff`` run of
commit b10428e reproduced byte for byte (run record Both levels from a clean
clone). Taps, fill and macros are left out, as in the flow's own reports. That
top build has the RTL of commit 20ffe56, from before the dispatcher grew.

============================================ ======== ========
Step                                         Tile     Top
============================================ ======== ========
Synthesized                                  37,793   34,005
Synthesized cells removed at placement       -1,984   -3,978
Buffers added at placement                   +1,435   +3,258
Tie cells and scan lockup latches            0        +74
Placed                                       37,244   33,359
Clock tree buffers and balancing loads       +1,162   +1,546
Hold buffers                                 +1,672   +3,139
Other repair buffers                         +698     +872
Removed after placement                      -31      0
Routed                                       40,745   38,916
============================================ ======== ========

The corrected planned size follows. The block is the top's own logic and eight
tiles.

========================= =========== ======= =======
Level                     Synthesized Placed  Routed
========================= =========== ======= =======
Tile                      37,793      37,244  40,745
Top's own logic, 20ffe56  34,005      33,359  38,916
Block, 20ffe56            336,349     331,311 364,876
Top's own logic, f6ad53a  39,141
Block, f6ad53a            341,485
========================= =========== ======= =======

The built block places 1.43 times the 232,000 cells of the plan. The top with
the present dispatcher has not been placed yet.

Floorplan
---------

For the floorplan the area counts more than the number of cells. The
synthesized tile is 4,754 um2, or 0.126 um2 a cell, close to the 0.13 um2 of
the plan. Scan flops add 351 um2, and the placed tile has 5,157 um2 of cells,
which fill 59.1% of its core together with the taps. The tile stays 64 um wide,
so that the tiles sit at a 72 um pitch with 8 um channels. Its height of
142.8 um was set from an estimate of 5,170 um2 at 58% utilization. The row of
tiles is 568 um long and the die is 600 by 248 um.

A 16 um gap separates the SRAMs' north edges from the tiles. It holds the
strip registers under the tiles' south pins, and it carries most of the
strip's east-west wires, because the SRAMs block M1 to M4 and leave only M6
across them. With a 6 um gap a global route of the placed top before its
overflow iterations had 21,829 gcell overflows over the SRAM row, and the
router's detours cost about 300 ps of setup once routed. The 16 um gap
leaves 3,637 overflows at that point, which the router clears in 4
iterations.

The south strip holds the ten SRAMs upright (16.72 by 84 um) with their M4 pins
on one long edge. They are not rotated, because their pins are reachable only
along M4. Window SRAM k sits under tile k, mirrored so that its pins face east
to its window reader. Weight SRAM 0 sits under the boundary of tiles 1 and 2
and weight SRAM 1 under tiles 5 and 6. The seed FIFO and dispatcher sit at the
west end of the strip, the collector at the west edge beside tile 0, the feeder's
input register under the stream pins at the centre of the south edge, and the
APB file at the south edge. The bus stages sit between the die edges and tiles
0 and 7.

The bus and result pins use M4 and M6 at the same y on a tile's west and east
edges, so identical tiles face their neighbours exactly and the channels carry
only straight wires and power. The south pins use M5 and face the strip.

========= ================================ ====================================
Layers    Tile                             Top
========= ================================ ====================================
Signals   M1 to M6                         M1 to M7
Power     M1 and M2 rails, M5 and M6       M1 and M2 rails, M5 and M6 straps in
          straps, pins on M6               the strip and over the SRAMs, sparse
                                           M7 straps that join M6 to M8, M8 and
                                           M9 mesh over the die, pins on M9
========= ================================ ====================================

The top's M6 straps stay out of the channels, because a link wire that
leaves a tile pin one track above the tile's strap would run beside them
closer than the wide-metal spacing allows. The tiles' own M6 straps take
their supply from the M7 straps above. In the side margins the top's M6
straps feed the edge bus stages and end 0.864 um short of the tile row, the
same room that the tile leaves between its own straps and its edge.

The static drop of 3% per rail is shared as 1% inside a tile, fed at its M6
pins, and 2% at the top, fed at M9, with 4 mW per SRAM. Flops and clock buffers
are LVT, and SLVT is used only where timing repair needs it, on at most 32% of
the cells of each level.

Boundary budgets
----------------

The bus and the result chain cross each channel in one cycle. A tile's bus
stage sits at its east edge and its result stage at its west edge, so each
crossing runs from a flop at the sending tile's edge, across the channel, and
across the whole receiving tile to its flop. Of the 891 ps period the sending
side gets 10% (89 ps), the channel 5% (45 ps) and the receiving side 50%
(446 ps). The remaining 35% covers uncertainty, derates and skew.

For hold, the two clock paths to adjacent tiles part at the H-tree (at its root
for tiles 3 and 4), and each tile's own tree is a separate copy, so about
500 ps of each path is not shared at SS. With 5% early and late derates that
adds about 50 ps to the 20 ps aimed at between tile clock pins. The tile's
constraints therefore assume a neighbour's clock up to 70 ps early at SS and
50 ps early at FF. The wire across the receiving tile gives part of that delay
and hold buffers inside the tile the rest, so the channels need no cells.

Every south-edge signal is registered on both sides. The strip flop and the
tile flop split the cycle 40% each (356 ps), and the remaining 20% covers
uncertainty, derates and the small skew that is left once the strip flop is
clocked from the tile's branch.

The tile's port delays turn these shares into constraints. The tool takes the
27 ps setup uncertainty off every path, so a side that is given a share ``p``
of the period sees a port delay of ``891 - 27 - p``. The sending flop of a
channel crossing thus keeps its 89 ps for clock-to-output and the output
buffer, which it could not do if the uncertainty came out of its own share.

============================ ================= ================= ==================
Tile port group              Share in the tile Input delay (max) Output delay (max)
============================ ================= ================= ==================
south edge (to the strip)    40%, 356 ps       508 ps            508 ps
``bus_in``, ``res_in``       50%, 446 ps       418 ps
``bus_out``, ``res_out``     10%, 89 ps                          775 ps
============================ ================= ================= ==================

The minimum input delay of the channel inputs is -70 ps at SS and -50 ps at FF,
the neighbour's clock lead. Every other minimum delay is 0.

Verification
------------

The reference model (model/eid_model.py) is bit-exact and writes the test
vectors into tests/cases/. The tile testbench ``eid_tile_tb`` prints
``FIGURE tile_latency_cycles`` (the largest latency without contention) and
``FIGURE seed_interval_cycles`` from a run of back-to-back windows. The top
testbench ``eid_top_tb`` prints ``FIGURE seeds_per_event`` from the workload
run, whose seeds and events are offered faster than the block takes them,
``FIGURE bus_latency_cycles`` once in every run that checks the bus (the
latency of every beat when all agree, else the one farthest from 10), and
``FIGURE random_phi_seeds_per_event`` from the run at random phi, which fails
below 50.0.
