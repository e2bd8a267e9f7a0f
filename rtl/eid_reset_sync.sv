// Reset synchronizer: asynchronous assertion, release after three clocks

module eid_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [2:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= '0;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  // Test mode hands the pin straight to the logic so that scan controls it
  assign rst_n_out = test_mode ? rst_n_in : stages[2];

endmodule
