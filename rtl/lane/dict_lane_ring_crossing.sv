// Lane ring to core crossing

module dict_lane_ring_crossing (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        access_start,
    output logic        access_done,
    output logic        crossing_reset,
    output logic        core_in_reset,
    output logic [15:0] access_read_data,
    output logic        core_access,
    input  logic [15:0] core_read_data
);

    logic ring_xreset;
    logic core_xreset;
    logic core_reset_ring;
    logic ring_xreset_core;
    logic core_xreset_ring;
    logic request_toggle;
    logic request_core;
    logic acknowledge_toggle;
    logic acknowledge_ring;
    logic waiting;

    // hold ring side in reset
    dict_sync #(.WIDTH(1), .STAGES(2)) u_core_reset_to_ring (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (core_reset),
        .data_out (core_reset_ring)
    );

    always_ff @(posedge ring_clk) begin
        ring_xreset <= ring_reset | core_reset_ring;
    end

    // hold core side in reset
    dict_sync #(.WIDTH(1), .STAGES(2)) u_ring_xreset_to_core (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (ring_xreset),
        .data_out (ring_xreset_core)
    );

    always_ff @(posedge clk) begin
        core_xreset <= core_reset | ring_xreset_core;
    end

    // bring core reset to the ring
    dict_sync #(.WIDTH(1), .STAGES(2)) u_core_xreset_to_ring (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (core_xreset),
        .data_out (core_xreset_ring)
    );

    assign crossing_reset = ring_xreset;
    assign core_in_reset = core_xreset_ring | ring_xreset;

    // toggle request
    // The toggle returns to 0 one ring cycle after ring_xreset rises, while the core
    // side enters its reset within four core cycles, so a reset toggle is never seen
    // as a request.
    always_ff @(posedge ring_clk) begin
        if (ring_xreset)
            request_toggle <= 1'b0;
        else if (access_start)
            request_toggle <= ~request_toggle;
    end

    always_ff @(posedge ring_clk) begin
        if (ring_xreset)
            waiting <= 1'b0;
        else if (access_start)
            waiting <= 1'b1;
        else if (access_done)
            waiting <= 1'b0;
    end

    // bring acknowledge to the ring
    dict_sync #(.WIDTH(1), .STAGES(2)) u_acknowledge_to_ring (
        .clk      (ring_clk),
        .reset    (ring_xreset),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_ring)
    );

    assign access_done = waiting & (acknowledge_ring == request_toggle);

    // bring request to the core
    dict_sync #(.WIDTH(1), .STAGES(2)) u_request_to_core (
        .clk      (clk),
        .reset    (core_xreset),
        .data_in  (request_toggle),
        .data_out (request_core)
    );

    assign core_access = ~core_xreset & (request_core != acknowledge_toggle);

    // toggle acknowledge
    // The toggle clears only once the ring side is in crossing reset. Cleared
    // by a core reset alone, it could match a request toggle that the ring side
    // still waits on and answer an access that the core never performed.
    always_ff @(posedge clk) begin
        if (ring_xreset_core)
            acknowledge_toggle <= 1'b0;
        else if (core_access)
            acknowledge_toggle <= request_core;
    end

    // hold read data for the ring side
    always_ff @(posedge clk) begin
        if (core_access)
            access_read_data <= core_read_data;
    end

endmodule
