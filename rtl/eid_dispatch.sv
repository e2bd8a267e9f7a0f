// Seed dispatcher. The record at the head of the seed FIFO is matched against
// the two halves and either moves to a tile queue, waits, or is dropped, and
// its event closes halves as records pass. A seed whose window both tiles of a
// neighbouring pair hold goes to whichever of the two has less work. Each
// server's four tiles start windows round-robin, at most one start per server
// in 18 cycles, and a start may wait in a busy reader.

module eid_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [24:0]  head_data,
  output logic         pop,
  input  logic [1:0]   half_held,
  input  logic [1:0]   half_complete,
  input  logic [7:0]   half_event,
  input  logic [3:0]   last_event,
  input  logic         any_started,
  output logic [1:0]   half_close,
  output logic [1:0]   half_in_use,
  input  logic [7:0]   tile_ready,
  output logic [7:0]   start,
  output logic [191:0] start_info,
  input  logic [7:0]   reader_busy,
  input  logic [7:0]   reader_half,
  output logic         idle,
  output logic [31:0]  cnt_seeds,
  output logic [31:0]  cnt_dropped
);

  localparam logic [4:0] START_GAP = 5'd17;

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
  logic [3:0]  ahead;
  logic        in_range;
  logic [2:0]  tile;
  logic [3:0]  boundary;
  logic [2:0]  upper_tile;
  logic        shared;
  logic        from_below;
  logic        move;
  logic [2:0]  target;
  logic        target_full;
  logic [7:0]  pair_member;
  logic        push;
  logic        drop;
  logic [1:0]  close_now;
  logic [7:0]  queue_full;
  logic [3:0]  load [8];
  logic [7:0][1:0] reader_load;
  logic [7:0]  start_waiting;
  logic [7:1]  pair_full;
  logic [7:1]  move_up;
  logic [7:1]  move_down;
  logic [7:0]  queue_nonempty;
  logic [20:0] queue_head [8];
  logic [7:0]  ready_seen;
  logic [7:0]  candidate;
  logic [7:0]  grant;
  logic [1:0]  server_open;
  logic [4:0]  gap_count [2];
  logic [1:0]  queued_half [8];
  logic [7:0]  start_open;
  logic [7:0]  start_half;
  logic [1:0]  use_next;

  // Record fields
  assign seed_eta = head_data[3:0];
  assign seed_phi = head_data[10:4];
  assign seed_eta_bin = head_data[12:11];
  assign seed_id = head_data[18:13];
  assign seed_event = head_data[22:19];
  assign seed_last = head_data[23];
  assign seed_empty = head_data[24];

  // Rules at the FIFO head
  for (genvar half = 0; half < 2; half++) begin : g_match
    logic [3:0] distance;

    assign event_match[half] = half_held[half] & (half_event[4*half +: 4] == seed_event);
    assign complete_match[half] = event_match[half] & half_complete[half];
    assign distance = seed_event - half_event[4*half +: 4];
    assign later_event[half] = half_held[half] & half_complete[half] & (distance != 4'd0) & !distance[3];
  end

  // A record that comes after its own event's last record finds the half
  // closed. It is dropped, because the half may be released in this very
  // cycle and a queued seed would then read the next event's cells.
  assign open_match = complete_match & ~closed_seen;
  assign ahead = seed_event - last_event;
  assign event_ready = |open_match;
  assign event_closed = !event_ready & (|complete_match);
  assign ready_half = !open_match[0];
  assign event_writing = |(event_match & ~half_complete);
  assign event_coming = !any_started | ((ahead != 4'd0) & !ahead[3]);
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

  // Neighbour choice
  // Columns 11 and 12 of tile k are columns 3 and 4 of tile k+1 and read the
  // same window words. Such a seed has a phi of 8m+3 or 8m+4, where m (1 to 7)
  // is the upper tile of the pair.
  assign boundary = seed_phi[6:3];
  assign upper_tile = boundary[2:0];
  assign from_below = (seed_phi[2:0] == 3'd3);
  assign shared = ((seed_phi[2:0] == 3'd3) | (seed_phi[2:0] == 3'd4)) & (boundary >= 4'd1) & (boundary <= 4'd7);
  assign move = shared & (from_below ? move_up[upper_tile] : move_down[upper_tile]);

  always_comb begin
    if (move & from_below) begin
      target = upper_tile;
    end else if (move) begin
      target = upper_tile - 3'd1;
    end else begin
      target = tile;
    end
  end

  assign target_full = shared ? pair_full[upper_tile] : queue_full[tile];

  // Decision
  assign push = head_valid & event_ready & in_range & !target_full;
  assign pop = head_valid & ((event_ready & !(in_range & target_full)) | event_gone);
  assign drop = head_valid & !seed_empty & ((event_ready & !in_range) | event_gone);

  // Closing
  // A record of a later event at the head closes a complete half, because
  // records arrive in event order. This also covers a lost last record.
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

  // Tile queues
  for (genvar queue = 0; queue < 8; queue++) begin : g_queue
    logic [7:0][20:0] slot;
    logic [7:0]  slot_valid;
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [3:0]  occupancy;
    logic        queue_push;
    logic        slot_load;
    logic [3:0]  queue_column;

    assign queue_push = push & (target == 3'(queue));
    assign pair_member[queue] = shared ? ((upper_tile == 3'(queue)) | (upper_tile == 3'(queue + 1))) : (tile == 3'(queue));
    assign queue_column = 4'(seed_phi - 7'(8 * queue));

    // The slot under write_index is free while the queue is not full, so every
    // queue that may take the record loads it there before the rules decide,
    // and only a push moves write_index. This keeps the rules and the load
    // comparison out of the enables of the slot registers.
    assign slot_load = head_valid & pair_member[queue] & !queue_full[queue];

    // Full and non-empty come from a count, not through the slot multiplexer
    assign queue_full[queue] = occupancy[3];
    assign queue_nonempty[queue] = (occupancy != 4'd0);
    assign queue_head[queue] = slot[read_index];
    assign load[queue] = occupancy + 4'(reader_load[queue]);

    always_ff @(posedge clk) begin
      if (slot_load) begin
        slot[write_index] <= {ready_half, seed_eta, queue_column, seed_eta_bin, seed_event, seed_id};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        write_index <= '0;
        read_index <= '0;
        occupancy <= '0;
      end else begin
        occupancy <= occupancy + 4'(queue_push) - 4'(grant[queue]);
        if (queue_push) begin
          slot_valid[write_index] <= 1'b1;
          write_index <= write_index + 3'd1;
        end
        if (grant[queue]) begin
          slot_valid[read_index] <= 1'b0;
          read_index <= read_index + 3'd1;
        end
      end
    end

    // Halves of the entries waiting in this queue
    always_comb begin
      queued_half[queue] = '0;
      for (int index = 0; index < 8; index++) begin
        if (slot_valid[index]) begin
          queued_half[queue][slot[index] >> 20] = 1'b1;
        end
      end
    end
  end

  // Tile loads
  // A tile's load counts its queue, a window being read and a start waiting
  // in the reader. The reader does not show when a waiting start begins, so
  // we count it until the reader can take a start again or falls idle. The
  // grant and the start register count too, so the load holds steady while
  // a start travels to the reader.
  for (genvar queue = 0; queue < 8; queue++) begin : g_load
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_waiting[queue] <= 1'b0;
      end else if (start[queue] & reader_busy[queue]) begin
        start_waiting[queue] <= 1'b1;
      end else if (!reader_busy[queue] | (tile_ready[queue] & !ready_seen[queue])) begin
        start_waiting[queue] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reader_load[queue] <= '0;
      end else begin
        reader_load[queue] <= 2'(reader_busy[queue]) + 2'(start_waiting[queue]) + 2'(start[queue] | grant[queue]);
      end
    end
  end

  // Choice within each pair, from registered state only. A full queue hands
  // the seed to its neighbour whatever the loads, and equal loads keep it home.
  for (genvar upper = 1; upper < 8; upper++) begin : g_pair
    assign pair_full[upper] = queue_full[upper - 1] & queue_full[upper];
    assign move_up[upper] = !queue_full[upper] & ((load[upper] < load[upper - 1]) | queue_full[upper - 1]);
    assign move_down[upper] = !queue_full[upper - 1] & ((load[upper - 1] < load[upper]) | queue_full[upper]);
  end

  // Window starts
  // A reader's copy of tile_ready is high only while both the tile and the
  // reader can take a start, and it is registered once more here for the
  // wire from the far readers. The 18-cycle gap covers the cycles before a
  // start shows in these copies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= tile_ready;
    end
  end

  assign candidate = queue_nonempty & ready_seen;

  for (genvar server = 0; server < 2; server++) begin : g_server
    assign server_open[server] = (gap_count[server] == 5'd0);

    eid_round_robin arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (server_open[server]),
      .request(candidate[4*server +: 4]),
      .grant  (grant[4*server +: 4])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gap_count[server] <= '0;
      end else if (|grant[4*server +: 4]) begin
        gap_count[server] <= START_GAP;
      end else if (!server_open[server]) begin
        gap_count[server] <= gap_count[server] - 5'd1;
      end
    end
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
      start_info[24*queue +: 24] <= {queue_head[queue][20:10], 3'(queue), queue_head[queue][9:0]};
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
    for (int queue = 0; queue < 8; queue++) begin
      use_next = use_next | queued_half[queue];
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

  // A second start reaches a reader only after the first has shown as busy
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((start & start_open) == 8'h00);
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
