// Window reader for one tile. It drives the port of the tile's window SRAM
// from the feeder's write register or its own read address, and a feeder
// write always goes first and delays the next window read by one cycle. A
// window is read as 70 words in layer, row and word order and sent to the
// tile from the read-data register, the first word with the seed's
// parameters.

module eid_window_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [23:0]  start_info,
  output logic         busy,
  output logic         half,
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
  logic       last_read;
  logic       first_pending;
  logic [7:0] read_address;
  logic [2:0] layer;
  logic [3:0] step;
  logic [2:0] first_row;
  logic       data_read;
  logic       data_first;

  assign first_row = 3'(start_info[22:19] - 4'd3);
  assign read_now = busy & !wr_valid;
  assign last_read = read_now & (layer == 3'd4) & (step == 4'd13);

  // Window state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      half <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      half <= start_info[23];
    end else if (last_read) begin
      busy <= 1'b0;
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
    end else if (start) begin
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
    if (start) begin
      read_address <= {start_info[23], 3'b000, first_row, 1'b0};
      seed_param <= start_info[18:0];
    end else if (read_now) begin
      read_address <= read_address + ((step == 4'd13) ? 8'd11 : 8'd1);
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
      tile_ready <= tile_ready_in;
    end
  end

  // The tile takes win_data only with win_valid, so the register loads
  // every cycle and needs no enable.
  always_ff @(posedge clk) begin
    win_data <= sram_rdata;
  end

  // The reader is busy for at least 70 cycles and tile_ready falls within a
  // few cycles of the first word, so the dispatcher can never see a stale
  // tile_ready once this reader is free.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(last_read && tile_ready));
      assert (!(start && busy));
    end
  end

endmodule
