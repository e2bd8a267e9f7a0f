// Normalization of the 20 ring sums to unsigned 8-bit inputs.
//
// Four rings a cycle pass through a three-stage multiply. The left-aligned sum
// s' = s << (23 - m) is cut into bytes and multiplied by the two bytes of R,
// the six byte products are added as two rows, and the final add of the rows
// gives x in bits 39:31 before saturation. The first group is aligned during
// the last reciprocal step, and a group of four inputs is ready every cycle
// after that.

module eid_normalize (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         start,
  input  logic [419:0] ring_sums,
  input  logic [4:0]   align_shift,
  input  logic         recip_last,
  input  logic [15:0]  recip,

  output logic [159:0] x,
  output logic [2:0]   x_count
);

  // Group sequencing
  logic       align_busy;
  logic       align_fire;
  logic [2:0] align_group;
  logic       aligned_valid;
  logic       product_valid;
  logic       row_valid;
  logic [2:0] aligned_group;
  logic [2:0] product_group;
  logic [2:0] row_group;

  assign align_fire = recip_last || align_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_busy <= 1'b0;
      align_group <= '0;
    end else if (align_fire) begin
      align_busy <= (align_group != 3'd4);
      align_group <= (align_group == 3'd4) ? 3'd0 : align_group + 3'd1;
    end
  end

  // Alignment stage
  logic [83:0] group_sums;
  logic        aligned_clk;
  logic [23:0] aligned [4];

  always_comb begin
    case (align_group)
      3'd0: group_sums = ring_sums[83:0];
      3'd1: group_sums = ring_sums[167:84];
      3'd2: group_sums = ring_sums[251:168];
      3'd3: group_sums = ring_sums[335:252];
      default: group_sums = ring_sums[419:336];
    endcase
  end

  eid_clock_gate aligned_gate (
    .clk        (clk),
    .enable     (align_fire),
    .test_enable(test_enable),
    .gated_clk  (aligned_clk)
  );

  // A ring sum never exceeds E, so the aligned sum fits in 24 bits.
  always_ff @(posedge aligned_clk) begin
    for (int k = 0; k < 4; k++) begin
      aligned[k] <= 24'(group_sums[21*k +: 21]) << align_shift;
    end
  end

  // Byte products
  // product[k][3*b + a] is byte a of s' times byte b of R, weight 2^(8a + 8b).
  // R is written first because the Booth map recodes the second operand, and
  // recoding R, which feeds all twelve products, put a deep buffer tree ahead
  // of the recoders.
  logic        product_clk;
  logic [15:0] product [4][6];

  eid_clock_gate product_gate (
    .clk        (clk),
    .enable     (aligned_valid),
    .test_enable(test_enable),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 2; b++) begin
        for (int a = 0; a < 3; a++) begin
          product[k][3*b + a] <= recip[8*b +: 8] * aligned[k][8*a +: 8];
        end
      end
    end
  end

  // Row sums in units of 2^8, rounding constant 2^30 in the lower row
  // Bits 7:0 of the full product come from one byte product alone and carry
  // nothing upwards, so they are dropped here.
  logic        row_clk;
  logic [31:0] row_upper [4];
  logic [24:0] row_lower [4];

  eid_clock_gate row_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(test_enable),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int k = 0; k < 4; k++) begin
      row_upper[k] <= {8'd0, product[k][2], product[k][0][15:8]} + {product[k][5], product[k][1]};
      row_lower[k] <= 25'(product[k][3]) + {1'b0, product[k][4], 8'd0} + 25'h400000;
    end
  end

  // Final add and saturation
  // With s' <= E' the rounded product stays below 2^40, so 32 bits of the
  // sum in units of 2^8 hold it exactly.
  logic [31:0] total [4];
  logic [7:0]  level [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total[k] = row_upper[k] + 32'(row_lower[k]);
      level[k] = total[k][31] ? 8'hff : total[k][30:23];
    end
  end

  for (genvar g = 0; g < 5; g++) begin : g_group
    logic        group_clk;
    logic [31:0] group_x;

    eid_clock_gate group_gate (
      .clk        (clk),
      .enable     (row_valid && (row_group == 3'(g))),
      .test_enable(test_enable),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_x <= {level[3], level[2], level[1], level[0]};
    end

    assign x[32*g +: 32] = group_x;
  end

  // Stage valids, groups and group count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      product_valid <= 1'b0;
      row_valid <= 1'b0;
      aligned_group <= '0;
      product_group <= '0;
      row_group <= '0;
      x_count <= '0;
    end else begin
      aligned_valid <= align_fire;
      product_valid <= aligned_valid;
      row_valid <= product_valid;
      aligned_group <= align_group;
      product_group <= aligned_group;
      row_group <= product_group;
      if (start) begin
        x_count <= '0;
      end else if (row_valid) begin
        x_count <= x_count + 3'd1;
      end
    end
  end

endmodule
