// Lookup decision and insert

module dict_lane_decide
    import dict_lane_pkg::*;
(
    input  logic                                   clk,
    input  logic                                   reset,
    input  logic                                   in_valid,
    input  logic                                   in_first,
    input  logic                                   in_last,
    input  logic                                   in_close,
    input  logic [KEY_WIDTH-1:0]                   in_key,
    input  logic [SET_WIDTH-1:0]                   in_set,
    input  logic [FINGERPRINT_WIDTH-1:0]           in_fingerprint,
    input  logic [TABLE_WAYS-1:0]                  in_way_valid,
    input  logic [ID_WIDTH-1:0]                    in_candidate_id,
    input  logic                                   in_equal,
    input  logic                                   forward_hit,
    input  logic [ID_WIDTH-1:0]                    forward_id,
    input  logic [TABLE_WAYS-1:0]                  forward_occupied,
    input  logic                                   stash_free_any,
    input  logic [STASH_DEPTH-1:0]                 stash_free_select,
    input  logic                                   rows_full,
    input  logic                                   flagged,
    input  logic [DISTINCT_WIDTH-1:0]              distinct,
    output logic                                   stash_write,
    output logic [STASH_DEPTH-1:0]                 stash_write_select,
    output logic [SET_WIDTH-1:0]                   stash_write_set,
    output logic [FINGERPRINT_WIDTH-1:0]           stash_write_fingerprint,
    output logic [LENGTH_WIDTH-1:0]                stash_write_length,
    output logic [ID_WIDTH-1:0]                    stash_write_id,
    output logic                                   window_insert,
    output logic [KEY_WIDTH-1:0]                   window_key,
    output logic [ID_WIDTH-1:0]                    window_id,
    output logic [SET_WIDTH-1:0]                   window_set,
    output logic                                   window_to_way,
    output logic [TABLE_WAYS-1:0]                  window_way,
    output logic                                   row_event,
    output logic                                   insert_event,
    output logic [FLAG_WIDTH-1:0]                  flag_event,
    output logic                                   close_event,
    output logic                                   table_write,
    output logic [TABLE_WAYS-1:0]                  table_write_way,
    output logic [SET_WIDTH-1:0]                   table_write_set,
    output logic [31:0]                            table_write_entry,
    output logic                                   row_valid,
    output logic [ID_WIDTH-1:0]                    row_id,
    output logic                                   insert_valid,
    output logic [KEY_WIDTH-1:0]                   insert_key,
    output logic [ID_WIDTH-1:0]                    insert_id,
    output logic                                   busy
);

    // decision stage
    logic                          decide_valid;
    logic                          decide_first;
    logic                          decide_last;
    logic                          decide_close;
    logic [KEY_WIDTH-1:0]          decide_key;
    logic [SET_WIDTH-1:0]          decide_set;
    logic [FINGERPRINT_WIDTH-1:0]  decide_fingerprint;
    logic [TABLE_WAYS-1:0]         decide_way_valid;
    logic [ID_WIDTH-1:0]           decide_candidate_id;
    logic                          decide_equal;
    logic                          decide_forward_hit;
    logic [ID_WIDTH-1:0]           decide_forward_id;
    logic [TABLE_WAYS-1:0]         decide_forward_occupied;
    logic                          decide_previous_match;
    logic                          decide_previous_set;

    // previous row, for a row right behind it
    logic                          row_complete;
    logic                          previous_match;
    logic                          previous_set;
    logic [ID_WIDTH-1:0]           previous_id;
    logic                          previous_to_way;
    logic [TABLE_WAYS-1:0]         previous_way;

    // candidates confirmed so far for this row
    logic                          confirmed;
    logic [ID_WIDTH-1:0]           confirmed_id;
    logic                          hit_now;
    logic [ID_WIDTH-1:0]           hit_now_id;

    // decision
    logic                          discard;
    logic                          known;
    logic [ID_WIDTH-1:0]           known_id;
    logic                          fresh;
    logic [TABLE_WAYS-1:0]         occupied;
    logic [TABLE_WAYS-1:0]         free_way;
    logic [TABLE_WAYS-1:0]         way_select;
    logic                          way_available;
    logic                          distinct_full;
    logic                          insert;
    logic                          found;

    // The row deciding now is not yet in the forwarding window, so the
    // next row compares with it here.
    assign row_complete = decide_valid && decide_last && !decide_close;
    assign previous_match = row_complete && in_valid && !in_close && (decide_key == in_key);
    assign previous_set = row_complete && in_valid && !in_close && (decide_set == in_set);

    // load the next step
    always_ff @(posedge clk) begin
        if (reset)
            decide_valid <= 1'b0;
        else
            decide_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        decide_first <= in_first;
        decide_last <= in_last;
        decide_close <= in_close;
        decide_key <= in_key;
        decide_set <= in_set;
        decide_fingerprint <= in_fingerprint;
        decide_way_valid <= in_way_valid;
        decide_candidate_id <= in_candidate_id;
        decide_equal <= in_equal;
        decide_forward_hit <= forward_hit;
        decide_forward_id <= forward_id;
        decide_forward_occupied <= forward_occupied;
        decide_previous_match <= previous_match;
        decide_previous_set <= previous_set;
    end

    // accumulate confirmed candidates
    assign hit_now = (confirmed && !decide_first) || decide_equal;
    assign hit_now_id = decide_equal ? decide_candidate_id : confirmed_id;

    always_ff @(posedge clk) begin
        if (reset)
            confirmed <= 1'b0;
        else if (decide_valid)
            confirmed <= hit_now;
    end

    always_ff @(posedge clk) begin
        if (decide_valid)
            confirmed_id <= hit_now_id;
    end

    // known string, forwarded or confirmed
    assign discard = flagged || rows_full;
    assign known = decide_previous_match || decide_forward_hit || hit_now;

    always_comb begin
        if (decide_previous_match)
            known_id = previous_id;
        else if (decide_forward_hit)
            known_id = decide_forward_id;
        else
            known_id = hit_now_id;
    end

    // free ways, counting inserts still in flight
    assign occupied = decide_way_valid | decide_forward_occupied | ((decide_previous_set && previous_to_way) ? previous_way : '0);
    assign free_way = ~occupied;
    assign way_available = (free_way != '0);

    always_comb begin
        way_select = '0;
        found = 1'b0;
        for (int way = 0; way < TABLE_WAYS; way++) begin
            if (free_way[way] && !found) begin
                way_select[way] = 1'b1;
                found = 1'b1;
            end
        end
    end

    // new string, insert or flag
    assign distinct_full = distinct[DISTINCT_WIDTH-1];
    assign fresh = row_complete && !discard && !known;
    assign insert = fresh && !distinct_full && (way_available || stash_free_any);

    assign row_event = row_complete;
    assign insert_event = insert;
    assign close_event = decide_valid && decide_last && decide_close;

    always_comb begin
        flag_event = '0;
        flag_event[FLAG_ROWS_OVERFLOW] = row_complete && rows_full;
        flag_event[FLAG_DISTINCT_OVERFLOW] = fresh && distinct_full;
        flag_event[FLAG_STASH_FULL] = fresh && !distinct_full && !way_available && !stash_free_any;
    end

    // stash entry
    assign stash_write = insert && !way_available;
    assign stash_write_select = stash_free_select;
    assign stash_write_set = decide_set;
    assign stash_write_fingerprint = decide_fingerprint;
    assign stash_write_length = decide_key[KEY_LENGTH_MSB:KEY_LENGTH_LSB];
    assign stash_write_id = distinct[ID_WIDTH-1:0];

    // forwarding window entry
    assign window_insert = insert;
    assign window_key = decide_key;
    assign window_id = distinct[ID_WIDTH-1:0];
    assign window_set = decide_set;
    assign window_to_way = way_available;
    assign window_way = way_select;

    // previous row state
    always_ff @(posedge clk) begin
        if (reset || close_event) begin
            previous_to_way <= 1'b0;
        end
        else begin
            previous_to_way <= insert && way_available;
        end
    end

    always_ff @(posedge clk) begin
        if (row_complete) begin
            previous_id <= known ? known_id : distinct[ID_WIDTH-1:0];
            previous_way <= way_select;
        end
    end

    // results and writes
    always_ff @(posedge clk) begin
        if (reset) begin
            row_valid <= 1'b0;
            insert_valid <= 1'b0;
            table_write <= 1'b0;
        end
        else begin
            row_valid <= row_complete && !discard && (known || insert);
            insert_valid <= insert;
            table_write <= insert && way_available;
        end
    end

    always_ff @(posedge clk) begin
        row_id <= known ? known_id : distinct[ID_WIDTH-1:0];
        insert_key <= {decide_key[KEY_BYTES_MSB:KEY_BYTES_LSB], decide_key[KEY_LENGTH_MSB:KEY_LENGTH_LSB]};
        insert_id <= distinct[ID_WIDTH-1:0];
        table_write_way <= way_select;
        table_write_set <= decide_set;
        table_write_entry <= {1'b1, decide_fingerprint, decide_key[KEY_LENGTH_MSB:KEY_LENGTH_LSB], distinct[ID_WIDTH-1:0]};
    end

    assign busy = decide_valid;

endmodule
