// Four-way hash table banks

module dict_lane_table
    import dict_lane_pkg::*;
(
    input  logic                                   clk,
    input  logic                                   read_enable,
    input  logic [SET_WIDTH-1:0]                   read_set,
    input  logic                                   write_valid,
    input  logic [TABLE_WAYS-1:0]                  write_way,
    input  logic [SET_WIDTH-1:0]                   write_set,
    input  logic [31:0]                            write_entry,
    input  logic                                   clear_active,
    input  logic [SET_WIDTH-1:0]                   clear_address,
    output logic [TABLE_WAYS-1:0][31:0]            read_data
);

    logic [SET_WIDTH-1:0] address;
    logic [31:0]          write_data;

    // clear, then insert, then lookup
    assign address = clear_active ? clear_address : (write_valid ? write_set : read_set);
    assign write_data = clear_active ? 32'd0 : write_entry;

    for (genvar way = 0; way < TABLE_WAYS; way++) begin : g_way
        logic bank_enable;
        logic bank_write;

        assign bank_write = clear_active || (write_valid && write_way[way]);
        assign bank_enable = bank_write || read_enable;

        dict_sram_256x32 u_bank (
            .clk        (clk),
            .enable     (bank_enable),
            .write      (bank_write),
            .address    (address),
            .write_data (write_data),
            .read_data  (read_data[way])
        );
    end

endmodule
