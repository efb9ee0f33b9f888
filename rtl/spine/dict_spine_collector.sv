// Result collector

module dict_spine_collector (
    input  logic               clk,
    input  logic [3:0]         reset,
    input  logic               ready,
    input  logic               scan_en,
    input  logic [7:0]         lane_valid,
    input  logic [7:0][127:0]  lane_data,
    input  logic [7:0][1:0]    lane_kind,
    input  logic [7:0]         lane_last,
    input  logic [7:0]         lane_request,
    input  logic [7:0]         lane_release,
    output logic [7:0]         lane_credit,
    output logic [1:0]         res_out_valid,
    output logic [255:0]       res_out_data,
    output logic [5:0]         res_out_column,
    output logic [3:0]         res_out_kind,
    output logic [1:0]         res_out_last,
    input  logic [1:0]         res_out_credit
);

    localparam int ENTRIES = 16;
    localparam int PAYLOAD_WIDTH = 131;
    localparam logic [1:0] ENTRY_FREE = 2'd0;
    localparam logic [1:0] ENTRY_RESERVED = 2'd1;
    localparam logic [1:0] ENTRY_WRITTEN = 2'd2;

    logic [7:0][PAYLOAD_WIDTH-1:0]   lane_payload;
    logic [3:1][7:0]                 station_control;
    logic [3:1][2*PAYLOAD_WIDTH-1:0] station_data;
    logic [7:0]                      arrive_valid;
    logic [7:0][PAYLOAD_WIDTH-1:0]   arrive_payload;
    logic [7:0]                      request_seen;
    logic [7:0]                      release_seen;
    logic [7:0]                      grant;

    logic [ENTRIES-1:0][1:0]               entry_state;
    logic [ENTRIES-1:0][2:0]               entry_owner;
    logic [ENTRIES-1:0][3:0]               entry_sequence;
    logic [PAYLOAD_WIDTH-1:0]              entry_payload [ENTRIES];
    logic [ENTRIES-1:0]                    entry_clock;
    logic [7:0][3:0]                       allocate_sequence;
    logic [7:0][3:0]                       write_sequence;
    logic [7:0][3:0]                       read_sequence;
    logic [2:0]                            grant_pointer;
    logic [2:0]                            output_pointer;
    logic [1:0]                            writer_credit;
    logic [7:0]                            credit_count;

    logic [7:0][3:0]          reserved_count;
    logic [7:0]               grant_candidate;
    logic [ENTRIES-1:0]       free_vector;
    logic                     free_any;
    logic                     free_two;
    logic [3:0]               free_low;
    logic [3:0]               free_high;
    logic                     grant_first_found;
    logic                     grant_second_found;
    logic [2:0]               grant_first_lane;
    logic [2:0]               grant_second_lane;
    logic                     grant_first;
    logic                     grant_second;
    logic [7:0]               grant_next;
    logic [7:0]               grant_cancel;
    logic                     allocate_first;
    logic                     allocate_second;
    logic [7:0]               release_effective;
    logic [ENTRIES-1:0]       write_hit;
    logic [ENTRIES-1:0]       release_hit;
    logic [ENTRIES-1:0]       head_match;
    logic [ENTRIES-1:0]       head_hit [8];
    logic [7:0]               output_ready;
    logic                     output_first_found;
    logic                     output_second_found;
    logic [2:0]               output_first_lane;
    logic [2:0]               output_second_lane;
    logic                     send_first;
    logic                     send_second;
    logic [ENTRIES-1:0]       first_select;
    logic [ENTRIES-1:0]       second_select;
    logic [ENTRIES-1:0]       read_hit;
    logic [PAYLOAD_WIDTH-1:0] first_payload;
    logic [PAYLOAD_WIDTH-1:0] second_payload;
    logic [1:0]               send_count;
    logic [1:0]               credit_in_count;

    // pack lane results
    for (genvar lane = 0; lane < 8; lane++) begin : g_payload
        assign lane_payload[lane] = {lane_kind[lane], lane_last[lane], lane_data[lane]};
    end

    // take pair 0 directly
    assign arrive_valid[0] = lane_valid[0];
    assign arrive_valid[4] = lane_valid[4];
    assign arrive_payload[0] = lane_payload[0];
    assign arrive_payload[4] = lane_payload[4];
    assign request_seen[0] = lane_request[0];
    assign request_seen[4] = lane_request[4];
    assign release_seen[0] = lane_release[0];
    assign release_seen[4] = lane_release[4];
    assign lane_credit[0] = grant[0];
    assign lane_credit[4] = grant[4];

    // pass pairs 1 to 3 through one station
    for (genvar pair = 1; pair < 4; pair++) begin : g_station
        dict_spine_station #(.CONTROL_WIDTH(8), .DATA_WIDTH(2 * PAYLOAD_WIDTH)) u_station (
            .clk         (clk),
            .reset       (reset[pair]),
            .control_in  ({grant[pair + 4], grant[pair],
                           lane_release[pair + 4], lane_release[pair],
                           lane_request[pair + 4], lane_request[pair],
                           lane_valid[pair + 4], lane_valid[pair]}),
            .data_in     ({lane_payload[pair + 4], lane_payload[pair]}),
            .control_out (station_control[pair]),
            .data_out    (station_data[pair])
        );

        assign arrive_valid[pair] = station_control[pair][0];
        assign arrive_valid[pair + 4] = station_control[pair][1];
        assign request_seen[pair] = station_control[pair][2];
        assign request_seen[pair + 4] = station_control[pair][3];
        assign release_seen[pair] = station_control[pair][4];
        assign release_seen[pair + 4] = station_control[pair][5];
        assign lane_credit[pair] = station_control[pair][6];
        assign lane_credit[pair + 4] = station_control[pair][7];
        assign arrive_payload[pair] = station_data[pair][PAYLOAD_WIDTH-1:0];
        assign arrive_payload[pair + 4] = station_data[pair][2*PAYLOAD_WIDTH-1:PAYLOAD_WIDTH];
    end

    // count reserved entries per lane
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            reserved_count[lane] = allocate_sequence[lane] - write_sequence[lane];
            grant_candidate[lane] = request_seen[lane] & (reserved_count[lane] < 4'd8);
        end
    end

    // find two free entries
    always_comb begin
        free_low = '0;
        free_high = '0;
        for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
            if (free_vector[entry])
                free_low = 4'(entry);
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (free_vector[entry])
                free_high = 4'(entry);
        end
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_free
        assign free_vector[entry] = (entry_state[entry] == ENTRY_FREE);
    end

    assign free_any = |free_vector;
    assign free_two = free_any & (free_low != free_high);

    // pick up to two lanes to grant, round robin
    always_comb begin
        grant_first_found = 1'b0;
        grant_second_found = 1'b0;
        grant_first_lane = '0;
        grant_second_lane = '0;
        for (int step = 0; step < 8; step++) begin
            if (grant_candidate[3'(grant_pointer + 3'(step))]) begin
                if (!grant_first_found) begin
                    grant_first_found = 1'b1;
                    grant_first_lane = 3'(grant_pointer + 3'(step));
                end else if (!grant_second_found) begin
                    grant_second_found = 1'b1;
                    grant_second_lane = 3'(grant_pointer + 3'(step));
                end
            end
        end
    end

    assign grant_first = grant_first_found & free_any;
    assign grant_second = grant_second_found & free_two;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            grant_next[lane] = (grant_first & (grant_first_lane == 3'(lane)))
                             | (grant_second & (grant_second_lane == 3'(lane)));
        end
    end

    // cancel a grant against a release of the same lane
    // The released entry stays reserved for the new credit, so neither takes a free
    // entry nor frees one.
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            grant_cancel[lane] = grant_next[lane] & release_seen[lane] & (reserved_count[lane] != 4'd0);
            release_effective[lane] = release_seen[lane] & ~grant_next[lane] & (reserved_count[lane] != 4'd0);
        end
    end

    assign allocate_first = grant_first & ~grant_cancel[grant_first_lane];
    assign allocate_second = grant_second & ~grant_cancel[grant_second_lane];

    // match entries to arrivals, releases and heads
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            write_hit[entry] = (entry_state[entry] == ENTRY_RESERVED)
                             & arrive_valid[entry_owner[entry]]
                             & (entry_sequence[entry] == write_sequence[entry_owner[entry]]);
            release_hit[entry] = (entry_state[entry] == ENTRY_RESERVED)
                               & release_effective[entry_owner[entry]]
                               & (entry_sequence[entry] == 4'(allocate_sequence[entry_owner[entry]] - 4'd1));
            head_match[entry] = (entry_state[entry] == ENTRY_WRITTEN)
                              & (entry_sequence[entry] == read_sequence[entry_owner[entry]]);
        end
        for (int lane = 0; lane < 8; lane++) begin
            for (int entry = 0; entry < ENTRIES; entry++)
                head_hit[lane][entry] = head_match[entry] & (entry_owner[entry] == 3'(lane));
            output_ready[lane] = |head_hit[lane];
        end
    end

    // pick up to two lanes to send, round robin
    always_comb begin
        output_first_found = 1'b0;
        output_second_found = 1'b0;
        output_first_lane = '0;
        output_second_lane = '0;
        for (int step = 0; step < 8; step++) begin
            if (output_ready[3'(output_pointer + 3'(step))]) begin
                if (!output_first_found) begin
                    output_first_found = 1'b1;
                    output_first_lane = 3'(output_pointer + 3'(step));
                end else if (!output_second_found) begin
                    output_second_found = 1'b1;
                    output_second_lane = 3'(output_pointer + 3'(step));
                end
            end
        end
    end

    assign send_first = output_first_found & (credit_count != 8'd0);
    assign send_second = output_second_found & (credit_count > 8'd1);
    assign first_select = head_hit[output_first_lane] & {ENTRIES{send_first}};
    assign second_select = head_hit[output_second_lane] & {ENTRIES{send_second}};
    assign read_hit = first_select | second_select;

    // read the selected entries
    always_comb begin
        first_payload = '0;
        second_payload = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            first_payload = first_payload | (entry_payload[entry] & {PAYLOAD_WIDTH{first_select[entry]}});
            second_payload = second_payload | (entry_payload[entry] & {PAYLOAD_WIDTH{second_select[entry]}});
        end
    end

    // update entry state
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (reset[0]) begin
                entry_state[entry] <= ENTRY_FREE;
            end else if (allocate_first && free_low == 4'(entry)) begin
                entry_state[entry] <= ENTRY_RESERVED;
                entry_owner[entry] <= grant_first_lane;
                entry_sequence[entry] <= allocate_sequence[grant_first_lane];
            end else if (allocate_second && free_high == 4'(entry)) begin
                entry_state[entry] <= ENTRY_RESERVED;
                entry_owner[entry] <= grant_second_lane;
                entry_sequence[entry] <= allocate_sequence[grant_second_lane];
            end else if (write_hit[entry]) begin
                entry_state[entry] <= ENTRY_WRITTEN;
            end else if (release_hit[entry] || read_hit[entry]) begin
                entry_state[entry] <= ENTRY_FREE;
            end
        end
    end

    // store results in gated entries
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        dict_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_hit[entry]),
            .reset       (reset[0]),
            .test_enable (scan_en),
            .gated_clk   (entry_clock[entry])
        );

        logic [PAYLOAD_WIDTH-1:0] stored;

        always_ff @(posedge entry_clock[entry]) begin
            stored <= arrive_payload[entry_owner[entry]];
        end

        assign entry_payload[entry] = stored;
    end

    // advance lane sequences
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 8; lane++) begin
            if (reset[0]) begin
                allocate_sequence[lane] <= '0;
                write_sequence[lane] <= '0;
                read_sequence[lane] <= '0;
            end else begin
                allocate_sequence[lane] <= allocate_sequence[lane]
                                         + 4'(allocate_first && grant_first_lane == 3'(lane))
                                         + 4'(allocate_second && grant_second_lane == 3'(lane))
                                         - 4'(release_effective[lane]);
                write_sequence[lane] <= write_sequence[lane] + 4'(arrive_valid[lane]);
                read_sequence[lane] <= read_sequence[lane]
                                     + 4'(send_first && output_first_lane == 3'(lane))
                                     + 4'(send_second && output_second_lane == 3'(lane));
            end
        end
    end

    // register grants and move pointers
    always_ff @(posedge clk) begin
        if (reset[0]) begin
            grant <= '0;
            grant_pointer <= '0;
            output_pointer <= '0;
        end else begin
            grant <= grant_next;
            if (grant_second)
                grant_pointer <= grant_second_lane + 3'd1;
            else if (grant_first)
                grant_pointer <= grant_first_lane + 3'd1;
            if (send_second)
                output_pointer <= output_second_lane + 3'd1;
            else if (send_first)
                output_pointer <= output_first_lane + 3'd1;
        end
    end

    // count writer credits
    assign credit_in_count = 2'(writer_credit[0]) + 2'(writer_credit[1]);
    assign send_count = 2'(send_first) + 2'(send_second);

    always_ff @(posedge clk) begin
        if (reset[0]) begin
            writer_credit <= '0;
            credit_count <= '0;
        end else begin
            writer_credit <= res_out_credit & {2{ready}};
            credit_count <= credit_count + 8'(credit_in_count) - 8'(send_count);
        end
    end

    // register result pins
    always_ff @(posedge clk) begin
        if (reset[0])
            res_out_valid <= '0;
        else
            res_out_valid <= {send_second, send_first};
    end

    always_ff @(posedge clk) begin
        res_out_data <= {second_payload[127:0], first_payload[127:0]};
        res_out_column <= {output_second_lane, output_first_lane};
        res_out_kind <= {second_payload[130:129], first_payload[130:129]};
        res_out_last <= {second_payload[128], first_payload[128]};
    end

endmodule
