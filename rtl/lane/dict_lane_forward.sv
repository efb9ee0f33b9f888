// In-flight insert forwarding

module dict_lane_forward
    import dict_lane_pkg::*;
(
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         scan_en,
    input  logic                         clear,
    input  logic                         insert,
    input  logic [KEY_WIDTH-1:0]         insert_key,
    input  logic [ID_WIDTH-1:0]          insert_id,
    input  logic [SET_WIDTH-1:0]         insert_set,
    input  logic                         insert_to_way,
    input  logic [TABLE_WAYS-1:0]        insert_way,
    input  logic [KEY_WIDTH-1:0]         probe_key,
    input  logic [SET_WIDTH-1:0]         probe_set,
    output logic                         hit,
    output logic [ID_WIDTH-1:0]          hit_id,
    output logic [TABLE_WAYS-1:0]        occupied
);

    logic [FORWARD_DEPTH-1:0]    valid;
    logic [FORWARD_DEPTH-1:0]    to_way;
    logic [KEY_WIDTH-1:0]        entry_key [FORWARD_DEPTH];
    logic [ID_WIDTH-1:0]         entry_id [FORWARD_DEPTH];
    logic [SET_WIDTH-1:0]        entry_set [FORWARD_DEPTH];
    logic [TABLE_WAYS-1:0]       entry_way [FORWARD_DEPTH];
    logic [FORWARD_DEPTH-1:0]    key_match;
    logic [FORWARD_DEPTH-1:0]    set_match;
    logic                        window_clk;

    // newest insert enters entry 0
    always_ff @(posedge clk) begin
        if (reset || clear) begin
            valid <= '0;
            to_way <= '0;
        end
        else if (insert) begin
            valid <= {valid[FORWARD_DEPTH-2:0], 1'b1};
            to_way <= {to_way[FORWARD_DEPTH-2:0], insert_to_way};
        end
    end

    // window data shifts only on an insert
    dict_clock_gate u_gate (
        .clk         (clk),
        .enable      (insert),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        entry_key[0] <= insert_key;
        entry_id[0] <= insert_id;
        entry_set[0] <= insert_set;
        entry_way[0] <= insert_way;
        for (int entry = 1; entry < FORWARD_DEPTH; entry++) begin
            entry_key[entry] <= entry_key[entry - 1];
            entry_id[entry] <= entry_id[entry - 1];
            entry_set[entry] <= entry_set[entry - 1];
            entry_way[entry] <= entry_way[entry - 1];
        end
    end

    // compare whole keys and sets
    always_comb begin
        hit_id = '0;
        occupied = '0;
        for (int entry = 0; entry < FORWARD_DEPTH; entry++) begin
            key_match[entry] = valid[entry] && (entry_key[entry] == probe_key);
            set_match[entry] = valid[entry] && to_way[entry] && (entry_set[entry] == probe_set);
            hit_id = hit_id | (key_match[entry] ? entry_id[entry] : '0);
            occupied = occupied | (set_match[entry] ? entry_way[entry] : '0);
        end
    end

    assign hit = (key_match != '0);

endmodule
