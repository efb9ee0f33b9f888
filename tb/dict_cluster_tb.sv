`timescale 1ns / 1ps
// Cluster testbench
module dict_cluster_tb;

  // Pins
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;
  logic         core_ready;
  logic [3:0]   str_in_valid = '0;
  logic [511:0] str_in_data = '0;
  logic [7:0]   str_in_credit;
  logic [1:0]   res_out_valid;
  logic [255:0] res_out_data;
  logic [5:0]   res_out_column;
  logic [3:0]   res_out_kind;
  logic [1:0]   res_out_last;
  logic [1:0]   res_out_credit = '0;
  logic [263:0] page_in = '0;
  logic [263:0] page_out;
  logic [8:0]   ring_in = '0;
  logic [8:0]   ring_out;

  dict_cluster dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_ready     (core_ready),
    .str_in_valid   (str_in_valid),
    .str_in_data    (str_in_data),
    .str_in_credit  (str_in_credit),
    .res_out_valid  (res_out_valid),
    .res_out_data   (res_out_data),
    .res_out_column (res_out_column),
    .res_out_kind   (res_out_kind),
    .res_out_last   (res_out_last),
    .res_out_credit (res_out_credit),
    .page_in        (page_in),
    .page_out       (page_out),
    .ring_in        (ring_in),
    .ring_out       (ring_out)
  );

  // Run settings
  string  test_name = "smoke";
  int     seed = 1;
  real    clock_period = 0.943;
  real    ring_phase = 1.3;

  // Inputs change after the clock edge, clear of the DUT's own gated and muxed clocks
  real    drive_delay = 0.15;
  real    ring_drive_delay = 0.5;
  longint watchdog_cycles = 200000;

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
  int     failures = 0;
  int     mismatches = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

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

  // Hop count of each lane: E0 to E3, then W3 to W0
  function automatic int hop_of_lane(int lane);
    return lane < 4 ? lane : 11 - lane;
  endfunction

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

  input_entry_t  input_queue [8][$];
  result_entry_t expected_queue [8][$];
  int            stripes_loaded [8];
  int            stripes_done [8];
  int            last_rows [8];
  int            last_distinct [8];
  int            last_flags [8];
  int            stripes_since_reset [8];
  longint        stripe_first_cycle [int];
  longint        stripe_cycle_counts [int];
  longint        stripe_cycles_max = 0;
  int            stripes_in_run = 0;
  int            results_checked = 0;
  int            lane_results [8];

  task automatic load_case(string name, int lane);
    int index;
    int stripe;
    int closes;
    int statuses;
    logic [127:0] word;
    for (index = 0; index < 8200; index++) begin
      input_lines[index] = '1;
      output_lines[index] = '1;
    end
    $readmemh({"tests/cases/", name, ".in.hex"}, input_lines);
    $readmemh({"tests/cases/", name, ".out.hex"}, output_lines);

    // Queue the words with the lane's column
    stripe = stripes_loaded[lane];
    index = 0;
    while (index < 8200 && input_lines[index][135:128] != 8'hff) begin
      word = input_lines[index][127:0];
      if (word[118:116] != 3'd0 && word[118:116] != 3'(lane))
        fail($sformatf("case %s carries column %0d, not %0d", name, word[118:116], lane));
      word[118:116] = 3'(lane);
      input_queue[lane].push_back('{input_lines[index][135:128], word, stripe});
      if (word[119])
        stripe++;
      index++;
    end
    closes = stripe - stripes_loaded[lane];

    // Queue the results
    stripe = stripes_loaded[lane];
    index = 0;
    while (index < 8200 && output_lines[index] != '1) begin
      expected_queue[lane].push_back('{output_lines[index][130:129], output_lines[index][128],
                                       output_lines[index][127:0], stripe});
      if (output_lines[index][128]) begin
        stripe++;
        last_rows[lane] = int'(output_lines[index][12:0]);
        last_distinct[lane] = int'(output_lines[index][24:16]);
        last_flags[lane] = int'(output_lines[index][34:32]);
      end
      index++;
    end
    statuses = stripe - stripes_loaded[lane];
    if (closes == 0 || closes != statuses)
      fail($sformatf("case %s: %0d close words against %0d status words", name, closes, statuses));
    stripes_loaded[lane] = stripes_loaded[lane] + closes;
    $display("run %s: loaded %s on lane %0d, %0d stripes", test_name, name, lane, closes);
  endtask

  function automatic int pending_words();
    int total;
    total = 0;
    for (int lane = 0; lane < 8; lane++)
      total = total + input_queue[lane].size();
    return total;
  endfunction

  function automatic int pending_results();
    int total;
    total = 0;
    for (int lane = 0; lane < 8; lane++)
      total = total + expected_queue[lane].size();
    return total;
  endfunction

  // Reset state seen at the pins
  // The pins are low from time 0, so edge 0 samples them, as for a pulse driven
  // after edge -1.
  bit     core_reset_active = 1'b1;
  longint core_reset_low_cycle = -1;
  longint core_reset_high_cycle = 64'd1_000_000_000;
  bit     ring_reset_active = 1'b1;
  longint ring_reset_low_cycle = -1;
  longint ring_reset_high_cycle = 64'd1_000_000_000;

  // Outputs are judged from the cycle in which the power-up reset has set them,
  // through the pin synchronizer and the reset tree. A netlist starts from random
  // flops, so before that no output has a value that the interface defines.
  longint core_defined_cycle = 5;
  longint ring_defined_cycle = 5;
  bit     early_close_word = 1'b0;

  // String driver
  int  input_credits [8];
  int  idle_cycles [8];
  int  extra_gap [8];
  int  extra_gap_percent = 0;
  int  extra_gap_max = 0;
  bit  feed_enable = 1'b1;
  bit  offer_after_status = 1'b0;
  int  rotate = 0;

  always @(posedge clk) begin
    int chosen [$];
    int slots [$];
    int slot;
    int lane;
    logic [3:0] valid_next;
    logic [511:0] data_next;
    chosen.delete();
    valid_next = 4'b0000;
    data_next = '0;

    // Count credits, cleared while core_ready is low
    for (lane = 0; lane < 8; lane++) begin
      if (str_in_credit[lane] && cycle >= core_defined_cycle) begin
        input_credits[lane]++;
        if (cycle >= core_reset_low_cycle + 6 && cycle <= core_reset_high_cycle + 256)
          fail($sformatf("string credit of lane %0d %0d cycles after reset release, before the table clear",
                         lane, cycle - core_reset_high_cycle));
        if (input_credits[lane] > 16)
          fail($sformatf("more than 16 string credits held for lane %0d", lane));
      end
      if (!core_ready)
        input_credits[lane] = 0;
    end

    // Close words that the cluster must ignore while core_ready is low
    if (early_close_word || (early_credit_offset >= 0 && cycle == core_reset_high_cycle + early_credit_offset)) begin
      valid_next = 4'b0001;
      data_next = {384'b0, 8'h00, 1'b1, 3'd0, 116'b0};
    end

    // Pick up to four lanes in rotation
    else if (core_ready && !core_reset_active && feed_enable) begin
      for (int step = 0; step < 8; step++) begin
        lane = (rotate + step) % 8;
        if (input_queue[lane].size() > 0 && input_credits[lane] > 0 && chosen.size() < 4
            && idle_cycles[lane] >= int'(input_queue[lane][0].gap) + extra_gap[lane]
            && (!offer_after_status || input_queue[lane][0].stripe <= stripes_done[lane]))
          chosen.push_back(lane);
      end
      rotate = (rotate + 1) % 8;
      slots = '{0, 1, 2, 3};
      slots.shuffle();
      foreach (chosen[index]) begin
        lane = chosen[index];
        slot = slots[index];
        valid_next[slot] = 1'b1;
        data_next[128 * slot +: 128] = input_queue[lane][0].word;
        input_credits[lane]--;
        if (!stripe_first_cycle.exists(lane * 100000 + input_queue[lane][0].stripe))
          stripe_first_cycle[lane * 100000 + input_queue[lane][0].stripe] = cycle;
        void'(input_queue[lane].pop_front());
        idle_cycles[lane] = -1;
        extra_gap[lane] = 0;
        if (extra_gap_percent > 0 && random_range(0, 99) < extra_gap_percent)
          extra_gap[lane] = random_range(1, extra_gap_max);
      end
    end
    for (lane = 0; lane < 8; lane++)
      idle_cycles[lane]++;
    str_in_valid <= #(drive_delay) valid_next;
    str_in_data <= #(drive_delay) data_next;
  end

  // Result monitor and output credits
  int     outstanding = 0;
  int     outstanding_limit = 32;
  int     withhold_cycles = 0;
  int     withhold_percent = 0;
  bit     grant_hold = 1'b0;
  int     early_credit_offset = -1;
  longint waiting_cycles = 0;
  int     dictionary_count [8];
  longint dictionary_first_cycle [8];
  longint dictionary_span [8];

  // Result rate at the pins while several lanes stream their dictionaries
  int     rate_lanes = 3;
  int     rate_min_per_1000 = 1400;
  bit     rate_enable = 1'b0;
  longint rate_cycles = 0;
  longint rate_results = 0;
  longint rate_first_cycle = -1;
  longint rate_last_cycle = -1;

  task automatic check_slot(int slot);
    int lane;
    logic [1:0] kind;
    logic last;
    logic [127:0] data;
    longint stripe_cycles;
    lane = int'(res_out_column[3 * slot +: 3]);
    kind = res_out_kind[2 * slot +: 2];
    last = res_out_last[slot];
    data = res_out_data[128 * slot +: 128];
    if (core_ready)
      outstanding--;
    if (kind == 2'd3)
      fail("result of kind 3");
    if (last != (kind == 2'd2))
      fail($sformatf("last flag %0d on a result of kind %0d", last, kind));
    if (expected_queue[lane].size() == 0) begin
      fail($sformatf("unexpected result in slot %0d for lane %0d, kind %0d data %h", slot, lane, kind, data));
      return;
    end
    if (kind !== expected_queue[lane][0].kind || last !== expected_queue[lane][0].last
        || data !== expected_queue[lane][0].data)
      fail_result($sformatf("lane %0d result %0d of stripe %0d in slot %0d: got kind %0d last %0d data %h, expected kind %0d last %0d data %h",
                            lane, lane_results[lane], expected_queue[lane][0].stripe, slot, kind, last, data,
                            expected_queue[lane][0].kind, expected_queue[lane][0].last,
                            expected_queue[lane][0].data));
    results_checked++;
    lane_results[lane]++;
    if (kind == 2'd0) begin
      if (dictionary_count[lane] == 0)
        dictionary_first_cycle[lane] = cycle;
      dictionary_count[lane]++;
      dictionary_span[lane] = cycle - dictionary_first_cycle[lane] + 1;
    end
    if (expected_queue[lane][0].last) begin
      stripe_cycles = 0;
      if (stripe_first_cycle.exists(lane * 100000 + expected_queue[lane][0].stripe))
        stripe_cycles = cycle - stripe_first_cycle[lane * 100000 + expected_queue[lane][0].stripe];
      if (stripe_cycles > stripe_cycles_max)
        stripe_cycles_max = stripe_cycles;
      stripe_cycle_counts[lane * 100000 + expected_queue[lane][0].stripe] = stripe_cycles;
      stripes_in_run++;
      $display("run %s: lane %0d stripe %0d ok, %0d cycles, status %h", test_name, lane,
               expected_queue[lane][0].stripe + 1, stripe_cycles, data[63:0]);
      if (dictionary_count[lane] >= 64)
        $display("run %s: lane %0d sent %0d dictionary entries in %0d cycles", test_name, lane,
                 dictionary_count[lane], dictionary_span[lane]);
      dictionary_count[lane] = 0;
      stripes_done[lane] = expected_queue[lane][0].stripe + 1;
    end
    void'(expected_queue[lane].pop_front());
  endtask

  always @(posedge clk) begin
    int grants;
    int streaming;

    // Count lanes between their first and last dictionary entry at the pins
    streaming = 0;
    for (int lane = 0; lane < 8; lane++)
      if (dictionary_count[lane] > 0 && expected_queue[lane].size() > 0 && expected_queue[lane][0].kind == 2'd0)
        streaming++;
    if (rate_enable && streaming >= rate_lanes && cycle >= core_defined_cycle) begin
      if (rate_first_cycle < 0)
        rate_first_cycle = cycle;
      rate_last_cycle = cycle;
      rate_cycles++;
      rate_results = rate_results + int'(res_out_valid[0]) + int'(res_out_valid[1]);
    end

    // Check the two slots, slot 0 first
    if (res_out_valid[0] && cycle >= core_defined_cycle)
      check_slot(0);
    if (res_out_valid[1] && cycle >= core_defined_cycle)
      check_slot(1);
    if (outstanding < 0) begin
      fail("result sent without an output credit");
      outstanding = 0;
    end
    if ((res_out_valid != 2'b00 || str_in_credit != 8'h00) && cycle >= core_reset_low_cycle + 6
        && cycle <= core_reset_high_cycle + 1)
      fail($sformatf("result valid %b or string credit %b during core reset", res_out_valid, str_in_credit));

    // Counts cleared while core_ready is low
    if (!core_ready)
      outstanding = 0;

    // Grant credits
    if (withhold_cycles > 0)
      withhold_cycles--;
    else if (withhold_percent > 0 && random_range(0, 999) < withhold_percent)
      withhold_cycles = random_range(40, 400);
    if (withhold_cycles > 0 && pending_results() > 0)
      waiting_cycles++;
    grants = 0;
    if (early_credit_offset >= 0 && cycle == core_reset_high_cycle + early_credit_offset)
      grants = 1;
    else if (early_credit_offset >= 0 && cycle == core_reset_high_cycle + early_credit_offset + 1)
      grants = 1;
    else if (core_ready && !core_reset_active && !grant_hold && withhold_cycles == 0) begin
      if (outstanding + 2 <= outstanding_limit)
        grants = 2;
      else if (outstanding + 1 <= outstanding_limit)
        grants = 1;
      if (withhold_percent > 0)
        grants = random_range(0, grants);
    end
    if (grants == 2)
      res_out_credit <= #(drive_delay) 2'b11;
    else if (grants == 1)
      res_out_credit <= #(drive_delay) random_range(0, 1) == 1 ? 2'b10 : 2'b01;
    else
      res_out_credit <= #(drive_delay) 2'b00;
    if (core_ready || cycle == core_reset_high_cycle + early_credit_offset + 1)
      outstanding = outstanding + grants;

    // Flush after a core reset asserts
    if (cycle == core_reset_low_cycle + 8) begin
      for (int lane = 0; lane < 8; lane++) begin
        input_queue[lane].delete();
        expected_queue[lane].delete();
        stripes_done[lane] = stripes_loaded[lane];
        dictionary_count[lane] = 0;
      end
      stripe_first_cycle.delete();
    end
  end

  // core_ready during and after a core reset
  logic core_ready_previous = 1'b0;

  always @(posedge clk) begin
    core_ready_previous <= core_ready;
    if (core_ready && !core_ready_previous)
      $display("run %s: core_ready rose in cycle %0d, %0d cycles after the rst_n pin rose", test_name, cycle - 1,
               cycle - 1 - core_reset_high_cycle);
    if (!core_ready && core_ready_previous)
      $display("run %s: core_ready fell in cycle %0d, %0d cycles after the rst_n pin fell", test_name, cycle - 1,
               cycle - 1 - core_reset_low_cycle);
    if (cycle >= core_reset_low_cycle + 6 && cycle <= core_reset_high_cycle + 5 && core_ready)
      fail("core_ready high during core reset");
    if (cycle == core_reset_high_cycle + 6 && !core_ready)
      fail("core_ready not high in the cycle after clk edge 4");
  end

  // scan_out is not judged. The RTL ties it to 0, but in a netlist it shows the
  // last flop of its chain, which is free in functional mode.

  // Page bus, 4 cycles in each half
  logic [263:0] page_history [0:3];
  longint       page_checks = 0;
  bit           page_random = 1'b1;
  longint       page_marker_cycle = -1;
  int           west_latency = -1;
  int           east_latency = -1;

  always @(posedge clk) begin
    if (cycle >= 6) begin
      if (page_out[131:0] !== page_history[3][131:0])
        fail($sformatf("page_out west half %h, expected %h", page_out[131:0], page_history[3][131:0]));
      if (page_out[263:132] !== page_history[3][263:132])
        fail($sformatf("page_out east half %h, expected %h", page_out[263:132], page_history[3][263:132]));
      page_checks++;
    end
    page_history[0] <= page_in;
    page_history[1] <= page_history[0];
    page_history[2] <= page_history[1];
    page_history[3] <= page_history[2];
    if (page_marker_cycle >= 0 && page_out[131:0] == 132'ha5a5a && west_latency < 0)
      west_latency = int'(cycle - 1 - page_marker_cycle);
    if (page_marker_cycle >= 0 && page_out[263:132] == 132'h5a5a5 && east_latency < 0)
      east_latency = int'(cycle - 1 - page_marker_cycle);
    if (page_random)
      page_in <= #(drive_delay) 264'({random_next(), random_next(), random_next(), random_next(), random_next(),
                                      random_next(), random_next(), random_next(), random_next()} >> 24);
    else if (cycle == page_marker_cycle)
      page_in <= #(drive_delay) {132'h5a5a5, 132'ha5a5a};
    else
      page_in <= #(drive_delay) '0;
  end

  // Ring monitor
  typedef struct {
    logic [7:0]  header;
    logic [7:0]  address;
    logic [15:0] data;
    longint      cycle;
  } packet_t;

  packet_t    ring_received [$];
  logic [7:0] ring_bytes [0:3];
  int         ring_byte_count = 0;
  longint     ring_idle_bytes = 0;
  longint     ring_idle_errors = 0;

  // ring_out reads 9'h000 from the fifth ring_clk edge that samples ring_rst_n low until the release, and
  // is never unknown from the release on. Both ends count edges at the pin, not the design's own delay.
  always @(posedge ring_clk) begin
    if (ring_cycle < ring_defined_cycle) begin
      ring_byte_count = 0;
    end
    else if (ring_cycle >= ring_reset_low_cycle + 6 && ring_cycle <= ring_reset_high_cycle + 1) begin
      if (ring_out !== 9'h000)
        fail($sformatf("ring_out %h during ring reset", ring_out));
      ring_byte_count = 0;
    end
    else if ($isunknown(ring_out)) begin
      fail($sformatf("ring_out %h unknown", ring_out));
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
      if (ring_byte_count != 0 && ring_byte_count != 4 && ring_cycle > ring_reset_low_cycle + 6)
        fail($sformatf("ring packet of %0d bytes", ring_byte_count));
      ring_byte_count = 0;
    end
  end

  // Ring master
  longint ring_sent_cycle = 0;
  bit     ring_sending = 1'b0;
  bit     ring_idle_noise = 1'b0;
  bit     ring_quiet = 1'b0;

  // Drive idles with bit 8 clear and random bits 7:0, which the cluster must not pass on
  always @(posedge ring_clk)
    if (ring_idle_noise && !ring_sending)
      ring_in <= #(ring_drive_delay) {1'b0, 8'(random_range(1, 255))};

  task automatic ring_drive(logic [7:0] header, logic [7:0] address, logic [15:0] data);
    ring_sending = 1'b1;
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

  task automatic ring_send(logic [7:0] header, logic [7:0] address, logic [15:0] data);
    ring_sending = 1'b1;
    @(posedge ring_clk);
    ring_drive(header, address, data);
  endtask

  task automatic ring_wait(output packet_t response, output bit answered, input int timeout);
    int waited;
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

  task automatic ring_access(input logic [3:0] hop, input bit write, input logic [7:0] address,
                             input logic [15:0] data, output packet_t response, output bit answered);
    if (ring_received.size() != 0) begin
      fail($sformatf("unexpected ring packet, header %h", ring_received[0].header));
      ring_received.delete();
    end
    ring_send({1'b0, write, 2'b00, hop}, address, data);
    ring_wait(response, answered, 300);
    if (answered && response.cycle < ring_sent_cycle + 21)
      fail($sformatf("ring response after %0d ring cycles, the ring has 18 registers",
                     response.cycle - ring_sent_cycle - 4));
  endtask

  // Access that must be answered normally
  task automatic ring_check(input int lane, input bit write, input logic [7:0] address, input logic [15:0] data,
                            input logic [15:0] expected, input string what);
    packet_t response;
    bit answered;
    ring_access(4'(hop_of_lane(lane)), write, address, data, response, answered);
    if (!answered)
      fail($sformatf("ring lane %0d %s: no response", lane, what));
    else if (response.header != {1'b1, write, 6'b000000} || response.address != address
             || response.data != expected)
      fail($sformatf("ring lane %0d %s: response %h %h %h, expected %h %h %h", lane, what, response.header,
                     response.address, response.data, {1'b1, write, 6'b000000}, address, expected));
    else if (!ring_quiet)
      $display("run %s: ring lane %0d %s ok, %h", test_name, lane, what, response.data);
  endtask

  // Access that must be answered with core_in_reset
  task automatic ring_check_in_reset(input int lane, input bit write, input logic [7:0] address,
                                     input logic [15:0] data, input string what);
    packet_t response;
    bit answered;
    ring_access(4'(hop_of_lane(lane)), write, address, data, response, answered);
    if (!answered)
      fail($sformatf("ring lane %0d %s: no response", lane, what));
    else if (response.header != {1'b1, write, 6'b100000} || response.address != address
             || response.data != 16'h0000)
      fail($sformatf("ring lane %0d %s: response %h %h %h, expected core_in_reset", lane, what, response.header,
                     response.address, response.data));
    else
      $display("run %s: ring lane %0d %s answered core_in_reset", test_name, lane, what);
  endtask

  // Response that may meet the end of a reset: in-reset answer or a normal one
  task automatic check_either(input packet_t response, input bit answered, input int lane, input bit write,
                              input logic [7:0] address, input logic [15:0] expected, input string what);
    if (!answered)
      fail($sformatf("ring lane %0d %s: no response", lane, what));
    else if (response.header == {1'b1, write, 6'b100000} && response.address == address
             && response.data == 16'h0000)
      $display("run %s: ring lane %0d %s answered core_in_reset", test_name, lane, what);
    else if (response.header == {1'b1, write, 6'b000000} && response.address == address
             && response.data == expected)
      $display("run %s: ring lane %0d %s performed, %h", test_name, lane, what, response.data);
    else
      fail($sformatf("ring lane %0d %s: response %h %h %h", lane, what, response.header, response.address,
                     response.data));
  endtask

  // Resets, changed between clock edges because the pins are asynchronous
  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #(clock_period / 4.0);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_low_cycle = cycle - 1;
    core_reset_high_cycle = 64'd1_000_000_000;
    repeat (length) @(posedge clk);
    #(clock_period / 4.0);
    rst_n = 1'b1;
    core_reset_high_cycle = cycle - 1;
    core_reset_active = 1'b0;
    $display("run %s: core reset for %0d cycles, released in cycle %0d", test_name, length, core_reset_high_cycle);
  endtask

  // Hold ring_rst_n at least 6 ring_clk cycles, so that the pin is still low at the fifth edge that
  // samples it, from which ring_out must read 9'h000
  int ring_reset_minimum = 6;

  task automatic ring_reset_pulse(int length);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    ring_reset_active = 1'b1;
    ring_reset_low_cycle = ring_cycle - 1;
    ring_reset_high_cycle = 64'd1_000_000_000;
    repeat (length) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    ring_reset_high_cycle = ring_cycle - 1;
    ring_reset_active = 1'b0;
    $display("run %s: ring reset for %0d ring cycles", test_name, length);
  endtask

  // Initial credits of every lane after a core reset
  task automatic wait_initial_credits();
    longint start;
    bit complete;
    start = cycle;
    complete = 1'b0;
    while (!complete && cycle < start + 2000) begin
      @(posedge clk);
      complete = 1'b1;
      for (int lane = 0; lane < 8; lane++)
        if (input_credits[lane] < 16)
          complete = 1'b0;
    end
    repeat (20) @(posedge clk);
    for (int lane = 0; lane < 8; lane++)
      if (input_credits[lane] != 16)
        fail($sformatf("%0d initial string credits for lane %0d, expected 16", input_credits[lane], lane));
    $display("run %s: 16 initial credits on every lane at cycle %0d", test_name, cycle);
  endtask

  // Wait for every queued word and result
  task automatic wait_done(longint limit);
    longint start;
    start = cycle;
    while ((pending_words() != 0 || pending_results() != 0) && cycle < start + limit)
      @(posedge clk);
    if (pending_words() != 0 || pending_results() != 0)
      fail($sformatf("%0d words unsent and %0d results missing after %0d cycles", pending_words(),
                     pending_results(), limit));
    repeat (40) @(posedge clk);
    for (int lane = 0; lane < 8; lane++)
      if (input_credits[lane] != 16)
        fail($sformatf("%0d string credits held for lane %0d when idle, expected 16", input_credits[lane], lane));
  endtask

  task automatic check_dictionary_rate(int lane, int limit);
    if (dictionary_span[lane] > limit)
      fail($sformatf("lane %0d took %0d cycles for its dictionary, limit %0d", lane, dictionary_span[lane], limit));
  endtask

  task automatic check_result_rate();
    longint rate;
    rate = rate_cycles > 0 ? rate_results * 1000 / rate_cycles : 0;
    $display("run %s: %0d results in %0d cycles with %0d or more lanes streaming, cycles %0d to %0d", test_name,
             rate_results, rate_cycles, rate_lanes, rate_first_cycle, rate_last_cycle);
    $display("FIGURE results_per_1000_cycles %0d", rate);
    if (rate_cycles < 256)
      fail($sformatf("only %0d cycles with %0d or more lanes streaming, too few to measure", rate_cycles,
                     rate_lanes));
    else if (rate < rate_min_per_1000)
      fail($sformatf("%0d results per 1000 cycles while %0d or more lanes stream, required %0d", rate,
                     rate_lanes, rate_min_per_1000));
  endtask

  // Runs
  task automatic run_smoke();
    for (int lane = 0; lane < 8; lane++)
      load_case($sformatf("cluster_short_c%0d", lane), lane);
    wait_done(20000);
  endtask

  task automatic run_workload();
    offer_after_status = 1'b1;
    load_case("workload_1", 7);
    load_case("workload_2", 7);
    wait_done(40000);
    $display("FIGURE stripe_cycles %0d", stripe_cycles_max);
  endtask

  // Rows with several heap candidates
  // A second heap candidate stalls a lane's front end for one cycle, and every further candidate for one
  // more. The case candidate_rows states its front end cycles by the pipeline rules (a cycle per row, a
  // bubble per insert, a stall for each heap candidate after a row's first, and the close word); 600 of its
  // rows have two or three candidates, and a STASH_FULL flag at its last row leaves the lane's back end only
  // its status word. From the first word at the string pins to the status word at the result pins the
  // stripe may add the lane's fixed depth, which the lane testbench bounds at 40 cycles, and the string and
  // result paths of the spine, at most 6 cycles each.
  task automatic check_candidate_stalls(int lane);
    int     front_end_cycles = 1625;
    int     lane_depth_cycles = 40;
    int     spine_cycles = 6 + 6;
    int     stripe;
    longint cycles;
    longint limit;
    stripe = lane * 100000 + stripes_loaded[lane];
    limit = front_end_cycles + lane_depth_cycles + spine_cycles;
    load_case("candidate_rows", lane);
    wait_done(20000);
    cycles = stripe_cycle_counts.exists(stripe) ? stripe_cycle_counts[stripe] : -1;
    if (cycles < 0)
      fail($sformatf("candidate_rows on lane %0d: no status word", lane));
    else if (cycles > limit)
      fail($sformatf("candidate_rows on lane %0d took %0d cycles from its first word to its status word, limit %0d (%0d in the front end, %0d of lane depth, %0d in the spine)",
                     lane, cycles, limit, front_end_cycles, lane_depth_cycles, spine_cycles));
    else
      $display("run %s: candidate_rows on lane %0d took %0d cycles, limit %0d", test_name, lane, cycles, limit);
  endtask

  task automatic run_one_lane();
    load_case("distinct_256", 5);
    wait_done(20000);
    check_dictionary_rate(5, 256 + 16);
    load_case("distinct_256", 3);
    wait_done(20000);
    check_dictionary_rate(3, 256 + 16);
    check_candidate_stalls(7);
  endtask

  task automatic run_three_lanes();
    load_case("distinct_256", 0);
    load_case("distinct_256", 3);
    load_case("distinct_256", 6);
    load_case("basic", 0);
    load_case("same_set", 3);
    load_case("collision", 6);
    rate_enable = 1'b1;
    wait_done(40000);
    rate_enable = 1'b0;
    check_result_rate();
  endtask

  task automatic run_eight_lanes();
    for (int lane = 0; lane < 8; lane++)
      load_case($sformatf("workload_%0d", lane + 1), lane);
    rate_enable = 1'b1;
    wait_done(60000);
    rate_enable = 1'b0;
    check_result_rate();
  endtask

  task automatic run_lane_after_idle();
    load_case("distinct_256", 2);
    load_case("basic", 6);
    wait_done(20000);
    repeat (200) @(posedge clk);
    load_case("distinct_256", 4);
    wait_done(20000);
    check_dictionary_rate(4, 256 + 16);
    load_case("short_then_repeat", 2);
    load_case("distinct_256", 7);
    wait_done(20000);
    check_dictionary_rate(7, 256 + 16);
  endtask

  task automatic run_ring();
    string names [8];
    packet_t response;
    bit answered;

    // Identity and scratch of every lane
    for (int lane = 0; lane < 8; lane++)
      ring_check(lane, 1'b0, 8'h00, 16'h0000, 16'h4443, "read ID");
    for (int lane = 0; lane < 8; lane++)
      ring_check(lane, 1'b1, 8'h05, 16'h1000 + 16'(lane * 16'h0111), 16'h1000 + 16'(lane * 16'h0111),
                 "write SCRATCH");
    for (int lane = 0; lane < 8; lane++)
      ring_check(lane, 1'b0, 8'h05, 16'h0000, 16'h1000 + 16'(lane * 16'h0111), "read SCRATCH");
    ring_check(2, 1'b0, 8'h09, 16'h0000, 16'h0000, "read address 09");

    // Hop counts beyond the last lane
    for (int hop = 8; hop < 16; hop = hop + 7) begin
      ring_send({4'b0100, 4'(hop)}, 8'h05, 16'habcd);
      ring_wait(response, answered, 100);
      if (!answered)
        fail($sformatf("request with hop %0d did not come back", hop));
      else if (response.header != {4'b0100, 4'(hop - 8)} || response.address != 8'h05 || response.data != 16'habcd)
        fail($sformatf("request with hop %0d came back as %h %h %h", hop, response.header, response.address,
                       response.data));
      else if (response.cycle != ring_sent_cycle + 21)
        fail($sformatf("request with hop %0d came back after %0d ring cycles, expected 17", hop,
                       response.cycle - ring_sent_cycle - 4));
      else
        $display("run %s: request with hop %0d came back unanswered through 18 registers", test_name, hop);
    end
    for (int lane = 0; lane < 8; lane++)
      ring_check(lane, 1'b0, 8'h05, 16'h0000, 16'h1000 + 16'(lane * 16'h0111), "read SCRATCH kept");

    // Each lane by its last row count
    names = '{"basic", "repeat_new", "collision", "same_set", "stash_full", "distinct_overflow",
              "empty_then_repeat", "short_then_repeat"};
    for (int lane = 0; lane < 8; lane++)
      load_case(names[lane], lane);
    wait_done(20000);
    for (int lane = 0; lane < 8; lane++)
      ring_check(lane, 1'b0, 8'h02, 16'h0000, 16'(last_rows[lane]), "read LAST_ROWS");
    run_lane_cases_and_registers();
  endtask

  task automatic run_resets();
    packet_t response;
    bit answered;
    longint point;

    // Core reset alone in mid-traffic, with a ring read during it
    for (int lane = 0; lane < 8; lane++)
      ring_check(lane, 1'b1, 8'h05, 16'h7000 + 16'(lane), 16'h7000 + 16'(lane), "write SCRATCH");
    load_case("distinct_256", 1);
    load_case("distinct_256", 6);
    load_case("basic", 3);
    while (results_checked < 100)
      @(posedge clk);
    early_credit_offset = 4;
    fork
      core_reset_pulse(300);
      begin
        repeat (2) @(posedge clk);
        grant_hold = 1'b1;
        repeat (60) @(posedge clk);
        ring_check_in_reset(6, 1'b0, 8'h00, 16'h0000, "read ID in core reset");
        ring_check_in_reset(1, 1'b1, 8'h05, 16'h1234, "write SCRATCH in core reset");
      end
      begin
        repeat (280) @(posedge clk);
        early_close_word = 1'b1;
        repeat (10) @(posedge clk);
        early_close_word = 1'b0;
      end
    join

    // One credit in the first cycle of core_ready, one ignored before it
    wait_initial_credits();
    if (outstanding != 1)
      fail($sformatf("%0d output credits after the first cycle of core_ready, expected 1", outstanding));
    results_checked = 0;
    load_case("repeat_new", 0);
    wait_first_result_only();
    grant_hold = 1'b0;
    early_credit_offset = -1;
    wait_done(20000);
    for (int lane = 0; lane < 8; lane++)
      ring_check(lane, 1'b0, 8'h05, 16'h0000, 16'h0000, "read SCRATCH after core reset");

    // Ring reset alone in the middle of a transfer after three accesses
    load_case("basic", 4);
    load_case("same_set", 5);
    ring_check(5, 1'b1, 8'h05, 16'h2222, 16'h2222, "write SCRATCH");
    ring_check(5, 1'b0, 8'h05, 16'h0000, 16'h2222, "read SCRATCH");
    fork
      ring_send({4'b0100, 4'(hop_of_lane(5))}, 8'h05, 16'h5555);
      begin
        repeat (5) @(posedge ring_clk);
        ring_reset_pulse(ring_reset_minimum);
      end
    join

    // A packet sampled by edges 0 to 3 is dropped
    ring_drive({4'b0000, 4'(hop_of_lane(5))}, 8'h00, 16'h0000);
    ring_wait(response, answered, 60);
    if (answered)
      fail($sformatf("packet sent before ring edge 4 was answered: %h %h %h", response.header, response.address,
                     response.data));
    else
      $display("run %s: packet before ring edge 4 dropped", test_name);
    ring_check(5, 1'b0, 8'h05, 16'h0000, 16'h2222, "read SCRATCH after ring reset");

    // A packet sampled at edge 4 is taken
    ring_reset_pulse(ring_reset_minimum);
    repeat (4) @(posedge ring_clk);
    ring_drive({4'b0000, 4'(hop_of_lane(0))}, 8'h00, 16'h0000);
    ring_wait(response, answered, 300);
    check_either(response, answered, 0, 1'b0, 8'h00, 16'h4443, "read ID from ring edge 4");
    wait_done(20000);
    ring_check(4, 1'b0, 8'h01, 16'h0000, 16'h0005, "read STRIPES, strings unaffected by ring reset");

    // Both resets at minimum length from random points
    for (int round = 0; round < 2; round++) begin
      load_case("basic", random_range(0, 7));
      load_case("distinct_256", random_range(0, 7));
      point = cycle + random_range(20, 2500);
      while (cycle < point)
        @(posedge clk);
      early_credit_offset = 4;
      fork
        ring_send({4'b0000, 4'(random_range(0, 7))}, 8'h05, 16'h0000);
        begin
          repeat (random_range(0, 6)) @(posedge ring_clk);
          ring_reset_pulse(ring_reset_minimum);
        end
        begin
          repeat (random_range(0, 30)) @(posedge clk);
          core_reset_pulse(16);
        end
      join
      repeat (40) @(posedge ring_clk);
      while (ring_received.size() != 0) begin
        if (ring_received[0].header[7:6] != 2'b10 || ring_received[0].address != 8'h05
            || ring_received[0].data != 16'h0000)
          fail($sformatf("response %h %h %h around both resets", ring_received[0].header,
                         ring_received[0].address, ring_received[0].data));
        void'(ring_received.pop_front());
      end
      wait_initial_credits();
      early_credit_offset = -1;
      ring_check(random_range(0, 7), 1'b0, 8'h05, 16'h0000, 16'h0000, "read SCRATCH after both resets");
      load_case("repeat_new", random_range(0, 7));
      load_case("collision", random_range(0, 7));
      wait_done(20000);
    end

    // Both resets ending together, then ring bytes and credits in their first cycle
    // Start the core reset two ring cycles late, so that it ends with the longer ring reset
    early_credit_offset = 4;
    fork
      ring_reset_pulse(ring_reset_minimum);
      begin
        repeat (2) @(posedge ring_clk);
        core_reset_pulse(16);
      end
    join
    repeat (4) @(posedge ring_clk);
    ring_drive({4'b0000, 4'(hop_of_lane(7))}, 8'h00, 16'h0000);
    ring_wait(response, answered, 300);
    check_either(response, answered, 7, 1'b0, 8'h00, 16'h4443, "read ID from ring edge 4 after both resets");
    wait_initial_credits();
    early_credit_offset = -1;
    run_smoke();
  endtask

  // Stripe registers and STATE of every lane
  task automatic check_lane_registers(string when);
    for (int lane = 0; lane < 8; lane++) begin
      ring_check(lane, 1'b0, 8'h01, 16'h0000, 16'(stripes_since_reset[lane]), {"read STRIPES ", when});
      ring_check(lane, 1'b0, 8'h02, 16'h0000, 16'(last_rows[lane]), {"read LAST_ROWS ", when});
      ring_check(lane, 1'b0, 8'h03, 16'h0000, 16'(last_distinct[lane]), {"read LAST_DISTINCT ", when});
      ring_check(lane, 1'b0, 8'h04, 16'h0000, 16'(last_flags[lane]), {"read LAST_FLAGS ", when});
      ring_check(lane, 1'b0, 8'h06, 16'h0000, 16'h0000, {"read STATE ", when});
    end
  endtask

  // Every lane through the lane cases, each in its own order
  task automatic run_lane_cases_and_registers();
    string names [$];
    names = '{"collision", "collision_stash", "stash_repeat", "stash_full", "same_set", "basic",
              "flagged_then_repeat", "repeat_new", "short_then_repeat", "empty_then_repeat"};
    for (int lane = 0; lane < 8; lane++) begin
      stripes_since_reset[lane] = 0;
      for (int index = 0; index < names.size(); index++)
        load_case(names[(index + lane) % names.size()], lane);
      stripes_since_reset[lane] = stripes_loaded[lane];
    end
    wait_done(40000);
    check_lane_registers("after the lane cases");

    // Saturated row count on every lane
    for (int lane = 0; lane < 8; lane++)
      load_case("rows_saturate", lane);
    wait_done(40000);
    for (int lane = 0; lane < 8; lane++)
      stripes_since_reset[lane] = stripes_loaded[lane];
    check_lane_registers("after 8,191 rows");

    // Core reset clears every stripe register
    core_reset_pulse(16);
    wait_initial_credits();
    for (int lane = 0; lane < 8; lane++) begin
      stripes_since_reset[lane] = 0;
      last_rows[lane] = 0;
      last_distinct[lane] = 0;
      last_flags[lane] = 0;
    end
    check_lane_registers("after core reset");
    run_smoke();
  endtask

  // With one credit, exactly one result leaves
  task automatic wait_first_result_only();
    longint start;
    start = cycle;
    while (results_checked == 0 && cycle < start + 3000)
      @(posedge clk);
    if (results_checked == 0)
      fail("no result with the credit granted in the first cycle of core_ready");
    repeat (200) @(posedge clk);
    if (results_checked != 1)
      fail($sformatf("%0d results with one credit", results_checked));
    else
      $display("run %s: one result for the one credit granted in the first cycle of core_ready", test_name);
  endtask

  task automatic run_page();

    // Marker through each half
    page_marker_cycle = cycle + 20;
    page_random = 1'b0;
    repeat (40) @(posedge clk);
    $display("run %s: page bus latency west %0d, east %0d cycles", test_name, west_latency, east_latency);
    if (west_latency != 4 || east_latency != 4)
      fail("page bus latency is not 4 cycles in both halves");
    page_random = 1'b1;

    // Through both resets with traffic
    load_case("basic", 2);
    load_case("basic", 5);
    repeat (300) @(posedge clk);
    fork
      core_reset_pulse(40);
      ring_reset_pulse(6);
    join
    wait_initial_credits();
    run_smoke();
  endtask

  task automatic run_credits();
    extra_gap_percent = 20;
    extra_gap_max = 20;
    withhold_percent = 15;
    outstanding_limit = 6;
    load_case("distinct_256", 0);
    load_case("distinct_256", 5);
    load_case("short_then_repeat", 3);
    load_case("basic", 7);
    load_case("flagged_then_repeat", 2);
    load_case("collision", 4);
    wait_done(60000);
    outstanding_limit = 255;
    withhold_percent = 0;
    load_case("distinct_256", 1);
    load_case("distinct_256", 6);
    wait_done(20000);
    $display("run %s: %0d cycles with results waiting for a credit", test_name, waiting_cycles);
  endtask

  // Noisy idles before, between and after requests
  task automatic run_ring_idles();
    packet_t response;
    bit answered;
    logic [15:0] scratch [8];
    longint idle_bytes_before;
    longint idle_errors_before;

    load_case("basic", 3);
    load_case("repeat_new", 6);
    idle_bytes_before = ring_idle_bytes;
    idle_errors_before = ring_idle_errors;
    ring_idle_noise = 1'b1;
    $display("run %s: idles on ring_in now carry random bits 7:0", test_name);
    repeat (20) @(posedge ring_clk);

    // Access every lane with noisy gaps of random length
    for (int lane = 0; lane < 8; lane++) begin
      scratch[lane] = 16'(random_next());
      ring_check(lane, 1'b1, 8'h05, scratch[lane], scratch[lane], "write SCRATCH between noisy idles");
      repeat (random_range(0, 10)) @(posedge ring_clk);
    end
    for (int lane = 0; lane < 8; lane++) begin
      ring_check(lane, 1'b0, 8'h05, 16'h0000, scratch[lane], "read SCRATCH between noisy idles");
      repeat (random_range(0, 10)) @(posedge ring_clk);
      ring_check(lane, 1'b0, 8'h00, 16'h0000, 16'h4443, "read ID between noisy idles");
    end

    // Send a request past the last lane, which comes back unanswered
    ring_send(8'h49, 8'h05, 16'habcd);
    ring_wait(response, answered, 100);
    if (!answered || response.header != 8'h41 || response.address != 8'h05 || response.data != 16'habcd)
      fail($sformatf("request with hop 9 between noisy idles came back as %h %h %h", response.header,
                     response.address, response.data));
    else
      $display("run %s: request with hop 9 came back unanswered with hop 1", test_name);

    // Reset the ring while the noise goes on
    ring_reset_pulse(ring_reset_minimum);
    repeat (20) @(posedge ring_clk);
    ring_check(5, 1'b0, 8'h05, 16'h0000, scratch[5], "read SCRATCH after a ring reset between noisy idles");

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
  // A read of ID or a write of SCRATCH in lane 2 meets rst_n, ring_rst_n or both at the pins, asserted at
  // one clk edge after another from 2 ns before lane 2's node takes the header until 32 ns after, when
  // the response is on its way. The count of accesses answered since the crossing's last reset is made
  // odd or even first. rst_n alone is swept for both accesses and counts, the others for a read after an
  // odd count, which the lane bench covers in full.
  task automatic run_ring_access_resets();
    int lane;
    int hop;
    int group_kinds [6];
    int group_writes [6];
    int group_odds [6];
    string kind_names [3];
    packet_t response;
    bit answered;
    int kind;
    int write;
    int odd;
    int stride;
    int normal_count;
    int in_reset_count;
    int lost_count;
    int reset_count;
    int failures_before;
    int trials;
    int failed_trials;
    real header_time;
    real reset_time;
    real offset;
    real first_offset;
    logic [7:0] address;
    logic [15:0] scratch;
    logic [15:0] scratch_other;
    logic [15:0] written;
    logic [15:0] expected;
    bit performed;
    string access_name;
    string parity_name;
    string what;
    string trial;
    string failed_offsets;
    string failed_groups;

    lane = 2;
    hop = hop_of_lane(lane);
    group_kinds = '{0, 0, 0, 0, 1, 2};
    group_writes = '{0, 0, 1, 1, 0, 0};
    group_odds = '{1, 0, 1, 0, 1, 1};
    kind_names = '{"rst_n", "ring_rst_n", "both resets"};
    ring_quiet = 1'b1;
    trials = 0;
    failed_trials = 0;
    failed_groups = "";

    // SCRATCH holds its reset value and the crossing has answered nothing yet
    scratch = 16'h0000;
    scratch_other = 16'h0000;

    for (int group = 0; group < 6; group++) begin
      kind = group_kinds[group];
      write = group_writes[group];
      odd = group_odds[group];
      access_name = write ? "write of SCRATCH" : "read of ID";
      parity_name = odd ? "odd" : "even";
      what = $sformatf("lane %0d, %s across a %s after an %s number of accesses", lane, kind_names[kind], access_name,
                       parity_name);
      normal_count = 0;
      in_reset_count = 0;
      lost_count = 0;
      reset_count = 0;
      failed_offsets = "";

      // Step through every second clk edge, and through ring edges where ring_rst_n is asserted
      stride = kind == 0 ? 2 : 4;
      for (int step = 0; step < 36; step += stride) begin
        failures_before = failures;

        // Read SCRATCH after the last reset, and write it if the count needs one more access
        ring_access(4'(hop), 1'b0, 8'h05, 16'h0000, response, answered);
        if (!answered || response.header != 8'h80 || !(response.data == scratch || response.data == scratch_other))
          fail($sformatf("%s: read SCRATCH before the access: %h %h, expected 80 %h", what, response.header,
                         response.data, scratch));
        scratch = response.data;
        if (!odd) begin
          scratch = 16'(random_next()) | 16'h0001;
          ring_check(lane, 1'b1, 8'h05, scratch, scratch, "write SCRATCH before the access");
        end

        // Send the access, and assert the reset step clk edges after a point 2 ns before the node takes the header
        address = write ? 8'h05 : 8'h00;
        written = ~scratch;
        expected = write ? written : 16'h4443;
        @(posedge ring_clk);
        header_time = $realtime + 4.0 * (3 + 2 * hop);
        fork
          ring_send({1'b0, 1'(write), 2'b00, 4'(hop)}, address, written);
          begin
            #(header_time - 2.0 - $realtime);
            repeat (step) @(posedge clk);
            fork
              if (kind != 1)
                core_reset_pulse(16);
              if (kind != 0)
                ring_reset_pulse(ring_reset_minimum);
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
            if (kind != 0 && response.cycle > ring_reset_high_cycle + 1)
              fail($sformatf("%s: response after ring_rst_n cut the access", trial));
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

        // Set what SCRATCH may hold: cleared by rst_n, kept by ring_rst_n alone with a write that may have been performed
        scratch_other = scratch;
        if (kind != 1) begin
          scratch = 16'h0000;
          scratch_other = 16'h0000;
        end
        else if (write && performed) begin
          scratch = written;
          scratch_other = written;
        end
        else if (write)
          scratch_other = written;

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

    // Read SCRATCH once more, then let the lanes send their credits after the last core reset
    ring_access(4'(hop), 1'b0, 8'h05, 16'h0000, response, answered);
    if (!answered || response.header != 8'h80 || !(response.data == scratch || response.data == scratch_other))
      fail($sformatf("read SCRATCH after the last reset: %h %h, expected 80 %h", response.header, response.data, scratch));
    wait_initial_credits();
    ring_quiet = 1'b0;
    if (failed_trials == 0)
      $display("RING ACCESS RESETS PASS: %0d resets across an access, each answered by the rules", trials);
    else
      $display("RING ACCESS RESETS FAIL: %0d of %0d resets across an access broke the rules%s", failed_trials, trials,
               failed_groups);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    $display("run %s: seed %0d, clk period %0.3f ns", test_name, seed, clock_period);
    for (int lane = 0; lane < 8; lane++) begin
      stripes_loaded[lane] = 0;
      stripes_done[lane] = 0;
      input_credits[lane] = 0;
      idle_cycles[lane] = 0;
      extra_gap[lane] = 0;
      lane_results[lane] = 0;
      dictionary_count[lane] = 0;
      dictionary_span[lane] = 0;
    end

    // Both resets from power-up
    repeat (20) @(posedge clk);
    fork
      begin
        @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        ring_reset_high_cycle = ring_cycle - 1;
        ring_reset_active = 1'b0;
      end
      begin
        @(posedge clk);
        #(clock_period / 4.0);
        rst_n = 1'b1;
        core_reset_high_cycle = cycle - 1;
        core_reset_active = 1'b0;
      end
    join
    wait_initial_credits();
    repeat (20) @(posedge ring_clk);

    case (test_name)
      "smoke": run_smoke();
      "workload": run_workload();
      "one_lane": run_one_lane();
      "three_lanes": run_three_lanes();
      "eight_lanes": run_eight_lanes();
      "lane_after_idle": run_lane_after_idle();
      "ring": run_ring();
      "resets": run_resets();
      "page": run_page();
      "credits": run_credits();
      "ring_idles": run_ring_idles();
      "ring_access_resets": run_ring_access_resets();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge ring_clk);
    if (ring_received.size() != 0)
      fail("unexpected ring packet at the end");
    $display("run %s: %0d stripes, %0d page bus cycles checked", test_name, stripes_in_run, page_checks);
    finish_run();
  end

endmodule
