// Overflow stash of flops

module dict_lane_stash
    import dict_lane_pkg::*;
(
    input  logic                                   clk,
    input  logic                                   reset,
    input  logic                                   scan_en,
    input  logic                                   clear,
    input  logic [SET_WIDTH-1:0]                   compare_set,
    input  logic [FINGERPRINT_WIDTH-1:0]           compare_fingerprint,
    input  logic [LENGTH_WIDTH-1:0]                compare_length,
    output logic [STASH_DEPTH-1:0]                 match,
    output logic [STASH_DEPTH-1:0][ID_WIDTH-1:0]   ids,
    output logic                                   free_any,
    output logic [STASH_DEPTH-1:0]                 free_select,
    input  logic                                   write,
    input  logic [STASH_DEPTH-1:0]                 write_select,
    input  logic [SET_WIDTH-1:0]                   write_set,
    input  logic [FINGERPRINT_WIDTH-1:0]           write_fingerprint,
    input  logic [LENGTH_WIDTH-1:0]                write_length,
    input  logic [ID_WIDTH-1:0]                    write_id
);

    logic [STASH_DEPTH-1:0]          valid;
    logic [STASH_DEPTH-1:0]          load;
    logic                            found;

    assign load = write ? write_select : '0;

    // valid bits
    always_ff @(posedge clk) begin
        if (reset || clear)
            valid <= '0;
        else
            valid <= valid | load;
    end

    // entries on gated clocks
    for (genvar entry = 0; entry < STASH_DEPTH; entry++) begin : g_entry
        logic                          entry_clk;
        logic [SET_WIDTH-1:0]          entry_set;
        logic [FINGERPRINT_WIDTH-1:0]  entry_fingerprint;
        logic [LENGTH_WIDTH-1:0]       entry_length;
        logic [ID_WIDTH-1:0]           entry_id;

        dict_clock_gate u_gate (
            .clk         (clk),
            .enable      (load[entry]),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_set <= write_set;
            entry_fingerprint <= write_fingerprint;
            entry_length <= write_length;
            entry_id <= write_id;
        end

        // compare set, fingerprint and length
        assign match[entry] = valid[entry]
            && (entry_set == compare_set)
            && (entry_fingerprint == compare_fingerprint)
            && (entry_length == compare_length);

        assign ids[entry] = entry_id;
    end

    // first free entry
    always_comb begin
        free_select = '0;
        found = 1'b0;
        for (int entry = 0; entry < STASH_DEPTH; entry++) begin
            if (!valid[entry] && !found) begin
                free_select[entry] = 1'b1;
                found = 1'b1;
            end
        end
    end

    assign free_any = !(&valid);

endmodule
