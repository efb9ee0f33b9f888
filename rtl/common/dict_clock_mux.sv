// Clock multiplexer for test mode

module dict_clock_mux (
    input  logic clock_0,
    input  logic clock_1,
    input  logic select,
    output logic clock_out
);

    logic select_n;

    // select is static while both clocks are stopped
    INVx2_ASAP7_75t_L u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1 (clock_0),
        .A2 (select_n),
        .B1 (clock_1),
        .B2 (select),
        .Y  (clock_out)
    );

endmodule
