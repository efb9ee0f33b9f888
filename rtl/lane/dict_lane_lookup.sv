// Table read capture and candidate compare

module dict_lane_lookup
    import dict_lane_pkg::*;
(
    input  logic                                   clk,
    input  logic                                   reset,
    input  logic                                   scan_en,
    input  logic                                   issue,
    input  logic                                   issue_close,
    input  logic [KEY_WIDTH-1:0]                   issue_key,
    input  logic [SET_WIDTH-1:0]                   issue_set,
    input  logic [FINGERPRINT_WIDTH-1:0]           issue_fingerprint,
    input  logic [TABLE_WAYS-1:0][31:0]            table_data,
    output logic [SET_WIDTH-1:0]                   stash_set,
    output logic [FINGERPRINT_WIDTH-1:0]           stash_fingerprint,
    output logic [LENGTH_WIDTH-1:0]                stash_length,
    input  logic [STASH_DEPTH-1:0]                 stash_match,
    input  logic [STASH_DEPTH-1:0][ID_WIDTH-1:0]   stash_ids,
    input  logic                                   accept,
    output logic                                   out_valid,
    output logic                                   out_close,
    output logic [KEY_WIDTH-1:0]                   out_key,
    output logic [SET_WIDTH-1:0]                   out_set,
    output logic [FINGERPRINT_WIDTH-1:0]           out_fingerprint,
    output logic [TABLE_WAYS-1:0]                  out_way_valid,
    output logic [TABLE_WAYS-1:0][ID_WIDTH-1:0]    out_way_ids,
    output logic [CANDIDATES-1:0]                  out_candidates,
    output logic [ID_WIDTH-1:0]                    out_first_id,
    output logic                                   out_multiple,
    output logic                                   busy
);

    // read stage
    logic                          read_valid;
    logic                          read_close;
    logic [KEY_WIDTH-1:0]          read_key;
    logic [SET_WIDTH-1:0]          read_set;
    logic [FINGERPRINT_WIDTH-1:0]  read_fingerprint;

    // skid entry, filled while the compare stage holds
    logic                          skid_valid;
    logic                          skid_close;
    logic [KEY_WIDTH-1:0]          skid_key;
    logic [SET_WIDTH-1:0]          skid_set;
    logic [FINGERPRINT_WIDTH-1:0]  skid_fingerprint;
    logic [TABLE_WAYS-1:0][31:0]   skid_ways;
    logic [STASH_DEPTH-1:0]        skid_stash;
    logic                          skid_load;
    logic                          skid_clk;

    // compare stage
    logic [TABLE_WAYS-1:0][31:0]   compare_ways;
    logic [STASH_DEPTH-1:0]        compare_stash;
    logic                          compare_advance;
    logic [TABLE_WAYS-1:0]         way_match;
    logic [STASH_DEPTH-1:0]        stash_candidates;
    logic                          earlier;
    logic                          stash_any;
    logic                          stash_multiple;
    logic [ID_WIDTH-1:0]           stash_first_id;
    logic                          earlier_way;
    logic                          way_any;
    logic                          way_multiple;
    logic [ID_WIDTH-1:0]           way_first_id;

    // register the issued lookup
    always_ff @(posedge clk) begin
        if (reset)
            read_valid <= 1'b0;
        else
            read_valid <= issue;
    end

    always_ff @(posedge clk) begin
        read_close <= issue_close;
        read_key <= issue_key;
        read_set <= issue_set;
        read_fingerprint <= issue_fingerprint;
    end

    // compare against the stash while the banks read
    assign stash_set = read_set;
    assign stash_fingerprint = read_fingerprint;
    assign stash_length = read_key[KEY_LENGTH_MSB:KEY_LENGTH_LSB];

    // advance the compare stage or fill the skid entry
    assign compare_advance = !out_valid || accept;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end
        else if (compare_advance) begin
            out_valid <= skid_valid || read_valid;
            skid_valid <= skid_valid && read_valid;
        end
        else begin
            skid_valid <= skid_valid || read_valid;
        end
    end

    // bank data is taken only in the cycle after its read
    always_ff @(posedge clk) begin
        if (compare_advance && skid_valid) begin
            out_close <= skid_close;
            out_key <= skid_key;
            out_set <= skid_set;
            out_fingerprint <= skid_fingerprint;
            compare_ways <= skid_ways;
            compare_stash <= skid_stash;
        end
        else if (compare_advance && read_valid) begin
            out_close <= read_close;
            out_key <= read_key;
            out_set <= read_set;
            out_fingerprint <= read_fingerprint;
            compare_ways <= table_data;
            compare_stash <= stash_match;
        end
    end

    // skid entry loads only on a hold, so it sits behind a clock gate
    assign skid_load = read_valid && (skid_valid == compare_advance);

    dict_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_close <= read_close;
        skid_key <= read_key;
        skid_set <= read_set;
        skid_fingerprint <= read_fingerprint;
        skid_ways <= table_data;
        skid_stash <= stash_match;
    end

    // compare fingerprint and length per way
    for (genvar way = 0; way < TABLE_WAYS; way++) begin : g_way
        assign way_match[way] = !out_close
            && compare_ways[way][TABLE_VALID_BIT]
            && (compare_ways[way][TABLE_FINGERPRINT_MSB:TABLE_FINGERPRINT_LSB] == out_fingerprint)
            && (compare_ways[way][TABLE_LENGTH_MSB:TABLE_LENGTH_LSB] == out_key[KEY_LENGTH_MSB:KEY_LENGTH_LSB]);
        assign out_way_valid[way] = compare_ways[way][TABLE_VALID_BIT];
        assign out_way_ids[way] = compare_ways[way][TABLE_ID_MSB:TABLE_ID_LSB];
    end

    // ways first, then stash entries
    assign stash_candidates = out_close ? '0 : compare_stash;
    assign out_candidates = {stash_candidates, way_match};

    // The stash matches are registered, so only the way compare is late.
    // Select within each group and let the ways pick last.
    always_comb begin
        earlier = 1'b0;
        stash_first_id = '0;
        stash_multiple = 1'b0;
        for (int entry = 0; entry < STASH_DEPTH; entry++) begin
            stash_multiple = stash_multiple || (stash_candidates[entry] && earlier);
            stash_first_id = stash_first_id | ((stash_candidates[entry] && !earlier) ? stash_ids[entry] : '0);
            earlier = earlier || stash_candidates[entry];
        end
        stash_any = earlier;
    end

    always_comb begin
        earlier_way = 1'b0;
        way_first_id = '0;
        way_multiple = 1'b0;
        for (int way = 0; way < TABLE_WAYS; way++) begin
            way_multiple = way_multiple || (way_match[way] && earlier_way);
            way_first_id = way_first_id | ((way_match[way] && !earlier_way) ? out_way_ids[way] : '0);
            earlier_way = earlier_way || way_match[way];
        end
        way_any = earlier_way;
    end

    // first candidate and whether more follow
    assign out_first_id = way_any ? way_first_id : stash_first_id;
    assign out_multiple = way_multiple || (way_any && stash_any) || stash_multiple;

    assign busy = read_valid || skid_valid || out_valid;

endmodule
