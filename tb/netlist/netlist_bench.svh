// Netlist bench pins, clocks and resets

    // Declare CHECK_NAME and IDLE_INPUT before including this file, and define
    // LANE_BENCH first for the lane's pins.

`ifdef LANE_BENCH

    // lane pins
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [1:0]   scan_in = {2{IDLE_INPUT}};
    logic [1:0]   scan_out;
    logic         str_in_valid = 1'b0;
    logic [127:0] str_in_data = {128{IDLE_INPUT}};
    logic         str_in_credit;
    logic         res_out_valid;
    logic [127:0] res_out_data;
    logic [1:0]   res_out_kind;
    logic         res_out_last;
    logic         res_out_request;
    logic         res_out_release;
    logic         res_out_credit = 1'b0;
    logic [8:0]   ring_in = '0;
    logic [8:0]   ring_out;
    logic [131:0] page_in = {132{IDLE_INPUT}};
    logic [131:0] page_out;

    dict_lane dut (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .str_in_valid    (str_in_valid),
        .str_in_data     (str_in_data),
        .str_in_credit   (str_in_credit),
        .res_out_valid   (res_out_valid),
        .res_out_data    (res_out_data),
        .res_out_kind    (res_out_kind),
        .res_out_last    (res_out_last),
        .res_out_request (res_out_request),
        .res_out_release (res_out_release),
        .res_out_credit  (res_out_credit),
        .ring_in         (ring_in),
        .ring_out        (ring_out),
        .page_in         (page_in),
        .page_out        (page_out)
    );

    // minimum reset lengths at the lane
    // The lane's own minimum core reset is 15 cycles. The ring reset of 5 cycles
    // is the 6 at the cluster pin less the cycle that the pin synchronizer can take.
    localparam string LEVEL = "lane";
    int reset_cycles = 15;
    int ring_reset_cycles = 5;

    // core control outputs
    logic [6:0] core_controls;

    assign core_controls = {str_in_credit, res_out_valid, res_out_kind, res_out_last, res_out_request,
                            res_out_release};

`else

    // cluster pins
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [17:0]  scan_in = {18{IDLE_INPUT}};
    logic [17:0]  scan_out;
    logic         core_ready;
    logic [3:0]   str_in_valid = '0;
    logic [511:0] str_in_data = {512{IDLE_INPUT}};
    logic [7:0]   str_in_credit;
    logic [1:0]   res_out_valid;
    logic [255:0] res_out_data;
    logic [5:0]   res_out_column;
    logic [3:0]   res_out_kind;
    logic [1:0]   res_out_last;
    logic [1:0]   res_out_credit = '0;
    logic [263:0] page_in = {264{IDLE_INPUT}};
    logic [263:0] page_out;
    logic [8:0]   ring_in = '0;
    logic [8:0]   ring_out;

    dict_cluster dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk       (scan_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .core_ready     (core_ready),
        .str_in_valid   (str_in_valid),
        .str_in_data    (str_in_data),
        .str_in_credit  (str_in_credit),
        .res_out_valid  (res_out_valid),
        .res_out_data   (res_out_data),
        .res_out_column (res_out_column),
        .res_out_kind   (res_out_kind),
        .res_out_last   (res_out_last),
        .res_out_credit (res_out_credit),
        .page_in        (page_in),
        .page_out       (page_out),
        .ring_in        (ring_in),
        .ring_out       (ring_out)
    );

    // minimum reset lengths at the pins
    localparam string LEVEL = "cluster";
    int reset_cycles = 16;
    int ring_reset_cycles = 6;

    // core control outputs
    logic [22:0] core_controls;

    assign core_controls = {core_ready, str_in_credit, res_out_valid, res_out_last, res_out_kind, res_out_column};

`endif

    // run settings
    real clock_period = 0.943;
    real ring_period = 4.0;
    real ring_phase = 1.3;
    real drive_delay = 0.15;

    // state of the run
    longint clk_edge = 0;
    longint ring_edge = 0;
    int     failures = 0;
    bit     core_released = 1'b0;
    bit     ring_released = 1'b0;

    function automatic void fail(string message);
        failures++;
        if (failures <= 30)
            $display("FAIL %s %s", CHECK_NAME, message);
    endfunction

    // report a signal that is unknown after an edge
`define CHECK_KNOWN(signal, clock_name, count) \
    if ($isunknown(signal)) \
        fail($sformatf(`"signal %b unknown after clock_name edge %0d`", signal, count));

    // start both clocks, and release each reset after its length in edges
    // A length of 0 never asserts the reset, and that run must fail.
    initial begin
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
        void'($value$plusargs("ring_phase=%f", ring_phase));
        fork
            forever begin
                #(clock_period / 2.0);
                clk = ~clk;
            end

            begin
                #(ring_phase);
                forever begin
                    #(ring_period / 2.0);
                    ring_clk = ~ring_clk;
                end
            end

            begin
                if (reset_cycles > 0) begin
                    repeat (reset_cycles) @(posedge clk);
                    #(drive_delay);
                end
                rst_n = 1'b1;
                core_released = 1'b1;
                $display("%s: rst_n low for %0d clk edges, released after edge %0d", CHECK_NAME, reset_cycles,
                         clk_edge);
            end

            begin
                if (ring_reset_cycles > 0) begin
                    repeat (ring_reset_cycles) @(posedge ring_clk);
                    #(drive_delay);
                end
                ring_rst_n = 1'b1;
                ring_released = 1'b1;
                $display("%s: ring_rst_n low for %0d ring_clk edges, released after edge %0d", CHECK_NAME,
                         ring_reset_cycles, ring_edge);
            end
        join
    end

    // count edges
    always @(posedge clk) clk_edge <= clk_edge + 1;
    always @(posedge ring_clk) ring_edge <= ring_edge + 1;

    // reset windows of a domain
    // Its controls are 0 from the reset delay up to the first edge that samples
    // its reset high, and known from then on.
    function automatic bit in_reset(longint count, int delay, int cycles);
        return cycles > 0 && count >= delay && count <= longint'(cycles) + 1;
    endfunction

    function automatic bit released(longint count, int cycles);
        return count >= longint'(cycles) + 1;
    endfunction

    // check core controls and ring_out in the middle of a cycle
    task automatic check_core_controls(int delay);
        if (in_reset(clk_edge, delay, reset_cycles) && core_controls !== '0)
            fail($sformatf("core controls %b not 0 in reset, clk edge %0d", core_controls, clk_edge));
        if (released(clk_edge, reset_cycles)) begin
`ifdef LANE_BENCH
            `CHECK_KNOWN(res_out_request, clk, clk_edge)
            `CHECK_KNOWN(res_out_release, clk, clk_edge)
`else
            `CHECK_KNOWN(core_ready, clk, clk_edge)
            `CHECK_KNOWN(res_out_column, clk, clk_edge)
`endif
            `CHECK_KNOWN(str_in_credit, clk, clk_edge)
            `CHECK_KNOWN(res_out_valid, clk, clk_edge)
            `CHECK_KNOWN(res_out_kind, clk, clk_edge)
            `CHECK_KNOWN(res_out_last, clk, clk_edge)
        end
    endtask

    // ring_out is judged by its window at the pins, not by the ring reset's
    // delay through the design: 9'h000 from the given edge that samples the reset
    // low up to the release, and known from the release on. A ring reset too
    // short to reach ring_out before its release leaves ring_out unknown there.
    task automatic check_ring_out(int clear_edge);
        if (ring_reset_cycles > 0 && ring_edge >= clear_edge && ring_edge <= ring_reset_cycles
                && ring_out !== 9'h000)
            fail($sformatf("ring_out %b not idle before the release, ring_clk edge %0d", ring_out, ring_edge));
        if (ring_edge >= ring_reset_cycles)
            `CHECK_KNOWN(ring_out, ring_clk, ring_edge)
    endtask

    // print the result line and stop
    task automatic finish_bench();
        failures += netlist_check.failures;
        if (failures == 0)
            $display("RESULT PASS %s %s", CHECK_NAME, LEVEL);
        else
            $display("RESULT FAIL %s %s: %0d failures", CHECK_NAME, LEVEL, failures);
        $finish;
    endtask
