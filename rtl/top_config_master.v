// Configuration bus master

module top_config_master (
    input  wire         clk,
    input  wire         reset_n,

    input  wire         request,
    input  wire         request_write,
    input  wire [2:0]   request_target,
    input  wire [11:0]  request_offset,
    input  wire [31:0]  request_wdata,
    output reg          complete,
    output reg          complete_error,
    output reg  [31:0]  complete_rdata,
    output wire         idle,

    output wire [4:0]   cfg_req_valid,
    output wire [4:0]   cfg_req_write,
    output wire [59:0]  cfg_req_addr,
    output wire [159:0] cfg_req_wdata,
    output wire [19:0]  cfg_req_tag,
    input  wire [4:0]   cfg_rsp_valid,
    input  wire [19:0]  cfg_rsp_tag,
    input  wire [159:0] cfg_rsp_rdata
);

    reg        busy;
    reg  [2:0] target;
    reg  [3:0] tag;
    wire [36:0] response [0:4];

    // Start once for each raised request, then wait for the slave to lower it
    wire start = request && !busy && !complete;

    genvar partition;
    generate
        for (partition = 0; partition < 5; partition = partition + 1) begin : g_partition
            wire [49:0] request_bus;
            wire [49:0] request_station;
            wire [36:0] response_bus;

            assign request_bus = {start && (request_target == partition), request_write, request_offset, request_wdata, tag};

            top_station #(.WIDTH(50)) u_request_station (
                .clk      (clk),
                .reset_n  (reset_n),
                .data_in  (request_bus),
                .data_out (request_station)
            );

            assign cfg_req_valid[partition] = request_station[49];
            assign cfg_req_write[partition] = request_station[48];
            assign cfg_req_addr[12*partition+11:12*partition] = request_station[47:36];
            assign cfg_req_wdata[32*partition+31:32*partition] = request_station[35:4];
            assign cfg_req_tag[4*partition+3:4*partition] = request_station[3:0];

            assign response_bus = {cfg_rsp_valid[partition], cfg_rsp_tag[4*partition+3:4*partition], cfg_rsp_rdata[32*partition+31:32*partition]};

            top_station #(.WIDTH(37)) u_response_station (
                .clk      (clk),
                .reset_n  (reset_n),
                .data_in  (response_bus),
                .data_out (response[partition])
            );
        end
    endgenerate

    // Take only the answer to the outstanding request
    reg [36:0] selected;
    always @(*) begin
        case (target)
            3'd0: selected = response[0];
            3'd1: selected = response[1];
            3'd2: selected = response[2];
            3'd3: selected = response[3];
            default: selected = response[4];
        endcase
    end

    wire answered = busy && selected[36] && (selected[35:32] == tag);

    // Finish a request that a core reset cuts off with an error, and keep
    // finishing it until the slave lowers it. A constant reset value here
    // would let the master start the same request again after the reset.
    always @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
            target <= 3'd0;
            tag <= 4'd0;
            complete <= request;
            complete_error <= 1'b1;
            complete_rdata <= 32'd0;
        end else begin
            if (start) begin
                busy <= 1'b1;
                target <= request_target;
            end

            // Hold complete until the slave lowers the request, because the
            // slave samples it only at cfg_clk edges. Discard an answer whose
            // request a configuration reset has dropped.
            if (answered) begin
                busy <= 1'b0;
                tag <= tag + 4'd1;
                complete <= request;
                complete_error <= 1'b0;
                complete_rdata <= selected[31:0];
            end else if (!request) begin
                complete <= 1'b0;
            end
        end
    end

    assign idle = !busy && !complete;

endmodule
