// AXI4-Lite slave and engine registers

module top_config_slave (
    input  wire        cfg_clk,
    input  wire        reset_n,
    input  wire        core_active,
    input  wire        core_active_next,
    input  wire [63:0] timebase,

    input  wire [15:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire        s_axil_wvalid,
    output reg         s_axil_wready,
    output reg  [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [15:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output reg  [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,

    output reg         request,
    output reg         request_write,
    output reg  [2:0]  request_target,
    output reg  [11:0] request_offset,
    output reg  [31:0] request_wdata,
    input  wire        complete,
    input  wire        complete_error,
    input  wire [31:0] complete_rdata,
    input  wire        master_idle
);

    localparam [31:0] ENGINE_ID = 32'h4E49_4501;
    localparam [1:0]  OKAY = 2'b00;
    localparam [1:0]  SLVERR = 2'b10;
    localparam [1:0]  DECERR = 2'b11;

    reg [31:0] scratch;
    reg [31:0] timebase_high;

    // Block decode, 0 engine, 1 to 4 slices, 5 scheduler
    wire [3:0] write_block = s_axil_awaddr[15:12];
    wire [3:0] read_block = s_axil_araddr[15:12];
    wire       write_mapped = (write_block <= 4'd5);
    wire       read_mapped = (read_block <= 4'd5);
    wire [2:0] write_target = write_block[2:0] - 3'd1;
    wire [2:0] read_target = read_block[2:0] - 3'd1;
    wire [9:0] write_word = s_axil_awaddr[11:2];
    wire [9:0] read_word = s_axil_araddr[11:2];

    // Accept one access at a time, never while the core domain is in reset
    // or while the master still waits on an answer from before a reset.
    // core_active_next shows a core reset one clk edge before core_active, so
    // READY is low from the edge at which the reset takes effect, even where
    // that edge falls between two cfg_clk edges.
    wire idle = !s_axil_awready && !s_axil_arready && !request && !s_axil_bvalid && !s_axil_rvalid;
    wire can_accept = idle && core_active && core_active_next && master_idle;
    wire write_arrived = s_axil_awvalid || s_axil_wvalid;

    // Take an access only where VALID and READY are both high
    wire write_taken = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
    wire read_taken = s_axil_arvalid && s_axil_arready;

    // Read the engine registers
    reg [31:0] engine_rdata;
    always @(*) begin
        case (read_word)
            10'd0: engine_rdata = ENGINE_ID;
            10'd1: engine_rdata = scratch;
            10'd2: engine_rdata = timebase[31:0];
            10'd3: engine_rdata = timebase_high;
            default: engine_rdata = 32'd0;
        endcase
    end

    always @(posedge cfg_clk) begin
        if (!reset_n) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_bresp <= OKAY;
            s_axil_bvalid <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_rdata <= 32'd0;
            s_axil_rresp <= OKAY;
            s_axil_rvalid <= 1'b0;
            request <= 1'b0;
            request_write <= 1'b0;
            request_target <= 3'd0;
            request_offset <= 12'd0;
            request_wdata <= 32'd0;
            scratch <= 32'd0;
            timebase_high <= 32'd0;
        end else begin
            // Offer a handshake, a write ahead of a read
            if (can_accept && s_axil_awvalid && s_axil_wvalid) begin
                s_axil_awready <= 1'b1;
                s_axil_wready <= 1'b1;
            end else if (can_accept && s_axil_arvalid && !write_arrived) begin
                s_axil_arready <= 1'b1;
            end

            // Take a write, or withdraw READY from valids that a reset dropped
            if (s_axil_awready) begin
                s_axil_awready <= 1'b0;
                s_axil_wready <= 1'b0;
            end
            if (write_taken) begin
                if (!write_mapped) begin
                    s_axil_bvalid <= 1'b1;
                    s_axil_bresp <= DECERR;
                end else if (write_block == 4'd0) begin
                    if (write_word == 10'd1) begin
                        scratch <= s_axil_wdata;
                    end
                    s_axil_bvalid <= 1'b1;
                    s_axil_bresp <= OKAY;
                end else begin
                    request <= 1'b1;
                    request_write <= 1'b1;
                    request_target <= write_target;
                    request_offset <= s_axil_awaddr[11:0];
                    request_wdata <= s_axil_wdata;
                end
            end

            // Take a read, or withdraw READY
            if (s_axil_arready) begin
                s_axil_arready <= 1'b0;
            end
            if (read_taken) begin
                if (!read_mapped) begin
                    s_axil_rvalid <= 1'b1;
                    s_axil_rresp <= DECERR;
                    s_axil_rdata <= 32'd0;
                end else if (read_block == 4'd0) begin
                    if (read_word == 10'd2) begin
                        timebase_high <= timebase[63:32];
                    end
                    s_axil_rvalid <= 1'b1;
                    s_axil_rresp <= OKAY;
                    s_axil_rdata <= engine_rdata;
                end else begin
                    request <= 1'b1;
                    request_write <= 1'b0;
                    request_target <= read_target;
                    request_offset <= s_axil_araddr[11:0];
                    request_wdata <= 32'd0;
                end
            end

            // Finish a partition access
            if (request && complete) begin
                request <= 1'b0;
                if (request_write) begin
                    s_axil_bvalid <= 1'b1;
                    s_axil_bresp <= complete_error ? SLVERR : OKAY;
                end else begin
                    s_axil_rvalid <= 1'b1;
                    s_axil_rresp <= complete_error ? SLVERR : OKAY;
                    s_axil_rdata <= complete_error ? 32'd0 : complete_rdata;
                end
            end

            // Hold each response until it is taken
            if (s_axil_bvalid && s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end
            if (s_axil_rvalid && s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end
    end

endmodule
