// Grant FIFO

module slice_grant_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        grant_valid,
    input  wire [8:0]  grant_cell,
    input  wire [13:0] grant_length,
    input  wire [7:0]  grant_flow,
    input  wire        grant_free,
    output reg         grant_credit,
    output wire        head_valid,
    output wire [8:0]  head_cell,
    output wire [7:0]  head_flow,
    output wire        head_free,
    output wire [7:0]  head_cells,
    output wire [1:0]  head_last_beats,
    output wire [4:0]  head_tail_bytes,
    input  wire        head_take
);

    // Entry fields: cell, flow, free, cells - 1, beats in the last cell - 1,
    // and the last beat's byte count (0 to 16)
    localparam WIDTH = 9 + 8 + 1 + 8 + 2 + 5;

    reg             input_valid;
    reg [WIDTH-1:0] input_entry;
    reg [WIDTH-1:0] entry [0:3];
    reg [1:0]       read_index;
    reg [2:0]       count;

    integer entry_index;

    // Decode the length once, at the input register
    wire [13:0] length_less = grant_length - 14'd1;
    wire        empty_packet = grant_length == 14'd0;
    wire [9:0]  last_beat = empty_packet ? 10'd0 : length_less[13:4];
    wire [4:0]  tail_bytes = empty_packet ? 5'd0 : ({1'b0, length_less[3:0]} + 5'd1);
    wire [WIDTH-1:0] decoded = {grant_cell, grant_flow, grant_free, last_beat[9:2], last_beat[1:0], tail_bytes};

    wire             stored = count != 3'd0;
    wire [WIDTH-1:0] head = stored ? entry[read_index] : input_entry;

    assign head_valid = stored | input_valid;
    assign head_cell = head[32:24];
    assign head_flow = head[23:16];
    assign head_free = head[15];
    assign head_cells = head[14:7];
    assign head_last_beats = head[6:5];
    assign head_tail_bytes = head[4:0];

    // The input register passes straight to the reader when the FIFO is empty
    wire push = input_valid & ~(head_take & ~stored);
    wire pop = head_take & stored;
    wire [1:0] write_index = read_index + count[1:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_entry <= {WIDTH{1'b0}};
            for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin
                entry[entry_index] <= {WIDTH{1'b0}};
            end
            read_index <= 2'd0;
            count <= 3'd0;
            grant_credit <= 1'b0;
        end else begin
            input_valid <= grant_valid;
            input_entry <= decoded;
            if (push) begin
                entry[write_index] <= input_entry;
            end
            if (pop) begin
                read_index <= read_index + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
            grant_credit <= head_take;
        end
    end

endmodule
