// Cluster scan shift testbench

`timescale 1ns/10ps

module scan_shift_cluster_tb;

    logic        scan_clock;
    logic [17:0] scan_in;
    logic [17:0] scan_out;

    scan_shift_checker #(
        .CHAINS (18)
    ) u_checker (
        .clock    (scan_clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // select the scan clock for both trees, functional clocks stopped
    dict_cluster u_cluster (
        .clk            (1'b0),
        .ring_clk       (1'b0),
        .scan_clk       (scan_clock),
        .rst_n          (1'b1),
        .ring_rst_n     (1'b1),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .core_ready     (),
        .str_in_valid   (4'd0),
        .str_in_data    (512'd0),
        .str_in_credit  (),
        .res_out_valid  (),
        .res_out_data   (),
        .res_out_column (),
        .res_out_kind   (),
        .res_out_last   (),
        .res_out_credit (2'd0),
        .page_in        (264'd0),
        .page_out       (),
        .ring_in        (9'd0),
        .ring_out       ()
    );

endmodule
