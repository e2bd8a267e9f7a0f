Cribyn-EID interface
====================

This is what the block shows at its ports and registers. The arithmetic and the
dispatch rules are in the Cribyn-EID specification, whose terms are used
here. All ports of the ``clk`` domain are sampled and driven on the rising edge
of ``clk``, and those of the APB on the rising edge of ``pclk``.

Top ports
---------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.
Budgets are external delays counted from the mean clock arrival at the port
registers.

================= === ===== ====== ======== ========================================
Port              Dir Width Edge   Clock    Function
================= === ===== ====== ======== ========================================
clk               in  1     south           compute clock, 0.891 ns
rst_n             in  1     south  async    compute reset, active low
cs_valid          in  1     south  clk      stream beat offered (0.445 ns)
cs_sof            in  1     south  clk      first beat of an event
cs_event          in  4     south  clk      event number, read with ``cs_sof``
cs_data           in  256   south  clk      two stream words, earlier in 127:0
cs_ready          out 1     south  clk      beat taken when high with ``cs_valid``
seed_valid        in  1     west   clk      seed record offered (0.320 ns)
seed_data         in  25    west   clk      seed record, fields below
seed_ready        out 1     west   clk      record taken when high with ``seed_valid``
res_valid         out 1     west   clk      result word valid for one cycle (0.355 ns)
res_data          out 32    west   clk      result word, fields below
bus_in_valid      in  1     west   clk      link bus in (0.400 ns)
bus_in_data       in  256   west   clk      link bus in
bus_out_valid     out 1     east   clk      link bus out, 10 cycles later (0.355 ns)
bus_out_data      out 256   east   clk      link bus out
pclk              in  1     south           APB clock, 10 ns
presetn           in  1     south  async    APB reset, active low
apb_psel          in  1     south  pclk     (4 ns)
apb_penable       in  1     south  pclk
apb_pwrite        in  1     south  pclk
apb_paddr         in  12    south  pclk     byte address, bits 1:0 ignored
apb_pwdata        in  32    south  pclk
apb_prdata        out 32    south  pclk
apb_pready        out 1     south  pclk
apb_pslverr       out 1     south  pclk
scan_en           in  1     south  static   scan shift enable (0 in ``func``)
test_mode         in  1     south  static   test mode (0 in ``func``)
scan_in           in  9     south  shift    chain inputs, 35% of the period
scan_out          out 9     south  shift    chain outputs, 35% of the period
================= === ===== ====== ======== ========================================

Stream
~~~~~~

A beat is taken in every cycle in which ``cs_valid`` and ``cs_ready`` are both
high. ``cs_ready`` is low while the compute domain is in reset, until the
configuration reload after reset has landed, while ``CTRL.ENABLE`` is 0, in the
cycle after every taken beat of an event (the two words are written in two
cycles), while the half that the next event would use is not free, and while a
first beat waits because the dispatcher's list of started events is full (16
events started after the event of the last record that left the seed FIFO,
see the specification, Seeds). In every other cycle it is high. It rises one cycle after the reload or the enable has
reached the ``clk`` shadow and one cycle after the half is released. The
source may hold ``cs_valid`` high or drop it at any time.

Seed records
~~~~~~~~~~~~

A record is taken when ``seed_valid`` and ``seed_ready`` are both high.
``seed_ready`` is high when the 16-entry FIFO has room, the compute domain is
out of reset, the reload has landed and ``CTRL.ENABLE`` is 1.

========= ======= ============================================================
Field     Bits    Meaning
========= ======= ============================================================
eta       3:0     seed row, 3 to 8 in range
phi       10:4    seed column, 3 to 68 in range
eta_bin   12:11   eta bin of the weights
seed_id   18:13   identifier returned with the result
event     22:19   event number
last      23      last record of its event
empty     24      the event has no seeds (sent with ``last``)
========= ======= ============================================================

Results
~~~~~~~

``res_valid`` is high for one cycle per result, with no flow control. Results
of different tiles come in any order. A seed at local column 11 of its home
tile (tiles 0 to 6), or at column 4 (tiles 1 to 7), can also be computed by the
neighbouring tile that holds its window, and its ``tile`` field names the tile
that computed it. A tile computes no more seeds of one event than the largest
number of that event's seeds homed on one tile. While no tile is home to more
than 9 seeds of the event, it also computes no more than the larger of 6 and
the number homed on it. Within these rules the choice between the two tiles is
free. A result is therefore found by its event and ``seed_id``. The block
does not check ``seed_id``, so a source that gives two records of one event the
same ``seed_id`` gets two results with the same tag, in either order.

============= ======= ==========================================================
Field         Bits    Meaning
============= ======= ==========================================================
seed_id       5:0     from the seed record
event         9:6     from the seed record
tile          12:10   the tile that computed the result
et_bin        14:13   energy bin used
accept        15      ``d >= T``
discriminant  31:16   ``d``, signed 16 bits
============= ======= ==========================================================

Link bus
~~~~~~~~

``bus_out_valid`` and ``bus_out_data`` in cycle t+10 equal ``bus_in_valid``
and ``bus_in_data`` in cycle t, in every cycle, whatever the state of either
reset. The outputs are unknown until the first 10 cycles of known inputs have
passed.

Tile ports
----------

All ports are in the ``clk`` domain. The south ports are registered inside the
tile and in the strip. ``bus_in`` and ``res_in`` run across the tile to a flop at
the opposite edge, which drives ``bus_out`` and ``res_out`` directly.

================= === ===== ====== ============================================
Port              Dir Width Edge   Function
================= === ===== ====== ============================================
clk               in  1     south  compute clock (south edge centre)
rst_n             in  1     south  synchronous reset from the top's pipeline
scan_en           in  1     south  scan shift enable
test_mode         in  1     south  test mode
scan_in           in  4     south  chain inputs
scan_out          out 4     south  chain outputs
bus_in_valid      in  1     west   link bus from the west neighbour
bus_in_data       in  256   west
bus_out_valid     out 1     east   link bus to the east neighbour, same y
bus_out_data      out 256   east
res_in_valid      in  1     east   result chain from the east neighbour
res_in_data       in  32    east   (tied inactive on tile 7)
res_out_valid     out 1     west   result chain to the west, same y
res_out_data      out 32    west
seed_valid        in  1     south  with the first word of a window
seed_param        in  19    south  fields below
tile_ready        out 1     south  the tile can take a whole new window
win_valid         in  1     south  one window word
win_data          in  128   south
wgt_req           out 1     south  one-cycle weight request
wgt_bin           out 4     south  its bin, with ``wgt_req``
wgt_valid         in  1     south  one weight word of this tile's burst
wgt_data          in  128   south
cfg_et_bound      in  48    south  ``B0`` in 15:0, ``B1`` in 31:16, ``B2`` in 47:32
================= === ===== ====== ============================================

============ ======= ==========================================================
seed_param   Bits    Meaning
============ ======= ==========================================================
tag          12:0    seed_id 5:0, event 9:6, tile 12:10 (as ``res_data``)
eta_bin      14:13   eta bin of the weights
column       18:15   local column ``c``, 3 to 12
============ ======= ==========================================================

A window is exactly 70 cycles with ``win_valid`` high, in the order of the
specification, the first with ``seed_valid`` high. Gaps between words are
allowed. ``tile_ready`` high means that the tile can take a whole new window
right after the current one ends. A new window may start only while
``tile_ready`` is high at the tile output and only after the last word of the
current window, which its first word may directly follow. ``tile_ready`` can
rise before the current window has ended, at the earliest two cycles after its
word 61 (counted from 0) was at the tile input. Once high, it stays high until
the first word of a window and falls within two cycles of it. In reset
``tile_ready`` is low.

After each window the tile pulses ``wgt_req`` for one cycle with ``wgt_bin``.
The answer is a burst of 12 cycles with ``wgt_valid`` high, weight words 0 to
11 of the bin in order, with gaps allowed. The first word may come in the cycle
after ``wgt_req``. No second request is made before the burst has ended.

Registers
---------

The APB registers are 32 bits wide at the byte offsets below. An access has no
wait state except a write of ``WMEM_CMD`` and the first access after
``presetn``. An access to an unlisted offset
returns 0 with ``apb_pslverr``. Writes to read-only registers are ignored without
an error. Bits outside the listed fields read as 0 and ignore writes. Status and counter registers show a copy taken in the ``clk`` domain
and renewed every few ``pclk`` cycles.

====== ============== ==== ======= =================================================
Offset Name           Type Reset   Fields
====== ============== ==== ======= =================================================
0x000  CTRL           RW   0       0 ENABLE: the ports take stream beats and seeds
0x004  ET_BOUND0      RW   0       15:0 ``B0``
0x008  ET_BOUND1      RW   0       15:0 ``B1``
0x00C  ET_BOUND2      RW   0       15:0 ``B2``
0x010  STATUS         RO           0 COMPUTE_RESET: the compute domain is in reset;
                                   1 LOADED: the shadows were loaded since the last
                                   compute reset; 2 IDLE: no half held, the FIFO
                                   empty, and no seed queued, waiting in a reader,
                                   read or computed
0x020  WMEM_ADDR      RW   0       7:0 weight word address (bin * 16 + word)
0x024  WMEM_WDATA0    RW   0       31:0 write data bits 31:0
0x028  WMEM_WDATA1    RW   0       write data bits 63:32
0x02C  WMEM_WDATA2    RW   0       write data bits 95:64
0x030  WMEM_WDATA3    RW   0       write data bits 127:96
0x034  WMEM_CMD       WO           0 WRITE: 1 writes ``WMEM_WDATA`` to both weight
                                   SRAMs at ``WMEM_ADDR``, 0 reads SRAM 0 into
                                   ``WMEM_RDATA``
0x040  WMEM_RDATA0    RO   0       read data bits 31:0
0x044  WMEM_RDATA1    RO   0       read data bits 63:32
0x048  WMEM_RDATA2    RO   0       read data bits 95:64
0x04C  WMEM_RDATA3    RO   0       read data bits 127:96
0x080  CNT_EVENTS     RO   0       events complete
0x084  CNT_DISCARDED  RO   0       events discarded, runs of stray beats
0x088  CNT_SEEDS      RO   0       seeds put into a tile or pair queue
0x08C  CNT_DROPPED    RO   0       seeds dropped (out of range, event not held,
                                   or half already closed)
0x090  CNT_RESULTS    RO   0       results sent
0x094  CNT_ACCEPTS    RO   0       results with ``accept``
0x098  WAIT0          RO   0       cycles that requests waited at server 0, one
                                   per request and cycle
0x09C  WAIT1          RO   0       the same at server 1
====== ============== ==== ======= =================================================

The counters count in the ``clk`` domain, wrap at 2^32 and clear on ``rst_n``.
The requests of one server come at least 12 cycles apart, the length of a burst,
so a request waits only while a weight access waits for the bursts of both
servers to end, or behind a burst that such an access has delayed. ``WAIT0``
and ``WAIT1`` therefore stay 0 without weight accesses.

A write of ``CTRL`` or ``ET_BOUND*`` is sent to the ``clk`` shadows. It reaches
them 1.3 to 1.4 ``pclk`` cycles after the end of the write, and up to 3 cycles
later while an earlier transfer is in flight, so within 5 ``pclk`` cycles
while the compute domain is out of reset (bounds written while the block is
enabled wait for the next disable, as below). Writes that come while a transfer is in flight are sent together in the
next one, so the shadows end equal to the registers. The bounds shadow loads
only when the block is disabled before or by the transfer, so the bounds never
change while the block is enabled, and bounds written while it is enabled take
effect at the next disable. Bounds written after ``ENABLE`` is set load with it
only if they join the transfer that carries the enable, so software writes the
bounds first. A disable followed by an enable before the disable was sent is
still sent on its own first, so bounds written between them load.

A write of ``WMEM_CMD`` holds ``apb_pready`` low until the access has been
done, about 4 ``pclk`` cycles plus the wait for the bursts of both servers to
end. The access is done at both weight SRAMs in the same cycle, in the first
cycle in which neither server is in a burst, and neither server starts a burst
while it waits. So a compute reset leaves both SRAMs with the old word or both
with the new one. The access ends with ``apb_pslverr`` if the compute domain
is in reset when it starts or enters reset before the compute side has done
it. An access that the compute side has already done when ``rst_n`` asserts
may end with or without an error, and its write stays done. An access that
ended with an error is never carried out later. A read that ends with an error
leaves ``WMEM_RDATA`` as it was. An access that the compute side has
taken when ``presetn`` asserts finishes once, and none is started or repeated
after it.

The APB side sees a compute reset and its end about 3 ``pclk`` cycles late, so a
``WMEM_CMD`` right after ``rst_n`` can still end with an error. Software waits
for ``STATUS.COMPUTE_RESET`` to read 0 first. While the compute domain is in
reset, ``STATUS`` reads 0x1 and the counters read 0. ``LOADED`` and ``IDLE``
can show their last values for up to 2 ``pclk`` cycles after ``COMPUTE_RESET``
sets. ``COMPUTE_RESET`` also reads 1 after ``presetn`` until the synchronizer shows
the state of the compute domain, which is 2 ``pclk`` cycles after the APB
side's own reset synchronizer releases, about 5 cycles after ``presetn`` is
released at the pin. A ``WMEM_CMD`` started before then ends with
``apb_pslverr``. After
``presetn`` the first access may wait up to 4 cycles while the reset
synchronizer releases. ``LOADED``, ``IDLE`` and the counters read 0 until the
first copy from the compute side has landed, about 3 cycles after
``COMPUTE_RESET`` reads 0, and that first copy can be one taken before
``presetn`` asserted.

Meeting requests
----------------

================================= ===============================================
Case                              Outcome
================================= ===============================================
feeder write and window read on   the write goes first, the read waits one cycle
one window SRAM in one cycle
APB weight access and a burst     the access waits until neither server is in a
                                  burst and is done at both in that cycle. No
                                  burst is granted while it waits, also in the
                                  cycle the access arrives, so requests wait
                                  and are counted
two weight requests at a server   granted round-robin, the other waits 12 cycles
                                  per burst ahead of it and its waiting cycles
                                  are counted
two tiles of one server ready for the window starts go round-robin over the
the next window start in one      server's four tiles, from its lowest tile after
cycle                             ``rst_n``; the other tile is granted in the next
                                  cycle
two windows of one server at      the last reads go round-robin, each at least 12
their last word                   cycles after the one before, and the other
                                  reader holds its last read
two neighbouring tiles ready for  either tile may compute it, within the rule
one seed that either can compute  given under Results
tiles 3 and 4 ready in one cycle  tile 4 does not take that seed in a cycle in
while a seed that either can      which tile 3 requests a start and server 0 can
compute waits                     grant one
a result from the east and the    the one from the east goes first
tile's own result
a seed of an event that has not   the seed waits at the FIFO head (an event up
started, or is being written      to 7 numbers after the last one started; a
                                  seed further ahead is dropped and counted)
a seed of an event that was       dropped and counted; with ``last`` its half
discarded or released, or out of  (if held) is closed
range, or of a closed half
a record of the event in the      the older half is closed
newer half while the older half
is complete
a record of an event that has not every complete half is closed, and the
started                           record waits
a record that follows 16 started  the list of started events is emptied, every
events none of whose records      complete half is closed, and the record is
came, from a source that sends    judged again, so the stream goes on
no record for a cut event
the next event's stream and a     ``cs_ready`` stays low until the last window of
seed of the half it needs still   that half has been read
queued, taken or being read
``cs_sof`` during an event        the event is discarded and counted, the new one
                                  starts in the same half; with the same number
                                  it takes the cut event's place for the
                                  records
beats with no event open          dropped, each run counted once
two writes of one register        the later value is sent; the shadows end equal
during a transfer                 to the registers
================================= ===============================================
