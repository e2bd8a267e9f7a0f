// Stand-in for the clock gate, which drives only the tile output registers here
module eid_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
  assign gated_clk = clk;
endmodule
