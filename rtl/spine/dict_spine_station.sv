// Spine bus station

module dict_spine_station #(
    parameter int CONTROL_WIDTH = 1,
    parameter int DATA_WIDTH = 1
) (
    input  logic                     clk,
    input  logic                     reset,
    input  logic [CONTROL_WIDTH-1:0] control_in,
    input  logic [DATA_WIDTH-1:0]    data_in,
    output logic [CONTROL_WIDTH-1:0] control_out,
    output logic [DATA_WIDTH-1:0]    data_out
);

    // register control with reset
    always_ff @(posedge clk) begin
        if (reset)
            control_out <= '0;
        else
            control_out <= control_in;
    end

    // register data without reset
    always_ff @(posedge clk) begin
        data_out <= data_in;
    end

endmodule
