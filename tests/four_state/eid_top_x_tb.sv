// Four-state reset check of eid_top: no control output is unknown after reset
`timescale 1ns/1ps

module eid_top_x_tb;

  localparam real CLK_PERIOD = 0.891;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 96;
  localparam int PRESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 400;
  localparam int EVENT_BEATS = 270;
  localparam int WAIT_LIMIT = 20000;
  localparam real WATCHDOG_NS = 200000.0;

  // Phases and watched outputs
  localparam int PHASES = 3;
  localparam int SIGNALS = 6;
  localparam int CS_READY = 0;
  localparam int SEED_READY = 1;
  localparam int RES_VALID = 2;
  localparam int BUS_OUT_VALID = 3;
  localparam int APB_PREADY = 4;
  localparam int APB_PSLVERR = 5;

  // Registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] ET_BOUND0 = 12'h004;
  localparam logic [11:0] ET_BOUND1 = 12'h008;
  localparam logic [11:0] ET_BOUND2 = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] WMEM_ADDR = 12'h020;
  localparam logic [11:0] WMEM_WDATA0 = 12'h024;
  localparam logic [11:0] WMEM_CMD = 12'h034;
  localparam logic [11:0] UNLISTED = 12'hFFC;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         cs_valid = 1'b0;
  logic         cs_sof = 1'b0;
  logic [3:0]   cs_event = '0;
  logic [255:0] cs_data = '0;
  logic         cs_ready;
  logic         seed_valid = 1'b0;
  logic [24:0]  seed_data = '0;
  logic         seed_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic         bus_in_valid = 1'b0;
  logic [255:0] bus_in_data = '0;
  logic         bus_out_valid;
  logic [255:0] bus_out_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  eid_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cs_valid     (cs_valid),
    .cs_sof       (cs_sof),
    .cs_event     (cs_event),
    .cs_data      (cs_data),
    .cs_ready     (cs_ready),
    .seed_valid   (seed_valid),
    .seed_data    (seed_data),
    .seed_ready   (seed_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .bus_in_valid (bus_in_valid),
    .bus_in_data  (bus_in_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_data (bus_out_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  string signal_name [SIGNALS] = '{"cs_ready", "seed_ready", "res_valid", "bus_out_valid",
                                   "apb_pready", "apb_pslverr"};
  string phase_name [PHASES] = '{"power-on reset", "rst_n alone", "presetn alone"};

  int phase = 0;
  bit clk_watch = 1'b0;
  bit pclk_watch = 1'b0;
  int samples [PHASES][SIGNALS];
  int unknowns [PHASES][SIGNALS];
  bit seen_low [SIGNALS];
  bit seen_high [SIGNALS];
  int clk_edges = 0;
  int pclk_edges = 0;
  int reported = 0;
  int passed = 0;
  int failed = 0;

  // Stream and seed state
  bit stream_on = 1'b0;
  int stream_beat = 0;
  logic [3:0] stream_event = '0;
  bit seed_pending = 1'b0;
  logic [24:0] seed_record = '0;
  int results = 0;
  int stalls = 0;

  // Clocks
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  // pclk is offset, because it is asynchronous to clk
  initial begin
    #1.7;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog expired in phase %0d", phase);
    finish_run(1'b1);
  end

  // Link bus, known data every cycle
  always @(negedge clk) begin
    bus_in_valid = $urandom % 3 != 0;
    for (int i = 0; i < 8; i++) begin
      bus_in_data[32*i +: 32] = $urandom;
    end
  end

  // Stream beats
  always @(negedge clk) begin
    cs_valid = stream_on;
    cs_sof = stream_on && stream_beat == 0;
    cs_event = stream_event;
    for (int i = 0; i < 16; i++) begin
      cs_data[16*i +: 16] = 16'((stream_beat * 16 + i) % 97);
    end
    seed_valid = seed_pending;
    seed_data = seed_record;
  end

  always @(posedge clk) begin
    if (cs_valid === 1'b1 && cs_ready === 1'b1) begin
      stream_beat++;
      if (stream_beat == EVENT_BEATS) begin
        stream_on = 1'b0;
      end
    end
    if (seed_valid === 1'b1 && seed_ready === 1'b1) begin
      seed_pending = 1'b0;
    end
    if (res_valid === 1'b1) begin
      results++;
    end
  end

  // Checks at every edge
  task automatic sample(input int index, input logic value);
    samples[phase][index]++;
    if (value === 1'b0) begin
      seen_low[index] = 1'b1;
    end else if (value === 1'b1) begin
      seen_high[index] = 1'b1;
    end else begin
      unknowns[phase][index]++;
      if (reported < 20) begin
        $display("%t: %s is %b in phase '%s'", $realtime, signal_name[index], value,
                 phase_name[phase]);
        reported++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (clk_watch) begin
      clk_edges++;
      sample(CS_READY, cs_ready);
      sample(SEED_READY, seed_ready);
      sample(RES_VALID, res_valid);
      sample(BUS_OUT_VALID, bus_out_valid);
    end
  end

  always @(posedge pclk) begin
    if (pclk_watch) begin
      pclk_edges++;
      sample(APB_PREADY, apb_pready);
      sample(APB_PSLVERR, apb_pslverr);
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    #1;
    while (apb_pready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      $display("%t: APB access to %h never ended", $realtime, address);
      stalls++;
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Bin 0 of the weights, any known values will do
  task automatic write_weights();
    for (int word = 0; word < 12; word++) begin
      apb_access(1'b1, WMEM_ADDR, word);
      for (int part = 0; part < 4; part++) begin
        apb_access(1'b1, WMEM_WDATA0 + 12'(4 * part), 32'h01020304 * (word + part + 1));
      end
      apb_access(1'b1, WMEM_CMD, 1);
    end
  endtask

  task automatic enable_block();
    apb_access(1'b1, ET_BOUND0, 32'hFFFF);
    apb_access(1'b1, ET_BOUND1, 32'hFFFF);
    apb_access(1'b1, ET_BOUND2, 32'hFFFF);
    apb_access(1'b1, CTRL, 1);
  endtask

  // One event and one seed at eta 5, phi 40 (tile 4, column 8)
  task automatic send_event(input logic [3:0] number);
    stream_event = number;
    stream_beat = 0;
    stream_on = 1'b1;
    seed_record = {1'b0, 1'b1, number, 6'(number), 2'd0, 7'd40, 4'd5};
    seed_pending = 1'b1;
  endtask

  task automatic wait_beats(input int beats);
    int waited;
    waited = 0;
    while (stream_on && stream_beat < beats && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      $display("%t: stream stalled at beat %0d", $realtime, stream_beat);
      stalls++;
    end
  endtask

  task automatic wait_results(input int count);
    int waited;
    waited = 0;
    while (results < count && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      $display("%t: result %0d never came", $realtime, count);
      stalls++;
    end
  endtask

  task automatic pulse_rst_n();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (PRESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Verdict
  task automatic judge(input bit ok, input string name);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic finish_run(input bit aborted);
    int total_unknowns;
    total_unknowns = 0;
    judge(!aborted, "run completed");
    judge(stalls == 0, $sformatf("every access, event and result ended (%0d stalls)", stalls));
    for (int p = 0; p < PHASES; p++) begin
      for (int s = 0; s < SIGNALS; s++) begin
        judge(samples[p][s] > 0 && unknowns[p][s] == 0,
              $sformatf("%s known in phase '%s' (%0d of %0d samples unknown)", signal_name[s],
                        phase_name[p], unknowns[p][s], samples[p][s]));
        total_unknowns += unknowns[p][s];
      end
    end
    for (int s = 0; s < SIGNALS; s++) begin
      judge(seen_low[s] && seen_high[s], $sformatf("%s seen at 0 and at 1", signal_name[s]));
    end
    $display("eid_top four-state: %0d phases, %0d clk and %0d pclk edges checked, %0d unknown %s",
             PHASES, clk_edges, pclk_edges, total_unknowns,
             $sformatf("samples, %0d results", results));
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  endtask

  // Sequence
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        clk_watch = 1'b1;
      end
      begin
        repeat (PRESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
        pclk_watch = 1'b1;
      end
    join
    repeat (QUIET_CYCLES) @(negedge clk);

    // Normal operation, then rst_n alone in mid-stream
    write_weights();
    enable_block();
    apb_access(1'b0, UNLISTED, 0);
    send_event(4'd3);
    wait_beats(EVENT_BEATS / 2);
    phase = 1;
    pulse_rst_n();
    stream_on = 1'b0;
    seed_pending = 1'b0;
    repeat (QUIET_CYCLES) @(negedge clk);
    apb_access(1'b0, STATUS, 0);
    send_event(4'd9);
    wait_beats(EVENT_BEATS);
    wait_results(1);

    // presetn alone while the next event streams in
    send_event(4'd10);
    wait_beats(EVENT_BEATS / 3);
    apb_access(1'b1, ET_BOUND0, 32'h0100);
    phase = 2;
    pulse_presetn();
    repeat (QUIET_CYCLES) @(negedge clk);
    enable_block();
    wait_beats(EVENT_BEATS);
    wait_results(2);
    repeat (QUIET_CYCLES) @(negedge clk);
    finish_run(1'b0);
  end

endmodule
