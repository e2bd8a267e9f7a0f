// Seed dispatcher. The record at the head of the seed FIFO is matched against
// the two halves and either moves to a queue, waits, or is dropped, and its
// event closes halves as records pass. A seed whose window both tiles of a
// neighbouring pair hold waits in that pair's queue until one of the two tiles
// is granted a start and takes it. The seed's home tile may take it at any
// time, and the other tile only after the event's last record, while fewer
// windows of that event are bound to it than to the home tile and a limit holds
// (see below_may). Each server's four tiles start windows
// round-robin, and a start may wait in a busy reader. The last reads of one
// server's windows are granted one at a time and at least 12 cycles apart,
// because each sets the time of a weight request.

module eid_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [24:0]  head_data,
  output logic         pop,
  input  logic [1:0]   half_held,
  input  logic [1:0]   half_complete,
  input  logic [7:0]   half_event,
  input  logic         event_start,
  input  logic         event_half,
  input  logic [3:0]   event_number,
  input  logic         start_waiting,
  output logic         history_full,
  output logic [1:0]   half_close,
  output logic [1:0]   half_in_use,
  input  logic [7:0]   tile_ready,
  output logic [7:0]   start,
  output logic [191:0] start_info,
  input  logic [7:0]   reader_busy,
  input  logic [7:0]   reader_half,
  input  logic [7:0]   end_want,
  input  logic [7:0]   end_done,
  output logic [7:0]   end_grant,
  output logic         idle,
  output logic [31:0]  cnt_seeds,
  output logic [31:0]  cnt_dropped
);

  // Queues 0 to 7 belong to the tiles, and queue 7+m to the pair of tiles m-1
  // and m. A pair queue holds a push stamp beside the 21 bits of an entry.
  localparam int TILE_DEPTH = 8;
  localparam int PAIR_DEPTH = 4;
  localparam int QUEUES = 15;
  localparam int ENTRY_BITS = 26;
  localparam int HALF_BIT = 20;

  // A tile's weight request follows the last read of its window by a fixed
  // delay, so last reads 12 cycles apart, the length of a burst, give
  // requests that never wait. A last read shows here 2 cycles after it, and
  // the next reader can read 2 cycles after its grant, hence 12 - 4 - 1
  // cycles counted down in between.
  localparam int END_SPACING = 12;
  localparam logic [3:0] END_COUNT = 4'(END_SPACING - 5);

  logic [3:0]  seed_eta;
  logic [6:0]  seed_phi;
  logic [1:0]  seed_eta_bin;
  logic [5:0]  seed_id;
  logic [3:0]  seed_event;
  logic        seed_last;
  logic        seed_empty;
  logic [1:0]  event_match;
  logic [1:0]  complete_match;
  logic [1:0]  open_match;
  logic [1:0]  closed_seen;
  logic [1:0]  later_event;
  logic        event_ready;
  logic        event_closed;
  logic        event_writing;
  logic        event_coming;
  logic        event_waiting;
  logic        event_gone;
  logic        ready_half;
  logic        anchored;
  logic [3:0]  anchor;
  logic        started;
  logic        advance;
  logic        in_range;
  logic [2:0]  tile;
  logic [3:0]  boundary;
  logic [2:0]  upper_tile;
  logic        shared;
  logic        from_below;
  logic        pair_full;
  logic        to_pair;
  logic [3:0]  target;
  logic        target_full;
  logic        push;
  logic        drop;
  logic [1:0]  close_now;
  logic [4:0]  stamp;
  logic        older_half;
  logic [QUEUES-1:0] queue_full;
  logic [QUEUES-1:0] queue_nonempty;
  logic [QUEUES-1:0] queue_pop;
  logic [20:0] queue_head [QUEUES];
  logic [5:0]  queue_key [QUEUES];
  logic [QUEUES-1:0] queue_home_upper;
  logic [1:0]  queued_half [QUEUES];
  logic [7:0]  ready_seen;
  logic [7:0]  candidate;
  logic [7:0]  grant;
  logic [7:0]  use_own;
  logic [7:0]  use_low;
  logic [7:0]  use_high;
  logic [20:0] chosen [8];
  logic [7:0]  granted_recently;
  logic [7:0]  granted_second;
  logic [7:0]  granted_third;
  logic [7:0]  want_seen;
  logic [7:0]  done_seen;
  logic [7:0]  end_pick;
  logic [1:0]  end_open;
  logic [1:0]  end_busy;
  logic [3:0]  end_count [2];
  logic [7:0]  start_open;
  logic [7:0]  start_half;
  logic [1:0]  use_next;
  logic [6:0]  bound [8][2];
  logic [1:0]  closed_settled;
  logic [7:1]  below_may [2];
  logic [6:0]  above_may [2];
  logic [7:0]  steal_low;
  logic [7:0]  steal_high;
  logic        taken_half [8];

  // Record fields
  assign seed_eta = head_data[3:0];
  assign seed_phi = head_data[10:4];
  assign seed_eta_bin = head_data[12:11];
  assign seed_id = head_data[18:13];
  assign seed_event = head_data[22:19];
  assign seed_last = head_data[23];
  assign seed_empty = head_data[24];

  // Event list
  // Event numbers repeat every 16 events, and cut events can take the stream
  // any number of events ahead of the records, with numbers that need not
  // follow each other. So we keep the numbers of the events started after the
  // anchor, the event of the last record that left the FIFO, in start order.
  // A record of the anchor's number belongs to the anchor. Any other record
  // belongs to the first event of its number in the list, because records
  // come in event order, and each half knows its place in the list. The list
  // holds 16 events, and the feeder holds the next start while it is full.
  // The full flag is registered for the long wire to the feeder. A record
  // that is not listed while the list is full shows that the records have
  // passed every listed event, so the last of them becomes the anchor and the
  // record is judged again. A start that cuts an event of the same number
  // takes that event's place, because a source that resends an event sends
  // its records once.
  localparam int LIST = 16;

  logic [3:0]      history [LIST];
  logic [4:0]      history_count;
  logic [LIST-1:0] hit;
  logic            found;
  logic [3:0]      first;
  logic [4:0]      shift;
  logic            flush;
  logic            moving;
  logic [3:0]      passed;
  logic            replace;
  logic            listing;
  logic [4:0]      count_after;
  logic            anchor_hit;
  logic            ever_started;
  logic [3:0]      front;
  logic [3:0]      ahead;
  logic [1:0]      half_anchor;
  logic [1:0]      half_listed;
  logic [3:0]      half_index [2];

  always_comb begin
    hit = '0;
    first = '0;
    for (int index = LIST - 1; index >= 0; index--) begin
      hit[index] = (5'(index) < history_count) & (history[index] == seed_event);
      if (hit[index]) begin
        first = 4'(index);
      end
    end
  end

  assign found = |hit;
  assign anchor_hit = anchored & (seed_event == anchor);
  assign started = anchor_hit | found;
  assign ahead = seed_event - front;
  assign event_coming = !started & (history_full | !ever_started | ((ahead != 4'd0) & !ahead[3]));
  assign advance = pop & found & !anchor_hit;
  assign flush = head_valid & history_full & !started;
  assign moving = advance | flush;
  assign passed = flush ? 4'(LIST - 1) : first;
  assign shift = moving ? 5'(passed) + 5'd1 : 5'd0;
  assign count_after = history_count - shift;
  assign replace = event_start & half_held[event_half] & !half_complete[event_half]
                   & (half_event[4*event_half +: 4] == event_number) & (half_listed[event_half] | half_anchor[event_half]);
  assign listing = event_start & !replace;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchored <= 1'b0;
      anchor <= '0;
      history_count <= '0;
      history_full <= 1'b0;
      ever_started <= 1'b0;
      front <= '0;
      half_anchor <= '0;
      half_listed <= '0;
    end else begin
      if (moving) begin
        anchored <= 1'b1;
        anchor <= flush ? history[LIST-1] : seed_event;
      end
      history_count <= count_after + 5'(listing);
      history_full <= (count_after + 5'(listing)) == 5'(LIST);
      if (event_start) begin
        ever_started <= 1'b1;
        front <= event_number;
      end

      for (int half = 0; half < 2; half++) begin
        if (listing && event_half == 1'(half)) begin
          half_anchor[half] <= 1'b0;
          half_listed[half] <= 1'b1;
        end else if (moving) begin
          half_anchor[half] <= half_listed[half] & (half_index[half] == passed);
          half_listed[half] <= half_listed[half] & (half_index[half] > passed);
        end
      end
    end
  end

  // The list moves up by the events that the records have passed
  always_ff @(posedge clk) begin
    for (int index = 0; index < LIST; index++) begin
      if (5'(index) + shift < 5'(LIST)) begin
        history[index] <= history[4'(5'(index) + shift)];
      end
    end
    if (listing) begin
      history[4'(count_after)] <= event_number;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_index
    always_ff @(posedge clk) begin
      if (listing && event_half == 1'(half)) begin
        half_index[half] <= 4'(count_after);
      end else if (moving) begin
        half_index[half] <= half_index[half] - 4'(shift);
      end
    end
  end

  // Rules at the FIFO head
  // A half is the record's when it holds the anchor and the record has the
  // anchor's number, or when no earlier event of the list has the record's
  // number. A record of the event being written is given up when a start
  // waits at the feeder, because that start will cut the event.
  for (genvar half = 0; half < 2; half++) begin : g_match
    logic [LIST-1:0] below;
    logic [LIST-1:0] up_to;
    logic            first_here;
    logic            older;

    always_comb begin
      for (int index = 0; index < LIST; index++) begin
        below[index] = (4'(index) < half_index[half]);
        up_to[index] = (4'(index) <= half_index[half]);
      end
    end

    assign first_here = half_listed[half] & (half_event[4*half +: 4] == seed_event) & !(|(hit & below));
    assign event_match[half] = half_held[half] & (anchor_hit ? half_anchor[half] : first_here);
    assign complete_match[half] = event_match[half] & half_complete[half];
    assign older = !(half_listed[half] | half_anchor[half])
                 | (!anchor_hit & (half_anchor[half] | (half_listed[half] & !(|(hit & up_to)))));
    assign later_event[half] = half_held[half] & half_complete[half] & (event_coming | (started & older));
  end

  // A record that comes after its own event's last record finds the half
  // closed. It is dropped, because the half may be released in this very
  // cycle and a queued seed would then read the next event's cells.
  assign open_match = complete_match & ~closed_seen;
  assign event_ready = |open_match;
  assign event_closed = !event_ready & (|complete_match);
  assign ready_half = !open_match[0];
  assign event_writing = |(event_match & ~half_complete) & !start_waiting;
  assign event_waiting = !event_ready & !event_closed & (event_writing | event_coming);
  assign event_gone = !event_ready & !event_waiting;

  // Home tile
  assign in_range = !seed_empty & (seed_eta >= 4'd3) & (seed_eta <= 4'd8) & (seed_phi >= 7'd3) & (seed_phi <= 7'd68);

  always_comb begin
    if (seed_phi < 7'd4) begin
      tile = 3'd0;
    end else if (seed_phi >= 7'd68) begin
      tile = 3'd7;
    end else begin
      tile = 3'((seed_phi - 7'd4) >> 3);
    end
  end

  // Pair seeds
  // Columns 11 and 12 of tile k are columns 3 and 4 of tile k+1 and read the
  // same window words. Such a seed has a phi of 8m+3 or 8m+4, where m (1 to 7)
  // is the upper tile of the pair, and it goes to queue 7+m.
  assign boundary = seed_phi[6:3];
  assign upper_tile = boundary[2:0];
  assign from_below = (seed_phi[2:0] == 3'd3);
  assign shared = ((seed_phi[2:0] == 3'd3) | (seed_phi[2:0] == 3'd4)) & (boundary >= 4'd1) & (boundary <= 4'd7);
  // A pair seed whose pair queue is full goes to its home tile's queue, so
  // that a run of one tile's pair seeds does not hold up the seed FIFO
  assign pair_full = queue_full[4'd7 + 4'(upper_tile)];
  assign to_pair = shared & !pair_full;
  assign target = to_pair ? 4'd7 + 4'(upper_tile) : 4'(tile);
  assign target_full = queue_full[target];

  // Decision
  assign push = head_valid & event_ready & in_range & !target_full;
  assign pop = head_valid & ((event_ready & !(in_range & target_full)) | event_gone);
  assign drop = head_valid & !seed_empty & ((event_ready & !in_range) | event_gone);

  // Closing
  // A record of a later event at the head closes a complete half, because
  // records arrive in event order. This also covers a lost last record. A
  // later event is the one in the newer half, or one that has not started.
  // Event numbers alone do not tell, because eight discarded events between
  // two held ones bring the numbers round.
  for (genvar half = 0; half < 2; half++) begin : g_close
    assign close_now[half] = head_valid & (later_event[half] | (pop & seed_last & event_ready & (ready_half == 1'(half))));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_close <= '0;
    end else begin
      half_close <= close_now;
    end
  end

  // Our own copy of the feeder's closed flags. It is set a cycle before the
  // feeder's, and clears once the half is released.
  for (genvar half = 0; half < 2; half++) begin : g_closed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed_seen[half] <= 1'b0;
      end else if (!half_held[half]) begin
        closed_seen[half] <= 1'b0;
      end else if (close_now[half]) begin
        closed_seen[half] <= 1'b1;
      end
    end
  end

  // Push stamp of pair entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else if (push & to_pair) begin
      stamp <= stamp + 5'd1;
    end
  end

  // Older half
  // With both halves held, the one held alone before keeps the older event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_half <= 1'b0;
    end else if (half_held == 2'b01) begin
      older_half <= 1'b0;
    end else if (half_held == 2'b10) begin
      older_half <= 1'b1;
    end
  end

  // Queues
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    localparam int DEPTH = (queue < 8) ? TILE_DEPTH : PAIR_DEPTH;
    localparam int INDEX_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = INDEX_BITS + 1;
    localparam int WIDTH = (queue < 8) ? 21 : ENTRY_BITS;
    localparam int KEY_BITS = WIDTH - HALF_BIT;

    logic [DEPTH*WIDTH-1:0] slot;
    logic [DEPTH-1:0] slot_valid;
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [COUNT_BITS-1:0] occupancy;
    logic        member;
    logic        queue_push;
    logic        slot_load;
    logic [3:0]  queue_column;
    logic [ENTRY_BITS-1:0] entry;
    logic [INDEX_BITS-1:0] next_index;
    logic [KEY_BITS-1:0] key_now;
    logic [KEY_BITS-1:0] key_after;
    logic [KEY_BITS-1:0] head_key;
    logic [WIDTH-1:0] read_slot;
    logic [WIDTH-1:0] next_slot;

    // A pair entry keeps the lower tile's column, 11 or 12
    if (queue < 8) begin : g_tile
      assign member = !to_pair & (tile == 3'(queue));
      assign queue_column = 4'(seed_phi - 7'(8 * queue));
    end else begin : g_pair
      assign member = to_pair & (upper_tile == 3'(queue - 7));
      assign queue_column = from_below ? 4'd11 : 4'd12;
    end

    assign queue_push = push & member;
    assign entry = {stamp, ready_half, seed_eta, queue_column, seed_eta_bin, seed_event, seed_id};

    // The slot under write_index is free while the queue is not full, so the
    // queue that may take the record loads it there before the rules decide,
    // and only a push moves write_index. This keeps the rules out of the
    // enables of the slot registers.
    assign slot_load = head_valid & member & !queue_full[queue];

    // Full and non-empty come from a count, not through the slot multiplexer
    assign queue_full[queue] = occupancy[INDEX_BITS];
    assign queue_nonempty[queue] = (occupancy != '0);
    // A pair entry's column is 11 or 12, so bit 3 of it (record bit 15) is
    // always 1 and is not read back from the slot. Synthesis keeps no
    // register for a bit written only with 1; read this way, the RTL keeps
    // none either, and the two compare register for register.
    localparam logic [20:0] HEAD_ONES = (queue < 8) ? 21'd0 : 21'd1 << 15;
    assign queue_head[queue] = read_slot[20:0] | HEAD_ONES;

    // Slots are selected by comparing each constant index. Icarus rejects a
    // variable select of this packed array, and a variable part-select comes
    // out of Yosys as a shift that the sign-off simulation reads as zero
    // beyond slot 0.
    always_ff @(posedge clk) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (slot_load && (write_index == INDEX_BITS'(index))) begin
          slot[WIDTH*index +: WIDTH] <= WIDTH'(entry);
        end
      end
    end

    always_comb begin
      read_slot = '0;
      next_slot = '0;
      for (int index = 0; index < DEPTH; index++) begin
        if (read_index == INDEX_BITS'(index)) begin
          read_slot = slot[WIDTH*index +: WIDTH];
        end
        if (next_index == INDEX_BITS'(index)) begin
          next_slot = slot[WIDTH*index +: WIDTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        write_index <= '0;
        read_index <= '0;
        occupancy <= '0;
      end else begin
        occupancy <= occupancy + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop[queue]);
        if (queue_push) begin
          slot_valid[write_index] <= 1'b1;
          write_index <= write_index + INDEX_BITS'(1);
        end
        if (queue_pop[queue]) begin
          slot_valid[read_index] <= 1'b0;
          read_index <= read_index + INDEX_BITS'(1);
        end
      end
    end

    // Head key
    // The half and stamp of the head are kept in their own register, loaded
    // with those of the next head, so the tiles' choice starts from flops and
    // not behind the slot multiplexer. A record loaded into the slot that
    // becomes the head is passed around the slot. The bypass follows
    // slot_load rather than the push, because without a push that slot stays
    // empty and its key is not read.
    assign next_index = read_index + INDEX_BITS'(1);
    assign key_now = (slot_load & (write_index == read_index)) ? entry[WIDTH-1:HALF_BIT] : read_slot[WIDTH-1:HALF_BIT];
    assign key_after = (slot_load & (write_index == next_index)) ? entry[WIDTH-1:HALF_BIT] : next_slot[WIDTH-1:HALF_BIT];
    assign queue_key[queue] = 6'(head_key);

    always_ff @(posedge clk) begin
      if (queue_pop[queue]) begin
        head_key <= key_after;
      end else begin
        head_key <= key_now;
      end
    end

    // Home of a pair head: column 12 (bit 14 set) is homed on the upper tile
    if (queue < 8) begin : g_no_home
      assign queue_home_upper[queue] = 1'b0;
    end else begin : g_home
      logic home_now;
      logic home_after;
      logic head_home;

      assign home_now = (slot_load & (write_index == read_index)) ? entry[14] : read_slot[14];
      assign home_after = (slot_load & (write_index == next_index)) ? entry[14] : next_slot[14];
      assign queue_home_upper[queue] = head_home;

      always_ff @(posedge clk) begin
        if (queue_pop[queue]) begin
          head_home <= home_after;
        end else begin
          head_home <= home_now;
        end
      end
    end

    // Halves of the entries waiting in this queue
    always_comb begin
      queued_half[queue] = '0;
      for (int index = 0; index < DEPTH; index++) begin
        if (slot_valid[index]) begin
          queued_half[queue][slot[WIDTH*index + HALF_BIT]] = 1'b1;
        end
      end
    end

    // A waiting entry's half stays complete and keeps the entry's event
    always_ff @(posedge clk) begin
      if (rst_n) begin
        for (int index = 0; index < DEPTH; index++) begin
          if (slot_valid[index]) begin
            assert (half_held[slot[WIDTH*index + HALF_BIT]] && half_complete[slot[WIDTH*index + HALF_BIT]]);
            assert (half_event[4*slot[WIDTH*index + HALF_BIT] +: 4] == slot[WIDTH*index + 6 +: 4]);
          end
        end
      end
    end
  end

  // Window starts
  // A reader's copy of tile_ready is high only while both the tile and the
  // reader can take a start, and it is registered once more here for the
  // wire from the far readers. A start shows in our copy 4 cycles after its
  // grant, so a granted tile is left out for the 3 cycles before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      granted_second <= '0;
      granted_third <= '0;
    end else begin
      ready_seen <= tile_ready;
      granted_second <= start;
      granted_third <= granted_second;
    end
  end

  assign granted_recently = start | granted_second | granted_third;

  for (genvar server = 0; server < 2; server++) begin : g_server
    eid_round_robin arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (1'b1),
      .request(candidate[4*server +: 4]),
      .grant  (grant[4*server +: 4])
    );
  end

  // Window ends
  // One reader of a server at a time holds the end grant, from the grant to
  // its last read, and the next grant follows END_SPACING cycles after that
  // read. Wants and reads are registered once more here, like tile_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_seen <= '0;
      done_seen <= '0;
    end else begin
      want_seen <= end_want;
      done_seen <= end_done;
    end
  end

  for (genvar server = 0; server < 2; server++) begin : g_end
    assign end_open[server] = !end_busy[server] & (end_count[server] == 4'd0);

    eid_round_robin end_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (end_open[server]),
      .request(want_seen[4*server +: 4]),
      .grant  (end_pick[4*server +: 4])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        end_busy[server] <= 1'b0;
        end_count[server] <= '0;
      end else if (|end_pick[4*server +: 4]) begin
        end_busy[server] <= 1'b1;
      end else if (end_busy[server] & (|done_seen[4*server +: 4])) begin
        end_busy[server] <= 1'b0;
        end_count[server] <= END_COUNT;
      end else if (end_count[server] != 4'd0) begin
        end_count[server] <= end_count[server] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_grant <= '0;
    end else begin
      end_grant <= end_pick;
    end
  end

  // Last reads of one server come one at a time and END_SPACING apart
  for (genvar server = 0; server < 2; server++) begin : g_end_check
    logic [4:0] since_done;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        since_done <= 5'd31;
      end else if (|done_seen[4*server +: 4]) begin
        since_done <= 5'd1;
      end else if (since_done != 5'd31) begin
        since_done <= since_done + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ($countones(done_seen[4*server +: 4]) <= 1);
        assert (!(|done_seen[4*server +: 4]) || since_done >= 5'(END_SPACING));
      end
    end
  end

  // Windows bound to each tile
  // For every tile and half we count the queued seeds homed on the tile, plus
  // the pair seeds it took from a neighbour, less those its neighbours took.
  // The counts saturate at 0 and 127, which costs only balance.
  for (genvar tile_index = 0; tile_index < 8; tile_index++) begin : g_bound
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic       homed;
      logic       taken;
      logic       lost_low;
      logic       lost_high;
      logic [8:0] next;
      logic [6:0] count;

      assign bound[tile_index][half] = count;
      assign homed = push & (ready_half == 1'(half)) & (tile == 3'(tile_index));
      assign taken = grant[tile_index] & (steal_low[tile_index] | steal_high[tile_index]) & (taken_half[tile_index] == 1'(half));

      if (tile_index > 0) begin : g_lower
        assign lost_low = grant[tile_index - 1] & steal_high[tile_index - 1] & (taken_half[tile_index - 1] == 1'(half));
      end else begin : g_no_lower
        assign lost_low = 1'b0;
      end

      if (tile_index < 7) begin : g_upper
        assign lost_high = grant[tile_index + 1] & steal_low[tile_index + 1] & (taken_half[tile_index + 1] == 1'(half));
      end else begin : g_no_upper
        assign lost_high = 1'b0;
      end

      assign next = 9'(count) + 9'(homed) + 9'(taken) - 9'(lost_low) - 9'(lost_high);

      always_ff @(posedge clk) begin
        if (!rst_n || !half_held[half] || (event_start && event_half == 1'(half))) begin
          count <= '0;
        end else if (next[8]) begin
          count <= '0;
        end else if (next[7]) begin
          count <= 7'd127;
        end else begin
          count <= next[6:0];
        end
      end
    end
  end

  // A neighbour may take a pair seed only once every seed of its event is
  // counted. The compares are registered, and so is the closed flag behind
  // them, so that they always read counts from after the close. A tile is
  // left out of grants for 3 cycles after its own, so its count cannot rise
  // between a compare and its use, and no count ever exceeds the largest
  // count at the close.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_settled <= '0;
    end else begin
      closed_settled <= closed_seen;
    end
  end

  // A tile may take a pair seed homed on its neighbour while fewer windows of
  // the event are bound to it than to the neighbour, and either fewer than
  // TAKE_LIMIT or the neighbour more than SPREAD_LIMIT. So a take never raises
  // the larger of the two counts. Within the stated spread no count exceeds 9,
  // a tile that takes ends at TAKE_LIMIT or fewer, and two events in a row give
  // it at most 9 + 6 windows, 1,290 port cycles against the 1,344 of two
  // events. Beyond the spread a neighbour may also relieve a tile with 10 or
  // more. below_may[h][k] says that tile k may take from tile k-1 in half h,
  // above_may[h][k] that it may take from tile k+1.
  localparam logic [6:0] TAKE_LIMIT = 7'd6;
  localparam logic [6:0] SPREAD_LIMIT = 7'd9;

  for (genvar half = 0; half < 2; half++) begin : g_may
    // Tile 0 has no neighbour below it and tile 7 none above it
    for (genvar tile_index = 1; tile_index < 8; tile_index++) begin : g_below
      logic may;

      assign below_may[half][tile_index] = may;

      always_ff @(posedge clk) begin
        may <= (bound[tile_index][half] < bound[tile_index - 1][half])
               & ((bound[tile_index][half] < TAKE_LIMIT) | (bound[tile_index - 1][half] > SPREAD_LIMIT));
      end
    end

    for (genvar tile_index = 0; tile_index < 7; tile_index++) begin : g_above
      logic may;

      assign above_may[half][tile_index] = may;

      always_ff @(posedge clk) begin
        may <= (bound[tile_index][half] < bound[tile_index + 1][half])
               & ((bound[tile_index][half] < TAKE_LIMIT) | (bound[tile_index + 1][half] > SPREAD_LIMIT));
      end
    end
  end

  // Choice of each tile
  // A tile takes from its own queue (queue k), the pair queue below (7+k)
  // and the pair queue above (8+k), in the order given under Order of the
  // heads below. The choice reads registered head keys and registered count
  // compares only, so it runs beside the arbiters and adds no logic level
  // ahead of them.
  for (genvar tile_index = 0; tile_index < 8; tile_index++) begin : g_choice
    logic        has_own;
    logic        has_low;
    logic        has_high;
    logic [5:0]  own_key;
    logic [5:0]  low_key;
    logic [5:0]  high_key;
    logic [20:0] own_head;
    logic [20:0] low_head;
    logic [20:0] high_head;
    logic        low_keep;
    logic        high_keep;
    logic [2:0]  own_rank;
    logic [2:0]  low_rank;
    logic [2:0]  high_rank;
    logic [4:0]  stamp_difference;
    logic        low_first;
    logic        pick_own;
    logic        pick_low;
    logic        pick_high;
    logic        alone_own;
    logic        alone_high;
    logic        low_blocked;
    logic        low_home;
    logic        high_home;
    logic        low_allowed;
    logic        high_allowed;

    assign has_own = queue_nonempty[tile_index];
    assign own_key = queue_key[tile_index];
    assign own_head = queue_head[tile_index];

    // A pair head homed on the neighbour counts only while we may take it
    if (tile_index > 0) begin : g_low
      assign low_key = queue_key[7 + tile_index];
      assign low_home = queue_home_upper[7 + tile_index];
      assign low_allowed = low_home | (closed_settled[low_key[0]] & below_may[low_key[0]][tile_index]);
      assign has_low = queue_nonempty[7 + tile_index] & low_allowed;
      assign low_head = queue_head[7 + tile_index];
      assign low_keep = above_may[low_key[0]][tile_index - 1] & !queue_full[7 + tile_index];
    end else begin : g_no_low
      assign low_keep = 1'b0;
      assign has_low = 1'b0;
      assign low_key = '0;
      assign low_home = 1'b1;
      assign low_allowed = 1'b0;
      assign low_head = '0;
    end

    if (tile_index < 7) begin : g_high
      assign high_key = queue_key[8 + tile_index];
      assign high_home = !queue_home_upper[8 + tile_index];
      assign high_allowed = high_home | (closed_settled[high_key[0]] & above_may[high_key[0]][tile_index]);
      assign has_high = queue_nonempty[8 + tile_index] & high_allowed;
      assign high_head = queue_head[8 + tile_index];
      assign high_keep = below_may[high_key[0]][tile_index + 1] & !queue_full[8 + tile_index];
    end else begin : g_no_high
      assign high_keep = 1'b0;
      assign has_high = 1'b0;
      assign high_key = '0;
      assign high_home = 1'b1;
      assign high_allowed = 1'b0;
      assign high_head = '0;
    end

    // Order of the heads
    // A key holds the half in bit 0 and, in a pair queue, the stamp above it.
    // Two entries of one half belong to one event. The older half goes first.
    // Within one event a pair head homed on this tile goes before the own
    // head, so that pair queues drain. It is kept until after the own head
    // while the neighbour may take it (see below_may and above_may) and the
    // queue has room, so that the neighbour can take it
    // once the event's last record is in. A head homed on the neighbour goes
    // last. The stamp compare is modulo 32,
    // so two pair entries pushed 16 or more pair pushes apart can go in the
    // wrong order, which costs only time.
    assign own_rank = {own_key[0] != older_half, 2'd1};
    assign low_rank = {low_key[0] != older_half, !low_home ? 2'd3 : low_keep ? 2'd2 : 2'd0};
    assign high_rank = {high_key[0] != older_half, !high_home ? 2'd3 : high_keep ? 2'd2 : 2'd0};
    assign stamp_difference = low_key[5:1] - high_key[5:1];
    assign low_first = (low_rank != high_rank) ? (low_rank < high_rank) : stamp_difference[4];

    assign pick_low = has_low & (!has_high | low_first) & (!has_own | (low_rank < own_rank));
    assign pick_high = has_high & (!has_low | !low_first) & (!has_own | (high_rank < own_rank));
    assign pick_own = has_own & !pick_low & !pick_high;

    // Tiles 3 and 4 sit on different servers, so both can be granted in one
    // cycle. Tile 4 leaves pair queue 11 alone while tile 3 requests a
    // start. This keeps server 0's grant out of tile 4's choice.
    if (tile_index == 4) begin : g_server_edge
      assign low_blocked = candidate[3];
    end else begin : g_server_inside
      assign low_blocked = 1'b0;
    end

    assign alone_high = has_high & (!has_own | (high_rank < own_rank));
    assign alone_own = has_own & !alone_high;

    assign use_own[tile_index] = low_blocked ? alone_own : pick_own;
    assign use_low[tile_index] = !low_blocked & pick_low;
    assign use_high[tile_index] = low_blocked ? alone_high : pick_high;
    assign candidate[tile_index] = ready_seen[tile_index] & !granted_recently[tile_index]
                                   & (has_own | (has_low & !low_blocked) | has_high);

    // Pair seeds taken from a neighbour
    assign steal_low[tile_index] = use_low[tile_index] & !low_home;
    assign steal_high[tile_index] = use_high[tile_index] & !high_home;
    assign taken_half[tile_index] = use_low[tile_index] ? low_key[0] : high_key[0];

    // Taken from the pair queue below, the seed sits at column 3 or 4
    always_comb begin
      if (use_own[tile_index]) begin
        chosen[tile_index] = own_head;
      end else if (use_low[tile_index]) begin
        chosen[tile_index] = {low_head[20:16], 1'b0, low_head[14:0]};
      end else begin
        chosen[tile_index] = high_head;
      end
    end
  end

  // Pops
  // Only tiles 3 and 4 can be granted in one cycle with a queue in common,
  // and low_blocked keeps them apart.
  for (genvar queue = 0; queue < 8; queue++) begin : g_tile_pop
    assign queue_pop[queue] = grant[queue] & use_own[queue];
  end

  for (genvar upper = 1; upper < 8; upper++) begin : g_pair_pop
    assign queue_pop[7 + upper] = (grant[upper - 1] & use_high[upper - 1]) | (grant[upper] & use_low[upper]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else begin
      start <= grant;
    end
  end

  // The reader takes start_info only with start, so it loads every cycle
  for (genvar queue = 0; queue < 8; queue++) begin : g_start
    always_ff @(posedge clk) begin
      start_info[24*queue +: 24] <= {chosen[queue][20:10], 3'(queue), chosen[queue][9:0]};
    end
  end

  // Starts not yet shown by their reader
  // A start stays open until its reader is busy in that half, which for a
  // start held behind a window of the other half means until that window ends.
  for (genvar queue = 0; queue < 8; queue++) begin : g_open
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_open[queue] <= 1'b0;
        start_half[queue] <= 1'b0;
      end else if (start[queue]) begin
        start_open[queue] <= 1'b1;
        start_half[queue] <= start_info[24*queue + 23];
      end else if (reader_busy[queue] && (reader_half[queue] == start_half[queue])) begin
        start_open[queue] <= 1'b0;
      end
    end
  end

  // Halves in use
  // Registered from the next state, so an entry counts from the cycle it
  // enters a queue, through the start register, until its reader finishes.
  always_comb begin
    use_next = '0;
    if (push) begin
      use_next[ready_half] = 1'b1;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      use_next = use_next | queued_half[queue];
    end
    for (int queue = 0; queue < 8; queue++) begin
      if (start[queue]) begin
        use_next[start_info[24*queue + 23]] = 1'b1;
      end
      if (reader_busy[queue]) begin
        use_next[reader_half[queue]] = 1'b1;
      end
      if (start_open[queue]) begin
        use_next[start_half[queue]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_in_use <= '0;
      idle <= 1'b0;
    end else begin
      half_in_use <= use_next;
      idle <= !head_valid & (use_next == 2'b00);
    end
  end

  // A second start reaches a reader only after the first has shown as busy,
  // every grant finds an entry, and no pair entry goes to two tiles
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((start & start_open) == 8'h00);
      assert ((grant & ~(use_own | use_low | use_high)) == 8'h00);
      assert (!(grant[3] & use_high[3] & grant[4] & use_low[4]));
    end
  end

  // So does the half of a start on its way to the reader
  for (genvar queue = 0; queue < 8; queue++) begin : g_start_check
    logic start_half_bit;

    assign start_half_bit = start_info[24*queue + 23];

    always_ff @(posedge clk) begin
      if (rst_n && start[queue]) begin
        assert (half_held[start_half_bit] && half_complete[start_half_bit]);
        assert (half_event[4*start_half_bit +: 4] == start_info[24*queue + 6 +: 4]);
      end
    end
  end

  // Counters
  // They count a cycle late, which keeps the record decision out of the
  // 32-bit increments.
  logic counted_push;
  logic counted_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_push <= 1'b0;
      counted_drop <= 1'b0;
      cnt_seeds <= '0;
      cnt_dropped <= '0;
    end else begin
      counted_push <= push;
      counted_drop <= drop;
      if (counted_push) begin
        cnt_seeds <= cnt_seeds + 32'd1;
      end
      if (counted_drop) begin
        cnt_dropped <= cnt_dropped + 32'd1;
      end
    end
  end

endmodule
