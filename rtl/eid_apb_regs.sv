// APB register file and its crossings to the compute clock.
//
// The registers live in the pclk domain. Each access is decoded in its first
// cycle (the setup phase), so that apb_prdata, apb_pready and apb_pslverr come
// from flops and every access ends in its first access cycle, except a
// WMEM_CMD write, which holds apb_pready low until the weight servers have done
// it. Configuration goes to the clk shadows, status and counters come back, and
// weight accesses cross by request and acknowledge, each in its own module.

module eid_apb_regs (
  input  logic         pclk,
  input  logic         presetn_sync,
  input  logic         clk,
  input  logic         rst_n_sync,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         cfg_enable,
  output logic [47:0]  cfg_et_bound,
  output logic         cfg_loaded,

  output logic         acc_req,
  output logic         acc_write,
  output logic [7:0]   acc_addr,
  output logic [127:0] acc_wdata,
  input  logic         acc_done,
  input  logic [127:0] acc_rdata,

  input  logic         status_idle,
  input  logic [31:0]  cnt_events,
  input  logic [31:0]  cnt_discarded,
  input  logic [31:0]  cnt_seeds,
  input  logic [31:0]  cnt_dropped,
  input  logic [31:0]  cnt_results,
  input  logic [31:0]  cnt_accepts,
  input  logic [31:0]  cnt_wait0,
  input  logic [31:0]  cnt_wait1
);

  // Word offsets
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] ET_BOUND0 = 10'h001;
  localparam logic [9:0] ET_BOUND1 = 10'h002;
  localparam logic [9:0] ET_BOUND2 = 10'h003;
  localparam logic [9:0] STATUS = 10'h004;
  localparam logic [9:0] WMEM_ADDR = 10'h008;
  localparam logic [9:0] WMEM_WDATA0 = 10'h009;
  localparam logic [9:0] WMEM_WDATA1 = 10'h00A;
  localparam logic [9:0] WMEM_WDATA2 = 10'h00B;
  localparam logic [9:0] WMEM_WDATA3 = 10'h00C;
  localparam logic [9:0] WMEM_CMD = 10'h00D;
  localparam logic [9:0] WMEM_RDATA0 = 10'h010;
  localparam logic [9:0] WMEM_RDATA1 = 10'h011;
  localparam logic [9:0] WMEM_RDATA2 = 10'h012;
  localparam logic [9:0] WMEM_RDATA3 = 10'h013;
  localparam logic [9:0] CNT_EVENTS = 10'h020;
  localparam logic [9:0] CNT_DISCARDED = 10'h021;
  localparam logic [9:0] CNT_SEEDS = 10'h022;
  localparam logic [9:0] CNT_DROPPED = 10'h023;
  localparam logic [9:0] CNT_RESULTS = 10'h024;
  localparam logic [9:0] CNT_ACCEPTS = 10'h025;
  localparam logic [9:0] WAIT0 = 10'h026;
  localparam logic [9:0] WAIT1 = 10'h027;

  // Reset of each domain seen from the other
  logic presetn_clk;
  logic compute_running;

  eid_sync #(
    .RESET_VALUE (1'b0)
  ) u_presetn_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (presetn_sync),
    .q     (presetn_clk)
  );

  // Reset value 0 takes the compute domain as in reset until the
  // synchronizer shows its state, so COMPUTE_RESET never reads 0 while
  // rst_n is asserted. After presetn alone it reads 1 for two cycles.
  eid_sync #(
    .RESET_VALUE (1'b0)
  ) u_rst_n_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (rst_n_sync),
    .q     (compute_running)
  );

  // Access phases
  logic [9:0] word;
  logic       decoded;
  logic       access_start;
  logic       access_end;
  logic       write_end;

  assign word = apb_paddr[11:2];
  assign access_start = apb_psel && !decoded;
  assign access_end = apb_psel && apb_penable && apb_pready;
  assign write_end = access_end && apb_pwrite;

  // Registers
  logic         ctrl_enable;
  logic [47:0]  et_bound;
  logic [7:0]   wmem_addr;
  logic [127:0] wmem_wdata;
  logic [127:0] wmem_rdata;
  logic [257:0] status_copy;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      ctrl_enable <= 1'b0;
      et_bound <= '0;
      wmem_addr <= '0;
      wmem_wdata <= '0;
    end else if (write_end) begin
      case (word)
        CTRL: ctrl_enable <= apb_pwdata[0];
        ET_BOUND0: et_bound[15:0] <= apb_pwdata[15:0];
        ET_BOUND1: et_bound[31:16] <= apb_pwdata[15:0];
        ET_BOUND2: et_bound[47:32] <= apb_pwdata[15:0];
        WMEM_ADDR: wmem_addr <= apb_pwdata[7:0];
        WMEM_WDATA0: wmem_wdata[31:0] <= apb_pwdata;
        WMEM_WDATA1: wmem_wdata[63:32] <= apb_pwdata;
        WMEM_WDATA2: wmem_wdata[95:64] <= apb_pwdata;
        WMEM_WDATA3: wmem_wdata[127:96] <= apb_pwdata;
        default: ;
      endcase
    end
  end

  // Read decode
  logic        listed;
  logic [31:0] read_value;

  always_comb begin
    listed = 1'b1;
    read_value = '0;
    case (word)
      CTRL: read_value = {31'd0, ctrl_enable};
      ET_BOUND0: read_value = {16'd0, et_bound[15:0]};
      ET_BOUND1: read_value = {16'd0, et_bound[31:16]};
      ET_BOUND2: read_value = {16'd0, et_bound[47:32]};
      STATUS: read_value = {29'd0, status_copy[0], status_copy[1], !compute_running};
      WMEM_ADDR: read_value = {24'd0, wmem_addr};
      WMEM_WDATA0: read_value = wmem_wdata[31:0];
      WMEM_WDATA1: read_value = wmem_wdata[63:32];
      WMEM_WDATA2: read_value = wmem_wdata[95:64];
      WMEM_WDATA3: read_value = wmem_wdata[127:96];
      WMEM_CMD: read_value = '0;
      WMEM_RDATA0: read_value = wmem_rdata[31:0];
      WMEM_RDATA1: read_value = wmem_rdata[63:32];
      WMEM_RDATA2: read_value = wmem_rdata[95:64];
      WMEM_RDATA3: read_value = wmem_rdata[127:96];
      CNT_EVENTS: read_value = status_copy[33:2];
      CNT_DISCARDED: read_value = status_copy[65:34];
      CNT_SEEDS: read_value = status_copy[97:66];
      CNT_DROPPED: read_value = status_copy[129:98];
      CNT_RESULTS: read_value = status_copy[161:130];
      CNT_ACCEPTS: read_value = status_copy[193:162];
      WAIT0: read_value = status_copy[225:194];
      WAIT1: read_value = status_copy[257:226];
      default: listed = 1'b0;
    endcase
  end

  // Response
  logic command_start;
  logic command_finish;
  logic command_error;

  assign command_start = access_start && apb_pwrite && (word == WMEM_CMD);

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      decoded <= 1'b0;
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (access_start) begin
      decoded <= 1'b1;
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pready <= !command_start;
      apb_pslverr <= !listed;
    end else if (access_end) begin
      decoded <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (command_finish) begin
      apb_pready <= 1'b1;
      apb_pslverr <= command_error;
    end
  end

  // Crossings
  logic cfg_write;

  assign cfg_write = write_end && (word == CTRL || word == ET_BOUND0 || word == ET_BOUND1 || word == ET_BOUND2);

  eid_cfg_crossing u_cfg_crossing (
    .pclk         (pclk),
    .presetn_sync (presetn_sync),
    .ctrl_enable  (ctrl_enable),
    .et_bound     (et_bound),
    .cfg_write    (cfg_write),
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .presetn_clk  (presetn_clk),
    .cfg_enable   (cfg_enable),
    .cfg_et_bound (cfg_et_bound),
    .cfg_loaded   (cfg_loaded)
  );

  eid_wmem_crossing u_wmem_crossing (
    .pclk            (pclk),
    .presetn_sync    (presetn_sync),
    .compute_running (compute_running),
    .command_start   (command_start),
    .command_write   (apb_pwdata[0]),
    .wmem_addr       (wmem_addr),
    .wmem_wdata      (wmem_wdata),
    .command_finish  (command_finish),
    .command_error   (command_error),
    .wmem_rdata      (wmem_rdata),
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .presetn_clk     (presetn_clk),
    .acc_req         (acc_req),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_rdata       (acc_rdata)
  );

  // Idle in bit 0, loaded in bit 1, then the counters in register order
  eid_status_crossing #(
    .WIDTH (258)
  ) u_status_crossing (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .clk_status      ({cnt_wait1, cnt_wait0, cnt_accepts, cnt_results, cnt_dropped, cnt_seeds,
                       cnt_discarded, cnt_events, cfg_loaded, status_idle}),
    .pclk            (pclk),
    .presetn_sync    (presetn_sync),
    .compute_running (compute_running),
    .pclk_status     (status_copy)
  );

endmodule
