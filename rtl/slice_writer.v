// Packet writer

module slice_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         phase_odd,
    input  wire         head_valid,
    input  wire [127:0] head_data,
    input  wire         head_last,
    input  wire [4:0]   head_bytes,
    output wire         head_pop,
    input  wire         alloc_valid,
    input  wire [8:0]   alloc_cell,
    output wire         alloc_take,
    output wire         link_push,
    output wire [8:0]   link_cell,
    output wire [8:0]   link_next,
    input  wire         link_room,
    input  wire [4:0]   link_done_count,
    output wire         write_valid,
    output wire [8:0]   write_cell,
    output wire [511:0] write_data,
    output reg          done_valid,
    output reg  [8:0]   done_cell,
    output reg  [13:0]  done_length,
    output reg          done_oversize
);

    reg [10:0]  beat_index;
    reg         fill_select;
    reg         write_select;
    reg [1:0]   pending;
    reg [511:0] cell_data_0;
    reg [511:0] cell_data_1;
    reg [8:0]   cell_id [0:1];
    reg [8:0]   first_cell;
    reg [8:0]   last_cell;
    reg [4:0]   closed_count;
    reg [4:0]   written_count;
    reg [4:0]   linked_count;

    // Completed packets wait here for their cell and link writes
    reg [8:0]   record_cell [0:3];
    reg [13:0]  record_length [0:3];
    reg         record_oversize [0:3];
    reg [4:0]   record_cells [0:3];
    reg [4:0]   record_links [0:3];
    reg [1:0]   record_head;
    reg [2:0]   record_count;

    integer entry;
    integer record;

    // Classify the beat at the FIFO head
    wire [1:0] position = beat_index[1:0];
    wire       past_limit = beat_index[10];
    wire       empty_last = head_last & (head_bytes == 5'd0) & (beat_index != 11'd0);
    wire       store = ~past_limit & ~empty_last;
    wire       new_cell = store & (position == 2'd0);
    wire       next_cell = new_cell & (beat_index != 11'd0);
    wire       close_cell = head_last ? (store | (position != 2'd0)) : (store & (position == 2'd3));

    // Write the older full cell in an even cycle
    assign write_valid = ~phase_odd & pending[write_select];
    assign write_cell = cell_id[write_select];
    assign write_data = write_select ? cell_data_1 : cell_data_0;

    wire fill_free = ~pending[fill_select] | (write_valid & (write_select == fill_select));
    wire record_room = record_count != 3'd4;
    wire cell_ok = fill_free & alloc_valid & (~next_cell | link_room);

    assign head_pop = head_valid & (~new_cell | cell_ok) & (~head_last | record_room);
    assign alloc_take = head_pop & new_cell;
    assign link_push = head_pop & next_cell;
    assign link_cell = last_cell;
    assign link_next = alloc_cell;

    // Length and oversize of a packet ending with this beat
    wire        oversize = past_limit | ((beat_index == 11'd1023) & head_bytes[4]);
    wire [13:0] length = oversize ? 14'h3FFF : ({beat_index[9:0], 4'd0} + {9'd0, head_bytes});

    wire [8:0] packet_first = (beat_index == 11'd0) ? alloc_cell : first_cell;
    wire [4:0] closed_next = closed_count + {4'd0, head_pop & close_cell};
    wire [4:0] linked_next = linked_count + {4'd0, link_push};

    // Load the open slot of the filling register in every cycle, popped or
    // not, so the wide data enables do not wait for the pop decision. A slot
    // only counts once the pop moves past it.
    always @(posedge clk) begin
        if (!rst_n) begin
            cell_data_0 <= 512'd0;
            cell_data_1 <= 512'd0;
            for (entry = 0; entry < 2; entry = entry + 1) begin
                cell_id[entry] <= 9'd0;
            end
        end else if (fill_free) begin
            case ({fill_select, position})
                3'd0: cell_data_0[127:0] <= head_data;
                3'd1: cell_data_0[255:128] <= head_data;
                3'd2: cell_data_0[383:256] <= head_data;
                3'd3: cell_data_0[511:384] <= head_data;
                3'd4: cell_data_1[127:0] <= head_data;
                3'd5: cell_data_1[255:128] <= head_data;
                3'd6: cell_data_1[383:256] <= head_data;
                default: cell_data_1[511:384] <= head_data;
            endcase
            if (position == 2'd0) begin
                cell_id[fill_select] <= alloc_cell;
            end
        end
    end

    // Track the packet
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_index <= 11'd0;
            fill_select <= 1'b0;
            first_cell <= 9'd0;
            last_cell <= 9'd0;
            closed_count <= 5'd0;
            linked_count <= 5'd0;
        end else if (head_pop) begin
            if (new_cell) begin
                last_cell <= alloc_cell;
                if (beat_index == 11'd0) begin
                    first_cell <= alloc_cell;
                end
            end
            if (close_cell) begin
                fill_select <= ~fill_select;
            end
            if (head_last) begin
                beat_index <= 11'd0;
            end else if (~past_limit) begin
                beat_index <= beat_index + 11'd1;
            end
            closed_count <= closed_next;
            linked_count <= linked_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 2'b00;
            write_select <= 1'b0;
            written_count <= 5'd0;
        end else begin
            if (write_valid) begin
                pending[write_select] <= 1'b0;
                write_select <= ~write_select;
                written_count <= written_count + 5'd1;
            end
            if (head_pop & close_cell) begin
                pending[fill_select] <= 1'b1;
            end
        end
    end

    // Release done records in order once their cells and links are written
    wire [4:0] cells_ahead = written_count - record_cells[record_head];
    wire [4:0] links_ahead = link_done_count - record_links[record_head];
    wire       record_fire = (record_count != 3'd0) & (cells_ahead < 5'd16) & (links_ahead < 5'd16);
    wire [1:0] record_tail = record_head + record_count[1:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            for (record = 0; record < 4; record = record + 1) begin
                record_cell[record] <= 9'd0;
                record_length[record] <= 14'd0;
                record_oversize[record] <= 1'b0;
                record_cells[record] <= 5'd0;
                record_links[record] <= 5'd0;
            end
            record_head <= 2'd0;
            record_count <= 3'd0;
        end else begin
            if (head_pop & head_last) begin
                record_cell[record_tail] <= packet_first;
                record_length[record_tail] <= length;
                record_oversize[record_tail] <= oversize;
                record_cells[record_tail] <= closed_next;
                record_links[record_tail] <= linked_next;
            end
            if (record_fire) begin
                record_head <= record_head + 2'd1;
            end
            record_count <= record_count + {2'd0, head_pop & head_last} - {2'd0, record_fire};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_cell <= 9'd0;
            done_length <= 14'd0;
            done_oversize <= 1'b0;
        end else begin
            done_valid <= record_fire;
            done_cell <= record_cell[record_head];
            done_length <= record_length[record_head];
            done_oversize <= record_oversize[record_head];
        end
    end

endmodule
