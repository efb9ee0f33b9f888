// String distributor

module dict_spine_distributor (
    input  logic               clk,
    input  logic [3:0]         reset,
    input  logic               ready,
    input  logic [3:0]         str_in_valid,
    input  logic [511:0]       str_in_data,
    output logic [7:0]         str_in_credit,
    output logic [7:0]         lane_valid,
    output logic [7:0][127:0]  lane_data,
    input  logic [7:0]         lane_credit
);

    logic [3:0]           pin_valid;
    logic [3:0][119:0]    pin_data;
    logic [7:0]           steer_valid;
    logic [7:0][116:0]    steer_data;
    logic [7:0]           steer_valid_next;
    logic [7:0][116:0]    steer_data_next;
    logic [3:1][3:0]      station_control;
    logic [3:1][233:0]    station_data;
    logic [7:0][116:0]    lane_word;
    logic [7:0]           credit_return;
    logic [3:0][2:0]      pin_column;

    // register string pins
    always_ff @(posedge clk) begin
        if (reset[0])
            pin_valid <= '0;
        else
            pin_valid <= str_in_valid & {4{ready}};
    end

    // Every lane ignores bits 127:120, so they are dropped at the pins.
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++)
            pin_data[slot] <= str_in_data[128 * slot +: 120];
    end

    // steer each slot to the lane of its column
    for (genvar slot = 0; slot < 4; slot++) begin : g_column
        assign pin_column[slot] = pin_data[slot][118:116];
    end

    // The lanes ignore the column, so only the close bit and bits 115:0 are
    // steered on.
    always_comb begin
        steer_valid_next = '0;
        steer_data_next = '0;
        for (int lane = 0; lane < 8; lane++) begin
            for (int slot = 0; slot < 4; slot++) begin
                if (pin_valid[slot] && pin_column[slot] == 3'(lane)) begin
                    steer_valid_next[lane] = 1'b1;
                    steer_data_next[lane] = steer_data_next[lane] | {pin_data[slot][119], pin_data[slot][115:0]};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset[0])
            steer_valid <= '0;
        else
            steer_valid <= steer_valid_next;
    end

    always_ff @(posedge clk) begin
        steer_data <= steer_data_next;
    end

    // deliver pair 0 from the steer register
    assign lane_valid[0] = steer_valid[0];
    assign lane_valid[4] = steer_valid[4];
    assign lane_word[0] = steer_data[0];
    assign lane_word[4] = steer_data[4];
    assign credit_return[0] = lane_credit[0];
    assign credit_return[4] = lane_credit[4];

    // deliver pairs 1 to 3 through one station
    for (genvar pair = 1; pair < 4; pair++) begin : g_station
        dict_spine_station #(.CONTROL_WIDTH(4), .DATA_WIDTH(234)) u_station (
            .clk         (clk),
            .reset       (reset[pair]),
            .control_in  ({lane_credit[pair + 4], lane_credit[pair], steer_valid[pair + 4], steer_valid[pair]}),
            .data_in     ({steer_data[pair + 4], steer_data[pair]}),
            .control_out (station_control[pair]),
            .data_out    (station_data[pair])
        );

        assign lane_valid[pair] = station_control[pair][0];
        assign lane_valid[pair + 4] = station_control[pair][1];
        assign credit_return[pair] = station_control[pair][2];
        assign credit_return[pair + 4] = station_control[pair][3];
        assign lane_word[pair] = station_data[pair][116:0];
        assign lane_word[pair + 4] = station_data[pair][233:117];
    end

    // tie the unused lane input bits
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane_data
        assign lane_data[lane] = {8'd0, lane_word[lane][116], 3'd0, lane_word[lane][115:0]};
    end

    // register credit pins
    always_ff @(posedge clk) begin
        if (reset[0])
            str_in_credit <= '0;
        else
            str_in_credit <= credit_return;
    end

endmodule
