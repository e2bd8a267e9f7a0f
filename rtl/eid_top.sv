// Cribyn-EID top: eight tiles over a strip of SRAMs, feeders and servers

module eid_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cs_valid,
  input  logic         cs_sof,
  input  logic [3:0]   cs_event,
  input  logic [255:0] cs_data,
  output logic         cs_ready,
  input  logic         seed_valid,
  input  logic [24:0]  seed_data,
  output logic         seed_ready,
  output logic         res_valid,
  output logic [31:0]  res_data,
  input  logic         bus_in_valid,
  input  logic [255:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [255:0] bus_out_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic         rst_n_sync;
  logic         presetn_sync;
  logic         test_enable;
  logic         accept_enable;
  logic         cfg_enable;
  logic         cfg_loaded;
  logic [47:0]  cfg_et_bound;
  logic         status_idle;

  logic [7:0]   wr_valid;
  logic [63:0]  wr_addr;
  logic [127:0] wr_data;
  logic [1:0]   half_held;
  logic [1:0]   half_complete;
  logic [7:0]   half_event;
  logic         event_start;
  logic         event_half;
  logic [3:0]   event_number;
  logic         history_full;
  logic         start_waiting;
  logic [1:0]   half_close;
  logic [1:0]   half_in_use;

  logic         head_valid;
  logic [24:0]  head_data;
  logic         pop;
  logic         dispatch_idle;
  logic [7:0]   start;
  logic [191:0] start_info;
  logic [7:0]   reader_busy;
  logic [7:0]   reader_half;
  logic [7:0]   end_want;
  logic [7:0]   end_done;
  logic [7:0]   end_grant;
  logic [7:0]   strip_tile_ready;

  logic         acc_req;
  logic         acc_write;
  logic [7:0]   acc_addr;
  logic [127:0] acc_wdata;
  logic [1:0]   server_acc_done;
  logic [1:0]   server_idle;
  logic [127:0] server_acc_rdata [2];

  logic [31:0]  cnt_events;
  logic [31:0]  cnt_discarded;
  logic [31:0]  cnt_seeds;
  logic [31:0]  cnt_dropped;
  logic [31:0]  cnt_results;
  logic [31:0]  cnt_accepts;
  logic [31:0]  cnt_wait [2];

  // Tile nets
  logic [7:0]    tile_rst_n;
  logic [7:0]    tile_seed_valid;
  logic [18:0]   tile_seed_param [8];
  logic [7:0]    tile_ready;
  logic [7:0]    tile_win_valid;
  logic [127:0]  tile_win_data [8];
  logic [7:0]    tile_wgt_req;
  logic [31:0]   tile_wgt_bin;
  logic [7:0]    tile_wgt_valid;
  logic [1023:0] tile_wgt_data;
  logic [7:0][47:0] tile_et_bound;
  logic [3:0]    tile_scan_in [8];
  logic [3:0]    tile_scan_out [8];
  logic [8:0]    link_valid;
  logic [255:0]  link_data [9];
  logic [8:0]    result_valid;
  logic [31:0]   result_data [9];

  // Resets
  eid_reset_sync clk_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_sync)
  );

  eid_reset_sync pclk_reset_sync (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(presetn_sync)
  );

  assign test_enable = scan_en | test_mode;
  assign accept_enable = cfg_enable & cfg_loaded & rst_n_sync;

  // Register file
  eid_apb_regs apb_regs (
    .pclk         (pclk),
    .presetn_sync (presetn_sync),
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .cfg_enable   (cfg_enable),
    .cfg_et_bound (cfg_et_bound),
    .cfg_loaded   (cfg_loaded),
    .acc_req      (acc_req),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_done     (&server_acc_done),
    .acc_rdata    (server_acc_rdata[0]),
    .status_idle  (status_idle),
    .cnt_events   (cnt_events),
    .cnt_discarded(cnt_discarded),
    .cnt_seeds    (cnt_seeds),
    .cnt_dropped  (cnt_dropped),
    .cnt_results  (cnt_results),
    .cnt_accepts  (cnt_accepts),
    .cnt_wait0    (cnt_wait[0]),
    .cnt_wait1    (cnt_wait[1])
  );

  // Idle status
  // Seeds are counted as they enter a queue and results as they leave, so
  // equal counts mean that no seed is queued, read or computed.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= dispatch_idle & (half_held == 2'b00) & (cnt_seeds == cnt_results);
    end
  end

  // Stream and seeds
  eid_feeder feeder (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .accept_enable(accept_enable),
    .cs_valid     (cs_valid),
    .cs_sof       (cs_sof),
    .cs_event     (cs_event),
    .cs_data      (cs_data),
    .cs_ready     (cs_ready),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .half_held    (half_held),
    .half_complete(half_complete),
    .half_event   (half_event),
    .event_start  (event_start),
    .event_half   (event_half),
    .event_number (event_number),
    .history_full (history_full),
    .start_waiting(start_waiting),
    .half_close   (half_close),
    .half_in_use  (half_in_use),
    .cnt_events   (cnt_events),
    .cnt_discarded(cnt_discarded)
  );

  eid_seed_fifo seed_fifo (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .accept_enable(accept_enable),
    .seed_valid   (seed_valid),
    .seed_data    (seed_data),
    .seed_ready   (seed_ready),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .pop          (pop)
  );

  eid_dispatch dispatch (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .pop          (pop),
    .half_held    (half_held),
    .half_complete(half_complete),
    .half_event   (half_event),
    .event_start  (event_start),
    .event_half   (event_half),
    .event_number (event_number),
    .start_waiting(start_waiting),
    .history_full (history_full),
    .half_close   (half_close),
    .half_in_use  (half_in_use),
    .tile_ready   (strip_tile_ready),
    .start        (start),
    .start_info   (start_info),
    .reader_busy  (reader_busy),
    .reader_half  (reader_half),
    .end_want     (end_want),
    .end_done     (end_done),
    .end_grant    (end_grant),
    .idle         (dispatch_idle),
    .cnt_seeds    (cnt_seeds),
    .cnt_dropped  (cnt_dropped)
  );

  // Strip under each tile
  // Every register here serves one tile only, because it hangs on that
  // tile's branch of the clock tree.
  for (genvar tile = 0; tile < 8; tile++) begin : g_strip
    logic         reset_stage;
    logic         reset_tile;
    logic         sram_ce;
    logic         sram_we;
    logic [7:0]   sram_addr;
    logic [127:0] sram_wdata;
    logic [127:0] sram_rdata;

    // Reset pipeline into the tile
    // Every strip keeps its own copy of these registers and of the ET
    // bounds below, which synthesis would otherwise merge into one set that
    // drives all eight tiles across the die.
    (* keep *) always_ff @(posedge clk) begin
      reset_stage <= rst_n_sync;
      reset_tile <= reset_stage;
    end

    assign tile_rst_n[tile] = reset_tile;

    // ET bounds, static while the block is enabled
    (* keep *) always_ff @(posedge clk) begin
      tile_et_bound[tile] <= cfg_et_bound;
    end

    eid_window_reader window_reader (
      .clk          (clk),
      .rst_n        (rst_n_sync),
      .start        (start[tile]),
      .start_info   (start_info[24*tile +: 24]),
      .busy         (reader_busy[tile]),
      .half         (reader_half[tile]),
      .end_want     (end_want[tile]),
      .end_done     (end_done[tile]),
      .end_grant    (end_grant[tile]),
      .wr_valid     (wr_valid[tile]),
      .wr_addr      (wr_addr[8*tile +: 8]),
      .wr_data      (wr_data),
      .sram_ce      (sram_ce),
      .sram_we      (sram_we),
      .sram_addr    (sram_addr),
      .sram_wdata   (sram_wdata),
      .sram_rdata   (sram_rdata),
      .tile_ready_in(tile_ready[tile]),
      .tile_ready   (strip_tile_ready[tile]),
      .win_valid    (tile_win_valid[tile]),
      .win_data     (tile_win_data[tile]),
      .seed_valid   (tile_seed_valid[tile]),
      .seed_param   (tile_seed_param[tile])
    );

    eid_sram_256x128 window_sram (
      .clk  (clk),
      .ce   (sram_ce),
      .we   (sram_we),
      .addr (sram_addr),
      .wdata(sram_wdata),
      .rdata(sram_rdata)
    );
  end

  // Weight servers, tiles 0 to 3 on server 0 and 4 to 7 on server 1
  for (genvar server = 0; server < 2; server++) begin : g_weights
    logic         sram_ce;
    logic         sram_we;
    logic [7:0]   sram_addr;
    logic [127:0] sram_wdata;
    logic [127:0] sram_rdata;

    eid_weight_server weight_server (
      .clk          (clk),
      .rst_n        (rst_n_sync),
      .req          (tile_wgt_req[4*server +: 4]),
      .bin          (tile_wgt_bin[16*server +: 16]),
      .wgt_valid    (tile_wgt_valid[4*server +: 4]),
      .wgt_data     (tile_wgt_data[512*server +: 512]),
      .sram_ce      (sram_ce),
      .sram_we      (sram_we),
      .sram_addr    (sram_addr),
      .sram_wdata   (sram_wdata),
      .sram_rdata   (sram_rdata),
      .acc_req      (acc_req),
      .partner_idle (server_idle[1 - server]),
      .burst_idle   (server_idle[server]),
      .acc_write    (acc_write),
      .acc_addr     (acc_addr),
      .acc_wdata    (acc_wdata),
      .acc_done     (server_acc_done[server]),
      .acc_rdata    (server_acc_rdata[server]),
      .test_enable  (test_enable),
      .cnt_wait     (cnt_wait[server])
    );

    eid_sram_256x128 weight_sram (
      .clk  (clk),
      .ce   (sram_ce),
      .we   (sram_we),
      .addr (sram_addr),
      .wdata(sram_wdata),
      .rdata(sram_rdata)
    );
  end

  // Link bus, west edge stage, eight tiles, east edge stage
  eid_bus_stage west_bus_stage (
    .clk      (clk),
    .in_valid (bus_in_valid),
    .in_data  (bus_in_data),
    .out_valid(link_valid[0]),
    .out_data (link_data[0])
  );

  eid_bus_stage east_bus_stage (
    .clk      (clk),
    .in_valid (link_valid[8]),
    .in_data  (link_data[8]),
    .out_valid(bus_out_valid),
    .out_data (bus_out_data)
  );

  // Result chain from tile 7 west to the collector
  assign result_valid[8] = 1'b0;
  assign result_data[8] = '0;

  eid_collector collector (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .chain_valid(result_valid[0]),
    .chain_data (result_data[0]),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .cnt_results(cnt_results),
    .cnt_accepts(cnt_accepts)
  );

  // Scan chains
  // Chain k runs through tile k's four chains. The top's own segments and
  // the pclk chain on scan_out[8] are stitched after synthesis.
  for (genvar tile = 0; tile < 8; tile++) begin : g_scan
    assign tile_scan_in[tile] = {tile_scan_out[tile][2:0], scan_in[tile]};
    assign scan_out[tile] = tile_scan_out[tile][3];
  end

  assign scan_out[8] = 1'b0;

  // Tiles
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    eid_tile tile_instance (
      .clk          (clk),
      .rst_n        (tile_rst_n[tile]),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (tile_scan_in[tile]),
      .scan_out     (tile_scan_out[tile]),
      .bus_in_valid (link_valid[tile]),
      .bus_in_data  (link_data[tile]),
      .bus_out_valid(link_valid[tile + 1]),
      .bus_out_data (link_data[tile + 1]),
      .res_in_valid (result_valid[tile + 1]),
      .res_in_data  (result_data[tile + 1]),
      .res_out_valid(result_valid[tile]),
      .res_out_data (result_data[tile]),
      .seed_valid   (tile_seed_valid[tile]),
      .seed_param   (tile_seed_param[tile]),
      .tile_ready   (tile_ready[tile]),
      .win_valid    (tile_win_valid[tile]),
      .win_data     (tile_win_data[tile]),
      .wgt_req      (tile_wgt_req[tile]),
      .wgt_bin      (tile_wgt_bin[4*tile +: 4]),
      .wgt_valid    (tile_wgt_valid[tile]),
      .wgt_data     (tile_wgt_data[128*tile +: 128]),
      .cfg_et_bound (tile_et_bound[tile])
    );
  end

endmodule
