// Dictionary encoder lane

module dict_lane (
    input  logic         clk,
    input  logic         ring_clk,
    input  logic         rst_n,
    input  logic         ring_rst_n,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out,
    input  logic         str_in_valid,
    input  logic [127:0] str_in_data,
    output logic         str_in_credit,
    output logic         res_out_valid,
    output logic [127:0] res_out_data,
    output logic [1:0]   res_out_kind,
    output logic         res_out_last,
    output logic         res_out_request,
    output logic         res_out_release,
    input  logic         res_out_credit,
    input  logic [8:0]   ring_in,
    output logic [8:0]   ring_out,
    input  logic [131:0] page_in,
    output logic [131:0] page_out
);

    logic         rst_n_q;
    logic         ring_rst_n_q;
    logic         reset;
    logic         ring_reset;
    logic         stripe_start_ok;
    logic         row_valid;
    logic [7:0]   row_id;
    logic         insert_valid;
    logic [115:0] insert_key;
    logic [7:0]   insert_id;
    logic         close_valid;
    logic [12:0]  close_rows;
    logic [8:0]   close_distinct;
    logic [2:0]   close_flags;
    logic         front_busy;
    logic         stripe_done;
    logic [12:0]  done_rows;
    logic [8:0]   done_distinct;
    logic [2:0]   done_flags;
    logic         core_in_reset;
    logic         crossing_reset;
    logic         access_start;
    logic         access_done;
    logic         access_write;
    logic [7:0]   access_address;
    logic [15:0]  access_data;
    logic [15:0]  access_read_data;
    logic         core_access;
    logic [15:0]  core_read_data;

    // register reset ports
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    always_ff @(posedge ring_clk) begin
        ring_rst_n_q <= ring_rst_n;
    end

    assign reset = ~rst_n_q;
    assign ring_reset = ~ring_rst_n_q;

    // register page bus
    always_ff @(posedge clk) begin
        page_out <= page_in;
    end

    // tie scan outputs until insertion
    assign scan_out = 2'b00;

    // lookup and insert
    dict_lane_front u_front (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .str_in_valid    (str_in_valid),
        .str_in_data     (str_in_data),
        .stripe_start_ok (stripe_start_ok),
        .str_in_credit   (str_in_credit),
        .row_valid       (row_valid),
        .row_id          (row_id),
        .insert_valid    (insert_valid),
        .insert_key      (insert_key),
        .insert_id       (insert_id),
        .close_valid     (close_valid),
        .close_rows      (close_rows),
        .close_distinct  (close_distinct),
        .close_flags     (close_flags),
        .busy            (front_busy)
    );

    // sort, merge and results
    dict_lane_back u_back (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .row_valid       (row_valid),
        .row_id          (row_id),
        .insert_valid    (insert_valid),
        .insert_key      (insert_key),
        .insert_id       (insert_id),
        .close_valid     (close_valid),
        .close_rows      (close_rows),
        .close_distinct  (close_distinct),
        .close_flags     (close_flags),
        .res_out_credit  (res_out_credit),
        .stripe_start_ok (stripe_start_ok),
        .res_out_valid   (res_out_valid),
        .res_out_data    (res_out_data),
        .res_out_kind    (res_out_kind),
        .res_out_last    (res_out_last),
        .res_out_request (res_out_request),
        .res_out_release (res_out_release),
        .stripe_done     (stripe_done),
        .done_rows       (done_rows),
        .done_distinct   (done_distinct),
        .done_flags      (done_flags)
    );

    // ring node
    dict_lane_ring_node u_ring_node (
        .ring_clk         (ring_clk),
        .ring_reset       (ring_reset),
        .ring_in          (ring_in),
        .ring_out         (ring_out),
        .core_in_reset    (core_in_reset),
        .crossing_reset   (crossing_reset),
        .access_start     (access_start),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_data      (access_data),
        .access_done      (access_done),
        .access_read_data (access_read_data)
    );

    // ring to core crossing
    dict_lane_ring_crossing u_crossing (
        .clk              (clk),
        .core_reset       (reset),
        .ring_clk         (ring_clk),
        .ring_reset       (ring_reset),
        .access_start     (access_start),
        .access_done      (access_done),
        .crossing_reset   (crossing_reset),
        .core_in_reset    (core_in_reset),
        .access_read_data (access_read_data),
        .core_access      (core_access),
        .core_read_data   (core_read_data)
    );

    // status registers
    dict_lane_registers u_registers (
        .clk            (clk),
        .reset          (reset),
        .access         (core_access),
        .access_write   (access_write),
        .access_address (access_address),
        .access_data    (access_data),
        .read_data      (core_read_data),
        .stripe_done    (stripe_done),
        .done_rows      (done_rows),
        .done_distinct  (done_distinct),
        .done_flags     (done_flags),
        .front_busy     (front_busy),
        .back_busy      (~stripe_start_ok)
    );

endmodule
