// Merge run head queue

module dict_lane_merge_head (
    input  logic         clk,
    input  logic         clear,
    input  logic         consume,
    input  logic         land_valid,
    input  logic         land_single,
    input  logic [247:0] land_row,
    output logic [123:0] head,
    output logic [123:0] kept_head,
    output logic [123:0] shifted_head,
    output logic         ready,
    output logic [2:0]   count
);

    localparam int SLOTS = 4;

    logic [123:0] slot [SLOTS];
    logic [123:0] keep_next [SLOTS];
    logic [123:0] shift_next [SLOTS];
    logic [123:0] first_entry;
    logic [123:0] second_entry;
    logic [2:0]   land_count;

    assign first_entry = land_row[123:0];
    assign second_entry = land_row[247:124];
    assign land_count = land_valid ? (land_single ? 3'd1 : 3'd2) : 3'd0;

    // build both outcomes ahead of the take
    always_comb begin
        for (int index = 0; index < SLOTS; index++) begin
            keep_next[index] = slot[index];
            if (land_valid && (3'(index) == count))
                keep_next[index] = first_entry;
            if (land_valid && !land_single && (3'(index) == count + 3'd1))
                keep_next[index] = second_entry;

            if (index < SLOTS - 1)
                shift_next[index] = slot[index + 1];
            else
                shift_next[index] = slot[index];
            if (land_valid && (3'(index) == count - 3'd1))
                shift_next[index] = first_entry;
            if (land_valid && !land_single && (3'(index) == count))
                shift_next[index] = second_entry;
        end
    end

    // select by the compare result
    always_ff @(posedge clk) begin
        for (int index = 0; index < SLOTS; index++)
            slot[index] <= consume ? shift_next[index] : keep_next[index];
    end

    // count entries
    always_ff @(posedge clk) begin
        if (clear)
            count <= 3'd0;
        else
            count <= count - {2'b0, consume} + land_count;
    end

    assign head = slot[0];
    assign kept_head = keep_next[0];
    assign shifted_head = shift_next[0];
    assign ready = (count != 3'd0);

endmodule
