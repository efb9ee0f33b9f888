// Integrated clock gate

module dict_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic reset,
    input  logic test_enable,
    output logic gated_clk
);

    // Reset opens the gate, so synchronous resets behind it still act.
    logic open_request;

    assign open_request = enable | reset;

    ICGx1_ASAP7_75t_L u_icg (
        .GCLK (gated_clk),
        .ENA  (open_request),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule
