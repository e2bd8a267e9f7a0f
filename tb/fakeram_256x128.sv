// Behavioural model of the fakeram_256x128 macro for simulation

module fakeram_256x128 #(
  parameter int BITS = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter int corrupt_mem_on_X_p = 1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  // The memory is left uninitialized so that four-state simulators show
  // an unwritten word as X. corrupt_mem_on_X_p is kept only so that the
  // parameter list matches the macro.
  logic [BITS-1:0] memory [WORD_DEPTH];

  // A write replaces the word and returns the old one on rd_out
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
