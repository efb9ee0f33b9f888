// Spine reset synchronizer and tree

module dict_spine_reset (
    input  logic       clk,
    input  logic       reset_n,
    output logic [7:0] lane_reset_n,
    output logic [3:0] spine_reset,
    output logic       ready
);

    logic       synchronized_n;
    logic [3:0] first_stage_n;
    logic [3:0] spine_reset_n;

    // synchronize the pin level
    dict_sync #(.WIDTH(1), .STAGES(2)) u_synchronizer (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (reset_n),
        .data_out (synchronized_n)
    );

    // drive one first stage per pair
    // Each register of the tree is a block of its own with keep, since
    // synthesis would otherwise merge these equal registers into one that
    // drives every lane.
    for (genvar pair = 0; pair < 4; pair++) begin : g_first_stage
        (* keep *) always_ff @(posedge clk) begin
            first_stage_n[pair] <= synchronized_n;
        end
    end

    // drive lanes and spine from the second stage
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane_stage
        (* keep *) always_ff @(posedge clk) begin
            lane_reset_n[lane] <= first_stage_n[lane % 4];
        end
    end
    for (genvar pair = 0; pair < 4; pair++) begin : g_spine_stage
        (* keep *) always_ff @(posedge clk) begin
            spine_reset_n[pair] <= first_stage_n[pair];
        end
    end

    assign spine_reset = ~spine_reset_n;

    // raise ready after the senders leave reset
    always_ff @(posedge clk) begin
        ready <= spine_reset_n[0] & first_stage_n[0];
    end

endmodule
