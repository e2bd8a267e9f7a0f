// Top-level testbench of eid_top, driven by the scripts in tests/cases/top_*.hex
`timescale 1ns/1ps

module eid_top_tb;

  localparam int SCRIPT_LINES = 65536;
  localparam int EVENT_BEATS = 270;
  localparam int EVENT_WORDS = 2 * EVENT_BEATS;
  localparam int POOL_WORDS = 16 * EVENT_WORDS;
  localparam int IMAGE_WORDS = 256;
  localparam int MAX_ITEMS = 512;
  localparam int MAX_RECORDS = 32768;
  localparam int MAX_EXPECTED = 32768;
  localparam int BUS_LATENCY = 10;
  localparam int BUS_HISTORY = 32;
  localparam int RESET_CYCLES = 96;
  localparam int SETTLE_CYCLES = 8;
  localparam int APB_TIMEOUT = 2000;
  localparam int CMD_WAIT_BINS = 16;
  localparam int WAIT_TIMEOUT = 40000;
  localparam real PCLK_PERIOD = 10.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int SWEEP_LEAD = 3;
  localparam int TIE_OFFSETS = 32;
  localparam logic [23:0] NONE = 24'hFFFFFF;
  localparam logic [31:0] TILE_FIELD = 32'h00001C00;

  // Script operations, as written by tests/gen_top_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_APB_WRITE = 8'h01;
  localparam logic [7:0] OP_APB_READ = 8'h02;
  localparam logic [7:0] OP_PROGRAM = 8'h03;
  localparam logic [7:0] OP_CHECK_WORD = 8'h04;
  localparam logic [7:0] OP_STREAM = 8'h05;
  localparam logic [7:0] OP_SEED = 8'h06;
  localparam logic [7:0] OP_EXPECT = 8'h07;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h08;
  localparam logic [7:0] OP_WAIT_SEEDS = 8'h09;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h0A;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h0B;
  localparam logic [7:0] OP_RESET_COMPUTE = 8'h0C;
  localparam logic [7:0] OP_RESET_APB = 8'h0D;
  localparam logic [7:0] OP_RESET_BOTH = 8'h0E;
  localparam logic [7:0] OP_RESET_WMEM = 8'h0F;
  localparam logic [7:0] OP_SWEEP = 8'h10;
  localparam logic [7:0] OP_COUNTERS = 8'h11;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h12;
  localparam logic [7:0] OP_FIGURE = 8'h13;
  localparam logic [7:0] OP_SERVER_WAITS = 8'h14;
  localparam logic [7:0] OP_READY_LOW = 8'h15;
  localparam logic [7:0] OP_WAIT_READY = 8'h16;
  localparam logic [7:0] OP_CHECK_WORD_EITHER = 8'h17;
  localparam logic [7:0] OP_RESET_LOADED = 8'h18;
  localparam logic [7:0] OP_LATE_MARK = 8'h19;
  localparam logic [7:0] OP_LATE_CHECK = 8'h1A;
  localparam logic [7:0] OP_TIE_RECORD = 8'h1B;
  localparam logic [7:0] OP_TIE_CHECK = 8'h1C;
  localparam logic [7:0] OP_ORDER_CHECK = 8'h20;
  localparam logic [7:0] OP_TILE_INTERVAL = 8'h21;
  localparam logic [7:0] OP_OWN_FIRST = 8'h22;
  localparam logic [7:0] OP_WEIGHT_TRAFFIC = 8'h23;
  localparam logic [7:0] OP_PAIR_MOVES = 8'h24;

  // Lagging records, paced stream and spreads
  localparam logic [7:0] OP_RECORD_WAIT_MARK = 8'h40;
  localparam logic [7:0] OP_RECORD_WAIT_CHECK = 8'h41;
  localparam logic [7:0] OP_PACE = 8'h42;
  localparam logic [7:0] OP_PACE_CHECK = 8'h43;
  localparam logic [7:0] OP_SPREAD = 8'h44;
  localparam logic [7:0] OP_SPREAD_FIGURE = 8'h45;
  localparam logic [7:0] OP_SPREAD_RUN = 8'h46;
  localparam logic [23:0] GATE_AFTER_STREAM = 24'h800000;

  // Weight accesses, resets and STATUS
  localparam logic [7:0] OP_WMEM_RESET = 8'h50;
  localparam logic [7:0] OP_STATUS_POWER_ON = 8'h51;
  localparam logic [7:0] OP_STATUS_RESET = 8'h52;
  localparam logic [7:0] OP_WAIT_MARK = 8'h53;
  localparam logic [7:0] OP_WAITING_ROUND = 8'h54;

  // Event list
  localparam logic [7:0] OP_HOLD_MARK = 8'h60;
  localparam logic [7:0] OP_HOLD_CHECK = 8'h61;

  // Actions in the first pclk cycle after a compute reset
  localparam int FIRST_CTRL_WRITE = 1;
  localparam int FIRST_WEIGHT_READ = 2;

  // Registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] ET_BOUND0 = 12'h004;
  localparam logic [11:0] ET_BOUND1 = 12'h008;
  localparam logic [11:0] ET_BOUND2 = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] WMEM_ADDR = 12'h020;
  localparam logic [11:0] WMEM_WDATA0 = 12'h024;
  localparam logic [11:0] WMEM_CMD = 12'h034;
  localparam logic [11:0] WMEM_RDATA0 = 12'h040;
  localparam logic [11:0] CNT_EVENTS = 12'h080;
  localparam logic [11:0] CNT_DROPPED = 12'h08C;
  localparam logic [11:0] WAIT0 = 12'h098;
  localparam logic [11:0] WAIT1 = 12'h09C;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic cs_valid = 1'b0;
  logic cs_sof = 1'b0;
  logic [3:0] cs_event = '0;
  logic [255:0] cs_data = '0;
  logic cs_ready;
  logic seed_valid = 1'b0;
  logic [24:0] seed_data = '0;
  logic seed_ready;
  logic res_valid;
  logic [31:0] res_data;
  logic bus_in_valid = 1'b0;
  logic [255:0] bus_in_data = '0;
  logic bus_out_valid;
  logic [255:0] bus_out_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  eid_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cs_valid(cs_valid),
    .cs_sof(cs_sof),
    .cs_event(cs_event),
    .cs_data(cs_data),
    .cs_ready(cs_ready),
    .seed_valid(seed_valid),
    .seed_data(seed_data),
    .seed_ready(seed_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .bus_in_valid(bus_in_valid),
    .bus_in_data(bus_in_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_data(bus_out_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [127:0] script [SCRIPT_LINES];
  logic [127:0] pool [POOL_WORDS];
  logic [127:0] images [2 * IMAGE_WORDS];
  string test_name = "";
  real clk_period = 0.891;
  int errors = 0;
  bit finished = 1'b0;
  int cycle = 0;

  // Stream items
  int item_pool [MAX_ITEMS];
  logic [3:0] item_event [MAX_ITEMS];
  int item_beats [MAX_ITEMS];
  bit item_sof [MAX_ITEMS];
  bit item_gaps [MAX_ITEMS];
  int item_taken [MAX_ITEMS];
  int item_first_cycle [MAX_ITEMS];
  int item_not_before [MAX_ITEMS] = '{default: 0};
  int item_setting [MAX_ITEMS];
  int item_count = 0;
  int item_head = 0;

  // Seed records
  logic [24:0] record_data [MAX_RECORDS];
  logic [23:0] record_gate [MAX_RECORDS];
  int record_group [MAX_RECORDS];
  bit record_flushed [MAX_RECORDS];
  bit record_late [MAX_RECORDS];
  int record_cycle [MAX_RECORDS];
  int record_count = 0;
  int record_head = 0;

  // Records sent after their event's last record
  bit late_tag [1024];
  int late_taken = 0;
  logic [31:0] dropped_mark = '0;

  // Scoreboard: 0 required, 1 optional, 2 seen
  logic [31:0] expected_data [MAX_EXPECTED];
  logic [31:0] expected_alternate [MAX_EXPECTED];
  bit expected_has_alternate [MAX_EXPECTED];
  logic [7:0] expected_tiles [MAX_EXPECTED];
  int expected_group [MAX_EXPECTED];
  int expected_state [MAX_EXPECTED];
  int expected_count = 0;
  int expected_first = 0;
  int group_last_cycle [MAX_ITEMS];
  real group_last_ns [MAX_ITEMS];
  int alternates_used = 0;
  int neighbour_results = 0;
  int group_seen [MAX_ITEMS];
  int expected_cycle [MAX_EXPECTED];
  int expected_tile_seen [MAX_EXPECTED];
  logic [31:0] expected_seen_data [MAX_EXPECTED];
  int results_since_reset = 0;
  int accepts_since_reset = 0;

  // Link bus history
  logic bus_valid_history [BUS_HISTORY];
  logic [255:0] bus_data_history [BUS_HISTORY];
  int bus_checked = 0;
  int bus_worst = BUS_LATENCY;

  // Reset watch
  int reset_low_cycles = 0;
  int reset_high_cycles = 0;
  bit reload_waiting = 1'b0;
  bit ready_since_reset = 1'b0;
  int loaded_probes = 0;
  int held_reloads = 0;

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
  end

  // Common checks

  task automatic error(input string message);
    if (finished) begin
      return;
    end
    $display("ERROR at %t (cycle %0d): %s", $realtime, cycle, message);
    errors++;
  endtask

  task automatic fail(input string message);
    error(message);
    finish_run();
  endtask

  // $finish lets the calling process run on to its next wait, so print the verdict once
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in run %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  // Cycle loop: drive on the falling edge, sample a quarter period later
  always @(negedge clk) begin
    cycle = cycle + 1;
    drive_bus();
    drive_stream();
    drive_seed();
    #(clk_period / 4.0);
    sample_stream();
    sample_seed();
    sample_results();
    check_bus();
    check_reset_ports();
  end

  task automatic drive_bus();
    int slot;
    slot = cycle % BUS_HISTORY;
    bus_in_valid = ($urandom % 16) != 0;
    bus_in_data = random_word();
    bus_valid_history[slot] = bus_in_valid;
    bus_data_history[slot] = bus_in_data;
  endtask

  task automatic check_bus();
    int latency;
    int slot;
    if (cycle < BUS_LATENCY) begin
      return;
    end
    slot = (cycle - BUS_LATENCY) % BUS_HISTORY;
    latency = 0;
    if (bus_out_valid === bus_valid_history[slot] && bus_out_data === bus_data_history[slot]) begin
      latency = BUS_LATENCY;
    end else begin
      for (int back = 1; back < BUS_HISTORY && back <= cycle; back++) begin
        slot = (cycle - back) % BUS_HISTORY;
        if (latency == 0 && bus_out_valid === bus_valid_history[slot]
            && bus_out_data === bus_data_history[slot]) begin
          latency = back;
        end
      end
      error($sformatf("bus_out does not equal bus_in of %0d cycles before (matches %0d)",
                      BUS_LATENCY, latency));
    end
    bus_checked++;
    if ((latency > BUS_LATENCY ? latency - BUS_LATENCY : BUS_LATENCY - latency)
        > (bus_worst > BUS_LATENCY ? bus_worst - BUS_LATENCY : BUS_LATENCY - bus_worst)) begin
      bus_worst = latency;
    end
  endtask

  task automatic drive_stream();
    int beat;
    int word;
    if (item_head >= item_count || cycle < item_not_before[item_head]) begin
      cs_valid = 1'b0;
      return;
    end
    beat = item_taken[item_head];
    word = item_pool[item_head] * EVENT_WORDS + 2 * (beat % EVENT_BEATS);
    cs_valid = !(item_gaps[item_head] && ($urandom % 6) == 0);
    cs_sof = item_sof[item_head] && beat == 0;
    cs_event = item_event[item_head];
    cs_data = {pool[word + 1], pool[word]};
  endtask

  task automatic sample_stream();
    if (!(cs_valid && cs_ready)) begin
      return;
    end
    if (item_taken[item_head] == 0) begin
      item_first_cycle[item_head] = cycle;
    end
    item_taken[item_head]++;
    if (item_taken[item_head] == item_beats[item_head]) begin
      item_head++;
    end
  endtask

  task automatic drive_seed();
    while (record_head < record_count && record_flushed[record_head]) begin
      record_head++;
    end
    seed_valid = 1'b0;
    if (record_head >= record_count) begin
      return;
    end
    if (record_gate[record_head] != NONE && !gate_open(record_gate[record_head])) begin
      return;
    end
    seed_valid = 1'b1;
    seed_data = record_data[record_head];
  endtask

  task automatic sample_seed();
    if (seed_valid && seed_ready) begin
      record_cycle[record_head] = cycle;
      if (record_late[record_head]) begin
        late_taken++;
      end
      record_head++;
    end
  endtask

  // Outputs are judged only once the power-on reset has reached every register
  task automatic sample_results();
    int found;
    if (cycle < SETTLE_CYCLES || res_valid !== 1'b1) begin
      return;
    end
    found = -1;
    for (int i = expected_first; i < expected_count && found < 0; i++) begin
      if (result_matches(i, res_data)) begin
        found = i;
      end
    end
    if (rst_n) begin
      results_since_reset++;
      accepts_since_reset += int'(res_data[15]);
    end
    if (found >= 0) begin
      expected_state[found] = 2;
      expected_cycle[found] = cycle;
      expected_tile_seen[found] = int'(res_data[12:10]);
      expected_seen_data[found] = res_data;
      while (expected_first < expected_count && expected_state[expected_first] == 2) begin
        expected_first++;
      end
      group_seen[expected_group[found]]++;
      group_last_cycle[expected_group[found]] = cycle;
      group_last_ns[expected_group[found]] = $realtime;
      if ((res_data & ~TILE_FIELD) !== (expected_data[found] & ~TILE_FIELD)) begin
        alternates_used++;
      end
      if (res_data[12:10] !== expected_data[found][12:10]) begin
        neighbour_results++;
      end
      return;
    end

    if (late_tag[res_data[9:0]]) begin
      error($sformatf("late records: result %h for a record sent after its event's last record",
                      res_data));
      return;
    end

    // report a wrong word against the outstanding result of the same seed
    for (int i = 0; i < expected_count; i++) begin
      if (found < 0 && expected_state[i] < 2 && res_data[9:0] == expected_data[i][9:0]) begin
        found = i;
      end
    end
    if (found >= 0) begin
      error($sformatf("result %h from tile %0d for seed %h, expected %h%s from tile %s", res_data,
                      res_data[12:10], res_data[9:0], expected_data[found] & ~TILE_FIELD,
                      expected_has_alternate[found]
                      ? $sformatf(" or %h", expected_alternate[found] & ~TILE_FIELD) : "",
                      tile_list(expected_tiles[found])));
      expected_state[found] = 2;
    end else begin
      error($sformatf("unexpected result %h (tag %h)", res_data, res_data[12:0]));
    end
  endtask

  // A seed near a tile boundary can be computed by either tile, so the tile field is
  // checked against the allowed set and every other field exactly
  function automatic bit result_matches(input int index, input logic [31:0] data);
    logic [31:0] rest;
    if (expected_state[index] == 2 || expected_tiles[index][data[12:10]] !== 1'b1) begin
      return 1'b0;
    end
    rest = data & ~TILE_FIELD;
    if (rest === (expected_data[index] & ~TILE_FIELD)) begin
      return 1'b1;
    end
    return expected_has_alternate[index] && rest === (expected_alternate[index] & ~TILE_FIELD);
  endfunction

  function automatic string tile_list(input logic [7:0] tiles);
    string names;
    names = "";
    for (int tile = 0; tile < 8; tile++) begin
      if (tiles[tile]) begin
        names = names == "" ? $sformatf("%0d", tile) : $sformatf("%s or %0d", names, tile);
      end
    end
    return names;
  endfunction

  // Neither port takes a transfer while the compute domain is in reset or reloading
  task automatic check_reset_ports();
    if (!rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
    end else begin
      reset_high_cycles++;
      reset_low_cycles = 0;
    end
    if (cycle >= SETTLE_CYCLES && (reset_low_cycles >= 2 || (rst_n && reset_high_cycles <= 8))
        && (cs_ready || seed_ready)) begin
      error($sformatf("cs_ready %b seed_ready %b %s", cs_ready, seed_ready,
                      rst_n ? "in the first cycles after rst_n" : "during rst_n"));
    end

    if (!rst_n) begin
      ready_since_reset = 1'b0;
    end else if (cs_ready || seed_ready) begin
      ready_since_reset = 1'b1;
    end

    // the reload after rst_n waits for presetn, however long it is held
    if (!rst_n) begin
      reload_waiting = 1'b1;
    end
    if (presetn) begin
      reload_waiting = 1'b0;
    end
    if (cycle >= SETTLE_CYCLES && rst_n && reload_waiting && (cs_ready || seed_ready)) begin
      error($sformatf("cs_ready %b seed_ready %b after rst_n while presetn is still asserted",
                      cs_ready, seed_ready));
    end
  endtask

  // APB

  int apb_waited = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit start_now, output logic [31:0] read_data, output bit slave_error);
    int waited;
    if (!start_now) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    #1;
    while (apb_pready !== 1'b1) begin
      if (waited == APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never ended", address));
      end
      @(negedge pclk);
      #1;
      waited++;
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    apb_waited = waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    logic [31:0] ignored;
    bit slave_error;
    apb_transfer(1'b1, address, data, 1'b0, ignored, slave_error);
    if (slave_error != expect_error) begin
      error($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address,
                      slave_error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input bit expect_error = 1'b0);
    bit slave_error;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, slave_error);
    if (slave_error != expect_error) begin
      error($sformatf("APB read of %h: pslverr %b, expected %b", address, slave_error,
                      expect_error));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFFFFFF, input bit expect_error = 1'b0);
    logic [31:0] data;
    apb_read(address, data, expect_error);
    if ((data & mask) !== (expected & mask)) begin
      error($sformatf("APB read of %h gave %h, expected %h (mask %h)", address, data, expected,
                      mask));
    end
  endtask

  // Weight memory

  task automatic weight_write(input int image, input int address);
    logic [127:0] word;
    word = images[image * IMAGE_WORDS + address];
    apb_write(WMEM_ADDR, address);
    for (int i = 0; i < 4; i++) begin
      apb_write(WMEM_WDATA0 + 12'(4 * i), word[32*i +: 32]);
    end
    apb_write(WMEM_CMD, 1);
  endtask

  task automatic weight_read(input int address, output logic [127:0] word);
    logic [31:0] data;
    apb_write(WMEM_ADDR, address);
    apb_write(WMEM_CMD, 0);
    for (int i = 0; i < 4; i++) begin
      apb_read(WMEM_RDATA0 + 12'(4 * i), data);
      word[32*i +: 32] = data;
    end
  endtask

  task automatic check_weight(input int address, input int image, input int other_image);
    logic [127:0] word;
    weight_read(address, word);
    if (word !== images[image * IMAGE_WORDS + address]
        && word !== images[other_image * IMAGE_WORDS + address]) begin
      error($sformatf("weight word %h reads %h, expected %h", address, word,
                      images[image * IMAGE_WORDS + address]));
    end else if (image != other_image) begin
      $display("%t: weight word %h holds its image %0d value", $realtime, address,
               word === images[image * IMAGE_WORDS + address] ? image : other_image);
    end
  endtask

  // Weight accesses during a stream
  // Words of the bins in bin_mask are written with their own values and read back until
  // every result of the stream item is in. No burst is granted while an access waits, so
  // requests wait, and WAIT0 and WAIT1 may only rise.
  task automatic weight_traffic(input int group, input int image, input logic [15:0] bin_mask,
                                input int repeats);
    logic [127:0] word;
    logic [127:0] expected;
    logic [31:0] data;
    logic [31:0] waits [2];
    int address;
    int words;
    int accesses;
    int first_cycle;
    int command_waits [CMD_WAIT_BINS];
    string spread;
    for (int i = 0; i < CMD_WAIT_BINS; i++) begin
      command_waits[i] = 0;
    end
    words = 0;
    accesses = 0;
    first_cycle = cycle;
    while (missing_results(group) > 0) begin
      for (int index = 0; index < 12; index++) begin
        for (int weight_bin = 0; weight_bin < 16; weight_bin++) begin
          if (!bin_mask[weight_bin] || missing_results(group) == 0) begin
            continue;
          end
          address = 16 * weight_bin + index;
          expected = images[image * IMAGE_WORDS + address];
          apb_write(WMEM_ADDR, address);
          for (int i = 0; i < 4; i++) begin
            apb_write(WMEM_WDATA0 + 12'(4 * i), expected[32*i +: 32]);
          end
          repeat (repeats) begin
            for (int write = 1; write >= 0; write--) begin
              apb_write(WMEM_CMD, write);
              command_waits[apb_waited < CMD_WAIT_BINS ? apb_waited : CMD_WAIT_BINS - 1]++;
              accesses++;
            end
          end
          for (int i = 0; i < 4; i++) begin
            apb_read(WMEM_RDATA0 + 12'(4 * i), data);
            word[32*i +: 32] = data;
          end
          if (word !== expected) begin
            error($sformatf("weight traffic: word %h reads %h, expected %h", address, word,
                            expected));
          end
          wait_counts("weight traffic", waits);
          words++;
        end
      end
    end

    spread = "";
    for (int i = 0; i < CMD_WAIT_BINS; i++) begin
      if (command_waits[i] > 0) begin
        spread = {spread, $sformatf(" %0d:%0d", i, command_waits[i])};
      end
    end
    $display("weight traffic: %0d accesses to %0d words in %0d cycles", accesses, words,
             cycle - first_cycle);
    $display("weight traffic: WMEM_CMD wait states (count:accesses)%s", spread);
  endtask

  // Waits

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_beats(input int item, input int beats);
    int waited;
    waited = 0;
    while (item_taken[item] < (beats < 0 ? item_beats[item] : beats)) begin
      if (waited == WAIT_TIMEOUT) begin
        fail($sformatf("stream item %d stalled at beat %0d of %0d", item, item_taken[item],
                       item_beats[item]));
      end
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_seeds();
    int waited;
    waited = 0;
    while (record_head < record_count) begin
      if (waited == WAIT_TIMEOUT) begin
        fail($sformatf("seed record %0d (%h) never taken", record_head, record_data[record_head]));
      end
      @(negedge clk);
      waited++;
    end
  endtask

  function automatic int missing_results(input int group);
    int missing;
    missing = 0;
    for (int i = expected_first; i < expected_count; i++) begin
      if (expected_state[i] == 0 && expected_group[i] <= group) begin
        missing++;
      end
    end
    return missing;
  endfunction

  task automatic wait_results(input int group);
    int waited;
    waited = 0;
    while (missing_results(group) > 0) begin
      if (waited == WAIT_TIMEOUT) begin
        for (int i = 0; i < expected_count; i++) begin
          if (expected_state[i] == 0 && expected_group[i] <= group) begin
            error($sformatf("result %h of stream item %0d never arrived", expected_data[i],
                            expected_group[i]));
          end
        end
        finish_run();
      end
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    apb_read(STATUS, status);
    while (status[2:0] != 3'b110) begin
      if (polls == 200) begin
        fail($sformatf("STATUS stays %h, expected IDLE and LOADED", status));
      end
      repeat (4) @(negedge pclk);
      apb_read(STATUS, status);
      polls++;
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (cs_ready !== 1'b1) begin
      if (waited == WAIT_TIMEOUT) begin
        fail("cs_ready never rose");
      end
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic ready_low(input int count);
    repeat (count) begin
      @(negedge clk);
      #(clk_period / 4.0);
      if (cs_ready || seed_ready) begin
        error($sformatf("cs_ready %b seed_ready %b while the block is disabled", cs_ready,
                        seed_ready));
      end
    end
  endtask

  // Resets

  task automatic cut_traffic(input logic [23:0] group, input string reset_name);
    int cut;
    cut = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (expected_state[i] == 0) begin
        expected_state[i] = 1;
        cut++;
      end
    end
    if (item_head < item_count) begin
      $display("%t: %s with stream item %0d at beat %0d and %0d results outstanding", $realtime,
               reset_name, item_head, item_taken[item_head], cut);
    end else begin
      $display("%t: %s with the stream idle and %0d results outstanding", $realtime, reset_name,
               cut);
    end
    if (group == NONE) begin
      return;
    end
    for (int i = record_head; i < record_count; i++) begin
      if (record_group[i] <= int'(group)) begin
        record_flushed[i] = 1'b1;
      end
    end
  endtask

  task automatic compute_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    results_since_reset = 0;
    accepts_since_reset = 0;
  endtask

  // The first APB access after a reset may end with an error; if it does not, it must work
  task automatic first_weight_read(input int address, input int image);
    logic [31:0] ignored;
    logic [127:0] word;
    bit slave_error;
    logic [31:0] data;
    apb_transfer(1'b1, WMEM_CMD, 32'h0, 1'b0, ignored, slave_error);
    if (slave_error) begin
      $display("%t: weight read right after rst_n ended with pslverr", $realtime);
      return;
    end
    for (int i = 0; i < 4; i++) begin
      apb_read(WMEM_RDATA0 + 12'(4 * i), data);
      word[32*i +: 32] = data;
    end
    if (word !== images[image * IMAGE_WORDS + address]) begin
      error($sformatf("weight read right after rst_n gave %h, expected %h", word,
                      images[image * IMAGE_WORDS + address]));
    end
  endtask

  task automatic first_control_read(input bit start_now);
    logic [31:0] data;
    bit slave_error;
    apb_transfer(1'b0, CTRL, 32'h0, start_now, data, slave_error);
    if (!slave_error && data != 32'h0) begin
      error($sformatf("CTRL reads %h right after presetn", data));
    end
  endtask

  task automatic reset_compute(input logic [23:0] group, input int action, input int value,
                               input int image);
    if (action == FIRST_WEIGHT_READ) begin
      apb_write(WMEM_ADDR, value);
    end
    cut_traffic(group, "rst_n");
    compute_reset_pulse();
    if (action == FIRST_CTRL_WRITE) begin
      apb_write(CTRL, value);
    end
    if (action == FIRST_WEIGHT_READ) begin
      first_weight_read(value, image);
    end
  endtask

  // A weight write is cut by presetn one pclk cycle into its access phase
  task automatic reset_apb();
    $display("%t: presetn in a weight write with stream item %0d at beat %0d", $realtime,
             item_head, item_taken[item_head]);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = WMEM_CMD;
    apb_pwdata = 32'h1;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    first_control_read(1'b1);
  endtask

  task automatic reset_both(input logic [23:0] group, input int apb_cycles, input int clk_cycles);
    cut_traffic(group, $sformatf("rst_n and presetn (%0d pclk cycles)", apb_cycles));
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        wait_cycles(clk_cycles);
        rst_n = 1'b1;
        results_since_reset = 0;
        accepts_since_reset = 0;
      end
      begin
        repeat (apb_cycles) @(negedge pclk);
        presetn = 1'b1;
        first_control_read(1'b1);
      end
    join
  endtask

  // presetn asserts a few pclk cycles after rst_n ends, offset_ps after a pclk edge
  task automatic reset_loaded(input int lead, input int cycles, input int offset_ps);
    logic [31:0] status;
    bit slave_error;
    apb_write(CTRL, 1);
    wait_cycles(lead);
    cut_traffic(NONE, $sformatf("rst_n, then presetn %0d pclk cycles and %0d ps after it ends",
                                cycles, offset_ps));
    compute_reset_pulse();

    // three clk edges for the reset synchronizer, then the pclk edges
    repeat (3) @(posedge clk);
    repeat (cycles) @(posedge pclk);
    #(offset_ps / 1000.0);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    first_control_read(1'b1);

    // With ENABLE set, cs_ready and seed_ready stay low after rst_n until the reload has
    // landed. If it had not landed before presetn, the only load since rst_n is the reload
    // after presetn, which leaves in the cycle of the first read. A copy taken after it
    // passes two-flop synchronizers both ways, so this read, decoded three cycles after the
    // first, must still show LOADED clear.
    @(negedge pclk);
    apb_transfer(1'b0, STATUS, 32'h0, 1'b0, status, slave_error);
    if (slave_error) begin
      error("STATUS read after presetn ended with pslverr");
    end else if (!ready_since_reset && status[1] !== 1'b0) begin
      error($sformatf("STATUS reads %h right after presetn, before the reload can have landed",
                      status));
    end
    loaded_probes++;
    if (!ready_since_reset) begin
      held_reloads++;
    end
  endtask

  // rst_n asserts as the access phase of a weight write begins
  task automatic reset_weight_write(input int address, input int new_image);
    logic [127:0] word;
    int waited;
    logic [31:0] status;
    word = images[new_image * IMAGE_WORDS + address];
    apb_write(WMEM_ADDR, address);
    for (int i = 0; i < 4; i++) begin
      apb_write(WMEM_WDATA0 + 12'(4 * i), word[32*i +: 32]);
    end
    cut_traffic(NONE, "rst_n in a weight write");
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = WMEM_CMD;
    apb_pwdata = 32'h1;
    @(negedge pclk);
    apb_penable = 1'b1;
    rst_n = 1'b0;
    fork
      begin
        wait_cycles(RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
        results_since_reset = 0;
        accepts_since_reset = 0;
      end
      begin
        waited = 0;
        #1;
        while (apb_pready !== 1'b1) begin
          if (waited == APB_TIMEOUT) begin
            fail("weight write cut by rst_n never ended");
          end
          @(negedge pclk);
          #1;
          waited++;
        end
        if (apb_pslverr !== 1'b1) begin
          error("weight write cut by rst_n ended without pslverr");
        end
        @(posedge pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;

        // if the write ended early, STATUS must show the compute reset before it ends
        if (rst_n === 1'b0) begin
          status = '0;
          while (rst_n === 1'b0 && status[0] !== 1'b1) begin
            apb_read(STATUS, status);
          end
          if (status[0] !== 1'b1) begin
            error("STATUS.COMPUTE_RESET never set during rst_n");
          end
        end
      end
    join

    // the compute side is back once STATUS shows the reload
    waited = 0;
    apb_read(STATUS, status);
    while (status[1:0] != 2'b10) begin
      if (waited == 200) begin
        fail($sformatf("STATUS stays %h after rst_n", status));
      end
      apb_read(STATUS, status);
      waited++;
    end
  endtask

  // rst_n starts offset clk cycles from the setup phase of the enabling CTRL write
  event sweep_reference;

  task automatic sweep(input int offset, input logic [31:0] bound0, input logic [31:0] bound1,
                       input logic [31:0] bound2);
    fork
      begin
        apb_write(ET_BOUND0, bound0);
        apb_write(ET_BOUND1, bound1);
        apb_write(ET_BOUND2, bound2);
        @(negedge pclk);
        ->sweep_reference;
        repeat (SWEEP_LEAD - 1) @(negedge pclk);
        apb_write(CTRL, 1);
      end
      begin
        @(sweep_reference);
        #(SWEEP_LEAD * PCLK_PERIOD + offset * clk_period);
        cut_traffic(NONE, $sformatf("rst_n %0d clk cycles from the CTRL write", offset));
        compute_reset_pulse();
      end
    join
  endtask

  // Results

  task automatic check_counters(input int events, input int discarded, input int seeds,
                                input int dropped);
    int expected [6];
    string names [6];
    logic [31:0] data;
    expected = '{events, discarded, seeds, dropped, results_since_reset, accepts_since_reset};
    names = '{"CNT_EVENTS", "CNT_DISCARDED", "CNT_SEEDS", "CNT_DROPPED", "CNT_RESULTS",
              "CNT_ACCEPTS"};

    // the counters are copies renewed every few pclk cycles
    repeat (20) @(negedge pclk);
    for (int i = 0; i < 6; i++) begin
      apb_read(CNT_EVENTS + 12'(4 * i), data);
      $display("%s = %0d", names[i], data);
      if (data != expected[i]) begin
        error($sformatf("%s reads %0d, expected %0d", names[i], data, expected[i]));
      end
    end
  endtask

  task automatic late_mark();
    repeat (20) @(negedge pclk);
    apb_read(CNT_DROPPED, dropped_mark);
    late_taken = 0;
  endtask

  // CNT_DROPPED must rise by exactly the number of late records since the mark. Late records
  // must also have been taken in every cycle around the first beat of the stream item that
  // waited for their half.
  task automatic late_check(input int count, input int item, input int lead, input int lag);
    logic [31:0] dropped;
    int first;
    int covered;
    repeat (20) @(negedge pclk);
    apb_read(CNT_DROPPED, dropped);
    $display("late records: %0d taken after their event's last record, CNT_DROPPED rose by %0d",
             late_taken, dropped - dropped_mark);
    if (late_taken != count) begin
      error($sformatf("late records: %0d taken, the script sends %0d", late_taken, count));
    end
    if (dropped - dropped_mark != 32'(count)) begin
      error($sformatf("late records: CNT_DROPPED rose by %0d, expected %0d",
                      dropped - dropped_mark, count));
    end

    first = item_first_cycle[item];
    covered = 0;
    for (int i = 0; i < record_count; i++) begin
      if (record_late[i] && record_cycle[i] >= first - lead
          && record_cycle[i] <= first + lag) begin
        covered++;
      end
    end
    $display("late records: taken in %0d of the %0d cycles from %0d before to %0d after %s",
             covered, lead + lag + 1, lead, lag,
             $sformatf("the first beat of stream item %0d (cycle %0d)", item, first));
    if (item_taken[item] == 0 || covered != lead + lag + 1) begin
      error($sformatf("late records: missed the release of the half that item %0d waited for",
                      item));
    end
  endtask

  task automatic server_waits(input bit must_be_zero);
    logic [31:0] first;
    logic [31:0] second;
    apb_read(WAIT0, first);
    apb_read(WAIT1, second);
    $display("WAIT0 = %0d, WAIT1 = %0d", first, second);
    if (must_be_zero && (first != 0 || second != 0)) begin
      error($sformatf("weight requests waited: WAIT0 %0d, WAIT1 %0d", first, second));
    end
  endtask

  // Weight accesses cut by a compute reset
  // Both weight SRAMs must hold the same word after every trial, the old one or the new. SRAM 0
  // is read through the registers and both SRAMs through the results of two check seeds, one
  // on a tile of each server, whose bin holds the word. The expected result of a check seed is
  // computed with image 0's word and its alternate with image 1's.
  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_READ = 2;

  int wmem_known = -1;
  int wmem_trials = 0;
  int wmem_splits = 0;
  int wmem_written = 0;
  int wmem_changes = 0;
  int wmem_last_image = -1;

  function automatic int seen_image(input int index);
    logic [31:0] seen;
    seen = expected_seen_data[index] & ~TILE_FIELD;
    if (expected_state[index] != 2) begin
      return -1;
    end
    if (seen === (expected_data[index] & ~TILE_FIELD)) begin
      return 0;
    end
    return 1;
  endfunction

  task automatic wmem_reset(input int check, input int offset_ps, input int access,
                            input int busy_server, input int address);
    logic [127:0] word;
    logic [31:0] status;
    logic [31:0] data;
    int image;
    int tile_image [2];
    int waited;
    bit slave_error;
    string name;

    // software waits for the compute side before an access
    waited = 0;
    status = 32'h1;
    while (status[0] !== 1'b0) begin
      if (waited == 200) begin
        fail($sformatf("STATUS stays %h after rst_n", status));
      end
      apb_read(STATUS, status);
      waited++;
    end

    // SRAM 0 through the registers
    weight_read(address, word);
    image = -1;
    for (int i = 0; i < 2; i++) begin
      if (word === images[i * IMAGE_WORDS + address]) begin
        image = i;
      end
    end
    if (image < 0) begin
      error($sformatf("weight reset: word %h reads %h, neither image's value", address, word));
      image = 0;
    end else if (wmem_known >= 0 && image != wmem_known) begin
      error($sformatf("weight reset: word %h holds its image %0d value %s", address, image,
                      "after a write that ended without pslverr"));
    end
    if (wmem_last_image >= 0 && image != wmem_last_image) begin
      wmem_changes++;
    end
    wmem_last_image = image;

    // both SRAMs through the check seeds
    waited = 0;
    while (expected_state[check] != 2 || expected_state[check + 1] != 2) begin
      if (waited == WAIT_TIMEOUT) begin
        fail("weight reset: a check seed's result never arrived");
      end
      @(negedge clk);
      waited++;
    end
    for (int server = 0; server < 2; server++) begin
      tile_image[server] = seen_image(check + server);
    end
    if (tile_image[0] != image || tile_image[1] != image) begin
      wmem_splits++;
      error($sformatf("weight reset: word %h of image %0d in SRAM 0, %s and %s", address, image,
                      $sformatf("of image %0d at tile %0d (server 0)", tile_image[0],
                                expected_tile_seen[check]),
                      $sformatf("of image %0d at tile %0d (server 1)", tile_image[1],
                                expected_tile_seen[check + 1])));

      // both SRAMs get SRAM 0's word again, so that the next trial starts from one image
      weight_write(image, address);
    end
    if (access == ACCESS_NONE) begin
      $display("weight reset: %0d trials, %0d changed the word, %0d %s, %0d split", wmem_trials,
               wmem_changes, wmem_written, "writes ended without pslverr", wmem_splits);
      return;
    end

    // the access, cut by rst_n offset_ps after its setup edge
    wmem_trials++;
    name = access == ACCESS_WRITE ? "write" : "read";
    if (access == ACCESS_WRITE) begin
      word = images[(1 - image) * IMAGE_WORDS + address];
      for (int i = 0; i < 4; i++) begin
        apb_write(WMEM_WDATA0 + 12'(4 * i), word[32*i +: 32]);
      end
    end
    apb_write(WMEM_ADDR, address);
    cut_traffic(expected_group[check], $sformatf("rst_n %0d ps into a weight %s, server %0d busy",
                                                 offset_ps, name, busy_server));
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = WMEM_CMD;
    apb_pwdata = access == ACCESS_WRITE ? 32'h1 : 32'h0;
    @(posedge pclk);
    fork
      begin
        #(offset_ps / 1000.0);
        rst_n = 1'b0;
        wait_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        results_since_reset = 0;
        accepts_since_reset = 0;
      end
      begin
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        #1;
        while (apb_pready !== 1'b1) begin
          if (waited == APB_TIMEOUT) begin
            fail($sformatf("weight %s cut by rst_n never ended", name));
          end
          @(negedge pclk);
          #1;
          waited++;
        end
        slave_error = apb_pslverr;
        @(posedge pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join

    // an access that ended without an error was done
    wmem_known = -1;
    if (!slave_error && access == ACCESS_WRITE) begin
      wmem_known = 1 - image;
      wmem_written++;
    end
    if (!slave_error && access == ACCESS_READ) begin
      for (int i = 0; i < 4; i++) begin
        apb_read(WMEM_RDATA0 + 12'(4 * i), data);
        word[32*i +: 32] = data;
      end
      if (word !== images[image * IMAGE_WORDS + address]) begin
        error($sformatf("weight reset: read of word %h gave %h, expected %h", address, word,
                        images[image * IMAGE_WORDS + address]));
      end
    end
  endtask

  // STATUS around presetn
  // A read decoded while rst_n is asserted must show COMPUTE_RESET, and so must one decoded in
  // the first two pclk cycles after the three-flop presetn synchronizer has released. A read
  // is decoded at the pclk edge before the one that ends it, so back-to-back reads see every
  // second edge. The reads start in the first cycle after presetn or in the fifth, to cover
  // both phases.
  localparam int STATUS_POWER_ON = 0;
  localparam int STATUS_BOTH = 1;
  localparam int STATUS_INSIDE = 2;
  localparam int STATUS_APB_ALONE = 3;
  localparam int PRESETN_SYNC_EDGES = 3;
  localparam int STATUS_READS = 100;

  int pclk_edges = 0;
  int presetn_edges = 0;
  real rst_n_rise_ns = 0.0;

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // One APB access from the current pclk cycle on. It returns the pclk edge, counted from the
  // release of presetn, that raised apb_pready, which decodes an access without wait states.
  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slave_error,
                              output int edge_number, output real decode_ns);
    int waited;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    #1;
    while (apb_pready !== 1'b1) begin
      if (waited == APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never ended", address));
      end
      @(negedge pclk);
      #1;
      waited++;
    end
    edge_number = pclk_edges - presetn_edges;
    decode_ns = $realtime - 1.0 - PCLK_PERIOD / 2.0;
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic status_watch(input int mode, input int first_cycle, input bit command);
    logic [31:0] status;
    logic [31:0] ignored;
    bit slave_error;
    int edge_number;
    real decode_ns;
    int reads;
    bit in_reset;
    string where;

    repeat (first_cycle - 1) @(negedge pclk);

    // a weight write started in the first cycle after presetn alone
    if (mode == STATUS_APB_ALONE && command) begin
      timed_access(1'b1, WMEM_CMD, 32'h1, ignored, slave_error, edge_number, decode_ns);
      $display("%t: WMEM_CMD ended %0d pclk edges after presetn: pslverr %b", $realtime,
               edge_number, slave_error);
      if (!slave_error) begin
        error("WMEM_CMD in the first cycle after presetn ended without pslverr");
      end
    end

    reads = 0;
    forever begin
      timed_access(1'b0, STATUS, 32'h0, status, slave_error, edge_number, decode_ns);
      reads++;
      in_reset = !rst_n || rst_n_rise_ns > decode_ns;
      where = $sformatf("decoded %0d pclk edges after presetn", edge_number);
      if (in_reset) begin
        where = {where, " with rst_n asserted"};
      end
      if (reads == 1) begin
        $display("%t: first STATUS read %s: %h", $realtime, where, status);
      end
      if (slave_error) begin
        error($sformatf("STATUS read %s ended with pslverr", where));
      end else if (in_reset && status !== 32'h1) begin
        error($sformatf("STATUS reads %h %s, expected 1", status, where));
      end else if (edge_number <= PRESETN_SYNC_EDGES + 2 && status[0] !== 1'b1) begin
        error($sformatf("STATUS reads %h %s, expected COMPUTE_RESET", status, where));
      end
      if (!in_reset && status[0] === 1'b0) begin
        $display("%t: COMPUTE_RESET clear after %0d STATUS reads, %s", $realtime, reads, where);
        return;
      end
      if (reads == STATUS_READS) begin
        fail($sformatf("COMPUTE_RESET still set after %0d STATUS reads", reads));
      end

      // the weight write of the power-on case, between the first two reads
      if (reads == 1 && command) begin
        apb_write(WMEM_ADDR, 32'h5);
        apb_write(WMEM_WDATA0, 32'h0);
        apb_write(WMEM_CMD, 32'h1, in_reset);
        apb_check(CNT_EVENTS, 32'h0);
      end
    end
  endtask

  task automatic status_reset(input int mode, input int rst_cycles, input int lead,
                              input int apb_cycles, input int first_cycle, input bit command);
    string name;
    case (mode)
      STATUS_POWER_ON: name = "rst_n and presetn from power-on";
      STATUS_BOTH: name = "rst_n and presetn together";
      STATUS_INSIDE: name = "presetn inside a long rst_n";
      default: name = "presetn alone";
    endcase
    $display("%t: %s, STATUS from cycle %0d after presetn", $realtime, name, first_cycle);
    if (mode != STATUS_POWER_ON) begin
      if (mode != STATUS_APB_ALONE) begin
        cut_traffic(NONE, name);
      end
      @(negedge clk);
      if (mode != STATUS_APB_ALONE) begin
        rst_n = 1'b0;
        rst_n_rise_ns = 1.0e9;
      end
    end
    fork
      begin
        if (mode != STATUS_APB_ALONE) begin
          wait_cycles(rst_cycles);
          rst_n = 1'b1;
          rst_n_rise_ns = $realtime;
          results_since_reset = 0;
          accepts_since_reset = 0;
        end
      end
      begin
        if (mode == STATUS_INSIDE) begin
          wait_cycles(lead);
        end
        if (mode != STATUS_POWER_ON) begin
          @(negedge pclk);
          presetn = 1'b0;
        end
        repeat (apb_cycles) @(negedge pclk);
        presetn = 1'b1;
        presetn_edges = pclk_edges;
        status_watch(mode, first_cycle, command);
      end
    join
  endtask

  // Waiting requests
  // The counters clear on rst_n and otherwise only rise, since no run waits 2^32 cycles. A
  // copy reaches the registers a few pclk cycles late, so the checks wait for it first.
  logic [31:0] wait_last [2] = '{0, 0};
  logic [31:0] wait_mark [2] = '{0, 0};

  always @(negedge rst_n) begin
    wait_last = '{0, 0};
    wait_mark = '{0, 0};
  end

  task automatic wait_counts(input string step, output logic [31:0] counts [2]);
    apb_read(WAIT0, counts[0]);
    apb_read(WAIT1, counts[1]);
    for (int server = 0; server < 2; server++) begin
      if (counts[server] < wait_last[server]) begin
        error($sformatf("%s: WAIT%0d fell from %0d to %0d", step, server, wait_last[server],
                        counts[server]));
      end
      wait_last[server] = counts[server];
    end
  endtask

  task automatic wait_marks();
    repeat (20) @(negedge pclk);
    wait_counts("mark", wait_mark);
    $display("WAIT0 = %0d, WAIT1 = %0d", wait_mark[0], wait_mark[1]);
  endtask

  // One round of wait_rounds in the generator: weight accesses, if any, go on until the
  // round's results are in, and the counters may rise only with them
  task automatic waiting_round(input int group, input int round, input bit traffic,
                               input int address, input int gap, input int cuts);
    logic [31:0] counts [2];
    logic [31:0] data;
    logic [127:0] word;
    int accesses;
    bit write;
    string rise;
    accesses = 0;
    write = 1'b1;
    if (traffic) begin
      wait_cycles(gap);
      while (missing_results(group) > 0) begin
        apb_write(WMEM_CMD, write);
        accesses++;
        write = !write;
      end
      if (write) begin
        for (int i = 0; i < 4; i++) begin
          apb_read(WMEM_RDATA0 + 12'(4 * i), data);
          word[32*i +: 32] = data;
        end
        if (word !== images[address]) begin
          error($sformatf("waiting round %0d: word %h reads %h, expected %h", round, address,
                          word, images[address]));
        end
      end
    end
    wait_results(group);
    repeat (20) @(negedge pclk);
    wait_counts($sformatf("waiting round %0d", round), counts);
    rise = $sformatf("WAIT0 +%0d, WAIT1 +%0d", counts[0] - wait_mark[0], counts[1] - wait_mark[1]);
    if (traffic) begin
      $display("waiting round %0d, weight accesses from %0d cycles on, %0d of them: %s", round,
               gap, accesses, rise);
    end else begin
      $display("waiting round %0d, %0d cut events %0d cycles after the event: %s", round, cuts,
               gap, rise);
    end
    if (!traffic && (counts[0] != wait_mark[0] || counts[1] != wait_mark[1])) begin
      error($sformatf("waiting round %0d: requests waited without a weight access", round));
    end
    wait_mark = counts;
  endtask

  // Ties between window starts
  // The sweep moves the first seed of another tile one cycle at a time past the cycle in
  // which tile k's second window becomes ready. Where both are ready together the tile
  // that did not start last goes first, so every tile must change order at one offset.
  // 1 marks the other tile's result first, 2 the tile's own.
  int tie_order [8][TIE_OFFSETS];

  task automatic tie_record(input int tile, input int offset, input int own, input int other);
    if (expected_state[own] != 2 || expected_state[other] != 2) begin
      error($sformatf("ties: results of tile %0d at offset %0d missing", tile, offset));
      return;
    end
    tie_order[tile][offset] = expected_cycle[other] < expected_cycle[own] ? 1 : 2;
  endtask

  task automatic tie_check(input int offsets, input int first_offset);
    int flip [8];
    string orders;
    bit mixed;
    mixed = 1'b0;
    for (int tile = 0; tile < 8; tile++) begin
      flip[tile] = -1;
      orders = "";
      for (int offset = 0; offset < offsets; offset++) begin
        case (tie_order[tile][offset])
          1: orders = {orders, "o"};
          2: orders = {orders, "T"};
          default: orders = {orders, "-"};
        endcase
        if (flip[tile] < 0 && tie_order[tile][offset] == 2) begin
          flip[tile] = offset;
        end
      end
      $display("ties: tile %0d %s over offsets %0d to %0d (o: the other tile first, T: tile %0d)",
               tile, orders, first_offset, first_offset + offsets - 1, tile);
      if (flip[tile] < 0) begin
        error($sformatf("ties: tile %0d never went first in the sweep", tile));
      end else if (flip[tile] == 0) begin
        error($sformatf("ties: tile %0d never let the other tile go first in the sweep", tile));
      end
      for (int offset = flip[tile] < 0 ? offsets : flip[tile]; offset < offsets; offset++) begin
        if (tie_order[tile][offset] != 2) begin
          error($sformatf("ties: tile %0d window order changes back at offset %0d", tile,
                          first_offset + offset));
        end
      end
    end

    // one flip for all
    orders = "";
    for (int tile = 0; tile < 8; tile++) begin
      orders = {orders, $sformatf(" %0d", first_offset + flip[tile])};
      if (flip[tile] != flip[0]) begin
        mixed = 1'b1;
      end
    end
    if (mixed) begin
      error($sformatf("ties: tiles 0 to 7 go first from offsets%s", orders));
    end
  endtask

  // Result a must arrive before result b
  task automatic order_check(input int first, input int second);
    if (expected_state[first] != 2 || expected_state[second] != 2) begin
      error($sformatf("order: result %0d or %0d missing", first, second));
    end else if (expected_cycle[second] < expected_cycle[first]) begin
      error($sformatf("order: result %h came before result %h", expected_data[second],
                      expected_data[first]));
    end
  endtask

  // Within one event a tile takes its own entries before any pair entry homed on its
  // neighbour, and a pair entry homed on the tile itself may go before or after them. So no
  // tile may compute a neighbour's pair seed of the stream item ahead of one of its own seeds.
  task automatic own_first(input int group);
    int last_own [8];
    int first_taken [8];
    int taken_from [8];
    int own_count [8];
    int home_count [8];
    int taken_count [8];
    int taken_total;
    int tile;
    int home;
    taken_total = 0;
    for (int i = 0; i < 8; i++) begin
      own_count[i] = 0;
      home_count[i] = 0;
      taken_count[i] = 0;
    end
    for (int i = 0; i < expected_count; i++) begin
      if (expected_group[i] != group || expected_state[i] != 2) begin
        continue;
      end
      tile = expected_tile_seen[i];
      home = int'(expected_data[i][12:10]);
      if ($countones(expected_tiles[i]) == 1) begin
        if (own_count[tile] == 0 || expected_cycle[i] > last_own[tile]) begin
          last_own[tile] = expected_cycle[i];
        end
        own_count[tile]++;
      end else if (tile == home) begin
        home_count[tile]++;
      end else begin
        if (taken_count[tile] == 0 || expected_cycle[i] < first_taken[tile]) begin
          first_taken[tile] = expected_cycle[i];
          taken_from[tile] = home;
        end
        taken_count[tile]++;
        taken_total++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      $display("own first: tile %0d computed %0d own, %0d home pair and %0d neighbour pair seeds",
               i, own_count[i], home_count[i], taken_count[i]);
      if (own_count[i] > 0 && taken_count[i] > 0 && first_taken[i] < last_own[i]) begin
        error($sformatf("own first: tile %0d computed a pair seed homed on tile %0d %s", i,
                        taken_from[i], "before its own seeds"));
      end
    end
    if (taken_total == 0) begin
      error("own first: no tile computed a pair seed homed on its neighbour");
    end
  endtask

  // Mean cycles between the results of one tile in a stream item whose seeds all sit on
  // their home tiles
  task automatic tile_interval(input int group);
    int first [8];
    int last [8];
    int count [8];
    int tile;
    real interval;
    real total;
    int tiles;
    for (int i = 0; i < 8; i++) begin
      count[i] = 0;
    end
    for (int i = 0; i < expected_count; i++) begin
      if (expected_group[i] == group && expected_state[i] == 2) begin
        tile = int'(expected_data[i][12:10]);
        if (count[tile] == 0 || expected_cycle[i] < first[tile]) begin
          first[tile] = expected_cycle[i];
        end
        if (count[tile] == 0 || expected_cycle[i] > last[tile]) begin
          last[tile] = expected_cycle[i];
        end
        count[tile]++;
      end
    end
    total = 0.0;
    tiles = 0;
    for (int i = 0; i < 8; i++) begin
      if (count[i] > 1) begin
        interval = real'(last[i] - first[i]) / real'(count[i] - 1);
        $display("tile %0d: %0d results, one every %0.1f cycles", i, count[i], interval);
        total += interval;
        tiles++;
      end
    end
    if (tiles == 0) begin
      error($sformatf("tile interval: no tile has two results in stream item %0d", group));
      return;
    end
    $display("FIGURE busy_tile_interval_cycles %0.1f", total / real'(tiles));
  endtask

  // Home counts
  // No tile may compute more seeds of a stream item than the most that the item homes on
  // one tile. While no tile is home to more than SPREAD_LIMIT seeds of the item, a tile also
  // computes no more than the larger of TAKE_LIMIT and the number homed on it. The expected
  // result carries the home tile, and only expected seeds count. The stream items of a
  // spread are complete events sent back to back, and there no tile may compute more than
  // ROW_LIMIT seeds of two items in a row.
  localparam int TAKE_LIMIT = 6;
  localparam int SPREAD_LIMIT = 9;
  localparam int ROW_LIMIT = 15;
  localparam int MAX_RUNS = 16;

  int item_homed [MAX_ITEMS][8];
  int item_computed [MAX_ITEMS][8];
  int run_first [MAX_RUNS];
  int run_last [MAX_RUNS];
  int run_count = 0;

  task automatic spread_run(input int first, input int last);
    if (run_count == MAX_RUNS) begin
      fail("too many spreads");
    end
    run_first[run_count] = first;
    run_last[run_count] = last;
    run_count++;
  endtask

  task automatic home_check();
    int group;
    int most;
    int own_limit;
    int items;
    int beyond;
    int over;
    int pairs;
    int row;
    for (int item = 0; item < MAX_ITEMS; item++) begin
      for (int tile = 0; tile < 8; tile++) begin
        item_homed[item][tile] = 0;
        item_computed[item][tile] = 0;
      end
    end
    for (int i = 0; i < expected_count; i++) begin
      group = expected_group[i];
      item_homed[group][expected_data[i][12:10]]++;
      if (expected_tile_seen[i] >= 0) begin
        item_computed[group][expected_tile_seen[i]]++;
      end
    end

    items = 0;
    beyond = 0;
    over = 0;
    for (int item = 0; item < MAX_ITEMS; item++) begin
      most = 0;
      for (int tile = 0; tile < 8; tile++) begin
        if (item_homed[item][tile] > most) begin
          most = item_homed[item][tile];
        end
      end
      if (most == 0) begin
        continue;
      end
      items++;
      beyond += int'(most > SPREAD_LIMIT);
      for (int tile = 0; tile < 8; tile++) begin
        own_limit = item_homed[item][tile] > TAKE_LIMIT ? item_homed[item][tile] : TAKE_LIMIT;
        if (item_computed[item][tile] > most) begin
          over++;
          error($sformatf("home counts: tile %0d computed %0d seeds of stream item %0d %s", tile,
                          item_computed[item][tile], item,
                          $sformatf("(event %0d), which homes at most %0d on one tile",
                                    item_event[item], most)));
        end else if (most <= SPREAD_LIMIT && item_computed[item][tile] > own_limit) begin
          over++;
          error($sformatf("home counts: tile %0d computed %0d seeds of stream item %0d %s", tile,
                          item_computed[item][tile], item,
                          $sformatf("(event %0d), more than both %0d and the %0d homed on it",
                                    item_event[item], TAKE_LIMIT, item_homed[item][tile])));
        end
      end
    end
    $display("home counts: %0d stream items with seeds, %0d tiles over a limit", items, over);
    $display("home counts: %0d of those items home more than %0d seeds on one tile", beyond,
             SPREAD_LIMIT);

    // two events in a row
    pairs = 0;
    over = 0;
    for (int run = 0; run < run_count; run++) begin
      for (int item = run_first[run]; item < run_last[run]; item++) begin
        pairs++;
        for (int tile = 0; tile < 8; tile++) begin
          row = item_computed[item][tile] + item_computed[item + 1][tile];
          if (row > ROW_LIMIT) begin
            over++;
            error($sformatf("home counts: tile %0d computed %0d seeds of stream items %0d %s",
                            tile, row, item,
                            $sformatf("and %0d (events %0d and %0d), more than %0d in two %s",
                                      item + 1, item_event[item], item_event[item + 1],
                                      ROW_LIMIT, "events in a row")));
          end
        end
      end
    end
    $display("home counts: %0d pairs of events in a row, %0d tiles over %0d", pairs, over,
             ROW_LIMIT);
  endtask

  // Moves within a pair
  // A pair seed moves only to a neighbour whose count is below the home's and either below
  // TAKE_LIMIT or the home's is above SPREAD_LIMIT, and each move brings the two counts one
  // closer. Where no third tile can take a seed of tiles k and k+1, the tile homed fewer
  // therefore takes first. The other can take back only once (difference + 1) / 2 moves have
  // crossed the counts, which needs an odd difference, and from then on the two take in turn.
  // A tile that took ends at most one above the other, and at TAKE_LIMIT or below while
  // neither tile is homed more than SPREAD_LIMIT. Equal home counts allow no move.
  // Beyond SPREAD_LIMIT a neighbour homed TAKE_LIMIT or more must take until the rule stops
  // it. The home takes its own pair seeds as soon as its other seeds are done, so we expect
  // that end only where the pair seeds last even if both tiles take one a window from then on.
  localparam int MAX_PAIR_CHECKS = 64;

  int pair_item [MAX_PAIR_CHECKS];
  int pair_lower [MAX_PAIR_CHECKS];
  int pair_checks = 0;

  task automatic pair_moves(input int item, input int lower);
    if (pair_checks == MAX_PAIR_CHECKS) begin
      fail("too many pair checks");
    end
    pair_item[pair_checks] = item;
    pair_lower[pair_checks] = lower;
    pair_checks++;
  endtask

  // Moves the rule allows from the tile homed more to the tile homed fewer
  function automatic int rule_moves(input int fewer_count, input int more_count);
    int moves;
    moves = 0;
    while (fewer_count < more_count
           && (fewer_count < TAKE_LIMIT || more_count > SPREAD_LIMIT)) begin
      fewer_count++;
      more_count--;
      moves++;
    end
    return moves;
  endfunction

  task automatic pair_check();
    int lower;
    int item;
    int homed [2];
    int shared [2];
    int computed [2];
    int taken [2];
    int side;
    int seen;
    int fewer;
    int more;
    int difference;
    int needed;
    int home_later;
    int end_fewer;
    int allowed;
    int moved;
    int moves;
    int balanced;
    int balance_checks;
    allowed = 0;
    moved = 0;
    moves = 0;
    balanced = 0;
    balance_checks = 0;
    for (int check = 0; check < pair_checks; check++) begin
      item = pair_item[check];
      lower = pair_lower[check];
      for (int i = 0; i < 2; i++) begin
        homed[i] = 0;
        shared[i] = 0;
        computed[i] = 0;
        taken[i] = 0;
      end

      // counts of the two tiles
      for (int i = 0; i < expected_count; i++) begin
        if (expected_group[i] != item || (expected_tiles[i] & (8'b11 << lower)) == 8'h00) begin
          continue;
        end
        if ((expected_tiles[i] & ~(8'b11 << lower)) != 8'h00) begin
          error($sformatf("pair moves: seed %h of stream item %0d can go to tiles %s",
                          expected_data[i], item, tile_list(expected_tiles[i])));
          continue;
        end
        side = int'(expected_data[i][12:10]) - lower;
        homed[side]++;
        shared[side] += int'($countones(expected_tiles[i]) == 2);
        seen = expected_tile_seen[i] - lower;
        if (seen == 0 || seen == 1) begin
          computed[seen]++;
          taken[seen] += int'(seen != side);
        end
      end

      fewer = homed[1] < homed[0] ? 1 : 0;
      more = 1 - fewer;
      difference = homed[more] - homed[fewer];
      needed = rule_moves(homed[fewer], homed[more]);
      $display("pair moves: stream item %0d, tiles %0d and %0d homed %0d and %0d, %s", item,
               lower, lower + 1, homed[0], homed[1],
               $sformatf("computed %0d and %0d, took %0d and %0d", computed[0], computed[1],
                         taken[0], taken[1]));
      if (taken[fewer] > 0 && needed == 0) begin
        error($sformatf("pair moves: tile %0d took %0d of tile %0d's pair seeds in %s",
                        lower + fewer, taken[fewer], lower + more,
                        $sformatf("stream item %0d, with %0d homed against %0d", item,
                                  homed[fewer], homed[more])));
      end
      if (taken[more] > 0 && (difference % 2 == 0
                              || taken[fewer] < taken[more] + (difference - 1) / 2)) begin
        error($sformatf("pair moves: tile %0d took %0d of tile %0d's pair seeds in %s",
                        lower + more, taken[more], lower + fewer,
                        $sformatf("stream item %0d, with %0d homed against %0d and %0d %s",
                                  item, homed[more], homed[fewer], taken[fewer],
                                  "moved the other way")));
      end
      for (int i = 0; i < 2; i++) begin
        if (taken[i] > 0 && (computed[i] > computed[1 - i] + 1
                             || (homed[more] <= SPREAD_LIMIT && computed[i] > TAKE_LIMIT))) begin
          error($sformatf("pair moves: tile %0d took pair seeds and computed %0d of %s",
                          lower + i, computed[i],
                          $sformatf("stream item %0d, against %0d on tile %0d", item,
                                    computed[1 - i], lower + 1 - i)));
        end
      end

      // the neighbour must relieve a home beyond the spread
      home_later = homed[fewer] + needed - (homed[more] - shared[more]);
      if (homed[more] > SPREAD_LIMIT && homed[fewer] >= TAKE_LIMIT
          && shared[more] >= needed + (home_later > 0 ? home_later : 0)) begin
        balance_checks++;
        end_fewer = homed[fewer] + needed;
        if (computed[fewer] == end_fewer
            || (computed[fewer] == end_fewer - 1 && end_fewer == homed[more] - needed + 1)) begin
          balanced++;
        end else begin
          error($sformatf("pair moves: tiles %0d and %0d computed %0d and %0d of %s", lower,
                          lower + 1, computed[0], computed[1],
                          $sformatf("stream item %0d, where the rule moves %0d of tile %0d's %s",
                                    item, needed, lower + more,
                                    $sformatf("%0d pair seeds to tile %0d", shared[more],
                                              lower + fewer))));
        end
      end

      if (needed > 0 && shared[more] > 0) begin
        allowed++;
        moved += int'(taken[0] + taken[1] > 0);
      end
      moves += taken[0] + taken[1];
    end
    $display("pair moves: %0d pairs checked, %0d allow a move, %0d of those moved, %0d moves",
             pair_checks, allowed, moved, moves);
    $display("pair moves: %0d pairs beyond the spread must take to the rule's end, %0d did",
             balance_checks, balanced);
    if (allowed > 0 && moved == 0) begin
      error("pair moves: no seed moved in any pair that allows a move");
    end
  endtask

  // Isolated pairs beyond the spread
  // Each case homes more than SPREAD_LIMIT seeds on one tile, BEYOND_SHARED of them at the
  // column it shares with its neighbour, and fewer on the neighbour, and no other seed of the
  // two tiles can move. The last case stops where the home comes down to SPREAD_LIMIT. The
  // cases share one event, whose seeds take positions of results already seen in this run
  // under the present weights and bounds, with tags of their own.
  localparam int BEYOND_CASES = 3;
  localparam int BEYOND_SHARED = 3;

  int beyond_home [BEYOND_CASES] = '{3, 6, 5};
  int beyond_other [BEYOND_CASES] = '{2, 7, 4};
  int beyond_own [BEYOND_CASES] = '{9, 8, 7};
  int beyond_other_own [BEYOND_CASES] = '{8, 7, 6};
  int beyond_home_end [BEYOND_CASES] = '{10, 9, 9};
  int beyond_other_end [BEYOND_CASES] = '{10, 9, 7};
  int setting_stamp = 0;

  function automatic int home_of(input int phi);
    int tile;
    tile = (phi - 4) / 8;
    return tile > 7 ? 7 : tile;
  endfunction

  // The expected entry whose result matched this record, or -1
  function automatic int seen_result(input int record);
    int group;
    group = record_group[record];
    if (record_late[record] || record_cycle[record] < 0 || record_data[record][24]
        || group >= item_count || item_setting[group] != setting_stamp) begin
      return -1;
    end
    for (int i = 0; i < expected_count; i++) begin
      if (expected_group[i] == group && expected_data[i][9:0] == record_data[record][22:13]
          && expected_tile_seen[i] >= 0 && !expected_has_alternate[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // The nth record, counted modulo the matches, of a stream pool with phi in range and a
  // seen result
  function automatic int template_record(input int pool, input int phi_low, input int phi_high,
                                         input int nth);
    int total;
    int found;
    int phi;
    total = 0;
    for (int pass = 0; pass < 2; pass++) begin
      found = 0;
      for (int record = 0; record < record_count; record++) begin
        phi = int'(record_data[record][10:4]);
        if (record_group[record] >= item_count || item_pool[record_group[record]] != pool
            || phi < phi_low || phi > phi_high || seen_result(record) < 0) begin
          continue;
        end
        if (pass == 1 && found == nth % total) begin
          return record;
        end
        found++;
      end
      total = found;
      if (total == 0) begin
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic int shared_phi(input int home, input int other);
    return other < home ? 8 * home + 4 : 8 * home + 11;
  endfunction

  task automatic beyond_spread();
    int pool;
    int item;
    int event_number;
    int seed_id;
    int source;
    int tile;
    int phi_low [3];
    int phi_high [3];
    int counts [3];
    int computed [2];
    logic [24:0] record;
    logic [31:0] result;

    // a pool with a seen result in every column group
    pool = -1;
    for (int candidate = 0; candidate < 16 && pool < 0; candidate++) begin
      pool = candidate;
      for (int index = 0; index < BEYOND_CASES; index++) begin
        if (template_record(candidate, 8 * beyond_home[index] + 5, 8 * beyond_home[index] + 10,
                            0) < 0
            || template_record(candidate, 8 * beyond_other[index] + 5,
                               8 * beyond_other[index] + 10, 0) < 0
            || template_record(candidate, shared_phi(beyond_home[index], beyond_other[index]),
                               shared_phi(beyond_home[index], beyond_other[index]), 0) < 0) begin
          pool = -1;
        end
      end
    end
    if (pool < 0) begin
      error("beyond the spread: no stream pool has a seen result in every column group");
      return;
    end

    if (item_count == MAX_ITEMS) begin
      fail("too many stream items");
    end
    item = item_count;
    event_number = (int'(item_event[item_count - 1]) + 1) % 16;
    item_pool[item] = pool;
    item_event[item] = 4'(event_number);
    item_beats[item] = EVENT_BEATS;
    item_sof[item] = 1'b1;
    item_gaps[item] = 1'b0;
    item_taken[item] = 0;
    item_setting[item] = setting_stamp;
    item_count++;

    // the neighbour's seeds, the home's own seeds, then its pair seeds
    seed_id = 0;
    for (int index = 0; index < BEYOND_CASES; index++) begin
      phi_low[0] = 8 * beyond_other[index] + 5;
      phi_high[0] = phi_low[0] + 5;
      counts[0] = beyond_other_own[index];
      phi_low[1] = 8 * beyond_home[index] + 5;
      phi_high[1] = phi_low[1] + 5;
      counts[1] = beyond_own[index];
      phi_low[2] = shared_phi(beyond_home[index], beyond_other[index]);
      phi_high[2] = phi_low[2];
      counts[2] = BEYOND_SHARED;
      for (int part = 0; part < 3; part++) begin
        for (int n = 0; n < counts[part]; n++) begin
          while (seed_id < 64 && late_tag[{4'(event_number), 6'(seed_id)}]) begin
            seed_id++;
          end
          if (seed_id == 64 || record_count == MAX_RECORDS || expected_count == MAX_EXPECTED) begin
            fail("beyond the spread: out of tags or records");
          end
          source = template_record(pool, phi_low[part], phi_high[part], n);
          record = record_data[source];
          record[23:13] = {1'b0, 4'(event_number), 6'(seed_id)};
          tile = home_of(int'(record[10:4]));
          result = expected_data[seen_result(source)];
          result[12:0] = {3'(tile), 4'(event_number), 6'(seed_id)};

          record_gate[record_count] = 24'(item);
          record_data[record_count] = record;
          record_group[record_count] = item;
          record_flushed[record_count] = 1'b0;
          record_late[record_count] = 1'b0;
          record_cycle[record_count] = -1;
          record_count++;

          expected_group[expected_count] = item;
          expected_data[expected_count] = result;
          expected_alternate[expected_count] = '0;
          expected_has_alternate[expected_count] = 1'b0;
          expected_tiles[expected_count] = part == 2
              ? 8'((1 << beyond_home[index]) | (1 << beyond_other[index])) : 8'(1 << tile);
          expected_state[expected_count] = 0;
          expected_tile_seen[expected_count] = -1;
          expected_count++;
          seed_id++;
        end
      end
      pair_moves(item, beyond_home[index] < beyond_other[index] ? beyond_home[index]
                                                                 : beyond_other[index]);
    end
    record_data[record_count - 1][23] = 1'b1;

    wait_results(item);
    wait_idle();
    for (int index = 0; index < BEYOND_CASES; index++) begin
      computed[0] = 0;
      computed[1] = 0;
      for (int i = 0; i < expected_count; i++) begin
        if (expected_group[i] == item && expected_tile_seen[i] == beyond_home[index]) begin
          computed[0]++;
        end
        if (expected_group[i] == item && expected_tile_seen[i] == beyond_other[index]) begin
          computed[1]++;
        end
      end
      $display("beyond the spread: stream item %0d (event %0d, pool %0d), tiles %0d and %0d %s",
               item, event_number, pool, beyond_home[index], beyond_other[index],
               $sformatf("homed %0d and %0d, computed %0d and %0d",
                         beyond_own[index] + BEYOND_SHARED, beyond_other_own[index], computed[0],
                         computed[1]));
      if (computed[0] != beyond_home_end[index] || computed[1] != beyond_other_end[index]) begin
        error($sformatf("beyond the spread: tiles %0d and %0d computed %0d and %0d, expected %s",
                        beyond_home[index], beyond_other[index], computed[0], computed[1],
                        $sformatf("%0d and %0d", beyond_home_end[index],
                                  beyond_other_end[index])));
      end
    end
  endtask

  // Seeds per 672 cycles between the last results of two stream items, at random phi
  localparam real RANDOM_PHI_REQUIRED = 50.0;

  task automatic throughput(input int first, input int last);
    int seeds;
    real rate;
    seeds = 0;
    for (int group = first + 1; group <= last; group++) begin
      seeds += group_seen[group];
    end
    rate = 672.0 * seeds / real'(group_last_cycle[last] - group_last_cycle[first]);
    $display("%0d results of stream items %0d to %0d in %0d cycles", seeds, first + 1, last,
             group_last_cycle[last] - group_last_cycle[first]);
    $display("FIGURE random_phi_seeds_per_event %0.1f", rate);
    if (rate < RANDOM_PHI_REQUIRED) begin
      error($sformatf("random phi: %0.1f seeds per event, %0.1f required", rate,
                      RANDOM_PHI_REQUIRED));
    end
  endtask

  // Lagging records

  // Longest run of cycles in which a record was offered and seed_ready stayed low
  int record_wait = 0;
  int record_wait_worst = 0;
  int record_wait_worst_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && seed_valid && !seed_ready) begin
      record_wait++;
    end else begin
      record_wait = 0;
    end
    if (record_wait > record_wait_worst) begin
      record_wait_worst = record_wait;
      record_wait_worst_cycle = cycle;
    end
  end

  task automatic record_wait_check(input int limit);
    $display("lagging records: an offered record waited at most %0d cycles for seed_ready%s",
             record_wait_worst, record_wait_worst > 0
             ? $sformatf(" (until cycle %0d)", record_wait_worst_cycle) : "");
    if (record_wait_worst > limit) begin
      error($sformatf("lagging records: seed_ready stayed low for %0d cycles %s, limit %0d",
                      record_wait_worst, "with a record offered", limit));
    end
    record_wait_worst = 0;
  endtask

  // Paced stream

  // A gate with bit 23 set opens once the stream item's last beat is taken, else with its first
  function automatic bit gate_open(input logic [23:0] gate);
    int item;
    item = int'(gate[22:0]);
    if (gate[23]) begin
      return item_taken[item] == item_beats[item];
    end
    return item_taken[item] != 0;
  endfunction

  task automatic pace(input int first, input int count, input int interval);
    for (int i = 0; i < count; i++) begin
      item_not_before[first + i] = cycle + i * interval;
    end
  endtask

  // How late each paced item's first beat was taken against its offer. The lag may not grow
  // from the first half of the items to the second by more than growth cycles.
  task automatic pace_check(input int first, input int last, input int limit, input int growth);
    int lag;
    int worst;
    int worst_item;
    int half_worst [2];
    int half;
    worst = 0;
    worst_item = first;
    half_worst = '{0, 0};
    for (int i = first; i <= last; i++) begin
      if (item_taken[i] == 0) begin
        error($sformatf("paced stream: item %0d never started", i));
        return;
      end
      lag = item_first_cycle[i] - item_not_before[i];
      if (lag > worst) begin
        worst = lag;
        worst_item = i;
      end
      half = 2 * (i - first) > last - first ? 1 : 0;
      if (lag > half_worst[half]) begin
        half_worst[half] = lag;
      end
      if ((i - first + 1) % 16 == 0) begin
        $display("paced stream: event %0d of %0d started %0d cycles late", i - first + 1,
                 last - first + 1, lag);
      end
    end
    $display("paced stream: at most %0d cycles late (event %0d), %0d and %0d in the two halves",
             worst, worst_item - first + 1, half_worst[0], half_worst[1]);
    $display("FIGURE paced_stream_lag_cycles %0d", lag);
    if (worst > limit) begin
      error($sformatf("paced stream: fell %0d cycles behind, limit %0d", worst, limit));
    end
    if (half_worst[1] > half_worst[0] + growth) begin
      error($sformatf("paced stream: the lag grew from %0d to %0d cycles", half_worst[0],
                      half_worst[1]));
    end
  endtask

  // Spreads of the workload
  // Seeds per 672 cycles between the last results of two stream items, for each spread. The
  // figure is the lowest over the spreads that keep within the assumed one.
  bit spread_seen = 1'b0;
  real spread_lowest = 0.0;
  real spread_start_ns = 0.0;
  real spread_end_ns = 0.0;

  function automatic string spread_name(input int kind);
    string name;
    case (kind)
      0: name = "pool draw";
      1: name = "9 and 5 a tile by server, alternating";
      2: name = "9 and 5 a tile by alternate tiles, alternating";
      3: name = "random counts, then their complements to 14";
      4: name = "9 and 5 a tile by server, alternating, shared columns included";
      5: name = "9 pair seeds of tile 3 or 4 first, 5 on the other and 7 elsewhere, alternating";
      default: name = $sformatf("kind %0d", kind);
    endcase
    return name;
  endfunction

  task automatic spread(input int first, input int last, input int kind, input bit assumed);
    int seeds;
    int cycles;
    real rate;
    string name;
    name = spread_name(kind);
    if (!assumed) begin
      name = {name, " (outside the assumed spread)"};
    end
    seeds = 0;
    for (int group = first + 1; group <= last; group++) begin
      seeds += group_seen[group];
    end
    cycles = group_last_cycle[last] - group_last_cycle[first];
    rate = 672.0 * seeds / real'(cycles);
    $display("spread %s: %0d results of stream items %0d to %0d in %0d cycles, %0.2f %s", name,
             seeds, first + 1, last, cycles, rate, "seeds per event");
    if (assumed && (!spread_seen || rate < spread_lowest)) begin
      spread_seen = 1'b1;
      spread_lowest = rate;
      spread_start_ns = group_last_ns[first];
      spread_end_ns = group_last_ns[last];
    end
  endtask

  task automatic spread_figure(input int required);
    if (!spread_seen) begin
      error("spreads: none within the assumed spread was measured");
      return;
    end
    $display("FIGURE seeds_per_event %0.2f", spread_lowest);
    $display("FIGURE steady_start_ns %0.0f", spread_start_ns);
    $display("FIGURE steady_end_ns %0.0f", spread_end_ns);
    if (spread_lowest < real'(required)) begin
      error($sformatf("spreads: the lowest gives %0.2f seeds per event, %0d required",
                      spread_lowest, required));
    end
  endtask

  // Stream holds
  // A hold is a run of cycles in which a beat was offered and cs_ready stayed low. Each one
  // of more than the usual cycle after a taken beat is kept with the cycle of the beat that
  // ended it.
  localparam int MAX_HOLDS = 4096;

  int hold_begin [MAX_HOLDS];
  int hold_end [MAX_HOLDS];
  int hold_count = 0;
  int hold_first = -1;
  int hold_longest = 0;

  always @(posedge clk) begin
    if (rst_n && cs_valid && !cs_ready) begin
      if (hold_first < 0) begin
        hold_first = cycle;
      end
    end else begin
      if (hold_first >= 0 && rst_n && cs_valid && cs_ready) begin
        if (cycle - hold_first > hold_longest) begin
          hold_longest = cycle - hold_first;
        end
        if (cycle - hold_first > 1) begin
          if (hold_count == MAX_HOLDS) begin
            fail("stream holds: too many to keep");
          end
          hold_begin[hold_count] = hold_first;
          hold_end[hold_count] = cycle;
          hold_count++;
        end
      end
      hold_first = -1;
    end
  end

  // With a record given, the stream must be held when the record is taken and go on low to
  // high cycles later. Without one, the longest hold since the mark must lie in that range.
  task automatic hold_check(input logic [23:0] record, input int low, input int high);
    int taken;
    int found;
    if (record == NONE) begin
      $display("stream holds: the longest since the mark lasted %0d cycles", hold_longest);
      if (hold_longest < low || hold_longest > high) begin
        error($sformatf("stream holds: the longest lasted %0d cycles, expected %0d to %0d",
                        hold_longest, low, high));
      end
      return;
    end
    taken = record_cycle[record];
    if (taken < 0) begin
      error($sformatf("stream holds: record %0d (%h) was never taken", record,
                      record_data[record]));
      return;
    end
    found = -1;
    for (int i = 0; i < hold_count; i++) begin
      if (hold_begin[i] <= taken && hold_end[i] >= taken) begin
        found = i;
      end
    end
    if (found < 0) begin
      error($sformatf("stream holds: the stream was not held when record %0d (%h) was taken in cycle %0d",
                      record, record_data[record], taken));
      return;
    end
    $display("stream holds: held %0d cycles from cycle %0d, going on %0d cycles after record %0d (%h)",
             hold_end[found] - hold_begin[found], hold_begin[found], hold_end[found] - taken,
             record, record_data[record]);
    if (hold_end[found] - taken < low || hold_end[found] - taken > high) begin
      error($sformatf("stream holds: the stream went on %0d cycles after record %0d, expected %0d to %0d",
                      hold_end[found] - taken, record, low, high));
    end
  endtask

  // Script

  task automatic run_script();
    logic [127:0] line;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    for (int pc = 0; pc < SCRIPT_LINES; pc++) begin
      line = script[pc];
      op = line[127:120];
      a = line[119:96];
      b = line[95:64];
      c = line[63:32];
      d = line[31:0];

      // results seen before a change of weights or bounds are not reused
      if (op == OP_PROGRAM || op == OP_RESET_APB || op == OP_RESET_BOTH || op == OP_RESET_WMEM
          || op == OP_RESET_LOADED || op == OP_WMEM_RESET || op == OP_STATUS_RESET
          || op == OP_WEIGHT_TRAFFIC
          || (op == OP_APB_WRITE && (a[11:0] == ET_BOUND0 || a[11:0] == ET_BOUND1
                                     || a[11:0] == ET_BOUND2))) begin
        setting_stamp++;
      end

      case (op)
        OP_END: return;
        OP_APB_WRITE: apb_write(12'(a), b, c[0]);
        OP_APB_READ: apb_check(12'(a), b, c, d[0]);
        OP_PROGRAM: begin
          for (int word = 0; word < 12; word++) begin
            weight_write(int'(a), 16 * int'(b) + word);
          end
        end
        OP_CHECK_WORD: check_weight(int'(b), int'(a), int'(a));
        OP_CHECK_WORD_EITHER: check_weight(int'(a), int'(b), int'(c));
        OP_RESET_LOADED: reset_loaded(int'(a), int'(b), int'(c));
        OP_STREAM: begin
          if (item_count == MAX_ITEMS) begin
            fail("too many stream items");
          end
          item_pool[item_count] = int'(a);
          item_event[item_count] = b[3:0];
          item_beats[item_count] = int'(c);
          item_sof[item_count] = d[0];
          item_gaps[item_count] = d[1];
          item_taken[item_count] = 0;
          item_setting[item_count] = setting_stamp;
          item_count++;
        end
        OP_SEED: begin
          if (record_count == MAX_RECORDS) begin
            fail("too many seed records");
          end
          record_gate[record_count] = a;
          record_data[record_count] = b[24:0];
          record_group[record_count] = int'(c);
          record_flushed[record_count] = 1'b0;
          record_late[record_count] = d[0];
          record_cycle[record_count] = -1;
          if (d[0]) begin
            late_tag[b[22:13]] = 1'b1;
          end
          record_count++;
        end
        OP_EXPECT: begin
          if (expected_count == MAX_EXPECTED) begin
            fail("too many expected results");
          end
          expected_group[expected_count] = int'(a);
          expected_data[expected_count] = b;
          expected_alternate[expected_count] = c;
          expected_has_alternate[expected_count] = d[0];
          expected_tiles[expected_count] = d[15:8];
          expected_state[expected_count] = 0;
          expected_tile_seen[expected_count] = -1;
          expected_count++;
        end
        OP_WAIT_BEATS: wait_beats(int'(a), b == 32'hFFFFFFFF ? -1 : int'(b));
        OP_WAIT_SEEDS: wait_seeds();
        OP_WAIT_RESULTS: wait_results(a == NONE ? MAX_ITEMS - 1 : int'(a));
        OP_WAIT_CYCLES: wait_cycles(int'(a));
        OP_RESET_COMPUTE: reset_compute(a, int'(b), int'(c), int'(d));
        OP_RESET_APB: reset_apb();
        OP_RESET_BOTH: reset_both(a, int'(b), int'(c));
        OP_RESET_WMEM: reset_weight_write(int'(a), int'(b));
        OP_SWEEP: sweep(int'(signed'(a)), b, c, d);
        OP_COUNTERS: check_counters(int'(a), int'(b), int'(c), int'(d));
        OP_WAIT_IDLE: wait_idle();
        OP_FIGURE: throughput(int'(a), int'(b));
        OP_SERVER_WAITS: server_waits(a[0]);
        OP_LATE_MARK: late_mark();
        OP_LATE_CHECK: late_check(int'(a), int'(b), int'(c), int'(d));
        OP_TIE_RECORD: tie_record(int'(a), int'(b), int'(c), int'(d));
        OP_TIE_CHECK: tie_check(int'(a), int'(b));
        OP_ORDER_CHECK: order_check(int'(a), int'(b));
        OP_TILE_INTERVAL: tile_interval(int'(a));
        OP_OWN_FIRST: own_first(int'(a));
        OP_WEIGHT_TRAFFIC: weight_traffic(int'(a), int'(b), c[15:0], int'(d));
        OP_PAIR_MOVES: pair_moves(int'(a), int'(b));
        OP_READY_LOW: ready_low(int'(a));
        OP_WAIT_READY: wait_ready();
        OP_WMEM_RESET: wmem_reset(int'(a), int'(b), int'(c[3:0]), int'(c[7:4]), int'(d));
        OP_STATUS_POWER_ON: ;
        OP_WAIT_MARK: wait_marks();
        OP_WAITING_ROUND: waiting_round(int'(a), int'(b[15:0]), b[16], int'(c), int'(d[15:8]),
                                        int'(d[7:0]));
        OP_STATUS_RESET: status_reset(int'(a[3:0]), int'(b), int'(c), int'(d[15:8]), int'(d[7:0]),
                                      a[4]);
        OP_RECORD_WAIT_MARK: record_wait_worst = 0;
        OP_RECORD_WAIT_CHECK: record_wait_check(int'(a));
        OP_PACE: pace(int'(a), int'(b), int'(c));
        OP_PACE_CHECK: pace_check(int'(a), int'(b), int'(c), int'(d));
        OP_SPREAD: spread(int'(a), int'(b), int'(c), d[0]);
        OP_SPREAD_FIGURE: spread_figure(int'(a));
        OP_SPREAD_RUN: spread_run(int'(a), int'(b));
        OP_HOLD_MARK: hold_longest = 0;
        OP_HOLD_CHECK: hold_check(a, int'(b), int'(c));
        default: fail($sformatf("unknown script operation %h at line %0d", op, pc));
      endcase
    end
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 12);
    for (int i = 0; i < MAX_ITEMS; i++) begin
      item_taken[i] = 0;
      item_first_cycle[i] = 0;
      group_seen[i] = 0;
      group_last_cycle[i] = 0;
      group_last_ns[i] = 0.0;
    end
    for (int tile = 0; tile < 8; tile++) begin
      for (int offset = 0; offset < TIE_OFFSETS; offset++) begin
        tie_order[tile][offset] = 0;
      end
    end
    for (int i = 0; i < BUS_HISTORY; i++) begin
      bus_valid_history[i] = 1'b0;
      bus_data_history[i] = '0;
    end
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      script[i] = '0;
    end
    for (int i = 0; i < 1024; i++) begin
      late_tag[i] = 1'b0;
    end
    bus_in_valid = 1'b1;
    bus_in_data = random_word();
    bus_valid_history[0] = bus_in_valid;
    bus_data_history[0] = bus_in_data;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    $readmemh($sformatf("tests/cases/top_%s.hex", test_name), script);
    $readmemh("tests/cases/top_events.hex", pool);
    $readmemh("tests/cases/top_weights.hex", images);
    if (script[0][127:120] == OP_END) begin
      fail($sformatf("no script for test %s", test_name));
    end
    $display("run %s", test_name);

    // both resets from time zero, released at their own pace
    if (script[0][127:120] == OP_STATUS_POWER_ON) begin
      status_reset(STATUS_POWER_ON, int'(script[0][95:64]), 0, int'(script[0][15:8]),
                   int'(script[0][7:0]), script[0][100]);
    end else begin
      fork
        begin
          wait_cycles(RESET_CYCLES + 24);
          rst_n = 1'b1;
        end
        begin
          repeat (6) @(negedge pclk);
          presetn = 1'b1;
        end
      join
    end

    run_script();
    if (test_name == "halves_weights") begin
      beyond_spread();
    end

    // late or duplicate results would still show here
    wait_cycles(300);
    for (int i = 0; i < expected_count; i++) begin
      if (expected_state[i] == 0) begin
        error($sformatf("result %h of stream item %0d never arrived", expected_data[i],
                        expected_group[i]));
      end
    end
    $display("%0d results expected, link bus checked in %0d cycles", expected_count, bus_checked);
    if (alternates_used > 0) begin
      $display("%0d results were computed with the reset bounds", alternates_used);
    end
    $display("%0d results came from the neighbour of the home tile", neighbour_results);
    home_check();
    pair_check();
    if (loaded_probes > 0) begin
      $display("presetn held the reload after rst_n in %0d of %0d tries", held_reloads,
               loaded_probes);
      if (held_reloads == 0) begin
        error("presetn never held the reload after rst_n, so LOADED went unchecked");
      end
    end
    $display("FIGURE bus_latency_cycles %0d", bus_worst);
    finish_run();
  end

endmodule
