// Cell links

module slice_links (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        phase_odd,
    input  wire        link_push,
    input  wire [8:0]  link_cell,
    input  wire [8:0]  link_next,
    output wire        link_room,
    output reg  [4:0]  link_done_count,
    input  wire        reader_read,
    input  wire [7:0]  reader_address,
    input  wire        discard_request,
    input  wire [7:0]  discard_address,
    output wire        discard_grant,
    output wire [8:0]  link_low,
    output wire [8:0]  link_high
);

    reg [8:0] queue_cell [0:1];
    reg [8:0] queue_next [0:1];
    reg       queue_head;
    reg [1:0] queue_count;
    reg       merge_pending;
    reg       write_pending;
    reg [7:0] modify_address;
    reg       modify_half;
    reg [8:0] modify_next;
    reg [31:0] modify_word;
    wire [31:0] link_rdata;

    integer entry;

    assign link_room = queue_count != 2'd2;

    // Give the reader every odd cycle it asks for and the discard the rest
    assign discard_grant = phase_odd & discard_request & ~reader_read;

    // Serialize read-modify-writes on even cycles, read at e and write at e + 2
    wire modify_read = ~phase_odd & ~write_pending & ~merge_pending & (queue_count != 2'd0);
    wire modify_write = ~phase_odd & write_pending;
    wire odd_read = phase_odd & (reader_read | discard_request);

    reg [7:0] link_address;

    always @* begin
        if (phase_odd) begin
            link_address = reader_read ? reader_address : discard_address;
        end else if (write_pending) begin
            link_address = modify_address;
        end else begin
            link_address = queue_cell[queue_head][7:0];
        end
    end

    sram_256x32 u_links (
        .clk   (clk),
        .ce    (modify_read | modify_write | odd_read),
        .we    (modify_write),
        .addr  (link_address),
        .wdata (modify_word),
        .rdata (link_rdata)
    );

    assign link_low = link_rdata[8:0];
    assign link_high = link_rdata[24:16];

    wire tail = queue_head ^ queue_count[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            for (entry = 0; entry < 2; entry = entry + 1) begin
                queue_cell[entry] <= 9'd0;
                queue_next[entry] <= 9'd0;
            end
            queue_head <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (link_push) begin
                queue_cell[tail] <= link_cell;
                queue_next[tail] <= link_next;
            end
            if (modify_read) begin
                queue_head <= ~queue_head;
            end
            queue_count <= queue_count + {1'b0, link_push} - {1'b0, modify_read};
        end
    end

    // Merge the new link into the word that was read
    always @(posedge clk) begin
        if (!rst_n) begin
            merge_pending <= 1'b0;
            write_pending <= 1'b0;
            modify_address <= 8'd0;
            modify_half <= 1'b0;
            modify_next <= 9'd0;
            modify_word <= 32'd0;
            link_done_count <= 5'd0;
        end else begin
            merge_pending <= modify_read;
            if (modify_read) begin
                modify_address <= queue_cell[queue_head][7:0];
                modify_half <= queue_cell[queue_head][8];
                modify_next <= queue_next[queue_head];
            end
            if (merge_pending) begin
                write_pending <= 1'b1;
                if (modify_half) begin
                    modify_word <= {7'd0, modify_next, 7'd0, link_low};
                end else begin
                    modify_word <= {7'd0, link_high, 7'd0, modify_next};
                end
            end
            if (modify_write) begin
                write_pending <= 1'b0;
                link_done_count <= link_done_count + 5'd1;
            end
        end
    end

endmodule
