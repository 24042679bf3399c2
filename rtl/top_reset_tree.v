// Reset tree

module top_reset_tree #(
    parameter OUTPUTS = 1
) (
    input  wire               clk,
    input  wire               reset_in_n,
    input  wire               test_mode,
    output wire [OUTPUTS-1:0] reset_out_n,
    output wire               reset_next_n
);

    wire               synchronized_n;
    reg                stage_1_n;
    reg                stage_2_n;
    reg  [OUTPUTS-1:0] distribution_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (reset_in_n),
        .test_mode (test_mode),
        .rst_n_out (synchronized_n)
    );

    // Pass assertion through the same plain flops as release, so no flop
    // downstream sees the asynchronous edge of the synchronizer's clear.
    always @(posedge clk) begin
        stage_1_n <= synchronized_n;
        stage_2_n <= stage_1_n;
        distribution_n <= {OUTPUTS{stage_2_n}};
    end

    assign reset_out_n = distribution_n;

    // Show the reset one edge ahead of the outputs
    assign reset_next_n = stage_2_n;

endmodule
