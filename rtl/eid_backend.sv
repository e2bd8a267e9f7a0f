// Tile back end: reciprocal, normalization, perceptron and result word.
//
// The back end takes one seed's ring sums and total energy and computes its
// weight bin in the next cycle, and the weight request leaves at once, so the
// server's round trip runs alongside the reciprocal. Later stages wait for
// whatever they need, inputs or weight words. The next seed is taken once the
// current one has been requantized, and its output stages then finish while
// the new seed works through the reciprocal.

module eid_backend #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         sums_valid,
  output logic         sums_ready,
  input  logic [419:0] ring_sums,
  input  logic [23:0]  energy,
  input  logic [12:0]  seed_tag,
  input  logic [1:0]   eta_bin,

  input  logic [47:0]  cfg_et_bound,

  output logic         wgt_req,
  output logic [3:0]   wgt_bin,
  input  logic         wgt_valid,
  input  logic [127:0] wgt_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data
);

  // Seed hand-off
  // sums_ready falls only on a take, which the ring accumulator relies on when
  // it opens the next window before the current sums have been taken.
  // Releasing the seed at its requantization keeps two 35-word windows in a
  // row within the latency bound at 8 lanes. The seed then reads only word 11
  // of the weights, for four more cycles, and even a server that answered at
  // once could not rewrite that word within 15 cycles.
  logic take;
  logic busy;
  logic busy_next;
  logic start;
  logic requant;

  assign take = sums_valid && sums_ready;
  assign busy_next = take || (busy && !requant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sums_ready <= 1'b0;
      start <= 1'b0;
    end else begin
      busy <= busy_next;
      sums_ready <= !busy_next;
      start <= take;
    end
  end

  // Seed registers
  logic         seed_clk;
  logic [419:0] seed_sums;
  logic [23:0]  seed_energy;
  logic [12:0]  seed_tag_q;
  logic [1:0]   seed_eta_bin;

  eid_clock_gate seed_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_enable),
    .gated_clk  (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_sums <= ring_sums;
    seed_energy <= energy;
    seed_tag_q <= seed_tag;
    seed_eta_bin <= eta_bin;
  end

  // Energy bin and weight request
  logic [15:0] energy_high;
  logic [1:0]  et_bin_next;
  logic [1:0]  et_bin;

  assign energy_high = seed_energy[23:8];
  assign et_bin_next = 2'(energy_high >= cfg_et_bound[15:0])
                     + 2'(energy_high >= cfg_et_bound[31:16])
                     + 2'(energy_high >= cfg_et_bound[47:32]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_req <= 1'b0;
      wgt_bin <= '0;
      et_bin <= '0;
    end else begin
      wgt_req <= start;
      if (start) begin
        wgt_bin <= {seed_eta_bin, et_bin_next};
        et_bin <= et_bin_next;
      end
    end
  end

  // Reciprocal
  logic [4:0]  align_shift;
  logic        recip_last;
  logic [15:0] recip;

  eid_recip recip_unit (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .start      (start),
    .energy     (seed_energy),
    .align_shift(align_shift),
    .recip_last (recip_last),
    .recip      (recip)
  );

  // Normalization
  logic [159:0] x;
  logic [2:0]   x_count;

  eid_normalize normalize (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .start      (start),
    .ring_sums  (seed_sums),
    .align_shift(align_shift),
    .recip_last (recip_last),
    .recip      (recip),
    .x          (x),
    .x_count    (x_count)
  );

  // Weights
  logic [1535:0] words;
  logic [3:0]    word_count;

  eid_weight_buffer weight_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .start      (start),
    .wgt_valid  (wgt_valid),
    .wgt_data   (wgt_data),
    .words      (words),
    .word_count (word_count)
  );

  // Hidden layer
  logic [135:0] products;
  logic         products_valid;

  eid_hidden_mac #(
    .LANES(LANES)
  ) hidden_mac (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .start         (start),
    .x             (x),
    .x_count       (x_count),
    .words         (words),
    .word_count    (word_count),
    .output_hold   (res_valid),
    .requant       (requant),
    .products      (products),
    .products_valid(products_valid)
  );

  // Output layer
  logic [15:0] discriminant;
  logic        accept;
  logic        result_load;

  eid_output_layer output_layer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .products      (products),
    .products_valid(products_valid),
    .output_bias   (words[128*11 + 64 +: 16]),
    .output_shift  (words[128*11 + 84 +: 4]),
    .threshold     (words[128*11 + 88 +: 16]),
    .discriminant  (discriminant),
    .accept        (accept),
    .result_load   (result_load)
  );

  // Result word
  // The tag and bin are copied at the requantization, before the next seed
  // can be taken. The discriminant and accept registers load in the same
  // cycle as res_valid.
  logic [14:0] result_tag;

  always_ff @(posedge clk) begin
    if (requant) begin
      result_tag <= {et_bin, seed_tag_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (result_load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  assign res_data = {discriminant, accept, result_tag};

endmodule
