// Read registers and egress register

module slice_egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         load_valid,
    input  wire         load_select,
    input  wire [511:0] load_data,
    input  wire [1:0]   load_beats,
    input  wire         load_final,
    input  wire [4:0]   load_tail_bytes,
    input  wire [7:0]   load_flow,
    output wire [1:0]   load_ready,
    output reg          eg_valid,
    output reg  [127:0] eg_data,
    output reg  [15:0]  eg_keep,
    output reg          eg_last,
    output reg  [7:0]   eg_id,
    input  wire         eg_credit,
    output reg          tx_packet_event
);

    reg [511:0] cell_data_0;
    reg [511:0] cell_data_1;
    reg [2:0]   remaining [0:1];
    reg [1:0]   position [0:1];
    reg         final_cell [0:1];
    reg [4:0]   tail_bytes [0:1];
    reg [7:0]   flow [0:1];
    reg         drain_select;
    reg [3:0]   credits;

    integer byte_index;
    integer entry;

    // Send one beat a cycle while a credit is held
    wire       send = (credits != 4'd0) & (remaining[drain_select] != 3'd0);
    wire       send_end = remaining[drain_select] == 3'd1;
    wire       send_last = send_end & final_cell[drain_select];
    wire [4:0] send_bytes = tail_bytes[drain_select];
    wire [511:0] drain_data = drain_select ? cell_data_1 : cell_data_0;
    wire [1:0]   drain_position = position[drain_select];
    reg  [127:0] send_data;

    // Pick the beat to send
    always @(*) begin
        case (drain_position)
            2'd0: send_data = drain_data[127:0];
            2'd1: send_data = drain_data[255:128];
            2'd2: send_data = drain_data[383:256];
            default: send_data = drain_data[511:384];
        endcase
    end

    reg [15:0] last_keep;

    always @* begin
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin
            last_keep[byte_index] = send_bytes > byte_index[4:0];
        end
    end

    // A register may be loaded when it will be empty by the end of the next
    // cycle. That holds when at most two beats, its own and any left in the
    // other register, stand before it and credits for them are certain. A
    // credit arriving now counts, or an 8-cycle credit loop would lose a cycle
    // in some cell patterns.
    wire one_credit = credits != 4'd0;
    wire two_credits = (credits >= 4'd2) | ((credits == 4'd1) & eg_credit);

    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : g_ready
            wire [3:0] ahead = (drain_select == r) ? {1'b0, remaining[r]} : ({1'b0, remaining[r]} + {1'b0, remaining[1 - r]});
            assign load_ready[r] = (remaining[r] == 3'd0) | ((ahead == 4'd1) & one_credit) | ((ahead == 4'd2) & two_credits);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            cell_data_0 <= 512'd0;
            cell_data_1 <= 512'd0;
            for (entry = 0; entry < 2; entry = entry + 1) begin
                remaining[entry] <= 3'd0;
                position[entry] <= 2'd0;
                final_cell[entry] <= 1'b0;
                tail_bytes[entry] <= 5'd0;
                flow[entry] <= 8'd0;
            end
            drain_select <= 1'b0;
        end else begin
            if (send) begin
                remaining[drain_select] <= remaining[drain_select] - 3'd1;
                position[drain_select] <= position[drain_select] + 2'd1;
                if (send_end) begin
                    drain_select <= ~drain_select;
                end
            end
            if (load_valid) begin
                if (load_select) begin
                    cell_data_1 <= load_data;
                end else begin
                    cell_data_0 <= load_data;
                end
                remaining[load_select] <= {1'b0, load_beats} + 3'd1;
                position[load_select] <= 2'd0;
                final_cell[load_select] <= load_final;
                tail_bytes[load_select] <= load_tail_bytes;
                flow[load_select] <= load_flow;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            eg_valid <= 1'b0;
            eg_data <= 128'd0;
            eg_keep <= 16'd0;
            eg_last <= 1'b0;
            eg_id <= 8'd0;
            tx_packet_event <= 1'b0;
            credits <= 4'd8;
        end else begin
            eg_valid <= send;
            tx_packet_event <= send & send_last;
            if (send) begin
                eg_data <= send_data;
                eg_keep <= send_last ? last_keep : 16'hFFFF;
                eg_last <= send_last;
                eg_id <= flow[drain_select];
            end
            credits <= credits + {3'd0, eg_credit} - {3'd0, send};
        end
    end

endmodule
