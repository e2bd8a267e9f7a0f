// Four-way round-robin arbiter

module eid_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] first;
  logic [7:0] doubled;
  logic [3:0] rotated;
  logic [1:0] offset;
  logic [1:0] granted;

  // Lowest request counted from first
  assign doubled = {request, request};
  assign rotated = doubled[{1'b0, first} +: 4];

  always_comb begin
    offset = '0;
    for (int index = 3; index >= 0; index--) begin
      if (rotated[index]) begin
        offset = 2'(index);
      end
    end
  end

  assign granted = first + offset;
  assign grant = (enable && request != 4'b0000) ? 4'b0001 << granted : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (grant != 4'b0000) begin
      first <= granted + 2'd1;
    end
  end

endmodule
