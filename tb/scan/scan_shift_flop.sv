// Flop state for the kit's cell models

`timescale 1ns/10ps

module scan_shift_flop (
    output reg q,
    input      v,
    input      clk,
    input      d,
    input      xcr
);

    // take D on the rising edge, as the kit's altos_dff table does
    always @(posedge clk) begin
        q <= d;
    end

endmodule
