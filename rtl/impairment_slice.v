// Impairment slice

module impairment_slice #(
    parameter STAGE_DEPTH = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         rx_tvalid,
    output wire         rx_tready,
    input  wire [127:0] rx_tdata,
    input  wire [15:0]  rx_tkeep,
    input  wire         rx_tlast,
    input  wire [7:0]   rx_tid,
    output wire         eg_valid,
    output wire [127:0] eg_data,
    output wire [15:0]  eg_keep,
    output wire         eg_last,
    output wire [7:0]   eg_id,
    input  wire         eg_credit,
    output wire         desc_valid,
    output wire [15:0]  desc_slot,
    output wire [8:0]   desc_cell,
    output wire [13:0]  desc_length,
    output wire [7:0]   desc_flow,
    output wire         desc_free,
    input  wire         desc_fifo_credit,
    input  wire         desc_entry_credit,
    input  wire         grant_valid,
    input  wire [8:0]   grant_cell,
    input  wire [13:0]  grant_length,
    input  wire [7:0]   grant_flow,
    input  wire         grant_free,
    output wire         grant_credit,
    input  wire         cfg_req_valid,
    input  wire         cfg_req_write,
    input  wire [11:0]  cfg_req_addr,
    input  wire [31:0]  cfg_req_wdata,
    input  wire [3:0]   cfg_req_tag,
    output wire         cfg_rsp_valid,
    output wire [3:0]   cfg_rsp_tag,
    output wire [31:0]  cfg_rsp_rdata
);

    // Scan chains are stitched later in the flow
    assign scan_out = 2'b00;

    // Count cycles from the first cycle out of reset
    // The counter is cut into three 11-bit parts whose carries are registered
    // a cycle ahead, to keep the carry chain short.
    reg [32:0] timebase;
    reg        low_wraps;
    reg        middle_wraps;

    wire low_about_to_wrap = timebase[10:0] == 11'h7FE;

    always @(posedge clk) begin
        if (!rst_n) begin
            timebase <= 33'd0;
            low_wraps <= 1'b0;
            middle_wraps <= 1'b0;
        end else begin
            timebase[10:0] <= timebase[10:0] + 11'd1;
            timebase[21:11] <= timebase[21:11] + {10'd0, low_wraps};
            timebase[32:22] <= timebase[32:22] + {10'd0, middle_wraps};
            low_wraps <= low_about_to_wrap;
            middle_wraps <= low_about_to_wrap & (timebase[21:11] == 11'h7FF);
        end
    end

    wire phase_odd = timebase[0];

    // Control interface
    wire        ready;
    wire        enable;
    wire        first_valid;
    wire [7:0]  first_flow;
    wire        packet_room;
    wire        done_valid;
    wire [8:0]  done_cell;
    wire [13:0] done_length;
    wire        done_oversize;
    wire        discard_valid;
    wire [8:0]  discard_cell;
    wire [13:0] discard_length;
    wire        discard_ready;
    wire        rx_packet_event;
    wire        rx_packet_oversize;
    wire        tx_packet_event;
    wire [9:0]  free_cells;

    // Ingress
    wire         head_valid;
    wire [127:0] head_data;
    wire         head_last;
    wire [4:0]   head_bytes;
    wire         head_pop;

    slice_ingress_fifo #(
        .STAGE_DEPTH (STAGE_DEPTH)
    ) u_ingress (
        .clk             (clk),
        .rst_n           (rst_n),
        .rx_tvalid       (rx_tvalid),
        .rx_tready       (rx_tready),
        .rx_tdata        (rx_tdata),
        .rx_tkeep        (rx_tkeep),
        .rx_tlast        (rx_tlast),
        .rx_tid          (rx_tid),
        .ready           (ready),
        .enable          (enable),
        .packet_room     (packet_room),
        .first_valid     (first_valid),
        .first_flow      (first_flow),
        .rx_packet_event (rx_packet_event),
        .rx_packet_oversize (rx_packet_oversize),
        .head_valid      (head_valid),
        .head_data       (head_data),
        .head_last       (head_last),
        .head_bytes      (head_bytes),
        .head_pop        (head_pop)
    );

    // Writer, free list and links
    wire         alloc_valid;
    wire [8:0]   alloc_cell;
    wire         alloc_take;
    wire         link_push;
    wire [8:0]   link_cell;
    wire [8:0]   link_next;
    wire         link_room;
    wire [4:0]   link_done_count;
    wire         write_valid;
    wire [8:0]   write_cell;
    wire [511:0] write_data;

    slice_writer u_writer (
        .clk             (clk),
        .rst_n           (rst_n),
        .phase_odd       (phase_odd),
        .head_valid      (head_valid),
        .head_data       (head_data),
        .head_last       (head_last),
        .head_bytes      (head_bytes),
        .head_pop        (head_pop),
        .alloc_valid     (alloc_valid),
        .alloc_cell      (alloc_cell),
        .alloc_take      (alloc_take),
        .link_push       (link_push),
        .link_cell       (link_cell),
        .link_next       (link_next),
        .link_room       (link_room),
        .link_done_count (link_done_count),
        .write_valid     (write_valid),
        .write_cell      (write_cell),
        .write_data      (write_data),
        .done_valid      (done_valid),
        .done_cell       (done_cell),
        .done_length     (done_length),
        .done_oversize   (done_oversize)
    );

    wire       reader_free_valid;
    wire [8:0] reader_free_cell;
    wire       discard_free_valid;
    wire [8:0] discard_free_cell;

    // The reader frees in even cycles and the discard path in odd ones
    wire       free_valid = reader_free_valid | discard_free_valid;
    wire [8:0] free_cell = reader_free_valid ? reader_free_cell : discard_free_cell;

    slice_free_list u_free_list (
        .clk         (clk),
        .rst_n       (rst_n),
        .phase_odd   (phase_odd),
        .free_valid  (free_valid),
        .free_cell   (free_cell),
        .alloc_valid (alloc_valid),
        .alloc_cell  (alloc_cell),
        .alloc_take  (alloc_take),
        .free_cells  (free_cells)
    );

    wire        reader_link_read;
    wire [8:0]  read_cell;
    wire        discard_link_request;
    wire [7:0]  discard_link_address;
    wire        discard_link_grant;
    wire [8:0]  link_low;
    wire [8:0]  link_high;

    slice_links u_links (
        .clk             (clk),
        .rst_n           (rst_n),
        .phase_odd       (phase_odd),
        .link_push       (link_push),
        .link_cell       (link_cell),
        .link_next       (link_next),
        .link_room       (link_room),
        .link_done_count (link_done_count),
        .reader_read     (reader_link_read),
        .reader_address  (read_cell[7:0]),
        .discard_request (discard_link_request),
        .discard_address (discard_link_address),
        .discard_grant   (discard_link_grant),
        .link_low        (link_low),
        .link_high       (link_high)
    );

    // Buffer
    wire         read_valid;
    wire [511:0] read_data;
    wire         record_access;
    wire         record_write;
    wire [8:0]   record_cell;
    wire [22:0]  record_wdata;
    wire [22:0]  record_rdata;

    slice_buffer u_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .phase_odd     (phase_odd),
        .write_valid   (write_valid),
        .write_cell    (write_cell),
        .write_data    (write_data),
        .read_valid    (read_valid),
        .read_cell     (read_cell),
        .read_data     (read_data),
        .record_access (record_access),
        .record_write  (record_write),
        .record_cell   (record_cell),
        .record_wdata  (record_wdata),
        .record_rdata  (record_rdata)
    );

    // Grants, reader and egress
    wire       head_grant_valid;
    wire [8:0] head_grant_cell;
    wire [7:0] head_grant_flow;
    wire       head_grant_free;
    wire [7:0] head_grant_cells;
    wire [1:0] head_grant_last_beats;
    wire [4:0] head_grant_tail_bytes;
    wire       grant_take;

    slice_grant_fifo u_grant_fifo (
        .clk             (clk),
        .rst_n           (rst_n),
        .grant_valid     (grant_valid),
        .grant_cell      (grant_cell),
        .grant_length    (grant_length),
        .grant_flow      (grant_flow),
        .grant_free      (grant_free),
        .grant_credit    (grant_credit),
        .head_valid      (head_grant_valid),
        .head_cell       (head_grant_cell),
        .head_flow       (head_grant_flow),
        .head_free       (head_grant_free),
        .head_cells      (head_grant_cells),
        .head_last_beats (head_grant_last_beats),
        .head_tail_bytes (head_grant_tail_bytes),
        .head_take       (grant_take)
    );

    wire [1:0] load_ready;
    wire       load_valid;
    wire       load_select;
    wire [1:0] load_beats;
    wire       load_final;
    wire [4:0] load_tail_bytes;
    wire [7:0] load_flow;

    slice_reader u_reader (
        .clk              (clk),
        .rst_n            (rst_n),
        .phase_odd        (phase_odd),
        .grant_valid      (head_grant_valid),
        .grant_cell       (head_grant_cell),
        .grant_flow       (head_grant_flow),
        .grant_free       (head_grant_free),
        .grant_cells      (head_grant_cells),
        .grant_last_beats (head_grant_last_beats),
        .grant_tail_bytes (head_grant_tail_bytes),
        .grant_take       (grant_take),
        .read_valid       (read_valid),
        .read_cell        (read_cell),
        .link_read        (reader_link_read),
        .link_low         (link_low),
        .link_high        (link_high),
        .load_ready       (load_ready),
        .load_valid       (load_valid),
        .load_select      (load_select),
        .load_beats       (load_beats),
        .load_final       (load_final),
        .load_tail_bytes  (load_tail_bytes),
        .load_flow        (load_flow),
        .free_valid       (reader_free_valid),
        .free_cell        (reader_free_cell)
    );

    slice_egress u_egress (
        .clk             (clk),
        .rst_n           (rst_n),
        .load_valid      (load_valid),
        .load_select     (load_select),
        .load_data       (read_data),
        .load_beats      (load_beats),
        .load_final      (load_final),
        .load_tail_bytes (load_tail_bytes),
        .load_flow       (load_flow),
        .load_ready      (load_ready),
        .eg_valid        (eg_valid),
        .eg_data         (eg_data),
        .eg_keep         (eg_keep),
        .eg_last         (eg_last),
        .eg_id           (eg_id),
        .eg_credit       (eg_credit),
        .tx_packet_event (tx_packet_event)
    );

    // Discard path
    slice_discard u_discard (
        .clk            (clk),
        .rst_n          (rst_n),
        .phase_odd      (phase_odd),
        .discard_valid  (discard_valid),
        .discard_cell   (discard_cell),
        .discard_length (discard_length),
        .discard_ready  (discard_ready),
        .link_request   (discard_link_request),
        .link_address   (discard_link_address),
        .link_grant     (discard_link_grant),
        .link_low       (link_low),
        .link_high      (link_high),
        .buffer_busy    (read_valid),
        .record_access  (record_access),
        .record_write   (record_write),
        .record_cell    (record_cell),
        .record_wdata   (record_wdata),
        .record_rdata   (record_rdata),
        .free_valid     (discard_free_valid),
        .free_cell      (discard_free_cell)
    );

    // Control
    slice_control u_control (
        .clk               (clk),
        .rst_n             (rst_n),
        .timebase          (timebase),
        .ready             (ready),
        .enable            (enable),
        .first_valid       (first_valid),
        .first_flow        (first_flow),
        .packet_room       (packet_room),
        .rx_packet_oversize (rx_packet_oversize),
        .done_valid        (done_valid),
        .done_cell         (done_cell),
        .done_length       (done_length),
        .done_oversize     (done_oversize),
        .discard_valid     (discard_valid),
        .discard_cell      (discard_cell),
        .discard_length    (discard_length),
        .discard_ready     (discard_ready),
        .rx_packet_event   (rx_packet_event),
        .tx_packet_event   (tx_packet_event),
        .free_cells        (free_cells),
        .cfg_req_valid     (cfg_req_valid),
        .cfg_req_write     (cfg_req_write),
        .cfg_req_addr      (cfg_req_addr),
        .cfg_req_wdata     (cfg_req_wdata),
        .cfg_req_tag       (cfg_req_tag),
        .cfg_rsp_valid     (cfg_rsp_valid),
        .cfg_rsp_tag       (cfg_rsp_tag),
        .cfg_rsp_rdata     (cfg_rsp_rdata),
        .desc_valid        (desc_valid),
        .desc_slot         (desc_slot),
        .desc_cell         (desc_cell),
        .desc_length       (desc_length),
        .desc_flow         (desc_flow),
        .desc_free         (desc_free),
        .desc_fifo_credit  (desc_fifo_credit),
        .desc_entry_credit (desc_entry_credit)
    );

endmodule
