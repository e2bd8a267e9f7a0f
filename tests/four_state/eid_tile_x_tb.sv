// Four-state reset check of eid_tile: no control output is unknown after reset
`timescale 1ns/1ps

module eid_tile_x_tb;

  localparam real CLK_PERIOD = 0.891;
  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 200;
  localparam int WINDOW_WORDS = 70;
  localparam int WEIGHT_DELAY = 6;
  localparam int WEIGHT_WORDS = 12;
  localparam int WAIT_LIMIT = 2000;
  localparam real WATCHDOG_NS = 20000.0;

  // Phases and watched outputs
  localparam int PHASES = 3;
  localparam int SIGNALS = 4;
  localparam int TILE_READY = 0;
  localparam int WGT_REQ = 1;
  localparam int RES_OUT_VALID = 2;
  localparam int BUS_OUT_VALID = 3;

  // Tag 0x155, eta bin 0, column 7, so the window is 70 words
  localparam logic [18:0] SEED_PARAM = {4'd7, 2'd0, 13'h0155};

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         bus_in_valid = 1'b0;
  logic [255:0] bus_in_data = '0;
  logic         bus_out_valid;
  logic [255:0] bus_out_data;
  logic         res_in_valid = 1'b0;
  logic [31:0]  res_in_data = '0;
  logic         res_out_valid;
  logic [31:0]  res_out_data;
  logic         seed_valid = 1'b0;
  logic [18:0]  seed_param = '0;
  logic         tile_ready;
  logic         win_valid = 1'b0;
  logic [127:0] win_data = '0;
  logic         wgt_req;
  logic [3:0]   wgt_bin;
  logic         wgt_valid = 1'b0;
  logic [127:0] wgt_data = '0;
  logic [47:0]  cfg_et_bound = 48'hFFFF_FFFF_FFFF;

  eid_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bus_in_valid (bus_in_valid),
    .bus_in_data  (bus_in_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_data (bus_out_data),
    .res_in_valid (res_in_valid),
    .res_in_data  (res_in_data),
    .res_out_valid(res_out_valid),
    .res_out_data (res_out_data),
    .seed_valid   (seed_valid),
    .seed_param   (seed_param),
    .tile_ready   (tile_ready),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .wgt_req      (wgt_req),
    .wgt_bin      (wgt_bin),
    .wgt_valid    (wgt_valid),
    .wgt_data     (wgt_data),
    .cfg_et_bound (cfg_et_bound)
  );

  string signal_name [SIGNALS] = '{"tile_ready", "wgt_req", "res_out_valid", "bus_out_valid"};
  string phase_name [PHASES] = '{"power-on reset", "rst_n in a window", "rst_n in a burst"};

  int phase = 0;
  bit watch = 1'b0;
  int samples [PHASES][SIGNALS];
  int unknowns [PHASES][SIGNALS];
  bit seen_low [SIGNALS];
  bit seen_high [SIGNALS];
  int edges = 0;
  int reported = 0;
  int passed = 0;
  int failed = 0;
  int stalls = 0;

  // Window, weight and result state
  int window_word = WINDOW_WORDS;
  int burst_start = -1;
  int burst_word = WEIGHT_WORDS;
  int weights_taken = 0;
  int cycle = 0;
  int results = 0;
  bit pass_result = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog expired in phase %0d", phase);
    finish_run(1'b1);
  end

  // Inputs, all known, driven on the falling edge
  always @(negedge clk) begin
    cycle++;
    bus_in_valid = $urandom % 3 != 0;
    for (int i = 0; i < 8; i++) begin
      bus_in_data[32*i +: 32] = $urandom;
    end

    win_valid = window_word < WINDOW_WORDS;
    seed_valid = window_word == 0;
    seed_param = SEED_PARAM;
    for (int i = 0; i < 8; i++) begin
      win_data[16*i +: 16] = 16'((window_word * 8 + i) % 113);
    end

    if (burst_start >= 0 && cycle >= burst_start) begin
      burst_word = 0;
      burst_start = -1;
    end
    wgt_valid = burst_word < WEIGHT_WORDS;
    for (int i = 0; i < 4; i++) begin
      wgt_data[32*i +: 32] = 32'h01020304 * (burst_word + i + 1);
    end

    res_in_valid = pass_result;
    res_in_data = 32'h1234_0ABC;
    pass_result = 1'b0;
  end

  always @(posedge clk) begin
    if (win_valid === 1'b1) begin
      window_word++;
    end
    if (wgt_valid === 1'b1) begin
      burst_word++;
      weights_taken++;
    end
    if (rst_n && wgt_req === 1'b1) begin
      burst_start = cycle + WEIGHT_DELAY;
    end
    if (rst_n && res_out_valid === 1'b1) begin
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
    if (watch) begin
      edges++;
      sample(TILE_READY, tile_ready);
      sample(WGT_REQ, wgt_req);
      sample(RES_OUT_VALID, res_out_valid);
      sample(BUS_OUT_VALID, bus_out_valid);
    end
  end

  // Steps
  // Icarus has no ref arguments, so the counter is named by a letter
  function automatic int count_of(input byte which);
    case (which)
      "w": return window_word;
      "r": return results;
      "b": return weights_taken;
      default: return 0;
    endcase
  endfunction

  task automatic wait_until(input string what, input byte which, input int target);
    int waited;
    waited = 0;
    while (count_of(which) < target && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      $display("%t: %s stalled at %0d of %0d", $realtime, what, count_of(which), target);
      stalls++;
    end
  endtask

  task automatic start_window();
    int waited;
    waited = 0;
    while (tile_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      $display("%t: tile_ready never rose", $realtime);
      stalls++;
    end
    window_word = 0;
  endtask

  // The source drops the window and the burst, as the strip does in reset
  task automatic pulse_rst_n();
    @(negedge clk);
    rst_n = 1'b0;
    window_word = WINDOW_WORDS;
    burst_start = -1;
    burst_word = WEIGHT_WORDS;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic full_window();
    start_window();
    wait_until("window", "w", WINDOW_WORDS);
    wait_until("result", "r", results + 1);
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
    judge(stalls == 0, $sformatf("every window, burst and result ended (%0d stalls)", stalls));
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
    $display("eid_tile four-state: %0d phases, %0d clk edges checked, %0d unknown samples, %0d %s",
             PHASES, edges, total_unknowns, results, "results");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  endtask

  // Sequence
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    watch = 1'b1;
    repeat (QUIET_CYCLES) @(negedge clk);
    full_window();
    pass_result = 1'b1;
    wait_until("passed result", "r", results + 1);
    repeat (QUIET_CYCLES) @(negedge clk);

    // rst_n in the middle of a window
    start_window();
    wait_until("window", "w", WINDOW_WORDS / 2);
    phase = 1;
    pulse_rst_n();
    repeat (QUIET_CYCLES) @(negedge clk);
    full_window();
    repeat (QUIET_CYCLES) @(negedge clk);

    // rst_n in the middle of a weight burst
    start_window();
    wait_until("window", "w", WINDOW_WORDS);
    wait_until("burst", "b", weights_taken + WEIGHT_WORDS / 2);
    phase = 2;
    pulse_rst_n();
    repeat (QUIET_CYCLES) @(negedge clk);
    full_window();
    repeat (QUIET_CYCLES) @(negedge clk);
    finish_run(1'b0);
  end

endmodule
