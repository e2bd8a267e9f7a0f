// Cribyn-EID tile: ring accumulator, back end, result chain and bus stage

module eid_tile #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         bus_in_valid,
  input  logic [255:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [255:0] bus_out_data,

  input  logic         res_in_valid,
  input  logic [31:0]  res_in_data,
  output logic         res_out_valid,
  output logic [31:0]  res_out_data,

  input  logic         seed_valid,
  input  logic [18:0]  seed_param,
  output logic         tile_ready,
  input  logic         win_valid,
  input  logic [127:0] win_data,
  output logic         wgt_req,
  output logic [3:0]   wgt_bin,
  input  logic         wgt_valid,
  input  logic [127:0] wgt_data,
  input  logic [47:0]  cfg_et_bound
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // South input registers
  logic         seed_valid_q;
  logic [18:0]  seed_param_q;
  logic         win_valid_q;
  logic [127:0] win_data_q;
  logic         wgt_valid_q;
  logic [127:0] wgt_data_q;
  logic [47:0]  cfg_et_bound_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid_q <= 1'b0;
      win_valid_q <= 1'b0;
      wgt_valid_q <= 1'b0;
    end else begin
      seed_valid_q <= seed_valid;
      win_valid_q <= win_valid;
      wgt_valid_q <= wgt_valid;
    end
  end

  // We hold seed_param for the whole window, because the ring accumulator
  // reads the seed column from it for every word.
  always_ff @(posedge clk) begin
    if (seed_valid) begin
      seed_param_q <= seed_param;
    end
  end

  always_ff @(posedge clk) begin
    win_data_q <= win_data;
    wgt_data_q <= wgt_data;
    cfg_et_bound_q <= cfg_et_bound;
  end

  // Front end
  logic         accum_ready;
  logic         sums_valid;
  logic         sums_ready;
  logic [419:0] ring_sums;
  logic [23:0]  energy;
  logic [12:0]  seed_tag;
  logic [1:0]   eta_bin;

  eid_ring_accum ring_accum (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .win_valid  (win_valid_q),
    .win_data   (win_data_q),
    .seed_valid (seed_valid_q),
    .seed_param (seed_param_q),
    .ready      (accum_ready),
    .sums_valid (sums_valid),
    .sums_ready (sums_ready),
    .ring_sums  (ring_sums),
    .energy     (energy),
    .seed_tag   (seed_tag),
    .eta_bin    (eta_bin)
  );

  // Back end, which drives wgt_req and wgt_bin from its own flops
  logic        own_valid;
  logic        own_ready;
  logic [31:0] own_data;

  eid_backend #(
    .LANES(LANES)
  ) backend (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .sums_valid  (sums_valid),
    .sums_ready  (sums_ready),
    .ring_sums   (ring_sums),
    .energy      (energy),
    .seed_tag    (seed_tag),
    .eta_bin     (eta_bin),
    .cfg_et_bound(cfg_et_bound_q),
    .wgt_req     (wgt_req),
    .wgt_bin     (wgt_bin),
    .wgt_valid   (wgt_valid_q),
    .wgt_data    (wgt_data_q),
    .res_valid   (own_valid),
    .res_ready   (own_ready),
    .res_data    (own_data)
  );

  // South output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= accum_ready;
    end
  end

  // Result chain, flop at the west edge
  eid_result_stage result_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .own_valid    (own_valid),
    .own_ready    (own_ready),
    .own_data     (own_data),
    .res_in_valid (res_in_valid),
    .res_in_data  (res_in_data),
    .res_out_valid(res_out_valid),
    .res_out_data (res_out_data)
  );

  // Link bus, flop at the east edge
  eid_bus_stage bus_stage (
    .clk      (clk),
    .in_valid (bus_in_valid),
    .in_data  (bus_in_data),
    .out_valid(bus_out_valid),
    .out_data (bus_out_data)
  );

endmodule
