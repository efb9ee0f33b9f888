`timescale 1ns / 1ps
// Lane four-state reset test

module reset_x_lane_tb;

    // data inputs unknown while their valid bit is low
    localparam string CHECK_NAME = "reset-x";
    localparam logic  IDLE_INPUT = 1'bx;

`define LANE_BENCH
`include "netlist_bench.svh"

    // run settings
    int run_cycles = 320;
    int expected_credits = 16;
    int credits = 0;

    initial void'($value$plusargs("run_cycles=%d", run_cycles));

    // check core controls from the second edge after the first low sample
    always @(negedge clk) begin
        check_core_controls(2);
        if (released(clk_edge, reset_cycles) && str_in_credit === 1'b1)
            credits++;
    end

    // ring_out is 9'h000 from the second edge after the first low sample
    always @(negedge ring_clk) check_ring_out(2);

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
        finish_bench();
    end

endmodule
