// Dictionary encoder cluster

module dict_cluster (
    input  logic         clk,
    input  logic         ring_clk,
    input  logic         scan_clk,
    input  logic         rst_n,
    input  logic         ring_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [17:0]  scan_in,
    output logic [17:0]  scan_out,
    output logic         core_ready,
    input  logic [3:0]   str_in_valid,
    input  logic [511:0] str_in_data,
    output logic [7:0]   str_in_credit,
    output logic [1:0]   res_out_valid,
    output logic [255:0] res_out_data,
    output logic [5:0]   res_out_column,
    output logic [3:0]   res_out_kind,
    output logic [1:0]   res_out_last,
    input  logic [1:0]   res_out_credit,
    input  logic [263:0] page_in,
    output logic [263:0] page_out,
    input  logic [8:0]   ring_in,
    output logic [8:0]   ring_out
);

    logic              core_clock;
    logic              ring_clock;
    logic [7:0]        lane_rst_n;
    logic [7:0]        lane_ring_rst_n;
    logic [3:0]        spine_reset;
    logic [3:0]        spine_ring_reset;
    logic [7:0]        lane_str_valid;
    logic [7:0][127:0] lane_str_data;
    logic [7:0]        lane_str_credit;
    logic [7:0]        lane_res_valid;
    logic [7:0][127:0] lane_res_data;
    logic [7:0][1:0]   lane_res_kind;
    logic [7:0]        lane_res_last;
    logic [7:0]        lane_res_request;
    logic [7:0]        lane_res_release;
    logic [7:0]        lane_res_credit;
    logic [7:0][8:0]   lane_ring_in;
    logic [7:0][8:0]   lane_ring_out;
    logic [7:0][131:0] lane_page_in;
    logic [7:0][131:0] lane_page_out;
    logic [8:0]        root_ring_in;

    // select scan clock in test mode
    dict_clock_mux u_core_clock_mux (
        .clock_0   (clk),
        .clock_1   (scan_clk),
        .select    (test_mode),
        .clock_out (core_clock)
    );

    dict_clock_mux u_ring_clock_mux (
        .clock_0   (ring_clk),
        .clock_1   (scan_clk),
        .select    (test_mode),
        .clock_out (ring_clock)
    );

    // synchronize and distribute resets
    dict_spine_reset u_core_reset (
        .clk          (core_clock),
        .reset_n      (rst_n),
        .lane_reset_n (lane_rst_n),
        .spine_reset  (spine_reset),
        .ready        (core_ready)
    );

    dict_spine_reset u_ring_reset (
        .clk          (ring_clock),
        .reset_n      (ring_rst_n),
        .lane_reset_n (lane_ring_rst_n),
        .spine_reset  (spine_ring_reset),
        .ready        ()
    );

    // steer strings to lanes
    dict_spine_distributor u_distributor (
        .clk           (core_clock),
        .reset         (spine_reset),
        .ready         (core_ready),
        .str_in_valid  (str_in_valid),
        .str_in_data   (str_in_data),
        .str_in_credit (str_in_credit),
        .lane_valid    (lane_str_valid),
        .lane_data     (lane_str_data),
        .lane_credit   (lane_str_credit)
    );

    // collect results
    dict_spine_collector u_collector (
        .clk            (core_clock),
        .reset          (spine_reset),
        .ready          (core_ready),
        .scan_en        (scan_en),
        .lane_valid     (lane_res_valid),
        .lane_data      (lane_res_data),
        .lane_kind      (lane_res_kind),
        .lane_last      (lane_res_last),
        .lane_request   (lane_res_request),
        .lane_release   (lane_res_release),
        .lane_credit    (lane_res_credit),
        .res_out_valid  (res_out_valid),
        .res_out_data   (res_out_data),
        .res_out_column (res_out_column),
        .res_out_kind   (res_out_kind),
        .res_out_last   (res_out_last),
        .res_out_credit (res_out_credit)
    );

    // join ring pins to the lanes
    dict_spine_ring_root u_ring_root (
        .ring_clk      (ring_clock),
        .reset         (spine_ring_reset[0]),
        .ring_in       (ring_in),
        .ring_out      (ring_out),
        .lane_ring_in  (root_ring_in),
        .lane_ring_out (lane_ring_out[4])
    );

    // chain the ring through E0 to E3, then W3 to W0
    assign lane_ring_in[0] = root_ring_in;
    assign lane_ring_in[1] = lane_ring_out[0];
    assign lane_ring_in[2] = lane_ring_out[1];
    assign lane_ring_in[3] = lane_ring_out[2];
    assign lane_ring_in[7] = lane_ring_out[3];
    assign lane_ring_in[6] = lane_ring_out[7];
    assign lane_ring_in[5] = lane_ring_out[6];
    assign lane_ring_in[4] = lane_ring_out[5];

    // chain the page bus north to south
    assign lane_page_in[3] = page_in[263:132];
    assign lane_page_in[2] = lane_page_out[3];
    assign lane_page_in[1] = lane_page_out[2];
    assign lane_page_in[0] = lane_page_out[1];
    assign page_out[263:132] = lane_page_out[0];
    assign lane_page_in[7] = page_in[131:0];
    assign lane_page_in[6] = lane_page_out[7];
    assign lane_page_in[5] = lane_page_out[6];
    assign lane_page_in[4] = lane_page_out[5];
    assign page_out[131:0] = lane_page_out[4];

    // tie spine scan chains until insertion
    assign scan_out[17:16] = 2'b00;

    // lane 0 (E0)
    dict_lane u_lane_0 (
        .clk             (core_clock),
        .ring_clk        (ring_clock),
        .rst_n           (lane_rst_n[0]),
        .ring_rst_n      (lane_ring_rst_n[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0]),
        .str_in_valid    (lane_str_valid[0]),
        .str_in_data     (lane_str_data[0]),
        .str_in_credit   (lane_str_credit[0]),
        .res_out_valid   (lane_res_valid[0]),
        .res_out_data    (lane_res_data[0]),
        .res_out_kind    (lane_res_kind[0]),
        .res_out_last    (lane_res_last[0]),
        .res_out_request (lane_res_request[0]),
        .res_out_release (lane_res_release[0]),
        .res_out_credit  (lane_res_credit[0]),
        .ring_in         (lane_ring_in[0]),
        .ring_out        (lane_ring_out[0]),
        .page_in         (lane_page_in[0]),
        .page_out        (lane_page_out[0])
    );

    // lane 1 (E1)
    dict_lane u_lane_1 (
        .clk             (core_clock),
        .ring_clk        (ring_clock),
        .rst_n           (lane_rst_n[1]),
        .ring_rst_n      (lane_ring_rst_n[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2]),
        .str_in_valid    (lane_str_valid[1]),
        .str_in_data     (lane_str_data[1]),
        .str_in_credit   (lane_str_credit[1]),
        .res_out_valid   (lane_res_valid[1]),
        .res_out_data    (lane_res_data[1]),
        .res_out_kind    (lane_res_kind[1]),
        .res_out_last    (lane_res_last[1]),
        .res_out_request (lane_res_request[1]),
        .res_out_release (lane_res_release[1]),
        .res_out_credit  (lane_res_credit[1]),
        .ring_in         (lane_ring_in[1]),
        .ring_out        (lane_ring_out[1]),
        .page_in         (lane_page_in[1]),
        .page_out        (lane_page_out[1])
    );

    // lane 2 (E2)
    dict_lane u_lane_2 (
        .clk             (core_clock),
        .ring_clk        (ring_clock),
        .rst_n           (lane_rst_n[2]),
        .ring_rst_n      (lane_ring_rst_n[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4]),
        .str_in_valid    (lane_str_valid[2]),
        .str_in_data     (lane_str_data[2]),
        .str_in_credit   (lane_str_credit[2]),
        .res_out_valid   (lane_res_valid[2]),
        .res_out_data    (lane_res_data[2]),
        .res_out_kind    (lane_res_kind[2]),
        .res_out_last    (lane_res_last[2]),
        .res_out_request (lane_res_request[2]),
        .res_out_release (lane_res_release[2]),
        .res_out_credit  (lane_res_credit[2]),
        .ring_in         (lane_ring_in[2]),
        .ring_out        (lane_ring_out[2]),
        .page_in         (lane_page_in[2]),
        .page_out        (lane_page_out[2])
    );

    // lane 3 (E3)
    dict_lane u_lane_3 (
        .clk             (core_clock),
        .ring_clk        (ring_clock),
        .rst_n           (lane_rst_n[3]),
        .ring_rst_n      (lane_ring_rst_n[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6]),
        .str_in_valid    (lane_str_valid[3]),
        .str_in_data     (lane_str_data[3]),
        .str_in_credit   (lane_str_credit[3]),
        .res_out_valid   (lane_res_valid[3]),
        .res_out_data    (lane_res_data[3]),
        .res_out_kind    (lane_res_kind[3]),
        .res_out_last    (lane_res_last[3]),
        .res_out_request (lane_res_request[3]),
        .res_out_release (lane_res_release[3]),
        .res_out_credit  (lane_res_credit[3]),
        .ring_in         (lane_ring_in[3]),
        .ring_out        (lane_ring_out[3]),
        .page_in         (lane_page_in[3]),
        .page_out        (lane_page_out[3])
    );

    // lane 4 (W0)
    dict_lane u_lane_4 (
        .clk             (core_clock),
        .ring_clk        (ring_clock),
        .rst_n           (lane_rst_n[4]),
        .ring_rst_n      (lane_ring_rst_n[4]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[9:8]),
        .scan_out        (scan_out[9:8]),
        .str_in_valid    (lane_str_valid[4]),
        .str_in_data     (lane_str_data[4]),
        .str_in_credit   (lane_str_credit[4]),
        .res_out_valid   (lane_res_valid[4]),
        .res_out_data    (lane_res_data[4]),
        .res_out_kind    (lane_res_kind[4]),
        .res_out_last    (lane_res_last[4]),
        .res_out_request (lane_res_request[4]),
        .res_out_release (lane_res_release[4]),
        .res_out_credit  (lane_res_credit[4]),
        .ring_in         (lane_ring_in[4]),
        .ring_out        (lane_ring_out[4]),
        .page_in         (lane_page_in[4]),
        .page_out        (lane_page_out[4])
    );

    // lane 5 (W1)
    dict_lane u_lane_5 (
        .clk             (core_clock),
        .ring_clk        (ring_clock),
        .rst_n           (lane_rst_n[5]),
        .ring_rst_n      (lane_ring_rst_n[5]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:10]),
        .scan_out        (scan_out[11:10]),
        .str_in_valid    (lane_str_valid[5]),
        .str_in_data     (lane_str_data[5]),
        .str_in_credit   (lane_str_credit[5]),
        .res_out_valid   (lane_res_valid[5]),
        .res_out_data    (lane_res_data[5]),
        .res_out_kind    (lane_res_kind[5]),
        .res_out_last    (lane_res_last[5]),
        .res_out_request (lane_res_request[5]),
        .res_out_release (lane_res_release[5]),
        .res_out_credit  (lane_res_credit[5]),
        .ring_in         (lane_ring_in[5]),
        .ring_out        (lane_ring_out[5]),
        .page_in         (lane_page_in[5]),
        .page_out        (lane_page_out[5])
    );

    // lane 6 (W2)
    dict_lane u_lane_6 (
        .clk             (core_clock),
        .ring_clk        (ring_clock),
        .rst_n           (lane_rst_n[6]),
        .ring_rst_n      (lane_ring_rst_n[6]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[13:12]),
        .scan_out        (scan_out[13:12]),
        .str_in_valid    (lane_str_valid[6]),
        .str_in_data     (lane_str_data[6]),
        .str_in_credit   (lane_str_credit[6]),
        .res_out_valid   (lane_res_valid[6]),
        .res_out_data    (lane_res_data[6]),
        .res_out_kind    (lane_res_kind[6]),
        .res_out_last    (lane_res_last[6]),
        .res_out_request (lane_res_request[6]),
        .res_out_release (lane_res_release[6]),
        .res_out_credit  (lane_res_credit[6]),
        .ring_in         (lane_ring_in[6]),
        .ring_out        (lane_ring_out[6]),
        .page_in         (lane_page_in[6]),
        .page_out        (lane_page_out[6])
    );

    // lane 7 (W3)
    dict_lane u_lane_7 (
        .clk             (core_clock),
        .ring_clk        (ring_clock),
        .rst_n           (lane_rst_n[7]),
        .ring_rst_n      (lane_ring_rst_n[7]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:14]),
        .scan_out        (scan_out[15:14]),
        .str_in_valid    (lane_str_valid[7]),
        .str_in_data     (lane_str_data[7]),
        .str_in_credit   (lane_str_credit[7]),
        .res_out_valid   (lane_res_valid[7]),
        .res_out_data    (lane_res_data[7]),
        .res_out_kind    (lane_res_kind[7]),
        .res_out_last    (lane_res_last[7]),
        .res_out_request (lane_res_request[7]),
        .res_out_release (lane_res_release[7]),
        .res_out_credit  (lane_res_credit[7]),
        .ring_in         (lane_ring_in[7]),
        .ring_out        (lane_ring_out[7]),
        .page_in         (lane_page_in[7]),
        .page_out        (lane_page_out[7])
    );

endmodule
