// Reciprocal of the total energy.
//
// We left-align E to E' = E << (23 - m) and divide 2^39 by E' with a radix-4
// restoring recurrence, two quotient bits a cycle for eight cycles. Each step
// subtracts E', 2E' and 3E' from four times the remainder in parallel and keeps
// the largest difference that is not negative. A power of two gives E' = 2^23,
// where the remainder stays at E' and every digit is 3, so the quotient comes
// out as 65535 without a separate saturation.

module eid_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        start,
  input  logic [23:0] energy,

  output logic [4:0]  align_shift,
  output logic        recip_last,
  output logic [15:0] recip
);

  // Leading zero count
  // The eight ones below E stop the count at 24 for E = 0. That shift clears
  // every aligned ring sum, so all inputs come out as 0 whatever R is.
  logic [31:0] search32;
  logic [15:0] search16;
  logic [7:0]  search8;
  logic [3:0]  search4;
  logic        search1;
  logic [4:0]  zero_count;

  assign search32 = {energy, 8'hff};
  assign zero_count[4] = (search32[31:16] == '0);
  assign search16 = zero_count[4] ? search32[15:0] : search32[31:16];
  assign zero_count[3] = (search16[15:8] == '0);
  assign search8 = zero_count[3] ? search16[7:0] : search16[15:8];
  assign zero_count[2] = (search8[7:4] == '0);
  assign search4 = zero_count[2] ? search8[3:0] : search8[7:4];
  assign zero_count[1] = (search4[3:2] == '0);
  assign search1 = zero_count[1] ? search4[1] : search4[3];
  assign zero_count[0] = !search1;

  // Scale stage
  logic        scale_clk;
  logic [25:0] energy_x3;

  eid_clock_gate scale_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_enable),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    align_shift <= zero_count;
    energy_x3 <= 26'(energy) + {1'b0, energy, 1'b0};
  end

  // Sequencing
  logic       load;
  logic       stepping;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
      stepping <= 1'b0;
      step <= '0;
    end else begin
      load <= start;
      if (load) begin
        stepping <= 1'b1;
        step <= '0;
      end else if (stepping) begin
        stepping <= (step != 3'd7);
        step <= step + 3'd1;
      end
    end
  end

  assign recip_last = stepping && (step == 3'd7);

  // Aligned divisor and its multiples
  logic        divisor_clk;
  logic [23:0] divisor;
  logic [25:0] divisor_x3;

  eid_clock_gate divisor_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gated_clk  (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= energy << align_shift;
    divisor_x3 <= energy_x3 << align_shift;
  end

  // Digit selection
  logic [23:0] remainder;
  logic [25:0] remainder_x4;
  logic [26:0] trial1;
  logic [26:0] trial2;
  logic [26:0] trial3;
  logic [1:0]  digit;
  logic [23:0] remainder_next;

  assign remainder_x4 = {remainder, 2'b00};
  assign trial1 = {1'b0, remainder_x4} - {3'b000, divisor};
  assign trial2 = {1'b0, remainder_x4} - {2'b00, divisor, 1'b0};
  assign trial3 = {1'b0, remainder_x4} - {1'b0, divisor_x3};

  always_comb begin
    if (!trial3[26]) begin
      digit = 2'd3;
      remainder_next = trial3[23:0];
    end else if (!trial2[26]) begin
      digit = 2'd2;
      remainder_next = trial2[23:0];
    end else if (!trial1[26]) begin
      digit = 2'd1;
      remainder_next = trial1[23:0];
    end else begin
      digit = 2'd0;
      remainder_next = remainder_x4[23:0];
    end
  end

  // Remainder and quotient
  logic quotient_clk;

  eid_clock_gate quotient_gate (
    .clk        (clk),
    .enable     (load || stepping),
    .test_enable(test_enable),
    .gated_clk  (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    if (load) begin
      remainder <= 24'h800000;
      recip <= '0;
    end else begin
      remainder <= remainder_next;
      recip <= {recip[13:0], digit};
    end
  end

endmodule
