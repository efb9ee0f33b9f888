`timescale 1ns / 1ps
// Cluster latency count

module latency_cluster_tb;

    // unused inputs held at 0
    localparam string CHECK_NAME = "latency";
    localparam logic  IDLE_INPUT = 1'b0;

`include "netlist_bench.svh"

    // lane registers under count, one bit per lane, found by the driver
    // Each is the output pin of a flop, whose polarity is taken from its value
    // after reset.
    logic [7:0] lane_input_register;
    logic [7:0] lane_output_register;

`include "latency_probes.svh"

    // run settings
    int string_bound = 6;
    int result_bound = 6;
    int page_bound = 7;
    int output_credits = 64;
    int capture_timeout = 40;
    int stripe_timeout = 5000;

    initial begin
        void'($value$plusargs("string_bound=%d", string_bound));
        void'($value$plusargs("result_bound=%d", result_bound));
        void'($value$plusargs("page_bound=%d", page_bound));
    end

    // state of the run
    bit         counting = 1'b0;
    logic [7:0] input_idle;
    logic [7:0] output_idle;
    int         input_events [8];
    longint     input_event_edge [8];
    longint     output_edge [8][16];
    int         output_written [8];
    int         output_read [8];
    int         results [8];
    logic [1:0] result_kind [8][4];
    logic       result_last [8][4];
    logic [127:0] result_data [8][4];
    int         string_count [8];
    int         result_count [8];
    int         credits [8];

    function automatic string lane_name(int lane);
        string name;
        if (lane < 4)
            name = $sformatf("%0d (E%0d)", lane, lane);
        else
            name = $sformatf("%0d (W%0d)", lane, lane - 4);
        return name;
    endfunction

    // watch the lane registers and the result pins in the middle of each cycle
    always @(negedge clk) begin
        if (core_ready === 1'b1) begin
            for (int lane = 0; lane < 8; lane++)
                if (str_in_credit[lane] === 1'b1)
                    credits[lane]++;
        end
        if (counting) begin
            for (int lane = 0; lane < 8; lane++) begin
                if (lane_input_register[lane] !== input_idle[lane]) begin
                    input_events[lane]++;
                    input_event_edge[lane] = clk_edge;
                end
                if (lane_output_register[lane] !== output_idle[lane]) begin
                    if (output_written[lane] < 16)
                        output_edge[lane][output_written[lane]] = clk_edge;
                    output_written[lane]++;
                end
            end
            if ($isunknown(res_out_valid))
                fail($sformatf("res_out_valid %b unknown after clk edge %0d", res_out_valid, clk_edge));
            for (int slot = 0; slot < 2; slot++) begin
                if (res_out_valid[slot] === 1'b1)
                    take_result(slot);
            end
        end
    end

    // match a result at the pins to its lane's output register
    task automatic take_result(int slot);
        int     lane;
        int     index;
        longint latency;
        lane = int'(res_out_column[3 * slot +: 3]);
        if ($isunknown(res_out_column[3 * slot +: 3])) begin
            fail($sformatf("res_out_column of slot %0d unknown after clk edge %0d", slot, clk_edge));
            return;
        end
        if (output_read[lane] >= output_written[lane]) begin
            fail($sformatf("result of lane %s at the pins without a send from its output register", lane_name(lane)));
            return;
        end
        latency = clk_edge - output_edge[lane][output_read[lane] % 16];
        output_read[lane]++;
        if (latency > result_count[lane])
            result_count[lane] = int'(latency);
        index = results[lane];
        if (index < 4) begin
            result_kind[lane][index] = res_out_kind[2 * slot +: 2];
            result_last[lane][index] = res_out_last[slot];
            result_data[lane][index] = res_out_data[128 * slot +: 128];
        end
        results[lane]++;
        $display("latency: lane %s result %0d kind %0d at the pins, %0d cycles after its output register", lane_name(lane),
                 index, res_out_kind[2 * slot +: 2], latency);
    endtask

    // offer one word at the string pins and count edges to the lane's input register
    task automatic send_word(int lane, logic [127:0] word);
        int     slot;
        int     events_before [8];
        longint drive_edge;
        longint latency;
        slot = lane % 4;
        for (int other = 0; other < 8; other++)
            events_before[other] = input_events[other];
        @(posedge clk);
        #(drive_delay);
        drive_edge = clk_edge;
        str_in_valid[slot] = 1'b1;
        str_in_data[128 * slot +: 128] = word;
        @(posedge clk);
        #(drive_delay);
        str_in_valid = '0;
        str_in_data = '0;
        for (int wait_cycles = 0; wait_cycles < capture_timeout && input_events[lane] == events_before[lane];
             wait_cycles++)
            @(posedge clk);
        @(negedge clk);
        if (input_events[lane] == events_before[lane]) begin
            fail($sformatf("word for lane %s in slot %0d never reached its input register", lane_name(lane), slot));
            return;
        end
        latency = input_event_edge[lane] - drive_edge;
        if (latency > string_count[lane])
            string_count[lane] = int'(latency);
        for (int other = 0; other < 8; other++)
            if (other != lane && input_events[other] != events_before[other])
                fail($sformatf("word for lane %s also reached lane %s", lane_name(lane), lane_name(other)));
        $display("latency: word for lane %s in slot %0d driven after edge %0d, taken by its input register at edge %0d, %0d cycles",
                 lane_name(lane), slot, drive_edge, input_event_edge[lane], latency);
    endtask

    // check one lane's stripe of one string
    task automatic check_stripe(int lane, logic [127:0] key);
        logic [127:0] status;
        status = 128'h0000_0001_0001;
        if (results[lane] != 3) begin
            fail($sformatf("lane %s gave %0d results, expected 3", lane_name(lane), results[lane]));
            return;
        end
        if (result_kind[lane][0] !== 2'd0 || result_data[lane][0] !== key || result_last[lane][0] !== 1'b0)
            fail($sformatf("lane %s dictionary entry kind %0d last %b data %h", lane_name(lane),
                           result_kind[lane][0], result_last[lane][0], result_data[lane][0]));
        if (result_kind[lane][1] !== 2'd1 || result_data[lane][1] !== '0 || result_last[lane][1] !== 1'b0)
            fail($sformatf("lane %s packed IDs kind %0d last %b data %h", lane_name(lane), result_kind[lane][1],
                           result_last[lane][1], result_data[lane][1]));
        if (result_kind[lane][2] !== 2'd2 || result_data[lane][2] !== status || result_last[lane][2] !== 1'b1)
            fail($sformatf("lane %s status kind %0d last %b data %h", lane_name(lane), result_kind[lane][2],
                           result_last[lane][2], result_data[lane][2]));
    endtask

    // count the page bus in both halves
    task automatic count_page_bus(output int west_count, output int east_count);
        logic [131:0] west_word;
        logic [131:0] east_word;
        longint       drive_edge;
        west_count = -1;
        east_count = -1;
        west_word = {33{4'ha}};
        east_word = {33{4'h6}};
        @(posedge clk);
        #(drive_delay);
        page_in = {132'h0_1234_5678_9abc_def0_1357_9bdf_2468_ace0, 132'h8_7654_3210_fedc_ba98_eca8_6420_fdb9_7531};
        repeat (10) @(posedge clk);
        @(negedge clk);
        if (page_out !== page_in)
            fail($sformatf("page_out %h does not follow a steady page_in", page_out));
        @(posedge clk);
        #(drive_delay);
        drive_edge = clk_edge;
        page_in = {east_word, west_word};
        for (int wait_cycles = 0; wait_cycles < capture_timeout; wait_cycles++) begin
            @(negedge clk);
            if (west_count < 0 && page_out[131:0] === west_word)
                west_count = int'(clk_edge - drive_edge);
            if (east_count < 0 && page_out[263:132] === east_word)
                east_count = int'(clk_edge - drive_edge);
        end
    endtask

    // string word for one lane, and its dictionary entry
    function automatic logic [127:0] string_word(int lane);
        logic [127:0] word;
        word = '0;
        word[111:104] = 8'h61 + 8'(lane);
        word[115:112] = 4'd1;
        word[118:116] = 3'(lane);
        return word;
    endfunction

    function automatic logic [127:0] close_word(int lane);
        logic [127:0] word;
        word = '0;
        word[118:116] = 3'(lane);
        word[119] = 1'b1;
        return word;
    endfunction

    // run
    initial begin
        int west_count;
        int east_count;
        int string_worst;
        int result_worst;
        int waited;
        int sent_before [8];
        logic [127:0] key;

        wait (rst_n === 1'b1);
        for (waited = 0; waited < 100 && core_ready !== 1'b1; waited++)
            @(posedge clk);
        if (core_ready !== 1'b1) begin
            fail("core_ready never rose");
            finish_run(-1, -1, -1, -1);
        end
        $display("latency: core_ready high after clk edge %0d", clk_edge);

        // grant output credits at the pins
        @(posedge clk);
        #(drive_delay);
        res_out_credit = 2'b11;
        repeat (output_credits / 2) @(posedge clk);
        #(drive_delay);
        res_out_credit = 2'b00;

        // wait for every lane's initial string credits
        for (waited = 0; waited < 1000; waited++) begin
            @(posedge clk);
            if (credits[0] >= 16 && credits[1] >= 16 && credits[2] >= 16 && credits[3] >= 16 && credits[4] >= 16
                && credits[5] >= 16 && credits[6] >= 16 && credits[7] >= 16)
                break;
        end
        for (int lane = 0; lane < 8; lane++)
            if (credits[lane] < 2)
                fail($sformatf("lane %s sent %0d string credits", lane_name(lane), credits[lane]));
        $display("latency: initial string credits in after clk edge %0d", clk_edge);

        // take the registers' values at rest
        @(negedge clk);
        input_idle = lane_input_register;
        output_idle = lane_output_register;
        if ($isunknown(input_idle) || $isunknown(output_idle)) begin
            fail($sformatf("lane registers unknown at rest, input %b output %b", input_idle, output_idle));
            finish_run(-1, -1, -1, -1);
        end
        counting = 1'b1;

        // page bus
        count_page_bus(west_count, east_count);
        $display("latency: page bus west (bits 131:0) %0d cycles, east (bits 263:132) %0d cycles", west_count,
                 east_count);

        // one lane at a time, a string, a close word and its three results
        for (int lane = 0; lane < 8; lane++) begin
            for (int other = 0; other < 8; other++)
                sent_before[other] = output_written[other];
            key = string_word(lane);
            key[127:116] = '0;
            send_word(lane, string_word(lane));
            repeat (2) @(posedge clk);
            send_word(lane, close_word(lane));
            for (waited = 0; waited < stripe_timeout && results[lane] < 3; waited++)
                @(posedge clk);
            repeat (10) @(posedge clk);
            if (results[lane] < 3)
                fail($sformatf("lane %s gave %0d results in %0d cycles", lane_name(lane), results[lane], stripe_timeout));
            check_stripe(lane, key);
            for (int other = 0; other < 8; other++)
                if (other != lane && output_written[other] != sent_before[other])
                    fail($sformatf("lane %s sent results while lane %s was counted", lane_name(other), lane_name(lane)));
        end

        string_worst = 0;
        result_worst = 0;
        for (int lane = 0; lane < 8; lane++) begin
            $display("latency: lane %s string pins to input register %0d cycles, output register to result pins %0d cycles",
                     lane_name(lane), string_count[lane], result_count[lane]);
            if (string_count[lane] > string_worst)
                string_worst = string_count[lane];
            if (result_count[lane] > result_worst)
                result_worst = result_count[lane];
        end
        finish_run(string_worst, result_worst, west_count, east_count);
    end

    // watchdog
    initial begin
        #(clock_period * 60000.0);
        fail("time-out of the bench after 60000 cycles");
        finish_run(-1, -1, -1, -1);
    end

    // report each count against its bound
    task automatic finish_run(int string_worst, int result_worst, int west_count, int east_count);
        check_count("string pins to lane input register", string_worst, string_bound);
        check_count("lane output register to result pins", result_worst, result_bound);
        check_count("page bus west half", west_count, page_bound);
        check_count("page bus east half", east_count, page_bound);
        if (west_count != east_count) begin
            fail($sformatf("page bus halves differ, west %0d east %0d", west_count, east_count));
            $display("COUNT page bus halves equal: FAIL");
        end else begin
            $display("COUNT page bus halves equal: PASS");
        end
        finish_bench();
    endtask

    task automatic check_count(string path, int count, int bound);
        if (count <= 0) begin
            fail($sformatf("%s not counted", path));
            $display("COUNT %s: none, bound %0d, FAIL", path, bound);
        end else if (count > bound) begin
            fail($sformatf("%s takes %0d cycles, bound %0d", path, count, bound));
            $display("COUNT %s: %0d cycles, bound %0d, FAIL", path, count, bound);
        end else begin
            $display("COUNT %s: %0d cycles, bound %0d, PASS", path, count, bound);
        end
    endtask

endmodule
