// Flow state memory

module slice_control_state (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clearing,
    input  wire [7:0]  clear_index,
    input  wire        ready,
    input  wire [1:0]  phase,
    input  wire [30:0] now_slot,

    input  wire        read_valid,
    input  wire [7:0]  read_flow,
    input  wire        write_valid,
    input  wire [7:0]  write_flow,
    input  wire [31:0] write_data,
    output reg  [31:0] state_value
);

    // Issue reads in phase 0 and writes in phase 1, the aging sweep reads in
    // phase 2 and writes in phase 3, so the port never sees two requests
    wire        sweep_read = ready && (phase == 2'd2);
    reg         sweep_write_pending;
    wire        sweep_write = sweep_write_pending && (phase == 2'd3);
    reg  [7:0]  sweep_index;
    reg  [7:0]  sweep_write_flow;
    reg  [31:0] sweep_write_data;

    wire        memory_enable = clearing || read_valid || write_valid || sweep_read || sweep_write;
    wire        memory_write = clearing || write_valid || sweep_write;
    reg  [7:0]  memory_address;
    reg  [31:0] memory_wdata;
    wire [31:0] memory_rdata;

    always @(*) begin
        if (clearing) begin
            memory_address = clear_index;
        end else if (read_valid) begin
            memory_address = read_flow;
        end else if (write_valid) begin
            memory_address = write_flow;
        end else if (sweep_read) begin
            memory_address = sweep_index;
        end else begin
            memory_address = sweep_write_flow;
        end
    end

    always @(*) begin
        if (clearing) begin
            memory_wdata = 32'd0;
        end else if (write_valid) begin
            memory_wdata = write_data;
        end else begin
            memory_wdata = sweep_write_data;
        end
    end

    sram_256x32 u_state_ram (
        .clk   (clk),
        .ce    (memory_enable),
        .we    (memory_write),
        .addr  (memory_address),
        .wdata (memory_wdata),
        .rdata (memory_rdata)
    );

    // Capture the issue read, bypassing the previous packet's write of the same flow
    reg       read_returning;
    reg [7:0] read_flow_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_returning <= 1'b0;
            read_flow_q <= 8'd0;
            state_value <= 32'd0;
        end else begin
            read_returning <= read_valid;
            read_flow_q <= read_flow;
            if (read_returning) begin
                if (write_valid && (write_flow == read_flow_q)) begin
                    state_value <= write_data;
                end else begin
                    state_value <= memory_rdata;
                end
            end
        end
    end

    // Aging sweep: move an L that is 2^15 or more slots behind up to the current slot
    reg        sweep_returning;
    reg [7:0]  sweep_read_flow;
    reg        sweep_checking;
    reg [7:0]  sweep_check_flow;
    reg [31:0] sweep_state;

    wire [30:0] sweep_lag = now_slot - sweep_state[30:0];
    wire        sweep_old = !sweep_lag[30] && (sweep_lag[29:0] >= 30'h0000_8000);

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_index <= 8'd0;
            sweep_returning <= 1'b0;
            sweep_read_flow <= 8'd0;
            sweep_checking <= 1'b0;
            sweep_check_flow <= 8'd0;
            sweep_state <= 32'd0;
            sweep_write_pending <= 1'b0;
            sweep_write_flow <= 8'd0;
            sweep_write_data <= 32'd0;
        end else begin
            sweep_returning <= sweep_read;
            sweep_read_flow <= sweep_index;
            if (sweep_read) begin
                sweep_index <= sweep_index + 8'd1;
            end
            sweep_checking <= sweep_returning;
            if (sweep_returning) begin
                sweep_state <= memory_rdata;
                sweep_check_flow <= sweep_read_flow;
            end

            // An issue write to the same flow after the sweep's read cancels the sweep's write
            if (sweep_checking) begin
                sweep_write_pending <= sweep_old;
                sweep_write_flow <= sweep_check_flow;
                sweep_write_data <= {sweep_state[31], now_slot};
            end else if (sweep_write) begin
                sweep_write_pending <= 1'b0;
            end else if (write_valid && (write_flow == sweep_write_flow)) begin
                sweep_write_pending <= 1'b0;
            end
        end
    end

endmodule
