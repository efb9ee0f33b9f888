// Index packer for row IDs

module dict_lane_index_packer (
    input  logic        clk,
    input  logic        reset,
    input  logic        row_valid,
    input  logic [7:0]  row_id,
    input  logic        flush,
    output logic        write_enable,
    output logic        write_bank,
    output logic [7:0]  write_address,
    output logic [63:0] write_data,
    output logic        idle
);

    logic [12:0] row_count;
    logic [63:0] word;
    logic        pending;
    logic [8:0]  pending_word;

    // collect eight IDs per word
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 8; slot++) begin
            if (row_valid && !row_count[12] && (row_count[2:0] == 3'(slot)))
                word[8 * slot +: 8] <= row_id;
        end
    end

    // write a full word, or the partial one at close
    always_ff @(posedge clk) begin
        if (reset) begin
            row_count <= 13'd0;
            pending <= 1'b0;
        end else begin
            pending <= 1'b0;
            if (row_valid && !row_count[12]) begin
                row_count <= row_count + 13'd1;
                if (row_count[2:0] == 3'd7) begin
                    pending <= 1'b1;
                    pending_word <= row_count[11:3];
                end
            end
            if (flush) begin
                row_count <= 13'd0;
                if (row_count[2:0] != 3'd0) begin
                    pending <= 1'b1;
                    pending_word <= row_count[11:3];
                end
            end
        end
    end

    // The macro takes the word at the same edge that the next row overwrites byte 0.
    assign write_enable = pending;
    assign write_bank = pending_word[8];
    assign write_address = pending_word[7:0];
    assign write_data = word;
    assign idle = !pending;

endmodule
