// Ring accumulator of the tile front end.
//
// Each cell of a window word is classified by its distance from the seed
// column and the row's distance from the seed row, and the cells of each ring
// are reduced in carry-save form to two vectors, so the first stage has no carry
// chain. The next stage adds the two vectors into the accumulator of that
// ring in the current layer, and likewise for the total energy. The sums are
// held until the back end takes them, and a new window may follow the last
// word of the current one without a gap.

module eid_ring_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         win_valid,
  input  logic [127:0] win_data,
  input  logic         seed_valid,
  input  logic [18:0]  seed_param,
  output logic         ready,

  output logic         sums_valid,
  input  logic         sums_ready,
  output logic [419:0] ring_sums,
  output logic [23:0]  energy,
  output logic [12:0]  seed_tag,
  output logic [1:0]   eta_bin
);

  // Carry-save adders
  typedef struct packed {
    logic [23:0] sum;
    logic [23:0] carry;
  } sum_carry_t;

  function automatic sum_carry_t compress(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    sum_carry_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  function automatic sum_carry_t reduce8(logic [7:0][23:0] operand);
    sum_carry_t first;
    sum_carry_t second;
    sum_carry_t third;
    sum_carry_t fourth;
    sum_carry_t fifth;
    first = compress(operand[0], operand[1], operand[2]);
    second = compress(operand[3], operand[4], operand[5]);
    third = compress(first.sum, first.carry, second.sum);
    fourth = compress(second.carry, operand[6], operand[7]);
    fifth = compress(third.sum, third.carry, fourth.sum);
    return compress(fifth.sum, fifth.carry, fourth.carry);
  endfunction

  // Word position in the window
  logic       active;
  logic       half;
  logic [2:0] row;
  logic [2:0] layer;
  logic       last_word;

  assign last_word = (layer == 3'd4) && (row == 3'd6) && half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      row <= '0;
      layer <= '0;
    end else if (win_valid) begin
      active <= !last_word;
      half <= !half;
      if (half) begin
        if (row == 3'd6) begin
          row <= '0;
          layer <= last_word ? 3'd0 : layer + 3'd1;
        end else begin
          row <= row + 3'd1;
        end
      end
    end
  end

  // Classify the cells
  // The tile holds seed_param from the first word to the end of the window,
  // so the seed column is read straight from it for every word.
  logic [3:0]  column;
  logic [1:0]  distance;
  logic [3:0][7:0][23:0] ring_operand;
  logic [7:0][23:0]      energy_operand;

  assign column = seed_param[18:15];
  assign distance = (row < 3'd3) ? 2'(3'd3 - row) : 2'(row - 3'd3);

  for (genvar i = 0; i < 8; i++) begin : g_cell
    logic [3:0] local_column;
    logic [3:0] offset;
    logic [1:0] ring;
    logic       in_window;

    assign local_column = {half, 3'(i)};
    assign offset = (local_column >= column) ? local_column - column : column - local_column;
    assign in_window = (offset <= 4'd3);
    assign ring = (2'(offset) > distance) ? 2'(offset) : distance;
    assign energy_operand[i] = in_window ? 24'(win_data[16*i +: 16]) : '0;

    for (genvar q = 0; q < 4; q++) begin : g_ring
      assign ring_operand[q][i] = (in_window && (ring == 2'(q))) ? 24'(win_data[16*i +: 16]) : '0;
    end
  end

  // Reduce each ring to two vectors
  // Ring 0 is a single cell per layer, so it is merged with an OR here and
  // in its accumulator.
  logic [15:0] word_ring0;
  sum_carry_t  word_ring1;
  sum_carry_t  word_ring2;
  sum_carry_t  word_ring3;
  sum_carry_t  word_energy;

  assign word_ring0 = 16'(ring_operand[0][0] | ring_operand[0][1] | ring_operand[0][2] | ring_operand[0][3]
                        | ring_operand[0][4] | ring_operand[0][5] | ring_operand[0][6] | ring_operand[0][7]);
  assign word_ring1 = reduce8(ring_operand[1]);
  assign word_ring2 = reduce8(ring_operand[2]);
  assign word_ring3 = reduce8(ring_operand[3]);
  assign word_energy = reduce8(energy_operand);

  // Word register
  // Seven cells of 16 bits sum to less than 2^19, so both carry-save
  // vectors fit in 19 bits.
  logic        part_valid;
  logic        part_start;
  logic        part_first;
  logic        part_last;
  logic [2:0]  part_layer;
  logic [15:0] part_ring0;
  logic [18:0] part_ring1_sum;
  logic [18:0] part_ring1_carry;
  logic [18:0] part_ring2_sum;
  logic [18:0] part_ring2_carry;
  logic [18:0] part_ring3_sum;
  logic [18:0] part_ring3_carry;
  logic [18:0] part_energy_sum;
  logic [18:0] part_energy_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_start <= !active;
    part_first <= (row == 3'd0) && !half;
    part_last <= last_word;
    part_layer <= layer;
    part_ring0 <= word_ring0;
    part_ring1_sum <= 19'(word_ring1.sum);
    part_ring1_carry <= 19'(word_ring1.carry);
    part_ring2_sum <= 19'(word_ring2.sum);
    part_ring2_carry <= 19'(word_ring2.carry);
    part_ring3_sum <= 19'(word_ring3.sum);
    part_ring3_carry <= 19'(word_ring3.carry);
    part_energy_sum <= 19'(word_energy.sum);
    part_energy_carry <= 19'(word_energy.carry);
  end

  // Ring accumulators, one gated bank per layer
  // Widths follow the ring sizes: 1, 8, 16 and 24 cells of 16 bits.
  for (genvar l = 0; l < 5; l++) begin : g_layer
    logic        layer_enable;
    logic        layer_clk;
    logic [15:0] ring0;
    logic [18:0] ring1;
    logic [19:0] ring2;
    logic [20:0] ring3;
    logic [15:0] ring0_base;
    logic [23:0] ring1_base;
    logic [23:0] ring2_base;
    logic [23:0] ring3_base;
    sum_carry_t  ring1_split;
    sum_carry_t  ring2_split;
    sum_carry_t  ring3_split;

    assign layer_enable = part_valid && (part_layer == 3'(l));

    eid_clock_gate layer_gate (
      .clk        (clk),
      .enable     (layer_enable),
      .test_enable(test_enable),
      .gated_clk  (layer_clk)
    );

    // The first word of a layer starts the sums from zero
    assign ring0_base = part_first ? '0 : ring0;
    assign ring1_base = part_first ? '0 : 24'(ring1);
    assign ring2_base = part_first ? '0 : 24'(ring2);
    assign ring3_base = part_first ? '0 : 24'(ring3);

    assign ring1_split = compress(ring1_base, 24'(part_ring1_sum), 24'(part_ring1_carry));
    assign ring2_split = compress(ring2_base, 24'(part_ring2_sum), 24'(part_ring2_carry));
    assign ring3_split = compress(ring3_base, 24'(part_ring3_sum), 24'(part_ring3_carry));

    always_ff @(posedge layer_clk) begin
      ring0 <= ring0_base | part_ring0;
      ring1 <= 19'(ring1_split.sum + ring1_split.carry);
      ring2 <= 20'(ring2_split.sum + ring2_split.carry);
      ring3 <= 21'(ring3_split.sum + ring3_split.carry);
    end

    assign ring_sums[84*l +: 21] = 21'(ring0);
    assign ring_sums[84*l + 21 +: 21] = 21'(ring1);
    assign ring_sums[84*l + 42 +: 21] = 21'(ring2);
    assign ring_sums[84*l + 63 +: 21] = ring3;
  end

  // Total energy
  logic        energy_clk;
  logic [23:0] energy_base;
  sum_carry_t  energy_split;

  eid_clock_gate energy_gate (
    .clk        (clk),
    .enable     (part_valid),
    .test_enable(test_enable),
    .gated_clk  (energy_clk)
  );

  assign energy_base = part_start ? '0 : energy;
  assign energy_split = compress(energy_base, 24'(part_energy_sum), 24'(part_energy_carry));

  always_ff @(posedge energy_clk) begin
    energy <= energy_split.sum + energy_split.carry;
  end

  // Hand-off to the back end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else if (part_valid && part_last) begin
      sums_valid <= 1'b1;
    end else if (sums_ready) begin
      sums_valid <= 1'b0;
    end
  end

  // The tag is taken with the last word, while seed_param still holds it
  always_ff @(posedge clk) begin
    if (win_valid && last_word) begin
      seed_tag <= seed_param[12:0];
      eta_bin <= seed_param[14:13];
    end
  end

  // Window admission
  // While no window is in progress we are ready once no finished sums wait,
  // even if the back end is still busy, because the next window's sums can
  // wait for it in turn. Near the end of a window we open for the next one once
  // word 61 is at the input, eight words before the last, so that the source
  // can commit the next window while it still reads this one and send its
  // first word straight after our last. That is safe only if the back end is
  // idle when we open. Nothing but this window can reach it before our last
  // word, so it takes the finished sums in the first cycle they are offered,
  // before the next first word reaches the accumulators.
  //
  // Sums that an idle back end is offered do not count as waiting, because
  // sums_ready falls only on a take. Counting them would drop ready for two
  // cycles after every window, after the source may already have committed
  // the next one.
  localparam logic [3:0] OPEN_POSITION = 4'd5;

  logic       idle;
  logic       closing;
  logic       sums_waiting;
  logic [3:0] position;

  assign position = {row, half};
  assign idle = !active && !win_valid;
  assign closing = active && (layer == 3'd4) && ((position > OPEN_POSITION) || ((position == OPEN_POSITION) && win_valid));
  assign sums_waiting = (sums_valid || (part_valid && part_last)) && !sums_ready;
  assign ready = !sums_waiting && (idle || (closing && sums_ready));

endmodule
