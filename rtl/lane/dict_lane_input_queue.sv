// Lane input queue and string credits

module dict_lane_input_queue
    import dict_lane_pkg::*;
(
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,
    input  logic                  str_in_valid,
    input  logic [WORD_WIDTH-1:0] str_in_data,
    input  logic                  clear_done,
    input  logic                  pop,
    output logic                  head_valid,
    output logic                  head_close,
    output logic [KEY_WIDTH-1:0]  head_key,
    output logic                  occupied,
    output logic                  str_in_credit
);

    localparam int POINTER_WIDTH = $clog2(INPUT_QUEUE_DEPTH);

    logic                          input_valid;
    logic [WORD_WIDTH-1:0]         input_data;
    logic                          input_close;
    logic [KEY_WIDTH-1:0]          input_key;
    logic [POINTER_WIDTH-1:0]      write_pointer;
    logic [POINTER_WIDTH-1:0]      read_pointer;
    logic [POINTER_WIDTH:0]        count;
    logic [INPUT_QUEUE_DEPTH-1:0]  write_enable;
    logic [INPUT_QUEUE_DEPTH-1:0]  entry_close;
    logic [INPUT_QUEUE_DEPTH-1:0][KEY_WIDTH-1:0] entry_key;
    logic                          initial_pending;
    logic [POINTER_WIDTH:0]        credits_owed;
    logic                          credit_send;
    logic [POINTER_WIDTH:0]        credits_initial;

    // port register
    always_ff @(posedge clk) begin
        if (reset)
            input_valid <= 1'b0;
        else
            input_valid <= str_in_valid;
    end

    always_ff @(posedge clk) begin
        input_data <= str_in_data;
    end

    // mask bytes beyond the length
    dict_lane_mask u_mask (
        .word  (input_data),
        .close (input_close),
        .key   (input_key)
    );

    // entry write enables
    always_comb begin
        for (int entry = 0; entry < INPUT_QUEUE_DEPTH; entry++) begin
            write_enable[entry] = input_valid && (write_pointer == POINTER_WIDTH'(entry));
        end
    end

    // entries on gated clocks
    for (genvar entry = 0; entry < INPUT_QUEUE_DEPTH; entry++) begin : g_entry
        logic                 entry_clk;
        logic                 stored_close;
        logic [KEY_WIDTH-1:0] stored_key;

        dict_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_enable[entry]),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored_close <= input_close;
            stored_key <= input_key;
        end

        assign entry_close[entry] = stored_close;
        assign entry_key[entry] = stored_key;
    end

    // pointers and count
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end
        else begin
            if (input_valid)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
            count <= count + input_valid - pop;
        end
    end

    // queue head
    assign head_valid = (count != 0);
    assign head_close = entry_close[read_pointer];
    assign head_key = entry_key[read_pointer];
    assign occupied = input_valid || (count != 0);

    // credits owed, sixteen after the first clear
    assign credit_send = (credits_owed != 0);
    assign credits_initial = (clear_done && initial_pending) ? (POINTER_WIDTH + 1)'(INPUT_QUEUE_DEPTH) : '0;

    always_ff @(posedge clk) begin
        if (reset) begin
            initial_pending <= 1'b1;
            credits_owed <= '0;
            str_in_credit <= 1'b0;
        end
        else begin
            if (clear_done)
                initial_pending <= 1'b0;
            credits_owed <= credits_owed + credits_initial + pop - credit_send;
            str_in_credit <= credit_send;
        end
    end

endmodule
