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
    input  wire        buffer_busy,
    output wire        record_access,
    output wire        record_write,
    output wire [8:0]  record_cell,
    output wire [22:0] record_wdata,
    input  wire [22:0] record_rdata,
    output wire        free_valid,
    output wire [8:0]  free_cell
);

    // Packet being walked
    reg        active;
    reg [8:0]  current;
    reg [7:0]  cells_left;
    reg        first_step;
    reg        record_in_current;
    reg        follow_pending;

    // Packet after it, and the packets chained behind that one
    reg        next_valid;
    reg [8:0]  next_cell;
    reg [13:0] next_length;
    reg [9:0]  chained;
    reg [8:0]  tail_cell;
    reg        record_pending;

    // Take a dropped packet into the next register, or chain it in an odd
    // cycle that the reader leaves the buffer free. A chained packet's first
    // cell and length go to bank 0 of the first cell of the packet before it,
    // whose data is never read again.
    wire direct = ~next_valid & (chained == 10'd0);
    wire chain_slot = phase_odd & ~buffer_busy;
    wire append = discard_valid & (direct | chain_slot);
    wire chain_write = append & ~direct;

    assign discard_ready = direct | chain_slot;

    // Walk the links in odd cycles that the reader leaves free, and read the
    // next packet's record from the first cell in the cycle that frees it
    wire final_cell = cells_left == 8'd0;
    wire need_record = first_step & record_in_current;
    wire record_ok = ~need_record | (chain_slot & ~chain_write);
    wire step = phase_odd & active & record_ok & (final_cell | link_grant);
    wire finish = step & final_cell;
    wire load_next = (~active | finish) & next_valid;
    wire record_read = step & need_record;

    assign link_request = phase_odd & active & ~final_cell & record_ok;
    assign link_address = current[7:0];

    assign free_valid = step;
    assign free_cell = current;

    assign record_access = chain_write | record_read;
    assign record_write = chain_write;
    assign record_cell = chain_write ? tail_cell : current;
    assign record_wdata = {discard_length, discard_cell};

    // Count cells less one: ceil(length / 64) - 1, and 0 for an empty packet
    function automatic [7:0] cells_less_one(input [13:0] length);
        cells_less_one = (length == 14'd0) ? 8'd0 : (length[13:6] - {7'd0, length[5:0] == 6'd0});
    endfunction

    // Start a record that arrives while nothing is walked straight away, so
    // that a chain of one-cell packets still frees a cell every two cycles
    wire capture_direct = record_pending & ~active;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            current <= 9'd0;
            cells_left <= 8'd0;
            first_step <= 1'b0;
            record_in_current <= 1'b0;
            follow_pending <= 1'b0;
        end else begin
            follow_pending <= link_grant;
            if (load_next) begin
                active <= 1'b1;
                current <= next_cell;
                cells_left <= cells_less_one(next_length);
                first_step <= 1'b1;
                record_in_current <= (chained != 10'd0) | chain_write;
            end else if (capture_direct) begin
                active <= 1'b1;
                current <= record_rdata[8:0];
                cells_left <= cells_less_one(record_rdata[22:9]);
                first_step <= 1'b1;
                record_in_current <= chained != 10'd1;
            end else begin
                if (finish) begin
                    active <= 1'b0;
                end
                if (step) begin
                    first_step <= 1'b0;
                end
                if (follow_pending) begin
                    current <= current[8] ? link_high : link_low;
                    cells_left <= cells_left - 8'd1;
                end
            end
        end
    end

    // Keep the next packet and count the chained ones
    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_cell <= 9'd0;
            next_length <= 14'd0;
            chained <= 10'd0;
            tail_cell <= 9'd0;
            record_pending <= 1'b0;
        end else begin
            record_pending <= record_read;
            chained <= chained + {9'd0, chain_write} - {9'd0, record_pending};
            if (append) begin
                tail_cell <= discard_cell;
            end
            if (append & direct) begin
                next_valid <= 1'b1;
                next_cell <= discard_cell;
                next_length <= discard_length;
            end else if (record_pending & ~capture_direct) begin
                next_valid <= 1'b1;
                next_cell <= record_rdata[8:0];
                next_length <= record_rdata[22:9];
            end else if (load_next) begin
                next_valid <= 1'b0;
            end
        end
    end

endmodule
