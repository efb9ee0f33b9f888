// Scan shift stimulus and compare

`timescale 1ns/10ps

module scan_shift_checker #(
    parameter int CHAINS = 2
) (
    output logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    string             pattern_name;
    string             samples_name;
    int                pattern_file;
    int                samples_file;
    int                fields;
    int                cycle;
    logic [CHAINS-1:0] stimulus;
    logic [CHAINS-1:0] filled;
    logic [CHAINS-1:0] expected;
    logic [CHAINS-1:0] sampled;
    int                compared [CHAINS];
    int                mismatches [CHAINS];
    int                first_cycle [CHAINS];
    logic              first_expected [CHAINS];
    logic              first_sampled [CHAINS];

    // scan clock, 10 ns, rising 5 ns into each cycle
    initial begin
        clock = 1'b0;
        forever begin
            #5 clock = 1'b1;
            #5 clock = 1'b0;
        end
    end

    // shift the pattern, one line per cycle
    // Each line holds the cycle's scan_in bits, a mask of the chains that
    // have filled, and the scan_out bits expected of them. scan_out is
    // sampled at the start of the cycle, half a period after the last edge.
    initial begin
        scan_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_cycle[chain] = -1;
            first_expected[chain] = 1'b0;
            first_sampled[chain] = 1'b0;
        end

        if (!$value$plusargs("pattern=%s", pattern_name) || !$value$plusargs("samples=%s", samples_name)) begin
            $display("FAIL give +pattern=FILE and +samples=FILE");
            $fatal(1);
        end
        pattern_file = $fopen(pattern_name, "r");
        if (pattern_file == 0) begin
            $display("FAIL cannot open pattern file %s", pattern_name);
            $fatal(1);
        end
        samples_file = $fopen(samples_name, "w");
        if (samples_file == 0) begin
            $display("FAIL cannot write samples file %s", samples_name);
            $fatal(1);
        end
        $display("shifting %0d chains from %s", CHAINS, pattern_name);

        cycle = 0;
        while (!$feof(pattern_file)) begin
            fields = $fscanf(pattern_file, "%b %b %b\n", stimulus, filled, expected);
            if (fields != 3) begin
                $display("FAIL pattern line %0d not read", cycle + 1);
                $fatal(1);
            end

            // compare every filled chain
            sampled = scan_out;
            $fdisplay(samples_file, "%b", sampled);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (filled[chain]) begin
                    compared[chain]++;
                    if (sampled[chain] !== expected[chain]) begin
                        mismatches[chain]++;
                        if (first_cycle[chain] < 0) begin
                            first_cycle[chain] = cycle;
                            first_expected[chain] = expected[chain];
                            first_sampled[chain] = sampled[chain];
                        end
                    end
                end
            end

            scan_in = stimulus;
            if (cycle % 2000 == 0) begin
                $display("cycle %0d", cycle);
            end
            cycle++;
            #10;
        end
        $fclose(pattern_file);
        $fclose(samples_file);

        // report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("RESULT chain %0d compared %0d mismatches %0d first %0d expected %b got %b",
                     chain, compared[chain], mismatches[chain], first_cycle[chain], first_expected[chain],
                     first_sampled[chain]);
        end
        $display("END cycles %0d", cycle);
        $finish;
    end

endmodule
