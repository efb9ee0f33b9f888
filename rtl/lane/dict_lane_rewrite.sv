// ID rewrite through the remap

module dict_lane_rewrite (
    input  logic         clk,
    input  logic         reset,
    input  logic         start,
    input  logic [12:0]  rows,
    input  logic         space_ok,
    output logic         index_read_enable,
    output logic         index_read_bank,
    output logic [7:0]   index_read_address,
    input  logic [63:0]  index_read_data_0,
    input  logic [63:0]  index_read_data_1,
    output logic         remap_read_enable,
    output logic [5:0]   remap_read_address,
    input  logic [63:0]  remap_read_data,
    output logic         push_valid,
    output logic [127:0] push_data,
    output logic         done
);

    logic        active;
    logic [8:0]  word_address;
    logic [9:0]  words_left;
    logic        land;
    logic        land_bank;
    logic [63:0] next_word;
    logic        next_valid;
    logic [63:0] current_word;
    logic        current_valid;
    logic [2:0]  byte_index;
    logic [12:0] rows_left;
    logic        issue;
    logic        lookup;
    logic        word_end;
    logic        take_next;
    logic [7:0]  current_id;
    logic        result_valid;
    logic        result_last;
    logic [2:0]  result_select;
    logic [3:0]  slot;
    logic [7:0]  sorted_id;
    logic        push_last;

    // read index words ahead
    assign issue = active && (words_left != 10'd0) && !next_valid && !land;
    assign index_read_enable = issue;
    assign index_read_bank = word_address[8];
    assign index_read_address = word_address[7:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            land <= 1'b0;
            next_valid <= 1'b0;
            current_valid <= 1'b0;
            rows_left <= 13'd0;
            words_left <= 10'd0;
        end else begin
            land <= issue;
            if (start) begin
                active <= 1'b1;
                word_address <= 9'd0;
                words_left <= 10'((rows + 13'd7) >> 3);
                rows_left <= rows;
                byte_index <= 3'd0;
            end
            if (issue) begin
                word_address <= word_address + 9'd1;
                words_left <= words_left - 10'd1;
            end
            if (land)
                next_valid <= 1'b1;
            if (lookup) begin
                rows_left <= rows_left - 13'd1;
                byte_index <= byte_index + 3'd1;
                if (word_end)
                    current_valid <= 1'b0;
            end
            if (take_next) begin
                current_valid <= 1'b1;
                next_valid <= 1'b0;
            end
            if (done)
                active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        land_bank <= index_read_bank;
        if (land)
            next_word <= land_bank ? index_read_data_1 : index_read_data_0;
        if (take_next)
            current_word <= next_word;
    end

    // look up one ID per cycle
    assign lookup = current_valid && (rows_left != 13'd0) && space_ok;
    assign word_end = (byte_index == 3'd7) || (rows_left == 13'd1);
    assign take_next = next_valid && (!current_valid || (lookup && word_end));
    assign current_id = current_word[{byte_index, 3'b000} +: 8];
    assign remap_read_enable = lookup;
    assign remap_read_address = {1'b0, current_id[7:3]};

    always_ff @(posedge clk) begin
        if (reset)
            result_valid <= 1'b0;
        else
            result_valid <= lookup;
        result_select <= current_id[2:0];
        result_last <= (rows_left == 13'd1);
    end

    // pack sixteen sorted IDs per result
    assign sorted_id = remap_read_data[{result_select, 3'b000} +: 8];

    always_ff @(posedge clk) begin
        if (reset) begin
            slot <= 4'd0;
            push_valid <= 1'b0;
            push_last <= 1'b0;
        end else begin
            push_valid <= 1'b0;
            if (result_valid) begin
                for (int index = 0; index < 16; index++) begin
                    if (slot == 4'(index))
                        push_data[8 * index +: 8] <= sorted_id;
                    else if (slot == 4'd0)
                        push_data[8 * index +: 8] <= 8'd0;
                end
                slot <= result_last ? 4'd0 : slot + 4'd1;
                push_valid <= (slot == 4'd15) || result_last;
                push_last <= result_last;
            end
        end
    end

    assign done = push_valid && push_last;

endmodule
