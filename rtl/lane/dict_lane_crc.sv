// CRC-32C hash pipeline

module dict_lane_crc
    import dict_lane_pkg::*;
(
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         in_valid,
    input  logic                         in_close,
    input  logic [KEY_WIDTH-1:0]         in_key,
    output logic                         in_ready,
    input  logic                         out_ready,
    output logic                         out_valid,
    output logic                         out_close,
    output logic [KEY_WIDTH-1:0]         out_key,
    output logic [SET_WIDTH-1:0]         out_set,
    output logic [FINGERPRINT_WIDTH-1:0] out_fingerprint,
    output logic                         busy
);

    localparam logic [31:0] CRC_POLYNOMIAL = 32'h82F63B78;
    localparam int HASH_BITS = CRC_FINGERPRINT_MSB + 1;
    localparam int HEAD_BITS = 64;
    localparam int TAIL_BITS = 56;

    // CRC of fifteen zero bytes from the all-ones start, inverted. It
    // turns the two zero-start partial sums into the standard CRC-32C.
    localparam logic [31:0] CRC_OFFSET = 32'h530ED410;

    logic                         head_valid;
    logic                         head_close;
    logic [KEY_WIDTH-1:0]         head_key;
    logic                         head_ready;
    logic                         first_valid;
    logic                         first_close;
    logic [KEY_WIDTH-1:0]         first_key;
    logic [HASH_BITS-1:0]         first_head;
    logic [HASH_BITS-1:0]         first_tail;
    logic                         first_ready;
    logic [HEAD_BITS-1:0]         head_message;
    logic [TAIL_BITS-1:0]         tail_message;
    logic [HASH_BITS-1:0]         head_partial;
    logic [HASH_BITS-1:0]         tail_partial;
    logic [HASH_BITS-1:0]         checksum;

    // advance a reflected CRC by one byte
    function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] data_byte);
        logic [31:0] value;
        value = state ^ {24'd0, data_byte};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            value = (value >> 1) ^ ({32{value[0]}} & CRC_POLYNOMIAL);
        end
        return value;
    endfunction

    // Rows of the linear map from message bits to CRC bits, built at
    // elaboration, so each CRC bit is one balanced XOR tree.
    function automatic logic [HASH_BITS*HEAD_BITS-1:0] head_rows();
        logic [HASH_BITS*HEAD_BITS-1:0] rows;
        logic [HEAD_BITS-1:0] message;
        logic [31:0] value;
        for (int column = 0; column < HEAD_BITS; column++) begin
            message = '0;
            message[column] = 1'b1;
            value = 32'd0;
            for (int index = 0; index < HEAD_BITS / 8; index++) begin
                value = crc_byte(value, message[HEAD_BITS - 1 - 8 * index -: 8]);
            end
            for (int index = 0; index < TAIL_BITS / 8; index++) begin
                value = crc_byte(value, 8'd0);
            end
            for (int row = 0; row < HASH_BITS; row++) begin
                rows[row * HEAD_BITS + column] = value[row];
            end
        end
        return rows;
    endfunction

    function automatic logic [HASH_BITS*TAIL_BITS-1:0] tail_rows();
        logic [HASH_BITS*TAIL_BITS-1:0] rows;
        logic [TAIL_BITS-1:0] message;
        logic [31:0] value;
        for (int column = 0; column < TAIL_BITS; column++) begin
            message = '0;
            message[column] = 1'b1;
            value = 32'd0;
            for (int index = 0; index < TAIL_BITS / 8; index++) begin
                value = crc_byte(value, message[TAIL_BITS - 1 - 8 * index -: 8]);
            end
            for (int row = 0; row < HASH_BITS; row++) begin
                rows[row * TAIL_BITS + column] = value[row];
            end
        end
        return rows;
    endfunction

    localparam logic [HASH_BITS*HEAD_BITS-1:0] HEAD_ROWS = head_rows();
    localparam logic [HASH_BITS*TAIL_BITS-1:0] TAIL_ROWS = tail_rows();

    // length byte and bytes 0 to 6, then bytes 7 to 13
    assign head_message = {4'd0, head_key[KEY_LENGTH_MSB:KEY_LENGTH_LSB], head_key[KEY_BYTES_MSB -: HEAD_BITS - 8]};
    assign tail_message = head_key[TAIL_BITS-1:0];

    // partial sums
    for (genvar row = 0; row < HASH_BITS; row++) begin : g_row
        assign head_partial[row] = ^(head_message & HEAD_ROWS[row * HEAD_BITS +: HEAD_BITS]);
        assign tail_partial[row] = ^(tail_message & TAIL_ROWS[row * TAIL_BITS +: TAIL_BITS]);
    end

    // handshake
    assign first_ready = !out_valid || out_ready;
    assign head_ready = !first_valid || first_ready;
    assign in_ready = !head_valid || head_ready;

    // register the queue head, its read mux is too slow to hash after
    always_ff @(posedge clk) begin
        if (reset)
            head_valid <= 1'b0;
        else if (in_ready)
            head_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        if (in_ready && in_valid) begin
            head_close <= in_close;
            head_key <= in_key;
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            first_valid <= 1'b0;
        else if (head_ready)
            first_valid <= head_valid;
    end

    always_ff @(posedge clk) begin
        if (head_ready && head_valid) begin
            first_close <= head_close;
            first_key <= head_key;
            first_head <= head_partial;
            first_tail <= tail_partial;
        end
    end

    // combine partial sums
    assign checksum = first_head ^ first_tail ^ CRC_OFFSET[HASH_BITS-1:0];

    always_ff @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else if (first_ready)
            out_valid <= first_valid;
    end

    always_ff @(posedge clk) begin
        if (first_ready && first_valid) begin
            out_close <= first_close;
            out_key <= first_key;
            out_set <= checksum[CRC_SET_MSB:CRC_SET_LSB];
            out_fingerprint <= checksum[CRC_FINGERPRINT_MSB:CRC_FINGERPRINT_LSB];
        end
    end

    assign busy = head_valid || first_valid || out_valid;

endmodule
