// Lane scan shift testbench

`timescale 1ns/10ps

module scan_shift_lane_tb;

    logic       scan_clock;
    logic [1:0] scan_in;
    logic [1:0] scan_out;

    scan_shift_checker #(
        .CHAINS (2)
    ) u_checker (
        .clock    (scan_clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // drive both trees from the scan clock, resets released, inputs idle
    dict_lane u_lane (
        .clk             (scan_clock),
        .ring_clk        (scan_clock),
        .rst_n           (1'b1),
        .ring_rst_n      (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .str_in_valid    (1'b0),
        .str_in_data     (128'd0),
        .str_in_credit   (),
        .res_out_valid   (),
        .res_out_data    (),
        .res_out_kind    (),
        .res_out_last    (),
        .res_out_request (),
        .res_out_release (),
        .res_out_credit  (1'b0),
        .ring_in         (9'd0),
        .ring_out        (),
        .page_in         (132'd0),
        .page_out        ()
    );

endmodule
