`timescale 1ns / 1ps
// Lane four-state reset test

module reset_x_lane_tb;

    // pins, with data inputs unknown while their valid bit is low
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [1:0]   scan_in = 'x;
    logic [1:0]   scan_out;
    logic         str_in_valid = 1'b0;
    logic [127:0] str_in_data = 'x;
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
    logic [131:0] page_in = 'x;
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

    // run settings
    // The lane's own minimum core reset is 15 cycles. The ring reset of 3 cycles
    // is the 4 at the cluster pin less the cycle that the pin synchronizer can take.
    int  reset_cycles = 15;
    int  ring_reset_cycles = 3;
    int  run_cycles = 320;
    int  expected_credits = 16;
    real clock_period = 0.943;
    real ring_period = 4.0;
    real ring_phase = 1.3;
    real drive_delay = 0.15;

    // control outputs under test
    logic [6:0] core_controls;

    assign core_controls = {str_in_credit, res_out_valid, res_out_kind, res_out_last, res_out_request,
                            res_out_release};

    // state of the run
    longint clk_edge = 0;
    longint ring_edge = 0;
    int     failures = 0;
    int     credits = 0;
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
    // Outputs are 0 from the second edge after the first low sample up to the
    // first edge that samples rst_n high, and known from then on.
    always @(negedge clk) begin
        longint first_high;
        first_high = longint'(reset_cycles) + 1;
        if (clk_edge >= 2 && clk_edge <= first_high && reset_cycles > 0) begin
            if (core_controls !== '0)
                fail($sformatf("core controls %b not 0 in reset, clk edge %0d", core_controls, clk_edge));
        end
        if (clk_edge >= first_high) begin
            if ($isunknown(str_in_credit))
                fail($sformatf("str_in_credit unknown after clk edge %0d", clk_edge));
            if ($isunknown(res_out_valid))
                fail($sformatf("res_out_valid unknown after clk edge %0d", clk_edge));
            if ($isunknown(res_out_kind))
                fail($sformatf("res_out_kind %b unknown after clk edge %0d", res_out_kind, clk_edge));
            if ($isunknown(res_out_last))
                fail($sformatf("res_out_last unknown after clk edge %0d", clk_edge));
            if ($isunknown(res_out_request))
                fail($sformatf("res_out_request unknown after clk edge %0d", clk_edge));
            if ($isunknown(res_out_release))
                fail($sformatf("res_out_release unknown after clk edge %0d", clk_edge));
            if (str_in_credit === 1'b1)
                credits++;
        end
    end

    // check the ring output the same way on ring_clk
    always @(negedge ring_clk) begin
        longint first_high;
        first_high = longint'(ring_reset_cycles) + 1;
        if (ring_edge >= 2 && ring_edge <= first_high && ring_reset_cycles > 0) begin
            if (ring_out !== 9'h000)
                fail($sformatf("ring_out %b not idle in reset, ring_clk edge %0d", ring_out, ring_edge));
        end
        if (ring_edge >= first_high && $isunknown(ring_out))
            fail($sformatf("ring_out %b unknown after ring_clk edge %0d", ring_out, ring_edge));
    end

    // arm the SRAM control checks once the core is out of reset
    initial begin
        wait (core_released);
        @(posedge clk);
        #(drive_delay);
        netlist_check.armed = 1'b1;
    end

    // run idle past the table clear and the initial credits
    initial begin
        wait (core_released && ring_released);
        repeat (run_cycles) @(posedge clk);
        #(drive_delay);
        $display("reset-x: %0d clk cycles after release, %0d ring_clk edges in all, %0d string credits seen",
                 run_cycles, ring_edge, credits);
        if (credits != expected_credits)
            fail($sformatf("%0d string credits after the table clear, expected %0d", credits, expected_credits));
        failures += netlist_check.failures;
        if (failures == 0)
            $display("RESULT PASS reset-x lane");
        else
            $display("RESULT FAIL reset-x lane: %0d failures", failures);
        $finish;
    end

endmodule
