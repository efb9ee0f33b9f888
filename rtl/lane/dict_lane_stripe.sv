// Stripe counters, flags and start gate

module dict_lane_stripe
    import dict_lane_pkg::*;
(
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       row_event,
    input  logic                       insert_event,
    input  logic [FLAG_WIDTH-1:0]      flag_event,
    input  logic                       close_event,
    input  logic                       close_issue,
    input  logic                       clear_done,
    input  logic                       stripe_start_ok,
    output logic                       rows_full,
    output logic                       flagged,
    output logic [DISTINCT_WIDTH-1:0]  distinct,
    output logic                       gate_open,
    output logic                       rows_nonzero,
    output logic                       close_valid,
    output logic [ROWS_WIDTH-1:0]      close_rows,
    output logic [DISTINCT_WIDTH-1:0]  close_distinct,
    output logic [FLAG_WIDTH-1:0]      close_flags
);

    typedef enum logic [1:0] {
        GATE_OPEN,
        GATE_CLEAR,
        GATE_BACK
    } gate_state_t;

    gate_state_t              gate_state;
    logic [ROWS_WIDTH-1:0]    rows;
    logic [FLAG_WIDTH-1:0]    flags;

    // the 4097th row and later are counted only
    assign rows_full = (rows >= ROWS_WIDTH'(MAX_ROWS));
    assign rows_nonzero = (rows != '0);

    // after any flag no row is looked up
    assign flagged = (flags != '0);

    // counters and flags
    always_ff @(posedge clk) begin
        if (reset || close_event) begin
            rows <= '0;
            distinct <= '0;
            flags <= '0;
        end
        else begin
            if (row_event && (rows != ROWS_WIDTH'(ROWS_SATURATED)))
                rows <= rows + 1'b1;
            if (insert_event)
                distinct <= distinct + 1'b1;
            flags <= flags | flag_event;
        end
    end

    // stripe summary
    always_ff @(posedge clk) begin
        if (reset)
            close_valid <= 1'b0;
        else
            close_valid <= close_event;
    end

    always_ff @(posedge clk) begin
        if (close_event) begin
            close_rows <= rows;
            close_distinct <= distinct;
            close_flags <= flags;
        end
    end

    // hold the next stripe until the clear and the back end are done
    always_ff @(posedge clk) begin
        if (reset) begin
            gate_state <= GATE_CLEAR;
        end
        else begin
            case (gate_state)
                GATE_OPEN: begin
                    if (close_issue)
                        gate_state <= GATE_CLEAR;
                end
                GATE_CLEAR: begin
                    if (clear_done)
                        gate_state <= GATE_BACK;
                end
                GATE_BACK: begin
                    if (stripe_start_ok)
                        gate_state <= GATE_OPEN;
                end
                default: begin
                    gate_state <= GATE_CLEAR;
                end
            endcase
        end
    end

    assign gate_open = (gate_state == GATE_OPEN);

endmodule
