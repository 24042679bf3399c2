// Timebase

module top_timebase (
    input  wire        clk,
    input  wire        reset_n,
    output wire [63:0] timebase
);

    reg [31:0] low;
    reg [31:0] high;
    reg        low_at_max;

    // Flag the low word's last value one cycle ahead, so the carry into the
    // high word starts at a flop and the two 32-bit adders never chain.
    always @(posedge clk) begin
        if (!reset_n) begin
            low <= 32'd0;
            high <= 32'd0;
            low_at_max <= 1'b0;
        end else begin
            low <= low + 32'd1;
            low_at_max <= (low == 32'hFFFF_FFFE);
            if (low_at_max) begin
                high <= high + 32'd1;
            end
        end
    end

    assign timebase = {high, low};

endmodule
