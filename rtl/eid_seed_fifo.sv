// Seed FIFO of 16 records. A taken record passes an input register and then
// goes to the head register or, behind it, to a store of 15. seed_ready counts
// every record taken and not yet popped, including one still in the input
// register, so the FIFO never holds more than 16. The count sees a pop one
// cycle late, which keeps the dispatcher's rules out of the ready path.

module eid_seed_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept_enable,
  input  logic        seed_valid,
  input  logic [24:0] seed_data,
  output logic        seed_ready,
  output logic        head_valid,
  output logic [24:0] head_data,
  input  logic        pop
);

  localparam int STORE_DEPTH = 15;

  logic        taken;
  logic        entry_valid;
  logic [24:0] entry_data;
  logic [STORE_DEPTH-1:0][24:0] store;
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [3:0]  stored;
  logic [4:0]  fill;
  logic [4:0]  fill_next;
  logic        popped;
  logic        head_free;
  logic        head_from_store;
  logic        head_from_entry;
  logic        entry_to_store;

  // Input register
  assign taken = seed_valid & seed_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= taken;
    end
  end

  // The entry moves on in the next cycle, so its data loads every cycle
  always_ff @(posedge clk) begin
    entry_data <= seed_data;
  end

  // Head register and store
  assign head_free = !head_valid | pop;
  assign head_from_store = head_free & (stored != 4'd0);
  assign head_from_entry = head_free & (stored == 4'd0) & entry_valid;
  assign entry_to_store = entry_valid & !head_from_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_from_store | head_from_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_store) begin
      head_data <= store[read_index];
    end else if (head_from_entry) begin
      head_data <= entry_data;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_to_store) begin
      store[write_index] <= entry_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      if (entry_to_store) begin
        write_index <= (write_index == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end
      if (head_from_store) begin
        read_index <= (read_index == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end
      stored <= stored + 4'(entry_to_store) - 4'(head_from_store);
    end
  end

  // Ready
  assign fill_next = fill + 5'(taken) - 5'(popped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
      fill <= '0;
      seed_ready <= 1'b0;
    end else begin
      popped <= pop & head_valid;
      fill <= fill_next;
      seed_ready <= accept_enable & (fill_next < 5'd16);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(entry_to_store && stored == 4'(STORE_DEPTH) && !head_from_store));
      assert (!(pop && !head_valid));
    end
  end

endmodule
