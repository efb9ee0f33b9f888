// Candidate confirmation against the heap

module dict_lane_confirm
    import dict_lane_pkg::*;
(
    input  logic                                   clk,
    input  logic                                   reset,
    input  logic                                   in_valid,
    input  logic                                   in_close,
    input  logic [KEY_WIDTH-1:0]                   in_key,
    input  logic [SET_WIDTH-1:0]                   in_set,
    input  logic [FINGERPRINT_WIDTH-1:0]           in_fingerprint,
    input  logic [TABLE_WAYS-1:0]                  in_way_valid,
    input  logic [TABLE_WAYS-1:0][ID_WIDTH-1:0]    in_way_ids,
    input  logic [CANDIDATES-1:0]                  in_candidates,
    input  logic [ID_WIDTH-1:0]                    in_first_id,
    input  logic                                   in_multiple,
    output logic                                   accept,
    output logic                                   hold,
    input  logic                                   flagged,
    input  logic [STASH_DEPTH-1:0][ID_WIDTH-1:0]   stash_ids,
    input  logic                                   heap_write,
    input  logic [ID_WIDTH-1:0]                    heap_write_id,
    input  logic [KEY_WIDTH-1:0]                   heap_write_key,
    output logic                                   out_valid,
    output logic                                   out_first,
    output logic                                   out_last,
    output logic                                   out_close,
    output logic [KEY_WIDTH-1:0]                   out_key,
    output logic [SET_WIDTH-1:0]                   out_set,
    output logic [FINGERPRINT_WIDTH-1:0]           out_fingerprint,
    output logic [TABLE_WAYS-1:0]                  out_way_valid,
    output logic [ID_WIDTH-1:0]                    out_candidate_id,
    output logic                                   out_equal,
    output logic                                   busy
);

    // issue stage, one heap read per cycle
    logic                                  issue_valid;
    logic                                  issue_first;
    logic                                  issue_close;
    logic [KEY_WIDTH-1:0]                  issue_key;
    logic [SET_WIDTH-1:0]                  issue_set;
    logic [FINGERPRINT_WIDTH-1:0]          issue_fingerprint;
    logic [TABLE_WAYS-1:0]                 issue_way_valid;
    logic [TABLE_WAYS-1:0][ID_WIDTH-1:0]   issue_way_ids;
    logic [CANDIDATES-1:0]                 issue_candidates;
    logic                                  issue_candidate;
    logic [ID_WIDTH-1:0]                   issue_address;
    logic                                  issue_multiple;
    logic                                  issue_step;
    logic                                  issue_done;
    logic [CANDIDATES-1:0]                 remaining;
    logic [CANDIDATES-1:0]                 next_select;
    logic [CANDIDATES-1:0]                 remaining_later;
    logic                                  earlier;
    logic                                  earlier_remaining;
    logic [ID_WIDTH-1:0]                   next_id;
    logic [CANDIDATES-1:0][ID_WIDTH-1:0]   candidate_ids;

    // read stage
    logic                                  read_valid;
    logic                                  read_first;
    logic                                  read_last;
    logic                                  read_close;
    logic [KEY_WIDTH-1:0]                  read_key;
    logic [SET_WIDTH-1:0]                  read_set;
    logic [FINGERPRINT_WIDTH-1:0]          read_fingerprint;
    logic [TABLE_WAYS-1:0]                 read_way_valid;
    logic                                  read_candidate;
    logic [ID_WIDTH-1:0]                   read_candidate_id;
    logic                                  out_candidate;

    // heap port
    logic                                  heap_enable;
    logic [ID_WIDTH-1:0]                   heap_address;
    logic [ENTRY_WIDTH-1:0]                heap_write_data;
    logic [ENTRY_WIDTH-1:0]                heap_read_data;
    logic [KEY_WIDTH-1:0]                  heap_entry;

    // An insert writes the heap in the cycle after its decision, before
    // any younger row can see its table or stash entry, so a read that
    // waits for the write never misses it. After a flag every row takes
    // one step and reads nothing.
    assign issue_step = issue_valid && !heap_write;
    assign issue_done = issue_step && (!issue_multiple || flagged);
    assign accept = !issue_valid || issue_done;
    assign hold = issue_valid && !issue_done;

    // next candidate after this one
    always_comb begin
        earlier = 1'b0;
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            remaining[candidate] = issue_candidates[candidate] && earlier;
            earlier = earlier || issue_candidates[candidate];
        end
    end

    always_comb begin
        earlier_remaining = 1'b0;
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            next_select[candidate] = remaining[candidate] && !earlier_remaining;
            remaining_later[candidate] = remaining[candidate] && earlier_remaining;
            earlier_remaining = earlier_remaining || remaining[candidate];
        end
    end

    for (genvar way = 0; way < TABLE_WAYS; way++) begin : g_way
        assign candidate_ids[way] = issue_way_ids[way];
    end

    for (genvar entry = 0; entry < STASH_DEPTH; entry++) begin : g_stash
        assign candidate_ids[TABLE_WAYS + entry] = stash_ids[entry];
    end

    always_comb begin
        next_id = '0;
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            next_id = next_id | (next_select[candidate] ? candidate_ids[candidate] : '0);
        end
    end

    // load a row or step to its next candidate
    always_ff @(posedge clk) begin
        if (reset)
            issue_valid <= 1'b0;
        else if (accept)
            issue_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        if (accept && in_valid) begin
            issue_first <= 1'b1;
            issue_close <= in_close;
            issue_key <= in_key;
            issue_set <= in_set;
            issue_fingerprint <= in_fingerprint;
            issue_way_valid <= in_way_valid;
            issue_way_ids <= in_way_ids;
            issue_candidates <= in_candidates;
            issue_candidate <= (in_candidates != '0);
            issue_address <= in_first_id;
            issue_multiple <= in_multiple;
        end
        else if (issue_step) begin
            issue_first <= 1'b0;
            issue_candidates <= remaining;
            issue_candidate <= (remaining != '0);
            issue_address <= next_id;
            issue_multiple <= (remaining_later != '0);
        end
    end

    // heap, insert write before candidate read
    assign heap_enable = heap_write || (issue_valid && issue_candidate && !flagged);
    assign heap_address = heap_write ? heap_write_id : issue_address;
    assign heap_write_data = {{(ENTRY_WIDTH - KEY_WIDTH){1'b0}}, heap_write_key};

    dict_sram_256x128 u_heap (
        .clk        (clk),
        .enable     (heap_enable),
        .write      (heap_write),
        .address    (heap_address),
        .write_data (heap_write_data),
        .read_data  (heap_read_data)
    );

    // read stage
    always_ff @(posedge clk) begin
        if (reset)
            read_valid <= 1'b0;
        else
            read_valid <= issue_step;
    end

    always_ff @(posedge clk) begin
        read_first <= issue_first;
        read_last <= !issue_multiple || flagged;
        read_close <= issue_close;
        read_key <= issue_key;
        read_set <= issue_set;
        read_fingerprint <= issue_fingerprint;
        read_way_valid <= issue_way_valid;
        read_candidate <= issue_candidate && !flagged;
        read_candidate_id <= issue_address;
    end

    // heap data is taken only in the cycle after its read
    always_ff @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= read_valid;
    end

    always_ff @(posedge clk) begin
        out_first <= read_first;
        out_last <= read_last;
        out_close <= read_close;
        out_key <= read_key;
        out_set <= read_set;
        out_fingerprint <= read_fingerprint;
        out_way_valid <= read_way_valid;
        out_candidate <= read_candidate;
        out_candidate_id <= read_candidate_id;
    end

    always_ff @(posedge clk) begin
        if (read_valid && read_candidate)
            heap_entry <= heap_read_data[KEY_WIDTH-1:0];
    end

    // confirm the whole key
    assign out_equal = out_valid && out_candidate && (heap_entry == out_key);

    assign busy = issue_valid || read_valid || out_valid;

endmodule
