// Lane ring node

module dict_lane_ring_node (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic [8:0]  ring_in,
    output logic [8:0]  ring_out,
    input  logic        core_in_reset,
    input  logic        crossing_reset,
    output logic        access_start,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [15:0] access_data,
    input  logic        access_done,
    input  logic [15:0] access_read_data
);

    typedef enum logic [2:0] {
        NODE_IDLE,
        NODE_TAKE,
        NODE_START,
        NODE_WAIT,
        NODE_READY,
        NODE_SEND
    } node_state_t;

    node_state_t state;
    logic [8:0]  ring_in_q;
    logic [2:0]  byte_count;
    logic        swallow;
    logic [1:0]  send_index;
    logic        response_flag;
    logic [15:0] response_data;
    logic        framed;
    logic        header;
    logic        request_header;
    logic        take_header;
    logic [8:0]  send_byte;
    logic [8:0]  forward_byte;

    // register ring input
    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            ring_in_q <= '0;
        else
            ring_in_q <= ring_in;
    end

    // count bytes of the packet
    assign framed = ring_in_q[8];
    assign header = framed & (byte_count == 3'd0);
    assign request_header = header & ~ring_in_q[7];
    assign take_header = request_header & (ring_in_q[3:0] == 4'd0);

    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            byte_count <= '0;
        else if (!framed)
            byte_count <= '0;
        else if (byte_count != 3'd4)
            byte_count <= byte_count + 3'd1;
    end

    // remove taken packets from the ring
    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            swallow <= 1'b0;
        else if (!framed)
            swallow <= 1'b0;
        else if (header)
            swallow <= take_header;
    end

    // step through the access
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            state <= NODE_IDLE;
            send_index <= '0;
            response_flag <= 1'b0;
        end else begin
            case (state)
                NODE_IDLE: begin
                    if (take_header)
                        state <= NODE_TAKE;
                end
                NODE_TAKE: begin
                    if (!framed)
                        state <= NODE_IDLE;
                    else if (byte_count == 3'd3)
                        state <= NODE_START;
                end
                NODE_START: begin
                    if (core_in_reset) begin
                        response_flag <= 1'b1;
                        state <= NODE_READY;
                    end else begin
                        response_flag <= 1'b0;
                        state <= NODE_WAIT;
                    end
                end
                NODE_WAIT: begin
                    if (access_done) begin
                        state <= NODE_READY;
                    end else if (crossing_reset) begin
                        response_flag <= 1'b1;
                        state <= NODE_READY;
                    end
                end
                NODE_READY: begin
                    if (!framed && !ring_out[8]) begin
                        send_index <= '0;
                        state <= NODE_SEND;
                    end
                end
                NODE_SEND: begin
                    send_index <= send_index + 2'd1;
                    if (send_index == 2'd3)
                        state <= NODE_IDLE;
                end
                default: begin
                    state <= NODE_IDLE;
                end
            endcase
        end
    end

    // capture request fields
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            access_write <= 1'b0;
            access_address <= '0;
            access_data <= '0;
        end else if (state == NODE_IDLE && take_header) begin
            access_write <= ring_in_q[6];
        end else if (state == NODE_TAKE && framed) begin
            if (byte_count == 3'd1)
                access_address <= ring_in_q[7:0];
            if (byte_count == 3'd2)
                access_data[15:8] <= ring_in_q[7:0];
            if (byte_count == 3'd3)
                access_data[7:0] <= ring_in_q[7:0];
        end
    end

    // start the core access
    assign access_start = (state == NODE_START) & ~core_in_reset;

    // capture response data
    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            response_data <= '0;
        else if (state == NODE_START && core_in_reset)
            response_data <= '0;
        else if (state == NODE_WAIT && access_done)
            response_data <= access_write ? access_data : access_read_data;
        else if (state == NODE_WAIT && crossing_reset)
            response_data <= '0;
    end

    // select response byte
    always_comb begin
        case (send_index)
            2'd0: send_byte = {1'b1, 1'b1, access_write, response_flag, 5'b00000};
            2'd1: send_byte = {1'b1, access_address};
            2'd2: send_byte = {1'b1, response_data[15:8]};
            default: send_byte = {1'b1, response_data[7:0]};
        endcase
    end

    // forward with hop count decremented
    always_comb begin
        if (request_header && !take_header)
            forward_byte = {ring_in_q[8:4], ring_in_q[3:0] - 4'd1};
        else if (take_header || (framed && swallow && !header))
            forward_byte = '0;
        else if (framed)
            forward_byte = ring_in_q;
        else
            forward_byte = '0;
    end

    // register ring output
    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            ring_out <= '0;
        else if (state == NODE_SEND)
            ring_out <= send_byte;
        else
            ring_out <= forward_byte;
    end

endmodule
