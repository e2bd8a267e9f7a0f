// Output neuron: sum of the eight products, requantization and threshold

module eid_output_layer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [135:0] products,
  input  logic         products_valid,
  input  logic [15:0]  output_bias,
  input  logic [3:0]   output_shift,
  input  logic [15:0]  threshold,

  output logic [15:0]  discriminant,
  output logic         accept,
  output logic         result_load
);

  logic signed [16:0] product [8];

  for (genvar j = 0; j < 8; j++) begin : g_product
    assign product[j] = signed'(products[17*j +: 17]);
  end

  // Partial sums and threshold forms
  logic               part_clk;
  logic               part_valid;
  logic signed [18:0] part [3];
  logic signed [16:0] threshold_low;
  logic               threshold_min;

  eid_clock_gate part_gate (
    .clk        (clk),
    .enable     (products_valid),
    .test_enable(test_enable),
    .gated_clk  (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part[0] <= product[0] + product[1] + product[2];
    part[1] <= product[3] + product[4] + product[5];
    part[2] <= product[6] + product[7] + signed'(output_bias);
    threshold_low <= signed'(threshold) - 17'sd1;
    threshold_min <= (threshold == 16'h8000);
  end

  // Total
  logic               total_valid;
  logic signed [20:0] total;

  always_ff @(posedge clk) begin
    if (part_valid) begin
      total <= part[0] + part[1] + part[2];
    end
  end

  // Shift, round and clamp
  // With level = total >>> s_o and the rounding bit r, d = clamp(level + r).
  // We compare level with T - r, which keeps the add off the threshold path.
  // The clamp changes the outcome only for T = -32768, which accepts every d.
  logic signed [21:0] scaled;
  logic signed [20:0] level;
  logic               round_up;
  logic               clamp_high;
  logic               clamp_low;
  logic [15:0]        discriminant_next;
  logic               accept_next;

  assign scaled = signed'({total, 1'b0}) >>> output_shift;
  assign level = scaled[21:1];
  assign round_up = scaled[0];
  assign clamp_high = !scaled[21] && ((scaled[20:16] != '0) || (scaled[15:1] == 15'h7fff));
  assign clamp_low = scaled[21] && (scaled[20:16] != 5'h1f);

  always_comb begin
    if (clamp_high) begin
      discriminant_next = 16'h7fff;
    end else if (clamp_low) begin
      discriminant_next = 16'h8000;
    end else begin
      discriminant_next = scaled[16:1] + 16'(round_up);
    end
  end

  assign accept_next = threshold_min || (round_up ? (level >= threshold_low) : (level >= signed'(threshold)));

  always_ff @(posedge clk) begin
    if (total_valid) begin
      discriminant <= discriminant_next;
      accept <= accept_next;
    end
  end

  assign result_load = total_valid;

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      part_valid <= products_valid;
      total_valid <= part_valid;
    end
  end

endmodule
