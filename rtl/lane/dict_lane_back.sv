// Lane back end

module dict_lane_back
    import dict_lane_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         row_valid,
    input  logic [7:0]   row_id,
    input  logic         insert_valid,
    input  logic [115:0] insert_key,
    input  logic [7:0]   insert_id,
    input  logic         close_valid,
    input  logic [12:0]  close_rows,
    input  logic [8:0]   close_distinct,
    input  logic [2:0]   close_flags,
    input  logic         res_out_credit,
    output logic         stripe_start_ok,
    output logic         res_out_valid,
    output logic [127:0] res_out_data,
    output logic [1:0]   res_out_kind,
    output logic         res_out_last,
    output logic         res_out_request,
    output logic         res_out_release,
    output logic         stripe_done,
    output logic [12:0]  done_rows,
    output logic [8:0]   done_distinct,
    output logic [2:0]   done_flags
);

    typedef enum logic [2:0] {
        STATE_INGEST,
        STATE_FLUSH,
        STATE_SETTLE,
        STATE_MERGE,
        STATE_REWRITE,
        STATE_STATUS
    } state_t;

    state_t       state;

    // input registers
    logic         row_valid_q;
    logic [7:0]   row_id_q;
    logic         insert_valid_q;
    logic [123:0] insert_entry_q;
    logic         close_valid_q;
    logic [12:0]  close_rows_q;
    logic [8:0]   close_distinct_q;
    logic [2:0]   close_flags_q;

    // stripe totals
    logic [12:0]  stripe_rows;
    logic [8:0]   stripe_distinct;
    logic [2:0]   stripe_flags;
    logic         flush;
    logic         merge_start;
    logic         rewrite_start;
    logic         status_push;

    // index packer and index buffer
    logic         pack_write_enable;
    logic         pack_write_bank;
    logic [7:0]   pack_write_address;
    logic [63:0]  pack_write_data;
    logic         pack_idle;
    logic         index_read_enable;
    logic         index_read_bank;
    logic [7:0]   index_read_address;
    logic [63:0]  index_read_data [2];

    // sort network
    logic         sort_write_enable;
    logic         sort_write_bank;
    logic [5:0]   sort_write_address;
    logic [255:0] sort_write_data;
    logic         sort_idle;

    // merge and ping-pong buffers
    logic         merge_source_b;
    logic [1:0]   merge_read_enable;
    logic [5:0]   merge_read_address [2];
    logic [255:0] merge_read_data [2];
    logic         merge_write_enable;
    logic         merge_write_bank;
    logic [5:0]   merge_write_address;
    logic [255:0] merge_write_data;
    logic         merge_out_valid;
    logic [123:0] merge_out_entry;
    logic [7:0]   merge_out_rank;
    logic         merge_done;
    logic [255:0] buffer_a_read_data [2];
    logic [255:0] buffer_b_read_data [2];

    // remap and rewrite
    logic         remap_read_enable;
    logic [5:0]   remap_read_address;
    logic [63:0]  remap_read_data;
    logic [63:0]  remap_write_mask;
    logic         rewrite_push_valid;
    logic [127:0] rewrite_push_data;
    logic         rewrite_done;

    // output queue
    logic         push_valid;
    logic [1:0]   push_kind;
    logic         push_last;
    logic [127:0] push_data;
    logic         space_ok;

    // register the front outputs
    always_ff @(posedge clk) begin
        if (reset) begin
            row_valid_q <= 1'b0;
            insert_valid_q <= 1'b0;
            close_valid_q <= 1'b0;
        end else begin
            row_valid_q <= row_valid;
            insert_valid_q <= insert_valid;
            close_valid_q <= close_valid;
        end
    end

    always_ff @(posedge clk) begin
        row_id_q <= row_id;
        insert_entry_q <= {insert_id, insert_key[3:0], insert_key[115:4]};
        close_rows_q <= close_rows;
        close_distinct_q <= close_distinct;
        close_flags_q <= close_flags;
    end

    // stripe sequence
    assign flush = (state == STATE_FLUSH);
    assign merge_start = (state == STATE_SETTLE) && pack_idle && sort_idle && (stripe_flags == 3'd0) && (stripe_rows != 13'd0);
    assign status_push = (state == STATE_STATUS) && space_ok;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= STATE_INGEST;
            stripe_start_ok <= 1'b0;
            rewrite_start <= 1'b0;
            stripe_done <= 1'b0;
        end else begin
            rewrite_start <= 1'b0;
            stripe_done <= 1'b0;
            case (state)
                STATE_INGEST: begin
                    stripe_start_ok <= !close_valid_q;
                    if (close_valid_q) begin
                        stripe_rows <= close_rows_q;
                        stripe_distinct <= close_distinct_q;
                        stripe_flags <= close_flags_q;
                        state <= STATE_FLUSH;
                    end
                end
                STATE_FLUSH: begin
                    state <= STATE_SETTLE;
                end
                STATE_SETTLE: begin
                    if (pack_idle && sort_idle) begin
                        if (merge_start)
                            state <= STATE_MERGE;
                        else
                            state <= STATE_STATUS;
                    end
                end
                STATE_MERGE: begin
                    if (merge_done) begin
                        rewrite_start <= 1'b1;
                        state <= STATE_REWRITE;
                    end
                end
                STATE_REWRITE: begin
                    if (rewrite_done)
                        state <= STATE_STATUS;
                end
                default: begin
                    if (status_push) begin
                        stripe_done <= 1'b1;
                        done_rows <= stripe_rows;
                        done_distinct <= stripe_distinct;
                        done_flags <= stripe_flags;
                        stripe_start_ok <= 1'b1;
                        state <= STATE_INGEST;
                    end
                end
            endcase
        end
    end

    // index packer
    dict_lane_index_packer u_index_packer (
        .clk           (clk),
        .reset         (reset),
        .row_valid     (row_valid_q),
        .row_id        (row_id_q),
        .flush         (flush),
        .write_enable  (pack_write_enable),
        .write_bank    (pack_write_bank),
        .write_address (pack_write_address),
        .write_data    (pack_write_data),
        .idle          (pack_idle)
    );

    // index buffer, rows 0 to 2047 in bank 0
    for (genvar bank = 0; bank < 2; bank++) begin : g_index_buffer
        logic       write_hit;
        logic       read_hit;

        assign write_hit = pack_write_enable && (pack_write_bank == 1'(bank));
        assign read_hit = index_read_enable && (index_read_bank == 1'(bank));

        dict_sram_256x64 u_index_buffer (
            .clk        (clk),
            .enable     (write_hit || read_hit),
            .write      (write_hit),
            .address    (write_hit ? pack_write_address : index_read_address),
            .write_data (pack_write_data),
            .read_data  (index_read_data[bank])
        );
    end

    // sort network
    dict_lane_sort_network u_sort_network (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .insert_valid  (insert_valid_q),
        .insert_entry  (insert_entry_q),
        .flush         (flush),
        .write_enable  (sort_write_enable),
        .write_bank    (sort_write_bank),
        .write_address (sort_write_address),
        .write_data    (sort_write_data),
        .idle          (sort_idle)
    );

    // merge passes
    dict_lane_merge u_merge (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .start          (merge_start),
        .distinct       (stripe_distinct),
        .space_ok       (space_ok),
        .source_b       (merge_source_b),
        .read_enable    (merge_read_enable),
        .read_address_0 (merge_read_address[0]),
        .read_address_1 (merge_read_address[1]),
        .read_data_0    (merge_read_data[0]),
        .read_data_1    (merge_read_data[1]),
        .write_enable   (merge_write_enable),
        .write_bank     (merge_write_bank),
        .write_address  (merge_write_address),
        .write_data     (merge_write_data),
        .out_valid      (merge_out_valid),
        .out_entry      (merge_out_entry),
        .out_rank       (merge_out_rank),
        .done           (merge_done)
    );

    // ping-pong buffers, even runs in bank 0 and odd runs in bank 1
    for (genvar bank = 0; bank < 2; bank++) begin : g_buffer
        logic a_sort_write;
        logic a_merge_write;
        logic a_merge_read;
        logic b_merge_write;
        logic b_merge_read;

        assign a_sort_write = sort_write_enable && (sort_write_bank == 1'(bank));
        assign a_merge_write = merge_write_enable && merge_source_b && (merge_write_bank == 1'(bank));
        assign a_merge_read = merge_read_enable[bank] && !merge_source_b;
        assign b_merge_write = merge_write_enable && !merge_source_b && (merge_write_bank == 1'(bank));
        assign b_merge_read = merge_read_enable[bank] && merge_source_b;

        dict_sram_64x256 u_buffer_a (
            .clk        (clk),
            .enable     (a_sort_write || a_merge_write || a_merge_read),
            .write      (a_sort_write || a_merge_write),
            .address    (a_sort_write ? sort_write_address : (a_merge_write ? merge_write_address : merge_read_address[bank])),
            .write_data (a_sort_write ? sort_write_data : merge_write_data),
            .read_data  (buffer_a_read_data[bank])
        );

        dict_sram_64x256 u_buffer_b (
            .clk        (clk),
            .enable     (b_merge_write || b_merge_read),
            .write      (b_merge_write),
            .address    (b_merge_write ? merge_write_address : merge_read_address[bank]),
            .write_data (merge_write_data),
            .read_data  (buffer_b_read_data[bank])
        );

        assign merge_read_data[bank] = merge_source_b ? buffer_b_read_data[bank] : buffer_a_read_data[bank];
    end

    // remap[ID] = rank, one byte lane per ID
    assign remap_write_mask = 64'hff << {merge_out_entry[118:116], 3'd0};

    dict_regfile_64x64 u_remap (
        .clk           (clk),
        .read_enable   (remap_read_enable),
        .read_address  (remap_read_address),
        .read_data     (remap_read_data),
        .write_enable  (merge_out_valid),
        .write_address ({1'b0, merge_out_entry[123:119]}),
        .write_data    ({8{merge_out_rank}}),
        .write_mask    (remap_write_mask)
    );

    // ID rewrite
    dict_lane_rewrite u_rewrite (
        .clk                (clk),
        .reset              (reset),
        .start              (rewrite_start),
        .rows               (stripe_rows),
        .space_ok           (space_ok),
        .index_read_enable  (index_read_enable),
        .index_read_bank    (index_read_bank),
        .index_read_address (index_read_address),
        .index_read_data_0  (index_read_data[0]),
        .index_read_data_1  (index_read_data[1]),
        .remap_read_enable  (remap_read_enable),
        .remap_read_address (remap_read_address),
        .remap_read_data    (remap_read_data),
        .push_valid         (rewrite_push_valid),
        .push_data          (rewrite_push_data),
        .done               (rewrite_done)
    );

    // results in stripe order
    always_comb begin
        push_valid = 1'b0;
        push_kind = KIND_ENTRY;
        push_last = 1'b0;
        push_data = {12'd0, merge_out_entry[115:0]};
        if (rewrite_push_valid) begin
            push_valid = 1'b1;
            push_kind = KIND_IDS;
            push_data = rewrite_push_data;
        end else if (status_push) begin
            push_valid = 1'b1;
            push_kind = KIND_STATUS;
            push_last = 1'b1;
            push_data = {93'd0, stripe_flags, 7'd0, stripe_distinct, 3'd0, stripe_rows};
        end else if (merge_out_valid) begin
            push_valid = 1'b1;
        end
    end

    dict_lane_output_queue u_output_queue (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .push_valid      (push_valid),
        .push_kind       (push_kind),
        .push_last       (push_last),
        .push_data       (push_data),
        .space_ok        (space_ok),
        .res_out_credit  (res_out_credit),
        .res_out_valid   (res_out_valid),
        .res_out_data    (res_out_data),
        .res_out_kind    (res_out_kind),
        .res_out_last    (res_out_last),
        .res_out_request (res_out_request),
        .res_out_release (res_out_release)
    );

endmodule
