// Ingress staging FIFO

module slice_ingress_fifo #(
    parameter STAGE_DEPTH = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rx_tvalid,
    output reg          rx_tready,
    input  wire [127:0] rx_tdata,
    input  wire [15:0]  rx_tkeep,
    input  wire         rx_tlast,
    input  wire [7:0]   rx_tid,
    input  wire         ready,
    input  wire         enable,
    input  wire         packet_room,
    output wire         first_valid,
    output wire [7:0]   first_flow,
    output wire         rx_packet_event,
    output wire         rx_packet_oversize,
    output wire         head_valid,
    output wire [127:0] head_data,
    output reg          head_last,
    output reg  [4:0]   head_bytes,
    input  wire         head_pop
);

    localparam INDEX_WIDTH = (STAGE_DEPTH > 8) ? 4 : ((STAGE_DEPTH > 4) ? 3 : 2);
    localparam [31:0] DEPTH_WORD = STAGE_DEPTH;
    localparam [31:0] LAST_WORD = STAGE_DEPTH - 1;
    localparam [4:0] DEPTH = DEPTH_WORD[4:0];
    localparam [4:0] LAST_COUNT = LAST_WORD[4:0];
    localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST_COUNT[INDEX_WIDTH-1:0];

    reg [127:0] entry_data [0:STAGE_DEPTH-1];
    reg         entry_last [0:STAGE_DEPTH-1];
    reg [4:0]   entry_bytes [0:STAGE_DEPTH-1];
    reg [INDEX_WIDTH-1:0] write_index;
    reg [INDEX_WIDTH-1:0] read_index;
    reg [4:0]   count;
    reg         in_packet;
    reg [4:0]   keep_bytes;

    integer byte_index;
    integer entry;

    // Register each accepted beat before the FIFO
    // The ports arrive late in the cycle, so nothing but this register and
    // the ready decision sees them. A beat enters the FIFO one cycle after
    // it moves at the port.
    wire        accept = rx_tvalid & rx_tready;
    reg         beat_valid;
    reg         beat_first;
    reg [127:0] beat_data;
    reg [15:0]  beat_keep;
    reg         beat_last;
    reg [7:0]   beat_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            beat_first <= ~in_packet;
            beat_data <= rx_tdata;
            beat_keep <= rx_tkeep;
            beat_last <= rx_tlast;
            beat_id <= rx_tid;
        end
    end

    // Count the valid bytes of the beat
    always @* begin
        keep_bytes = 5'd0;
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin
            keep_bytes = keep_bytes + {4'd0, beat_keep[byte_index]};
        end
    end

    wire push = beat_valid;

    assign first_valid = push & beat_first;
    assign first_flow = beat_id;
    assign rx_packet_event = push & beat_last;

    // Count the beats of the packet as the writer does
    reg [10:0] beat_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_index <= 11'd0;
        end else if (push) begin
            if (beat_last) begin
                beat_index <= 11'd0;
            end else if (~beat_index[10]) begin
                beat_index <= beat_index + 11'd1;
            end
        end
    end

    // Decide oversize by the writer's rule, ahead of its done record
    assign rx_packet_oversize = beat_index[10] | ((beat_index == 11'd1023) & keep_bytes[4]);

    assign head_valid = count != 5'd0;
    assign head_data = entry_data[read_index];

    // Decide the next ready from registers, then pick by this cycle's accept
    // A beat accepted now and the registered beat both still need an entry.
    // The pop is left out to keep the path short, which costs one entry.
    // A first beat is never taken within two cycles of the last first beat,
    // so that packet_room is always seen after the control has counted the
    // previous packet.
    wire [4:0] count_pushed = count + {4'd0, push};
    wire       room_idle = count_pushed < DEPTH;
    wire       room_accept = count_pushed < DEPTH - 5'd1;
    wire       start_ok = enable & packet_room & ~first_valid;
    wire       ready_idle = ready & room_idle & (in_packet | start_ok);
    wire       ready_accept = ready & room_accept & (~rx_tlast | (in_packet & start_ok));
    wire       ready_next = accept ? ready_accept : ready_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            rx_tready <= 1'b0;
            in_packet <= 1'b0;
        end else begin
            rx_tready <= ready_next;
            if (accept) begin
                in_packet <= ~rx_tlast;
            end
        end
    end

    // Store beats
    always @(posedge clk) begin
        if (!rst_n) begin
            for (entry = 0; entry < STAGE_DEPTH; entry = entry + 1) begin
                entry_data[entry] <= 128'd0;
                entry_last[entry] <= 1'b0;
                entry_bytes[entry] <= 5'd0;
            end
            write_index <= {INDEX_WIDTH{1'b0}};
        end else if (push) begin
            entry_data[write_index] <= beat_data;
            entry_last[write_index] <= beat_last;
            entry_bytes[write_index] <= keep_bytes;
            if (write_index == LAST_INDEX) begin
                write_index <= {INDEX_WIDTH{1'b0}};
            end else begin
                write_index <= write_index + 1'b1;
            end
        end
    end

    // Hand beats to the writer
    wire [INDEX_WIDTH-1:0] read_next = (read_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
    wire [INDEX_WIDTH-1:0] head_next = head_pop ? read_next : read_index;
    wire [4:0]             count_next = count_pushed - {4'd0, head_pop};

    // Keep the head's last flag and byte count in registers, because the
    // writer's pop decision starts from them. A beat pushed into an empty
    // FIFO is taken from the input.
    wire bypass = push & (count == {4'd0, head_pop});

    always @(posedge clk) begin
        if (!rst_n) begin
            read_index <= {INDEX_WIDTH{1'b0}};
            count <= 5'd0;
            head_last <= 1'b0;
            head_bytes <= 5'd0;
        end else begin
            read_index <= head_next;
            count <= count_next;
            head_last <= bypass ? beat_last : entry_last[head_next];
            head_bytes <= bypass ? keep_bytes : entry_bytes[head_next];
        end
    end

endmodule
