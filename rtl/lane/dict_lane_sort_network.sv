// Sort network for initial runs

module dict_lane_sort_network
    import dict_lane_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         insert_valid,
    input  logic [123:0] insert_entry,
    input  logic         flush,
    output logic         write_enable,
    output logic         write_bank,
    output logic [5:0]   write_address,
    output logic [255:0] write_data,
    output logic         idle
);

    localparam int ROWS = NET_WIDTH / 2;
    localparam int COUNT_BITS = 4;

    // stop any width other than 2, 4 or 8
    generate
        if ((NET_WIDTH != 2) && (NET_WIDTH != 4) && (NET_WIDTH != 8)) begin : g_width_check
            NET_WIDTH_must_be_2_4_or_8 u_net_width_must_be_2_4_or_8 ();
        end
    endgenerate

    logic [123:0]          held [NET_WIDTH];
    logic [123:0]          inserted [NET_WIDTH];
    logic [123:0]          hold [NET_WIDTH];
    logic [NET_WIDTH-1:0]  less;
    logic [COUNT_BITS-1:0] held_count;
    logic                  complete;
    logic                  flush_pending;
    logic                  transfer;
    logic                  load_hold;
    logic [COUNT_BITS-1:0] hold_rows;
    logic [COUNT_BITS-1:0] hold_row;
    logic [5:0]            hold_address;
    logic                  hold_bank;
    logic                  hold_busy;
    logic                  group_bank;
    logic [5:0]            bank_row [2];
    logic                  held_clk;
    logic                  hold_clk;
    logic [115:0]          insert_key;

    assign insert_key = {insert_entry[111:0], insert_entry[115:112]};

    // compare the new entry with every held one
    always_comb begin
        for (int index = 0; index < NET_WIDTH; index++) begin
            if (COUNT_BITS'(index) >= held_count)
                less[index] = 1'b1;
            else
                less[index] = (insert_key < {held[index][111:0], held[index][115:112]});
        end
    end

    // larger entries move up one place
    always_comb begin
        for (int index = 0; index < NET_WIDTH; index++) begin
            if (!less[index])
                inserted[index] = held[index];
            else if ((index > 0) && less[(index > 0) ? index - 1 : 0])
                inserted[index] = held[(index > 0) ? index - 1 : 0];
            else
                inserted[index] = insert_entry;
        end
    end

    assign complete = insert_valid && (held_count == COUNT_BITS'(NET_WIDTH - 1));
    assign hold_busy = (hold_rows != hold_row);
    assign transfer = flush_pending && !hold_busy;
    assign load_hold = complete || (transfer && (held_count != '0));
    assign idle = !flush_pending && !hold_busy;

    // held entries of the open run
    dict_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (insert_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        for (int index = 0; index < NET_WIDTH; index++)
            held[index] <= inserted[index];
    end

    // finished run waiting to be written
    dict_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (load_hold),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        for (int index = 0; index < NET_WIDTH; index++)
            hold[index] <= complete ? inserted[index] : held[index];
    end

    // count entries and place runs
    always_ff @(posedge clk) begin
        if (reset) begin
            held_count <= '0;
            flush_pending <= 1'b0;
            hold_rows <= '0;
            hold_row <= '0;
            group_bank <= 1'b0;
            bank_row[0] <= 6'd0;
            bank_row[1] <= 6'd0;
        end else begin
            if (flush)
                flush_pending <= 1'b1;

            if (hold_busy)
                hold_row <= hold_row + 1'b1;

            if (complete) begin
                held_count <= '0;
                hold_rows <= COUNT_BITS'(ROWS);
                hold_row <= '0;
                hold_address <= bank_row[group_bank];
                hold_bank <= group_bank;
                bank_row[group_bank] <= bank_row[group_bank] + 6'(ROWS);
                group_bank <= ~group_bank;
            end else if (insert_valid) begin
                held_count <= held_count + 1'b1;
            end

            if (transfer) begin
                flush_pending <= 1'b0;
                held_count <= '0;
                group_bank <= 1'b0;
                bank_row[0] <= 6'd0;
                bank_row[1] <= 6'd0;
                if (held_count != '0) begin
                    hold_rows <= (held_count + 1'b1) >> 1;
                    hold_row <= '0;
                    hold_address <= bank_row[group_bank];
                    hold_bank <= group_bank;
                end
            end
        end
    end

    // write one row per cycle
    assign write_enable = hold_busy;
    assign write_bank = hold_bank;
    assign write_address = hold_address + 6'(hold_row);

    always_comb begin
        write_data = '0;
        for (int row = 0; row < ROWS; row++) begin
            if (hold_row == COUNT_BITS'(row))
                write_data = {4'd0, hold[2 * row + 1], 4'd0, hold[2 * row]};
        end
    end

endmodule
