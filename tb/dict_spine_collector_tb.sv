`timescale 1ns / 1ps
// Collector grant bench
module dict_spine_collector_tb;

  // Pins
  logic               clk = 1'b0;
  logic [3:0]         reset = 4'hf;
  logic               lane_reset = 1'b1;
  logic [7:0]         push = '0;
  logic [7:0][127:0]  push_data = '0;
  logic [7:0]         space_ok;
  logic [7:0]         lane_valid;
  logic [7:0][127:0]  lane_data;
  logic [7:0][1:0]    lane_kind;
  logic [7:0]         lane_last;
  logic [7:0]         lane_request;
  logic [7:0]         lane_release;
  logic [7:0]         lane_credit;
  logic [7:0]         queue_credit;
  logic [1:0]         res_out_valid;
  logic [255:0]       res_out_data;
  logic [5:0]         res_out_column;
  logic [3:0]         res_out_kind;
  logic [1:0]         res_out_last;
  logic [1:0]         res_out_credit = '0;

  // Eight lane output queues in front of the collector, as in the cluster
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    dict_lane_output_queue u_queue (
      .clk             (clk),
      .reset           (lane_reset),
      .scan_en         (1'b0),
      .push_valid      (push[lane]),
      .push_kind       (2'd0),
      .push_last       (1'b0),
      .push_data       (push_data[lane]),
      .space_ok        (space_ok[lane]),
      .res_out_credit  (queue_credit[lane]),
      .res_out_valid   (lane_valid[lane]),
      .res_out_data    (lane_data[lane]),
      .res_out_kind    (lane_kind[lane]),
      .res_out_last    (lane_last[lane]),
      .res_out_request (lane_request[lane]),
      .res_out_release (lane_release[lane])
    );
  end

  dict_spine_collector dut (
    .clk            (clk),
    .reset          (reset),
    .ready          (1'b1),
    .scan_en        (1'b0),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_kind      (lane_kind),
    .lane_last      (lane_last),
    .lane_request   (lane_request),
    .lane_release   (lane_release),
    .lane_credit    (lane_credit),
    .res_out_valid  (res_out_valid),
    .res_out_data   (res_out_data),
    .res_out_column (res_out_column),
    .res_out_kind   (res_out_kind),
    .res_out_last   (res_out_last),
    .res_out_credit (res_out_credit)
  );

  // Run settings
  string  pattern = "full";
  int     seed = 1;
  int     pass_limit = 135;
  int     results_per_lane = 2000;
  real    clock_period = 0.943;
  real    drive_delay = 0.15;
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
  longint cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("FAIL run %s seed %0d cycle %0d: %s", pattern, seed, cycle, message);
  endfunction

  // Traffic of each pattern
  int push_percent [8];
  int lane_results [8];
  int credit_percent = 100;
  int withhold_percent = 0;
  logic [7:0] late_lanes = '0;

  task automatic set_pattern();
    for (int lane = 0; lane < 8; lane++) begin
      push_percent[lane] = 100;
      lane_results[lane] = results_per_lane;
    end
    case (pattern)
      "full": ;
      "mixed": begin
        for (int lane = 0; lane < 8; lane++)
          push_percent[lane] = 30 + 10 * lane;
        credit_percent = 60;
      end
      "slow_lane": push_percent[random_range(0, 7)] = 5;
      "withheld": withhold_percent = 10;
      "random": begin
        for (int lane = 0; lane < 8; lane++)
          push_percent[lane] = random_range(5, 100);
        credit_percent = random_range(50, 100);
        withhold_percent = random_range(0, 5);
      end
      "three_lanes": begin
        for (int lane = 3; lane < 8; lane++)
          lane_results[lane] = 0;
      end
      "limit": begin
        late_lanes = 8'b0000_0010;
        for (int lane = 0; lane < 8; lane++)
          if (!late_lanes[lane])
            lane_results[lane] = 0;
      end
      default: begin
        $display("FAIL unknown pattern %s", pattern);
        $fatal(1);
      end
    endcase
  endtask

  // Clock
  initial begin
    forever #(clock_period / 2.0) clk = ~clk;
  end

  // Reset, then traffic until every result is out
  int pushed [8];
  int received [8];
  int writer_credits = 0;
  int withhold_cycles = 0;

  initial begin
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pass_limit=%d", pass_limit));
    void'($value$plusargs("results=%d", results_per_lane));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    set_pattern();
    for (int lane = 0; lane < 8; lane++) begin
      pushed[lane] = 0;
      received[lane] = 0;
    end
    $display("run %s seed %0d: %0d results per streaming lane, limit %0d grants passing a lane", pattern, seed,
             results_per_lane, pass_limit);
    repeat (6) @(posedge clk);
    reset <= #(drive_delay) 4'h0;
    lane_reset <= #(drive_delay) 1'b0;
  end

  function automatic int total_results();
    int total = 0;
    for (int lane = 0; lane < 8; lane++)
      total += lane_results[lane];
    return total;
  endfunction

  function automatic bit all_received();
    for (int lane = 0; lane < 8; lane++)
      if (received[lane] != lane_results[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  // Drive pushes and output credits
  // Each result carries its lane and a sequence number. The writer grants two
  // credits per cycle up to 32 outstanding, less in the mixed, random and
  // withheld patterns.
  // Vectors are driven whole, because a delayed assignment inside the loop
  // would take the index at its end.
  always @(posedge clk) begin
    logic [1:0]        credits;
    logic [7:0]        next_push;
    logic [7:0][127:0] next_data;
    for (int lane = 0; lane < 8; lane++) begin
      if (push[lane])
        pushed[lane]++;
      next_push[lane] = !lane_reset && space_ok[lane] && pushed[lane] < lane_results[lane]
                        && random_range(0, 99) < push_percent[lane];
      next_data[lane] = {96'd0, 8'(lane), 24'(pushed[lane])};
    end
    push <= #(drive_delay) next_push;
    push_data <= #(drive_delay) next_data;
    if (withhold_cycles > 0)
      withhold_cycles--;
    else if (withhold_percent > 0 && random_range(0, 999) < withhold_percent)
      withhold_cycles = random_range(40, 400);
    credits = '0;
    if (!lane_reset && withhold_cycles == 0) begin
      credits[0] = writer_credits < 32 && random_range(0, 99) < credit_percent;
      credits[1] = writer_credits + int'(credits[0]) < 32 && random_range(0, 99) < credit_percent;
    end
    res_out_credit <= #(drive_delay) credits;
    writer_credits += int'(credits[0]) + int'(credits[1]);
  end

  // Delay the credits of late lanes by two cycles
  // The loop from a grant to its result is then one cycle longer than 8
  // credits cover, so a lane that streams alone holds 8 for one cycle of each
  // loop. A count of results and releases taken a cycle early misses that
  // cycle, and one taken a cycle late sees a ninth credit.
  logic [7:0] credit_line = '0;
  logic [7:0] late_credit = '0;

  assign queue_credit = (lane_credit & ~late_lanes) | (late_credit & late_lanes);

  always @(posedge clk) begin
    late_credit <= #(drive_delay) credit_line;
    credit_line = lane_credit;
  end

  // Check results at the pins, in order within each lane
  always @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (res_out_valid[slot]) begin
        int lane;
        int sequence_number;
        lane = int'(res_out_data[128 * slot + 24 +: 8]);
        sequence_number = int'(res_out_data[128 * slot +: 24]);
        writer_credits--;
        if (writer_credits < 0)
          fail("result sent without an output credit");
        if (lane > 7) begin
          fail($sformatf("slot %0d carries lane %0d", slot, lane));
        end else begin
          if (int'(res_out_column[3 * slot +: 3]) != lane)
            fail($sformatf("slot %0d column %0d for a result of lane %0d", slot, res_out_column[3 * slot +: 3], lane));
          if (sequence_number != received[lane])
            fail($sformatf("lane %0d result %0d, expected %0d", lane, sequence_number, received[lane]));
          received[lane] = sequence_number + 1;
        end
      end
    end
  end

  // Follow grants in the collector's own cycle
  // Every pair passes through one station, which delays its requests, results
  // and releases by one cycle and its credits by one more. A grant made in
  // collector cycle t reaches lane_credit in cycle t + 2, so each credit at the
  // pins is checked against the requests and releases of three cycles before.
  logic [7:0] request_history [4];
  logic [7:0] consume_history [4];
  int         outstanding [8];
  int         passed [8];
  int         most_passed = 0;
  int         most_passed_lane = 0;
  longint     most_passed_cycle = 0;
  int         passing_grants = 0;
  int         held_at_limit [8];
  int         most_outstanding = 0;
  int         most_outstanding_lane = 0;

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      outstanding[lane] = 0;
      passed[lane] = 0;
      held_at_limit[lane] = 0;
    end
    for (int index = 0; index < 4; index++) begin
      request_history[index] = '0;
      consume_history[index] = '0;
    end
  end

  always @(posedge clk) begin
    logic [7:0] request;
    logic [7:0] consume;
    logic [7:0] granted;
    logic [7:0] eligible;
    cycle++;
    for (int index = 3; index > 0; index--) begin
      request_history[index] = request_history[index - 1];
      consume_history[index] = consume_history[index - 1];
    end
    request_history[0] = lane_request;
    consume_history[0] = lane_valid | lane_release;

    request = request_history[3];
    consume = consume_history[3];
    granted = lane_credit;
    for (int lane = 0; lane < 8; lane++)
      eligible[lane] = request[lane] && outstanding[lane] < 8;

    // grant rules
    if ($countones(granted) > 2)
      fail($sformatf("%0d grants in one cycle (%b)", $countones(granted), granted));
    for (int lane = 0; lane < 8; lane++)
      if (granted[lane] && !eligible[lane])
        fail($sformatf("grant to lane %0d with request %0d and %0d credits outstanding", lane, request[lane],
                       outstanding[lane]));

    // count requests that the limit of 8 credits holds back
    for (int lane = 0; lane < 8; lane++)
      if (request[lane] && outstanding[lane] >= 8)
        held_at_limit[lane]++;

    // count grants that pass each eligible lane
    for (int lane = 0; lane < 8; lane++) begin
      if (!eligible[lane] || granted[lane]) begin
        passed[lane] = 0;
      end else begin
        passed[lane] += $countones(granted);
        if (passed[lane] > most_passed) begin
          most_passed = passed[lane];
          most_passed_lane = lane;
          most_passed_cycle = cycle;
        end
        if (passed[lane] > pass_limit && passed[lane] - $countones(granted) <= pass_limit)
          fail($sformatf("lane %0d passed over by %0d grants, limit %0d", lane, passed[lane], pass_limit));
      end
    end

    // credits outstanding at each lane
    for (int lane = 0; lane < 8; lane++) begin
      outstanding[lane] += int'(granted[lane]) - int'(consume[lane]);
      if (outstanding[lane] < 0) begin
        fail($sformatf("lane %0d sent a result or release without a credit", lane));
        outstanding[lane] = 0;
      end
      if (outstanding[lane] > most_outstanding) begin
        most_outstanding = outstanding[lane];
        most_outstanding_lane = lane;
      end
    end
  end

  // Finish when every result is out and every credit is back
  initial begin
    longint start;
    wait (!lane_reset);
    start = cycle;
    while (!all_received() && cycle - start < watchdog_cycles)
      @(posedge clk);
    if (!all_received()) begin
      for (int lane = 0; lane < 8; lane++)
        if (received[lane] != lane_results[lane])
          fail($sformatf("watchdog: lane %0d has %0d of %0d results at the pins", lane, received[lane],
                         lane_results[lane]));
    end else begin
      $display("run %s seed %0d: %0d results in %0d cycles", pattern, seed, total_results(), cycle - start);
    end
    repeat (40) @(posedge clk);
    for (int lane = 0; lane < 8; lane++)
      if (outstanding[lane] != 0)
        fail($sformatf("lane %0d still holds %0d credits at the end", lane, outstanding[lane]));
    $display("run %s seed %0d: at most %0d grants passed an eligible lane (lane %0d, cycle %0d), limit %0d",
             pattern, seed, most_passed, most_passed_lane, most_passed_cycle, pass_limit);
    $display("run %s seed %0d: at most %0d credits outstanding (lane %0d), limit reached in %0d cycles", pattern,
             seed, most_outstanding, most_outstanding_lane, held_at_limit.sum());

    // require every late lane to reach the limit
    for (int lane = 0; lane < 8; lane++)
      if (late_lanes[lane] && held_at_limit[lane] == 0)
        fail($sformatf("lane %0d never reached 8 credits outstanding with its request set", lane));
    if (failures == 0) begin
      $display("PASS run %s seed %0d", pattern, seed);
      $finish;
    end else begin
      $display("FAIL run %s seed %0d: %0d failures", pattern, seed, failures);
      $fatal(1);
    end
  end

endmodule
