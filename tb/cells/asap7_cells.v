// Kit cells used in the RTL, for simulations outside sign-off

module ICGx1_ASAP7_75t_L (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    // transparent while the clock is low
    always @(*) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module INVx2_ASAP7_75t_L (
    output Y,
    input  A
);

    assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_L (
    output Y,
    input  A1,
    input  A2,
    input  B1,
    input  B2
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
