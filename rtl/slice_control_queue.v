// Pending packet queue

module slice_control_queue (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         load_valid,
    input  wire [7:0]   load_flow,
    input  wire [30:0]  load_arrival,
    input  wire [126:0] load_profile,

    input  wire         last_valid,
    input  wire         last_oversize,

    input  wire         done_valid,
    input  wire [8:0]   done_cell,
    input  wire [13:0]  done_length,
    input  wire         done_oversize,

    input  wire         draw_start,
    output wire         draw_ready,
    output wire [114:0] draw_profile,
    output wire         draw_oversize,

    input  wire         result_valid,
    input  wire [15:0]  result,

    input  wire         head_pop,
    output wire         head_ready,
    output wire [7:0]   head_flow,
    output wire [30:0]  head_arrival,
    output wire [11:0]  head_spare,
    output wire [8:0]   head_cell,
    output wire [13:0]  head_length,
    output wire         head_oversize,
    output wire [15:0]  head_result
);

    localparam DEPTH = 8;

    reg [7:0]   entry_flow    [0:DEPTH-1];
    reg [30:0]  entry_arrival [0:DEPTH-1];
    reg [126:0] entry_profile [0:DEPTH-1];
    reg [23:0]  entry_done    [0:DEPTH-1];
    reg         entry_oversize [0:DEPTH-1];
    reg [15:0]  entry_result  [0:DEPTH-1];

    // Pointers carry a wrap bit
    reg [3:0] load_pointer;
    reg [3:0] last_pointer;
    reg [3:0] done_pointer;
    reg [3:0] draw_pointer;
    reg [3:0] result_pointer;
    reg [3:0] head_pointer;

    integer index;

    // Advance the pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            load_pointer <= 4'd0;
            last_pointer <= 4'd0;
            done_pointer <= 4'd0;
            draw_pointer <= 4'd0;
            result_pointer <= 4'd0;
            head_pointer <= 4'd0;
        end else begin
            if (load_valid) begin
                load_pointer <= load_pointer + 4'd1;
            end
            if (last_valid) begin
                last_pointer <= last_pointer + 4'd1;
            end
            if (done_valid) begin
                done_pointer <= done_pointer + 4'd1;
            end
            if (draw_start) begin
                draw_pointer <= draw_pointer + 4'd1;
            end
            if (result_valid) begin
                result_pointer <= result_pointer + 4'd1;
            end
            if (head_pop) begin
                head_pointer <= head_pointer + 4'd1;
            end
        end
    end

    // Write the entries
    always @(posedge clk) begin
        if (!rst_n) begin
            for (index = 0; index < DEPTH; index = index + 1) begin
                entry_flow[index] <= 8'd0;
                entry_arrival[index] <= 31'd0;
                entry_profile[index] <= 127'd0;
                entry_done[index] <= 24'd0;
                entry_oversize[index] <= 1'b0;
                entry_result[index] <= 16'd0;
            end
        end else begin
            if (load_valid) begin
                entry_flow[load_pointer[2:0]] <= load_flow;
                entry_arrival[load_pointer[2:0]] <= load_arrival;
                entry_profile[load_pointer[2:0]] <= load_profile;
            end
            if (last_valid) begin
                entry_oversize[last_pointer[2:0]] <= last_oversize;
            end
            if (done_valid) begin
                entry_done[done_pointer[2:0]] <= {done_oversize, done_length, done_cell};
            end
            if (result_valid) begin
                entry_result[result_pointer[2:0]] <= result;
            end
        end
    end

    // Draw port
    // A draw waits for the profile and the last beat, never for the cells,
    // which come back only as tx sends.
    assign draw_ready = (draw_pointer != load_pointer) && (draw_pointer != last_pointer);
    assign draw_profile = entry_profile[draw_pointer[2:0]][114:0];
    assign draw_oversize = entry_oversize[draw_pointer[2:0]];

    // Issue port
    assign head_ready = (head_pointer != result_pointer) && (head_pointer != done_pointer);
    assign head_flow = entry_flow[head_pointer[2:0]];
    assign head_arrival = entry_arrival[head_pointer[2:0]];
    assign head_spare = entry_profile[head_pointer[2:0]][126:115];
    assign head_cell = entry_done[head_pointer[2:0]][8:0];
    assign head_length = entry_done[head_pointer[2:0]][22:9];
    assign head_oversize = entry_done[head_pointer[2:0]][23];
    assign head_result = entry_result[head_pointer[2:0]];

endmodule
