// Multi-stage synchronizer

module dict_sync #(
    parameter int WIDTH = 1,
    parameter int STAGES = 2
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage [STAGES];

    // shift chain
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int index = 0; index < STAGES; index++)
                stage[index] <= '0;
        end else begin
            stage[0] <= data_in;
            for (int index = 1; index < STAGES; index++)
                stage[index] <= stage[index - 1];
        end
    end

    assign data_out = stage[STAGES - 1];

endmodule
