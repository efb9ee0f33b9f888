// Input word masking

module dict_lane_mask
    import dict_lane_pkg::*;
(
    input  logic [WORD_WIDTH-1:0] word,
    output logic                  close,
    output logic [KEY_WIDTH-1:0]  key
);

    logic [LENGTH_WIDTH-1:0]   length_raw;
    logic [LENGTH_WIDTH-1:0]   length;
    logic [WORD_BYTES_MSB:0]   bytes_masked;

    // clamp length, 15 reads as 14
    assign length_raw = word[WORD_LENGTH_MSB:WORD_LENGTH_LSB];
    assign length = (length_raw == 4'd15) ? 4'd14 : length_raw;

    // zero bytes beyond the length
    always_comb begin
        for (int index = 0; index < STRING_BYTES; index++) begin
            if (index < length)
                bytes_masked[WORD_BYTES_MSB - 8 * index -: 8] = word[WORD_BYTES_MSB - 8 * index -: 8];
            else
                bytes_masked[WORD_BYTES_MSB - 8 * index -: 8] = 8'd0;
        end
    end

    assign close = word[WORD_CLOSE_BIT];
    assign key = {length, bytes_masked};

endmodule
