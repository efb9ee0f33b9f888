`timescale 1ns / 1ps
// Cluster four-state reset test

module reset_x_cluster_tb;

    // data and scan inputs unknown while they are not used
    localparam string CHECK_NAME = "reset-x";
    localparam logic  IDLE_INPUT = 1'bx;

`include "netlist_bench.svh"

    // run settings
    int run_cycles = 330;
    int expected_credits = 16;
    int credits [8];

    initial void'($value$plusargs("run_cycles=%d", run_cycles));

    // Pin synchronizer, two tree stages, the collector's select register and the
    // pin register come first. The pin registers of res_out_last, res_out_kind and
    // res_out_column have no reset, so the outputs are 0 from the sixth edge after
    // the first low sample.
    int reset_delay = 6;

    // ring_out is 9'h000 from the fifth ring_clk edge that samples ring_rst_n
    // low, or the sixth if the pin synchronizer loses a cycle, which it never
    // does here, since the pin changes away from the clock edges.
    int ring_clear_edge = 5;

    // check core controls and count string credits
    always @(negedge clk) begin
        check_core_controls(reset_delay);
        if (released(clk_edge, reset_cycles))
            for (int lane = 0; lane < 8; lane++)
                if (str_in_credit[lane] === 1'b1)
                    credits[lane]++;
    end

    always @(negedge ring_clk) check_ring_out(ring_clear_edge);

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
        finish_bench();
    end

endmodule
