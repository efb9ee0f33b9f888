// fakeram7_64x256 behavioural model

module fakeram7_64x256 (
    output reg [256-1:0] rd_out,
    input      [6-1:0] addr_in,
    input                 we_in,
    input      [256-1:0] wd_in,
    input                 clk,
    input                 ce_in
);

    reg [256-1:0] mem [0:64-1];

    // write, then read the old word
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        if (ce_in)
            rd_out <= mem[addr_in];
    end

endmodule
