// Discard path

module slice_discard (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        phase_odd,
    input  wire        discard_valid,
    input  wire [8:0]  discard_cell,
    input  wire [13:0] discard_length,
    output wire        discard_ready,
    output wire        link_request,
    output wire [7:0]  link_address,
    input  wire        link_grant,
    input  wire [8:0]  link_low,
    input  wire [8:0]  link_high,
    output wire        free_valid,
    output wire [8:0]  free_cell
);

    reg       active;
    reg [8:0] current;
    reg [7:0] cells_left;
    reg       follow_pending;

    // Cells less one: ceil(length / 64) - 1, and 0 for an empty packet
    wire       whole_cells = discard_length[5:0] == 6'd0;
    wire [7:0] cells = (discard_length == 14'd0) ? 8'd0 : (discard_length[13:6] - {7'd0, whole_cells});

    assign discard_ready = ~active;

    // Walk the links in odd cycles that the reader leaves free
    wire final_cell = cells_left == 8'd0;
    assign link_request = phase_odd & active & ~final_cell;
    assign link_address = current[7:0];

    // Free each cell in the odd cycle that reads its link
    assign free_valid = phase_odd & active & (final_cell | link_grant);
    assign free_cell = current;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            current <= 9'd0;
            cells_left <= 8'd0;
            follow_pending <= 1'b0;
        end else begin
            follow_pending <= link_grant;
            if (discard_valid & ~active) begin
                active <= 1'b1;
                current <= discard_cell;
                cells_left <= cells;
            end else if (phase_odd & active & final_cell) begin
                active <= 1'b0;
            end
            if (follow_pending) begin
                current <= current[8] ? link_high : link_low;
                cells_left <= cells_left - 8'd1;
            end
        end
    end

endmodule
