// Lane front end, lookup and insert

module dict_lane_front
    import dict_lane_pkg::*;
(
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_en,
    input  logic                       str_in_valid,
    input  logic [WORD_WIDTH-1:0]      str_in_data,
    input  logic                       stripe_start_ok,
    output logic                       str_in_credit,
    output logic                       row_valid,
    output logic [ID_WIDTH-1:0]        row_id,
    output logic                       insert_valid,
    output logic [KEY_WIDTH-1:0]       insert_key,
    output logic [ID_WIDTH-1:0]        insert_id,
    output logic                       close_valid,
    output logic [ROWS_WIDTH-1:0]      close_rows,
    output logic [DISTINCT_WIDTH-1:0]  close_distinct,
    output logic [FLAG_WIDTH-1:0]      close_flags,
    output logic                       busy
);

    // input queue
    logic                                  queue_valid;
    logic                                  queue_close;
    logic [KEY_WIDTH-1:0]                  queue_key;
    logic                                  queue_pop;
    logic                                  queue_occupied;

    // hash
    logic                                  hash_ready;
    logic                                  hash_valid;
    logic                                  hash_close;
    logic [KEY_WIDTH-1:0]                  hash_key;
    logic [SET_WIDTH-1:0]                  hash_set;
    logic [FINGERPRINT_WIDTH-1:0]          hash_fingerprint;
    logic                                  hash_busy;
    logic                                  issue;

    // table and clear
    logic                                  clear_active;
    logic [SET_WIDTH-1:0]                  clear_address;
    logic                                  clear_done;
    logic [TABLE_WAYS-1:0][31:0]           table_data;
    logic                                  table_write;
    logic [TABLE_WAYS-1:0]                 table_write_way;
    logic [SET_WIDTH-1:0]                  table_write_set;
    logic [31:0]                           table_write_entry;

    // stash
    logic [SET_WIDTH-1:0]                  stash_set;
    logic [FINGERPRINT_WIDTH-1:0]          stash_fingerprint;
    logic [LENGTH_WIDTH-1:0]               stash_length;
    logic [STASH_DEPTH-1:0]                stash_match;
    logic [STASH_DEPTH-1:0][ID_WIDTH-1:0]  stash_ids;
    logic                                  stash_free_any;
    logic [STASH_DEPTH-1:0]                stash_free_select;
    logic                                  stash_write;
    logic [STASH_DEPTH-1:0]                stash_write_select;
    logic [SET_WIDTH-1:0]                  stash_write_set;
    logic [FINGERPRINT_WIDTH-1:0]          stash_write_fingerprint;
    logic [LENGTH_WIDTH-1:0]               stash_write_length;
    logic [ID_WIDTH-1:0]                   stash_write_id;

    // lookup to confirm
    logic                                  lookup_valid;
    logic                                  lookup_close;
    logic [KEY_WIDTH-1:0]                  lookup_key;
    logic [SET_WIDTH-1:0]                  lookup_set;
    logic [FINGERPRINT_WIDTH-1:0]          lookup_fingerprint;
    logic [TABLE_WAYS-1:0]                 lookup_way_valid;
    logic [TABLE_WAYS-1:0][ID_WIDTH-1:0]   lookup_way_ids;
    logic [CANDIDATES-1:0]                 lookup_candidates;
    logic [ID_WIDTH-1:0]                   lookup_first_id;
    logic                                  lookup_multiple;
    logic                                  lookup_busy;
    logic                                  confirm_accept;
    logic                                  confirm_hold;

    // confirm to decide
    logic                                  confirm_valid;
    logic                                  confirm_first;
    logic                                  confirm_last;
    logic                                  confirm_close;
    logic [KEY_WIDTH-1:0]                  confirm_key;
    logic [SET_WIDTH-1:0]                  confirm_set;
    logic [FINGERPRINT_WIDTH-1:0]          confirm_fingerprint;
    logic [TABLE_WAYS-1:0]                 confirm_way_valid;
    logic [ID_WIDTH-1:0]                   confirm_candidate_id;
    logic                                  confirm_equal;
    logic                                  confirm_busy;

    // forwarding
    logic                                  forward_hit;
    logic [ID_WIDTH-1:0]                   forward_id;
    logic [TABLE_WAYS-1:0]                 forward_occupied;
    logic                                  window_insert;
    logic [KEY_WIDTH-1:0]                  window_key;
    logic [ID_WIDTH-1:0]                   window_id;
    logic [SET_WIDTH-1:0]                  window_set;
    logic                                  window_to_way;
    logic [TABLE_WAYS-1:0]                 window_way;

    // stripe
    logic                                  row_event;
    logic                                  insert_event;
    logic [FLAG_WIDTH-1:0]                 flag_event;
    logic                                  close_event;
    logic                                  rows_full;
    logic                                  flagged;
    logic [DISTINCT_WIDTH-1:0]             distinct;
    logic                                  gate_open;
    logic                                  rows_nonzero;
    logic                                  decide_busy;
    logic [KEY_WIDTH-1:0]                  heap_write_key;

    // input queue
    dict_lane_input_queue u_input_queue (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .str_in_valid  (str_in_valid),
        .str_in_data   (str_in_data),
        .clear_done    (clear_done),
        .pop           (queue_pop),
        .head_valid    (queue_valid),
        .head_close    (queue_close),
        .head_key      (queue_key),
        .occupied      (queue_occupied),
        .str_in_credit (str_in_credit)
    );

    assign queue_pop = queue_valid && hash_ready;

    // hash
    dict_lane_crc u_crc (
        .clk             (clk),
        .reset           (reset),
        .in_valid        (queue_valid),
        .in_close        (queue_close),
        .in_key          (queue_key),
        .in_ready        (hash_ready),
        .out_ready       (issue),
        .out_valid       (hash_valid),
        .out_close       (hash_close),
        .out_key         (hash_key),
        .out_set         (hash_set),
        .out_fingerprint (hash_fingerprint),
        .busy            (hash_busy)
    );

    // heap holds the key in word layout
    assign heap_write_key = {insert_key[SORT_KEY_LENGTH_MSB:SORT_KEY_LENGTH_LSB], insert_key[SORT_KEY_BYTES_MSB:SORT_KEY_BYTES_LSB]};

    // issue a lookup when the bank port is free
    assign issue = hash_valid && gate_open && !confirm_hold && !table_write && !clear_active;

    // table clear
    dict_lane_clear u_clear (
        .clk     (clk),
        .reset   (reset),
        .start   (close_event),
        .active  (clear_active),
        .address (clear_address),
        .done    (clear_done)
    );

    // table banks
    dict_lane_table u_table (
        .clk           (clk),
        .read_enable   (issue && !flagged),
        .read_set      (hash_set),
        .write_valid   (table_write),
        .write_way     (table_write_way),
        .write_set     (table_write_set),
        .write_entry   (table_write_entry),
        .clear_active  (clear_active),
        .clear_address (clear_address),
        .read_data     (table_data)
    );

    // stash
    dict_lane_stash u_stash (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .clear               (close_event),
        .compare_set         (stash_set),
        .compare_fingerprint (stash_fingerprint),
        .compare_length      (stash_length),
        .match               (stash_match),
        .ids                 (stash_ids),
        .free_any            (stash_free_any),
        .free_select         (stash_free_select),
        .write               (stash_write),
        .write_select        (stash_write_select),
        .write_set           (stash_write_set),
        .write_fingerprint   (stash_write_fingerprint),
        .write_length        (stash_write_length),
        .write_id            (stash_write_id)
    );

    // table read and candidate compare
    dict_lane_lookup u_lookup (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .issue             (issue),
        .issue_close       (hash_close),
        .issue_key         (hash_key),
        .issue_set         (hash_set),
        .issue_fingerprint (hash_fingerprint),
        .table_data        (table_data),
        .stash_set         (stash_set),
        .stash_fingerprint (stash_fingerprint),
        .stash_length      (stash_length),
        .stash_match       (stash_match),
        .stash_ids         (stash_ids),
        .accept            (confirm_accept),
        .out_valid         (lookup_valid),
        .out_close         (lookup_close),
        .out_key           (lookup_key),
        .out_set           (lookup_set),
        .out_fingerprint   (lookup_fingerprint),
        .out_way_valid     (lookup_way_valid),
        .out_way_ids       (lookup_way_ids),
        .out_candidates    (lookup_candidates),
        .out_first_id      (lookup_first_id),
        .out_multiple      (lookup_multiple),
        .busy              (lookup_busy)
    );

    // heap confirmation
    dict_lane_confirm u_confirm (
        .clk              (clk),
        .reset            (reset),
        .in_valid         (lookup_valid),
        .in_close         (lookup_close),
        .in_key           (lookup_key),
        .in_set           (lookup_set),
        .in_fingerprint   (lookup_fingerprint),
        .in_way_valid     (lookup_way_valid),
        .in_way_ids       (lookup_way_ids),
        .in_candidates    (lookup_candidates),
        .in_first_id      (lookup_first_id),
        .in_multiple      (lookup_multiple),
        .accept           (confirm_accept),
        .hold             (confirm_hold),
        .flagged          (flagged),
        .stash_ids        (stash_ids),
        .heap_write       (insert_valid),
        .heap_write_id    (insert_id),
        .heap_write_key   (heap_write_key),
        .out_valid        (confirm_valid),
        .out_first        (confirm_first),
        .out_last         (confirm_last),
        .out_close        (confirm_close),
        .out_key          (confirm_key),
        .out_set          (confirm_set),
        .out_fingerprint  (confirm_fingerprint),
        .out_way_valid    (confirm_way_valid),
        .out_candidate_id (confirm_candidate_id),
        .out_equal        (confirm_equal),
        .busy             (confirm_busy)
    );

    // in-flight inserts
    dict_lane_forward u_forward (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .clear         (close_event),
        .insert        (window_insert),
        .insert_key    (window_key),
        .insert_id     (window_id),
        .insert_set    (window_set),
        .insert_to_way (window_to_way),
        .insert_way    (window_way),
        .probe_key     (confirm_key),
        .probe_set     (confirm_set),
        .hit           (forward_hit),
        .hit_id        (forward_id),
        .occupied      (forward_occupied)
    );

    // decision and insert
    dict_lane_decide u_decide (
        .clk                     (clk),
        .reset                   (reset),
        .in_valid                (confirm_valid),
        .in_first                (confirm_first),
        .in_last                 (confirm_last),
        .in_close                (confirm_close),
        .in_key                  (confirm_key),
        .in_set                  (confirm_set),
        .in_fingerprint          (confirm_fingerprint),
        .in_way_valid            (confirm_way_valid),
        .in_candidate_id         (confirm_candidate_id),
        .in_equal                (confirm_equal),
        .forward_hit             (forward_hit),
        .forward_id              (forward_id),
        .forward_occupied        (forward_occupied),
        .stash_free_any          (stash_free_any),
        .stash_free_select       (stash_free_select),
        .rows_full               (rows_full),
        .flagged                 (flagged),
        .distinct                (distinct),
        .stash_write             (stash_write),
        .stash_write_select      (stash_write_select),
        .stash_write_set         (stash_write_set),
        .stash_write_fingerprint (stash_write_fingerprint),
        .stash_write_length      (stash_write_length),
        .stash_write_id          (stash_write_id),
        .window_insert           (window_insert),
        .window_key              (window_key),
        .window_id               (window_id),
        .window_set              (window_set),
        .window_to_way           (window_to_way),
        .window_way              (window_way),
        .row_event               (row_event),
        .insert_event            (insert_event),
        .flag_event              (flag_event),
        .close_event             (close_event),
        .table_write             (table_write),
        .table_write_way         (table_write_way),
        .table_write_set         (table_write_set),
        .table_write_entry       (table_write_entry),
        .row_valid               (row_valid),
        .row_id                  (row_id),
        .insert_valid            (insert_valid),
        .insert_key              (insert_key),
        .insert_id               (insert_id),
        .busy                    (decide_busy)
    );

    // stripe counters and start gate
    dict_lane_stripe u_stripe (
        .clk             (clk),
        .reset           (reset),
        .row_event       (row_event),
        .insert_event    (insert_event),
        .flag_event      (flag_event),
        .close_event     (close_event),
        .close_issue     (issue && hash_close),
        .clear_done      (clear_done),
        .stripe_start_ok (stripe_start_ok),
        .rows_full       (rows_full),
        .flagged         (flagged),
        .distinct        (distinct),
        .gate_open       (gate_open),
        .rows_nonzero    (rows_nonzero),
        .close_valid     (close_valid),
        .close_rows      (close_rows),
        .close_distinct  (close_distinct),
        .close_flags     (close_flags)
    );

    // stripe open or clear running
    always_ff @(posedge clk) begin
        if (reset)
            busy <= 1'b1;
        else
            busy <= clear_active || queue_occupied || hash_busy || lookup_busy || confirm_busy || decide_busy || rows_nonzero;
    end

endmodule
