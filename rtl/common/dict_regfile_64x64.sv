// Two-port register file, 64 words of 64 bits with bit mask

module dict_regfile_64x64 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    // both ports on the core clock
    fakeregfile_64x64 u_macro (
        .rdata_out (read_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .rclk      (clk),
        .waddr_in  (write_address),
        .wen_in    (write_enable),
        .wclk      (clk),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
