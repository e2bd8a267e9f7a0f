// Result collector at the west edge

module eid_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chain_valid,
  input  logic [31:0] chain_data,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic [31:0] cnt_results,
  output logic [31:0] cnt_accepts
);

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_valid) begin
      res_data <= chain_data;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_results <= '0;
      cnt_accepts <= '0;
    end else if (res_valid) begin
      cnt_results <= cnt_results + 32'd1;
      if (res_data[15]) begin
        cnt_accepts <= cnt_accepts + 32'd1;
      end
    end
  end

endmodule
