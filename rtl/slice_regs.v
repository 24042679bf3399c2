// Slice registers and counters

module slice_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ready,

    input  wire         cfg_req_valid,
    input  wire         cfg_req_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  cfg_req_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  cfg_req_wdata,
    input  wire [3:0]   cfg_req_tag,
    output reg          cfg_rsp_valid,
    output reg  [3:0]   cfg_rsp_tag,
    output reg  [31:0]  cfg_rsp_rdata,

    output reg          enable,
    output reg  [8:0]   reorder_delay,
    output wire [2:0]   seed_load,
    output wire [31:0]  seed_value,
    input  wire [31:0]  gen0,
    input  wire [31:0]  gen1,
    input  wire [31:0]  gen2,

    input  wire [3:0]   draw_backlog,
    input  wire         draw_start,
    output wire         draw_hold,

    output wire         profile_request,
    output wire         profile_write,
    output reg  [7:0]   profile_index,
    output wire [127:0] profile_data,
    input  wire         profile_grant,
    input  wire [127:0] profile_rdata,

    input  wire         rx_packet_event,
    input  wire         tx_packet_event,
    input  wire         lost_event,
    input  wire         duplicate_event,
    input  wire         reorder_event,
    input  wire         saturate_event,
    input  wire         oversize_event,
    input  wire [9:0]   free_cells,
    input  wire [9:0]   free_descriptors
);

    // Word offsets
    localparam [9:0] WORD_CTRL          = 10'h000;
    localparam [9:0] WORD_STATUS        = 10'h001;
    localparam [9:0] WORD_SEED0         = 10'h002;
    localparam [9:0] WORD_SEED1         = 10'h003;
    localparam [9:0] WORD_SEED2         = 10'h004;
    localparam [9:0] WORD_REORDER_DELAY = 10'h005;
    localparam [9:0] WORD_PROFILE_INDEX = 10'h008;
    localparam [9:0] WORD_PROFILE_DATA0 = 10'h009;
    localparam [9:0] WORD_PROFILE_DATA1 = 10'h00A;
    localparam [9:0] WORD_PROFILE_DATA2 = 10'h00B;
    localparam [9:0] WORD_PROFILE_DATA3 = 10'h00C;
    localparam [9:0] WORD_PROFILE_CMD   = 10'h00D;
    localparam [9:0] WORD_RX            = 10'h010;
    localparam [9:0] WORD_TX            = 10'h011;
    localparam [9:0] WORD_LOST          = 10'h012;
    localparam [9:0] WORD_DUPLICATED    = 10'h013;
    localparam [9:0] WORD_REORDERED     = 10'h014;
    localparam [9:0] WORD_SATURATED     = 10'h015;
    localparam [9:0] WORD_OVERSIZE      = 10'h016;
    localparam [9:0] WORD_FREE_CELLS    = 10'h017;
    localparam [9:0] WORD_FREE_DESC     = 10'h018;

    // Hold the request until it is answered
    reg        request_pending;
    reg        request_write;
    reg [9:0]  request_word;
    reg [31:0] request_data;
    reg        request_ordered;
    reg        request_profile_write;
    reg        request_profile_read;
    reg [3:0]  order_wait;
    reg        profile_reading;

    // Accesses are word-aligned, so address bits 1:0 are ignored
    wire [9:0] incoming_word = cfg_req_addr[11:2];
    wire       incoming_seed = (incoming_word == WORD_SEED0) || (incoming_word == WORD_SEED1) || (incoming_word == WORD_SEED2);
    wire       incoming_ordered = cfg_req_write && (incoming_seed || (incoming_word == WORD_REORDER_DELAY));
    wire       incoming_command = cfg_req_write && (incoming_word == WORD_PROFILE_CMD);
    wire       accept = cfg_req_valid && !request_pending;

    // Seed and reorder-delay writes wait until every packet whose last beat came
    // before the request has taken its draws, and hold the next packet off meanwhile
    wire order_due = request_pending && request_ordered && (order_wait == 4'd0);

    assign draw_hold = order_due;

    wire order_apply = order_due && ready;
    wire plain_apply = request_pending && ready && !request_ordered && !request_profile_write && !request_profile_read;

    assign profile_request = request_pending && ready && (request_profile_write || (request_profile_read && !profile_reading));
    assign profile_write = request_profile_write;

    wire profile_write_done = profile_request && profile_grant && request_profile_write;
    wire profile_read_start = profile_request && profile_grant && request_profile_read;
    wire respond = order_apply || plain_apply || profile_write_done || profile_reading;

    assign seed_load[0] = order_apply && (request_word == WORD_SEED0);
    assign seed_load[1] = order_apply && (request_word == WORD_SEED1);
    assign seed_load[2] = order_apply && (request_word == WORD_SEED2);
    assign seed_value = request_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_pending <= 1'b0;
            request_write <= 1'b0;
            request_word <= 10'd0;
            request_data <= 32'd0;
            request_ordered <= 1'b0;
            request_profile_write <= 1'b0;
            request_profile_read <= 1'b0;
            order_wait <= 4'd0;
            profile_reading <= 1'b0;
            cfg_rsp_tag <= 4'd0;
        end else begin
            if (accept) begin
                request_pending <= 1'b1;
                request_write <= cfg_req_write;
                request_word <= incoming_word;
                request_data <= cfg_req_wdata;
                request_ordered <= incoming_ordered;
                request_profile_write <= incoming_command && (cfg_req_wdata == 32'd1);
                request_profile_read <= incoming_command && (cfg_req_wdata == 32'd2);
                order_wait <= draw_backlog - {3'd0, draw_start};
                cfg_rsp_tag <= cfg_req_tag;
            end else begin
                if (respond) begin
                    request_pending <= 1'b0;
                end
                if (draw_start && (order_wait != 4'd0)) begin
                    order_wait <= order_wait - 4'd1;
                end
            end
            profile_reading <= profile_read_start;
        end
    end

    // Select the read data of the pending request
    wire [31:0] counter_rx;
    wire [31:0] counter_tx;
    wire [31:0] counter_lost;
    wire [31:0] counter_duplicated;
    wire [31:0] counter_reordered;
    wire [31:0] counter_saturated;
    wire [31:0] counter_oversize;
    reg [31:0] profile_word [0:3];
    reg [31:0] read_value;

    always @(*) begin
        case (request_word)
            WORD_CTRL:          read_value = {31'd0, enable};
            WORD_STATUS:        read_value = {31'd0, ready};
            WORD_SEED0:         read_value = gen0;
            WORD_SEED1:         read_value = gen1;
            WORD_SEED2:         read_value = gen2;
            WORD_REORDER_DELAY: read_value = {23'd0, reorder_delay};
            WORD_PROFILE_INDEX: read_value = {24'd0, profile_index};
            WORD_PROFILE_DATA0: read_value = profile_word[0];
            WORD_PROFILE_DATA1: read_value = profile_word[1];
            WORD_PROFILE_DATA2: read_value = profile_word[2];
            WORD_PROFILE_DATA3: read_value = profile_word[3];
            WORD_RX:            read_value = counter_rx;
            WORD_TX:            read_value = counter_tx;
            WORD_LOST:          read_value = counter_lost;
            WORD_DUPLICATED:    read_value = counter_duplicated;
            WORD_REORDERED:     read_value = counter_reordered;
            WORD_SATURATED:     read_value = counter_saturated;
            WORD_OVERSIZE:      read_value = counter_oversize;
            WORD_FREE_CELLS:    read_value = {22'd0, free_cells};
            WORD_FREE_DESC:     read_value = {22'd0, free_descriptors};
            default:            read_value = 32'd0;
        endcase
    end

    // Send the response
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_rsp_valid <= 1'b0;
            cfg_rsp_rdata <= 32'd0;
        end else begin
            cfg_rsp_valid <= respond;
            if (respond) begin
                cfg_rsp_rdata <= request_write ? 32'd0 : read_value;
            end
        end
    end

    // Write the plain registers
    integer word;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            reorder_delay <= 9'd0;
            profile_index <= 8'd0;
            for (word = 0; word < 4; word = word + 1) begin
                profile_word[word] <= 32'd0;
            end
        end else begin
            if (plain_apply && request_write) begin
                case (request_word)
                    WORD_CTRL:          enable <= request_data[0];
                    WORD_PROFILE_INDEX: profile_index <= request_data[7:0];
                    WORD_PROFILE_DATA0: profile_word[0] <= request_data;
                    WORD_PROFILE_DATA1: profile_word[1] <= request_data;
                    WORD_PROFILE_DATA2: profile_word[2] <= request_data;
                    WORD_PROFILE_DATA3: profile_word[3] <= request_data;
                    default:            ;
                endcase
            end
            if (order_apply && (request_word == WORD_REORDER_DELAY)) begin
                reorder_delay <= request_data[8:0];
            end
            if (profile_reading) begin
                profile_word[0] <= profile_rdata[31:0];
                profile_word[1] <= profile_rdata[63:32];
                profile_word[2] <= profile_rdata[95:64];
                profile_word[3] <= profile_rdata[127:96];
            end
        end
    end

    assign profile_data = {profile_word[3], profile_word[2], profile_word[1], profile_word[0]};

    // Register the events, then count them
    reg rx_counted;
    reg tx_counted;
    reg lost_counted;
    reg duplicate_counted;
    reg reorder_counted;
    reg saturate_counted;
    reg oversize_counted;

    always @(posedge clk) begin
        if (!rst_n) begin
            rx_counted <= 1'b0;
            tx_counted <= 1'b0;
            lost_counted <= 1'b0;
            duplicate_counted <= 1'b0;
            reorder_counted <= 1'b0;
            saturate_counted <= 1'b0;
            oversize_counted <= 1'b0;
        end else begin
            rx_counted <= rx_packet_event;
            tx_counted <= tx_packet_event;
            lost_counted <= lost_event;
            duplicate_counted <= duplicate_event;
            reorder_counted <= reorder_event;
            saturate_counted <= saturate_event;
            oversize_counted <= oversize_event;
        end
    end

    // Count events
    event_counter u_counter_rx (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (rx_counted),
        .count       (counter_rx)
    );

    event_counter u_counter_tx (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (tx_counted),
        .count       (counter_tx)
    );

    event_counter u_counter_lost (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (lost_counted),
        .count       (counter_lost)
    );

    event_counter u_counter_duplicated (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (duplicate_counted),
        .count       (counter_duplicated)
    );

    event_counter u_counter_reordered (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (reorder_counted),
        .count       (counter_reordered)
    );

    event_counter u_counter_saturated (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (saturate_counted),
        .count       (counter_saturated)
    );

    event_counter u_counter_oversize (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (oversize_counted),
        .count       (counter_oversize)
    );

endmodule
