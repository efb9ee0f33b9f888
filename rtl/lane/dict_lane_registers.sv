// Lane register file

module dict_lane_registers (
    input  logic        clk,
    input  logic        reset,
    input  logic        access,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [15:0] access_data,
    output logic [15:0] read_data,
    input  logic        stripe_done,
    input  logic [12:0] done_rows,
    input  logic [8:0]  done_distinct,
    input  logic [2:0]  done_flags,
    input  logic        front_busy,
    input  logic        back_busy
);

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_STRIPES = 8'h01;
    localparam logic [7:0] ADDRESS_LAST_ROWS = 8'h02;
    localparam logic [7:0] ADDRESS_LAST_DISTINCT = 8'h03;
    localparam logic [7:0] ADDRESS_LAST_FLAGS = 8'h04;
    localparam logic [7:0] ADDRESS_SCRATCH = 8'h05;
    localparam logic [7:0] ADDRESS_STATE = 8'h06;
    localparam logic [15:0] IDENTITY = 16'h4443;

    logic [15:0] stripes;
    logic [12:0] last_rows;
    logic [8:0]  last_distinct;
    logic [2:0]  last_flags;
    logic [15:0] scratch;
    logic        write;

    assign write = access & access_write;

    // count stripes
    // A write clears the count. A stripe that completes in the same cycle still
    // counts, so the count after the write is 1.
    always_ff @(posedge clk) begin
        if (reset)
            stripes <= '0;
        else if (write && access_address == ADDRESS_STRIPES)
            stripes <= {15'd0, stripe_done};
        else if (stripe_done)
            stripes <= stripes + 16'd1;
    end

    // keep last stripe status
    always_ff @(posedge clk) begin
        if (reset) begin
            last_rows <= '0;
            last_distinct <= '0;
            last_flags <= '0;
        end else if (stripe_done) begin
            last_rows <= done_rows;
            last_distinct <= done_distinct;
            last_flags <= done_flags;
        end
    end

    // write scratch register
    always_ff @(posedge clk) begin
        if (reset)
            scratch <= '0;
        else if (write && access_address == ADDRESS_SCRATCH)
            scratch <= access_data;
    end

    // select read data
    always_comb begin
        case (access_address)
            ADDRESS_ID: read_data = IDENTITY;
            ADDRESS_STRIPES: read_data = stripes;
            ADDRESS_LAST_ROWS: read_data = {3'd0, last_rows};
            ADDRESS_LAST_DISTINCT: read_data = {7'd0, last_distinct};
            ADDRESS_LAST_FLAGS: read_data = {13'd0, last_flags};
            ADDRESS_SCRATCH: read_data = scratch;
            ADDRESS_STATE: read_data = {14'd0, back_busy, front_busy};
            default: read_data = '0;
        endcase
    end

endmodule
