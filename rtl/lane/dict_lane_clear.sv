// Table clear sequencer

module dict_lane_clear
    import dict_lane_pkg::*;
(
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 start,
    output logic                 active,
    output logic [SET_WIDTH-1:0] address,
    output logic                 done
);

    // one set per cycle, from reset or a close word
    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b1;
            address <= '0;
            done <= 1'b0;
        end
        else if (start) begin
            active <= 1'b1;
            address <= '0;
            done <= 1'b0;
        end
        else begin
            done <= active && (address == SET_WIDTH'(TABLE_SETS - 1));
            if (active) begin
                address <= address + 1'b1;
                if (address == SET_WIDTH'(TABLE_SETS - 1))
                    active <= 1'b0;
            end
        end
    end

endmodule
