// Weight memory access crossing, a four-phase request and acknowledge.
//
// The pclk side raises its request level for a WMEM_CMD write and drops it
// when the acknowledge arrives, or with an error when it sees the compute
// domain in reset. The clk side copies the command, holds acc_req until the
// servers are done and acknowledges while the request stays up. It arms only
// after it has seen the request low, so a request left over from a reset of
// either side is never carried out, and an access whose request was withdrawn
// gets no acknowledge that could end the next one.

module eid_wmem_crossing (
  input  logic         pclk,
  input  logic         presetn_sync,
  input  logic         compute_running,
  input  logic         command_start,
  input  logic         command_write,
  input  logic [7:0]   wmem_addr,
  input  logic [127:0] wmem_wdata,
  output logic         command_finish,
  output logic         command_error,
  output logic [127:0] wmem_rdata,

  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         presetn_clk,
  output logic         acc_req,
  output logic         acc_write,
  output logic [7:0]   acc_addr,
  output logic [127:0] acc_wdata,
  input  logic         acc_done,
  input  logic [127:0] acc_rdata
);

  logic         request;
  logic         write;
  logic         acknowledge;
  logic [127:0] read_hold;

  // pclk side
  logic pending;
  logic acknowledge_pclk;
  logic raise;

  eid_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (acknowledge),
    .q     (acknowledge_pclk)
  );

  // The request rises in the setup phase if it can, and a new request waits
  // until the last acknowledge has gone.
  assign raise = (pending || command_start) && compute_running && !acknowledge_pclk;
  assign command_finish = (pending || request) && (!compute_running || (request && acknowledge_pclk));
  assign command_error = !compute_running;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      pending <= 1'b0;
      request <= 1'b0;
      write <= 1'b0;
    end else begin
      if (command_start) begin
        pending <= 1'b1;
        write <= command_write;
      end
      if (raise) begin
        pending <= 1'b0;
        request <= 1'b1;
      end
      if (command_finish) begin
        pending <= 1'b0;
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      wmem_rdata <= '0;
    end else if (command_finish && compute_running && !write) begin
      wmem_rdata <= read_hold;
    end
  end

  // clk side
  logic       request_clk;
  logic       armed;
  logic       checking;
  logic [1:0] check_count;
  logic       take;
  logic       served;
  logic       answer;

  eid_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (request),
    .q     (request_clk)
  );

  // acc_done of the last access must have dropped before the next one starts.
  assign take = armed && presetn_clk && request_clk && !checking && !acc_req && !acc_done && !acknowledge;
  assign served = acc_req && acc_done;
  assign answer = served && !armed && presetn_clk && request_clk;

  // presetn clears the command registers at a pclk edge that can fall just
  // around a take, before presetn_clk shows it. We copy at the take and start
  // the access only if presetn_clk stays high for four more cycles, which
  // covers the synchronizer, so a copy caught by the reset is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      armed <= 1'b0;
      checking <= 1'b0;
      check_count <= '0;
      acc_req <= 1'b0;
      acc_write <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        armed <= 1'b0;
      end else if (presetn_clk && !request_clk) begin
        armed <= 1'b1;
      end

      if (take) begin
        checking <= 1'b1;
        acc_write <= write;
      end else if (checking && !presetn_clk) begin
        checking <= 1'b0;
      end else if (checking && check_count == 2'd3) begin
        checking <= 1'b0;
        acc_req <= 1'b1;
      end else if (served) begin
        acc_req <= 1'b0;
      end
      check_count <= checking ? check_count + 2'd1 : 2'd0;

      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_clk) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      acc_addr <= wmem_addr;
      acc_wdata <= wmem_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (answer && !acc_write) begin
      read_hold <= acc_rdata;
    end
  end

endmodule
