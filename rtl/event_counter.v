// Event counter, 32 bits

module event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        event_pulse,
    output wire [31:0] count
);

    reg [15:0] count_low;
    reg [15:0] count_high;

    // Split the carry at bit 16, so that neither half ripples through the
    // other. The high half takes the carry in the same cycle, so a read
    // never sees a torn value.
    wire low_full = &count_low;

    always @(posedge clk) begin
        if (!rst_n) begin
            count_low <= 16'd0;
            count_high <= 16'd0;
        end else if (event_pulse) begin
            count_low <= count_low + 16'd1;
            if (low_full) begin
                count_high <= count_high + 16'd1;
            end
        end
    end

    assign count = {count_high, count_low};

endmodule
