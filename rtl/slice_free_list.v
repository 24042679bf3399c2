// Free cell list

module slice_free_list (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       phase_odd,
    input  wire       free_valid,
    input  wire [8:0] free_cell,
    output wire       alloc_valid,
    output wire [8:0] alloc_cell,
    input  wire       alloc_take,
    output reg  [9:0] free_cells
);

    reg [9:0]  fresh;
    reg [8:0]  queue_cell [0:3];
    reg [1:0]  queue_head;
    reg [2:0]  queue_count;
    reg [8:0]  write_pointer;
    reg [8:0]  read_pointer;
    reg        pair_valid;
    reg [8:0]  pair_cell;
    reg        word_valid;
    reg [17:0] word_cells;
    reg        read_pending;

    wire [31:0] list_rdata;

    integer entry;

    assign alloc_valid = queue_count != 3'd0;
    assign alloc_cell = queue_cell[queue_head];

    // Choose the one cell that joins the queue besides a returned word
    // A lone cell waiting for its pair moves to the queue once the list is
    // empty, so the writer never waits on a cell held back for pairing.
    wire list_empty = write_pointer == read_pointer;
    wire fresh_left = ~fresh[9];
    wire single_room = ({1'b0, queue_count} + {1'b0, read_pending, 1'b0}) < 4'd4;
    wire single_fresh = single_room & fresh_left;
    wire single_free = single_room & ~fresh_left & free_valid;
    wire single_pair = single_room & ~fresh_left & ~free_valid & pair_valid & list_empty & ~word_valid & ~read_pending;
    wire single_push = single_fresh | single_free | single_pair;

    reg [8:0] single_cell;

    always @* begin
        if (single_fresh) begin
            single_cell = fresh[8:0];
        end else if (single_free) begin
            single_cell = free_cell;
        end else begin
            single_cell = pair_cell;
        end
    end

    // Write pairs in even cycles and read pairs in odd cycles
    wire list_write = ~phase_odd & word_valid;
    wire list_read = phase_odd & ~list_empty & (queue_count <= 3'd1);
    wire list_access = list_write | list_read;
    wire [7:0] list_address = phase_odd ? read_pointer[7:0] : write_pointer[7:0];
    wire [31:0] list_wdata = {7'd0, word_cells[17:9], 7'd0, word_cells[8:0]};

    sram_256x32 u_list (
        .clk   (clk),
        .ce    (list_access),
        .we    (~phase_odd),
        .addr  (list_address),
        .wdata (list_wdata),
        .rdata (list_rdata)
    );

    wire [1:0] tail = queue_head + queue_count[1:0];
    wire [1:0] single_slot = read_pending ? tail + 2'd2 : tail;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                queue_cell[entry] <= 9'd0;
            end
            queue_head <= 2'd0;
            queue_count <= 3'd0;
            fresh <= 10'd0;
        end else begin
            // Take the returned word first, then the single cell
            if (read_pending) begin
                queue_cell[tail] <= list_rdata[8:0];
                queue_cell[tail + 2'd1] <= list_rdata[24:16];
            end
            if (single_push) begin
                queue_cell[single_slot] <= single_cell;
            end
            if (single_fresh) begin
                fresh <= fresh + 10'd1;
            end
            if (alloc_take) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + {read_pending, 1'b0} + {2'd0, single_push} - {2'd0, alloc_take};
        end
    end

    // Pair up freed cells that do not go straight to the queue
    always @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_cell <= 9'd0;
            word_valid <= 1'b0;
            word_cells <= 18'd0;
            write_pointer <= 9'd0;
        end else begin
            if (list_write) begin
                word_valid <= 1'b0;
                write_pointer <= write_pointer + 9'd1;
            end
            if (single_pair) begin
                pair_valid <= 1'b0;
            end
            if (free_valid & ~single_free) begin
                if (pair_valid) begin
                    pair_valid <= 1'b0;
                    word_valid <= 1'b1;
                    word_cells <= {free_cell, pair_cell};
                end else begin
                    pair_valid <= 1'b1;
                    pair_cell <= free_cell;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 9'd0;
            read_pending <= 1'b0;
        end else begin
            read_pending <= list_read;
            if (list_read) begin
                read_pointer <= read_pointer + 9'd1;
            end
        end
    end

    // Count free cells
    always @(posedge clk) begin
        if (!rst_n) begin
            free_cells <= 10'd512;
        end else begin
            free_cells <= free_cells + {9'd0, free_valid} - {9'd0, alloc_take};
        end
    end

endmodule
