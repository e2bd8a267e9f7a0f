// Twelve-word buffer for the weights of one bin, a clock gate per word

module eid_weight_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          start,
  input  logic          wgt_valid,
  input  logic [127:0]  wgt_data,

  output logic [1535:0] words,
  output logic [3:0]    word_count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (start) begin
      word_count <= '0;
    end else if (wgt_valid && (word_count != 4'd12)) begin
      word_count <= word_count + 4'd1;
    end
  end

  // Bits 127:104 of word 11 are unused.
  for (genvar w = 0; w < 12; w++) begin : g_word
    localparam int WIDTH = (w == 11) ? 104 : 128;

    logic             word_clk;
    logic [WIDTH-1:0] word;

    eid_clock_gate word_gate (
      .clk        (clk),
      .enable     (wgt_valid && (word_count == 4'(w))),
      .test_enable(test_enable),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wgt_data[WIDTH-1:0];
    end

    assign words[128*w +: 128] = 128'(word);
  end

endmodule
