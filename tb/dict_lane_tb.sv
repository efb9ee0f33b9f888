`timescale 1ns / 1ps
// Lane testbench
module dict_lane_tb;

  // Pins
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = 2'b00;
  logic [1:0]   scan_out;
  logic         str_in_valid = 1'b0;
  logic [127:0] str_in_data = '0;
  logic         str_in_credit;
  logic         res_out_valid;
  logic [127:0] res_out_data;
  logic [1:0]   res_out_kind;
  logic         res_out_last;
  logic         res_out_request;
  logic         res_out_release;
  logic         res_out_credit = 1'b0;
  logic [8:0]   ring_in = '0;
  logic [8:0]   ring_out;
  logic [131:0] page_in = '0;
  logic [131:0] page_out;

  dict_lane dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .str_in_valid    (str_in_valid),
    .str_in_data     (str_in_data),
    .str_in_credit   (str_in_credit),
    .res_out_valid   (res_out_valid),
    .res_out_data    (res_out_data),
    .res_out_kind    (res_out_kind),
    .res_out_last    (res_out_last),
    .res_out_request (res_out_request),
    .res_out_release (res_out_release),
    .res_out_credit  (res_out_credit),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .page_in         (page_in),
    .page_out        (page_out)
  );

  // Run settings
  string       test_list = "basic";
  string       test_name = "basic";
  int          seed = 1;
  real         clock_period = 0.943;
  real         ring_phase = 1.3;

  // Inputs change after the clock edge, clear of the DUT's own gated clocks
  real         drive_delay = 0.15;
  real         ring_drive_delay = 0.5;
  longint      watchdog_cycles = 200000;

  // Random numbers (xorshift, own state so every run repeats exactly)
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  // Failures
  int failures = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  // Outputs are judged from the cycle in which the power-up reset has set them.
  // A netlist starts from random flops, so before that no output has a value
  // that the interface defines.
  longint core_defined_cycle = 2;
  longint ring_defined_cycle = 2;

  int mismatches = 0;

  function automatic void fail(string message);
    failures++;
    if (failures - mismatches <= 40)
      $display("BENCH FAIL run %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // Result mismatches print only the first few
  function automatic void fail_result(string message);
    mismatches++;
    failures++;
    if (mismatches <= 12)
      $display("BENCH FAIL run %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL run %s: %0d failures, %0d of them result mismatches", test_name, failures, mismatches);
    $finish;
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clock_period));
    forever begin
      #(clock_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    ring_phase = 0.25 + real'((seed * 7919) % 3500) / 1000.0;
    #(ring_phase);
    forever begin
      #2.0;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
  end

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Case files
  typedef struct {
    logic [7:0]   gap;
    logic [127:0] word;
    int           stripe;
  } input_entry_t;

  typedef struct {
    logic [1:0]   kind;
    logic         last;
    logic [127:0] data;
    int           stripe;
  } result_entry_t;

  logic [135:0] input_lines [0:8199];
  logic [131:0] output_lines [0:8199];

  input_entry_t  input_queue [$];
  result_entry_t expected_queue [$];
  int            stripes_loaded = 0;
  int            stripes_done = 0;
  int            stripes_in_run = 0;
  longint        stripe_first_cycle [int];
  longint        stripe_cycle_counts [int];
  longint        stripe_cycles_max = 0;
  int            results_checked = 0;

  task automatic load_case(string name);
    int index;
    int stripe;
    int closes;
    int statuses;
    for (index = 0; index < 8200; index++) begin
      input_lines[index] = '1;
      output_lines[index] = '1;
    end
    $readmemh({"tests/cases/", name, ".in.hex"}, input_lines);
    $readmemh({"tests/cases/", name, ".out.hex"}, output_lines);

    // Queue the words
    stripe = stripes_loaded;
    index = 0;
    while (index < 8200 && input_lines[index][135:128] != 8'hff) begin
      input_queue.push_back('{input_lines[index][135:128], input_lines[index][127:0], stripe});
      if (input_lines[index][119])
        stripe++;
      index++;
    end
    closes = stripe - stripes_loaded;

    // Queue the results
    stripe = stripes_loaded;
    index = 0;
    while (index < 8200 && output_lines[index] != '1) begin
      expected_queue.push_back('{output_lines[index][130:129], output_lines[index][128],
                                 output_lines[index][127:0], stripe});
      if (output_lines[index][128])
        stripe++;
      index++;
    end
    statuses = stripe - stripes_loaded;
    if (closes == 0 || closes != statuses)
      fail($sformatf("case %s: %0d close words against %0d status words", name, closes, statuses));
    stripes_loaded = stripes_loaded + closes;
    $display("run %s: loaded %s, %0d stripes", test_name, name, closes);
  endtask

  // String driver
  int  input_credits = 0;
  int  input_credit_total = 0;
  int  idle_cycles = 0;
  int  extra_gap = 0;
  int  extra_gap_percent = 0;
  int  extra_gap_max = 0;
  bit  feed_enable = 1'b1;
  bit  offer_after_status = 1'b0;
  bit  core_reset_active = 1'b1;
  longint core_reset_low_cycle = -100;
  longint core_reset_high_cycle = 0;

  always @(posedge clk) begin
    bit offer;
    offer = 1'b0;

    // Count credits
    if (str_in_credit && cycle >= core_defined_cycle) begin
      input_credits++;
      input_credit_total++;
      if (cycle >= core_reset_low_cycle + 3 && cycle <= core_reset_high_cycle + 256)
        fail($sformatf("string credit %0d cycles after reset release, before the table clear",
                       cycle - core_reset_high_cycle));
      if (input_credits > 16)
        fail("more than 16 string credits held");
    end

    // Offer the next word
    if (!core_reset_active && feed_enable && input_queue.size() > 0 && input_credits > 0
        && idle_cycles >= int'(input_queue[0].gap) + extra_gap
        && (!offer_after_status || input_queue[0].stripe <= stripes_done)) begin
      offer = 1'b1;
      str_in_data <= #(drive_delay) input_queue[0].word;
      input_credits--;
      if (!stripe_first_cycle.exists(input_queue[0].stripe))
        stripe_first_cycle[input_queue[0].stripe] = cycle;
      void'(input_queue.pop_front());
      idle_cycles = 0;
      extra_gap = 0;
      if (extra_gap_percent > 0 && random_range(0, 99) < extra_gap_percent)
        extra_gap = random_range(1, extra_gap_max);
    end
    else begin
      idle_cycles++;
    end
    str_in_valid <= #(drive_delay) offer;
  end

  // Result monitor and output credits
  int  dictionary_count = 0;
  longint dictionary_first_cycle = 0;
  longint dictionary_last_cycle = 0;
  longint stripe_cycles = 0;
  longint waiting_cycles = 0;
  int  outstanding = 0;
  int  credit_mode = 0;
  int  withhold_cycles = 0;
  int  withhold_percent = 0;
  int  unsolicited_percent = 0;
  int  burst_percent = 0;
  int  burst_left = 0;
  int  grant_gap = 0;
  int  since_grant = 0;
  bit  grants_stopped = 1'b0;
  longint credits_granted = 0;
  longint results_sent = 0;
  int  request_idle_cycles = 0;
  int  request_full_cycles = 0;
  int  release_wait_cycles = 0;
  int  releases_total = 0;
  int  releases_total_base = 0;
  bit  grant_first_cycle = 1'b0;

  always @(posedge clk) begin
    bit grant;
    grant = 1'b0;

    // Count releases
    if (res_out_release && cycle >= core_defined_cycle) begin
      outstanding--;
      releases_total++;
    end

    // Check a result
    if (res_out_valid && cycle >= core_defined_cycle) begin
      outstanding--;
      results_sent++;
      if (res_out_kind == 2'd3)
        fail("result of kind 3");
      if (res_out_last != (res_out_kind == 2'd2))
        fail($sformatf("last flag %0d on a result of kind %0d", res_out_last, res_out_kind));
      if (expected_queue.size() == 0) begin
        fail($sformatf("unexpected result kind %0d data %h", res_out_kind, res_out_data));
      end
      else begin
        if (res_out_kind !== expected_queue[0].kind || res_out_last !== expected_queue[0].last
            || res_out_data !== expected_queue[0].data)
          fail_result($sformatf("result %0d of stripe %0d: got kind %0d last %0d data %h, expected kind %0d last %0d data %h",
                         results_checked, expected_queue[0].stripe, res_out_kind, res_out_last, res_out_data,
                         expected_queue[0].kind, expected_queue[0].last, expected_queue[0].data));
        results_checked++;
        if (res_out_kind == 2'd0) begin
          if (dictionary_count == 0)
            dictionary_first_cycle = cycle;
          dictionary_count++;
          dictionary_last_cycle = cycle;
        end
        if (expected_queue[0].last) begin
          if (dictionary_count >= 64)
            $display("run %s: %0d dictionary entries left in %0d cycles", test_name, dictionary_count,
                     dictionary_last_cycle - dictionary_first_cycle + 1);
          dictionary_count = 0;
          stripe_cycles = 0;
          if (stripe_first_cycle.exists(expected_queue[0].stripe))
            stripe_cycles = cycle - stripe_first_cycle[expected_queue[0].stripe];
          if (stripe_cycles > stripe_cycles_max)
            stripe_cycles_max = stripe_cycles;
          stripe_cycle_counts[expected_queue[0].stripe] = stripe_cycles;
          stripes_in_run++;
          $display("run %s: stripe %0d ok, %0d cycles, status %h", test_name, stripes_in_run, stripe_cycles,
                   res_out_data[63:0]);
          stripes_done = expected_queue[0].stripe + 1;
        end
        void'(expected_queue.pop_front());
      end
    end

    if (outstanding < 0) begin
      fail("result or release without an output credit");
      outstanding = 0;
    end

    // Request only while results wait beyond credits
    if (res_out_request && cycle >= core_defined_cycle && expected_queue.size() == 0)
      request_idle_cycles++;
    else
      request_idle_cycles = 0;
    if (request_idle_cycles > 3)
      fail("res_out_request high with no result left to send");
    if (res_out_request && outstanding >= 8)
      request_full_cycles++;
    else
      request_full_cycles = 0;
    if (request_full_cycles > 4)
      fail("res_out_request high while 8 credits are held");

    // Results waiting for a credit
    if (res_out_request && outstanding == 0)
      waiting_cycles++;

    // Releases return every unused credit
    if (!core_reset_active && expected_queue.size() == 0 && outstanding > 0 && !res_out_release)
      release_wait_cycles++;
    else
      release_wait_cycles = 0;
    if (release_wait_cycles > 6)
      fail($sformatf("%0d unused output credits not released", outstanding));

    // Grant credits
    if (withhold_cycles > 0)
      withhold_cycles--;
    else if (withhold_percent > 0 && random_range(0, 999) < withhold_percent)
      withhold_cycles = random_range(40, 400);

    // Start a burst of 4 to 8 credits
    if (burst_percent > 0 && burst_left == 0 && withhold_cycles == 0
        && (res_out_request || random_range(0, 99) < burst_percent))
      burst_left = random_range(4, 8);
    if (grant_first_cycle && cycle == core_reset_high_cycle + 1)
      grant = 1'b1;
    else if (!core_reset_active && !grants_stopped && outstanding < 8 && withhold_cycles == 0
             && since_grant >= grant_gap
             && (res_out_request || burst_left > 0
                 || (unsolicited_percent > 0 && random_range(0, 99) < unsolicited_percent)))
      grant = 1'b1;
    if (burst_left > 0)
      burst_left--;
    if (grant) begin
      outstanding++;
      credits_granted++;
      since_grant = 0;
    end else if (since_grant < grant_gap) begin
      since_grant++;
    end
    res_out_credit <= #(drive_delay) grant;

    // Flush after a core reset asserts
    if (cycle == core_reset_low_cycle + 2) begin
      input_credits = 0;
      outstanding = 0;
      credits_granted = 0;
      results_sent = 0;
      releases_total_base = releases_total;
      burst_left = 0;
      input_queue.delete();
      expected_queue.delete();
      stripes_done = stripes_loaded;
      stripe_first_cycle.delete();
      dictionary_count = 0;
    end
  end

  // Control outputs quiet during core reset
  always @(posedge clk) begin
    if (cycle >= core_reset_low_cycle + 3 && cycle <= core_reset_high_cycle + 1)
      if (str_in_credit || res_out_valid || res_out_request || res_out_release)
        fail($sformatf("control output high in core reset: credit %0d valid %0d request %0d release %0d",
                       str_in_credit, res_out_valid, res_out_request, res_out_release));
  end

  // scan_out is not judged. The RTL ties it to 0, but in a netlist it shows the
  // last flop of its chain, which is free in functional mode.

  // Page bus
  logic [131:0] page_last;
  longint       page_checks = 0;

  always @(posedge clk) begin
    if (cycle >= 2) begin
      if (page_out !== page_last)
        fail($sformatf("page_out %h, expected %h", page_out, page_last));
      page_checks++;
    end
    page_last <= page_in;
    page_in <= #(drive_delay) 132'({random_next(), random_next(), random_next(), random_next(), random_next()} >> 28);
  end

  // Ring monitor
  typedef struct {
    logic [7:0] header;
    logic [7:0] address;
    logic [15:0] data;
    longint     cycle;
  } packet_t;

  packet_t ring_received [$];
  logic [7:0] ring_bytes [0:3];
  int     ring_byte_count = 0;
  longint ring_idle_bytes = 0;
  longint ring_idle_errors = 0;
  bit     ring_reset_active = 1'b1;
  longint ring_reset_low_cycle = -100;
  longint ring_reset_high_cycle = 0;

  always @(posedge ring_clk) begin
    if (ring_cycle < ring_defined_cycle) begin
      ring_byte_count = 0;
    end
    else if (ring_cycle >= ring_reset_low_cycle + 3 && ring_cycle <= ring_reset_high_cycle + 1) begin
      if (ring_out !== 9'h000)
        fail($sformatf("ring_out %h during ring reset", ring_out));
      ring_byte_count = 0;
    end
    else if (ring_out[8]) begin
      if (ring_byte_count == 4) begin
        fail("ring packet longer than 4 bytes");
        ring_byte_count = 0;
      end
      ring_bytes[ring_byte_count] = ring_out[7:0];
      ring_byte_count++;
      if (ring_byte_count == 4)
        ring_received.push_back('{ring_bytes[0], ring_bytes[1], {ring_bytes[2], ring_bytes[3]}, ring_cycle});
    end
    else begin
      ring_idle_bytes++;
      if (ring_out !== 9'h000) begin
        ring_idle_errors++;
        fail($sformatf("ring idle byte %h is not 9'h000", ring_out));
      end
      // Allow a response cut short by a ring reset
      if (ring_byte_count != 0 && ring_byte_count != 4 && !ring_reset_active)
        fail($sformatf("ring packet of %0d bytes", ring_byte_count));
      ring_byte_count = 0;
    end
  end

  // Ring master
  longint ring_sent_cycle = 0;
  bit     ring_sending = 1'b0;
  bit     ring_idle_noise = 1'b0;
  bit     ring_quiet = 1'b0;

  // Drive idles with bit 8 clear and random bits 7:0, which the block must not pass on
  always @(posedge ring_clk)
    if (ring_idle_noise && !ring_sending)
      ring_in <= #(ring_drive_delay) {1'b0, 8'(random_range(1, 255))};

  task automatic ring_send(logic [7:0] header, logic [7:0] address, logic [15:0] data);
    ring_sending = 1'b1;
    @(posedge ring_clk);
    ring_in <= #(ring_drive_delay) {1'b1, header};
    ring_sent_cycle = ring_cycle;
    @(posedge ring_clk);
    ring_in <= #(ring_drive_delay) {1'b1, address};
    @(posedge ring_clk);
    ring_in <= #(ring_drive_delay) {1'b1, data[15:8]};
    @(posedge ring_clk);
    ring_in <= #(ring_drive_delay) {1'b1, data[7:0]};
    @(posedge ring_clk);
    ring_in <= #(ring_drive_delay) 9'h000;
    ring_sending = 1'b0;
  endtask

  task automatic ring_access(input logic [3:0] hop, input bit write, input logic [7:0] address,
                             input logic [15:0] data, output packet_t response, output bit answered,
                             input int timeout = 200);
    int waited;
    if (ring_received.size() != 0) begin
      fail($sformatf("unexpected ring packet, header %h", ring_received[0].header));
      ring_received.delete();
    end
    ring_send({1'b0, write, 2'b00, hop}, address, data);
    waited = 0;
    while (ring_received.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = ring_received.size() != 0;
    if (answered)
      response = ring_received.pop_front();
    else
      response = '{8'h00, 8'h00, 16'h0000, 0};
  endtask

  // Access that must be answered normally
  task automatic ring_check(input bit write, input logic [7:0] address, input logic [15:0] data,
                            input logic [15:0] expected, input string what);
    packet_t response;
    bit answered;
    ring_access(4'd0, write, address, data, response, answered);
    if (!answered)
      fail($sformatf("ring %s: no response", what));
    else if (response.header != {1'b1, write, 6'b000000} || response.address != address
             || response.data != expected)
      fail($sformatf("ring %s: response %h %h %h, expected %h %h %h", what, response.header, response.address,
                     response.data, {1'b1, write, 6'b000000}, address, expected));
    else if (!ring_quiet)
      $display("run %s: ring %s ok, %h", test_name, what, response.data);
  endtask

  // Access that must be answered with core_in_reset
  task automatic ring_check_in_reset(input bit write, input logic [7:0] address, input logic [15:0] data,
                                     input string what);
    packet_t response;
    bit answered;
    ring_access(4'd0, write, address, data, response, answered);
    if (!answered)
      fail($sformatf("ring %s: no response", what));
    else if (response.header != {1'b1, write, 6'b100000} || response.address != address
             || response.data != 16'h0000)
      fail($sformatf("ring %s: response %h %h %h, expected core_in_reset", what, response.header,
                     response.address, response.data));
    else
      $display("run %s: ring %s answered core_in_reset", test_name, what);
  endtask

  // Access that may meet the end of a reset: in-reset answer or a normal one
  task automatic ring_check_either(input bit write, input logic [7:0] address, input logic [15:0] data,
                                   input logic [15:0] expected, output bit performed, input string what);
    packet_t response;
    bit answered;
    performed = 1'b0;
    ring_access(4'd0, write, address, data, response, answered);
    if (!answered)
      fail($sformatf("ring %s: no response", what));
    else if (response.header == {1'b1, write, 6'b100000} && response.address == address
             && response.data == 16'h0000)
      $display("run %s: ring %s answered core_in_reset", test_name, what);
    else if (response.header == {1'b1, write, 6'b000000} && response.address == address
             && response.data == expected) begin
      performed = 1'b1;
      $display("run %s: ring %s performed, %h", test_name, what, response.data);
    end
    else
      fail($sformatf("ring %s: response %h %h %h", what, response.header, response.address, response.data));
  endtask

  // Resets
  task automatic core_reset_pulse(int length);
    @(posedge clk);
    rst_n <= #(drive_delay) 1'b0;
    core_reset_active = 1'b1;
    core_reset_low_cycle = cycle;
    core_reset_high_cycle = 64'd1_000_000_000;
    repeat (length) @(posedge clk);
    rst_n <= #(drive_delay) 1'b1;
    core_reset_high_cycle = cycle;
    core_reset_active = 1'b0;
    $display("run %s: core reset for %0d cycles, released at cycle %0d", test_name, length, cycle);
  endtask

  task automatic ring_reset_pulse(int length);
    @(posedge ring_clk);
    ring_rst_n <= #(ring_drive_delay) 1'b0;
    ring_reset_active = 1'b1;
    ring_reset_low_cycle = ring_cycle;
    ring_reset_high_cycle = 64'd1_000_000_000;
    repeat (length) @(posedge ring_clk);
    ring_rst_n <= #(ring_drive_delay) 1'b1;
    ring_reset_high_cycle = ring_cycle;
    ring_reset_active = 1'b0;
    $display("run %s: ring reset for %0d ring cycles", test_name, length);
  endtask

  // Initial credits after a core reset
  task automatic wait_initial_credits();
    longint start;
    start = cycle;
    while (input_credits < 16 && cycle < start + 2000)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (input_credits != 16)
      fail($sformatf("%0d initial string credits, expected 16", input_credits));
    else
      $display("run %s: 16 initial credits at cycle %0d", test_name, cycle);
  endtask

  // Wait for every queued word and result
  task automatic wait_done(longint limit);
    longint start;
    start = cycle;
    while ((input_queue.size() != 0 || expected_queue.size() != 0) && cycle < start + limit)
      @(posedge clk);
    if (input_queue.size() != 0 || expected_queue.size() != 0)
      fail($sformatf("%0d words unsent and %0d results missing after %0d cycles", input_queue.size(),
                     expected_queue.size(), limit));
    repeat (40) @(posedge clk);
    if (input_credits != 16)
      fail($sformatf("%0d string credits held when idle, expected 16", input_credits));
    if (outstanding != 0 && unsolicited_percent == 0 && burst_percent == 0)
      fail($sformatf("%0d output credits outstanding when idle", outstanding));
    check_credit_balance("when idle");
  endtask

  // Output credits given = results sent + credits released, once the lane is idle
  task automatic check_credit_balance(string where);
    longint released;
    grants_stopped = 1'b1;
    repeat (30) @(posedge clk);
    released = releases_total - releases_total_base;
    if (credits_granted != results_sent + released)
      fail($sformatf("output credits %s: %0d given, %0d results sent and %0d released", where, credits_granted,
                     results_sent, released));
    else
      $display("run %s: output credits %s: %0d given = %0d results + %0d released", test_name, where,
               credits_granted, results_sent, released);
    grants_stopped = 1'b0;
  endtask

  task automatic run_cases(string names [$], longint limit);
    foreach (names[index])
      load_case(names[index]);
    wait_done(limit);
  endtask

  // Runs
  task automatic run_basic();
    run_cases('{"basic", "repeat_new"}, 20000);
  endtask

  task automatic run_workload();
    offer_after_status = 1'b1;
    run_cases('{"workload_1", "workload_2"}, 40000);
    $display("FIGURE stripe_cycles %0d", stripe_cycles_max);
  endtask

  task automatic run_collisions();
    run_cases('{"collision", "collision_stash", "same_set"}, 20000);
  endtask

  task automatic run_stash();
    run_cases('{"stash_full", "stash_repeat", "repeat_new"}, 20000);
  endtask

  task automatic run_overflow();
    run_cases('{"distinct_overflow", "rows_overflow", "both_overflow", "rows_saturate"}, 60000);
  endtask

  task automatic run_followups();
    run_cases('{"empty_then_repeat", "short_then_repeat", "flagged_then_repeat"}, 20000);
  endtask

  task automatic run_back_to_back();
    run_cases('{"workload_1", "workload_2", "distinct_256"}, 40000);

    // Every run layout of the merge, with bursts of output credits
    burst_percent = 2;
    run_cases('{"merge_shapes"}, 60000);
    burst_percent = 0;

    // Compares that decide at every key bit. A credit every other cycle
    // stalls the last pass after each entry, so each head pair is also
    // compared while both heads stay.
    grant_gap = 1;
    run_cases('{"merge_bits"}, 60000);
    grant_gap = 0;
  endtask

  task automatic run_credits();
    longint start;

    // Input gaps, output credits withheld and granted at random
    extra_gap_percent = 20;
    extra_gap_max = 30;
    withhold_percent = 20;
    unsolicited_percent = 5;
    load_case("distinct_256");
    load_case("short_then_repeat");
    load_case("basic");

    // Hold the strings back, then release them
    start = cycle;
    while (expected_queue.size() != 0 && cycle < start + 60000) begin
      feed_enable = random_range(0, 3) != 0;
      repeat (random_range(10, 200)) @(posedge clk);
    end
    feed_enable = 1'b1;
    wait_done(20000);

    // Bursts of 4 to 8 credits while results wait and while the lane is idle
    withhold_percent = 0;
    unsolicited_percent = 0;
    burst_percent = 20;
    run_cases('{"short_then_repeat", "basic", "collision"}, 20000);

    // Back-to-back bursts, so credits pile up while ID words trickle out
    burst_percent = 100;
    run_cases('{"distinct_256", "short_then_repeat"}, 20000);
    burst_percent = 0;
    check_credit_balance("after bursts");

    // Unsolicited credits while idle come back as releases
    unsolicited_percent = 50;
    repeat (300) @(posedge clk);
    unsolicited_percent = 0;
    repeat (40) @(posedge clk);
    if (outstanding != 0)
      fail($sformatf("%0d unsolicited credits kept", outstanding));
    $display("run %s: %0d releases, %0d cycles with results waiting for a credit", test_name, releases_total,
             waiting_cycles);
  endtask

  task automatic run_ring();
    packet_t response;
    bit answered;
    bit performed;

    // Identity, scratch and unknown addresses
    ring_check(1'b0, 8'h00, 16'h0000, 16'h4443, "read ID");
    ring_check(1'b1, 8'h00, 16'hbeef, 16'hbeef, "write ID");
    ring_check(1'b0, 8'h00, 16'h0000, 16'h4443, "read ID after write");
    ring_check(1'b0, 8'h05, 16'h0000, 16'h0000, "read SCRATCH reset value");
    ring_check(1'b1, 8'h05, 16'ha5c3, 16'ha5c3, "write SCRATCH");
    ring_check(1'b0, 8'h05, 16'h0000, 16'ha5c3, "read SCRATCH");
    ring_check(1'b1, 8'h05, 16'h5a3c, 16'h5a3c, "write SCRATCH again");
    ring_check(1'b0, 8'h05, 16'h0000, 16'h5a3c, "read SCRATCH again");
    ring_check(1'b0, 8'h06, 16'h0000, 16'h0000, "read STATE idle");
    ring_check(1'b0, 8'h01, 16'h0000, 16'h0000, "read STRIPES reset value");
    ring_check(1'b0, 8'h02, 16'h0000, 16'h0000, "read LAST_ROWS reset value");
    ring_check(1'b0, 8'h03, 16'h0000, 16'h0000, "read LAST_DISTINCT reset value");
    ring_check(1'b0, 8'h04, 16'h0000, 16'h0000, "read LAST_FLAGS reset value");
    ring_check(1'b0, 8'h07, 16'h0000, 16'h0000, "read address 07");
    ring_check(1'b1, 8'h07, 16'h1234, 16'h1234, "write address 07");
    ring_check(1'b0, 8'h07, 16'h0000, 16'h0000, "read address 07 after write");
    ring_check(1'b1, 8'hff, 16'hffff, 16'hffff, "write address ff");
    ring_check(1'b0, 8'hff, 16'h0000, 16'h0000, "read address ff");
    ring_check(1'b0, 8'h85, 16'h0000, 16'h0000, "read address 85");
    ring_check(1'b1, 8'h02, 16'h0777, 16'h0777, "write LAST_ROWS");
    ring_check(1'b0, 8'h02, 16'h0000, 16'h0000, "read LAST_ROWS after write");
    ring_check(1'b0, 8'h05, 16'h0000, 16'h5a3c, "read SCRATCH kept");

    // Forwarding of requests and responses
    if (ring_received.size() != 0)
      fail("unexpected ring packet");
    ring_send(8'h05, 8'h05, 16'h1357);
    repeat (3) @(posedge ring_clk);
    if (ring_received.size() != 1)
      fail("forwarded request missing");
    else begin
      response = ring_received.pop_front();
      if (response.header != 8'h04 || response.address != 8'h05 || response.data != 16'h1357)
        fail($sformatf("forwarded request %h %h %h", response.header, response.address, response.data));
      if (response.cycle != ring_sent_cycle + 5)
        fail($sformatf("forwarded request took %0d ring cycles in the node", response.cycle - ring_sent_cycle - 4));
      else
        $display("run %s: request with hop 5 forwarded with hop 4 through the node's two registers", test_name);
    end
    ring_send(8'hc0, 8'h05, 16'h2468);
    repeat (3) @(posedge ring_clk);
    if (ring_received.size() != 1)
      fail("passing response missing");
    else begin
      response = ring_received.pop_front();
      if (response.header != 8'hc0 || response.address != 8'h05 || response.data != 16'h2468)
        fail($sformatf("passing response %h %h %h", response.header, response.address, response.data));
      else
        $display("run %s: response passed unchanged", test_name);
    end
    ring_send(8'h4f, 8'h05, 16'h0001);
    repeat (3) @(posedge ring_clk);
    if (ring_received.size() != 1)
      fail("forwarded write missing");
    else begin
      response = ring_received.pop_front();
      if (response.header != 8'h4e || response.data != 16'h0001)
        fail($sformatf("forwarded write %h %h %h", response.header, response.address, response.data));
    end
    ring_check(1'b0, 8'h05, 16'h0000, 16'h5a3c, "read SCRATCH after forwarding");

    // Stripe registers
    run_cases('{"basic"}, 20000);
    ring_check(1'b0, 8'h01, 16'h0000, 16'h0005, "read STRIPES after basic");
    ring_check(1'b0, 8'h02, 16'h0000, 16'h0020, "read LAST_ROWS after basic");
    ring_check(1'b0, 8'h03, 16'h0000, 16'h0020, "read LAST_DISTINCT after basic");
    ring_check(1'b0, 8'h04, 16'h0000, 16'h0000, "read LAST_FLAGS after basic");
    ring_check(1'b1, 8'h01, 16'h00ff, 16'h00ff, "write STRIPES");
    ring_check(1'b0, 8'h01, 16'h0000, 16'h0000, "read STRIPES after write");
    run_cases('{"stash_full"}, 20000);
    ring_check(1'b0, 8'h01, 16'h0000, 16'h0001, "read STRIPES after stash_full");
    ring_check(1'b0, 8'h02, 16'h0000, 16'd37, "read LAST_ROWS after stash_full");
    ring_check(1'b0, 8'h03, 16'h0000, 16'd28, "read LAST_DISTINCT after stash_full");
    ring_check(1'b0, 8'h04, 16'h0000, 16'h0002, "read LAST_FLAGS after stash_full");
    run_cases('{"distinct_overflow"}, 20000);
    ring_check(1'b0, 8'h01, 16'h0000, 16'h0003, "read STRIPES after distinct_overflow");
    ring_check(1'b0, 8'h02, 16'h0000, 16'd5, "read LAST_ROWS after distinct_overflow");
    ring_check(1'b0, 8'h04, 16'h0000, 16'h0000, "read LAST_FLAGS after distinct_overflow");

    // STATE with a stripe open, then with the back end busy
    feed_enable = 1'b1;
    load_case("distinct_256");
    while (input_queue.size() > 100)
      @(posedge clk);
    ring_access(4'd0, 1'b0, 8'h06, 16'h0000, response, answered);
    if (!answered || response.header != 8'h80 || response.data[0] != 1'b1)
      fail($sformatf("read STATE with a stripe open: %h %h", response.header, response.data));
    else
      $display("run %s: ring read STATE with a stripe open ok, %h", test_name, response.data);
    while (input_queue.size() > 0)
      @(posedge clk);
    repeat (30) @(posedge clk);
    ring_access(4'd0, 1'b0, 8'h06, 16'h0000, response, answered);
    if (expected_queue.size() > 20) begin
      if (!answered || response.header != 8'h80 || response.data[1] != 1'b1 || response.data[15:2] != 0)
        fail($sformatf("read STATE with the back end busy: %h %h", response.header, response.data));
      else
        $display("run %s: ring read STATE with the back end busy ok, %h", test_name, response.data);
    end
    else
      fail("stripe finished before the STATE read, no check made");
    wait_done(20000);
    ring_check(1'b0, 8'h06, 16'h0000, 16'h0000, "read STATE idle after stripe");
    ring_check(1'b0, 8'h03, 16'h0000, 16'd256, "read LAST_DISTINCT after distinct_256");

    // Accesses meeting the start of a core reset are answered once, in reset or performed
    for (int offset = 0; offset < 5; offset++) begin
      fork
        core_reset_pulse(16);
        begin
          @(negedge rst_n);
          repeat (offset) @(posedge ring_clk);
          ring_check_either(1'b0, 8'h00, 16'h0000, 16'h4443, performed,
                            $sformatf("read ID sent %0d ring cycles into a core reset", offset));
        end
      join
      repeat (20) @(posedge ring_clk);
      if (ring_received.size() != 0)
        fail("second response to an access around a core reset");
      wait_initial_credits();
    end

    // Read and write during core reset
    fork
      core_reset_pulse(200);
      begin
        repeat (40) @(posedge clk);
        ring_check_in_reset(1'b0, 8'h00, 16'h0000, "read ID in core reset");
        ring_check_in_reset(1'b1, 8'h05, 16'h7777, "write SCRATCH in core reset");
      end
    join
    repeat (40) @(posedge ring_clk);
    ring_check(1'b0, 8'h05, 16'h0000, 16'h0000, "read SCRATCH after core reset");
    ring_check(1'b0, 8'h01, 16'h0000, 16'h0000, "read STRIPES after core reset");
    wait_initial_credits();
    run_cases('{"repeat_new"}, 20000);
  endtask

  task automatic run_resets();
    int releases_before;
    bit performed;
    longint point;
    logic [15:0] scratch;

    // Ring reset alone while a request travels in, after three accesses
    grant_first_cycle = 1'b1;
    ring_check(1'b1, 8'h05, 16'h2222, 16'h2222, "write SCRATCH");
    ring_check(1'b0, 8'h00, 16'h0000, 16'h4443, "read ID");
    ring_check(1'b0, 8'h05, 16'h0000, 16'h2222, "read SCRATCH");
    load_case("short_then_repeat");
    fork
      ring_send(8'h40, 8'h05, 16'h5555);
      begin
        repeat (2) @(posedge ring_clk);
        ring_reset_pulse(4);
      end
    join
    ring_check_either(1'b1, 8'h05, 16'h3333, 16'h3333, performed, "write SCRATCH in the first ring cycle after ring reset");
    scratch = performed ? 16'h3333 : 16'h2222;
    ring_check(1'b0, 8'h05, 16'h0000, scratch, "read SCRATCH after ring reset");

    // Ring reset alone while the lane performs an access
    ring_check(1'b1, 8'h05, 16'h4444, 16'h4444, "write SCRATCH");
    ring_check(1'b0, 8'h05, 16'h0000, 16'h4444, "read SCRATCH");
    ring_check(1'b0, 8'h00, 16'h0000, 16'h4443, "read ID");
    ring_send(8'h40, 8'h05, 16'h5555);
    ring_reset_pulse(4);
    repeat (60) @(posedge ring_clk);
    while (ring_received.size() != 0) begin
      if (ring_received[0].cycle > ring_reset_low_cycle + 2)
        fail("response to an access cut by ring reset");
      void'(ring_received.pop_front());
    end
    ring_access_read_scratch_either(16'h4444, 16'h5555);
    ring_check(1'b0, 8'h00, 16'h0000, 16'h4443, "read ID after ring reset");
    wait_done(20000);
    ring_check(1'b0, 8'h01, 16'h0000, 16'h0002, "read STRIPES, strings unaffected by ring reset");

    // Core reset alone in mid-traffic
    load_case("distinct_256");
    while (results_checked < 140)
      @(posedge clk);
    core_reset_pulse(16);
    releases_before = releases_total;
    ring_check_either(1'b0, 8'h00, 16'h0000, 16'h4443, performed, "read ID in the first ring cycle after core reset");
    wait_initial_credits();
    if (releases_total != releases_before + 1)
      fail($sformatf("credit in the first cycle after core reset: %0d releases, expected 1",
                     releases_total - releases_before));
    ring_check(1'b0, 8'h05, 16'h0000, 16'h0000, "read SCRATCH after core reset");
    ring_check(1'b0, 8'h01, 16'h0000, 16'h0000, "read STRIPES after core reset");
    run_cases('{"basic"}, 20000);

    // Both resets at minimum length from random points
    for (int round = 0; round < 3; round++) begin
      ring_check(1'b1, 8'h05, 16'h6666, 16'h6666, "write SCRATCH");
      load_case("basic");
      point = cycle + random_range(20, 900);
      while (cycle < point)
        @(posedge clk);
      fork
        ring_send(8'h00, 8'h05, 16'h0000);
        begin
          repeat (random_range(0, 6)) @(posedge ring_clk);
          ring_reset_pulse(4);
        end
        begin
          repeat (random_range(0, 30)) @(posedge clk);
          core_reset_pulse(16);
        end
      join
      repeat (40) @(posedge ring_clk);
      while (ring_received.size() != 0) begin
        if (ring_received[0].header[7] != 1'b1 || ring_received[0].header[6] != 1'b0
            || ring_received[0].address != 8'h05
            || !(ring_received[0].data == 16'h6666 || ring_received[0].data == 16'h0000))
          fail($sformatf("response %h %h %h around both resets", ring_received[0].header,
                         ring_received[0].address, ring_received[0].data));
        void'(ring_received.pop_front());
      end
      ring_check(1'b0, 8'h00, 16'h0000, 16'h4443, "read ID after both resets");
      wait_initial_credits();
      ring_check(1'b0, 8'h05, 16'h0000, 16'h0000, "read SCRATCH after both resets");
      run_cases('{"repeat_new"}, 20000);
    end

    // Both resets ending together, then an access in the first cycle
    fork
      ring_reset_pulse(4);
      core_reset_pulse(16);
    join
    ring_check_either(1'b0, 8'h00, 16'h0000, 16'h4443, performed, "read ID in the first ring cycle after both resets");
    repeat (10) @(posedge ring_clk);
    ring_check(1'b0, 8'h00, 16'h0000, 16'h4443, "read ID after both resets");
    wait_initial_credits();
    run_cases('{"collision"}, 20000);
  endtask

  // Read SCRATCH where a cut write may or may not have been performed
  task automatic ring_access_read_scratch_either(logic [15:0] previous, logic [15:0] written);
    packet_t response;
    bit answered;
    ring_access(4'd0, 1'b0, 8'h05, 16'h0000, response, answered);
    if (!answered || response.header != 8'h80 || !(response.data == previous || response.data == written))
      fail($sformatf("read SCRATCH after a cut write: %h %h", response.header, response.data));
    else
      $display("run %s: ring read SCRATCH after a cut write ok, %h", test_name, response.data);
  endtask

  // Ring reset in each cycle of a SCRATCH write
  // The offset counts ring cycles from the one in which the header is on ring_in
  // to the first one in which ring_rst_n is low there. Eight clk phases are tried
  // at every offset, because the core performs the access on clk.
  task automatic run_ring_cut();
    packet_t response;
    bit answered;
    bit performed;
    int span;
    int phase_bin;
    int offset_failures;
    int offset_written;
    int offset_answered;
    int failures_before;
    int tries;
    real phase;
    int phases = 8;
    logic [15:0] expected [0:6];
    logic [15:0] previous;
    logic [15:0] written;
    string failed_offsets;
    string changes;

    // Count stripes, so that a stray write to STRIPES shows
    run_cases('{"basic"}, 20000);
    expected = '{16'h4443, 16'h0005, 16'h0020, 16'h0020, 16'h0000, 16'h0000, 16'h0000};
    for (int address = 0; address < 7; address++)
      ring_check(1'b0, 8'(address), 16'h0000, expected[address], $sformatf("read register %0d before the sweep", address));

    // Measure an uncut write from its header to its last response byte
    previous = 16'hc3a5;
    ring_access(4'd0, 1'b1, 8'h05, previous, response, answered);
    if (!answered || response.header != 8'hc0 || response.data != previous)
      fail("reference write of SCRATCH not answered normally");
    span = int'(response.cycle - ring_sent_cycle);
    expected[5] = previous;
    $display("run %s: a SCRATCH write takes %0d ring cycles from header to response", test_name, span);

    failed_offsets = "";
    for (int offset = 0; offset <= span + 1; offset++) begin
      offset_failures = 0;
      offset_written = 0;
      offset_answered = 0;
      for (int bin = 0; bin < phases; bin++) begin
        failures_before = failures;
        written = previous ^ 16'hfffe ^ 16'(offset << 4) ^ 16'(bin << 12);

        // Start the packet at a ring edge in the chosen phase of clk
        tries = 0;
        do begin
          @(posedge ring_clk);
          phase = ($realtime + 4.0 - clock_period / 2.0) / clock_period;
          phase = phase - $floor(phase);
          phase_bin = int'($floor(phase * real'(phases)));
          tries++;
        end while (phase_bin != bin && tries < 40);
        if (phase_bin != bin)
          fail($sformatf("no ring edge found in clk phase %0d/%0d", bin, phases));

        // Cut the write with a ring reset of minimum length
        ring_received.delete();
        fork
          ring_send(8'h40, 8'h05, written);
          begin
            repeat (offset) @(posedge ring_clk);
            ring_reset_pulse(4);
          end
        join
        repeat (span + 8) @(posedge ring_clk);

        // A response must be whole, correct and sent before the reset
        performed = 1'b0;
        while (ring_received.size() != 0) begin
          response = ring_received.pop_front();
          if (response.header != 8'hc0 || response.address != 8'h05 || response.data != written
              || response.cycle > ring_reset_low_cycle + 2 || performed)
            fail($sformatf("offset %0d: response %h %h %h at ring cycle %0d, reset from %0d", offset,
                           response.header, response.address, response.data, response.cycle,
                           ring_reset_low_cycle));
          performed = 1'b1;
        end
        if (performed)
          offset_answered++;

        // Read every register, SCRATCH old or new
        changes = "";
        for (int address = 0; address < 7; address++) begin
          ring_access(4'd0, 1'b0, 8'(address), 16'h0000, response, answered);
          if (!answered || response.header != 8'h80 || response.address != 8'(address)) begin
            fail($sformatf("offset %0d: read of register %0d after the ring reset not answered normally", offset,
                           address));
            changes = {changes, $sformatf(" %0d:no-answer", address)};
          end
          else if (address == 5) begin
            if (!(response.data == previous && !performed) && response.data != written)
              changes = {changes, $sformatf(" SCRATCH=%h(old %h new %h)", response.data, previous, written)};
            else if (response.data == written)
              offset_written++;
          end
          else if (response.data != expected[address]) begin
            changes = {changes, $sformatf(" %s=%h(expected %h)",
                                          address == 1 ? "STRIPES" : $sformatf("register%0d", address),
                                          response.data, expected[address])};
          end
        end
        if (changes != "")
          fail($sformatf("ring reset at offset %0d, phase %0d/%0d: registers changed:%s", offset, bin, phases, changes));

        // Recover with a normal write and read
        previous = written ^ 16'h0f0f;
        ring_check(1'b1, 8'h05, previous, previous, $sformatf("write SCRATCH after offset %0d", offset));
        ring_check(1'b0, 8'h05, 16'h0000, previous, $sformatf("read SCRATCH after offset %0d", offset));
        ring_check(1'b0, 8'h01, 16'h0000, expected[1], $sformatf("read STRIPES after offset %0d", offset));

        // Count stripes again after a failure, so that the next phase can fail too
        if (failures != failures_before) begin
          offset_failures++;
          run_cases('{"basic"}, 20000);
          ring_access(4'd0, 1'b0, 8'h01, 16'h0000, response, answered);
          expected = '{16'h4443, response.data, 16'h0020, 16'h0020, 16'h0000, 16'h0000, 16'h0000};
          if (response.data == 16'h0000)
            fail("STRIPES reads 0 after a stripe");
        end
      end
      $display("run %s: ring reset at offset %0d: %s, write performed in %0d and answered in %0d", test_name,
               offset, offset_failures == 0 ? $sformatf("ok in %0d phases", phases) : $sformatf("failed in %0d of %0d phases", offset_failures, phases),
               offset_written, offset_answered);

      // Check that the sweep starts before the access and ends after it
      if (offset == 0 && offset_written != 0)
        fail("write performed although the ring reset met its header");
      if (offset == span + 1 && offset_answered != phases)
        fail("write not answered although the ring reset followed its response");
      if (offset_failures != 0)
        failed_offsets = {failed_offsets, $sformatf(" %0d", offset)};
    end

    if (failed_offsets == "")
      $display("RING CUT PASS: offsets 0 to %0d, %0d clk phases each, no other register changed", span + 1, phases);
    else
      $display("RING CUT FAIL at offsets%s", failed_offsets);
  endtask

  task automatic run_random();
    string names [$];
    string pool [$];
    bit performed;
    logic [15:0] scratch;
    pool = '{"basic", "repeat_new", "collision", "same_set", "stash_full", "distinct_overflow",
             "empty_then_repeat", "short_then_repeat", "flagged_then_repeat", "distinct_256"};
    extra_gap_percent = random_range(0, 30);
    extra_gap_max = random_range(1, 40);
    withhold_percent = random_range(0, 10);
    unsolicited_percent = random_range(0, 10);
    offer_after_status = random_range(0, 1);
    scratch = 16'h0000;
    for (int index = 0; index < 8; index++)
      names.push_back(pool[random_range(0, pool.size() - 1)]);
    foreach (names[index])
      load_case(names[index]);
    while (expected_queue.size() != 0 && cycle < 90000) begin
      case (random_range(0, 3))
        0: begin
          scratch = 16'(random_next());
          ring_check(1'b1, 8'h05, scratch, scratch, "write SCRATCH");
        end
        1: ring_check(1'b0, 8'h05, 16'h0000, scratch, "read SCRATCH");
        2: ring_check(1'b0, 8'h00, 16'h0000, 16'h4443, "read ID");
        default: repeat (random_range(1, 50)) @(posedge ring_clk);
      endcase
    end
    wait_done(40000);
  endtask

  // Noisy idles before, between and after requests
  task automatic run_ring_idles();
    packet_t response;
    bit answered;
    logic [15:0] scratch;
    longint idle_bytes_before;
    longint idle_errors_before;

    load_case("basic");
    idle_bytes_before = ring_idle_bytes;
    idle_errors_before = ring_idle_errors;
    ring_idle_noise = 1'b1;
    $display("run %s: idles on ring_in now carry random bits 7:0", test_name);
    repeat (20) @(posedge ring_clk);

    // Access the lane with noisy gaps of random length
    for (int round = 0; round < 6; round++) begin
      scratch = 16'(random_next());
      ring_check(1'b1, 8'h05, scratch, scratch, "write SCRATCH between noisy idles");
      repeat (random_range(0, 10)) @(posedge ring_clk);
      ring_check(1'b0, 8'h05, 16'h0000, scratch, "read SCRATCH between noisy idles");
      repeat (random_range(0, 10)) @(posedge ring_clk);
      ring_check(1'b0, 8'h00, 16'h0000, 16'h4443, "read ID between noisy idles");
    end

    // Pass a request on to the next node
    ring_access(4'd3, 1'b1, 8'h05, 16'h1357, response, answered);
    if (!answered || response.header != 8'h42 || response.address != 8'h05 || response.data != 16'h1357)
      fail($sformatf("request with hop 3 between noisy idles came out as %h %h %h", response.header,
                     response.address, response.data));
    else
      $display("run %s: request with hop 3 passed on with hop 2", test_name);

    // Pass a response through
    ring_send(8'hc0, 8'h05, 16'h2468);
    repeat (4) @(posedge ring_clk);
    if (ring_received.size() != 1)
      fail("response between noisy idles did not pass through");
    else begin
      response = ring_received.pop_front();
      if (response.header != 8'hc0 || response.address != 8'h05 || response.data != 16'h2468)
        fail($sformatf("response between noisy idles came out as %h %h %h", response.header, response.address,
                       response.data));
      else
        $display("run %s: response passed through unchanged", test_name);
    end

    // Keep the noise on after the last request, then stop it
    repeat (40) @(posedge ring_clk);
    ring_idle_noise = 1'b0;
    @(posedge ring_clk);
    ring_in <= #(ring_drive_delay) 9'h000;
    wait_done(20000);

    if (ring_idle_errors == idle_errors_before)
      $display("RING IDLES PASS: %0d idle bytes at ring_out, every one 9'h000", ring_idle_bytes - idle_bytes_before);
    else
      $display("RING IDLES FAIL: %0d of %0d idle bytes at ring_out were not 9'h000",
               ring_idle_errors - idle_errors_before, ring_idle_bytes - idle_bytes_before);
  endtask

  // Resets across a ring access
  // A read of ID or a write of SCRATCH meets rst_n, ring_rst_n or both, asserted at one clk edge after
  // another from 8 ns before the node takes the header until its response is leaving the node. The count of
  // accesses answered since the crossing's last reset is made odd or even first, because a reset must
  // not turn a request toggle left at 1 into an answer.
  task automatic run_ring_access_resets();
    string kind_names [3];
    packet_t response;
    int answered_count;
    int normal_count;
    int in_reset_count;
    int lost_count;
    int reset_count;
    int ring_reset_length;
    int stride;
    int failures_before;
    int trials;
    int failed_trials;
    real header_time;
    real reset_time;
    real offset;
    real first_offset;
    logic [7:0] address;
    logic [15:0] scratch;
    logic [15:0] written;
    logic [15:0] expected;
    bit performed;
    string access_name;
    string parity_name;
    string what;
    string trial;
    string failed_offsets;
    string failed_groups;

    kind_names = '{"rst_n", "ring_rst_n", "both resets"};
    ring_quiet = 1'b1;
    trials = 0;
    failed_trials = 0;
    failed_groups = "";

    // Allow for the sweep's 420 resets
    watchdog_cycles = cycle + 300000;

    // Hold ring_rst_n 5 cycles at the lane port, which is the pin's minimum of 6 less the cycle that the
    // pin synchronizer can lose
    ring_reset_length = 5;

    // Start from both resets, so that the count of answered accesses is known
    fork
      core_reset_pulse(16);
      ring_reset_pulse(ring_reset_length);
    join
    repeat (10) @(posedge ring_clk);
    answered_count = 0;

    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int odd = 1; odd >= 0; odd--) begin
          access_name = write ? "write of SCRATCH" : "read of ID";
          parity_name = odd ? "odd" : "even";
          what = $sformatf("%s across a %s after an %s number of accesses", kind_names[kind], access_name, parity_name);
          normal_count = 0;
          in_reset_count = 0;
          lost_count = 0;
          reset_count = 0;
          failed_offsets = "";

          // Step through every clk edge for rst_n alone. ring_rst_n acts at ring edges only, so every fourth
          // clk edge is enough for it, and every second one with both resets.
          stride = kind == 0 ? 1 : kind == 1 ? 4 : 2;
          for (int step = 0; step < 60; step += stride) begin
            failures_before = failures;

            // Write SCRATCH, and read it back if the count needs one more access
            scratch = 16'(random_next()) | 16'h0001;
            ring_check(1'b1, 8'h05, scratch, scratch, "write SCRATCH before the access");
            answered_count++;
            if (answered_count % 2 != odd) begin
              ring_check(1'b0, 8'h05, 16'h0000, scratch, "read SCRATCH before the access");
              answered_count++;
            end

            // Send the access, and assert the reset step clk edges after a point 8 ns before the node takes the header
            address = write ? 8'h05 : 8'h00;
            written = ~scratch;
            expected = write ? written : 16'h4443;
            @(posedge ring_clk);
            header_time = $realtime + 8.0;
            fork
              ring_send({1'b0, 1'(write), 6'b000000}, address, written);
              begin
                repeat (step) @(posedge clk);
                fork
                  if (kind != 1)
                    core_reset_pulse(16);
                  if (kind != 0)
                    ring_reset_pulse(ring_reset_length);
                  begin
                    @(negedge rst_n or negedge ring_rst_n);
                    reset_time = $realtime;
                  end
                join
              end
            join
            repeat (30) @(posedge ring_clk);
            offset = reset_time - header_time;
            if (reset_count == 0)
              first_offset = offset;
            reset_count++;
            trials++;
            trial = $sformatf("%s, reset %0.1f ns after the header", what, offset);

            // Judge what came back: one whole response, normal or in reset, or none where ring_rst_n cut the access
            performed = 1'b0;
            if (ring_received.size() > 1)
              fail($sformatf("%s: %0d responses", trial, ring_received.size()));
            if (ring_received.size() == 0) begin
              lost_count++;
              if (kind == 0)
                fail($sformatf("%s: no response, although the ring kept running", trial));
            end
            else begin
              response = ring_received.pop_front();
              if (response.header == {1'b1, 1'(write), 6'b000000} && response.address == address
                  && response.data == expected) begin
                normal_count++;
                performed = 1'b1;
                if (kind != 0 && response.cycle > ring_reset_low_cycle + 2)
                  fail($sformatf("%s: response sent after ring_rst_n cut the access", trial));

                // The node holds the whole request 12 ns after the header, and the core can take it only
                // later, through a synchronizer. A core reset before then comes ahead of the access.
                if (kind != 1 && offset >= 0.0 && offset < 12.0)
                  fail($sformatf("%s: answered normally, although the core entered reset before the node held the whole request",
                                 trial));
              end
              else if (kind != 1 && response.header == {1'b1, 1'(write), 6'b100000} && response.address == address
                       && response.data == 16'h0000)
                in_reset_count++;
              else
                fail($sformatf("%s: response %h %h %h, expected %h %h %h%s", trial, response.header, response.address,
                               response.data, {1'b1, 1'(write), 6'b000000}, address, expected,
                               kind == 1 ? " or none" : $sformatf(", or %h %h 0000", {1'b1, 1'(write), 6'b100000}, address)));
              ring_received.delete();
            end

            // Read ID and SCRATCH once the node takes accesses again
            ring_check(1'b0, 8'h00, 16'h0000, 16'h4443, {"read ID after ", trial});
            if (kind != 1)
              ring_check(1'b0, 8'h05, 16'h0000, 16'h0000, {"read SCRATCH, cleared by rst_n, after ", trial});
            else if (write && !performed)
              ring_access_read_scratch_either(scratch, written);
            else
              ring_check(1'b0, 8'h05, 16'h0000, write ? written : scratch, {"read SCRATCH after ", trial});
            answered_count = 2;

            if (failures != failures_before) begin
              failed_trials++;
              failed_offsets = {failed_offsets, $sformatf(" %0.1f", offset)};
            end
          end

          $display("run %s: %s: %0d resets from %0.1f to %0.1f ns after the header, %0d answered normally, %0d in reset, %0d lost%s",
                   test_name, what, reset_count, first_offset, offset, normal_count, in_reset_count, lost_count,
                   failed_offsets == "" ? "" : {", failed at", failed_offsets, " ns"});
          if (failed_offsets != "")
            failed_groups = {failed_groups, "\n  ", what, ": at", failed_offsets, " ns"};
        end

    // Let the lane send its credits after the last core reset
    wait_initial_credits();
    ring_quiet = 1'b0;
    if (failed_trials == 0)
      $display("RING ACCESS RESETS PASS: %0d resets across an access, each answered by the rules", trials);
    else
      $display("RING ACCESS RESETS FAIL: %0d of %0d resets across an access broke the rules%s", failed_trials, trials,
               failed_groups);
  endtask

  // Stripes timed against the pipeline rules
  // Each case states its front end cycles by the pipeline rules: a cycle per row, a bubble per insert, a
  // stall for each heap candidate after a row's first, and the close word. In a stripe that ends flagged the
  // back end has only the status word to send, so from the stripe's first word to its status word the lane
  // may add only its fixed depth: the input register and queue, the hash, table read, compare and confirm
  // stages, the close record into the back end, the output queue and register, and the output credit loop,
  // which 40 cycles cover.
  int depth_cycles = 40;
  int cycle_failures = 0;

  task automatic check_stripe_cycles(string name, longint front_end_cycles);
    int stripe;
    longint cycles;
    stripe = stripes_loaded;
    run_cases('{name}, 20000);
    cycles = stripe_cycle_counts.exists(stripe) ? stripe_cycle_counts[stripe] : -1;
    if (cycles < 0) begin
      fail($sformatf("%s: no status word", name));
      cycle_failures++;
    end
    else if (cycles > front_end_cycles + depth_cycles) begin
      fail($sformatf("%s took %0d cycles from its first word to its status word, limit %0d (%0d in the front end and %0d of depth)",
                     name, cycles, front_end_cycles + depth_cycles, front_end_cycles, depth_cycles));
      cycle_failures++;
    end
    else
      $display("run %s: %s took %0d cycles, limit %0d", test_name, name, cycles, front_end_cycles + depth_cycles);

    // Let the table clear end before the next stripe's first word
    repeat (300) @(posedge clk);
  endtask

  // Rows after a flag
  // After its first flag a stripe makes no lookup, so each later row costs the one cycle that a row takes
  // in the front end.
  task automatic run_flag_lookups();
    int failures_before;
    failures_before = cycle_failures;
    check_stripe_cycles("stash_full_rows", 636);
    check_stripe_cycles("distinct_overflow_rows", 1065);
    check_stripe_cycles("rows_overflow_rows", 4697);
    if (cycle_failures == failures_before)
      $display("FLAG LOOKUPS PASS: rows after STASH_FULL, DISTINCT_OVERFLOW and ROWS_OVERFLOW cost a cycle each");
    else
      $display("FLAG LOOKUPS FAIL: %0d of 3 flagged stripes over their cycle limit", cycle_failures - failures_before);
  endtask

  // Rows with several heap candidates
  // A second heap candidate stalls the front end for one cycle, and every further candidate for one more.
  // In candidate_rows 600 rows have two or three candidates each, so a stall too many in each adds 600
  // cycles to the stripe, and a STASH_FULL flag at its last row leaves the back end only its status word.
  task automatic run_candidate_stalls();
    int failures_before;
    failures_before = cycle_failures;
    check_stripe_cycles("candidate_rows", 1625);
    if (cycle_failures == failures_before)
      $display("CANDIDATE STALLS PASS: rows with two and three heap candidates stall the front end one cycle for each after the first");
    else
      $display("CANDIDATE STALLS FAIL: rows with two and three heap candidates over their cycle limit");
  endtask

  // Names of the tests of a run, which the run's +test lists with commas between them
  function automatic void split_list(string text, ref string names [$]);
    int start;
    start = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  // Main sequence
  initial begin
    string tests [$];
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    split_list(test_list, tests);
    test_name = tests[0];
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    $display("run %s: seed %0d, clk period %0.3f ns", test_list, seed, clock_period);

    // Both resets from power-up
    // The pins are low from time 0, so edge 0 samples them, as for a pulse driven
    // after edge -1. Control outputs are then 0 from cycle 2.
    core_reset_low_cycle = -1;
    core_reset_high_cycle = 1000000;
    ring_reset_low_cycle = -1;
    ring_reset_high_cycle = 1000000;
    repeat (20) @(posedge clk);
    fork
      begin
        @(posedge ring_clk);
        ring_rst_n <= #(ring_drive_delay) 1'b1;
        ring_reset_high_cycle = ring_cycle;
        ring_reset_active = 1'b0;
      end
      begin
        @(posedge clk);
        rst_n <= #(drive_delay) 1'b1;
        core_reset_high_cycle = cycle;
        core_reset_active = 1'b0;
      end
    join
    if (tests[0] == "ring") begin
      repeat (8) @(posedge ring_clk);
      ring_check(1'b0, 8'h06, 16'h0000, 16'h0001, "read STATE during the table clear");
    end
    wait_initial_credits();

    // Run each listed test in turn
    foreach (tests[index]) begin
      test_name = tests[index];
      $display("run %s: test %0d of %0d", test_name, index + 1, tests.size());
      case (test_name)
        "basic": run_basic();
        "workload": run_workload();
        "collisions": run_collisions();
        "stash": run_stash();
        "overflow": run_overflow();
        "followups": run_followups();
        "back_to_back": run_back_to_back();
        "credits": run_credits();
        "ring": run_ring();
        "resets": run_resets();
        "ring_cut": run_ring_cut();
        "random": run_random();
        "ring_idles": run_ring_idles();
        "ring_access_resets": run_ring_access_resets();
        "flag_lookups": run_flag_lookups();
        "candidate_stalls": run_candidate_stalls();
        default: fail({"unknown test ", test_name});
      endcase
    end
    test_name = test_list;

    repeat (20) @(posedge ring_clk);
    if (ring_received.size() != 0)
      fail("unexpected ring packet at the end");
    unsolicited_percent = 0;
    burst_percent = 0;
    check_credit_balance("at the end of the run");
    $display("run %s: %0d results checked, %0d page bus cycles checked", test_name, results_checked, page_checks);
    finish_run();
  end

endmodule
