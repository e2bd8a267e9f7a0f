// Window reader for one tile. It drives the port of the tile's window SRAM
// from the feeder's write register or its own read address, and a feeder
// write always goes first and delays the next window read by one cycle. A
// window is read as 70 words in layer, row and word order and sent to the
// tile from the read-data register, the first word with the seed's
// parameters. One start can wait behind the current window, so the next
// window's first read follows this window's last read directly. The last read
// of a window waits for the dispatcher's end grant, which spaces the last
// reads of one server's windows and with them the tiles' weight requests.

module eid_window_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [23:0]  start_info,
  output logic         busy,
  output logic         half,
  output logic         end_want,
  output logic         end_done,
  input  logic         end_grant,
  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata,
  input  logic         tile_ready_in,
  output logic         tile_ready,
  output logic         win_valid,
  output logic [127:0] win_data,
  output logic         seed_valid,
  output logic [18:0]  seed_param
);

  logic       read_now;
  logic       at_last;
  logic       near_end;
  logic       may_end;
  logic       last_read;
  logic       first_pending;
  logic [7:0] read_address;
  logic [2:0] layer;
  logic [3:0] step;
  logic [2:0] first_row;
  logic       chain_ok;
  logic       pending;
  logic       pending_half;
  logic [2:0] pending_row;
  logic       begin_window;
  logic       begin_half;
  logic [2:0] begin_row;
  logic       data_read;
  logic       data_first;

  assign first_row = 3'(start_info[22:19] - 4'd3);
  assign at_last = (layer == 3'd4) & (step == 4'd13);
  assign read_now = busy & !wr_valid & (!at_last | may_end);
  assign last_read = read_now & at_last;

  // Window order
  // A start that comes while a window is read waits as pending and begins
  // in the cycle after the last read. A start in the cycle of the last read
  // begins at once.
  assign chain_ok = (layer > 3'd1) | ((layer == 3'd1) & (step >= 4'd2));
  assign begin_window = (start & (!busy | last_read)) | (pending & last_read);
  assign begin_half = pending ? pending_half : start_info[23];
  assign begin_row = pending ? pending_row : first_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      half <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (begin_window) begin
        busy <= 1'b1;
        half <= begin_half;
      end else if (last_read) begin
        busy <= 1'b0;
      end
      if (start & busy & !last_read) begin
        pending <= 1'b1;
      end else if (last_read) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_half <= start_info[23];
      pending_row <= first_row;
    end
  end

  // Read address
  // Fourteen words of a layer are consecutive, and the next layer starts 24
  // words after the first, hence the step of 11.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer <= '0;
      step <= '0;
      first_pending <= 1'b0;
    end else if (begin_window) begin
      layer <= '0;
      step <= '0;
      first_pending <= 1'b1;
    end else if (read_now) begin
      first_pending <= 1'b0;
      if (step == 4'd13) begin
        step <= '0;
        layer <= layer + 3'd1;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_window) begin
      read_address <= {begin_half, 3'b000, begin_row, 1'b0};
    end else if (read_now) begin
      read_address <= read_address + ((step == 4'd13) ? 8'd11 : 8'd1);
    end
  end

  // End grant
  // We ask from word 60 on, so that a grant free at once arrives before the
  // last read and costs no cycle.
  assign near_end = busy & (layer == 3'd4) & (step >= 4'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      may_end <= 1'b0;
      end_want <= 1'b0;
      end_done <= 1'b0;
    end else begin
      if (end_grant) begin
        may_end <= 1'b1;
      end else if (last_read) begin
        may_end <= 1'b0;
      end
      end_want <= near_end & !may_end & !end_grant & !last_read;
      end_done <= last_read;
    end
  end

  // The tile samples seed_param only with seed_valid, so a pending start
  // may load it while the current window is still on its way.
  always_ff @(posedge clk) begin
    if (start) begin
      seed_param <= start_info[18:0];
    end
  end

  // SRAM port
  // The feeder's write register and the read address drive the SRAM pins
  // through one multiplexer, so the port needs no register of its own.
  assign sram_ce = wr_valid | read_now;
  assign sram_we = wr_valid;
  assign sram_addr = wr_valid ? wr_addr : read_address;
  assign sram_wdata = wr_data;

  // Read data to the tile
  // The strip copy of tile_ready also says whether this reader can take a
  // start. It stays low for the first 16 reads of a window, because the
  // tile's own tile_ready still shows the previous window for several cycles
  // after the first word has been read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_read <= 1'b0;
      data_first <= 1'b0;
      win_valid <= 1'b0;
      seed_valid <= 1'b0;
      tile_ready <= 1'b0;
    end else begin
      data_read <= read_now;
      data_first <= read_now & first_pending;
      win_valid <= data_read;
      seed_valid <= data_first;
      tile_ready <= tile_ready_in & (!busy | (chain_ok & !pending));
    end
  end

  // The tile takes win_data only with win_valid, so the register loads
  // every cycle and needs no enable.
  always_ff @(posedge clk) begin
    win_data <= sram_rdata;
  end

  // The dispatcher grants no tile again until its start shows in the strip
  // copy of tile_ready, and grants the end only to a reader that asks. A
  // first word reaches the tile only while its tile_ready is high.
  // The feeder never writes the half of a window being read or waiting.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && pending));
      assert (!(start && busy && !chain_ok));
      assert (!(end_grant && (may_end || !busy)));
      assert (!(seed_valid && win_valid && !tile_ready_in));
      assert (!(wr_valid && busy && (wr_addr[7] == half)));
      assert (!(wr_valid && pending && (wr_addr[7] == pending_half)));
    end
  end

endmodule
