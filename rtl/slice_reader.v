// Packet reader

module slice_reader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        phase_odd,
    input  wire        grant_valid,
    input  wire [8:0]  grant_cell,
    input  wire [7:0]  grant_flow,
    input  wire        grant_free,
    input  wire [7:0]  grant_cells,
    input  wire [1:0]  grant_last_beats,
    input  wire [4:0]  grant_tail_bytes,
    output wire        grant_take,
    output wire        read_valid,
    output wire [8:0]  read_cell,
    output wire        link_read,
    input  wire [8:0]  link_low,
    input  wire [8:0]  link_high,
    input  wire [1:0]  load_ready,
    output reg         load_valid,
    output reg         load_select,
    output reg  [1:0]  load_beats,
    output reg         load_final,
    output reg  [4:0]  load_tail_bytes,
    output reg  [7:0]  load_flow,
    output wire        free_valid,
    output wire [8:0]  free_cell
);

    reg       active;
    reg [8:0] next_cell;
    reg [7:0] cells_left;
    reg [7:0] flow;
    reg       free_cells;
    reg [1:0] last_beats;
    reg [4:0] tail_bytes;
    reg       target;
    reg       follow_pending;
    reg       free_pending;
    reg [8:0] pending_cell;

    // Read one cell in an odd cycle, from the grant in progress or a new one
    wire       have_cell = active | grant_valid;
    assign read_valid = phase_odd & have_cell & load_ready[target];
    assign read_cell = active ? next_cell : grant_cell;
    assign grant_take = read_valid & ~active;

    wire [7:0] cells = active ? cells_left : grant_cells;
    wire       final_cell = cells == 8'd0;
    wire [7:0] read_flow = active ? flow : grant_flow;
    wire       read_free = active ? free_cells : grant_free;
    wire [1:0] read_last_beats = active ? last_beats : grant_last_beats;
    wire [4:0] read_tail_bytes = active ? tail_bytes : grant_tail_bytes;

    // Read the link alongside every cell but the last
    assign link_read = read_valid & ~final_cell;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            next_cell <= 9'd0;
            cells_left <= 8'd0;
            flow <= 8'd0;
            free_cells <= 1'b0;
            last_beats <= 2'd0;
            tail_bytes <= 5'd0;
            target <= 1'b0;
        end else begin
            if (read_valid) begin
                active <= ~final_cell;
                cells_left <= cells - 8'd1;
                flow <= read_flow;
                free_cells <= read_free;
                last_beats <= read_last_beats;
                tail_bytes <= read_tail_bytes;
                target <= ~target;
            end
            if (follow_pending) begin
                next_cell <= pending_cell[8] ? link_high : link_low;
            end
        end
    end

    // Load the read register in the cycle the data arrives
    always @(posedge clk) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
            load_select <= 1'b0;
            load_beats <= 2'd0;
            load_final <= 1'b0;
            load_tail_bytes <= 5'd0;
            load_flow <= 8'd0;
            follow_pending <= 1'b0;
            free_pending <= 1'b0;
            pending_cell <= 9'd0;
        end else begin
            load_valid <= read_valid;
            follow_pending <= link_read;
            free_pending <= read_valid & read_free;
            if (read_valid) begin
                load_select <= target;
                load_beats <= final_cell ? read_last_beats : 2'd3;
                load_final <= final_cell;
                load_tail_bytes <= read_tail_bytes;
                load_flow <= read_flow;
                pending_cell <= read_cell;
            end
        end
    end

    // Free the cell in the even cycle after its read
    assign free_valid = free_pending;
    assign free_cell = pending_cell;

endmodule
