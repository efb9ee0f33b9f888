// Result output queue with collector credits

module dict_lane_output_queue (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         push_valid,
    input  logic [1:0]   push_kind,
    input  logic         push_last,
    input  logic [127:0] push_data,
    output logic         space_ok,
    input  logic         res_out_credit,
    output logic         res_out_valid,
    output logic [127:0] res_out_data,
    output logic [1:0]   res_out_kind,
    output logic         res_out_last,
    output logic         res_out_request,
    output logic         res_out_release
);

    localparam int DEPTH = 8;

    logic [130:0] entry [DEPTH];
    logic [130:0] head_entry;
    logic [DEPTH-1:0] entry_clk;
    logic [2:0]   write_pointer;
    logic [2:0]   read_pointer;
    logic [3:0]   count;
    logic [3:0]   count_next;
    logic [3:0]   credits;
    logic [3:0]   credits_next;
    logic         credit_in;
    logic         send;
    logic         release_credit;

    // register the credit input
    always_ff @(posedge clk) begin
        if (reset)
            credit_in <= 1'b0;
        else
            credit_in <= res_out_credit;
    end

    // queue entries load rarely
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic [130:0] value;

        dict_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push_valid && (write_pointer == 3'(index))),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[index])
        );

        always_ff @(posedge entry_clk[index]) begin
            value <= {push_kind, push_last, push_data};
        end

        assign entry[index] = value;
    end

    // send with a credit, release credits while empty
    assign send = (count != 4'd0) && (credits != 4'd0);
    assign release_credit = (count == 4'd0) && !push_valid && (credits != 4'd0);
    assign count_next = count + {3'd0, push_valid} - {3'd0, send};
    assign credits_next = credits + {3'd0, credit_in} - {3'd0, send} - {3'd0, release_credit};

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            credits <= 4'd0;
            space_ok <= 1'b0;
            res_out_valid <= 1'b0;
            res_out_request <= 1'b0;
            res_out_release <= 1'b0;
        end else begin
            if (push_valid)
                write_pointer <= write_pointer + 3'd1;
            if (send)
                read_pointer <= read_pointer + 3'd1;
            count <= count_next;
            credits <= credits_next;
            space_ok <= (count_next <= 4'd6);
            res_out_valid <= send;
            res_out_request <= (count_next > credits_next);
            res_out_release <= release_credit;
        end
    end

    assign head_entry = entry[read_pointer];

    // output register
    always_ff @(posedge clk) begin
        if (reset) begin
            res_out_kind <= 2'd0;
            res_out_last <= 1'b0;
        end else if (send) begin
            res_out_kind <= head_entry[130:129];
            res_out_last <= head_entry[128];
        end
    end

    always_ff @(posedge clk) begin
        if (send)
            res_out_data <= head_entry[127:0];
    end

endmodule
