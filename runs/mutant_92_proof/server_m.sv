// Copy of rtl/eid_weight_server.sv with top mutant 92 (acc_rdata also loads on writes), for the proof
// Weight server for four tiles. Registered requests are granted round-robin,
// and each grant reads the 12 words of the tile's bin on consecutive cycles
// through the SRAM port register, the SRAM output register and the tile's
// own output register, so the first word reaches the tile 6 cycles after its
// request. A weight access from the register file goes between bursts, in the
// same cycle at both servers.

module eid_weight_server_m (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   req,
  input  logic [15:0]  bin,
  output logic [3:0]   wgt_valid,
  output logic [511:0] wgt_data,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata,
  input  logic         acc_req,
  input  logic         partner_idle,
  output logic         burst_idle,
  input  logic         acc_write,
  input  logic [7:0]   acc_addr,
  input  logic [127:0] acc_wdata,
  output logic         acc_done,
  output logic [127:0] acc_rdata,
  input  logic         test_enable,
  output logic [31:0]  cnt_wait
);

  localparam logic [3:0] LAST_WORD = 4'd11;

  logic [3:0]   pending;
  logic [3:0]   pending_bin [4];
  logic [3:0]   grant;
  logic         grant_enable;
  logic [1:0]   grant_tile;
  logic         burst_active;
  logic         burst_last;
  logic [1:0]   burst_tile;
  logic [3:0]   burst_word;
  logic [3:0]   burst_bin;
  logic         access_taken;
  logic         access_pending;
  logic         access_go;
  logic         port_burst;
  logic [1:0]   port_tile;
  logic         port_access;
  logic         port_access_read;
  logic         data_burst;
  logic [1:0]   data_tile;
  logic         data_access;
  logic         data_access_read;
  logic         word_valid;
  logic [1:0]   word_tile;
  logic [127:0] word_data;
  logic [3:0]   tile_load;
  logic [2:0]   waiting;

  // Request registers
  for (genvar tile = 0; tile < 4; tile++) begin : g_request
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[tile] <= 1'b0;
      end else begin
        pending[tile] <= (pending[tile] & !grant[tile]) | req[tile];
      end
    end

    always_ff @(posedge clk) begin
      if (req[tile]) begin
        pending_bin[tile] <= bin[4*tile +: 4];
      end
    end
  end

  // Grant
  // A weight access goes to both SRAMs in one cycle, so that a compute reset
  // can never leave the two images different. While it waits, neither server
  // grants a burst, and it is taken in the first cycle in which neither is in
  // one. The partner's burst_idle comes straight from its burst register.
  assign burst_last = burst_active & (burst_word == LAST_WORD);
  assign burst_idle = !burst_active;
  assign access_pending = acc_req & !access_taken;
  assign access_go = access_pending & !burst_active & partner_idle;
  assign grant_enable = (!burst_active | burst_last) & !access_pending;

  eid_round_robin arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (grant_enable),
    .request(pending),
    .grant  (grant)
  );

  always_comb begin
    grant_tile = '0;
    for (int tile = 0; tile < 4; tile++) begin
      if (grant[tile]) begin
        grant_tile = 2'(tile);
      end
    end
  end

  // Burst counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_tile <= '0;
      burst_word <= '0;
      burst_bin <= '0;
    end else if (|grant) begin
      burst_active <= 1'b1;
      burst_tile <= grant_tile;
      burst_word <= '0;
      burst_bin <= pending_bin[grant_tile];
    end else if (burst_last) begin
      burst_active <= 1'b0;
    end else if (burst_active) begin
      burst_word <= burst_word + 4'd1;
    end
  end

  // Weight access handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_taken <= 1'b0;
      acc_done <= 1'b0;
    end else if (!acc_req) begin
      access_taken <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      if (access_go) begin
        access_taken <= 1'b1;
      end
      if (data_access) begin
        acc_done <= 1'b1;
      end
    end
  end

  // SRAM port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= burst_active | access_go;
      sram_we <= access_go & acc_write;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_active) begin
      sram_addr <= {burst_bin, burst_word};
    end else if (access_go) begin
      sram_addr <= acc_addr;
    end
  end

  // The register file holds acc_wdata from before acc_req rises until the
  // access is done, so the write data goes to the SRAM unregistered.
  assign sram_wdata = acc_wdata;

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_burst <= 1'b0;
      port_tile <= '0;
      port_access <= 1'b0;
      port_access_read <= 1'b0;
      data_burst <= 1'b0;
      data_tile <= '0;
      data_access <= 1'b0;
      data_access_read <= 1'b0;
      word_valid <= 1'b0;
      word_tile <= '0;
    end else begin
      port_burst <= burst_active;
      port_tile <= burst_tile;
      port_access <= access_go;
      port_access_read <= access_go;
      data_burst <= port_burst;
      data_tile <= port_tile;
      data_access <= port_access;
      data_access_read <= port_access_read;
      word_valid <= data_burst;
      word_tile <= data_tile;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= sram_rdata;
  end

  always_ff @(posedge clk) begin
    if (data_access_read) begin
      acc_rdata <= sram_rdata;
    end
  end

  // Tile output registers
  for (genvar tile = 0; tile < 4; tile++) begin : g_output
    logic         tile_clk;
    logic [127:0] tile_data;

    assign tile_load[tile] = word_valid & (word_tile == 2'(tile));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wgt_valid[tile] <= 1'b0;
      end else begin
        wgt_valid[tile] <= tile_load[tile];
      end
    end

    eid_clock_gate data_gate (
      .clk        (clk),
      .enable     (tile_load[tile]),
      .test_enable(test_enable),
      .gated_clk  (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      tile_data <= word_data;
    end

    assign wgt_data[128*tile +: 128] = tile_data;
  end

  // Waiting cycles
  // Counted from a registered copy of the number of waiting requests, one
  // cycle late, to keep the grant out of the counter's adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      cnt_wait <= '0;
    end else begin
      waiting <= 3'(pending[0] & !grant[0]) + 3'(pending[1] & !grant[1]) + 3'(pending[2] & !grant[2]) + 3'(pending[3] & !grant[3]);
      cnt_wait <= cnt_wait + 32'(waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(req & pending & ~grant)));
      assert (!(access_go && burst_active));
      assert (!(access_go && !partner_idle));
    end
  end

endmodule
