// Result chain stage: the tile's own two-entry queue and the west-edge flop

module eid_result_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        own_valid,
  output logic        own_ready,
  input  logic [31:0] own_data,

  input  logic        res_in_valid,
  input  logic [31:0] res_in_data,
  output logic        res_out_valid,
  output logic [31:0] res_out_data
);

  // Own result queue
  logic [31:0] entry [2];
  logic [1:0]  count;
  logic        head;
  logic        tail;
  logic        push;
  logic        pop;

  // own_ready comes from the count alone, which keeps the neighbour's
  // res_in_valid out of the back end's stall path.
  assign own_ready = (count != 2'd2);
  assign push = own_valid && own_ready;
  assign pop = !res_in_valid && (count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= own_data;
    end
  end

  // West-edge flop, results from the east first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_out_valid <= 1'b0;
    end else begin
      res_out_valid <= res_in_valid || (count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    res_out_data <= res_in_valid ? res_in_data : entry[head];
  end

endmodule
