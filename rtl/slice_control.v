// Slice control

module slice_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [32:0] timebase,
    output reg         ready,
    output wire        enable,

    input  wire        first_valid,
    input  wire [7:0]  first_flow,
    output reg         packet_room,
    input  wire        rx_packet_oversize,
    input  wire        done_valid,
    input  wire [8:0]  done_cell,
    input  wire [13:0] done_length,
    input  wire        done_oversize,
    output wire        discard_valid,
    output wire [8:0]  discard_cell,
    output wire [13:0] discard_length,
    input  wire        discard_ready,
    input  wire        rx_packet_event,
    input  wire        tx_packet_event,
    input  wire [9:0]  free_cells,

    input  wire        cfg_req_valid,
    input  wire        cfg_req_write,
    input  wire [11:0] cfg_req_addr,
    input  wire [31:0] cfg_req_wdata,
    input  wire [3:0]  cfg_req_tag,
    output wire        cfg_rsp_valid,
    output wire [3:0]  cfg_rsp_tag,
    output wire [31:0] cfg_rsp_rdata,

    output wire        desc_valid,
    output wire [15:0] desc_slot,
    output wire [8:0]  desc_cell,
    output wire [13:0] desc_length,
    output wire [7:0]  desc_flow,
    output wire        desc_free,
    input  wire        desc_fifo_credit,
    input  wire        desc_entry_credit
);

    localparam [3:0] QUEUE_DEPTH = 4'd8;

    // Clear both memories after reset
    reg       clearing;
    reg [7:0] clear_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_index <= 8'd0;
            ready <= 1'b0;
        end else if (clearing) begin
            clear_index <= clear_index + 8'd1;
            if (clear_index == 8'd255) begin
                clearing <= 1'b0;
                ready <= 1'b1;
            end
        end
    end

    // Keep the phase of this cycle, the slot of the last cycle, and the issue slot of a
    // packet that starts in this cycle's phase 3 (the last cycle lies in the same slot)
    reg [1:0]  phase;
    reg [30:0] now_slot;
    reg [30:0] issue_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 2'd0;
            now_slot <= 31'd0;
            issue_slot <= 31'd0;
        end else begin
            phase <= timebase[1:0] + 2'd1;
            now_slot <= timebase[32:2];
            issue_slot <= now_slot + 31'd2;
        end
    end

    // Register the first beat, read its profile in the next cycle
    // The first beat reaches here a cycle after it moved at the port, so its
    // arrival slot is the slot of the last cycle.
    reg        first_pending;
    reg [7:0]  first_flow_q;
    reg [30:0] first_arrival;
    reg        load_pending;
    reg [7:0]  load_flow;
    reg [30:0] load_arrival;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_pending <= 1'b0;
            first_flow_q <= 8'd0;
            first_arrival <= 31'd0;
            load_pending <= 1'b0;
            load_flow <= 8'd0;
            load_arrival <= 31'd0;
        end else begin
            first_pending <= first_valid;
            first_flow_q <= first_flow;
            first_arrival <= now_slot;
            load_pending <= first_pending;
            load_flow <= first_flow_q;
            load_arrival <= first_arrival;
        end
    end

    // Give first-beat profile reads priority over register commands
    wire         profile_request;
    wire         profile_write;
    wire [7:0]   profile_index;
    wire [127:0] profile_data;
    wire [127:0] profile_rdata;
    wire         profile_grant = ready && !first_pending;
    wire         profile_command = profile_request && profile_grant;

    wire         profile_enable = clearing || first_pending || profile_command;
    wire         profile_we = clearing || (profile_command && profile_write);
    wire [7:0]   profile_address = clearing ? clear_index : (first_pending ? first_flow_q : profile_index);
    wire [127:0] profile_wdata = clearing ? 128'd0 : profile_data;

    sram_256x128 u_profile_ram (
        .clk   (clk),
        .ce    (profile_enable),
        .we    (profile_we),
        .addr  (profile_address),
        .wdata (profile_wdata),
        .rdata (profile_rdata)
    );

    // Queue occupancy counts a packet from its first beat until its issue starts
    wire       head_pop;
    reg  [3:0] occupancy;
    wire [3:0] occupancy_next = occupancy + {3'd0, first_valid} - {3'd0, head_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 4'd0;
            packet_room <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            packet_room <= occupancy_next <= (QUEUE_DEPTH - 4'd2);
        end
    end

    // Queue the packets, without the profile's flag bit, which has no function
    wire         draw_ready;
    wire         draw_hold;
    wire [114:0] draw_profile;
    wire         draw_oversize;
    wire         draw_start = draw_ready && !draw_hold;
    wire         result_valid;
    wire [15:0]  result;
    wire         head_ready;
    wire [7:0]   head_flow;
    wire [30:0]  head_arrival;
    wire [11:0]  head_spare;
    wire [8:0]   head_cell;
    wire [13:0]  head_length;
    wire         head_oversize;
    wire [15:0]  head_result;

    slice_control_queue u_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .load_valid    (load_pending),
        .load_flow     (load_flow),
        .load_arrival  (load_arrival),
        .load_profile  ({profile_rdata[127:116], profile_rdata[114:0]}),
        .last_valid    (rx_packet_event),
        .last_oversize (rx_packet_oversize),
        .done_valid    (done_valid),
        .done_cell     (done_cell),
        .done_length   (done_length),
        .done_oversize (done_oversize),
        .draw_start    (draw_start),
        .draw_ready    (draw_ready),
        .draw_profile  (draw_profile),
        .draw_oversize (draw_oversize),
        .result_valid  (result_valid),
        .result        (result),
        .head_pop      (head_pop),
        .head_ready    (head_ready),
        .head_flow     (head_flow),
        .head_arrival  (head_arrival),
        .head_spare    (head_spare),
        .head_cell     (head_cell),
        .head_length   (head_length),
        .head_oversize (head_oversize),
        .head_result   (head_result)
    );

    // Count packets whose last beat has moved but whose draws have not started
    reg [3:0] draw_backlog;

    always @(posedge clk) begin
        if (!rst_n) begin
            draw_backlog <= 4'd0;
        end else begin
            draw_backlog <= draw_backlog + {3'd0, rx_packet_event} - {3'd0, draw_start};
        end
    end

    // Step the generators for every packet that is not oversize
    wire [2:0]  seed_load;
    wire [31:0] seed_value;
    wire [31:0] gen0;
    wire [31:0] gen1;
    wire [31:0] gen2;
    wire        draw_step = draw_start && !draw_oversize;

    slice_rng #(.SEED(32'h1234_5678)) u_rng0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (seed_load[0]),
        .load_value (seed_value),
        .step       (draw_step),
        .state      (gen0)
    );

    slice_rng #(.SEED(32'h9E37_79B9)) u_rng1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (seed_load[1]),
        .load_value (seed_value),
        .step       (draw_step),
        .state      (gen1)
    );

    slice_rng #(.SEED(32'h2545_F491)) u_rng2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (seed_load[2]),
        .load_value (seed_value),
        .step       (draw_step),
        .state      (gen2)
    );

    // Draw, scale the jitter, form the offset
    wire [8:0] reorder_delay;

    slice_decision_draw u_draw (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (draw_start),
        .profile       (draw_profile),
        .reorder_delay (reorder_delay),
        .gen0          (gen0),
        .gen1          (gen1),
        .gen2_low      (gen2[15:0]),
        .result_valid  (result_valid),
        .result        (result)
    );

    // Decide, set the release slot, issue or discard
    wire        state_read;
    wire [7:0]  state_read_flow;
    wire [31:0] state_value;
    wire        state_write;
    wire [7:0]  state_write_flow;
    wire [31:0] state_write_data;
    wire [9:0]  entry_credits;
    wire        lost_event;
    wire        duplicate_event;
    wire        reorder_event;
    wire        saturate_event;

    slice_decision_issue u_issue (
        .clk               (clk),
        .rst_n             (rst_n),
        .phase             (phase),
        .issue_slot        (issue_slot),
        .head_ready        (head_ready),
        .head_flow         (head_flow),
        .head_arrival      (head_arrival),
        .head_spare        (head_spare),
        .head_cell         (head_cell),
        .head_length       (head_length),
        .head_oversize     (head_oversize),
        .head_result       (head_result),
        .head_pop          (head_pop),
        .state_read        (state_read),
        .state_read_flow   (state_read_flow),
        .state_value       (state_value),
        .state_write       (state_write),
        .state_write_flow  (state_write_flow),
        .state_write_data  (state_write_data),
        .desc_valid        (desc_valid),
        .desc_slot         (desc_slot),
        .desc_cell         (desc_cell),
        .desc_length       (desc_length),
        .desc_flow         (desc_flow),
        .desc_free         (desc_free),
        .desc_fifo_credit  (desc_fifo_credit),
        .desc_entry_credit (desc_entry_credit),
        .entry_credits     (entry_credits),
        .discard_valid     (discard_valid),
        .discard_cell      (discard_cell),
        .discard_length    (discard_length),
        .discard_ready     (discard_ready),
        .lost_event        (lost_event),
        .duplicate_event   (duplicate_event),
        .reorder_event     (reorder_event),
        .saturate_event    (saturate_event)
    );

    slice_control_state u_state (
        .clk         (clk),
        .rst_n       (rst_n),
        .clearing    (clearing),
        .clear_index (clear_index),
        .ready       (ready),
        .phase       (phase),
        .now_slot    (now_slot),
        .read_valid  (state_read),
        .read_flow   (state_read_flow),
        .write_valid (state_write),
        .write_flow  (state_write_flow),
        .write_data  (state_write_data),
        .state_value (state_value)
    );

    // Registers and counters
    slice_regs u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .ready            (ready),
        .cfg_req_valid    (cfg_req_valid),
        .cfg_req_write    (cfg_req_write),
        .cfg_req_addr     (cfg_req_addr),
        .cfg_req_wdata    (cfg_req_wdata),
        .cfg_req_tag      (cfg_req_tag),
        .cfg_rsp_valid    (cfg_rsp_valid),
        .cfg_rsp_tag      (cfg_rsp_tag),
        .cfg_rsp_rdata    (cfg_rsp_rdata),
        .enable           (enable),
        .reorder_delay    (reorder_delay),
        .seed_load        (seed_load),
        .seed_value       (seed_value),
        .gen0             (gen0),
        .gen1             (gen1),
        .gen2             (gen2),
        .draw_backlog     (draw_backlog),
        .draw_start       (draw_start),
        .draw_hold        (draw_hold),
        .profile_request  (profile_request),
        .profile_write    (profile_write),
        .profile_index    (profile_index),
        .profile_data     (profile_data),
        .profile_grant    (profile_grant),
        .profile_rdata    (profile_rdata),
        .rx_packet_event  (rx_packet_event),
        .tx_packet_event  (tx_packet_event),
        .lost_event       (lost_event),
        .duplicate_event  (duplicate_event),
        .reorder_event    (reorder_event),
        .saturate_event   (saturate_event),
        .oversize_event   (done_valid && done_oversize),
        .free_cells       (free_cells),
        .free_descriptors (entry_credits)
    );

endmodule
