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
    localparam int BANKS = 4;
    localparam int BANK_SIZE = ENTRIES / BANKS;
    localparam int PAYLOAD_WIDTH = 131;
    localparam int ENTRY_WIDTH = PAYLOAD_WIDTH + 3;
    localparam int PASS_CYCLES = 8;

    logic [7:0][PAYLOAD_WIDTH-1:0]   lane_payload;
    logic [3:0][7:0]                 station_control;
    logic [3:0][2*PAYLOAD_WIDTH-1:0] station_data;
    logic [7:0]                      arrive_valid;
    logic [7:0][PAYLOAD_WIDTH-1:0]   arrive_payload;
    logic [7:0]                      request_seen;
    logic [7:0]                      release_seen;
    logic [7:0]                      grant;

    logic [ENTRIES-1:0]              entry_reserved;
    logic [ENTRIES-1:0]              entry_written;
    logic [ENTRIES-1:0]              entry_older [ENTRIES];
    logic [ENTRY_WIDTH-1:0]          entry_value [ENTRIES];
    logic [ENTRIES-1:0]              entry_clock;
    logic [7:0]                      bank_owner [BANKS];
    logic [BANK_SIZE-1:0]            bank_target [BANKS];
    logic [BANKS-1:0]                lane_bank [8];
    logic [3:0]                      outstanding [8];
    logic [2:0]                      grant_pointer;
    logic [ENTRIES-1:0]              first_select;
    logic [ENTRIES-1:0]              second_select;
    logic [1:0]                      writer_credit;
    logic [7:0]                      credit_count;
    logic                            credit_one;
    logic                            credit_two;

    logic [ENTRIES-1:0]              entry_free;
    logic [ENTRIES-1:0]              free_first_in_bank;
    logic [BANKS-1:0]                bank_free;
    logic [BANKS-1:0]                bank_open;
    logic [BANKS-1:0]                bank_reserved;
    logic [BANKS-1:0]                bank_free_any;
    logic [BANKS-1:0]                bank_free_two;
    logic [BANKS-1:0]                bank_allocated;
    logic [BANKS-1:0]                bank_freed;
    logic [7:0]                      own_any;
    logic                            open_two;
    logic                            first_own;
    logic                            second_own;
    logic [BANKS-1:0]                own_usable [8];
    logic [BANKS-1:0]                low_bank [8];
    logic [BANKS-1:0]                high_bank [8];
    logic [7:0]                      servable;
    logic [7:0]                      eligible;
    logic [7:0]                      ahead [8];
    logic [7:0]                      first_lane;
    logic [7:0]                      second_lane;
    logic                            order_first;
    logic                            order_second;
    logic [BANKS-1:0]                order_second_bank;
    logic                            waiting;
    logic                            passing;
    logic                            pass_open;
    logic [3:0]                      wait_cycles;
    logic [BANKS-1:0]                drain_bank;
    logic [BANKS-1:0]                pass_usable [8];
    logic [BANKS-1:0]                pass_bank [8];
    logic [7:0]                      pass_ready;
    logic [7:0]                      pass_first_lane;
    logic [7:0]                      pass_second_lane;
    logic [BANKS-1:0]                pass_first_bank;
    logic [BANKS-1:0]                pass_second_bank;
    logic [BANKS-1:0]                first_choice [8];
    logic [BANKS-1:0]                wait_choice [8];
    logic [BANKS-1:0]                first_bank;
    logic [BANKS-1:0]                second_bank;
    logic [7:0]                      owner_first;
    logic [7:0]                      owner_second;
    logic [7:0]                      grant_next;
    logic [2:0]                      first_index;
    logic [2:0]                      second_index;
    logic [ENTRIES-1:0]              allocate_first;
    logic [ENTRIES-1:0]              allocate_second;
    logic [7:0]                      consume;
    logic [ENTRIES-1:0]              write_now;
    logic [ENTRIES-1:0]              release_now;
    logic [BANKS-1:0]                bank_consumed;
    logic [BANKS-1:0]                bank_arrival;
    logic [BANKS-1:0]                bank_release;
    logic [BANK_SIZE-1:0]            bank_pool [BANKS];
    logic [BANKS-1:0]                bank_left;
    logic [BANKS-1:0]                lane_bank_pool [8];
    logic [ENTRY_WIDTH-1:0]          port_value [BANKS];
    logic                            send_first;
    logic                            send_second;
    logic [ENTRIES-1:0]              read_now;
    logic [ENTRIES-1:0]              remaining;
    logic [ENTRIES-1:0]              candidate;
    logic [ENTRIES-1:0]              precede [ENTRIES];
    logic [ENTRIES-1:0]              first_next;
    logic [ENTRIES-1:0]              second_next;
    logic [ENTRY_WIDTH-1:0]          first_value;
    logic [ENTRY_WIDTH-1:0]          second_value;
    logic [7:0]                      credit_next;

    // one-hot lowest and highest set bit
    function automatic logic [15:0] lowest_bit(input logic [15:0] bits);
        for (int index = 0; index < 16; index++)
            lowest_bit[index] = bits[index] & ((bits & ((16'd1 << index) - 16'd1)) == 16'd0);
    endfunction

    function automatic logic [15:0] highest_bit(input logic [15:0] bits);
        for (int index = 0; index < 16; index++)
            highest_bit[index] = bits[index] & ((17'(bits) & ~((17'd2 << index) - 17'd1)) == 17'd0);
    endfunction

    // exactly one bit set, as a balanced tree
    function automatic logic exactly_one(input logic [15:0] bits);
        logic [7:0] any_1;
        logic [7:0] many_1;
        logic [3:0] any_2;
        logic [3:0] many_2;
        logic [1:0] any_3;
        logic [1:0] many_3;
        for (int index = 0; index < 8; index++) begin
            any_1[index] = bits[2*index] | bits[2*index+1];
            many_1[index] = bits[2*index] & bits[2*index+1];
        end
        for (int index = 0; index < 4; index++) begin
            any_2[index] = any_1[2*index] | any_1[2*index+1];
            many_2[index] = many_1[2*index] | many_1[2*index+1] | (any_1[2*index] & any_1[2*index+1]);
        end
        for (int index = 0; index < 2; index++) begin
            any_3[index] = any_2[2*index] | any_2[2*index+1];
            many_3[index] = many_2[2*index] | many_2[2*index+1] | (any_2[2*index] & any_2[2*index+1]);
        end
        exactly_one = (any_3[0] | any_3[1]) & ~(many_3[0] | many_3[1] | (any_3[0] & any_3[1]));
    endfunction

    // pack lane results
    for (genvar lane = 0; lane < 8; lane++) begin : g_payload
        assign lane_payload[lane] = {lane_kind[lane], lane_last[lane], lane_data[lane]};
    end

    // pass every pair through one station
    // The south pair has a station too: the grant logic takes most of a
    // cycle, so no lane pin can reach it in the same cycle.
    for (genvar pair = 0; pair < 4; pair++) begin : g_station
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

    // find free entries and open banks
    // A bank holds reservations of one lane at a time, so its single write port
    // never sees two arrivals in one cycle.
    assign entry_free = ~entry_reserved & ~entry_written;
    assign bank_open = bank_free & ~bank_reserved;
    assign open_two = |(bank_open & ~BANKS'(lowest_bit(16'(bank_open))));

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            bank_free_any[bank] = |entry_free[bank*BANK_SIZE +: BANK_SIZE];
            bank_free_two[bank] = |(entry_free[bank*BANK_SIZE +: BANK_SIZE]
                                    & ~BANK_SIZE'(lowest_bit(16'(entry_free[bank*BANK_SIZE +: BANK_SIZE]))));
            for (int slot = 0; slot < BANK_SIZE; slot++) begin
                free_first_in_bank[bank*BANK_SIZE + slot] = entry_free[bank*BANK_SIZE + slot];
                for (int lower = 0; lower < BANK_SIZE; lower++)
                    if (lower < slot)
                        free_first_in_bank[bank*BANK_SIZE + slot] = free_first_in_bank[bank*BANK_SIZE + slot]
                                                                  & ~entry_free[bank*BANK_SIZE + lower];
            end
        end
    end

    // choose a bank for each lane, own banks first
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            for (int bank = 0; bank < BANKS; bank++)
                own_usable[lane][bank] = bank_free[bank] & bank_owner[bank][lane];
            if (|own_usable[lane]) begin
                low_bank[lane] = BANKS'(lowest_bit(16'(own_usable[lane])));
                high_bank[lane] = BANKS'(highest_bit(16'(own_usable[lane])));
            end else begin
                low_bank[lane] = BANKS'(lowest_bit(16'(bank_open)));
                high_bank[lane] = BANKS'(highest_bit(16'(bank_open)));
            end
            own_any[lane] = |own_usable[lane];
            servable[lane] = own_any[lane] | |bank_open;
        end
    end

    // pick the first two eligible lanes, round robin
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            eligible[lane] = request_seen[lane] & ~outstanding[lane][3];
            for (int other = 0; other < 8; other++)
                ahead[lane][other] = 3'(3'(other) - grant_pointer) < 3'(3'(lane) - grant_pointer);
        end
        for (int lane = 0; lane < 8; lane++) begin
            first_lane[lane] = eligible[lane] & ~|(eligible & ahead[lane]);
            second_lane[lane] = eligible[lane] & exactly_one(16'(eligible & ahead[lane]));
        end
    end

    // let lanes with banks pass a first lane that has none
    // While the first lane waits, the lowest reserved bank takes no grant. Its
    // owner's results and releases use its lowest bank first, so that bank's
    // reservations settle, and it opens once one of its entries has also left
    // at the pins. Passing grants leave the pointer in place and stop after
    // PASS_CYCLES cycles of one wait. Every grant is then held until a bank
    // opens, as for a lane that nobody can pass.
    //
    // A lane that stays eligible is passed over by at most 7 + 16 x PASS_CYCLES
    // = 135 grants. Grants in order move the pointer past each lane that they
    // serve, so at most seven lanes ahead of it get one each. Every wait ends in
    // a grant in order, so at most eight waits come before its own grant, and
    // each passes it with at most two grants in each of PASS_CYCLES cycles.
    assign drain_bank = BANKS'(lowest_bit(16'(bank_reserved)));
    assign pass_open = wait_cycles != 4'(PASS_CYCLES);

    // pick passing lanes beside the lanes in order
    // Passing lanes are picked in every cycle and gated only where the first
    // lane's bank is chosen, so the wait adds no round robin after the first.
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            pass_usable[lane] = own_usable[lane] & ~drain_bank;
            pass_bank[lane] = BANKS'(lowest_bit(16'(pass_usable[lane])));
            pass_ready[lane] = eligible[lane] & |pass_usable[lane];
        end
        for (int lane = 0; lane < 8; lane++) begin
            pass_first_lane[lane] = pass_ready[lane] & ~|(pass_ready & ahead[lane]);
            pass_second_lane[lane] = pass_ready[lane] & exactly_one(16'(pass_ready & ahead[lane]));
        end
    end

    // serve the lanes in order, or wait
    // Two lanes in order can only meet in a bank when neither has one of its
    // own and a single bank is open. Passing lanes use their own banks.
    assign first_own = |(first_lane & own_any);
    assign second_own = |(second_lane & own_any);
    assign order_first = |(first_lane & servable);
    assign order_second = order_first & |(second_lane & servable) & (first_own | second_own | open_two);
    assign waiting = |(first_lane & ~servable);
    assign passing = waiting & pass_open;

    always_ff @(posedge clk) begin
        if (reset[0])
            wait_cycles <= '0;
        else if (!waiting)
            wait_cycles <= '0;
        else if (passing)
            wait_cycles <= wait_cycles + 4'd1;
    end

    // find the bank of each grant, zero without a grant
    // A first lane that cannot be served has no bank, so it takes the passing
    // grants' banks in its place. The wait is then decided in the same AND-OR
    // as the first lane's own bank.
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            first_choice[lane] = servable[lane] ? low_bank[lane] : pass_first_bank & {BANKS{pass_open}};
            wait_choice[lane] = servable[lane] ? '0 : pass_second_bank & {BANKS{pass_open}};
        end
    end

    always_comb begin
        order_second_bank = '0;
        pass_first_bank = '0;
        pass_second_bank = '0;
        first_bank = '0;
        second_bank = '0;
        first_index = '0;
        second_index = '0;
        for (int lane = 0; lane < 8; lane++) begin
            pass_first_bank = pass_first_bank | (pass_bank[lane] & {BANKS{pass_first_lane[lane]}});
            pass_second_bank = pass_second_bank | (pass_bank[lane] & {BANKS{pass_second_lane[lane]}});
            order_second_bank = order_second_bank | (high_bank[lane] & {BANKS{second_lane[lane]}});
            first_index = first_index | (3'(lane) & {3{first_lane[lane]}});
            second_index = second_index | (3'(lane) & {3{second_lane[lane]}});
        end
        for (int lane = 0; lane < 8; lane++) begin
            first_bank = first_bank | (first_choice[lane] & {BANKS{first_lane[lane]}});
            second_bank = second_bank | (wait_choice[lane] & {BANKS{first_lane[lane]}});
        end
        second_bank = second_bank | (order_second_bank & {BANKS{order_second}});
    end

    // choose the granted lanes
    // A lane in order takes a bank only with order_first or order_second set,
    // and neither is set during a wait.
    assign owner_first = order_first ? first_lane : pass_first_lane;
    assign owner_second = order_second ? second_lane : pass_second_lane;
    assign grant_next = (first_lane & {8{order_first}}) | (second_lane & {8{order_second}})
                      | ((pass_first_lane | pass_second_lane) & {8{passing}});

    // allocate the first free entry of each chosen bank
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            allocate_first[entry] = first_bank[entry / BANK_SIZE] & free_first_in_bank[entry];
            allocate_second[entry] = second_bank[entry / BANK_SIZE] & free_first_in_bank[entry];
        end
    end

    // consume bank targets on arrivals and releases
    always_comb begin
        bank_arrival = '0;
        bank_release = '0;
        for (int lane = 0; lane < 8; lane++) begin
            consume[lane] = (arrive_valid[lane] | release_seen[lane]) & |lane_bank[lane];
            bank_arrival = bank_arrival | (lane_bank[lane] & {BANKS{arrive_valid[lane]}});
            bank_release = bank_release | (lane_bank[lane] & {BANKS{release_seen[lane]}});
        end
        bank_consumed = bank_arrival | bank_release;
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int slot = 0; slot < BANK_SIZE; slot++) begin
                write_now[bank*BANK_SIZE + slot] = bank_target[bank][slot] & bank_arrival[bank];
                release_now[bank*BANK_SIZE + slot] = bank_target[bank][slot] & bank_release[bank];
            end
            bank_pool[bank] = entry_reserved[bank*BANK_SIZE +: BANK_SIZE]
                            & ~(bank_target[bank] & {BANK_SIZE{bank_consumed[bank]}});
            bank_left[bank] = |bank_pool[bank];
        end
        for (int lane = 0; lane < 8; lane++)
            for (int bank = 0; bank < BANKS; bank++)
                lane_bank_pool[lane][bank] = bank_left[bank] & bank_owner[bank][lane];
    end

    // steer each bank port to the lane that writes it
    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            port_value[bank] = '0;
            for (int lane = 0; lane < 8; lane++)
                port_value[bank] = port_value[bank]
                                 | ({3'(lane), arrive_payload[lane]} & {ENTRY_WIDTH{lane_bank[lane][bank]}});
        end
    end

    // store results in gated entries
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        dict_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_now[entry]),
            .reset       (reset[0]),
            .test_enable (scan_en),
            .gated_clk   (entry_clock[entry])
        );

        logic [ENTRY_WIDTH-1:0] stored;

        always_ff @(posedge entry_clock[entry]) begin
            stored <= port_value[entry / BANK_SIZE];
        end

        assign entry_value[entry] = stored;
    end

    // update entry state
    always_ff @(posedge clk) begin
        if (reset[0]) begin
            entry_reserved <= '0;
            entry_written <= '0;
        end else begin
            entry_reserved <= allocate_first | allocate_second | (entry_reserved & ~write_now & ~release_now);
            entry_written <= write_now | (entry_written & ~read_now);
        end
    end

    // keep bank summaries in registers
    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            bank_allocated[bank] = first_bank[bank] | second_bank[bank];
            bank_freed[bank] = |(read_now[bank*BANK_SIZE +: BANK_SIZE] | release_now[bank*BANK_SIZE +: BANK_SIZE]);
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            if (reset[0]) begin
                bank_free[bank] <= 1'b1;
                bank_reserved[bank] <= 1'b0;
                bank_owner[bank] <= '0;
            end else begin
                bank_free[bank] <= bank_freed[bank] | bank_free_two[bank] | (bank_free_any[bank] & ~bank_allocated[bank]);
                bank_reserved[bank] <= bank_left[bank] | bank_allocated[bank];
                if (first_bank[bank])
                    bank_owner[bank] <= owner_first;
                else if (second_bank[bank])
                    bank_owner[bank] <= owner_second;
                else if (!bank_left[bank])
                    bank_owner[bank] <= '0;
            end
        end
    end

    // order written entries by age
    // Entries written in one cycle come from different lanes, so the lower index
    // is taken as the older one.
    always_ff @(posedge clk) begin
        for (int older = 0; older < ENTRIES; older++) begin
            for (int younger = 0; younger < ENTRIES; younger++) begin
                if (younger > older && write_now[younger])
                    entry_older[older][younger] <= 1'b1;
                else if (younger > older && write_now[older])
                    entry_older[older][younger] <= 1'b0;
            end
        end
    end

    // point each bank and lane at its next write
    // An entry reserved in this cycle joins the pools a cycle later, which is
    // well before its credit can come back as a result or a release.
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            if (reset[0])
                bank_target[bank] <= '0;
            else
                bank_target[bank] <= BANK_SIZE'(lowest_bit(16'(bank_pool[bank])));
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 8; lane++) begin
            if (reset[0]) begin
                lane_bank[lane] <= '0;
                outstanding[lane] <= '0;
            end else begin
                lane_bank[lane] <= BANKS'(lowest_bit(16'(lane_bank_pool[lane])));
                outstanding[lane] <= outstanding[lane] + 4'(grant_next[lane]) - 4'(consume[lane]);
            end
        end
    end

    // register grants and move the pointer past lanes granted in order
    always_ff @(posedge clk) begin
        if (reset[0]) begin
            grant <= '0;
            grant_pointer <= '0;
        end else begin
            grant <= grant_next;
            if (order_second)
                grant_pointer <= second_index + 3'd1;
            else if (order_first)
                grant_pointer <= first_index + 3'd1;
        end
    end

    // send the selected entries with writer credits
    assign send_first = |first_select & credit_one;
    assign send_second = |second_select & credit_two;
    assign read_now = (first_select & {ENTRIES{send_first}}) | (second_select & {ENTRIES{send_second}});

    // select the two oldest entries for the next cycle
    // Entries written now are younger than every entry already written.
    assign remaining = entry_written & ~read_now;
    assign candidate = remaining | write_now;

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            for (int other = 0; other < ENTRIES; other++) begin
                if (other == entry)
                    precede[entry][other] = 1'b0;
                else if (other < entry)
                    precede[entry][other] = (remaining[other] & (write_now[entry] | entry_older[other][entry]))
                                          | (write_now[other] & write_now[entry]);
                else
                    precede[entry][other] = remaining[other] & (write_now[entry] | ~entry_older[entry][other]);
            end
            first_next[entry] = candidate[entry] & ~|precede[entry];
            second_next[entry] = candidate[entry] & exactly_one(precede[entry]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset[0]) begin
            first_select <= '0;
            second_select <= '0;
        end else begin
            first_select <= first_next;
            second_select <= second_next;
        end
    end

    // count writer credits
    assign credit_next = credit_count + 8'(writer_credit[0]) + 8'(writer_credit[1])
                       - 8'(send_first) - 8'(send_second);

    always_ff @(posedge clk) begin
        if (reset[0]) begin
            writer_credit <= '0;
            credit_count <= '0;
            credit_one <= 1'b0;
            credit_two <= 1'b0;
        end else begin
            writer_credit <= res_out_credit & {2{ready}};
            credit_count <= credit_next;
            credit_one <= (credit_next != 8'd0);
            credit_two <= (credit_next > 8'd1);
        end
    end

    // read the selected entries
    always_comb begin
        first_value = '0;
        second_value = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            first_value = first_value | (entry_value[entry] & {ENTRY_WIDTH{first_select[entry]}});
            second_value = second_value | (entry_value[entry] & {ENTRY_WIDTH{second_select[entry]}});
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
        res_out_data <= {second_value[127:0], first_value[127:0]};
        res_out_column <= {second_value[133:131], first_value[133:131]};
        res_out_kind <= {second_value[130:129], first_value[130:129]};
        res_out_last <= {second_value[128], first_value[128]};
    end

endmodule
