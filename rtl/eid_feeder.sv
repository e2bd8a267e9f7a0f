// Cell-stream feeder. A taken beat waits in the input register for two cycles
// while its two words are written, one a cycle, each into the window SRAMs of
// the one or two tiles that hold it. The feeder keeps the state of both halves
// and the stream rules, and holds cs_ready low until the half that the next
// event needs is free.

module eid_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept_enable,
  input  logic         cs_valid,
  input  logic         cs_sof,
  input  logic [3:0]   cs_event,
  input  logic [255:0] cs_data,
  output logic         cs_ready,
  output logic [7:0]   wr_valid,
  output logic [63:0]  wr_addr,
  output logic [127:0] wr_data,
  output logic [1:0]   half_held,
  output logic [1:0]   half_complete,
  output logic [7:0]   half_event,
  output logic         event_start,
  output logic         event_half,
  output logic [3:0]   event_number,
  input  logic         history_full,
  output logic         start_waiting,
  input  logic [1:0]   half_close,
  input  logic [1:0]   half_in_use,
  output logic [31:0]  cnt_events,
  output logic [31:0]  cnt_discarded
);

  localparam logic [8:0] FINAL_BEAT = 9'd269;

  logic         taken;
  logic         hold_beat;
  logic         beat_valid;
  logic         beat_sof;
  logic [3:0]   beat_event;
  logic [255:0] beat_data;
  logic         second_word;
  logic         event_open;
  logic         write_pointer;
  logic [8:0]   beat_index;
  logic         stray_run;
  logic         start_beat;
  logic         restart_beat;
  logic         event_beat;
  logic         stray_beat;
  logic         final_beat;
  logic         write_word;
  logic         write_half;
  logic         half_now;
  logic [3:0]   word_column;
  logic [3:0]   column_now;
  logic [5:0]   word_row;
  logic [5:0]   row_now;
  logic [1:0]   half_closed;
  logic [1:0]   release_half;
  logic         open_next;
  logic         pointer_next;
  logic         next_half_busy;

  // Input register
  assign taken = cs_valid & cs_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= taken | start_waiting;
    end
  end

  // Beat classes, decided in the first cycle of a beat
  // A first beat waits in the input register while the dispatcher's list of
  // started events is full.
  assign start_waiting = beat_valid & beat_sof & history_full;
  assign start_beat = beat_valid & beat_sof & !history_full;
  assign restart_beat = start_beat & event_open;
  assign event_beat = beat_valid & !beat_sof & event_open;
  assign stray_beat = beat_valid & !beat_sof & !event_open;
  assign final_beat = event_beat & (beat_index == FINAL_BEAT);

  // The dispatcher follows each start in step with the half registers
  assign event_start = start_beat;
  assign event_half = write_pointer;
  assign event_number = beat_event;

  // The beat register holds only while the first word of an event beat is
  // written or a first beat waits, and loads in every other cycle, taken or
  // not, because beat_valid qualifies it. This keeps the pins and cs_ready out
  // of its 262 enables.
  assign hold_beat = start_beat | event_beat | start_waiting;

  always_ff @(posedge clk) begin
    if (!hold_beat) begin
      beat_sof <= cs_sof;
      beat_event <= cs_event;
      beat_data <= cs_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_word <= 1'b0;
    end else begin
      second_word <= start_beat | event_beat;
    end
  end

  // Event state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      write_pointer <= 1'b0;
      beat_index <= '0;
      stray_run <= 1'b0;
    end else if (start_beat) begin
      event_open <= 1'b1;
      beat_index <= 9'd1;
      stray_run <= 1'b0;
    end else if (final_beat) begin
      event_open <= 1'b0;
      write_pointer <= !write_pointer;
    end else if (event_beat) begin
      beat_index <= beat_index + 9'd1;
    end else if (stray_beat) begin
      stray_run <= 1'b1;
    end
  end

  // Word position
  // The half of a write is kept apart from the write pointer, which moves to
  // the other half before the last word of an event has been written.
  assign write_word = start_beat | event_beat | second_word;
  assign column_now = start_beat ? 4'd0 : word_column;
  assign row_now = start_beat ? 6'd0 : word_row;
  assign half_now = start_beat ? write_pointer : write_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_column <= '0;
      word_row <= '0;
      write_half <= 1'b0;
    end else if (write_word) begin
      write_half <= half_now;
      if (column_now == 4'd8) begin
        word_column <= '0;
        word_row <= row_now + 6'd1;
      end else begin
        word_column <= column_now + 4'd1;
        word_row <= row_now;
      end
    end
  end

  // Write register
  // Stream word j of a row is word 0 of tile j and word 1 of tile j-1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        wr_valid[tile] <= write_word & ((column_now == 4'(tile)) | (column_now == 4'(tile + 1)));
      end
    end
  end

  // Each window SRAM has its own address register, kept apart from the
  // others although most of their bits are equal.
  (* keep *) always_ff @(posedge clk) begin
    wr_data <= second_word ? beat_data[255:128] : beat_data[127:0];
    for (int tile = 0; tile < 8; tile++) begin
      wr_addr[8*tile +: 8] <= {half_now, row_now, column_now != 4'(tile)};
    end
  end

  // Half state
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign release_half[half] = half_held[half] & half_complete[half] & half_closed[half] & !half_in_use[half];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_held[half] <= 1'b0;
        half_complete[half] <= 1'b0;
        half_closed[half] <= 1'b0;
        half_event[4*half +: 4] <= '0;
      end else if (start_beat && write_pointer == 1'(half)) begin
        half_held[half] <= 1'b1;
        half_complete[half] <= 1'b0;
        half_closed[half] <= 1'b0;
        half_event[4*half +: 4] <= beat_event;
      end else if (final_beat && write_pointer == 1'(half)) begin
        half_complete[half] <= 1'b1;
      end else if (release_half[half]) begin
        half_held[half] <= 1'b0;
        half_complete[half] <= 1'b0;
        half_closed[half] <= 1'b0;
      end else if (half_close[half] && half_held[half] && half_complete[half]) begin
        half_closed[half] <= 1'b1;
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_events <= '0;
      cnt_discarded <= '0;
    end else begin
      if (final_beat) begin
        cnt_events <= cnt_events + 32'd1;
      end
      if (restart_beat || (stray_beat && !stray_run)) begin
        cnt_discarded <= cnt_discarded + 32'd1;
      end
    end
  end

  // Ready
  // The next value looks at the beat in the input register, so a beat that
  // completes an event blocks the stream at once if the other half is held.
  // A release is seen one cycle late, which only delays the stream.
  assign open_next = start_beat | (event_open & !final_beat);
  assign pointer_next = write_pointer ^ final_beat;
  assign next_half_busy = !open_next & half_held[pointer_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_ready <= 1'b0;
    end else begin
      cs_ready <= accept_enable & !(taken & (cs_sof | event_open)) & !next_half_busy & !start_waiting;
    end
  end

endmodule
