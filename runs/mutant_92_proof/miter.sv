// Server 0 and the weight memory crossing, as in the RTL and with mutant 92, on shared free inputs
module miter (
  input  logic         pclk,
  input  logic         clk,
  input  logic         presetn_sync,
  input  logic         compute_running,
  input  logic         command_start,
  input  logic         command_write,
  input  logic [7:0]   wmem_addr,
  input  logic [127:0] wmem_wdata,
  input  logic         rst_n_sync,
  input  logic         presetn_clk,
  input  logic [3:0]   req,
  input  logic [15:0]  bin,
  input  logic [127:0] sram_rdata,
  input  logic         partner_idle,
  input  logic         partner_done
);
  logic [127:0] wmem_rdata [2];
  logic         finish [2];
  logic         error [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic         acc_req;
    logic         acc_write;
    logic [7:0]   acc_addr;
    logic [127:0] acc_wdata;
    logic         acc_done;
    logic [127:0] acc_rdata;
    logic [3:0]   wgt_valid;
    logic [511:0] wgt_data;
    logic         sram_ce, sram_we, burst_idle;
    logic [7:0]   sram_addr;
    logic [127:0] sram_wdata;
    logic [31:0]  cnt_wait;

    eid_wmem_crossing crossing (
      .pclk(pclk), .presetn_sync(presetn_sync), .compute_running(compute_running),
      .command_start(command_start), .command_write(command_write), .wmem_addr(wmem_addr),
      .wmem_wdata(wmem_wdata), .command_finish(finish[copy]), .command_error(error[copy]),
      .wmem_rdata(wmem_rdata[copy]), .clk(clk), .rst_n_sync(rst_n_sync), .presetn_clk(presetn_clk),
      .acc_req(acc_req), .acc_write(acc_write), .acc_addr(acc_addr), .acc_wdata(acc_wdata),
      .acc_done(acc_done & partner_done), .acc_rdata(acc_rdata));

    if (copy == 0) begin : g_rtl
      eid_weight_server server (
        .clk(clk), .rst_n(rst_n_sync), .req(req), .bin(bin), .wgt_valid(wgt_valid), .wgt_data(wgt_data),
        .sram_ce(sram_ce), .sram_we(sram_we), .sram_addr(sram_addr), .sram_wdata(sram_wdata),
        .sram_rdata(sram_rdata), .acc_req(acc_req), .partner_idle(partner_idle), .burst_idle(burst_idle),
        .acc_write(acc_write), .acc_addr(acc_addr), .acc_wdata(acc_wdata), .acc_done(acc_done),
        .acc_rdata(acc_rdata), .test_enable(1'b0), .cnt_wait(cnt_wait));
    end else begin : g_mutant
      eid_weight_server_m server (
        .clk(clk), .rst_n(rst_n_sync), .req(req), .bin(bin), .wgt_valid(wgt_valid), .wgt_data(wgt_data),
        .sram_ce(sram_ce), .sram_we(sram_we), .sram_addr(sram_addr), .sram_wdata(sram_wdata),
        .sram_rdata(sram_rdata), .acc_req(acc_req), .partner_idle(partner_idle), .burst_idle(burst_idle),
        .acc_write(acc_write), .acc_addr(acc_addr), .acc_wdata(acc_wdata), .acc_done(acc_done),
        .acc_rdata(acc_rdata), .test_enable(1'b0), .cnt_wait(cnt_wait));
    end
  end

  always_comb begin
    assert (wmem_rdata[0] == wmem_rdata[1]);
    assert (finish[0] == finish[1]);
    assert (error[0] == error[1]);
  end
endmodule
