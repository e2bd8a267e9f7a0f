// Self-checking testbench of one eid_tile against the reference model's vectors
`timescale 1ns/1ps

module eid_tile_tb;

  localparam int MAX_CASES = 128;
  localparam int CASE_WORDS = 71;
  localparam int FIRST_CASE = 257;
  localparam int VECTOR_WORDS = FIRST_CASE + MAX_CASES * CASE_WORDS;
  localparam int WEIGHT_DELAY = 6;
  localparam int SLOW_DELAY = 60;
  localparam int START_RESET_CYCLES = 12;
  localparam int DRAIN_CYCLES = 80;
  localparam int PRINT_LIMIT = 20;
  localparam int NEVER = 32'h7fffffff;

  typedef struct {
    int          index;
    logic [18:0] param;
    logic [31:0] result;
    logic [3:0]  weight_bin;
    logic [23:0] energy;
    int          first_cycle;
    int          last_cycle;
  } window_t;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         bus_in_valid;
  logic [255:0] bus_in_data;
  logic         bus_out_valid;
  logic [255:0] bus_out_data;
  logic         res_in_valid;
  logic [31:0]  res_in_data;
  logic         res_out_valid;
  logic [31:0]  res_out_data;
  logic         seed_valid;
  logic [18:0]  seed_param;
  logic         tile_ready;
  logic         win_valid;
  logic [127:0] win_data;
  logic         wgt_req;
  logic [3:0]   wgt_bin;
  logic         wgt_valid;
  logic [127:0] wgt_data;
  logic [47:0]  cfg_et_bound;

  eid_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bus_in_valid  (bus_in_valid),
    .bus_in_data   (bus_in_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_data  (bus_out_data),
    .res_in_valid  (res_in_valid),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .seed_valid    (seed_valid),
    .seed_param    (seed_param),
    .tile_ready    (tile_ready),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .wgt_req       (wgt_req),
    .wgt_bin       (wgt_bin),
    .wgt_valid     (wgt_valid),
    .wgt_data      (wgt_data),
    .cfg_et_bound  (cfg_et_bound)
  );

  // Run settings
  string test_name;
  string vector_file;
  string case_set;
  int    seed;
  real   period_ns;
  int    case_count;
  int    window_total;
  int    gap_percent;
  int    gap_max;
  int    idle_max;
  int    isolate_percent;
  int    delay_percent;
  int    delay_max;
  int    burst_gap_percent;
  int    chain_mode;
  int    reset_total;
  int    max_cycles;
  bit    print_latency;
  bit    print_interval;

  logic [127:0] vectors [VECTOR_WORDS];
  logic [31:0]  rng_state;

  // Bench state
  int cycle;
  int errors;
  bit finished;
  logic rst_before;

  window_t expect_results[$];
  window_t expect_requests[$];
  window_t current;

  bit win_active;
  int win_word;
  int win_gap;
  int idle_left;
  bit wait_for_results;
  int windows_started;
  int windows_done;
  int last_start;
  bit ready_seen;
  int ready_low_from;
  int ready_open_at;
  int ready_exact_cycle;
  int first_word_cycle;
  int quiet_cycles;

  bit burst_active;
  int burst_word;
  int burst_next;
  logic [3:0] burst_bin;
  int requests_pending[$];
  logic [3:0] bins_pending[$];

  int chain_left;
  int chain_density;
  bit chain_on;
  int passed_results;
  int own_results;

  int resets_done;
  int reset_left;
  int reset_kind;
  int reset_point;
  int reset_release;
  int windows_lost;

  int max_latency;
  int max_interval;
  int drain_left;

  // Directed windows: idle cycles after each, wait for its result, weight delay
  int plan_gap[$];
  bit plan_isolate[$];
  int plan_delay[$];
  int bursts_started;

  // Random numbers
  function automatic logic [31:0] random32();
    logic [31:0] value;
    value = rng_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    rng_state = value;
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Vector access
  function automatic logic [127:0] case_header(int index);
    return vectors[FIRST_CASE + index * CASE_WORDS];
  endfunction

  function automatic logic [127:0] case_word(int index, int word);
    return vectors[FIRST_CASE + index * CASE_WORDS + 1 + word];
  endfunction

  function automatic logic [127:0] weight_word(logic [3:0] weight_bin, int word);
    return vectors[1 + 16 * int'(weight_bin) + word];
  endfunction

  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d (test %s seed %0d): %s", cycle, test_name, seed, message);
    end
  endtask

  task automatic plan_window(int gap, bit isolate, int delay);
    plan_gap.push_back(gap);
    plan_isolate.push_back(isolate);
    plan_delay.push_back(delay);
  endtask

  // Settings of each run
  task automatic configure();
    vector_file = "tests/cases/tile_random.hex";
    window_total = 0;
    gap_percent = 0;
    gap_max = 1;
    idle_max = 0;
    isolate_percent = 0;
    delay_percent = 0;
    delay_max = 0;
    burst_gap_percent = 0;
    chain_mode = 0;
    reset_total = 0;
    print_latency = 0;
    print_interval = 0;

    case (test_name)
      "basic": begin
        idle_max = 4;
      end
      "arith": begin
        vector_file = "tests/cases/tile_arith.hex";
        gap_percent = 10;
        gap_max = 2;
        idle_max = 4;
        isolate_percent = 40;
      end
      "latency": begin
        idle_max = 3;
        isolate_percent = 50;
        print_latency = 1;
      end
      "interval": begin
        print_interval = 1;
      end
      "gaps": begin
        gap_percent = 30;
        gap_max = 6;
        idle_max = 10;
        isolate_percent = 10;
      end
      "contention": begin
        gap_percent = 10;
        gap_max = 3;
        delay_percent = 60;
        delay_max = 40;
        burst_gap_percent = 25;
      end
      "chain": begin
        chain_mode = 2;
        gap_percent = 5;
        gap_max = 2;
      end
      "edges": begin
        vector_file = "tests/cases/tile_edges.hex";
        idle_max = 2;
        isolate_percent = 20;
      end
      "stress": begin
        vector_file = "tests/cases/tile_mixed.hex";
        gap_percent = 20;
        gap_max = 4;
        idle_max = 6;
        delay_percent = 30;
        delay_max = 30;
        burst_gap_percent = 15;
        chain_mode = 1;
      end
      "reset": begin
        gap_percent = 10;
        gap_max = 3;
        idle_max = 4;
        chain_mode = 1;
        reset_total = 12;
      end
      "ready_hold": begin
      end
      default: begin
        $display("ERROR unknown test '%s'", test_name);
        errors = errors + 1;
      end
    endcase

    if ($value$plusargs("cases=%s", case_set)) vector_file = {"tests/cases/tile_", case_set, ".hex"};

    // Directed windows for tile_ready, alone or ahead of the run's own
    if (test_name == "ready_hold" || $test$plusargs("ready_hold")) begin
      // alone with the back end idle, then after gaps of 0 to 6 cycles
      plan_window(0, 1, WEIGHT_DELAY);
      for (int gap = 0; gap <= 6; gap++) plan_window(gap, 0, WEIGHT_DELAY);
      plan_window(0, 1, WEIGHT_DELAY);

      // back end still busy at the end, next window sent once tile_ready rises
      plan_window(0, 0, SLOW_DELAY);
      plan_window(0, 0, WEIGHT_DELAY);

      // At 8 lanes these delays make tile_ready rise from two cycles after word 61
      // of the next window to six cycles after its last word, a cycle apart.
      for (int delay = 32; delay <= 44; delay++) begin
        plan_window(0, 0, delay);
        plan_window(0, 1, WEIGHT_DELAY);
      end
    end
  endtask

  // Reset control
  task automatic arm_reset();
    reset_kind = resets_done % 5;
    case (reset_kind)
      0: reset_point = random_range(1, 68);
      1: reset_point = random_range(1, 30);
      2: reset_point = random_range(0, 11);
      3: reset_point = random_range(40, 70);
      default: reset_point = 0;
    endcase
  endtask

  // Kinds: mid-window, back end busy, weight burst, result held by res_in traffic, idle
  function automatic bit reset_due();
    bit results = expect_results.size() > 0;
    if (resets_done >= reset_total || cycle < reset_release + 4) return 0;
    case (reset_kind)
      0: return win_active && win_word == reset_point;
      1: return results && cycle - current.last_cycle >= reset_point;
      2: return burst_active && burst_word == reset_point;

      // drive_chain keeps res_in busy while this kind is armed, so the result stays queued
      3: return results && cycle - current.last_cycle >= reset_point;
      default: return !win_active && !results && !burst_active;
    endcase
  endfunction

  task automatic drive_reset();
    if (cycle < START_RESET_CYCLES) begin
      rst_n = 0;
      return;
    end

    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      rst_n = reset_left > 0 ? 1'b0 : 1'b1;
      if (reset_left == 0) reset_release = cycle;
      return;
    end

    if (reset_due()) begin
      reset_left = random_range(8, 24);
      resets_done = resets_done + 1;
      if (resets_done < reset_total) arm_reset();
      rst_n = 0;
      return;
    end

    rst_n = 1;
  endtask

  // Checks of the outputs seen in this cycle
  task automatic check_outputs();
    bit reset_seen;
    window_t head;

    // rst_n and the inputs still hold the previous cycle's values here
    if (bus_out_valid !== bus_in_valid || bus_out_data !== bus_in_data) begin
      fail($sformatf("bus_out %b/%h, expected %b/%h", bus_out_valid, bus_out_data,
                     bus_in_valid, bus_in_data));
    end

    reset_seen = !rst_n && !rst_before;
    if (reset_seen) begin
      if (tile_ready !== 1'b0) fail("tile_ready high in reset");
      if (res_out_valid !== 1'b0) fail("res_out_valid high in reset");
      if (wgt_req !== 1'b0) fail("wgt_req high in reset");
    end

    // tile_ready around a window and while idle
    if (cycle >= ready_low_from && cycle < ready_open_at && tile_ready !== 1'b0) begin
      if (cycle == ready_low_from) begin
        fail("tile_ready still high two cycles after the first window word");
      end else begin
        fail("tile_ready high earlier than two cycles after word 61 of the window");
      end
    end
    if (cycle == ready_exact_cycle && tile_ready !== 1'b1) begin
      fail("tile_ready low two cycles after word 61 with the back end idle");
    end
    if (quiet_cycles >= 4 && tile_ready !== 1'b1) begin
      fail("tile_ready low with no window in progress and no result outstanding");
    end

    // tile_ready holds until a first word
    if (win_valid === 1'b1 && seed_valid === 1'b1) first_word_cycle = cycle - 1;
    if (rst_n && ready_seen && tile_ready !== 1'b1 && cycle - first_word_cycle > 2) begin
      fail($sformatf("tile_ready fell with no window started, last first word in cycle %0d",
                     first_word_cycle));
    end

    // result chain
    if (!reset_seen && res_out_valid === 1'b1) begin
      if (res_in_valid) begin
        passed_results = passed_results + 1;
        if (res_out_data !== res_in_data) begin
          fail($sformatf("passed result %h, expected %h from res_in", res_out_data, res_in_data));
        end
      end else if (expect_results.size() == 0) begin
        fail($sformatf("unexpected result %h", res_out_data));
      end else begin
        head = expect_results.pop_front();
        own_results = own_results + 1;
        if (res_out_data !== head.result) begin
          fail($sformatf("case %0d seed_param %h energy %0d: result %h, expected %h", head.index,
                         head.param, head.energy, res_out_data, head.result));
        end
        if (cycle - head.last_cycle > max_latency) max_latency = cycle - head.last_cycle;
      end
    end else if (res_out_valid !== 1'b1 && res_in_valid && rst_n && rst_before) begin
      fail($sformatf("result %h from res_in was not passed on", res_in_data));
    end
    if (res_out_valid === 1'bx && cycle >= 2) fail("res_out_valid unknown");

    // weight request
    if (!reset_seen && wgt_req === 1'b1) begin
      if (requests_pending.size() > 0 || burst_active && (burst_word < 11 || cycle < burst_next)) begin
        fail("second weight request before the burst ended");
      end
      if (expect_requests.size() == 0) begin
        fail($sformatf("weight request for bin %0d without a finished window", wgt_bin));
      end else begin
        head = expect_requests.pop_front();
        if (wgt_bin !== head.weight_bin) begin
          fail($sformatf("case %0d seed_param %h: wgt_bin %0d, expected %0d", head.index,
                         head.param, wgt_bin, head.weight_bin));
        end
      end
      requests_pending.push_back(cycle);
      bins_pending.push_back(wgt_bin);
    end
    if (wgt_req === 1'bx && cycle >= 2) fail("wgt_req unknown");
    if (tile_ready === 1'bx && cycle >= 2) fail("tile_ready unknown");
  endtask

  // Weight server
  task automatic drive_weights();
    int delay;

    wgt_valid = 0;
    wgt_data = random128();
    if (!rst_n) begin
      burst_active = 0;
      requests_pending.delete();
      bins_pending.delete();
      return;
    end

    if (!burst_active && requests_pending.size() > 0) begin
      delay = WEIGHT_DELAY;
      if (chance(delay_percent)) delay = delay + random_range(1, delay_max);
      if (bursts_started < plan_delay.size()) delay = plan_delay[bursts_started];
      bursts_started = bursts_started + 1;
      burst_active = 1;
      burst_word = 0;
      burst_bin = bins_pending.pop_front();
      burst_next = requests_pending.pop_front() + delay;
      if (burst_next <= cycle) burst_next = cycle + 1;
    end

    if (burst_active && cycle >= burst_next) begin
      wgt_valid = 1;
      wgt_data = weight_word(burst_bin, burst_word);
      burst_word = burst_word + 1;
      burst_next = cycle + 1;
      if (chance(burst_gap_percent)) burst_next = burst_next + random_range(1, 3);
      if (burst_word == 12) burst_active = 0;
    end
  endtask

  // Windows
  task automatic finish_window();
    current.last_cycle = cycle;
    expect_results.push_back(current);
    expect_requests.push_back(current);
    windows_done = windows_done + 1;
    win_active = 0;
    if (windows_started <= plan_gap.size()) begin
      idle_left = plan_gap[windows_started - 1];
      wait_for_results = plan_isolate[windows_started - 1];
    end else begin
      idle_left = random_range(0, idle_max);
      wait_for_results = chance(isolate_percent);
    end
  endtask

  task automatic drive_window();
    logic [127:0] header;
    int index;

    win_valid = 0;
    win_data = random128();
    seed_valid = 0;
    seed_param = 19'(random32());

    if (!rst_n) begin
      if (win_active) windows_lost = windows_lost + 1;
      win_active = 0;
      ready_low_from = NEVER;
      ready_open_at = NEVER;
      ready_exact_cycle = -1;
      idle_left = 0;
      wait_for_results = 0;
      return;
    end

    if (!win_active) begin
      if (idle_left > 0) begin
        idle_left = idle_left - 1;
        return;
      end
      if (wait_for_results && expect_results.size() > 0) return;
      if (resets_done < reset_total && reset_kind == 4) return;
      if (!ready_seen || windows_started >= window_total) return;

      index = windows_started % case_count;
      header = case_header(index);
      current.index = index;
      current.param = header[18:0];
      current.result = header[63:32];
      current.weight_bin = header[67:64];
      current.energy = header[127:104];
      current.first_cycle = cycle;
      if (windows_started > 0 && cycle - last_start > max_interval) max_interval = cycle - last_start;
      last_start = cycle;
      windows_started = windows_started + 1;
      win_active = 1;
      win_word = 0;
      win_gap = 0;
      ready_low_from = cycle + 2;
      ready_open_at = NEVER;
      ready_exact_cycle = -1;
    end

    if (win_gap > 0) begin
      win_gap = win_gap - 1;
      return;
    end

    win_valid = 1;
    win_data = case_word(current.index, win_word);
    if (win_word == 0) begin
      seed_valid = 1;
      seed_param = current.param;
    end

    // tile_ready may rise two cycles after word 61, and must rise then when every earlier
    // result is out, because the back end is idle and no sums wait
    if (win_word == 61) begin
      ready_open_at = cycle + 2;
      if (expect_results.size() == 0) ready_exact_cycle = cycle + 2;
    end
    win_word = win_word + 1;
    if (win_word == 70) begin
      finish_window();
    end else if (windows_started > plan_gap.size() && chance(gap_percent)) begin
      win_gap = random_range(1, gap_max);
    end
  endtask

  // Results arriving from the east
  task automatic drive_chain();
    res_in_valid = 0;
    res_in_data = random32();
    if (!rst_n || !rst_before) begin
      chain_on = 0;
      chain_left = 0;
      return;
    end

    case (chain_mode)
      1: res_in_valid = chance(15);
      2: begin
        if (chain_left == 0) begin
          chain_on = !chain_on;
          chain_left = chain_on ? random_range(1, 240) : random_range(1, 90);
          chain_density = chance(60) ? 100 : random_range(50, 95);
        end
        chain_left = chain_left - 1;
        res_in_valid = chain_on && chance(chain_density);
      end
      default: res_in_valid = 0;
    endcase

    // hold the own results back before a reset of kind 3
    if (resets_done < reset_total && reset_kind == 3 && expect_results.size() > 0) res_in_valid = 1;

    // a neighbour leaves reset with this tile, so its first result can come one cycle later
    if (reset_total > 0 && cycle == reset_release + 1) res_in_valid = 1;
  endtask

  // One bench cycle: sample at the falling edge, then drive the next inputs
  task automatic step();
    logic rst_now;
    bit ready_now;

    check_outputs();
    ready_now = tile_ready === 1'b1;

    rst_now = rst_n;
    drive_reset();
    rst_before = rst_now;

    if (rst_n && !rst_before) begin
      expect_results.delete();
      expect_requests.delete();
    end

    drive_weights();
    drive_window();
    drive_chain();

    ready_seen = ready_now;
    if (rst_n && rst_before && !win_active && !win_valid && expect_results.size() == 0) begin
      quiet_cycles = quiet_cycles + 1;
    end else begin
      quiet_cycles = 0;
    end
    bus_in_valid = random32() % 2 == 1;
    bus_in_data = {random128(), random128()};

    if (windows_started >= window_total && !win_active && expect_results.size() == 0
        && expect_requests.size() == 0 && !burst_active && reset_left == 0) begin
      drain_left = drain_left - 1;
      if (drain_left == 0) finished = 1;
    end else begin
      drain_left = DRAIN_CYCLES;
    end
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: %0d of %0d windows done, %0d results outstanding", windows_done,
                     window_total, expect_results.size()));
      finished = 1;
    end
    cycle = cycle + 1;
  endtask

  initial begin
    logic [127:0] header;

    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.891;
    rng_state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    if (rng_state == 0) rng_state = 1;
    configure();

    for (int i = 0; i < VECTOR_WORDS; i++) vectors[i] = '0;
    $readmemh(vector_file, vectors);
    header = vectors[0];
    case_count = int'(header[63:48]);
    if (case_count == 0 || case_count > MAX_CASES) begin
      $display("ERROR %s holds no usable cases", vector_file);
      errors = errors + 1;
      case_count = 1;
    end
    window_total = case_count;
    if (test_name == "reset") window_total = case_count + 30;
    if (test_name == "interval") window_total = 24;
    if (test_name == "ready_hold") window_total = 0;
    window_total = window_total + plan_gap.size();
    max_cycles = window_total * 400 + 4000;

    // inputs of the first cycle
    clk = 0;
    rst_n = 0;
    rst_before = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cfg_et_bound = header[47:0];
    bus_in_valid = 0;
    bus_in_data = '0;
    res_in_valid = 0;
    res_in_data = '0;
    seed_valid = 0;
    seed_param = '0;
    win_valid = 0;
    win_data = '0;
    wgt_valid = 0;
    wgt_data = '0;

    cycle = 0;
    finished = 0;
    win_active = 0;
    win_word = 0;
    win_gap = 0;
    idle_left = 0;
    wait_for_results = 0;
    windows_started = 0;
    windows_done = 0;
    windows_lost = 0;
    last_start = 0;
    ready_seen = 0;
    ready_low_from = NEVER;
    ready_open_at = NEVER;
    ready_exact_cycle = -1;
    first_word_cycle = -3;
    quiet_cycles = 0;
    burst_active = 0;
    burst_word = 0;
    burst_next = 0;
    burst_bin = '0;
    chain_left = 0;
    chain_density = 0;
    chain_on = 0;
    passed_results = 0;
    own_results = 0;
    resets_done = 0;
    reset_left = 0;
    reset_release = START_RESET_CYCLES;
    max_latency = 0;
    max_interval = 0;
    drain_left = DRAIN_CYCLES;
    bursts_started = 0;
    current = '{default: 0};
    if (reset_total > 0) arm_reset();

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    while (!finished) begin
      @(negedge clk);
      step();
    end

    if (windows_done != window_total && errors == 0 && resets_done == 0) begin
      fail($sformatf("only %0d of %0d windows were sent", windows_done, window_total));
    end
    if (resets_done < reset_total) begin
      fail($sformatf("only %0d of %0d resets were applied", resets_done, reset_total));
    end

    $display("test %s seed %0d: %0d windows, %0d own results, %0d passed results, %0d resets",
             test_name, seed, windows_done, own_results, passed_results, resets_done);
    $display("%0d windows cut by a reset, %0d cycles", windows_lost, cycle);
    if (print_latency) $display("FIGURE tile_latency_cycles %0d", max_latency);
    if (print_interval) $display("FIGURE seed_interval_cycles %0d", max_interval);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("eid_tile_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
