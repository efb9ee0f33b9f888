// Ring root

module dict_spine_ring_root (
    input  logic       ring_clk,
    input  logic       reset,
    input  logic [8:0] ring_in,
    output logic [8:0] ring_out,
    output logic [8:0] lane_ring_in,
    input  logic [8:0] lane_ring_out
);

    // register ring pins
    always_ff @(posedge ring_clk) begin
        if (reset) begin
            lane_ring_in <= '0;
            ring_out <= '0;
        end else begin
            lane_ring_in <= ring_in[8] ? ring_in : '0;
            ring_out <= lane_ring_out;
        end
    end

endmodule
