`timescale 1ns / 1ps
// Cluster four-state reset test

module reset_x_cluster_tb;

    // pins, with data and scan inputs unknown while they are not used
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [17:0]  scan_in = 'x;
    logic [17:0]  scan_out;
    logic         core_ready;
    logic [3:0]   str_in_valid = '0;
    logic [511:0] str_in_data = 'x;
    logic [7:0]   str_in_credit;
    logic [1:0]   res_out_valid;
    logic [255:0] res_out_data;
    logic [5:0]   res_out_column;
    logic [3:0]   res_out_kind;
    logic [1:0]   res_out_last;
    logic [1:0]   res_out_credit = '0;
    logic [263:0] page_in = 'x;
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

    // run settings, the minimum reset lengths at the pins
    int  reset_cycles = 16;
    int  ring_reset_cycles = 4;
    int  run_cycles = 330;
    int  expected_credits = 16;
    real clock_period = 0.943;
    real ring_period = 4.0;
    real ring_phase = 1.3;
    real drive_delay = 0.15;

    // Pin synchronizer, two tree stages, the collector's select register and the
    // pin register come first. The pin registers of res_out_last, res_out_kind and
    // res_out_column have no reset, so the outputs are 0 from the sixth edge after
    // the first low sample.
    int  reset_delay = 6;
    int  ring_reset_delay = 5;

    // control outputs under test
    logic [22:0] core_controls;

    assign core_controls = {core_ready, str_in_credit, res_out_valid, res_out_last, res_out_kind, res_out_column};

    // state of the run
    longint clk_edge = 0;
    longint ring_edge = 0;
    int     failures = 0;
    int     credits [8];
    bit     core_released = 1'b0;
    bit     ring_released = 1'b0;

    function automatic void fail(string message);
        failures++;
        if (failures <= 20)
            $display("FAIL reset-x %s", message);
    endfunction

    // clocks
    initial begin
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
        void'($value$plusargs("run_cycles=%d", run_cycles));
        void'($value$plusargs("ring_phase=%f", ring_phase));
        forever begin
            #(clock_period / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #(ring_phase);
        forever begin
            #(ring_period / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    // count edges
    always @(posedge clk) clk_edge <= clk_edge + 1;
    always @(posedge ring_clk) ring_edge <= ring_edge + 1;

    // release core reset after its length in edges
    // A length of 0 never asserts the reset, and that run must fail.
    initial begin
        if (reset_cycles <= 0) begin
            rst_n = 1'b1;
        end else begin
            repeat (reset_cycles) @(posedge clk);
            #(drive_delay);
            rst_n = 1'b1;
        end
        core_released = 1'b1;
        $display("reset-x: rst_n low for %0d clk edges, released after edge %0d", reset_cycles, clk_edge);
    end

    initial begin
        if (ring_reset_cycles <= 0) begin
            ring_rst_n = 1'b1;
        end else begin
            repeat (ring_reset_cycles) @(posedge ring_clk);
            #(drive_delay);
            ring_rst_n = 1'b1;
        end
        ring_released = 1'b1;
        $display("reset-x: ring_rst_n low for %0d ring_clk edges, released after edge %0d", ring_reset_cycles,
                 ring_edge);
    end

    // check core controls in the middle of each cycle
    // Outputs are 0 from the reset delay up to the first edge that samples rst_n
    // high, and known from then on.
    always @(negedge clk) begin
        longint first_high;
        first_high = longint'(reset_cycles) + 1;
        if (clk_edge >= reset_delay && clk_edge <= first_high && reset_cycles > 0) begin
            if (core_controls !== '0)
                fail($sformatf("core controls %b not 0 in reset, clk edge %0d", core_controls, clk_edge));
        end
        if (clk_edge >= first_high) begin
            if ($isunknown(core_ready))
                fail($sformatf("core_ready unknown after clk edge %0d", clk_edge));
            if ($isunknown(str_in_credit))
                fail($sformatf("str_in_credit %b unknown after clk edge %0d", str_in_credit, clk_edge));
            if ($isunknown(res_out_valid))
                fail($sformatf("res_out_valid %b unknown after clk edge %0d", res_out_valid, clk_edge));
            if ($isunknown(res_out_last))
                fail($sformatf("res_out_last %b unknown after clk edge %0d", res_out_last, clk_edge));
            if ($isunknown(res_out_kind))
                fail($sformatf("res_out_kind %b unknown after clk edge %0d", res_out_kind, clk_edge));
            if ($isunknown(res_out_column))
                fail($sformatf("res_out_column %b unknown after clk edge %0d", res_out_column, clk_edge));
            for (int lane = 0; lane < 8; lane++)
                if (str_in_credit[lane] === 1'b1)
                    credits[lane]++;
        end
    end

    // check the ring output the same way on ring_clk
    always @(negedge ring_clk) begin
        longint first_high;
        first_high = longint'(ring_reset_cycles) + 1;
        if (ring_edge >= ring_reset_delay && ring_edge <= first_high && ring_reset_cycles > 0) begin
            if (ring_out !== 9'h000)
                fail($sformatf("ring_out %b not idle in reset, ring_clk edge %0d", ring_out, ring_edge));
        end
        if (ring_edge >= first_high && $isunknown(ring_out))
            fail($sformatf("ring_out %b unknown after ring_clk edge %0d", ring_out, ring_edge));
    end

    // arm the SRAM control checks once the lanes are out of reset
    initial begin
        wait (core_released);
        wait (core_ready === 1'b1);
        @(posedge clk);
        #(drive_delay);
        netlist_check.armed = 1'b1;
        $display("reset-x: core_ready high after clk edge %0d", clk_edge - 1);
    end

    // run idle past the table clear and the initial credits
    initial begin
        wait (core_released && ring_released);
        repeat (run_cycles) @(posedge clk);
        #(drive_delay);
        $display("reset-x: %0d clk cycles after release, %0d ring_clk edges in all", run_cycles, ring_edge);
        if (core_ready !== 1'b1)
            fail("core_ready not high at the end of the run");
        for (int lane = 0; lane < 8; lane++) begin
            $display("reset-x: lane %0d sent %0d string credits", lane, credits[lane]);
            if (credits[lane] != expected_credits)
                fail($sformatf("lane %0d sent %0d string credits, expected %0d", lane, credits[lane],
                               expected_credits));
        end
        failures += netlist_check.failures;
        if (failures == 0)
            $display("RESULT PASS reset-x cluster");
        else
            $display("RESULT FAIL reset-x cluster: %0d failures", failures);
        $finish;
    end

endmodule
