// Merge passes between the ping-pong buffers

module dict_lane_merge
    import dict_lane_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         start,
    input  logic [8:0]   distinct,
    input  logic         space_ok,
    output logic         source_b,
    output logic [1:0]   read_enable,
    output logic [5:0]   read_address_0,
    output logic [5:0]   read_address_1,
    input  logic [255:0] read_data_0,
    input  logic [255:0] read_data_1,
    output logic         write_enable,
    output logic         write_bank,
    output logic [5:0]   write_address,
    output logic [255:0] write_data,
    output logic         out_valid,
    output logic [123:0] out_entry,
    output logic [7:0]   out_rank,
    output logic         done
);

    localparam int BASE_SHIFT = (NET_WIDTH == 8) ? 3 : ((NET_WIDTH == 4) ? 2 : 1);
    localparam int KEY_PARTS = 4;
    localparam int PART_WIDTH = 29;
    localparam int TREE_WIDTH = 32;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_SETUP,
        STATE_PREPARE,
        STATE_RUN,
        STATE_DRAIN
    } state_t;

    typedef struct packed {
        logic [KEY_PARTS-1:1] equal;
        logic [KEY_PARTS-1:0] less;
    } order_t;

    state_t       state;
    logic [2:0]   pass_index;
    logic         final_pass;
    logic         merge_clk;
    logic         active;

    // run and pair sizes of this pass
    logic [3:0]   run_shift;
    logic [9:0]   run_length;
    logic [9:0]   pair_mask;
    logic [9:0]   distinct_wide;
    logic [9:0]   full_pairs;
    logic [9:0]   pair_rest;
    logic [9:0]   bank_count_0;
    logic [9:0]   bank_count_1;
    logic [9:0]   first_a;
    logic [9:0]   first_b;
    logic [8:0]   left;
    logic [9:0]   left_a;
    logic [9:0]   left_b;

    // pair state
    logic [8:0]   remaining_a;
    logic [8:0]   remaining_b;
    logic [8:0]   pair_total;
    logic [8:0]   next_a;
    logic [8:0]   next_b;
    logic [8:0]   pass_remaining;
    logic         live_a;
    logic         live_b;
    logic         more_a;
    logic         more_b;
    logic         parity;
    logic         pair_last;

    // fetch per bank
    logic [8:0]   fetch_left [2];
    logic [5:0]   fetch_row [2];
    logic [1:0]   land;
    logic [1:0]   land_single;
    logic [1:0]   issue;
    logic         fetch_on;

    // heads
    logic [123:0] head_a;
    logic [123:0] head_b;
    logic [123:0] kept_a;
    logic [123:0] kept_b;
    logic [123:0] shifted_a;
    logic [123:0] shifted_b;
    logic         ready_a;
    logic         ready_b;
    logic [2:0]   count_a;
    logic [2:0]   count_b;
    logic         head_clear;

    // compare and take
    order_t       order_neither;
    order_t       order_after_a;
    order_t       order_after_b;
    order_t       order;
    logic         less;
    logic         go;
    logic         take_a;
    logic         take_b;
    logic         select_a;

    // output register
    logic         out_go;
    logic         out_last;
    logic         out_parity;

    // row writer
    logic         half;
    logic [123:0] low_entry;
    logic [5:0]   write_row [2];

    // Compare one key part as a tree of bit pairs. Synthesis maps a plain
    // less-than to a carry chain, which is too slow behind the buffer read
    // data. Returns {equal, less}.
    function automatic logic [1:0] part_order(input logic [PART_WIDTH-1:0] key_a, input logic [PART_WIDTH-1:0] key_b);
        logic [TREE_WIDTH-1:0] bit_less;
        logic [TREE_WIDTH-1:0] bit_equal;

        bit_less = TREE_WIDTH'(~key_a & key_b);
        bit_equal = ~TREE_WIDTH'(key_a ^ key_b);
        for (int span = 1; span < TREE_WIDTH; span = span * 2) begin
            for (int index = 0; index < TREE_WIDTH; index = index + 2 * span) begin
                bit_less[index] = bit_less[index + span] | (bit_equal[index + span] & bit_less[index]);
                bit_equal[index] = bit_equal[index + span] & bit_equal[index];
            end
        end
        return {bit_equal[0], bit_less[0]};
    endfunction

    // order of two sort keys, part by part
    function automatic order_t key_order(input logic [123:0] entry_a, input logic [123:0] entry_b);
        logic [115:0] key_a;
        logic [115:0] key_b;
        logic [1:0]   part_result;
        order_t       result;

        key_a = {entry_a[111:0], entry_a[115:112]};
        key_b = {entry_b[111:0], entry_b[115:112]};
        for (int part = 0; part < KEY_PARTS; part++) begin
            part_result = part_order(key_a[part * PART_WIDTH +: PART_WIDTH], key_b[part * PART_WIDTH +: PART_WIDTH]);
            result.less[part] = part_result[0];
            if (part != 0)
                result.equal[part] = part_result[1];
        end
        return result;
    endfunction

    assign active = (state != STATE_IDLE);

    // gate the datapath while idle
    dict_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    // pass geometry
    assign run_shift = 4'(BASE_SHIFT) + {1'b0, pass_index};
    assign run_length = 10'd1 << run_shift;
    assign pair_mask = (run_length << 1) - 10'd1;
    assign distinct_wide = {1'b0, distinct};
    assign full_pairs = (distinct_wide & ~pair_mask) >> 1;
    assign pair_rest = distinct_wide & pair_mask;
    assign bank_count_0 = full_pairs + ((pair_rest > run_length) ? run_length : pair_rest);
    assign bank_count_1 = full_pairs + ((pair_rest > run_length) ? (pair_rest - run_length) : 10'd0);
    assign first_a = (distinct_wide > run_length) ? run_length : distinct_wide;
    assign first_b = ((distinct_wide - first_a) > run_length) ? run_length : (distinct_wide - first_a);

    // next pair from the entries left
    assign left_a = ({1'b0, left} > run_length) ? run_length : {1'b0, left};
    assign left_b = (({1'b0, left} - left_a) > run_length) ? run_length : ({1'b0, left} - left_a);

    // pass sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
            pass_index <= 3'd0;
            final_pass <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    pass_index <= 3'd0;
                    if (start)
                        state <= STATE_SETUP;
                end
                STATE_SETUP: begin
                    final_pass <= (distinct_wide <= (run_length << 1));
                    state <= STATE_PREPARE;
                end
                STATE_PREPARE: begin
                    state <= STATE_RUN;
                end
                STATE_RUN: begin
                    if (go && (pass_remaining == 9'd1))
                        state <= STATE_DRAIN;
                end
                default: begin
                    if (final_pass) begin
                        state <= STATE_IDLE;
                        done <= 1'b1;
                    end else begin
                        pass_index <= pass_index + 3'd1;
                        state <= STATE_SETUP;
                    end
                end
            endcase
        end
    end

    assign source_b = pass_index[0];

    // fetch rows ahead of the heads
    assign fetch_on = (state == STATE_PREPARE) || (state == STATE_RUN);
    assign head_clear = reset || (state == STATE_SETUP);
    assign issue[0] = fetch_on && (fetch_left[0] != 9'd0) && (({1'b0, count_a} + {2'b0, land[0], 1'b0}) <= 4'd2);
    assign issue[1] = fetch_on && (fetch_left[1] != 9'd0) && (({1'b0, count_b} + {2'b0, land[1], 1'b0}) <= 4'd2);
    assign read_enable = issue;
    assign read_address_0 = fetch_row[0];
    assign read_address_1 = fetch_row[1];

    always_ff @(posedge clk) begin
        if (reset) begin
            land <= 2'b00;
        end else begin
            land <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_SETUP) begin
            fetch_left[0] <= bank_count_0[8:0];
            fetch_left[1] <= bank_count_1[8:0];
            fetch_row[0] <= 6'd0;
            fetch_row[1] <= 6'd0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (issue[bank]) begin
                    fetch_left[bank] <= (fetch_left[bank] == 9'd1) ? 9'd0 : fetch_left[bank] - 9'd2;
                    fetch_row[bank] <= fetch_row[bank] + 6'd1;
                    land_single[bank] <= (fetch_left[bank] == 9'd1);
                end
            end
        end
    end

    // run heads
    dict_lane_merge_head u_head_a (
        .clk          (merge_clk),
        .clear        (head_clear),
        .consume      (take_a),
        .land_valid   (land[0]),
        .land_single  (land_single[0]),
        .land_row     ({read_data_0[251:128], read_data_0[123:0]}),
        .head         (head_a),
        .kept_head    (kept_a),
        .shifted_head (shifted_a),
        .ready        (ready_a),
        .count        (count_a)
    );

    dict_lane_merge_head u_head_b (
        .clk          (merge_clk),
        .clear        (head_clear),
        .consume      (take_b),
        .land_valid   (land[1]),
        .land_single  (land_single[1]),
        .land_row     ({read_data_1[251:128], read_data_1[123:0]}),
        .head         (head_b),
        .kept_head    (kept_b),
        .shifted_head (shifted_b),
        .ready        (ready_b),
        .count        (count_b)
    );

    // compare the next heads for each outcome
    assign order_neither = key_order(kept_a, kept_b);
    assign order_after_a = key_order(shifted_a, kept_b);
    assign order_after_b = key_order(kept_a, shifted_b);

    // Register the compare of the outcome that is taken. The heads load the
    // same kept or shifted entries on the same gated clock, so after the
    // first clock edge the register holds the compare of the two heads in
    // every cycle, and the take no longer waits for the 116-bit compare.
    always_ff @(posedge merge_clk) begin
        if (take_a)
            order <= order_after_a;
        else if (take_b)
            order <= order_after_b;
        else
            order <= order_neither;
    end

    // Combine the parts after the register. A row that lands on an empty or
    // emptying head is compared straight from the buffer read data, because
    // the fetch reads it only one cycle ahead, so only part compares fit in
    // that cycle.
    always_comb begin
        less = order.less[0];
        for (int part = 1; part < KEY_PARTS; part++)
            less = order.less[part] | (order.equal[part] & less);
    end

    assign go = (state == STATE_RUN) && (space_ok || !final_pass) && (live_a || live_b)
                && (ready_a || !live_a) && (ready_b || !live_b);
    assign select_a = live_a && (!live_b || less);
    assign take_a = go && select_a;
    assign take_b = go && !select_a;

    // pair bookkeeping
    assign more_a = (remaining_a > 9'd1);
    assign more_b = (remaining_b > 9'd1);
    assign pair_last = (pair_total == 9'd1);

    always_ff @(posedge clk) begin
        if (state == STATE_SETUP) begin
            remaining_a <= first_a[8:0];
            remaining_b <= first_b[8:0];
            pair_total <= first_a[8:0] + first_b[8:0];
            live_a <= (first_a != 10'd0);
            live_b <= (first_b != 10'd0);
            left <= distinct - first_a[8:0] - first_b[8:0];
            pass_remaining <= distinct;
            parity <= 1'b0;
        end else if (state == STATE_PREPARE) begin
            next_a <= left_a[8:0];
            next_b <= left_b[8:0];
            left <= left - left_a[8:0] - left_b[8:0];
        end else if (go) begin
            pass_remaining <= pass_remaining - 9'd1;
            if (pair_last) begin
                remaining_a <= next_a;
                remaining_b <= next_b;
                pair_total <= next_a + next_b;
                live_a <= (next_a != 9'd0);
                live_b <= (next_b != 9'd0);
                next_a <= left_a[8:0];
                next_b <= left_b[8:0];
                left <= left - left_a[8:0] - left_b[8:0];
                parity <= ~parity;
            end else begin
                pair_total <= pair_total - 9'd1;
                remaining_a <= remaining_a - {8'd0, select_a};
                remaining_b <= remaining_b - {8'd0, !select_a};
                live_a <= select_a ? more_a : live_a;
                live_b <= select_a ? live_b : more_b;
            end
        end
    end

    // register the taken entry
    always_ff @(posedge merge_clk) begin
        out_entry <= select_a ? head_a : head_b;
        out_last <= pair_last;
        out_parity <= parity;
    end

    always_ff @(posedge clk) begin
        if (reset)
            out_go <= 1'b0;
        else
            out_go <= go;
    end

    // final pass output and ranks
    assign out_valid = out_go && final_pass;

    always_ff @(posedge clk) begin
        if (state == STATE_SETUP)
            out_rank <= 8'd0;
        else if (out_valid)
            out_rank <= out_rank + 8'd1;
    end

    // pack two entries per row
    assign write_enable = out_go && !final_pass && (half || out_last);
    assign write_bank = out_parity;
    assign write_address = write_row[out_parity];
    assign write_data = half ? {4'd0, out_entry, 4'd0, low_entry} : {128'd0, 4'd0, out_entry};

    always_ff @(posedge clk) begin
        if (state == STATE_SETUP) begin
            half <= 1'b0;
            write_row[0] <= 6'd0;
            write_row[1] <= 6'd0;
        end else if (out_go && !final_pass) begin
            if (write_enable) begin
                half <= 1'b0;
                write_row[out_parity] <= write_row[out_parity] + 6'd1;
            end else begin
                half <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_go && !half)
            low_entry <= out_entry;
    end

endmodule
