// Xorshift generator

module slice_rng #(
    parameter [31:0] SEED = 32'h0000_0001
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [31:0] load_value,
    input  wire        step,
    output reg  [31:0] state
);

    wire [31:0] shifted_left = state ^ (state << 13);
    wire [31:0] shifted_right = shifted_left ^ (shifted_left >> 17);
    wire [31:0] next_state = shifted_right ^ (shifted_right << 5);

    // A zero seed would lock the generator, so it loads 1
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= SEED;
        end else if (load) begin
            state <= (load_value == 32'd0) ? 32'd1 : load_value;
        end else if (step) begin
            state <= next_state;
        end
    end

endmodule
