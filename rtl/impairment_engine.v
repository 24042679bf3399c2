// Queenstown-NIE engine top

module impairment_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_rst_n,
    input  wire         cfg_phase,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out,

    input  wire         rx0_tvalid,
    output wire         rx0_tready,
    input  wire [127:0] rx0_tdata,
    input  wire [15:0]  rx0_tkeep,
    input  wire         rx0_tlast,
    input  wire [7:0]   rx0_tid,

    input  wire         rx1_tvalid,
    output wire         rx1_tready,
    input  wire [127:0] rx1_tdata,
    input  wire [15:0]  rx1_tkeep,
    input  wire         rx1_tlast,
    input  wire [7:0]   rx1_tid,

    input  wire         rx2_tvalid,
    output wire         rx2_tready,
    input  wire [127:0] rx2_tdata,
    input  wire [15:0]  rx2_tkeep,
    input  wire         rx2_tlast,
    input  wire [7:0]   rx2_tid,

    input  wire         rx3_tvalid,
    output wire         rx3_tready,
    input  wire [127:0] rx3_tdata,
    input  wire [15:0]  rx3_tkeep,
    input  wire         rx3_tlast,
    input  wire [7:0]   rx3_tid,

    output wire         tx0_tvalid,
    input  wire         tx0_tready,
    output wire [127:0] tx0_tdata,
    output wire [15:0]  tx0_tkeep,
    output wire         tx0_tlast,
    output wire [7:0]   tx0_tid,

    output wire         tx1_tvalid,
    input  wire         tx1_tready,
    output wire [127:0] tx1_tdata,
    output wire [15:0]  tx1_tkeep,
    output wire         tx1_tlast,
    output wire [7:0]   tx1_tid,

    output wire         tx2_tvalid,
    input  wire         tx2_tready,
    output wire [127:0] tx2_tdata,
    output wire [15:0]  tx2_tkeep,
    output wire         tx2_tlast,
    output wire [7:0]   tx2_tid,

    output wire         tx3_tvalid,
    input  wire         tx3_tready,
    output wire [127:0] tx3_tdata,
    output wire [15:0]  tx3_tkeep,
    output wire         tx3_tlast,
    output wire [7:0]   tx3_tid,

    input  wire [15:0]  s_axil_awaddr,
    input  wire [2:0]   s_axil_awprot,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [15:0]  s_axil_araddr,
    input  wire [2:0]   s_axil_arprot,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready
);

    wire         cfg_clk;
    wire [5:0]   core_reset_n;
    wire         core_reset_next_n;
    wire         top_reset_n;
    wire         cfg_reset_n;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         cfg_reset_next_n;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [63:0]  timebase;

    wire         request;
    wire         request_write;
    wire [2:0]   request_target;
    wire [11:0]  request_offset;
    wire [31:0]  request_wdata;
    wire         complete;
    wire         complete_error;
    wire [31:0]  complete_rdata;
    wire         master_idle;

    wire [4:0]   cfg_req_valid;
    wire [4:0]   cfg_req_write;
    wire [59:0]  cfg_req_addr;
    wire [159:0] cfg_req_wdata;
    wire [19:0]  cfg_req_tag;
    wire [4:0]   cfg_rsp_valid;
    wire [19:0]  cfg_rsp_tag;
    wire [159:0] cfg_rsp_rdata;

    wire [3:0]   slice_eg_valid;
    wire [511:0] slice_eg_data;
    wire [63:0]  slice_eg_keep;
    wire [3:0]   slice_eg_last;
    wire [31:0]  slice_eg_id;
    wire [3:0]   slice_eg_credit;

    wire [3:0]   slice_desc_valid;
    wire [63:0]  slice_desc_slot;
    wire [35:0]  slice_desc_cell;
    wire [55:0]  slice_desc_length;
    wire [31:0]  slice_desc_flow;
    wire [3:0]   slice_desc_free;
    wire [3:0]   slice_desc_fifo_credit;
    wire [3:0]   slice_desc_entry_credit;
    wire [3:0]   slice_grant_valid;
    wire [35:0]  slice_grant_cell;
    wire [55:0]  slice_grant_length;
    wire [31:0]  slice_grant_flow;
    wire [3:0]   slice_grant_free;
    wire [3:0]   slice_grant_credit;

    wire [3:0]   scheduler_desc_valid;
    wire [63:0]  scheduler_desc_slot;
    wire [35:0]  scheduler_desc_cell;
    wire [55:0]  scheduler_desc_length;
    wire [31:0]  scheduler_desc_flow;
    wire [3:0]   scheduler_desc_free;
    wire [3:0]   scheduler_desc_fifo_credit;
    wire [3:0]   scheduler_desc_entry_credit;
    wire [3:0]   scheduler_grant_valid;
    wire [35:0]  scheduler_grant_cell;
    wire [55:0]  scheduler_grant_length;
    wire [31:0]  scheduler_grant_flow;
    wire [3:0]   scheduler_grant_free;
    wire [3:0]   scheduler_grant_credit;

    // Configuration clock
    clock_gate u_cfg_clock_gate (
        .clk       (clk),
        .enable    (cfg_phase),
        .scan_en   (scan_en),
        .gated_clk (cfg_clk)
    );

    // Resets, slices 0 to 3, scheduler, top
    top_reset_tree #(.OUTPUTS(6)) u_core_reset (
        .clk          (clk),
        .reset_in_n   (rst_n),
        .test_mode    (test_mode),
        .reset_out_n  (core_reset_n),
        .reset_next_n (core_reset_next_n)
    );

    assign top_reset_n = core_reset_n[5];

    top_reset_tree #(.OUTPUTS(1)) u_cfg_reset (
        .clk          (cfg_clk),
        .reset_in_n   (cfg_rst_n),
        .test_mode    (test_mode),
        .reset_out_n  (cfg_reset_n),
        .reset_next_n (cfg_reset_next_n)
    );

    top_timebase u_timebase (
        .clk      (clk),
        .reset_n  (top_reset_n),
        .timebase (timebase)
    );

    // Register access
    top_config_slave u_config_slave (
        .cfg_clk        (cfg_clk),
        .reset_n        (cfg_reset_n),
        .core_active    (top_reset_n),
        .core_active_next (core_reset_next_n),
        .timebase       (timebase),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .request        (request),
        .request_write  (request_write),
        .request_target (request_target),
        .request_offset (request_offset),
        .request_wdata  (request_wdata),
        .complete       (complete),
        .complete_error (complete_error),
        .complete_rdata (complete_rdata),
        .master_idle    (master_idle)
    );

    top_config_master u_config_master (
        .clk            (clk),
        .reset_n        (top_reset_n),
        .request        (request),
        .request_write  (request_write),
        .request_target (request_target),
        .request_offset (request_offset),
        .request_wdata  (request_wdata),
        .complete       (complete),
        .complete_error (complete_error),
        .complete_rdata (complete_rdata),
        .idle           (master_idle),
        .cfg_req_valid  (cfg_req_valid),
        .cfg_req_write  (cfg_req_write),
        .cfg_req_addr   (cfg_req_addr),
        .cfg_req_wdata  (cfg_req_wdata),
        .cfg_req_tag    (cfg_req_tag),
        .cfg_rsp_valid  (cfg_rsp_valid),
        .cfg_rsp_tag    (cfg_rsp_tag),
        .cfg_rsp_rdata  (cfg_rsp_rdata)
    );

    // Slices
    impairment_slice u_slice_0 (
        .clk               (clk),
        .rst_n             (core_reset_n[0]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[1:0]),
        .scan_out          (scan_out[1:0]),
        .rx_tvalid         (rx0_tvalid),
        .rx_tready         (rx0_tready),
        .rx_tdata          (rx0_tdata),
        .rx_tkeep          (rx0_tkeep),
        .rx_tlast          (rx0_tlast),
        .rx_tid            (rx0_tid),
        .eg_valid          (slice_eg_valid[0]),
        .eg_data           (slice_eg_data[127:0]),
        .eg_keep           (slice_eg_keep[15:0]),
        .eg_last           (slice_eg_last[0]),
        .eg_id             (slice_eg_id[7:0]),
        .eg_credit         (slice_eg_credit[0]),
        .desc_valid        (slice_desc_valid[0]),
        .desc_slot         (slice_desc_slot[15:0]),
        .desc_cell         (slice_desc_cell[8:0]),
        .desc_length       (slice_desc_length[13:0]),
        .desc_flow         (slice_desc_flow[7:0]),
        .desc_free         (slice_desc_free[0]),
        .desc_fifo_credit  (slice_desc_fifo_credit[0]),
        .desc_entry_credit (slice_desc_entry_credit[0]),
        .grant_valid       (slice_grant_valid[0]),
        .grant_cell        (slice_grant_cell[8:0]),
        .grant_length      (slice_grant_length[13:0]),
        .grant_flow        (slice_grant_flow[7:0]),
        .grant_free        (slice_grant_free[0]),
        .grant_credit      (slice_grant_credit[0]),
        .cfg_req_valid     (cfg_req_valid[0]),
        .cfg_req_write     (cfg_req_write[0]),
        .cfg_req_addr      (cfg_req_addr[11:0]),
        .cfg_req_wdata     (cfg_req_wdata[31:0]),
        .cfg_req_tag       (cfg_req_tag[3:0]),
        .cfg_rsp_valid     (cfg_rsp_valid[0]),
        .cfg_rsp_tag       (cfg_rsp_tag[3:0]),
        .cfg_rsp_rdata     (cfg_rsp_rdata[31:0])
    );

    impairment_slice u_slice_1 (
        .clk               (clk),
        .rst_n             (core_reset_n[1]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:2]),
        .scan_out          (scan_out[3:2]),
        .rx_tvalid         (rx1_tvalid),
        .rx_tready         (rx1_tready),
        .rx_tdata          (rx1_tdata),
        .rx_tkeep          (rx1_tkeep),
        .rx_tlast          (rx1_tlast),
        .rx_tid            (rx1_tid),
        .eg_valid          (slice_eg_valid[1]),
        .eg_data           (slice_eg_data[255:128]),
        .eg_keep           (slice_eg_keep[31:16]),
        .eg_last           (slice_eg_last[1]),
        .eg_id             (slice_eg_id[15:8]),
        .eg_credit         (slice_eg_credit[1]),
        .desc_valid        (slice_desc_valid[1]),
        .desc_slot         (slice_desc_slot[31:16]),
        .desc_cell         (slice_desc_cell[17:9]),
        .desc_length       (slice_desc_length[27:14]),
        .desc_flow         (slice_desc_flow[15:8]),
        .desc_free         (slice_desc_free[1]),
        .desc_fifo_credit  (slice_desc_fifo_credit[1]),
        .desc_entry_credit (slice_desc_entry_credit[1]),
        .grant_valid       (slice_grant_valid[1]),
        .grant_cell        (slice_grant_cell[17:9]),
        .grant_length      (slice_grant_length[27:14]),
        .grant_flow        (slice_grant_flow[15:8]),
        .grant_free        (slice_grant_free[1]),
        .grant_credit      (slice_grant_credit[1]),
        .cfg_req_valid     (cfg_req_valid[1]),
        .cfg_req_write     (cfg_req_write[1]),
        .cfg_req_addr      (cfg_req_addr[23:12]),
        .cfg_req_wdata     (cfg_req_wdata[63:32]),
        .cfg_req_tag       (cfg_req_tag[7:4]),
        .cfg_rsp_valid     (cfg_rsp_valid[1]),
        .cfg_rsp_tag       (cfg_rsp_tag[7:4]),
        .cfg_rsp_rdata     (cfg_rsp_rdata[63:32])
    );

    impairment_slice u_slice_2 (
        .clk               (clk),
        .rst_n             (core_reset_n[2]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[5:4]),
        .scan_out          (scan_out[5:4]),
        .rx_tvalid         (rx2_tvalid),
        .rx_tready         (rx2_tready),
        .rx_tdata          (rx2_tdata),
        .rx_tkeep          (rx2_tkeep),
        .rx_tlast          (rx2_tlast),
        .rx_tid            (rx2_tid),
        .eg_valid          (slice_eg_valid[2]),
        .eg_data           (slice_eg_data[383:256]),
        .eg_keep           (slice_eg_keep[47:32]),
        .eg_last           (slice_eg_last[2]),
        .eg_id             (slice_eg_id[23:16]),
        .eg_credit         (slice_eg_credit[2]),
        .desc_valid        (slice_desc_valid[2]),
        .desc_slot         (slice_desc_slot[47:32]),
        .desc_cell         (slice_desc_cell[26:18]),
        .desc_length       (slice_desc_length[41:28]),
        .desc_flow         (slice_desc_flow[23:16]),
        .desc_free         (slice_desc_free[2]),
        .desc_fifo_credit  (slice_desc_fifo_credit[2]),
        .desc_entry_credit (slice_desc_entry_credit[2]),
        .grant_valid       (slice_grant_valid[2]),
        .grant_cell        (slice_grant_cell[26:18]),
        .grant_length      (slice_grant_length[41:28]),
        .grant_flow        (slice_grant_flow[23:16]),
        .grant_free        (slice_grant_free[2]),
        .grant_credit      (slice_grant_credit[2]),
        .cfg_req_valid     (cfg_req_valid[2]),
        .cfg_req_write     (cfg_req_write[2]),
        .cfg_req_addr      (cfg_req_addr[35:24]),
        .cfg_req_wdata     (cfg_req_wdata[95:64]),
        .cfg_req_tag       (cfg_req_tag[11:8]),
        .cfg_rsp_valid     (cfg_rsp_valid[2]),
        .cfg_rsp_tag       (cfg_rsp_tag[11:8]),
        .cfg_rsp_rdata     (cfg_rsp_rdata[95:64])
    );

    impairment_slice u_slice_3 (
        .clk               (clk),
        .rst_n             (core_reset_n[3]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:6]),
        .scan_out          (scan_out[7:6]),
        .rx_tvalid         (rx3_tvalid),
        .rx_tready         (rx3_tready),
        .rx_tdata          (rx3_tdata),
        .rx_tkeep          (rx3_tkeep),
        .rx_tlast          (rx3_tlast),
        .rx_tid            (rx3_tid),
        .eg_valid          (slice_eg_valid[3]),
        .eg_data           (slice_eg_data[511:384]),
        .eg_keep           (slice_eg_keep[63:48]),
        .eg_last           (slice_eg_last[3]),
        .eg_id             (slice_eg_id[31:24]),
        .eg_credit         (slice_eg_credit[3]),
        .desc_valid        (slice_desc_valid[3]),
        .desc_slot         (slice_desc_slot[63:48]),
        .desc_cell         (slice_desc_cell[35:27]),
        .desc_length       (slice_desc_length[55:42]),
        .desc_flow         (slice_desc_flow[31:24]),
        .desc_free         (slice_desc_free[3]),
        .desc_fifo_credit  (slice_desc_fifo_credit[3]),
        .desc_entry_credit (slice_desc_entry_credit[3]),
        .grant_valid       (slice_grant_valid[3]),
        .grant_cell        (slice_grant_cell[35:27]),
        .grant_length      (slice_grant_length[55:42]),
        .grant_flow        (slice_grant_flow[31:24]),
        .grant_free        (slice_grant_free[3]),
        .grant_credit      (slice_grant_credit[3]),
        .cfg_req_valid     (cfg_req_valid[3]),
        .cfg_req_write     (cfg_req_write[3]),
        .cfg_req_addr      (cfg_req_addr[47:36]),
        .cfg_req_wdata     (cfg_req_wdata[127:96]),
        .cfg_req_tag       (cfg_req_tag[15:12]),
        .cfg_rsp_valid     (cfg_rsp_valid[3]),
        .cfg_rsp_tag       (cfg_rsp_tag[15:12]),
        .cfg_rsp_rdata     (cfg_rsp_rdata[127:96])
    );

    // Scheduler
    release_scheduler u_scheduler (
        .clk               (clk),
        .rst_n             (core_reset_n[4]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[9:8]),
        .scan_out          (scan_out[9:8]),
        .desc_valid        (scheduler_desc_valid),
        .desc_slot         (scheduler_desc_slot),
        .desc_cell         (scheduler_desc_cell),
        .desc_length       (scheduler_desc_length),
        .desc_flow         (scheduler_desc_flow),
        .desc_free         (scheduler_desc_free),
        .desc_fifo_credit  (scheduler_desc_fifo_credit),
        .desc_entry_credit (scheduler_desc_entry_credit),
        .grant_valid       (scheduler_grant_valid),
        .grant_cell        (scheduler_grant_cell),
        .grant_length      (scheduler_grant_length),
        .grant_flow        (scheduler_grant_flow),
        .grant_free        (scheduler_grant_free),
        .grant_credit      (scheduler_grant_credit),
        .cfg_req_valid     (cfg_req_valid[4]),
        .cfg_req_write     (cfg_req_write[4]),
        .cfg_req_addr      (cfg_req_addr[59:48]),
        .cfg_req_wdata     (cfg_req_wdata[159:128]),
        .cfg_req_tag       (cfg_req_tag[19:16]),
        .cfg_rsp_valid     (cfg_rsp_valid[4]),
        .cfg_rsp_tag       (cfg_rsp_tag[19:16]),
        .cfg_rsp_rdata     (cfg_rsp_rdata[159:128])
    );

    // Descriptor and grant stations
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            top_station #(.WIDTH(49)) u_descriptor_station (
                .clk      (clk),
                .reset_n  (top_reset_n),
                .data_in  ({slice_desc_valid[port],
                            slice_desc_slot[16*port+15:16*port],
                            slice_desc_cell[9*port+8:9*port],
                            slice_desc_length[14*port+13:14*port],
                            slice_desc_flow[8*port+7:8*port],
                            slice_desc_free[port]}),
                .data_out ({scheduler_desc_valid[port],
                            scheduler_desc_slot[16*port+15:16*port],
                            scheduler_desc_cell[9*port+8:9*port],
                            scheduler_desc_length[14*port+13:14*port],
                            scheduler_desc_flow[8*port+7:8*port],
                            scheduler_desc_free[port]})
            );

            top_station #(.WIDTH(2)) u_descriptor_credit_station (
                .clk      (clk),
                .reset_n  (top_reset_n),
                .data_in  ({scheduler_desc_fifo_credit[port], scheduler_desc_entry_credit[port]}),
                .data_out ({slice_desc_fifo_credit[port], slice_desc_entry_credit[port]})
            );

            top_station #(.WIDTH(33)) u_grant_station (
                .clk      (clk),
                .reset_n  (top_reset_n),
                .data_in  ({scheduler_grant_valid[port],
                            scheduler_grant_cell[9*port+8:9*port],
                            scheduler_grant_length[14*port+13:14*port],
                            scheduler_grant_flow[8*port+7:8*port],
                            scheduler_grant_free[port]}),
                .data_out ({slice_grant_valid[port],
                            slice_grant_cell[9*port+8:9*port],
                            slice_grant_length[14*port+13:14*port],
                            slice_grant_flow[8*port+7:8*port],
                            slice_grant_free[port]})
            );

            top_station #(.WIDTH(1)) u_grant_credit_station (
                .clk      (clk),
                .reset_n  (top_reset_n),
                .data_in  (slice_grant_credit[port]),
                .data_out (scheduler_grant_credit[port])
            );
        end
    endgenerate

    // Egress FIFOs at the east edge
    top_egress_port u_egress_0 (
        .clk       (clk),
        .reset_n   (top_reset_n),
        .eg_valid  (slice_eg_valid[0]),
        .eg_data   (slice_eg_data[127:0]),
        .eg_keep   (slice_eg_keep[15:0]),
        .eg_last   (slice_eg_last[0]),
        .eg_id     (slice_eg_id[7:0]),
        .eg_credit (slice_eg_credit[0]),
        .tx_tvalid (tx0_tvalid),
        .tx_tready (tx0_tready),
        .tx_tdata  (tx0_tdata),
        .tx_tkeep  (tx0_tkeep),
        .tx_tlast  (tx0_tlast),
        .tx_tid    (tx0_tid)
    );

    top_egress_port u_egress_1 (
        .clk       (clk),
        .reset_n   (top_reset_n),
        .eg_valid  (slice_eg_valid[1]),
        .eg_data   (slice_eg_data[255:128]),
        .eg_keep   (slice_eg_keep[31:16]),
        .eg_last   (slice_eg_last[1]),
        .eg_id     (slice_eg_id[15:8]),
        .eg_credit (slice_eg_credit[1]),
        .tx_tvalid (tx1_tvalid),
        .tx_tready (tx1_tready),
        .tx_tdata  (tx1_tdata),
        .tx_tkeep  (tx1_tkeep),
        .tx_tlast  (tx1_tlast),
        .tx_tid    (tx1_tid)
    );

    top_egress_port u_egress_2 (
        .clk       (clk),
        .reset_n   (top_reset_n),
        .eg_valid  (slice_eg_valid[2]),
        .eg_data   (slice_eg_data[383:256]),
        .eg_keep   (slice_eg_keep[47:32]),
        .eg_last   (slice_eg_last[2]),
        .eg_id     (slice_eg_id[23:16]),
        .eg_credit (slice_eg_credit[2]),
        .tx_tvalid (tx2_tvalid),
        .tx_tready (tx2_tready),
        .tx_tdata  (tx2_tdata),
        .tx_tkeep  (tx2_tkeep),
        .tx_tlast  (tx2_tlast),
        .tx_tid    (tx2_tid)
    );

    top_egress_port u_egress_3 (
        .clk       (clk),
        .reset_n   (top_reset_n),
        .eg_valid  (slice_eg_valid[3]),
        .eg_data   (slice_eg_data[511:384]),
        .eg_keep   (slice_eg_keep[63:48]),
        .eg_last   (slice_eg_last[3]),
        .eg_id     (slice_eg_id[31:24]),
        .eg_credit (slice_eg_credit[3]),
        .tx_tvalid (tx3_tvalid),
        .tx_tready (tx3_tready),
        .tx_tdata  (tx3_tdata),
        .tx_tkeep  (tx3_tkeep),
        .tx_tlast  (tx3_tlast),
        .tx_tid    (tx3_tid)
    );

    // The top's own chains are stitched in the flow
    assign scan_out[11:10] = 2'b00;

endmodule
